# ----------------------------------------------------------------------
# net_loads.txt    Loads of the nets that the ECO changes
# ----------------------------------------------------------------------
# Written by flow/eco_connect.tcl in make eco-final, copied here by make
# handoff-docs-rev2; input pins before and after the connection list.
net                                                        before  after
_02752_                                                         2      3
_25534_                                                         4      5
_25545_                                                         4      5
_25644_                                                         1      1
_25645_                                                         5      6
_25688_                                                         4      6
_25804_                                                         1      1
_26461_                                                         3      4
_26470_                                                         4      5
_27345_                                                         2      3
_27381_                                                         1      1
_27384_                                                         1      1
_27844_                                                         1      1
clknet_leaf_544_u_core_u_test_ctrl_u_core_rst_sync_clk          5      6
clknet_leaf_545_u_core_u_test_ctrl_u_core_rst_sync_clk          5      6
clknet_leaf_681_u_core_u_test_ctrl_u_core_rst_sync_clk          5      6
idcode28_next                                                 new      1
idcode28_old_n                                                new      1
idcode29_next                                                 new      1
idcode29_old_n                                                new      1
irq_low_n                                                     new      1
irq_next                                                      new      1
net12904                                                        1      1
net15811                                                        3      4
net40446                                                        1      2
net8697                                                         6      7
net8698                                                         6      7
net9778                                                         5      6
read0_old_n                                                   new      1
read0_value                                                   new      1
read1_value                                                   new      1
read4_en_n                                                    new      1
read4_status_n                                                new      1
read4_value                                                   new      1
read_addr_zero                                                new      1
segment_en                                                    new      3
segment_en_next                                               new      1
segment_event                                                 new      1
segment_irq_n                                                 new      1
segment_keep                                                  new      1
segment_rst_n                                                 new      3
segment_status                                                new      2
segment_status_n                                              new      1
segment_status_next                                           new      1
segment_status_next_n                                         new      2
spare_2_7_tie_1                                                 8      7
spare_2_7_tie_3                                                 6      3
spare_3_7_tie_1                                                 8      6
spare_3_7_tie_2                                                 8      4
spare_5_3_tie_3                                                 6      4
spare_5_4_tie_0                                                 6      0
spare_5_4_tie_1                                                 8      5
spare_5_4_tie_2                                                 8      4
spare_5_4_tie_3                                                 6      3
spare_5_5_tie_1                                                 8      7
spare_5_5_tie_3                                                 6      3
spare_6_4_tie_0                                                 6      3
spare_6_4_tie_1                                                 8      7
spare_6_4_tie_2                                                 8      0
spare_6_4_tie_3                                                 6      3
write_irq_status                                              new      1
