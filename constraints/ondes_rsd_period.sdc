# Core clock period and crossing bound, for every mode

# CLK_PERIOD_NS sets a faster speed grade (6.667 ns for the fast revision)
set core_period [expr {[info exists ::env(CLK_PERIOD_NS)] ? $::env(CLK_PERIOD_NS) : 7.518}]
set crossing_bound [expr {min(7.5, $core_period)}]
