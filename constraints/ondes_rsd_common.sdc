# Ondes-RSD constraints shared by every mode

source [file join [file dirname [info script]] ondes_rsd_period.sdc]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [concat [all_inputs] [all_outputs]]

# Clock domain crossings
# clk and hclk are asynchronous. Every crossing is a toggle handshake with held data or a
# synchronizer, so we bound the wire and logic delay instead of timing it against a phase.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Hold between unrelated clocks has no meaning; the bound above stays.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Same bound in the fabric-to-core direction.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning; the bound above stays.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
