# Layout flow: floorplan through routing with OpenROAD-flow-scripts

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
# Named as the Makefile names it, relative to the folder make runs in, so that its synthesis rule applies
FLOW_NETLIST ?= $(patsubst $(CURDIR)/%,%,$(FLOW_ROOT)/build/synth/larkana_uoc.v)
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/flow.sdc
FLOW_CONFIG  ?= $(FLOW_ROOT)/flow/config.mk
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/larkana_uoc/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/larkana_uoc/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/larkana_uoc/$(FLOW_VARIANT)

ifndef PNR_EXE
-include $(FLOW_ROOT)/tools/tools.mk
endif

FLOW_NETLIST_COPY := $(FLOW_RESULTS)/1_2_yosys.v
FLOW_SDC_COPY     := $(FLOW_RESULTS)/1_2_yosys.sdc

# The platform bars every SDF cell, which after the scan swap leaves no flop that repair may size. Its
# list is set anew on the command line, the only place that overrides it, without SDF but still without
# clock gates and the Q flop. A grade's make file may bar more (FLOW_DONT_USE_MORE).
FLOW_DONT_USE := $(strip *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* $(FLOW_DONT_USE_MORE))

# The netlist and SDC copies are marked old, so the flow takes them as they are and never synthesizes. So
# are the hooks that the flow's own rules name as prerequisites, because their dates say nothing once a
# checkout is laid anew: stages restart on their inputs' content instead (flow-freshen).
# The flow's check-klayout is a phony prerequisite of the GDS merge, so it is marked old too, or every call
# would merge the GDS again.
FLOW_OLD_FILES := $(FLOW_NETLIST_COPY) $(FLOW_SDC_COPY) $(addprefix $(FLOW_ROOT)/flow/,floorplan.tcl tapcell.tcl pdn.tcl) \
	check-klayout
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) OPENROAD_EXE=$(PNR_EXE) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" PNR_SKEW_OPTION="$(PNR_SKEW_OPTION)" PNR_ECO_REPAIR=$(PNR_ECO_REPAIR) \
	$(addprefix -o ,$(FLOW_OLD_FILES))

# Stage restarts
# Each stage is keyed on the content of the files that it is the first to read. When their hashes differ
# from those kept beside the results, the stage's database is removed, and the flow's own rules rebuild it
# and every stage after it. The final report's log goes with it, since the flow knows that step by its log.
# A database without kept hashes is rebuilt, since nothing then says what made it.
FLOW_STAMPS  := $(FLOW_RESULTS)/inputs
# The constraints of 1.05 GHz, unless a grade's make file names its own as well
FLOW_SDC_FILES ?= $(filter-out %_1g2.sdc,$(wildcard $(FLOW_ROOT)/constraints/*.sdc))
FLOW_SCRIPTS := $(FLOW_ROOT)/flow
FLOW_STAGE_1_synth                := $(FLOW_NETLIST_COPY)
FLOW_STAGE_2_1_floorplan          := $(addprefix $(FLOW_SCRIPTS)/,floorplan.tcl config.mk flow.mk scan_swap.tcl \
	scan_cells.tcl) $(filter-out $(FLOW_SCRIPTS)/config.mk,$(FLOW_CONFIG)) $(sort $(FLOW_SDC_FILES)) \
	$(FLOW_ROOT)/tools/tools.mk $(FLOW_FLOORPLAN_INPUTS)
FLOW_STAGE_2_3_floorplan_tapcell  := $(FLOW_SCRIPTS)/tapcell.tcl
FLOW_STAGE_2_4_floorplan_pdn      := $(addprefix $(FLOW_SCRIPTS)/,pdn.tcl pdn_finish.tcl)
FLOW_STAGE_3_1_place_gp_skip_io   := $(addprefix $(FLOW_SCRIPTS)/,scan_stitch.tcl scan_cells.tcl)
FLOW_STAGE_3_3_place_gp           := $(FLOW_SCRIPTS)/place_prepare.tcl
FLOW_STAGE_3_4_place_resized      := $(addprefix $(FLOW_SCRIPTS)/,resize_prepare.tcl port_buffers.tcl domain_cells.tcl \
	place_repair.tcl)
FLOW_STAGE_4_1_cts                := $(addprefix $(FLOW_SCRIPTS)/,cts_prepare.tcl cts_finish.tcl domain_cells.tcl \
	scan_order.tcl)
FLOW_STAGE_6_final                := $(addprefix $(FLOW_SCRIPTS)/,final_prepare.tcl fill_domain.tcl layer_rc.tcl via_rc.tcl)
FLOW_STAGES := 1_synth 2_1_floorplan 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_3_place_gp \
	3_4_place_resized \
	4_1_cts 6_final

.PHONY: flow-inputs flow-freshen floorplan place cts global-route route eco finish flow-netlist flow-def flow-clean \
	flow-picture routed-picture check-floorplan check-floorplan-faults place-report cts-report route-report \
	place-congestion constants-report classes-report FORCE

FORCE:

# The netlist is copied only when its content changed, so that a synthesis that gives the same netlist
# again restarts nothing.
$(FLOW_NETLIST_COPY): $(FLOW_NETLIST)
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	@cmp -s $< $@ || { echo "flow: new netlist $<"; cp $< $@; }

# The SDC sources its parts from its own folder, so the copy only sources it by its full path.
$(FLOW_SDC_COPY): $(FLOW_SDC)
	@mkdir -p $(FLOW_RESULTS)
	@echo "source $(abspath $(FLOW_SDC))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

flow-inputs: $(FLOW_NETLIST_COPY) $(FLOW_SDC_COPY)

flow-freshen:
	@mkdir -p $(FLOW_STAMPS)
	@$(foreach stage,$(FLOW_STAGES),\
	  stamp=$(FLOW_STAMPS)/$(stage).sha256; \
	  (cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(FLOW_STAGE_$(stage)))) > $$stamp.new || exit 1; \
	  if cmp -s $$stamp.new $$stamp; then \
	    rm $$stamp.new; \
	  else \
	    if [ -f $(FLOW_RESULTS)/$(stage).odb ]; then \
	      echo "flow: inputs of $(stage) changed, restarting from it"; \
	      rm -f $(FLOW_RESULTS)/$(stage).odb $(FLOW_LOGS)/6_report.log; \
	    fi; \
	    mv $$stamp.new $$stamp; \
	  fi;)

floorplan: flow-inputs flow-freshen
	$(FLOW_MAKE) floorplan

place: flow-inputs flow-freshen
	$(FLOW_MAKE) place
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk flow-def

cts: flow-inputs flow-freshen
	$(FLOW_MAKE) cts

global-route: flow-inputs flow-freshen
	$(FLOW_MAKE) grt

route: flow-inputs flow-freshen
	$(FLOW_MAKE) route

# Routed ECO
# On this platform the density fill step only copies the routed database, so the ECO takes its place and
# writes 6_1_fill.odb, which the final report and the GDS then take up. The routed database is brought up
# to date first, so that the flow's own rule never finds 6_1_fill.odb older than it.
eco: route
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk $(FLOW_RESULTS)/6_1_fill.odb

finish: eco
	$(FLOW_MAKE) finish

FLOW_ECO_INPUTS := $(addprefix $(FLOW_SCRIPTS)/,eco_route.tcl domain_cells.tcl fill_domain.tcl via_rc.tcl) $(PNR_ECO_REPAIR)

$(FLOW_STAMPS)/6_1_fill.sha256: FORCE
	@cd $(FLOW_ROOT) && flow/content_stamp.sh $(abspath $@) $(patsubst $(FLOW_ROOT)/%,%,$(FLOW_ECO_INPUTS))

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/6_1_fill.sha256
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_1_eco
	@test $@ -nt $(FLOW_RESULTS)/5_route.odb || (echo "eco: no new $@, see $(FLOW_LOGS)/6_1_eco.log"; exit 1)
	rm -f $(FLOW_LOGS)/6_report.log

# Netlist of the final layout, without taps, fillers and decaps, beside the DEF and GDS of make final
FLOW_FINAL_NETLIST := $(FLOW_ROOT)/build/final/larkana_uoc.v

flow-netlist: $(FLOW_FINAL_NETLIST)

$(FLOW_FINAL_NETLIST): $(FLOW_RESULTS)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

# DEF of the placed design, for the open tools, which can't read the router's database
FLOW_PLACED_DEF := $(FLOW_RESULTS)/3_place.def

flow-def: $(FLOW_PLACED_DEF)

$(FLOW_PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_WORK) && FLOW_DB=$< FLOW_DEF=$@ $(PNR_EXE) -exit -no_init $(FLOW_ROOT)/flow/write_def.tcl \
	  > $(FLOW_LOGS)/3_place_def.log 2>&1 || \
	  (echo "flow: DEF export failed, see $(FLOW_LOGS)/3_place_def.log"; exit 1)

flow-clean:
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS) $(FLOW_WORK)/objects/asap7/larkana_uoc/$(FLOW_VARIANT)

# Picture and floorplan check of the placed design
OPENROAD   ?= openroad
PYTHON_EXE ?= python3
FLOW_LEFS  := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)
FLOW_CHECK = FLOW_HOME=$(FLOW_HOME) CHECK_CONFIG=$(FLOW_CONFIG) $(OPENROAD) -no_splash -exit \
	$(FLOW_ROOT)/tests/cases/check_floorplan.tcl

flow-picture: $(FLOW_PLACED_DEF)
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/picture.py $< $(FLOW_RESULTS)/placed.png $(FLOW_LEFS)

routed-picture: $(FLOW_RESULTS)/6_final.def
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/picture.py $< $(FLOW_RESULTS)/routed.png $(FLOW_LEFS)

check-floorplan: $(FLOW_PLACED_DEF)
	CHECK_DEF=$< $(FLOW_CHECK) > $(FLOW_REPORTS)/check_floorplan.txt 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL)|passed" $(FLOW_REPORTS)/check_floorplan.txt; exit $$status

# The check must fail on a moved pin and on a flipped macro.
check-floorplan-faults: $(FLOW_PLACED_DEF)
	@for fault in pin flip; do \
	  $(PYTHON_EXE) $(FLOW_ROOT)/tests/cases/make_bad_def.py $$fault $< $(FLOW_RESULTS)/bad_$$fault.def || exit 1; \
	  if CHECK_DEF=$(FLOW_RESULTS)/bad_$$fault.def $(FLOW_CHECK) > $(FLOW_REPORTS)/check_floorplan_$$fault.txt 2>&1; then \
	    echo "check-floorplan: the $$fault fault was not found"; exit 1; \
	  fi; \
	  grep "^FAIL" $(FLOW_REPORTS)/check_floorplan_$$fault.txt; \
	done

# Timing at the slow corner, functional mode, after placement and after the clock tree
FLOW_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_REPORT_VTS ?= RVT LVT
FLOW_SLOW_LIBS := $(foreach vt,$(FLOW_REPORT_VTS),$(FLOW_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(FLOW_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(FLOW_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(FLOW_LIB_DIR)/fakeram7_64x256.lib

place-report: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_WORK) && FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_DB=$< SLOW_LIBS="$(FLOW_SLOW_LIBS)" \
	  FLOW_MODE_SDC=$(FLOW_ROOT)/constraints/$(FLOW_MODE).sdc \
	  $(PNR_EXE) -exit $(FLOW_ROOT)/flow/report_placed.tcl > $(FLOW_REPORTS)/3_place_func_slow.txt 2>&1
	grep -A4 "== summary" $(FLOW_REPORTS)/3_place_func_slow.txt

cts-report: $(FLOW_RESULTS)/4_cts.odb
	cd $(FLOW_WORK) && FLOW_ROOT=$(FLOW_ROOT) FLOW_HOME=$(FLOW_HOME) FLOW_DB=$< SLOW_LIBS="$(FLOW_SLOW_LIBS)" FLOW_TREE_BUILT=1 \
	  FLOW_MODE_SDC=$(FLOW_ROOT)/constraints/$(FLOW_MODE).sdc \
	  $(PNR_EXE) -exit $(FLOW_ROOT)/flow/report_placed.tcl > $(FLOW_REPORTS)/4_cts_func_slow.txt 2>&1
	grep -A4 "== summary" $(FLOW_REPORTS)/4_cts_func_slow.txt

# Timing of the routed design at both corners, in one mode (func unless FLOW_MODE names another)
FLOW_MODE      ?= func
FLOW_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_SLOW_LIBS))
ROUTED_DB      ?= $(FLOW_RESULTS)/6_final.odb

route-report: | $(ROUTED_DB)
	cd $(FLOW_WORK) && FLOW_HOME=$(FLOW_HOME) FLOW_DB=$(ROUTED_DB) FLOW_MODE_SDC=$(FLOW_ROOT)/constraints/$(FLOW_MODE).sdc \
	  FLOW_SPEF=$(FLOW_RESULTS)/$(basename $(notdir $(ROUTED_DB)))_$(FLOW_MODE).spef SLOW_LIBS="$(FLOW_SLOW_LIBS)" FAST_LIBS="$(FLOW_FAST_LIBS)" \
	  $(PNR_EXE) -threads $(or $(NUM_CORES),8) -exit $(FLOW_ROOT)/flow/report_routed.tcl \
	  > $(FLOW_REPORTS)/$(basename $(notdir $(ROUTED_DB)))_$(FLOW_MODE).txt 2>&1
	grep -A12 "== summary" $(FLOW_REPORTS)/$(basename $(notdir $(ROUTED_DB)))_$(FLOW_MODE).txt

# Failing setup endpoints by class at the slow corner, in one mode
classes-report: | $(ROUTED_DB)
	cd $(FLOW_WORK) && FLOW_HOME=$(FLOW_HOME) FLOW_DB=$(ROUTED_DB) FLOW_MODE_SDC=$(FLOW_ROOT)/constraints/$(FLOW_MODE).sdc \
	  FLOW_SPEF=$(FLOW_RESULTS)/$(basename $(notdir $(ROUTED_DB)))_$(FLOW_MODE).spef SLOW_LIBS="$(FLOW_SLOW_LIBS)" \
	  $(PNR_EXE) -threads $(or $(NUM_CORES),8) -exit $(FLOW_ROOT)/flow/report_classes.tcl \
	  > $(FLOW_REPORTS)/$(basename $(notdir $(ROUTED_DB)))_$(FLOW_MODE)_classes.txt 2>&1
	sed -n '/== classes/,$$p' $(FLOW_REPORTS)/$(basename $(notdir $(ROUTED_DB)))_$(FLOW_MODE)_classes.txt

# Overflow estimate of the placed design, from a global route that is thrown away
place-congestion: $(FLOW_RESULTS)/3_place.odb
	cd $(FLOW_WORK) && FLOW_DB=$< FLOW_CONGESTION=$(FLOW_REPORTS)/3_place_congestion.rpt \
	  $(PNR_EXE) -threads $(or $(NUM_CORES),8) -exit $(FLOW_ROOT)/flow/congestion.tcl > $(FLOW_LOGS)/3_place_congestion.log 2>&1
	grep -E "GRT-(0115|9010|9012)" $(FLOW_LOGS)/3_place_congestion.log || true

# Nets that a mode holds constant, on the final layout with its extracted parasitics
constants-report: | $(FLOW_RESULTS)/6_final.odb
	cd $(FLOW_WORK) && FLOW_HOME=$(FLOW_HOME) FLOW_DB=$(FLOW_RESULTS)/6_final.odb FLOW_SDC=$(abspath $(FLOW_SDC)) \
	  FLOW_SPEF=$(FLOW_RESULTS)/6_final.spef SLOW_LIBS="$(FLOW_SLOW_LIBS)" \
	  $(PNR_EXE) -threads $(or $(NUM_CORES),8) -exit -no_init $(FLOW_ROOT)/flow/report_constants.tcl \
	  > $(FLOW_REPORTS)/6_final_constants.txt 2>&1
	sed -n '/^report_constants/,$$p' $(FLOW_REPORTS)/6_final_constants.txt
