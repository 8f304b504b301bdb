# Power grid

# Supply nets, SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip grid and is
# left free.
set rail_width 0.44
set top_width 4.0
set top_spacing 4.0
# The pairs repeat every 88.3 um from 15 um, so that the last one ends 36 um from the east
# core edge of the fixed outline. At 90 um from 19 um the rails ran 72 um past the last
# strap there, and the drop analysis put 0.2 V on their ends (run route-base-02).
set top_pitch 88.3
set top_offset 15.0
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset

# Metal5 over the logic runs parallel to the rails, so it only ties the TopMetal1 straps
# together crosswise. The stripes are kept 1 um wide and apart, because a wider stripe or a
# close pair keeps the rails under it from their stacks to TopMetal1 (PDN-0178/0179). Each
# stripe's centre lies midway between two rails, since one beside a rail came 0.19 um from
# that rail's via stack on Metal5 (run route-base-01). The pitch is 44 rows and puts the
# stripes over the middle of the banks, where the bank grids replace them, so that none
# crosses a channel.
add_pdn_stripe -grid core_grid -layer Metal5 -width 1.0 -spacing 17.9 -pitch 166.32 -offset 62.37

# Two cut columns a stack keep the vias under a strap narrow, so that Metal2 and Metal4
# keep most of their tracks there.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Bank grid
# Five Metal5 pairs across the 137 um of a bank cross every Metal4 supply pin, in both its
# periphery (VDD!) and its array (VDDARRAY!) half.
set bank_width 2.0
set bank_pitch 27.0
set bank_offset 6.0
# The halo is 1 um at the pin and back edges, under the 3 um by which the rows are cut
# back, because the bottom rail of the first row beside a bank reached into a halo as
# wide as that cut and got no stacks.
define_pdn_grid -macro -name bank_grid -cells RM_IHPSG13_2P_256x16_c2_bm_bist -voltage_domains CORE -halo {5 1 5 1}
add_pdn_stripe -grid bank_grid -layer Metal5 -width $bank_width -pitch $bank_pitch -offset $bank_offset
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}
