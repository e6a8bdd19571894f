# South edge: scan and test mode at the functional clock

set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $test_inputs
set_load 5 $test_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $input_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $output_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
