# East edge: micro-ops to rename and its credit returns

set east_inputs [get_ports -filter "direction == input" rn_*]
set east_outputs [get_ports -filter "direction == output" rn_*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $east_inputs
set_load 5 $east_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $output_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $output_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
