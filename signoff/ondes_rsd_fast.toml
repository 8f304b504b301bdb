# Sign-off configuration of Ondes-RSD, fast revision: the final revision's function without the
# revision register, closed with the core clock at 150 MHz, in the final revision's outline,
# ports and pin positions
include = ["signoff/ondes_rsd.limits.toml", "signoff/ondes_rsd_common.toml"]
name = "ondes_rsd-fast"
design = "designs/ondes_rsd_fast.json"
patience = 2

[vars]
variant = "fast"

# The speed grade: the core clock at 6.667 ns in functional mode, with the uncertainty of
# the locked limits; hclk, shift and capture as in every revision
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.23]

# Modes: the SDC of every revision, with the core clock period of the speed grade, which
# also brings the crossing bound down to one core period
[[mode]]
name = "func"
sdc = ["constraints/ondes_rsd_func.sdc"]
vars = { CLK_PERIOD_NS = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/ondes_rsd_shift.sdc"]
vars = { CLK_PERIOD_NS = "6.667" }

[[mode]]
name = "capture"
sdc = ["constraints/ondes_rsd_capture.sdc"]
vars = { CLK_PERIOD_NS = "6.667" }

# Same outline, ports, pin positions and pin order as the final revision; placement and
# clock tree are the fast revision's own
[frozen]
start = "build/flow/results/ihp-sg13g2/ondes_rsd/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a speed grade of the final revision that the chip takes in the same place"

# Activity for power and drop: the testbench's sustained workload
[power]
workload = "test=workload,revision=fast"
