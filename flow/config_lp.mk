# Layout settings of release 2.2: those of the 1.2 GHz grade, with clock gates by structure

include $(dir $(lastword $(MAKEFILE_LIST)))config_1g2.mk

# Clock gates
# The RTL's gates are LVT; before the tree is built, cts_prepare.tcl sizes each for the registers that it
# drives (CTS_GATE_SIZES: the most registers that each size takes) and moves it to their middle, so that the
# tree reaches a gated register at the depth of an ungated one.
export CTS_GATE_SIZES = 16 ICGx1_ASAP7_75t_L 40 ICGx2_ASAP7_75t_L 80 ICGx3_ASAP7_75t_L 1000000 ICGx4_ASAP7_75t_L
# A macro takes its clock beside the nearest leaf of the tree, where gated branches also count as leaves:
# in the region most registers are behind the staging gates, whose clock pins stand at the macros.
export CTS_GATE_LEAVES = 1
# Late gated branches move one level up the tree, once the region's tree buffers stand in its fence, and
# an SRAM behind a clock gate hangs on a gated leaf with its buffer at the leaf's driver (cts_finish.tcl).
# Without this the region's staging was clocked 30 to 50 ps after the free-running registers.
export CTS_GATE_REHANG = 1

# Power sizing after the routed repair (flow/power_sizing.tcl)
# Paths with more setup slack than this (ps) give the rest to smaller cells.
export POWER_SETUP_MARGIN = 40

# Spares (flow/spares.tcl)
# A flop and a clock gate in a cluster every 46 um, rather than 2.1's 52 um: legalizing moved 2.2's
# clusters up to 16 um, and the cells at the die's edge then lay just over the reach of 60 um.
export SPARE_FLOP_RADIUS = 46
