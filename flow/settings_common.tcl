# floorplan
set ::env(PLACE_SITE) CoreSite
set ::env(MACRO_PLACE_HALO) "10 10"
set ::env(MACRO_PIN_CHANNEL) 80
set ::env(IO_PLACER_H) Metal3
set ::env(IO_PLACER_V) Metal2

# scan
set ::env(SCAN_CELL) sg13g2_sdfrbpq_1
set ::env(SCAN_CHAIN_MAX_LENGTH) 600
set ::env(SCAN_SYNC_FIRST_STAGE) {[.]meta[$]}

# power grid
set ::env(GROUND_NET) VSS
set ::env(PDN_M4_WIDTH) 2.0
set ::env(PDN_M4_PITCH) 40.0
set ::env(PDN_M5_PITCH) 30.0

# placement
set ::env(TIMING_DERATE) 0.05
set ::env(TIMING_CORNERS) "slow fast"
set ::env(EXTRACTION_SCALE) "slow 1.12 typ 1.0 fast 0.88"
set ::env(SETUP_SLACK_MARGIN) 0.12
set ::env(LIMIT_MARGIN) 0.1
set ::env(MACRO_INPUT_SLEW) 0.5
set ::env(MACRO_INPUT_BUFFER) sg13g2_buf_4
set ::env(MACRO_CLOCK_BUFFER) sg13g2_buf_16

# clock tree
set ::env(CLOCK_PORT) clk_pix
set ::env(CTS_CLUSTER_SIZE) 8
set ::env(CTS_CLUSTER_DIAMETER) 60
set ::env(CTS_MAX_FANOUT) 8
set ::env(CTS_BUF_LIST) "sg13g2_buf_8 sg13g2_buf_16"
set ::env(CTS_ROOT_BUF) sg13g2_buf_16
set ::env(CTS_NDR) half
set ::env(CTS_SRAM_EARLY) 0.2
set ::env(CTS_SRAM_BUFFER) sg13g2_buf_4
set ::env(CTS_CROSSING_LAYERS) Metal5
set ::env(CLOCK_ROUTE_STRETCH) 1.1
set ::env(CLOCK_ROUTE_SLACK) 20
set ::env(CLOCK_RAISE_BUFFER) sg13g2_buf_4
set ::env(CLOCK_RAISE_MAX) 3
# farthest that a raise buffer may stand from the leaf driver it delays, in um
set ::env(CLOCK_RAISE_REACH) 25
set ::env(MIN_CLOCK_ROUTING_LAYER) Metal4
set ::env(HOLD_SLACK_MARGIN) 0.1

# closing ECO: rounds go on until the flow sees the release targets (setup
# +0.100 ns, hold +0.050 ns at sign-off) with the residual gap between the
# flow's timing and sign-off's on top (physical design document, Timing in
# the flow and at sign-off)
set ::env(ECO_SETUP_TARGET) 0.11
set ::env(ECO_HOLD_TARGET) 0.06
# A round before the last may leave a hold miss up to this, since the next
# round repairs hold on extracted wires. In dmc_sw a round that raised whole
# subtrees took setup from -0.736 to +0.118 ns and left -0.156 ns of hold on
# scan inputs and SRAM enables, where the routed raise came out later than
# the repair's estimate.
set ::env(ECO_HOLD_ALLOWANCE) 0.2

# routing
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set ::env(FILL_CELLS) "sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"
set ::env(ANTENNA_DIODE) sg13g2_antennanp
set ::env(ANTENNA_MARGIN) 10

# spares
set ::env(SPARE_TIE) "sg13g2_tielo L_LO"
set ::env(SPARE_RESET_BUFFER) sg13g2_buf_4
set ::env(SPARE_TIE_FANOUT) 8
set ::env(SPARE_SITES) 1
