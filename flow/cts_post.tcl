# After the clock tree: port budgets against the built tree, then repair
set ::clock_tree_built 1
read_sdc $::env(ONDES_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper
detailed_placement
