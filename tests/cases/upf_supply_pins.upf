# read after the top's power intent: the partition's supply pin given with
# -pins, which the router's read_upf refuses
connect_supply_net VDD_SW -pins u_sw/VDD_SW
