# Power intent of larkana_uoc as handed over with the hierarchical netlist, in which u_wg_hi is an instance
# of larkana_uoc_wg_hi that holds every cell on VDD_SW
upf_version 2.1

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

# Power states
# VDD_SW is cut by the chip's header switch, outside the block, so there is no create_power_switch here.
# On is 0.7 V nominal, 0.63 V at the slow corner and 0.77 V at the fast one, as in the kit's libraries.
add_port_state VDD -state {on 0.63 0.7 0.77}
add_port_state VDD_SW -state {on 0.63 0.7 0.77} -state {off off}
add_port_state VSS -state {on 0}
add_power_state PD_AON.primary \
  -state {on -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0}} -simstate NORMAL}
add_power_state PD_SW.primary \
  -state {on -supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0}} -simstate NORMAL} \
  -state {off -supply_expr {power == `{OFF} && ground == `{FULL_ON, 0}} -simstate CORRUPT}
add_power_state PD_AON -state {on -logic_expr {primary == on}}
add_power_state PD_SW -state {on -logic_expr {primary == on}} -state {off -logic_expr {primary == off}}
create_pst uoc_pst -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst uoc_pst -state {on on on}
add_pst_state sw_off -pst uoc_pst -state {on off on}

# Clamp cell
# The kit's Liberty does not mark the AND as an isolation cell, so it is declared here as an ordinary gate
# used for isolation. It clamps to 0 while its enable B is low, and it stands in the always-on parent, on
# the receiving side of PD_SW's outputs.
define_isolation_cell -cells {AND2x2_ASAP7_75t_R} -power VDD -ground VSS -enable B -valid_location sink -non_dedicated

# Isolation
# The clamps are instantiated in the RTL (u_clamp, one AND cell per bit), so the strategy describes them
# and nothing is inserted. Their enable is clamp_enable in the top scope, iso_q & ~test_mode, so that scan
# data in the isolation register never clamps the upper group's chains. Synthesis keeps that name, and the
# buffers and inverters that repair puts behind it count as the same net. Each AND takes it inverted, so
# clamp_enable high clamps to 0.
set_isolation iso_sw_outputs -domain PD_SW -applies_to outputs -clamp_value 0 -isolation_signal clamp_enable -isolation_sense high -location parent
use_interface_cell iso_sw_cells -domain PD_SW -strategy iso_sw_outputs -lib_cells {AND2x2_ASAP7_75t_R}
