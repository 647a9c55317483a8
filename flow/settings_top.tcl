set ::env(DESIGN_NAME) dmc_top

# floorplan
set ::env(DIE_AREA) "0 0 3300 2060"
set ::env(CORE_AREA) "20 20 3280 2040"
set ::env(PLACE_SITE) CoreSite
set ::env(MACRO_PLACE_HALO) "10 10"
set ::env(MACRO_PIN_CHANNEL) 80
set ::env(MACRO_ROW_GAP) 80
set ::env(MACRO_PAIR_GAP) 20
set ::env(PARTITION_INSTANCE) u_sw
set ::env(PARTITION_HALO) 10
set ::env(EAST_COLUMN_WIDTH) 800
set ::env(IO_PLACER_H) Metal3
set ::env(IO_PLACER_V) Metal2
set ::env(UTILIZATION_TARGET) 0.62
set ::env(UTILIZATION_BAND) 0.025

# scan
set ::env(SCAN_CELL) sg13g2_sdfrbpq_1
set ::env(SCAN_GROUPS) "clk_pix 12 6 clk_ring 18 2"
set ::env(SCAN_DOMAIN) PD_AON
set ::env(SCAN_CHAIN_MAX_LENGTH) 600
set ::env(SCAN_SYNC_FIRST_STAGE) {[.]meta[$]}

# power grid
set ::env(POWER_NET) VDD_AON
set ::env(SWITCHED_POWER_NET) VDD_SW
set ::env(GROUND_NET) VSS
set ::env(PDN_M4_WIDTH) 2.0
set ::env(PDN_M4_PITCH) 40.0
# VSS carries dmc_sw's return current to two taps a side, where VDD_SW has four
# on the south edge under the partition, so its straps are the widest
set ::env(PDN_TM1_WIDTHS) "6.0 10.0 14.0"
set ::env(PDN_TM1_PITCH) 48.0
set ::env(PDN_TM1_OFFSET) 10.64
set ::env(PDN_M5_WIDTH) 4.0
set ::env(PDN_M5_PITCH) 30.0

# placement
set ::env(DONT_TOUCH_CELLS) "*u_iso_* *u_root_gate*"
set ::env(CLOCK_ROOT_CELL) u_root_gate.u_cell
set ::env(CLOCK_PORT) clk_pix
set ::env(PLACE_DENSITY) 0.55
set ::env(TIMING_DERATE) 0.05
set ::env(TIMING_CORNERS) "slow fast"
set ::env(EXTRACTION_SCALE) "slow 1.12 typ 1.0 fast 0.88"
set ::env(SETUP_SLACK_MARGIN) 0.12
set ::env(LIMIT_MARGIN) 0.1
set ::env(MACRO_INPUT_SLEW) 0.5
set ::env(MACRO_INPUT_BUFFER) sg13g2_buf_4

# clock tree
set ::env(CTS_CLUSTER_SIZE) 8
set ::env(CTS_CLUSTER_DIAMETER) 60
set ::env(CTS_MAX_FANOUT) 8
set ::env(CTS_BUF_LIST) "sg13g2_buf_8 sg13g2_buf_16"
set ::env(CTS_ROOT_BUF) sg13g2_buf_16
set ::env(CTS_NDR) half
set ::env(CTS_SRAM_EARLY) 0.2
set ::env(CTS_SRAM_BUFFER) sg13g2_buf_4
set ::env(CTS_CROSSING_LAYERS) Metal5
set ::env(CTS_ROUTE_GROWTH) 0.14
set ::env(CLOCK_BALANCE_TOLERANCE) 0.05
set ::env(CLOCK_ROUTE_STRETCH) 1.1
set ::env(CLOCK_ROUTE_SLACK) 20
set ::env(CLOCK_SPREAD) 0.45
set ::env(CLOCK_RAISE_BUFFER) sg13g2_buf_4
set ::env(CLOCK_RAISE_MAX) 3
set ::env(MIN_CLOCK_ROUTING_LAYER) Metal4
set ::env(MAX_CLOCK_ROUTING_LAYER) TopMetal1
set ::env(HOLD_SLACK_MARGIN) 0.1

# closing ECO: rounds go on until the flow sees the release targets (setup
# +0.100 ns, hold +0.050 ns at sign-off) with the residual gap between the
# flow's timing and sign-off's on top (physical design document, Timing in
# the flow and at sign-off)
set ::env(ECO_SETUP_TARGET) 0.11
set ::env(ECO_HOLD_TARGET) 0.06
set ::env(ECO_HOLD_ALLOWANCE) 0.03
set ::env(ECO_ROUNDS) 3

# routing
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set ::env(GRT_LAYER_ADJUSTMENTS) "Metal2 0.3 Metal3 0.2 Metal4-Metal5 0.1"
set ::env(FILL_CELLS) "sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"
set ::env(ANTENNA_DIODE) sg13g2_antennanp
set ::env(ANTENNA_MARGIN) 10

# spares
# the top's logic moves far in timing-driven placement, so its spares are
# made once placement and its repair are done
set ::env(SPARE_STAGE) repair
set ::env(SPARE_PREFIX) spare_aon
set ::env(SPARE_MIX) "sg13g2_sdfrbpq_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 1 sg13g2_mux2_1 1 sg13g2_a22oi_1 1 sg13g2_xor2_1 1 sg13g2_buf_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 sg13g2_and2_1 1"
set ::env(SPARE_TIE) "sg13g2_tielo L_LO"
set ::env(SPARE_RESET_BUFFER) sg13g2_buf_4
set ::env(SPARE_TIE_FANOUT) 8
set ::env(SPARE_CLUSTERS) 17
set ::env(SPARE_REACH) 220
set ::env(SPARE_SITES) 1
set ::env(SPARE_CLOCKS) "clk_pix clk_ring"
set ::env(SPARE_GAP) 20
