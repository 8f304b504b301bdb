# Ondes-RSD limits, from the read-path partition hand-off sheet.
# Both revisions (base and final) are held to this file.

kind = "block"
kit = "ihp-sg13g2"

# Planned size 31,000 logic cells; this is a ceiling at twice that.
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Crossings between clk and hclk, and asynchronous inputs.
max_delay_ns = 7.5

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Clocks, scan shift and scan capture at 50 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["hclk"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# Track inputs; the detectors abut.
[[timing.port]]
name = ["trk_*"]
modes = ["func"]
input_ns = [0.0, 2.7]

# Decoded output to the data-set buffer.
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

# AHB-Lite and the interrupt; the fabric bridge is far.
[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in functional mode.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port in scan shift and scan capture.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port, in every mode.
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Sustained rate: one codeword per 16 core cycles.
[[goal]]
figure = "bench_cycles_per_codeword"
max = 16.0

# Latency from a codeword's last symbol to its first output word.
[[goal]]
figure = "bench_latency_cycles"
max = 48.0

# Outline fixed at RTL freeze: die 1,582.08 x 1,976.94 um, which gives the base
# revision 44% utilization. Both revisions share it.
[[goal]]
figure = "die_area_um2"
max = 3127700.0

# A rectangle about 1.25 times as tall as wide.
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.2
max = 1.3
