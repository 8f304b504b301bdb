# Sign-off configuration of Ondes-RSD, revision final_spare of release 1.3: the final revision
# of release 1.1 with spare cell clusters and decoupling cells added to its routed layout,
# the chip's tapeout database
include = ["signoff/ondes_rsd.limits.toml", "signoff/ondes_rsd_common.toml", "signoff/ondes_rsd_modes.toml"]
name = "ondes_rsd-final_spare"
design = "designs/ondes_rsd_final_spare.json"
patience = 2

[vars]
variant = "final_spare"

# Spare and decoupling cells go into the free rows of final 1.1's routed layout. No cell of
# that layout moves or goes, and its clock tree, pins and outline stay; fill cells are not
# placement, and make room for the new cells.
[frozen]
start = "build/flow/results/ihp-sg13g2/ondes_rsd/final_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The check counts every added flop as a change to the clock tree. The spare flops are held
# in reset with their clock pin on a tie-low, so no clock reaches them and the tree's cells,
# places and sinks are final 1.1's.
except = ["spare_*_dfrbp_1_*"]
reason = "the tapeout database of final 1.1, which only adds spare and decoupling cells in free rows; the spare flops are no sinks of the tree"

# Activity for power and drop: the testbench's sustained workload, with final 1.1's function
[power]
workload = "test=workload,revision=final_eco"
