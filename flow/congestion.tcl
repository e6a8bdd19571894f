# Global routing estimate of a placed design, for its overflow

read_db $::env(FLOW_DB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $::env(FLOW_CONGESTION)
