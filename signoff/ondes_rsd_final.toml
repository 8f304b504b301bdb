# Sign-off configuration of Ondes-RSD, final revision as it ships, with its spare and
# decoupling cells
include = ["signoff/ondes_rsd.limits.toml", "signoff/ondes_rsd_common.toml", "signoff/ondes_rsd_modes.toml"]
name = "ondes_rsd-final"
design = "designs/ondes_rsd_final.json"
patience = 2

[vars]
variant = "final"

# The final revision is laid out anew in the base revision's outline, with its pins. Its
# spare and decoupling cells go in after its own timing ECO, so they belong to its placement.
[frozen]
start = "build/flow/results/ihp-sg13g2/ondes_rsd/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision keeps the base revision's die, core, ports and pin placement"

# Activity for power and drop: the testbench's sustained workload
[power]
workload = "test=workload,revision=final"
