# Power grid: Metal1 rails, Metal5 over the banks, TopMetal1 straps as the block's pins
# TopMetal2 belongs to the chip grid and is left free.

# Grid sizes, in um
# Metal1 rails take the width of the cells' own rails.
set rail_width 0.44
# TopMetal1 straps, the supply pins, 8 um of every 60 per net, about 2 mA a strap at 50 mW.
set top_width 4.0
set top_pitch 60.0
set top_offset 20.0
# Metal5 over a bank, five pairs across its 137 um so that every Metal4 supply pin is crossed
# in both its periphery and array halves.
set bank_width 2.0
set bank_pitch 27.0
set bank_offset 6.0
# No Metal5 over logic. It would run beside the Metal1 rails and meet only the TopMetal1
# straps, and pdngen cannot close the gaps that the bank grids leave in it (PDN-0179).

# Supply nets, SRAM pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Bank grid
define_pdn_grid -macro -name bank_grid -cells RM_IHPSG13_2P_256x16_c2_bm_bist -voltage_domains CORE -halo {5 2 5 2}
add_pdn_stripe -grid bank_grid -layer Metal5 -width $bank_width -pitch $bank_pitch -offset $bank_offset
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}
