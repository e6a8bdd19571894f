# Repair of a routed design, for flow/eco_route.tcl

# The router's own round repairs setup, hold and slew on extracted wires, routes the changed nets again and
# keeps a round only where it gains. New cells on a region's nets join that region's group.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
