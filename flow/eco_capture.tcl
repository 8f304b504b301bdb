# Scan capture on the routed database, after the timing ECO

define_corners fast
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# The timing ECO works in the functional mode. In capture the port resets reach the reset
# synchronizers as data from the tester's clock edge, so removal is checked again here at
# the fast corner.
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS_DIR)/5_5_capture_before.spef
read_spef $::env(REPORTS_DIR)/5_5_capture_before.spef

# Endpoints of hold and removal paths below the margin
proc short_endpoints {margin} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [get_full_name [get_property $path endpoint]]
  }
  return [lsort -unique $pins]
}

set margin $::env(CAPTURE_HOLD_MARGIN)
set pins [short_endpoints $margin]
report_worst_slack -min
puts "eco capture: [llength $pins] endpoints below $margin ns: $pins"
if {[llength $pins] == 0} {
  exit
}

# Delay cells in front of each pin until it clears the margin, three at most
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set count 0
for {set round 0} {$round < 3 && [llength $pins] > 0} {incr round} {
  foreach pin $pins {
    incr count
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(CAPTURE_DELAY_CELL) \
      -buffer_name eco_capture_delay_$count -net_name eco_capture_net_$count
  }
  detailed_placement
  set pins [short_endpoints $margin]
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[llength $pins] > 0} {
  error "eco capture: still below the margin after three delay cells: $pins"
}
puts "eco capture: $count delay cells"

# Only the nets of the delay cells are routed again
foreach inst [$block getInsts] {
  if {![string match "eco_capture_delay_*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_capture_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS_DIR)/5_5_capture_after.spef
read_spef $::env(REPORTS_DIR)/5_5_capture_after.spef
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_route.odb
