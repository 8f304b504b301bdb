# Setup repair on the routed database, in the functional mode as sign-off times it
# The fast revision's timing ECO (flow/eco.tcl) times with the test controls free, as the
# layout flow does, so that the shift paths get their hold repair. There a path from the
# test_mode port through the reset multiplexers is its worst end, one that no mode of
# sign-off has, and its repair stops there. This step times with the test controls at their
# functional values (the SDC without SCAN_MODE_FREE) and repairs setup on the routed
# design, routing and extracting again after each round, until each end keeps
# ECO_SETUP_MARGIN in hand on the flow's extraction. That extraction read the worst end of
# the fast layouts 0.18 and 0.32 ns better than sign-off's slow corner (runs
# signoff-fast-01 and grt-fast-04). Hold is repaired to the flow's margin in the same
# rounds. Scan capture is checked after it (flow/eco_capture.tcl).

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ONDES_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc extract_for_timing {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(REPORTS_DIR)/$name.spef
  read_spef $::env(REPORTS_DIR)/$name.spef
}
extract_for_timing 5_4_setup_before
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -digits 3

remove_fillers
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

extract_for_timing 5_4_setup_after
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -digits 3
write_db $::env(RESULTS_DIR)/5_route.odb
