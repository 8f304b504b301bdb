# Timing ECO on the routed database, ahead of the final stage

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
# The functional ECO of the final revision brings its own patched database
if {[info exists ::env(ECO_INPUT)]} {
  read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
} else {
  read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
}
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ONDES_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics reach the timer only through a SPEF file.
proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORTS_DIR)/$name.spef
  read_spef $::env(REPORTS_DIR)/$name.spef
}
extract_for_timing 5_4_eco_before

report_worst_slack -max
report_worst_slack -min

# A functional ECO repairs its own cells and nets only. Every other cell and net stays as it
# was signed off, so that the patch does not pad or resize logic that it did not change.
set untouchable {}
if {[info exists ::env(ECO_SCOPE)]} {
  set scope [dict create]
  set file [open $::env(RESULTS_DIR)/$::env(ECO_SCOPE)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set scope [lindex $line 0],[lindex $line 1] 1
    }
  }
  close $file
  foreach inst [$block getInsts] {
    if {![dict exists $scope inst,[$inst getName]]} {
      lappend untouchable $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $scope net,[$net getName]]} {
      lappend untouchable $net
    }
  }
  foreach object $untouchable {
    $object setDoNotTouch 1
  }
  puts "eco: repair confined to [dict size $scope] cells and nets"
}

# Cells and places before the repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Where the placement is frozen, every placed cell is locked through the repair, which
# legalizes around the cells that it sizes, and only resized and new cells move after it.
set locked {}
set keep_placement [expr {[info exists ::env(ECO_KEEP_PLACEMENT)] && $::env(ECO_KEEP_PLACEMENT)}]
if {$keep_placement} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
}

# Slew and capacitance first, since routed wires came out longer than their estimates
global_route -start_incremental
repair_design
repair_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN)

set locked [lmap name $locked {$block findInst $name}]
set locked [lsearch -all -inline -not -exact $locked NULL]
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of new, resized or moved cells lose their wires
set touched 0
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: wires removed from $touched nets"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

foreach object $untouchable {
  $object setDoNotTouch 0
}

extract_for_timing 5_4_eco_after
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_route.odb
