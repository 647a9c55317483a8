set ::env(DESIGN_NAME) dmc_sw
source $::env(FLOW_DIR)/settings_common.tcl

# floorplan
set ::env(DIE_AREA) "0 0 2360 1380"
set ::env(CORE_AREA) "2.4 3.78 2357.6 1376.22"
set ::env(MACRO_ROW_GAP) 20
set ::env(MACRO_EDGE_MARGIN) 10
set ::env(PIN_EDGE_MARGIN) 30
set ::env(DENSITY_MAX) 0.65

# scan
set ::env(SCAN_GROUPS) "clk_pix 0 12"
set ::env(SCAN_DOMAIN) PD_SW

# power grid
set ::env(POWER_NET) VDD_SW
set ::env(PDN_M5_WIDTH) 6.0

# placement
set ::env(DONT_TOUCH_CELLS) ""
set ::env(PLACE_DENSITY) 0.60

# clock tree
set ::env(CLOCK_SPREAD) 0.35
set ::env(MAX_CLOCK_ROUTING_LAYER) Metal5

# routing
set ::env(GRT_LAYER_ADJUSTMENTS) "Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15"

# spares
# the partition's logic stays near its first places, so its spares are made
# there; clusters added after repair crowded the SRAM channels and failed
# global routing
set ::env(SPARE_STAGE) global
set ::env(SPARE_PREFIX) spare_sw
set ::env(SPARE_MIX) "sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 2 sg13g2_a22oi_1 1 sg13g2_a21oi_1 1 sg13g2_xor2_1 1 sg13g2_buf_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1"
set ::env(SPARE_CLUSTERS) 57
set ::env(SPARE_REACH) 210
set ::env(SPARE_CLOCKS) clk_pix
