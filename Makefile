# Larkana-UOC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth

TOP       := larkana_uoc
CONFIG    := signoff/$(TOP).toml
BUILD     := build
SIGNOFF   ?= signoff
JOBS      ?= 4

# The GDS merge writes the time of the run into every header, so each GDS is written again with fixed
# times, and a rebuild of the same layout gives the same bytes.
GDS_FIXED_TIMES := python3 flow/gds_fixed_times.py
GDS_FIXED_STAMP := $(BUILD)/stamps/gds_fixed_times.sha256

include tools/tools.mk
include tools/seq_equiv.mk
-include flow/flow.mk
-include flow/handoff.mk
-include flow/eco1.mk
-include flow/grade_1g2.mk
-include flow/eco2.mk
-include flow/eco2_metal.mk
-include flow/lp.mk
-include flow/lp_metal.mk
-include flow/ar.mk
-include flow/fix.mk
include tests/cases/checks.mk
include tests/cases/order.mk
-include tests/cases/spares.mk
-include tests/cases/seq_equiv.mk
-include tests/cases/units.mk
include tests/cases/power_units.mk

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
QUEUE_DEPTH ?= $(shell sed -n 's/^ *parameter int QUEUE_DEPTH *= *\([0-9][0-9]*\).*/\1/p' rtl/$(TOP).sv | head -n 1)

# Synthesis
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := constraints/flow.sdc
MAX_CELLS     := 110000
MAX_SLVT_PCT  := 35

# Layout results, as flow/flow.mk names them
FLOW_RESULTS ?= $(BUILD)/flow/results/asap7/$(TOP)/base
PLACED_DEF   := $(or $(FLOW_PLACED_DEF),$(FLOW_RESULTS)/3_place.def)
FINAL_DIR    := $(BUILD)/final
FINAL_DEF    := $(FINAL_DIR)/$(TOP).def
FINAL_GDS    := $(FINAL_DIR)/$(TOP).gds

.PHONY: synth synth-check bench mutants coverage early equiv check ci signoff signoff-1.0 signoff-1.1 signoff-2.0 \
	release-2.0 check-manifests check-manifests-fault final final-files model clean FORCE

synth: $(SYNTH_NETLIST)
	tclsh checks/synth_summary.tcl $< $(TOP) $(MAX_CELLS) $(MAX_SLVT_PCT) | tee $(SYNTH_DIR)/summary.txt

# Synthesis is keyed on its inputs' content, so that a checkout laid anew over a kept build folder does
# not synthesize again.
SYNTH_INPUTS := $(RTL_FILES) $(sort $(filter-out %_1g2.sdc,$(wildcard constraints/*.sdc))) tools/synth.tcl tools/tools.mk design.json

$(SYNTH_DIR)/inputs.sha256: FORCE
	@flow/content_stamp.sh $@ $(SYNTH_INPUTS)

FORCE:

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -n "$(QUEUE_DEPTH)" || (echo "synth: QUEUE_DEPTH not found in rtl/$(TOP).sv"; exit 1)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) top=$(TOP) sdc=$(SYNTH_SDC) out=$(SYNTH_DIR) QUEUE_DEPTH=$(QUEUE_DEPTH) -- $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -n 20 $(SYNTH_DIR)/synth.log; exit 1)
	@$(SYNTH_NOTES) $(SYNTH_DIR)/synth.log || true

synth-check: $(SYNTH_NETLIST)
	tclsh checks/synth_summary.tcl $< $(TOP) $(MAX_CELLS) $(MAX_SLVT_PCT)

# Verification by the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out $(BUILD)/signoff_bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only mutants --out $(BUILD)/signoff_mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out $(BUILD)/signoff_coverage

# Constraints and taps on the placed design, or on the netlist before there is one
EARLY_JOBS ?= 8

early:
	@if [ -f $(PLACED_DEF) ]; then database=$(PLACED_DEF); else $(MAKE) --no-print-directory synth; database=$(SYNTH_NETLIST); fi; \
	echo "early: $$database"; \
	$(SIGNOFF) run $(CONFIG) -j $(EARLY_JOBS) --early $$database --out $(BUILD)/signoff_early

# Equivalence of the last netlist of the flow with the RTL
# The layout's netlist is written from its latest database without the physical-only cells (taps, fill and
# decaps), which have no function; before there is a layout the synthesized netlist stands in.
EQUIV_DIR      := $(BUILD)/equiv
PHYSICAL_CELLS := $(foreach vt,R L SL,TAPCELL_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
                  DECAPx10_ASAP7_75t_$(vt))

equiv: $(SYNTH_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	@database=""; \
	for stage in 6_final 5_route 4_cts 3_place; do \
	  if [ -f $(FLOW_RESULTS)/$$stage.odb ]; then database=$(FLOW_RESULTS)/$$stage.odb; break; fi; \
	done; \
	if [ -n "$$database" ]; then \
	  netlist=$(EQUIV_DIR)/layout.v; \
	  echo "equiv: $$database"; \
	  printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $$database "$(PHYSICAL_CELLS)" $$netlist \
	    > $(EQUIV_DIR)/export.tcl; \
	  $(PNR_EXE) -exit -no_init $(EQUIV_DIR)/export.tcl > $(EQUIV_DIR)/export.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/export.log; exit 1; }; \
	else \
	  netlist=$(SYNTH_NETLIST); \
	  echo "equiv: $$netlist (no layout yet)"; \
	fi; \
	$(EQUIV_RUN) $(EQUIV_DIR)/run $(TOP) $$netlist $(SYNTH_DIR)/stages QUEUE_DEPTH=$(QUEUE_DEPTH) -- $(RTL_FILES)

# The project's own checks
ifneq ($(wildcard flow/flow.mk),)
FLOW_CHECKS ?= check-floorplan check-floorplan-faults
endif

check: synth-check $(FLOW_CHECKS) checks checks-faults check-views check-views-fault

# Continuous integration
# Each step runs even after another has failed, and the last line counts them. CI builds two full-size
# layouts with their checks, views and manifests: that of 2.3 (first lane) and that of 2.4 with its
# benches and the order tests (fourth lane). The RTL steps of every release run beside them: synthesis
# with its bounds, the benches and corner benches of 1.0 to 2.1 and the co-simulation and proof of 2.2
# against 2.1 (second lane), and the mutants of 1.0 with the benches of 2.2, whose RTL 2.3 keeps (third
# lane). A copy of sources is built by one lane only, or before another lane needs it: the first lane
# makes 2.2's copy and netlist first, which the source checks of 2.3 and 2.4 and the other lanes' steps
# of 2.2 read, the third lane makes 2.1's copy first and the fourth 2.4's. The layouts of 1.0 to 2.2 are
# rebuilt by the release run alone. The first lane prints as it goes, the others after it.
CI_LANE_1 ?= lp-synth ar-synth ar ar-early ar-equiv ar-checks ar-handoff-views ar-check-manifest ar-check-manifest-fault
CI_LANE_2 ?= synth-check bench eco1-bench-on-1.0 eco1-synth eco1-bench eco1-corners eco1-corners-on-1.0 \
	grade-1g2-synth grade-1g2-bench eco2-synth eco2-bench eco2-corners lp-cosim lp-cosim-fault lp-seq-equiv
CI_LANE_3 ?= eco2-src mutants lp-bench lp-corners lp-units lp-units-fault lp-seq-equiv-fault
CI_LANE_4 ?= fix-src fix-synth fix fix-early fix-equiv fix-handoff-views fix-handoff-equiv fix-checks fix-check-manifest \
	fix-check-manifest-fault fix-bench fix-corners order-bench order-bench-on-2.2 order-bench-on-first-fix \
	order-bench-on-drain-fix
CI_LAST   ?=
CI_STEPS   = $(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3) $(CI_LANE_4) $(CI_LAST)
CI_DIR    := $(BUILD)/ci

ci_lane = for step in $(1); do \
	  echo "=== $$step (started $$(date +%T))"; \
	  if $(MAKE) --no-print-directory $$step; then echo "$$step passed" >> $(CI_DIR)/status; \
	  else echo "$$step failed" >> $(CI_DIR)/status; fi; \
	done

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && touch $(CI_DIR)/status
	@( $(call ci_lane,$(CI_LANE_2)) ) > $(CI_DIR)/lane_2.log 2>&1 & lane_2=$$!; \
	( $(call ci_lane,$(CI_LANE_3)) ) > $(CI_DIR)/lane_3.log 2>&1 & lane_3=$$!; \
	( $(call ci_lane,$(CI_LANE_4)) ) > $(CI_DIR)/lane_4.log 2>&1 & lane_4=$$!; \
	$(call ci_lane,$(CI_LANE_1)); \
	wait $$lane_2 $$lane_3 $$lane_4; \
	echo "=== lane 2 ($(CI_LANE_2))"; cat $(CI_DIR)/lane_2.log; \
	echo "=== lane 3 ($(CI_LANE_3))"; cat $(CI_DIR)/lane_3.log; \
	echo "=== lane 4 ($(CI_LANE_4))"; cat $(CI_DIR)/lane_4.log
	@$(call ci_lane,$(CI_LAST))
	@passed=$$(grep -c ' passed$$' $(CI_DIR)/status); failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  grep -qx "$$step passed" $(CI_DIR)/status || { failed=$$((failed + 1)); failures="$$failures $$step"; }; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off from the routed layout
# The flow runs first on every call, since its stages restart on their inputs' content, which make's dates
# cannot show.
final: finish
	$(MAKE) --no-print-directory final-files

final-files: $(FINAL_DEF) $(FINAL_GDS) flow-netlist

$(FINAL_DEF): $(FLOW_RESULTS)/6_final.odb
	@mkdir -p $(FINAL_DIR)
	FLOW_DB=$(abspath $<) FLOW_DEF=$(abspath $@) $(PNR_EXE) -exit -no_init flow/write_def.tcl > $(FINAL_DIR)/def.log 2>&1 \
	  || (tail -n 20 $(FINAL_DIR)/def.log; exit 1)

# The GDS with fixed times, rewritten when the script's content changes
$(GDS_FIXED_STAMP): FORCE
	@flow/content_stamp.sh $@ flow/gds_fixed_times.py

$(FINAL_GDS): $(FLOW_RESULTS)/6_final.gds $(GDS_FIXED_STAMP)
	@mkdir -p $(FINAL_DIR)
	$(GDS_FIXED_TIMES) $< $@

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds:
	$(MAKE) --no-print-directory finish

# SIGNOFF_ARGS takes --record after a change that moves the main figures.
SIGNOFF_ARGS ?=

# Release 1.0, its ECO (release 1.1), the 1.2 GHz grade (release 2.0), its respin (release 2.1) and its
# power recovery (release 2.2) are signed off one after the other, each with the project's own checks and
# hand-off views on the same layout. RELEASES may name fewer.
RELEASES ?= 1.0 1.1 2.0 2.1 2.2

signoff: $(addprefix signoff-,$(RELEASES))

signoff-1.0: $(SYNTH_NETLIST) final
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory check handoff

signoff-1.1:
	$(MAKE) --no-print-directory eco1-signoff eco1-checks eco1-handoff

signoff-2.0:
	$(MAKE) --no-print-directory grade-1g2-signoff grade-1g2-checks grade-1g2-handoff

# Release 2.0 from a clean checkout: a rebuild of 1.0 and 1.1 whose views must repeat every hash of their
# recorded manifests, then the grade's views, checks and sign-off. The views and manifests come before a
# sign-off run with --record writes runs/signoff.csv, so that each manifest names a clean commit.
release-2.0:
	$(MAKE) --no-print-directory check-manifests
	$(MAKE) --no-print-directory grade-1g2-handoff grade-1g2-checks
	$(MAKE) --no-print-directory grade-1g2-signoff

check-manifests: final
	$(MAKE) --no-print-directory handoff eco1-handoff
	tests/cases/compare_manifest.sh runs/handoff_manifest.tsv $(BUILD)/handoff/MANIFEST
	tests/cases/compare_manifest.sh runs/handoff_manifest_1.1.tsv $(BUILD)/eco1/handoff/MANIFEST

# The comparison must fail on a manifest whose GDS hash is changed.
check-manifests-fault:
	@test -f $(BUILD)/handoff/MANIFEST || { echo "check-manifests-fault: no $(BUILD)/handoff/MANIFEST"; exit 1; }
	@sed 's/^\(GDS\t[^\t]*\t[^\t]*\t[^\t]*\t\)[0-9a-f]*/\10000/' $(BUILD)/handoff/MANIFEST > $(BUILD)/handoff/MANIFEST.bad
	@$(call check_fault,tests/cases/compare_manifest.sh runs/handoff_manifest.tsv $(BUILD)/handoff/MANIFEST.bad,$(BUILD)/handoff/manifest_fault.log,check-manifests with a changed GDS hash)

# Protocol models, outside CI; they need the rumur package
model:
	@if [ -f model/protocol/run.sh ]; then \
	  BUILD_DIR=$(abspath $(BUILD))/protocol THREADS=$(TOOL_THREADS) sh model/protocol/run.sh; \
	else \
	  echo "model: there is no protocol model (model/protocol/run.sh) to check"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)/*
