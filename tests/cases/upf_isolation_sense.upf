# read after the top's power intent: the clamp enable made active low, which
# the one inverter in front of the AND clamps turns into an enable that never
# clamps
set_isolation iso_sw_out -update -domain PD_SW -isolation_sense low
