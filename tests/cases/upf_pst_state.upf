# read after the top's power intent: a row of the power state table with a
# state that VDD_SW does not have
add_pst_state SW_LOW -pst dmc_pst -state {ON LOW GND}
