# West edge: fetch, fill and domain commands

set west_inputs [get_ports -filter "direction == input" {fe_* fl_* dc_*}]
set west_outputs [get_ports -filter "direction == output" {fe_* fl_* dc_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $west_inputs
set_load 5 $west_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $input_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $output_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs
