# read after the top's power intent: the clamp enable named by a net that the
# netlist does not have
set_isolation iso_sw_out -update -domain PD_SW -isolation_signal iso_enable_n
