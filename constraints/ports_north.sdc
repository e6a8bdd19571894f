# North edge: AXI4-Lite, power handshake, clock and resets

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set power_inputs [get_ports -filter "direction == input" pm_*]
set power_outputs [get_ports -filter "direction == output" pm_*]
set core_inputs [get_ports {rst_n aclk_en}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axi_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $power_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $core_inputs
set_load 5 $axi_outputs
set_load 5 $power_outputs

source /opt/signoff/sdc.tcl

# AXI4-Lite is registered on aclk at both ends
set outside [at_mean_arrival aclk]
set_input_delay {*}$outside -max $axi_budget $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $handshake_budget $power_inputs
set_input_delay {*}$outside -min 0 $power_inputs
set_output_delay {*}$outside -max $handshake_budget $power_outputs
set_output_delay {*}$outside -min 0 $power_outputs
set_input_delay {*}$outside -max $input_budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
