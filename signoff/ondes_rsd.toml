# Sign-off configuration of Ondes-RSD, both revisions (-D variant=final)
include = "signoff/ondes_rsd.limits.toml"
name = "ondes_rsd-$variant"
design = "designs/ondes_rsd_$variant.json"

[vars]
variant = "base"

[files]
synth = "build/synth/$variant/ondes_rsd.v"
def = "build/flow/results/ihp-sg13g2/ondes_rsd/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/ondes_rsd/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ondes_rsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ondes_rsd_shift.sdc"]
