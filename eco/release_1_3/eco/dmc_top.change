# Release 1.3 at the top: ID reads revision 1 in bits 7 to 4, so bit 4 of a
# read at address 0x00 is now 1. remap29735 forms the next value of
# u_reg_ring.read_low[4] from net30017, the complement of read_value[4], and
# _02109_ is address == 0x00. The mux's A1 stays on its tie.
#
#   gate NAME CELL {PIN NET ...}   a spare of type CELL; NET is a net of the
#                                  released layout or @GATE, the output of a
#                                  gate above; the output net is eco_NAME
#   connect INSTANCE PIN NET       moves a pin of a released cell to NET

gate read_value_4_n sg13g2_mux2_1 {A0 net30017 S _02109_}
connect remap29735 A1 @read_value_4_n
