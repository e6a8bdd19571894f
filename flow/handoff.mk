# Hand-off views of the routed block

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_WORK    := $(HANDOFF_DIR)/work
HANDOFF_RESULTS := $(or $(FLOW_RESULTS),$(BUILD)/flow/results/asap7/$(TOP)/base)
HANDOFF_DB      := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_INPUTS  := $(HANDOFF_DB) $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_RESULTS)/6_final.spef
HANDOFF_SOURCE  := $(HANDOFF_WORK)/source
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func func_sw_off scan_shift
HANDOFF_THREADS ?= $(TOOL_THREADS)
HANDOFF_RUN      = $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit -no_init

# Liberty by corner, as the platform lists them for the flow's Vt flavours
# The macro has a typical view only, which serves every corner.
HANDOFF_LIB_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
HANDOFF_VTS     := $(shell sed -n 's/^export *ASAP7_USE_VT *= *//p' flow/config.mk)
handoff_libs     = $(foreach vt,$(HANDOFF_VTS),$(addprefix $(HANDOFF_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) $(HANDOFF_LIB_DIR)/fakeram7_64x256.lib

HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/$(TOP).,v def lef)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SPEFS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_FILES  := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_LAYOUT) $(HANDOFF_MODELS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
	$(HANDOFF_DIR)/$(TOP).upf

# The views are written from an SDC without set_driving_cell, since write_timing_model counts the clock
# port's driving cell into every arc.
HANDOFF_VIEW_SDCS := $(patsubst constraints/%,$(HANDOFF_WORK)/sdc/%,$(wildcard constraints/*.sdc))

.PHONY: handoff handoff-source check-views check-views-fault

handoff: $(HANDOFF_FILES)
	@ls -l $^

# The database is compared by hand rather than named as a prerequisite, because the Makefile's rule for
# 6_final.odb would otherwise start synthesis and the flow. The stamp changes only with the inputs.
$(HANDOFF_SOURCE): handoff-source
	@mkdir -p $(@D)
	@for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: no $$file, run make finish"; exit 1; }; \
	done
	@stat -c '%n %Y' $(HANDOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Layout
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_SOURCE)
	cp $(HANDOFF_RESULTS)/6_final.gds $@

$(HANDOFF_LAYOUT) &: $(HANDOFF_SOURCE) flow/handoff_layout.tcl
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_DIR)/$(TOP) $(HANDOFF_RUN) flow/handoff_layout.tcl \
	  > $(HANDOFF_WORK)/layout.log 2>&1 || (tail -n 20 $(HANDOFF_WORK)/layout.log; exit 1)

# Parasitics
# ASAP7 has one set of extraction rules, so the final extraction serves every corner.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_SOURCE)
	cp $(HANDOFF_RESULTS)/6_final.spef $@

# Timing models, func mode, one session a corner
# With several corners loaded, the fast view gets the slow corner's clock-to-output.
$(HANDOFF_WORK)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_VIEW_SDCS) flow/handoff_model.tcl $(HANDOFF_SOURCE)
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$< \
	  HANDOFF_SDC=$(HANDOFF_WORK)/sdc/func.sdc HANDOFF_LIB=$@ $(HANDOFF_RUN) flow/handoff_model.tcl \
	  > $(HANDOFF_WORK)/model_$*.log 2>&1 || (tail -n 20 $(HANDOFF_WORK)/model_$*.log; exit 1)

# Constraints, one flat file a mode
$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) $(HANDOFF_DIR)/$(TOP)_SS.spef \
	flow/handoff_sdc.tcl $(HANDOFF_SOURCE)
	HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_SS.spef \
	  HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@ $(HANDOFF_RUN) flow/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || (tail -n 20 $(HANDOFF_WORK)/sdc_$*.log; exit 1)

# Power intent
$(HANDOFF_DIR)/$(TOP).upf: upf/$(TOP).upf
	@mkdir -p $(@D)
	cp $< $@

# Read-back of the abstract and the timing models
VIEWS_CHECK = VIEWS_TOP=$(TOP) FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) $(OPENROAD) -no_splash -exit \
	tests/cases/check_views.tcl

check-views: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODELS)
	@$(call check_pass,VIEWS_DIR=$(HANDOFF_DIR) $(VIEWS_CHECK),$(HANDOFF_WORK)/check_views.txt,check-views)

# The check must fail when the SS view stands in for the FF one.
check-views-fault: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODELS)
	@rm -rf $(HANDOFF_WORK)/fault && mkdir -p $(HANDOFF_WORK)/fault
	@ln -s $(abspath $(HANDOFF_DIR))/$(TOP).lef $(abspath $(HANDOFF_DIR))/$(TOP)_SS.lib \
	  $(abspath $(HANDOFF_DIR))/$(TOP)_TT.lib $(HANDOFF_WORK)/fault/
	@cp $(HANDOFF_DIR)/$(TOP)_SS.lib $(HANDOFF_WORK)/fault/$(TOP)_FF.lib
	@$(call check_fault,VIEWS_DIR=$(HANDOFF_WORK)/fault $(VIEWS_CHECK),$(HANDOFF_WORK)/check_views_fault.txt,check-views-fault)
