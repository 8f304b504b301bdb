# Sign-off configuration of Ondes-RSD, base revision
include = ["signoff/ondes_rsd.limits.toml", "signoff/ondes_rsd_common.toml", "signoff/ondes_rsd_modes.toml"]
name = "ondes_rsd-base"
design = "designs/ondes_rsd_base.json"
patience = 2

[vars]
variant = "base"

# Activity for power and drop: the testbench's sustained workload
[power]
workload = "test=workload"
