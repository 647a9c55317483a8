set ::env(DESIGN_NAME) dmc_top
source $::env(FLOW_DIR)/settings_common.tcl

# floorplan
set ::env(DIE_AREA) "0 0 3300 2060"
set ::env(CORE_AREA) "20 20 3280 2040"
set ::env(MACRO_ROW_GAP) 80
set ::env(MACRO_PAIR_GAP) 20
set ::env(PARTITION_INSTANCE) u_sw
set ::env(PARTITION_HALO) 10
set ::env(EAST_COLUMN_WIDTH) 800
set ::env(UTILIZATION_TARGET) 0.62
set ::env(UTILIZATION_BAND) 0.025

# scan
set ::env(SCAN_GROUPS) "clk_pix 12 6 clk_ring 18 2"
set ::env(SCAN_DOMAIN) PD_AON

# power grid
set ::env(POWER_NET) VDD_AON
set ::env(SWITCHED_POWER_NET) VDD_SW
# VSS carries dmc_sw's return current to two taps a side, where VDD_SW has four
# on the south edge under the partition, so its straps are the widest
set ::env(PDN_TM1_WIDTHS) "6.0 10.0 14.0"
set ::env(PDN_TM1_PITCH) 48.0
set ::env(PDN_TM1_OFFSET) 10.64
set ::env(PDN_M5_WIDTH) 4.0

# placement
set ::env(DONT_TOUCH_CELLS) "*u_iso_* *u_root_gate*"
set ::env(CLOCK_ROOT_CELL) u_root_gate.u_cell
set ::env(PLACE_DENSITY) 0.55

# clock tree
set ::env(CTS_ROUTE_GROWTH) 0.14
set ::env(CLOCK_BALANCE_TOLERANCE) 0.05
set ::env(CLOCK_SPREAD) 0.45
set ::env(MAX_CLOCK_ROUTING_LAYER) TopMetal1

# routing
set ::env(GRT_LAYER_ADJUSTMENTS) "Metal2 0.3 Metal3 0.2 Metal4-Metal5 0.1"

# spares
# the top's logic moves far in timing-driven placement, so its spares are
# made once placement and its repair are done
set ::env(SPARE_STAGE) repair
set ::env(SPARE_PREFIX) spare_aon
set ::env(SPARE_MIX) "sg13g2_sdfrbpq_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 1 sg13g2_mux2_1 1 sg13g2_a22oi_1 1 sg13g2_xor2_1 1 sg13g2_buf_1 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1 sg13g2_and2_1 1"
set ::env(SPARE_CLUSTERS) 17
set ::env(SPARE_REACH) 220
set ::env(SPARE_CLOCKS) "clk_pix clk_ring"
set ::env(SPARE_GAP) 20
