# Cell counts by unit and the synchronizer list, hierarchy kept

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)/units
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all

read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# For counts and names only, the layout takes the flat netlist of tools/synth.tcl
synthesize
write_netlist $out/$top.hier.v
report_cell_usage > $out/cell_usage.txt

# Netlist walk: cells of each module, and its instances of other modules
set modules {}
set module ""
set netlist [open $out/$top.hier.v r]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
    dict set modules $module cells {}
    dict set modules $module children {}
    continue
  }
  if {$module ne "" && [regexp {^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> type name]} {
    dict set modules $module items [list $type [string trimleft $name \\]] 1
  }
}
close $netlist

proc base_name {module} {
  regsub {(__[0-9a-f]+)?(\$\d+)?$} $module {} base
  return $base
}

# Logic cells, buffers and ties aside
proc is_logic {type} {
  expr {![regexp {^sg13g2_(buf|tie|fill|decap|antenna)} $type]}
}

set unit_cells {}
set unit_count {}
set sync_paths {}
proc walk {module path unit} {
  upvar #0 modules modules unit_cells unit_cells sync_paths sync_paths
  if {![dict exists $modules $module items]} {
    return
  }
  dict for {item flag} [dict get $modules $module items] {
    lassign $item type name
    set child_path [expr {$path eq "" ? $name : "$path.$name"}]
    if {[dict exists $modules $type]} {
      set child_unit [expr {$unit eq "" ? [base_name $type] : $unit}]
      if {[regexp {^rsd_(reset_)?sync($|\$|__)} $type]} {
        lappend sync_paths $child_path
      }
      walk $type $child_path $child_unit
    } elseif {[is_logic $type]} {
      set key [expr {$unit eq "" ? "ondes_rsd (top level)" : $unit}]
      dict incr unit_cells $key
    }
  }
}
walk $top "" ""

# Instances of each unit at the top level
dict for {item flag} [dict get $modules $top items] {
  set type [lindex $item 0]
  if {[dict exists $modules $type]} {
    dict incr unit_count [base_name $type]
  }
}

set report [open $out/cells_by_unit.txt w]
puts $report [format "%-24s %9s %12s" unit instances logic_cells]
set total 0
foreach unit [lsort [dict keys $unit_cells]] {
  set count [expr {[dict exists $unit_count $unit] ? [dict get $unit_count $unit] : 1}]
  puts $report [format "%-24s %9d %12d" $unit $count [dict get $unit_cells $unit]]
  incr total [dict get $unit_cells $unit]
}
puts $report [format "%-24s %9s %12d" total "" $total]
close $report

# Synchronizer instances, whose flops the scan stitch keeps in stage order
set sync_file [open $out/synchronizers.txt w]
puts $sync_file [join $sync_paths \n]
close $sync_file
