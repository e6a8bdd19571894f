# Power intent of larkana_uoc: the always-on core and the switched upper way group

# Domains
create_power_domain PD_AON -elements {.}
create_power_domain PD_SW -elements {u_wg_hi}

# Supplies
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# Isolation
# The clamps are instantiated in the RTL (u_clamp, one AND cell per bit), so the strategy describes them
# and nothing is inserted. They take the registered isolation enable, masked by test_mode so that scan data
# in that register never clamps the upper group's chains.
set_isolation iso_sw_outputs -domain PD_SW -applies_to outputs -clamp_value 0 -isolation_signal iso_q -isolation_sense high -location parent
use_interface_cell iso_sw_cells -domain PD_SW -strategy iso_sw_outputs -lib_cells {AND2x2_ASAP7_75t_R}
