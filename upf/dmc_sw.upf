upf_version 2.1

# supplies
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# domain
create_power_domain PD_SW -elements {.}
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# The clamps on every output sit in the parent's always-on region and are
# described in dmc_top.upf. No register is retained, and the domain starts
# from rst_sw_n after every power-up.

# supply states
add_port_state VDD_SW -state {ON 1.08 1.20 1.32} -state {OFF off}
add_port_state VSS -state {GND 0.0}

# domain states
add_power_state PD_SW.primary \
  -state ON {-supply_expr {power == `{FULL_ON, 1.20} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_SW \
  -state ON {-logic_expr {PD_SW.primary == ON}} \
  -state OFF {-logic_expr {PD_SW.primary == OFF}}
