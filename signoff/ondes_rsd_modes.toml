# Modes of the 133 MHz revisions (base, final of releases 1.0 and 1.1): the SDC's default core
# clock period, 7.518 ns
[[mode]]
name = "func"
sdc = ["constraints/ondes_rsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ondes_rsd_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ondes_rsd_capture.sdc"]
