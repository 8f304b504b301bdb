# Revision register of final_metal, mapped onto final_spare's spares (flow/metal_eco.tcl)
#
#   spare CELL PIN NET   a pin of a free spare onto a net; an output drives a new metal_ net
#   load  CELL PIN NET   an input of a logic cell onto a net that a spare of this list drives
#
# A read of 0x038 takes reg_addr 0x00E with reg_req. Clusters 31 and 32 stand beside the
# address and read-data flops. Unlisted spare inputs stay on their ties.

# reg_addr[9:6] all low, with reg_req (cluster 31)
spare spare_31_nor2_1_0   A   u_ahb.reg_addr\[6\]
spare spare_31_nor2_1_0   B   u_ahb.reg_addr\[7\]
spare spare_31_nor2_1_0   Y   metal_addr_low67
spare spare_31_o21ai_1_0  A1  u_ahb.reg_addr\[8\]
spare spare_31_o21ai_1_0  A2  u_ahb.reg_addr\[9\]
spare spare_31_o21ai_1_0  B1  spare_31_hi0
spare spare_31_o21ai_1_0  Y   metal_addr_low89
spare spare_31_and2_1_0   A   metal_addr_low67
spare spare_31_and2_1_0   B   metal_addr_low89
spare spare_31_and2_1_0   X   metal_addr_high_zero
spare spare_31_nand2_1_0  A   metal_addr_high_zero
spare spare_31_nand2_1_0  B   u_ahb.reg_req
spare spare_31_nand2_1_0  Y   metal_miss_high

# reg_addr[5:0] equal to 001110 (cluster 32)
spare spare_32_nor2_1_0   A   u_ahb.reg_addr\[4\]
spare spare_32_nor2_1_0   B   u_ahb.reg_addr\[5\]
spare spare_32_nor2_1_0   Y   metal_addr_low45
spare spare_32_and2_1_0   A   u_ahb.reg_addr\[1\]
spare spare_32_and2_1_0   B   u_ahb.reg_addr\[2\]
spare spare_32_and2_1_0   X   metal_addr_high12
spare spare_32_nand2_1_0  A   metal_addr_high12
spare spare_32_nand2_1_0  B   u_ahb.reg_addr\[3\]
spare spare_32_nand2_1_0  Y   metal_addr_not123
spare spare_32_a21oi_1_0  A1  metal_addr_not123
spare spare_32_a21oi_1_0  A2  spare_32_hi0
spare spare_32_a21oi_1_0  B1  u_ahb.reg_addr\[0\]
spare spare_32_a21oi_1_0  Y   metal_addr_low_match
spare spare_32_a22oi_1_0  A1  metal_addr_low_match
spare spare_32_a22oi_1_0  A2  metal_addr_low45
spare spare_32_a22oi_1_0  B1  spare_32_lo0
spare spare_32_a22oi_1_0  Y   metal_miss_low

# Register hit: neither half misses (cluster 31)
spare spare_31_a21oi_1_0  A1  metal_miss_high
spare spare_31_a21oi_1_0  A2  spare_31_hi0
spare spare_31_a21oi_1_0  B1  metal_miss_low
spare spare_31_a21oi_1_0  Y   metal_revision_hit

# Read data bits 3, 5, 8, 9 and 16 (0x0001_0328) set on a hit
spare spare_31_or2_1_0    A   _02462_
spare spare_31_or2_1_0    B   metal_revision_hit
spare spare_31_or2_1_0    X   metal_rdata_3
load  u_regs.reg_rdata\[3\]$_DFFE_PP_   D  metal_rdata_3

spare spare_31_mux2_1_0   A0  _02572_
spare spare_31_mux2_1_0   A1  spare_31_hi0
spare spare_31_mux2_1_0   S   metal_revision_hit
spare spare_31_mux2_1_0   X   metal_rdata_5
load  u_regs.reg_rdata\[5\]$_DFFE_PP_   D  metal_rdata_5

spare spare_32_or2_1_0    A   _02740_
spare spare_32_or2_1_0    B   metal_revision_hit
spare spare_32_or2_1_0    X   metal_rdata_8
load  u_regs.reg_rdata\[8\]$_DFFE_PP_   D  metal_rdata_8

spare spare_32_mux2_1_0   A0  _02776_
spare spare_32_mux2_1_0   A1  spare_32_hi0
spare spare_32_mux2_1_0   S   metal_revision_hit
spare spare_32_mux2_1_0   X   metal_rdata_9
load  u_regs.reg_rdata\[9\]$_DFFE_PP_   D  metal_rdata_9

# Bit 16 as a NOR in the AND-OR-invert, whose A2 and B2 stay on the tie-high, and an inverter
spare spare_31_a22oi_1_0  A1  _02995_
spare spare_31_a22oi_1_0  B1  metal_revision_hit
spare spare_31_a22oi_1_0  Y   metal_rdata_16_low
spare spare_31_inv_1_0    A   metal_rdata_16_low
spare spare_31_inv_1_0    Y   metal_rdata_16
load  u_regs.reg_rdata\[16\]$_DFFE_PP_  D  metal_rdata_16
