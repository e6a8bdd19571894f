# Layout settings of release 2.3: those of release 2.2, with the hold repair brought down at its causes

include $(dir $(lastword $(MAKEFILE_LIST)))config_lp.mk

# Scan chains in clock-tree order (scan_order.tcl)
# Once the tree stands, each domain's flops are chained in the order of their place in the tree. In 2.2
# four of five hold buffers served scan hops between clock branches.
export SCAN_ORDER_BY_TREE = 1

# SRAM clocks ahead of their writers (cts_finish.tcl)
# Each SRAM's buffer taps the register tree where its clock is predicted to come this far (ps, slow corner)
# ahead of the flops that write it.
export CTS_MACRO_LEAD = 50

# Hold margins (ps)
export HOLD_SLACK_MARGIN = 14
export ECO_HOLD_MARGIN   = 10
