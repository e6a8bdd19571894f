# Release 1.1: the layout of release 1.0 with the functional ECO of the patches in eco/
include = ["signoff/larkana_uoc.limits.toml", "signoff/power_sources.toml", "signoff/larkana_uoc_block.toml"]
design = "$design"

# The copy with both patches; the test alone on the sources of 1.0 is build/eco1/test_on_1.0/design.json.
[vars]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/larkana_uoc.v"
def = "build/eco1/final/larkana_uoc.def"
gds = "build/eco1/final/larkana_uoc.gds"

# The patch adds gates only, so no register is new and the clock tree stays as released.
[frozen]
start = "build/final/larkana_uoc.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# The patch needs one OA21 cell for each of u_alloc.add_q and u_alloc.take_q. It touches six nets (the two
# old D nets, the two new ones and the two complements that the gates read), and the router also takes up
# the scan input of u_alloc.add_q, whose pin lies beside the register's D pin.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 7
