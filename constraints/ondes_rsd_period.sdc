# Ondes-RSD speed grade, read by every mode: the core clock period and the crossing bound
# The core clock runs at 7.518 ns (133 MHz) unless CLK_PERIOD_NS gives the period of a faster
# speed grade (6.667 ns, 150 MHz, for the fast revision). Crossings between the clocks are
# bounded by 7.5 ns or one core period, whichever is less.
set core_period [expr {[info exists ::env(CLK_PERIOD_NS)] ? $::env(CLK_PERIOD_NS) : 7.518}]
set crossing_bound [expr {min(7.5, $core_period)}]
