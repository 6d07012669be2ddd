# Release 1.2: the ID register from the spares of groups 1 and 8
# Each line connects INSTANCE/PIN to NET; a net that the 1.1 layout lacks is created.

# Decode of word index 15 in a read, group 1
spare_g01_nand2_0 A net2
spare_g01_nand2_0 B net1
spare_g01_nand2_0 Y id_addr_3_2_n
spare_g01_a22oi_0 A1 net4
spare_g01_a22oi_0 A2 net3
spare_g01_a22oi_0 Y id_addr_5_4_n
spare_g01_nor2_0 A id_addr_3_2_n
spare_g01_nor2_0 B id_addr_5_4_n
spare_g01_nor2_0 Y id_addr_5_2
spare_g01_a21oi_0 A1 net3405
spare_g01_a21oi_0 A2 net3405
spare_g01_a21oi_0 B1 _02953_
spare_g01_a21oi_0 Y id_read_page
spare_g01_o21ai_0 A1 id_addr_5_2
spare_g01_o21ai_0 A2 id_addr_5_2
spare_g01_o21ai_0 B1 id_read_page
spare_g01_o21ai_0 Y id_select_n
spare_g01_inv_0 A id_select_n
spare_g01_inv_0 Y id_select

# Bit 8, major release, group 1
spare_g01_mux2_0 A0 eco_net_363
spare_g01_mux2_0 A1 id_select
spare_g01_mux2_0 S id_select
spare_g01_mux2_0 X id_bit8
u_ahb_regs.hrdata[8]$_DFF_PN0_ D id_bit8

# Bit 3, minor release, group 8: tie input A1
spare_g08_mux2_0 A0 eco_net_282
spare_g08_mux2_0 S id_select
spare_g08_mux2_0 X id_bit3
u_ahb_regs.hrdata[3]$_DFF_PN0_ D id_bit3

# Bit 0: tie input A2
spare_g08_a21oi_0 A1 id_select
spare_g08_a21oi_0 B1 eco_net_61
spare_g08_a21oi_0 Y id_bit0_n
spare_g08_inv_0 A id_bit0_n
spare_g08_inv_0 Y id_bit0
u_ahb_regs.hrdata[0]$_DFF_PN0_ D id_bit0

# Bit 2: tie input A2
spare_g08_a22oi_0 A1 id_select
spare_g08_a22oi_0 B1 eco_net_261
spare_g08_a22oi_0 B2 eco_net_261
spare_g08_a22oi_0 Y id_bit2_n
spare_g08_inv_1 A id_bit2_n
spare_g08_inv_1 Y id_bit2
u_ahb_regs.hrdata[2]$_DFF_PN0_ D id_bit2

# Bit 1: tie input A2 of the OR-AND-invert, whose 0 makes the bit 1
spare_g08_nor2_0 A id_select
spare_g08_nor2_0 B id_select
spare_g08_nor2_0 Y id_select_local_n
spare_g08_nand2_0 A eco_net_244
spare_g08_nand2_0 B eco_net_244
spare_g08_nand2_0 Y id_bit1_old_n
spare_g08_o21ai_0 A1 id_select_local_n
spare_g08_o21ai_0 B1 id_bit1_old_n
spare_g08_o21ai_0 Y id_bit1
u_ahb_regs.hrdata[1]$_DFF_PN0_ D id_bit1
