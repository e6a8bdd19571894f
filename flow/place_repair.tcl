# Setup repair at placement

# The flow leaves setup repair to the clock tree stage. It is run here once, on placement estimates, so that
# the placed design's timing shows what the netlist and floorplan can reach before the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
