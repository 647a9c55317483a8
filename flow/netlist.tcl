source $::env(FLOW_DIR)/load.tcl
write_verilog $::env(BUILD_DIR)/6_final.v
