# Layout settings of the 1.2 GHz grade: those of release 1.0 but for the cells

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The grade is mapped to LVT, which also gives the flops, clock buffers, taps and fill. Repair may take SLVT
# where a path needs it, and the project's check holds its share to the specification's 35%. RVT is read
# only for the clamp AND and the clock gate that the RTL instantiates, and flow/grade_1g2.mk bars it from
# repair.
export ASAP7_USE_VT = LVT SLVT RVT

# Floorplan
# The grade drops into the place of release 1.1 in the core, so its pins are those of 1.1's final layout.
# The core's bump map is the same for every grade, so the macro field, the switched region and with them
# the bump sites stay where 1.1 has them: its west strip is 311 sites wide. Shared out by cell area, the
# grade's LVT cells would make it 309 and move the bump grid 0.11 um west.
export PINS_TCL         = $(PROJECT_ROOT)/flow/pins_1g2.tcl
export WEST_STRIP_SITES = 311
