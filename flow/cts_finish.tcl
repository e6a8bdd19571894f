# Timing repair after the clock tree, then the switched domain's new buffers into its fence

# Port budgets count from the mean clock arrival at the registers, which the constraints can name only
# once the tree is built. The SDC is therefore read again here and the tree step's own repair is run after
# it. The flow has dropped the SDC's path by this step, so it comes from FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper

# The tree step legalizes its new cells before any hook runs, so buffers that serve only VDD_SW cells
# stand outside the fence as always-on cells. They join the domain here and are legalized again.
source [file join [file dirname [info script]] domain_cells.tcl]
detailed_placement
check_placement
