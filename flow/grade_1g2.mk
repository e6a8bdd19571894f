# Release 2.0: the block of release 1.1 at the 1.2 GHz grade

# The grade's sources are those of 1.1, the sources of 1.0 with both patches of ECO 1, in a copy of their
# own whose design description runs the bench at the grade's period and names the grade's flow settings.
# Synthesis, the layout flow, the checks and the hand-off views follow in build/grade_1g2 and the flow
# variant grade_1g2, each restarting on its inputs' content as those of 1.0 do.
G12_DIR       := $(BUILD)/grade_1g2
G12_PATCHES   := eco/eco1_test.patch eco/eco1_fix.patch
G12_PERIOD_NS := 0.833
G12_CONFIG    := signoff/$(TOP)_1g2.toml
G12_DESIGN    := $(G12_DIR)/design.json
G12_RTL        = $(addprefix $(G12_DIR)/src/,$(RTL_FILES))
G12_SYNTH_DIR := $(G12_DIR)/synth
G12_NETLIST   := $(G12_SYNTH_DIR)/$(TOP).v
G12_SDC       := constraints/flow_1g2.sdc
G12_FINAL_DIR := $(G12_DIR)/final
G12_FINAL_DEF := $(G12_FINAL_DIR)/$(TOP).def
G12_FINAL_GDS := $(G12_FINAL_DIR)/$(TOP).gds
G12_FINAL_V   := $(G12_FINAL_DIR)/$(TOP).v

# Synthesis maps to LVT alone; the RVT files serve the clamp AND and clock gate that the RTL instantiates.
G12_SYNTH_VT     := RVT LVT
G12_SYNTH_MAP_VT := LVT
# The layout reads all three, as flow/config_1g2.mk lists them.
G12_VTS := LVT SLVT RVT

.PHONY: grade-1g2 grade-1g2-src grade-1g2-synth grade-1g2-bench grade-1g2-mutants grade-1g2-coverage \
	grade-1g2-place grade-1g2-cts grade-1g2-route grade-1g2-finish grade-1g2-final grade-1g2-equiv \
	grade-1g2-early grade-1g2-signoff grade-1g2-checks grade-1g2-handoff grade-1g2-handoff-views \
	grade-1g2-route-report grade-1g2-picture grade-1g2-leakage

grade-1g2: grade-1g2-final

# Sources
$(G12_DIR)/src.sha256: FORCE
	@flow/content_stamp.sh $@ $(ECO1_SOURCES) flow/grade_1g2.mk

$(G12_DESIGN): $(G12_DIR)/src.sha256
	$(call eco1_copy,$(G12_DIR),$(G12_PATCHES))
	python3 -c "import json, sys; \
	  design = json.load(open(sys.argv[1])); period = float(sys.argv[2]); \
	  design['clocks'] = [dict(clock, period_ns=period, target_ns=period) for clock in design['clocks']]; \
	  design['flow'] = {'config': sys.argv[3], 'sdc': [sys.argv[4]]}; \
	  json.dump(design, open(sys.argv[1], 'w'), indent=2)" $@ $(G12_PERIOD_NS) flow/config_1g2.mk $(G12_SDC)

grade-1g2-src: $(G12_DESIGN)

# Synthesis at the grade's period
$(G12_SYNTH_DIR)/inputs.sha256: FORCE
	@flow/content_stamp.sh $@ $(G12_RTL) $(G12_SDC) $(filter-out $(RTL_FILES),$(SYNTH_INPUTS))

$(G12_NETLIST): SYNTH_VT = $(G12_SYNTH_VT)
$(G12_NETLIST): SYNTH_MAP_VT = $(G12_SYNTH_MAP_VT)
$(G12_NETLIST): $(G12_DESIGN) $(G12_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(G12_SYNTH_DIR)
	rm -rf $(G12_SYNTH_DIR)/stages
	$(SYNTH_RUN) top=$(TOP) sdc=$(G12_SDC) out=$(G12_SYNTH_DIR) QUEUE_DEPTH=$(QUEUE_DEPTH) -- $(G12_RTL) \
	  > $(G12_SYNTH_DIR)/synth.log 2>&1 || (tail -n 20 $(G12_SYNTH_DIR)/synth.log; exit 1)
	@$(SYNTH_NOTES) $(G12_SYNTH_DIR)/synth.log || true
	tclsh checks/synth_summary.tcl $@ $(TOP) $(MAX_CELLS) $(MAX_SLVT_PCT) | tee $(G12_SYNTH_DIR)/summary.txt

grade-1g2-synth: $(G12_NETLIST)

# Verification of the grade's copy by the sign-off command
grade-1g2-bench: $(G12_DESIGN)
	$(SIGNOFF) run $(G12_CONFIG) -j $(JOBS) --only lock,design,bench --out $(G12_DIR)/signoff_bench

grade-1g2-mutants: $(G12_DESIGN)
	$(SIGNOFF) run $(G12_CONFIG) -j $(JOBS) --only mutants --out $(G12_DIR)/signoff_mutants

grade-1g2-coverage: $(G12_DESIGN)
	$(SIGNOFF) run $(G12_CONFIG) -j $(JOBS) --only coverage --out $(G12_DIR)/signoff_coverage

# Layout
# The flow of 1.0 with the grade's netlist, constraints and settings, in a variant of its own
G12_VARIANT := grade_1g2
G12_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(G12_VARIANT)
G12_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/$(G12_VARIANT)
G12_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/$(G12_VARIANT)
G12_FLOW_VARS := FLOW_VARIANT=$(G12_VARIANT) FLOW_NETLIST=$(G12_NETLIST) FLOW_SDC=$(abspath $(G12_SDC)) \
	FLOW_CONFIG=$(abspath flow/config_1g2.mk) FLOW_SDC_FILES="$(abspath $(wildcard constraints/*.sdc))" \
	FLOW_DONT_USE_MORE="*_ASAP7_75t_R" FLOW_FLOORPLAN_INPUTS=$(abspath flow/pins_1g2.tcl)
G12_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk $(G12_FLOW_VARS) FLOW_REPORT_VTS="$(G12_VTS)"

grade-1g2-place: $(G12_NETLIST)
	$(G12_FLOW) place

grade-1g2-cts: $(G12_NETLIST)
	$(G12_FLOW) cts

grade-1g2-route: $(G12_NETLIST)
	$(G12_FLOW) route

# The placed DEF, which the early sign-off check and the floorplan check read, comes with the place step.
grade-1g2-finish: $(G12_NETLIST)
	$(G12_FLOW) place
	$(G12_FLOW) finish

grade-1g2-final: grade-1g2-finish
	$(MAKE) --no-print-directory $(G12_FINAL_DEF) $(G12_FINAL_GDS) $(G12_FINAL_V)

$(G12_FINAL_DEF): $(G12_RESULTS)/6_final.odb
	@mkdir -p $(G12_FINAL_DIR)
	FLOW_DB=$(abspath $<) FLOW_DEF=$(abspath $@) $(PNR_EXE) -exit -no_init flow/write_def.tcl > $(G12_FINAL_DIR)/def.log 2>&1 \
	  || (tail -n 20 $(G12_FINAL_DIR)/def.log; exit 1)

$(G12_FINAL_GDS): $(G12_RESULTS)/6_final.gds $(GDS_FIXED_STAMP)
	@mkdir -p $(G12_FINAL_DIR)
	$(GDS_FIXED_TIMES) $< $@

$(G12_FINAL_V): $(G12_RESULTS)/6_final.v
	@mkdir -p $(G12_FINAL_DIR)
	cp $< $@

$(G12_RESULTS)/6_final.odb $(G12_RESULTS)/6_final.gds $(G12_RESULTS)/6_final.v:
	$(MAKE) --no-print-directory grade-1g2-finish

# Constraints and taps on the grade's placed design
grade-1g2-early: grade-1g2-place
	$(SIGNOFF) run $(G12_CONFIG) -j $(EARLY_JOBS) --early $(G12_RESULTS)/3_place.def --out $(G12_DIR)/signoff_early

# Equivalence of the grade's last netlist with its RTL
G12_EQUIV_DIR := $(G12_DIR)/equiv

# The layout holds the SLVT cells of repair, so the check reads every flavour of the layout.
grade-1g2-equiv: SYNTH_VT = $(G12_VTS)
grade-1g2-equiv: $(G12_NETLIST)
	@database=""; \
	for stage in 6_final 5_route 4_cts 3_place; do \
	  if [ -f $(G12_RESULTS)/$$stage.odb ]; then database=$(G12_RESULTS)/$$stage.odb; break; fi; \
	done; \
	test -n "$$database" || { echo "grade-1g2-equiv: no layout; run make grade-1g2"; exit 1; }; \
	echo "grade-1g2-equiv: $$database"; \
	mkdir -p $(G12_EQUIV_DIR) && \
	printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $$database "$(PHYSICAL_CELLS)" $(G12_EQUIV_DIR)/layout.v \
	  > $(G12_EQUIV_DIR)/export.tcl && \
	$(PNR_EXE) -exit -no_init $(G12_EQUIV_DIR)/export.tcl > $(G12_EQUIV_DIR)/export.log 2>&1 \
	  || { tail -n 20 $(G12_EQUIV_DIR)/export.log; exit 1; }
	$(EQUIV_RUN) $(G12_EQUIV_DIR)/run $(TOP) $(G12_EQUIV_DIR)/layout.v $(G12_SYNTH_DIR)/stages \
	  QUEUE_DEPTH=$(QUEUE_DEPTH) -- $(G12_RTL)

# Timing of the grade's layout at both corners
G12_ROUTED_DB ?= $(G12_RESULTS)/6_final.odb

grade-1g2-route-report:
	$(G12_FLOW) route-report ROUTED_DB=$(G12_ROUTED_DB) FLOW_MODE=$(FLOW_MODE)_1g2

# Sign-off and the project's own checks on the grade's layout
grade-1g2-signoff: $(G12_NETLIST) grade-1g2-final
	$(SIGNOFF) run $(G12_CONFIG) -j 8 $(SIGNOFF_ARGS)

G12_CHECK_VARS = FLOW_RESULTS=$(G12_RESULTS) CHECKS_DIR=$(G12_DIR)/checks CHECK_FLOW_LOGS=$(G12_LOGS) \
	CHECK_RTL="$(G12_RTL)" SYNTH_NETLIST=$(G12_NETLIST) CHECK_BUMPS=$(G12_RESULTS)/power_sources.toml \
	CHECK_PLACED_DEF=$(G12_RESULTS)/3_place.def CHECK_TARGET_SDC=constraints/func_1g2.sdc \
	CHECK_NAME=$(TOP)_1g2

grade-1g2-checks: $(G12_NETLIST) grade-1g2-final
	$(MAKE) --no-print-directory checks checks-faults $(G12_CHECK_VARS)
	$(MAKE) --no-print-directory grade-1g2-leakage

# Leakage by Vt of 1.1's and the grade's synthesized netlists and of the grade's final one, at TT and SS,
# and the report's run on a netlist with a cell that no library has
G12_LEAKAGE_DIR := $(G12_DIR)/leakage

grade-1g2-leakage: $(G12_NETLIST) $(G12_FINAL_V) $(ECO1_NETLIST)
	@mkdir -p $(G12_LEAKAGE_DIR)
	@for netlist in synth_1.1:$(ECO1_NETLIST) synth:$(G12_NETLIST) final:$(G12_FINAL_V); do \
	  for corner in TT SS; do \
	    report=$(G12_LEAKAGE_DIR)/$${netlist%%:*}_$$corner.txt; \
	    python3 flow/report_leakage.py --netlist $${netlist#*:} --corner $$corner \
	      --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM > $$report || { cat $$report; exit 1; }; \
	    echo "$${netlist%%:*} at $$corner:"; grep -E "^(RVT|LVT|SLVT|total|SLVT over)" $$report; \
	  done; \
	done
	sh tests/cases/report_leakage_fault.sh $(G12_FINAL_V) --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM

G12_HANDOFF_VARS = HANDOFF_RESULTS=$(G12_RESULTS) HANDOFF_DIR=$(G12_DIR)/handoff HANDOFF_SDC_SUFFIX=_1g2 \
	HANDOFF_VTS="$(G12_VTS)"

grade-1g2-handoff: grade-1g2-final
	$(MAKE) --no-print-directory handoff check-views check-views-fault $(G12_HANDOFF_VARS)

grade-1g2-handoff-views: grade-1g2-final
	$(MAKE) --no-print-directory handoff-views check-views $(G12_HANDOFF_VARS)

grade-1g2-picture: $(G12_RESULTS)/6_final.def
	$(PYTHON_EXE) flow/picture.py $< runs/routed_1g2.png $(FLOW_LEFS)
