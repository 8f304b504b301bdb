# Timing model of one corner, from the delivered functional SDC of that corner
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF)

# The clock ports keep no driving cell, so that no driver of ours is counted into the arcs.
# The chip's own clock driver comes on top of them.
rename ::sta::set_driving_cell ::sta::set_driving_cell_all
proc ::sta::set_driving_cell {args} {
  set ports [lindex $args end]
  set data_inputs [all_inputs -no_clocks]
  set kept [lmap port $ports {expr {$port in $data_inputs ? $port : [continue]}}]
  if {[llength $kept]} {
    uplevel 1 [list ::sta::set_driving_cell_all {*}[lrange $args 0 end-1] $kept]
  }
}
catch {rename ::set_driving_cell {}}
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell

read_sdc $::env(SDC)
write_timing_model -library_name ondes_rsd_$::env(CORNER) $::env(OUT)
