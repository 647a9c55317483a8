# Release 1.3 in dmc_sw: a frame start without a slot marker sets the rows
# since a slot to 16. The count's registers load on the clock gate
# clockgate$_23 at a line start, so the change needs in_frame, not the frame
# start, and reads slot_or_frame = in_slot | in_frame where the count read
# in_slot before. The register of bit 4 holds its complement.
#
#   gate NAME CELL {PIN NET ...}   a spare of type CELL; NET is a net of the
#                                  released layout or @GATE, the output of a
#                                  gate above; the output net is eco_NAME
#   connect INSTANCE PIN NET       moves a pin of a released cell to NET

# in_slot and in_frame from the buffer trees beside the count; the input
# buffer of in_frame (a buf_1 at the edge) slowed its other paths by 0.7 ns
# when it drove the gate
gate slot_or_frame_n sg13g2_nor2_1 {A net67426 B _001126_}
gate slot_or_frame sg13g2_inv_1 {A @slot_or_frame_n}

# bit 4's increment term, kept while in_slot is low and forced by in_frame
gate rows_top_next sg13g2_mux2_1 {A0 _014347_ A1 @slot_or_frame S @slot_or_frame}

# bits 0 to 3 clear where they cleared on in_slot
connect _086695_ B @slot_or_frame
connect _082739_ B @slot_or_frame
connect _082740_ A @slot_or_frame_n
connect _082741_ A @slot_or_frame

# bit 4's register (complemented) clears as well
connect _093951_ B1 @rows_top_next

# the clock gate opens at a frame start as it does at a slot
connect _084350_ A1 @slot_or_frame_n
