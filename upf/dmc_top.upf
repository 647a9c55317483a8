upf_version 2.1

# supplies
create_supply_port VDD_AON -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports {VDD_SW u_sw/VDD_SW}
connect_supply_net VSS -ports {VSS u_sw/VSS}

# The load switch of VDD_SW is outside the chip. The block turns it on with
# pwr_sw_en and takes pwr_sw_good as its acknowledge, so no switch is created
# here and VDD_SW enters as a plain supply port.

# domains
create_power_domain PD_AON -elements {.}
create_power_domain PD_SW -elements {u_sw}
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# isolation
# The AND clamps are instantiated in the RTL (iso_clamp, dont_touch), so the
# strategy maps onto those cells and nothing is inserted.
set_isolation iso_sw_out -domain PD_SW -applies_to outputs -clamp_value 0 -isolation_signal iso_en -isolation_sense high -location parent
use_interface_cell iso_sw_and -domain PD_SW -strategy iso_sw_out -lib_cells {sg13g2_and2_1}

# no retention in PD_SW

# supply states
add_port_state VDD_AON -state {ON 1.08 1.20 1.32}
add_port_state VDD_SW -state {ON 1.08 1.20 1.32} -state {OFF off}
add_port_state VSS -state {GND 0.0}

# power state table
create_pst dmc_pst -supplies {VDD_AON VDD_SW VSS}
add_pst_state RUN -pst dmc_pst -state {ON ON GND}
add_pst_state SW_OFF -pst dmc_pst -state {ON OFF GND}

# domain states
add_power_state PD_AON.primary \
  -state ON {-supply_expr {power == `{FULL_ON, 1.20} && ground == `{FULL_ON, 0.0}} -simstate NORMAL}
add_power_state PD_SW.primary \
  -state ON {-supply_expr {power == `{FULL_ON, 1.20} && ground == `{FULL_ON, 0.0}} -simstate NORMAL} \
  -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}} -simstate CORRUPT}
add_power_state PD_SW \
  -state ON {-logic_expr {PD_SW.primary == ON}} \
  -state OFF {-logic_expr {PD_SW.primary == OFF}}
