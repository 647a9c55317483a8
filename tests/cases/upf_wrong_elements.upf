# read after the top's power intent: the switched domain also takes an
# instance that the top does not have
create_power_domain PD_SW -update -elements {u_sw_core}
