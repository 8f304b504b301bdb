# Rows cut around the banks
# Two microns clear at the pin edge leave the SRAM pins a free lane on Metal2.
cut_rows -halo_width_x 5 -halo_width_y 2
