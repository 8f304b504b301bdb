# Sign-off configuration of Ondes-RSD, revision final_metal of release 1.3: the revision
# register, mapped onto spare cells of final_spare's routed layout by a metal-only ECO
include = ["signoff/ondes_rsd.limits.toml", "signoff/ondes_rsd_common.toml", "signoff/ondes_rsd_modes.toml"]
name = "ondes_rsd-final_metal"
design = "designs/ondes_rsd_final_metal.json"
patience = 2

[vars]
variant = "final_metal"

# A metal-only change: every cell of final_spare, fill and decoupling cells included, stays
# as it was, and only the wiring of the spares that the change uses and of its nets differs
[frozen]
start = "build/flow/results/ihp-sg13g2/ondes_rsd/final_spare/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only fix of the tapeout database, made on its spare cells"

# Activity for power and drop: the testbench's sustained workload
[power]
workload = "test=workload,revision=final_metal"
