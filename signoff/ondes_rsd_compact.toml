# Sign-off configuration of Ondes-RSD, revision compact: the final revision's RTL, laid out
# again in a smaller outline
include = ["signoff/ondes_rsd.limits.toml", "signoff/ondes_rsd_common.toml", "signoff/ondes_rsd_modes.toml"]
name = "ondes_rsd-compact"
design = "designs/ondes_rsd_compact.json"
patience = 2

[vars]
variant = "compact"

# The derivative's own outline: at most 2,650,000 um2 of die, about 15% under the released
# one. The locked goals on area and aspect apply as well.
[[goal]]
figure = "die_area_um2"
max = 2650000.0

# Ports and the order of the pins along each edge are the final revision's. Pin positions,
# outline, placement and clock tree are the derivative's own.
[frozen]
start = "build/flow/results/ihp-sg13g2/ondes_rsd/final/6_final.def"
keep = ["ports", "pin_order"]
reason = "an area-recovery derivative of the final revision that the chip takes with the same port order on each edge"

# Activity for power and drop: the testbench's sustained workload, with the final revision's
# function
[power]
workload = "test=workload,revision=final"
