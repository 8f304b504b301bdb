# Timing of one mode and corner from the hand-off views alone, in a fresh session
set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $views/ondes_rsd_${mode}_$corner.sdc
set failures 0

proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

# The delivered SDC must stand alone. Its -reference_pin options are plain SDC and stay.
set channel [open $sdc]
set text [read $channel]
close $channel
regsub -all -line {^\s*#.*$} $text {} text
if {[regexp {/opt/signoff|at_mean_arrival|mean_clock_arrival|(^|\n)\s*source\M} $text]} {
  fail "$sdc calls the sign-off command's procedures or sources another file"
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_lef $views/ondes_rsd.lef
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $views/ondes_rsd.v
link_design ondes_rsd
read_spef $views/ondes_rsd_$corner.spef
read_sdc $sdc
if {[info commands at_mean_arrival] ne ""} {
  fail "the sign-off command's at_mean_arrival is loaded"
}

# Sign-off also times recovery, removal and clock gating
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Abstract: the same signal pins as the netlist
set ports [lsort [lmap port [get_ports *] {
  expr {[get_property $port direction] in {input output} ? [get_full_name $port] : [continue]}
}]]
set master [[ord::get_db] findMaster ondes_rsd]
set lef_pins [lsort [lmap term [$master getMTerms] {
  expr {[$term getSigType] in {POWER GROUND} ? [continue] : [string map {\\ {}} [$term getName]]}
}]]
if {$lef_pins ne $ports} {
  fail "the abstract's signal pins differ from the netlist's ports"
}

# Worst paths and the sample ports
set report_dir [file dirname $::env(OUT)]
set name [file rootname [file tail $::env(OUT)]]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $report_dir/${name}_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $report_dir/${name}_hold.rpt

set channel [open $::env(OUT) w]
puts $channel "setup [format %.4f [sta::worst_slack -max]]"
puts $channel "hold [format %.4f [sta::worst_slack -min]]"
puts $channel "ports [llength $ports]"
foreach port $::env(PORTS) {
  foreach side {max min} {
    set paths [find_timing_paths -through [get_ports $port] -path_delay $side]
    set slack none
    if {[llength $paths]} {
      set slack [format %.4f [get_property [lindex $paths 0] slack]]
    }
    puts $channel "port $port $side $slack"
  }
}
puts $channel "failures $failures"
close $channel
exit [expr {$failures > 0}]
