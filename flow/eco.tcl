# Timing ECO on the routed database, ahead of the final stage
# Limits, setup and hold are repaired on extracted parasitics at both corners. Fillers
# come out first so that new and resized cells find room. The wires of every net whose
# pins were added, resized or moved are destroyed, and only those nets are routed again.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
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

# Cells and places before the repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Slew and capacitance first, since routed wires came out longer than their estimates
global_route -start_incremental
repair_design
repair_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement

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

extract_for_timing 5_4_eco_after
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_route.odb
