# Tool commands for the Makefile and flow/flow.mk

TOOLS_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOOL_THREADS ?= 4

# Synthesis
# The script takes NAME=value words, then -- and the sources. SYNTH_VT lists the Vt flavours it reads and
# SYNTH_MAP_VT, where set, those of them that it may map to.
SYNTH        ?= gatesyn
SYNTH_VT     ?= RVT LVT
SYNTH_MAP_VT ?=
SYNTH_OPTS   ?= threads=$(TOOL_THREADS)
SYNTH_RUN     = $(SYNTH) $(TOOLS_DIR)/synth.tcl $(SYNTH_OPTS) "vt=$(SYNTH_VT)" $(if $(SYNTH_MAP_VT),"map_vt=$(SYNTH_MAP_VT)")
SYNTH_NOTES  = grep -E '^Note: \[FLOW-04[0-6]\]'

# Place and route, for OpenROAD-flow-scripts' OPENROAD_EXE
PNR_EXE     ?= $(or $(shell command -v laypnr),laypnr-is-not-installed)

# Simulation
SIM         ?= poppy
SIM_OPTS    ?= --threads $(TOOL_THREADS)
SIM_RUN      = $(SIM) sim $(SIM_OPTS)

# Equivalence
# tools/equiv/run.sh builds the reference and the job, and returns the checker's exit code.
EQUIV       ?= eqcheck
EQUIV_REF   ?= $(SYNTH) ref
EQUIV_RUN    = EQUIV="$(EQUIV)" EQUIV_REF="$(EQUIV_REF)" EQUIV_THREADS=$(TOOL_THREADS) EQUIV_VT="$(SYNTH_VT)" \
               $(TOOLS_DIR)/equiv/run.sh

# Gate-level simulation: cell models without delays, from the Liberty files (clock gates get none)
SIM_CELL_MODELS = $(SYNTH) models
SIM_GATE_OPTS  ?= -nospecify

# Layout options and steps of the router's own, which flow/flow.mk hands to the flow
# The tree builder takes a bound on skew (the value stays in flow/config.mk), and the routed ECO repairs
# with the router's round of repair, extraction and routing.
PNR_SKEW_OPTION ?= -max_skew
PNR_ECO_REPAIR  ?= $(abspath $(TOOLS_DIR))/eco_repair.tcl
