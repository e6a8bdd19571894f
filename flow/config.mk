# Larkana-UOC layout settings for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow

export PLATFORM         = asap7
export DESIGN_NAME      = larkana_uoc
export DESIGN_NICKNAME  = larkana_uoc
export NUM_CORES        = 8

# Inputs
# The netlist and SDC come from synthesis and constraints/. flow.mk copies them into the results folder and
# hands make their paths with -o, so the flow never runs its own synthesis.
export FLOW_NETLIST      ?= $(PROJECT_ROOT)/build/synth/larkana_uoc.v
export FLOW_SDC          ?= $(PROJECT_ROOT)/constraints/flow.sdc
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# Libraries
# The flops and clock buffers take the first Vt named. SLVT is left out, which keeps its share far under
# the specification's 35%.
export ASAP7_USE_VT    = RVT LVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline is fixed at the RTL freeze: the frozen netlist at 62% utilization, 1.5 wide by 1 tall, with the
# core 8 rows' worth of margin inside the die. floorplan.tcl reports the utilization that the netlist in
# hand reaches in it, and warns when that leaves FLOOR_UTILIZATION by more than a point.
export DIE_AREA            = 0 0 315.09 210.06
export CORE_AREA           = 2.16 2.16 312.93 207.90
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/floorplan.tcl
export FLOOR_UTILIZATION   = 62
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 1
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/pdn_finish.tcl

# Placement
export PLACE_DENSITY                  = 0.68
export GPL_TIMING_DRIVEN              = 1
export GPL_ROUTABILITY_DRIVEN         = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL           = $(FLOW_SCRIPTS)/place_prepare.tcl
export PRE_RESIZE_TCL                 = $(FLOW_SCRIPTS)/resize_prepare.tcl
export POST_RESIZE_TCL                = $(FLOW_SCRIPTS)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL           = $(FLOW_SCRIPTS)/domain_cells.tcl
# Electrical repair aims 10% under the slew and load limits, which sign-off holds at the slow corner with
# its own extraction, so that the difference between the two never puts a pin over.
export SLEW_MARGIN                    = 10
export CAP_MARGIN                     = 10
export SCAN_CHAINS_ON                 = 16
export SCAN_CHAINS_SWITCHED           = 2

# Clock tree and repair
# One BUFx12 for every level keeps the insertion short on this kit, and LVT keeps its derated share small.
# Skew is bounded at 30 ps at the tree builder, which otherwise spends it on timing; flow.mk brings the
# router's option for it. Tree nets get no wider rule, since repair after such a tree can stop with ODB-0445.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_prepare.tcl
export CTS_ARGS               = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -apply_ndr none \
                                $(PNR_SKEW_OPTION) 30
# Repair aims past the specification's uncertainty by these margins (ps), at the tree and again in the
# routed ECO. Sign-off's figures came within 3 ps of the flow's own on the routed design, and the fill
# inputs, whose hold buffers at the ports cost setup, left +26 ps of setup with 5 ps asked of the ECO.
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 20
export ECO_SETUP_MARGIN       = 20
export ECO_HOLD_MARGIN        = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_finish.tcl

# Routing
# Signals stay on M1 to M7, since M8 and M9 carry the supply meshes. Global routing makes no repair of its
# own, because its new buffers would be legalized before they could join the switched domain. Timing is
# repaired after detailed routing instead (eco_route.tcl).
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export SKIP_INCREMENTAL_REPAIR = 1

# Reports
# The platform leaves M8 and M9 without resistance, which stops the power analysis of the final report.
# Fillers in the switched region move to VDD_SW before it.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_prepare.tcl
