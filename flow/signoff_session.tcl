# Timing session on a sign-off run's layout at one corner

set corner $::env(CORNER)
set run $::env(RUN_DIR)
set side [expr {$corner eq "slow" ? "max" : "min"}]

suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $run/layout/final.odb

# The SPEF names hierarchy with its own divider
set spef [glob $run/parasitics/${corner}_*.spef]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
