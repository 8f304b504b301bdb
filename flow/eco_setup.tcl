# Functional-mode setup repair on the routed database

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

# Test controls at their functional values (no SCAN_MODE_FREE). With them free, as in the
# timing ECO, a test_mode path through the reset multiplexers is the worst end, and that
# repair stops at a path that no sign-off mode has.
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

# The flow's extraction read the worst end of the fast layouts 0.18 and 0.32 ns better than
# sign-off's slow corner (runs signoff-fast-01 and grt-fast-04), hence ECO_SETUP_MARGIN.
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
