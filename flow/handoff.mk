# Hand-off views of the routed block

# Every path can be set on the command line or in the environment, so that the views of another layout can
# be written elsewhere, e.g. make handoff HANDOFF_RESULTS=DIR HANDOFF_DIR=OUT.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(HANDOFF_DIR)/work
HANDOFF_RESULTS ?= $(or $(FLOW_RESULTS),$(BUILD)/flow/results/asap7/$(TOP)/base)
HANDOFF_DB      ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS_IN  ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SPEF_IN ?= $(HANDOFF_RESULTS)/6_final.spef
HANDOFF_UPF_IN  ?= upf/$(TOP).upf
# With HANDOFF_NETLIST_HIER=1 the netlist keeps u_wg_hi as an instance of HANDOFF_HIER_MODULE, which holds
# every cell whose VDD pin the DEF joins to VDD_SW, so that the UPF's PD_SW names an instance of it.
HANDOFF_NETLIST_HIER ?=
HANDOFF_HIER_MODULE  ?= $(TOP)_wg_hi
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func func_sw_off scan_shift
# Timing models: func with both supplies on, func_sw_off with VDD_SW off and isolation on
HANDOFF_MODEL_MODES := func func_sw_off
HANDOFF_THREADS ?= $(TOOL_THREADS)
HANDOFF_RUN      = $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit -no_init

# Liberty by corner, as the platform lists them for the flow's Vt flavours, unless a grade names its own
# The macro has a typical view only, which serves every corner.
HANDOFF_LIB_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
HANDOFF_VTS     ?= $(shell sed -n 's/^export *ASAP7_USE_VT *= *//p' flow/config.mk)
handoff_lib_names = $(foreach vt,$(HANDOFF_VTS),$(addprefix asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) fakeram7_64x256.lib
handoff_libs      = $(addprefix $(HANDOFF_LIB_DIR)/,$(call handoff_lib_names,$(1)))

# The views, one KIND:FILE:CORNER:MODE word each, which the manifest lists in this order
HANDOFF_VIEWS := GDS:$(TOP).gds:-:- LEF:$(TOP).lef:-:- netlist:$(TOP).v:-:- DEF:$(TOP).def:-:- \
	$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),Liberty:$(TOP)_$(mode)_$(corner).lib:$(corner):$(mode))) \
	$(foreach corner,$(HANDOFF_CORNERS),SPEF:$(TOP)_$(corner).spef:$(corner):-) \
	$(foreach mode,$(HANDOFF_MODES),SDC:$(TOP)_$(mode).sdc:-:$(mode)) \
	UPF:$(TOP).upf:-:-
HANDOFF_FILES  := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(word 2,$(subst :, ,$(view))))
HANDOFF_LAYOUT := $(addprefix $(HANDOFF_DIR)/$(TOP).,v def lef)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST

# Restarts by content
# Each input has a stamp of its sha256 sums. The stamp's rule runs on every call, since it depends on the
# phony handoff-force, but flow/content_stamp.sh writes the stamp again only when a sum changes, so a view
# that depends on the stamp is rebuilt on new content and never on a new date alone. The flow's results and
# the platform's libraries are hashed by their names in their own folder, so that the stamp stays the same
# when that folder is reached by another path. The database is not named as a prerequisite, because the
# Makefile's rule for 6_final.odb would otherwise start synthesis and the flow.
HANDOFF_STAMPS     = $(HANDOFF_WORK)/stamps
HANDOFF_STAMP_TOOL = sh $(abspath flow/content_stamp.sh)
handoff_stamp      = $(HANDOFF_STAMP_TOOL) $(abspath $@) $(1)
handoff_stamp_in   = cd $(dir $(1)) && $(HANDOFF_STAMP_TOOL) $(abspath $@) $(notdir $(1))
handoff_need       = for file in $(1); do test -f $$file || { echo "handoff: no $$file $(2)"; exit 1; }; done

# Each mode's SDC (constraints/MODE.sdc, or constraints/MODE_1g2.sdc with HANDOFF_SDC_SUFFIX=_1g2 for the
# 1.2 GHz grade) and the files it sources, three levels deep: sources named relative to the SDC's own folder
# ([file join $$here NAME]) and sources by full path. The sessions read copies of the files under
# constraints/ in a folder of their own, so a source that this list misses stops the session.
handoff_sources    = $(shell sed -n -e 's/^[[:space:]]*source[[:space:]]*\[file join \$$here \([^]]*\)\].*/constraints\/\1/p' \
	-e 's/^[[:space:]]*source[[:space:]][[:space:]]*\(\/[^[:space:]]*\).*/\1/p' $(1))
handoff_mode_level = $(sort $(1) $(call handoff_sources,$(filter constraints/%,$(1))))
handoff_mode_reads = $(call handoff_mode_level,$(call handoff_mode_level,$(call handoff_mode_level,\
	constraints/$(1)$(HANDOFF_SDC_SUFFIX).sdc)))

.PHONY: handoff handoff-views handoff-force check-views check-views-fault

# The manifest names the commit, so it needs git and a checkout; CI builds the views alone.
handoff: $(HANDOFF_FILES) $(HANDOFF_MANIFEST)
	@ls -l $^

handoff-views: $(HANDOFF_FILES)
	@ls -l $^

handoff-force:

# The stamps are named here as well as made by the rules below, so that make never takes one for an
# intermediate file and deletes it.
HANDOFF_STAMP_FILES = $(addprefix $(HANDOFF_STAMPS)/,routed_db routed_gds routed_spef upf tool handoff_layout.tcl \
	handoff_model.tcl handoff_sdc.tcl $(addprefix mode_,$(HANDOFF_MODES)) $(addprefix libs_,$(HANDOFF_CORNERS)) \
	$(if $(filter 1,$(HANDOFF_NETLIST_HIER)),handoff_netlist.py))

$(HANDOFF_STAMP_FILES): handoff-force

$(HANDOFF_STAMPS)/routed_db: handoff-force
	@$(call handoff_need,$(HANDOFF_DB),(run make finish))
	@$(call handoff_stamp_in,$(HANDOFF_DB))

$(HANDOFF_STAMPS)/routed_gds: handoff-force
	@$(call handoff_need,$(HANDOFF_GDS_IN),(run make finish))
	@$(call handoff_stamp_in,$(HANDOFF_GDS_IN))

$(HANDOFF_STAMPS)/routed_spef: handoff-force
	@$(call handoff_need,$(HANDOFF_SPEF_IN),(run make finish))
	@$(call handoff_stamp_in,$(HANDOFF_SPEF_IN))

# The router's executable, so that another build of it writes the views again
$(HANDOFF_STAMPS)/tool: handoff-force
	@tool=$$(command -v $(PNR_EXE)) || { echo "handoff: no router $(PNR_EXE) (PNR_EXE)"; exit 1; }; \
	tool=$$(readlink -f $$tool); cd $$(dirname $$tool) && $(HANDOFF_STAMP_TOOL) $(abspath $@) $$(basename $$tool)

$(HANDOFF_STAMPS)/upf: handoff-force
	@$(call handoff_stamp,$(HANDOFF_UPF_IN))

$(HANDOFF_STAMPS)/handoff_%.tcl: flow/handoff_%.tcl handoff-force
	@$(call handoff_stamp,$<)

$(HANDOFF_STAMPS)/handoff_netlist.py: flow/handoff_netlist.py handoff-force
	@$(call handoff_stamp,$<)

$(HANDOFF_STAMPS)/libs_%: handoff-force
	@cd $(HANDOFF_LIB_DIR) && $(HANDOFF_STAMP_TOOL) $(abspath $@) $(call handoff_lib_names,$*)

$(foreach mode,$(HANDOFF_MODES),$(eval HANDOFF_READS_$(mode) = $$(call handoff_mode_reads,$(mode))))

$(HANDOFF_STAMPS)/mode_%: handoff-force
	@$(call handoff_stamp,$(HANDOFF_READS_$*))

# A session's copy of the constraints that a mode reads, with the lines that match $(2) left out
handoff_mode_copy = rm -rf $(3) && mkdir -p $(3) && \
	for file in $(filter constraints/%,$(HANDOFF_READS_$(1))); do sed '$(2)' $$file > $(3)/$$(basename $$file) || exit 1; done

# Every view is written under a temporary name and moved into place when its session has passed, so that a
# session that breaks off leaves no view newer than its inputs.

# Layout
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_STAMPS)/routed_gds $(GDS_FIXED_STAMP)
	@mkdir -p $(@D)
	$(or $(GDS_FIXED_TIMES),python3 flow/gds_fixed_times.py) $(HANDOFF_GDS_IN) $@.tmp && mv $@.tmp $@

# The router's flat netlist is kept in the work folder when the hierarchical one is written from it.
HANDOFF_HIER_RUN = mv $(HANDOFF_WORK)/layout/$(TOP).v $(HANDOFF_WORK)/layout/$(TOP)_flat.v && \
	python3 flow/handoff_netlist.py --netlist $(HANDOFF_WORK)/layout/$(TOP)_flat.v \
	  --def $(HANDOFF_WORK)/layout/$(TOP).def --lef $(FLOW_LEFS) --module $(HANDOFF_HIER_MODULE) \
	  --out $(HANDOFF_WORK)/layout/$(TOP).v > $(HANDOFF_WORK)/netlist.log 2>&1 \
	  || (tail -n 20 $(HANDOFF_WORK)/netlist.log; exit 1)

$(HANDOFF_LAYOUT) &: $(HANDOFF_STAMPS)/routed_db $(HANDOFF_STAMPS)/handoff_layout.tcl $(HANDOFF_STAMPS)/tool \
	$(if $(filter 1,$(HANDOFF_NETLIST_HIER)),$(HANDOFF_STAMPS)/handoff_netlist.py)
	@mkdir -p $(HANDOFF_WORK)/layout
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_WORK)/layout/$(TOP) $(HANDOFF_RUN) flow/handoff_layout.tcl \
	  > $(HANDOFF_WORK)/layout.log 2>&1 || (tail -n 20 $(HANDOFF_WORK)/layout.log; exit 1)
	$(if $(filter 1,$(HANDOFF_NETLIST_HIER)),$(HANDOFF_HIER_RUN))
	for view in v def lef; do mv $(HANDOFF_WORK)/layout/$(TOP).$$view $(HANDOFF_DIR)/$(TOP).$$view || exit 1; done

# Parasitics
# ASAP7 has one set of extraction rules, so the final extraction serves every corner.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_STAMPS)/routed_spef
	@mkdir -p $(@D)
	cp $(HANDOFF_SPEF_IN) $@.tmp && mv $@.tmp $@

# Timing models, one session a mode and corner
# With several corners loaded, the fast view gets the slow corner's clock-to-output. The models are written
# from an SDC without set_driving_cell, since write_timing_model counts the clock port's driving cell into
# every arc.
define handoff_model_rule
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_DIR)/$(TOP)_$(2).spef $(HANDOFF_STAMPS)/routed_db \
	$(HANDOFF_STAMPS)/handoff_model.tcl $(HANDOFF_STAMPS)/mode_$(1) $(HANDOFF_STAMPS)/libs_$(2) $(HANDOFF_STAMPS)/tool
	@$$(call handoff_mode_copy,$(1),/^[[:space:]]*set_driving_cell/d,$(HANDOFF_WORK)/model_$(1)_$(2))
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$$(call handoff_libs,$(2))" HANDOFF_DB=$(HANDOFF_DB) \
	  HANDOFF_SPEF=$$< HANDOFF_SDC=$(HANDOFF_WORK)/model_$(1)_$(2)/$(1)$(HANDOFF_SDC_SUFFIX).sdc HANDOFF_LIB=$$@.tmp \
	  $$(HANDOFF_RUN) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 \
	  || (tail -n 20 $(HANDOFF_WORK)/model_$(1)_$(2).log; exit 1)
	mv $$@.tmp $$@
endef
$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_model_rule,$(mode),$(corner)))))

# Constraints, one flat file a mode
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_STAMPS)/mode_% $(HANDOFF_DIR)/$(TOP)_SS.spef $(HANDOFF_STAMPS)/routed_db \
	$(HANDOFF_STAMPS)/handoff_sdc.tcl $(HANDOFF_STAMPS)/libs_SS $(HANDOFF_STAMPS)/tool
	@$(call handoff_mode_copy,$*,,$(HANDOFF_WORK)/sdc_$*)
	HANDOFF_LIBS="$(call handoff_libs,SS)" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_SS.spef \
	  HANDOFF_MODE_SDC=$(HANDOFF_WORK)/sdc_$*/$*$(HANDOFF_SDC_SUFFIX).sdc HANDOFF_SDC=$@.tmp $(HANDOFF_RUN) flow/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || (tail -n 20 $(HANDOFF_WORK)/sdc_$*.log; exit 1)
	mv $@.tmp $@

# Power intent
$(HANDOFF_DIR)/$(TOP).upf: $(HANDOFF_STAMPS)/upf
	@mkdir -p $(@D)
	cp $(HANDOFF_UPF_IN) $@.tmp && mv $@.tmp $@

# Manifest: kind, file, corner, mode, sha256 and commit of every view
# It is written on every call, since the commit can change without any view changing, and replaced only when
# its text changes. Without a git checkout of this project it fails.
$(HANDOFF_MANIFEST): $(HANDOFF_FILES) handoff-force
	@HANDOFF_THREADS=$(HANDOFF_THREADS) sh flow/handoff_manifest.sh $@ $(HANDOFF_DIR) $(HANDOFF_VIEWS)

# Read-back of the abstract and every timing model
VIEWS_CHECK = VIEWS_TOP=$(TOP) VIEWS_MODES="$(HANDOFF_MODEL_MODES)" VIEWS_CORNERS="$(HANDOFF_CORNERS)" \
	FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) $(OPENROAD) -no_splash -exit tests/cases/check_views.tcl

# Read-back of the hierarchical netlist: linked by the router, it must hold as many instances and nets as
# the router's flat netlist beside it
HANDOFF_TECH_LEF ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_READBACK = for form in flat hier; do \
	  netlist=$(HANDOFF_WORK)/layout/$(TOP)_flat.v; test $$form = flat || netlist=$(HANDOFF_DIR)/$(TOP).v; \
	  { printf 'read_lef %s\n' $(HANDOFF_TECH_LEF) $(FLOW_LEFS); printf 'read_verilog %s\nlink_design %s\n' $$netlist $(TOP); \
	    echo 'set block [ord::get_db_block]'; \
	    echo 'puts "linked [llength [$$block getInsts]] instances and [llength [$$block getNets]] nets"'; \
	  } > $(HANDOFF_WORK)/readback_$$form.tcl; \
	  $(HANDOFF_RUN) $(HANDOFF_WORK)/readback_$$form.tcl > $(HANDOFF_WORK)/readback_$$form.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/readback_$$form.log; exit 1; }; \
	done; \
	flat=$$(grep '^linked' $(HANDOFF_WORK)/readback_flat.log); hier=$$(grep '^linked' $(HANDOFF_WORK)/readback_hier.log); \
	if [ -n "$$hier" ] && [ "$$hier" = "$$flat" ]; then echo "PASS netlist read-back: $$hier, as the flat netlist"; \
	else echo "FAIL netlist read-back: $${hier:-nothing} against $${flat:-nothing} of the flat netlist"; exit 1; fi

# As check_pass in tests/cases/checks.mk, with every result line shown, since they are more than 20
check-views: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODELS) $(if $(filter 1,$(HANDOFF_NETLIST_HIER)),$(HANDOFF_DIR)/$(TOP).v)
	@mkdir -p $(HANDOFF_WORK)
	@status=0; VIEWS_DIR=$(HANDOFF_DIR) $(VIEWS_CHECK) > $(HANDOFF_WORK)/check_views.txt 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL)|FAIL |^ERROR|^[0-9]+ passed" $(HANDOFF_WORK)/check_views.txt; \
	test $$status -eq 0 && grep -q "^PASS" $(HANDOFF_WORK)/check_views.txt \
	  || { echo "check-views: failed, see $(HANDOFF_WORK)/check_views.txt"; exit 1; }
	@$(if $(filter 1,$(HANDOFF_NETLIST_HIER)),$(HANDOFF_READBACK))

# The check must fail when the SS view stands in for the FF one, in each mode on its own.
check-views-fault: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_MODELS)
	@for mode in $(HANDOFF_MODEL_MODES); do \
	  fault=$(HANDOFF_WORK)/fault_$$mode; \
	  rm -rf $$fault && mkdir -p $$fault || exit 1; \
	  ln -s $(abspath $(HANDOFF_DIR))/$(TOP).lef $(abspath $(HANDOFF_MODELS)) $$fault/ || exit 1; \
	  rm $$fault/$(TOP)_$${mode}_FF.lib && cp $(HANDOFF_DIR)/$(TOP)_$${mode}_SS.lib $$fault/$(TOP)_$${mode}_FF.lib || exit 1; \
	  $(call check_fault,VIEWS_DIR=$$fault $(VIEWS_CHECK),$(HANDOFF_WORK)/check_views_fault_$$mode.txt,check-views-fault ($$mode SS as FF)); \
	done
