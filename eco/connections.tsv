# ----------------------------------------------------------------------
# connections.tsv    Release 1.2 connections on release 1.1's layout
# ----------------------------------------------------------------------
# instance	pin	net	net before
# A net before of "-" is a spare's tie or an open output. Spare outputs
# under another net's Metal2 wire are not used, since that wire is held,
# and clock leaves and other nets with Metal5 wiring are avoided where
# an equal net has none.

# Reset of the new bits, low in scan mode
spare_5_3_mux2_0	S	net40446	-
spare_5_3_mux2_0	A0	net15811	-
spare_5_3_mux2_0	X	segment_rst_n	-

# Good-boundary strobe, registered
spare_5_4_dff_0	CLK	clknet_leaf_681_u_core_u_test_ctrl_u_core_rst_sync_clk	-
spare_5_4_dff_0	RESET_B	segment_rst_n	-
spare_5_4_dff_0	D	_02752_	-
spare_5_4_dff_0	Q	segment_event	-

# IRQ_STATUS bit 4
spare_6_4_dff_1	CLK	clknet_leaf_544_u_core_u_test_ctrl_u_core_rst_sync_clk	-
spare_6_4_dff_1	RESET_B	segment_rst_n	-
spare_6_4_dff_1	D	segment_status_next	-
spare_6_4_dff_1	Q	segment_status	-
spare_6_4_dff_1	Q_N	segment_status_n	-
spare_5_4_inv_1	A	_26470_	-
spare_5_4_inv_1	Y	write_irq_status	-
spare_6_4_a21oi_0	A1	write_irq_status	-
spare_6_4_a21oi_0	A2	net8697	-
spare_6_4_a21oi_0	B1	segment_status_n	-
spare_6_4_a21oi_0	Y	segment_keep	-
spare_6_4_nor2_0	A	segment_event	-
spare_6_4_nor2_0	B	segment_keep	-
spare_6_4_nor2_0	Y	segment_status_next_n	-
spare_6_4_nor2_1	A	segment_status_next_n	-
spare_6_4_nor2_1	B	segment_status_next_n	-
spare_6_4_nor2_1	Y	segment_status_next	-

# IRQ_EN bit 4
spare_5_4_dff_1	CLK	clknet_leaf_545_u_core_u_test_ctrl_u_core_rst_sync_clk	-
spare_5_4_dff_1	RESET_B	segment_rst_n	-
spare_5_4_dff_1	D	segment_en_next	-
spare_5_4_dff_1	Q	segment_en	-
spare_5_5_mux2_0	S	_26461_	-
spare_5_5_mux2_0	A0	segment_en	-
spare_5_5_mux2_0	A1	net8698	-
spare_5_5_mux2_0	X	segment_en_next	-

# irq, with the fifth enabled bit
spare_6_4_nand2_0	A	segment_status	-
spare_6_4_nand2_0	B	segment_en	-
spare_6_4_nand2_0	Y	segment_irq_n	-
spare_6_4_inv_1	A	_27844_	-
spare_6_4_inv_1	Y	irq_low_n	-
spare_6_4_nand2_1	A	irq_low_n	-
spare_6_4_nand2_1	B	segment_irq_n	-
spare_6_4_nand2_1	Y	irq_next	-
u_core.u_spi_regs.irq$_DFF_PN0_	D	irq_next	_27844_

# Read data bit 4 at 0x09 and 0x0A
spare_5_4_a21oi_0	A1	_25534_	-
spare_5_4_a21oi_0	A2	segment_en	-
spare_5_4_a21oi_0	B1	_25804_	-
spare_5_4_a21oi_0	Y	read4_en_n	-
spare_5_4_nand2_0	A	_25545_	-
spare_5_4_nand2_0	B	segment_status	-
spare_5_4_nand2_0	Y	read4_status_n	-
spare_5_4_nand2_1	A	read4_en_n	-
spare_5_4_nand2_1	B	read4_status_n	-
spare_5_4_nand2_1	Y	read4_value	-
rebuffer11049	A	read4_value	_25804_

# ID 0xDFE2: read data bit 1 set at address 0
spare_5_4_xor2_0	A	_25644_	-
spare_5_4_xor2_0	B	_25688_	-
spare_5_4_xor2_0	X	read1_value	-
rebuffer11046	A	read1_value	_25644_

# ID 0xDFE2: read data bit 0 cleared at address 0, at the SPI front end
spare_5_5_buf_0	A	_25688_	-
spare_5_5_buf_0	X	read_addr_zero	-
spare_2_7_inv_0	A	net12904	-
spare_2_7_inv_0	Y	read0_old_n	-
spare_2_7_a21oi_0	A1	read_addr_zero	-
spare_2_7_a21oi_0	A2	_25645_	-
spare_2_7_a21oi_0	B1	read0_old_n	-
spare_2_7_a21oi_0	Y	read0_value	-
u_core.u_spi_regs.read_shift[0]$_DFFE_PN0P_	D	read0_value	net12904

# IDCODE version 2: bit 28 cleared and bit 29 set at Capture-DR
spare_3_7_inv_0	A	_27381_	-
spare_3_7_inv_0	Y	idcode28_old_n	-
spare_3_7_nor2_0	A	idcode28_old_n	-
spare_3_7_nor2_0	B	net9778	-
spare_3_7_nor2_0	Y	idcode28_next	-
u_core.u_jtag_tap.data_shift[28]$_DFFE_PN0P_	D	idcode28_next	_27381_
spare_3_7_inv_1	A	_27384_	-
spare_3_7_inv_1	Y	idcode29_old_n	-
spare_3_7_nand2_1	A	idcode29_old_n	-
spare_3_7_nand2_1	B	_27345_	-
spare_3_7_nand2_1	Y	idcode29_next	-
u_core.u_jtag_tap.data_shift[29]$_DFFE_PN0P_	D	idcode29_next	_27384_
