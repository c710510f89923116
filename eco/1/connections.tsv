# ECO 1 connections on release 1.2's block (doc/plan.rst, "ECO 1")
# instance	pin	net	was (existing cells)	use
# Read-only write flag (ERROR bit 1), its set, clear and reset, in cluster 69
spare_c69_NAND2x1_0	A	u_control/_0432_	-	clear: write_pending and write_index[0]
spare_c69_NAND2x1_0	B	net704	-	clear: ahb_hwdata[1]
spare_c69_NAND2x1_0	Y	eco1_clear_data_n	-
spare_c69_NAND2x1_1	A	u_control/_0592_	-	clear: write_index[1]
spare_c69_NAND2x1_1	B	u_control/_0061_	-	clear: write_index[2] low
spare_c69_NAND2x1_1	Y	eco1_clear_index_n	-
spare_c69_NOR2x1_0	A	eco1_clear_data_n	-	clear: a write of 1 to ERROR bit 1
spare_c69_NOR2x1_0	B	eco1_clear_index_n	-
spare_c69_NOR2x1_0	Y	eco1_clear	-
spare_c69_NOR2x1_1	A	eco1_flag_n	-	flag after the clear, also the read value
spare_c69_NOR2x1_1	B	eco1_clear	-
spare_c69_NOR2x1_1	Y	eco1_flag_kept	-
spare_c69_NAND2x1_2	A	eco1_flag_kept	-	kept unless fabric_rst_n is low
spare_c69_NAND2x1_2	B	net708	-	fabric_rst_n
spare_c69_NAND2x1_2	Y	eco1_keep_n	-
spare_c69_OAI21x1_0	A1	net691	-	set: ahb_haddr[4], index 4 to 7
spare_c69_OAI21x1_0	A2	u_control/_0768_	-	set: ahb_haddr[2] low, index 0 or 2
spare_c69_OAI21x1_0	B	u_control/_0357_	-	set: a supported listed write in its address phase
spare_c69_OAI21x1_0	Y	eco1_set_n	-
spare_c69_AOI21x1_0	A1	eco1_set_n	-	next state, a NAND2 with B left tied low
spare_c69_AOI21x1_0	A2	eco1_keep_n	-
spare_c69_AOI21x1_0	Y	eco1_flag_next	-
spare_c69_SDFHx1_0	D	eco1_flag_next	-	the flag
spare_c69_SDFHx1_0	CLK	fabric_clk_leaf1	-	fabric_clk leaf of tiles_done[7]
spare_c69_SDFHx1_0	SE	net9289	-	scan_en, as tiles_done[7]
spare_c69_SDFHx1_0	SI	u_control/_0171_	-	chain 0, after tiles_done[7]
spare_c69_SDFHx1_0	QN	eco1_flag_n	-
# Chain 0 goes on from the flag to the flop that followed tiles_done[7]
u_control/ahb_hrdata\[30\]$_SDFFCE_PN0P_	SI	eco1_flag_n	u_control/_0171_	chain 0, after the flag
# Read data bit 1 (ID revision bit and ERROR bit 1), in cluster 19
spare_c19_NAND2x1_0	A	net690	-	index 3: ahb_haddr[3]
spare_c19_NAND2x1_0	B	net689	-	index 3: ahb_haddr[2]
spare_c19_NAND2x1_0	Y	eco1_index_3_n	-
spare_c19_NOR2x1_0	A	eco1_index_3_n	-	index 3
spare_c19_NOR2x1_0	B	net691	-	index 3: ahb_haddr[4] low
spare_c19_NOR2x1_0	Y	eco1_index_3	-
spare_c19_AOI22x1_0	A1	u_control/_0406_	-	index 0: ahb_haddr[4] and [2] low
spare_c19_AOI22x1_0	A2	u_control/_0802_	-	index 0: ahb_haddr[3] low
spare_c19_AOI22x1_0	B1	eco1_index_3	-	index 3
spare_c19_AOI22x1_0	B2	eco1_flag_kept	-	ERROR bit 1 as read
spare_c19_AOI22x1_0	Y	eco1_bit1_added_n	-
spare_c19_INVx2_0	A	u_control/_0425_	-	bit 1 of the base read mux
spare_c19_INVx2_0	Y	eco1_bit1_base_n	-
spare_c19_NAND2x1_1	A	eco1_bit1_base_n	-	bit 1 with the new terms
spare_c19_NAND2x1_1	B	eco1_bit1_added_n	-
spare_c19_NAND2x1_1	Y	eco1_bit1_value	-
u_control/_1415_	B	eco1_bit1_value	u_control/_0425_	read data bit 1, listed addresses only
# Read data bit 0 (ID revision bit), in cluster 19
spare_c19_INVx2_1	A	u_control/_0344_	-	bit 0 of the base read data
spare_c19_INVx2_1	Y	eco1_bit0_base_n	-
spare_c19_AOI21x1_0	A1	u_control/_0406_	-	index 0 reads 0 in bit 0
spare_c19_AOI21x1_0	A2	u_control/_0802_	-
spare_c19_AOI21x1_0	B	eco1_bit0_base_n	-
spare_c19_AOI21x1_0	Y	eco1_bit0_next	-
u_control/ahb_hrdata\[0\]$_SDFFCE_PN0P_	D	eco1_bit0_next	u_control/_0344_	read data bit 0
