# functional change on a released layout

# fanout of a clock leaf, of the scan enable tree and of a port's input buffer
set ::env(ECO_MAX_FANOUT) 8

# a new cell starts where its neighbours pull it, in this many rounds, before
# the detailed placer puts it on a free site
set ::env(ECO_PLACE_ROUNDS) 20

# nets whose pins are this many or more are left out of that pull
set ::env(ECO_PLACE_MAX_PINS) 40

# a start on a macro or in a channel this narrow between macros moves out
set ::env(ECO_CHANNEL_MIN) 0

# Cells that start inside a box (pattern x0 y0 x1 y1, um). The strip north of
# the node-row buffers holds the port buffers of the zone gains and decay
# values and the table read, and has no room for the ten pipeline registers
# of each pixel's two bytes, which go to the free rows east of the buffers,
# beside the stage 7 registers.
set ::env(ECO_PLACE_REGIONS) {
  u_frame_timing.gain_pipe* 2190 900 2350 1370
  u_frame_timing.decay_pipe* 2190 900 2350 1370
}

# cells that hold a constant pin, each shared by pins this close
set ::env(ECO_TIE_HIGH) "sg13g2_tiehi L_HI"
set ::env(ECO_TIE_LOW) "sg13g2_tielo L_LO"
set ::env(ECO_TIE_LOADS) 4
set ::env(ECO_TIE_REACH) 20

# Repair rounds on extracted wires after the first route, while the changed
# logic has less than these margins. Sign-off's extraction put the new paths
# from the table ports 0.35 ns worse than the flow's own, and a load of the
# changed logic 3% higher.
set ::env(ECO_REPAIR_ROUNDS) 2
set ::env(ECO_SETUP_MARGIN) 0.4
set ::env(ECO_LIMIT_MARGIN) 0.2

# the buffer between a new clock gate and its registers, and the levels of
# the clock tree above the leaf that the gate joins: at the slow corner the
# gate takes about 0.41 ns and the buffer 0.27 ns there, and a level of the
# tree about 0.2 ns
set ::env(ECO_CLOCK_BUFFER) sg13g2_buf_8
set ::env(ECO_GATE_LEVELS) 4
