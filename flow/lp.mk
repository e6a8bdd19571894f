# Release 2.2: the block of release 2.1 with clock gates by structure, a new base built from RTL

# The sources of 2.2 are those of 2.1 (the sources of 1.0 with the patches of ECO 1 and ECO 2) with the
# clock gates of eco/lp_gates.patch, in a copy of their own that runs the bench at the grade's period.
# Synthesis, the layout flow, the checks and the hand-off views follow in build/lp and the flow variants lp
# (floorplan to the routed repair) and lp_final (power sizing, spares, final report), each restarting on its
# inputs' content as those of the other releases do.
LP_DIR       := $(BUILD)/lp
LP_PATCHES   := $(ECO2_PATCHES) eco/lp_gates.patch
LP_CONFIG    := signoff/$(TOP)_1g2_lp.toml
LP_DESIGN    := $(LP_DIR)/design.json
LP_RTL        = $(addprefix $(LP_DIR)/src/,$(RTL_FILES))
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_NETLIST   := $(LP_SYNTH_DIR)/$(TOP).v
LP_FINAL_DIR := $(LP_DIR)/final
LP_FINAL_DEF := $(LP_FINAL_DIR)/$(TOP).def
LP_FINAL_GDS := $(LP_FINAL_DIR)/$(TOP).gds
LP_FINAL_V   := $(LP_FINAL_DIR)/$(TOP).v

.PHONY: lp lp-src lp-synth lp-bench lp-corners lp-mutants lp-coverage lp-units lp-place lp-cts lp-route \
	lp-routed lp-layout lp-final lp-early lp-equiv lp-signoff lp-checks lp-handoff lp-handoff-views \
	lp-route-report lp-picture lp-leakage lp-crossings lp-sizing-power lp-check-manifest \
	lp-check-manifest-fault release-2.2 signoff-2.2

lp: lp-final

# Sources
$(LP_DIR)/src.sha256: FORCE
	@flow/content_stamp.sh $@ $(ECO1_SOURCES) eco/eco2_test.patch eco/eco2_fix.patch eco/lp_gates.patch

$(LP_DESIGN): $(LP_DIR)/src.sha256
	$(call eco1_copy,$(LP_DIR),$(LP_PATCHES))
	python3 -c "import json, sys; \
	  design = json.load(open(sys.argv[1])); period = float(sys.argv[2]); \
	  design['clocks'] = [dict(clock, period_ns=period, target_ns=period) for clock in design['clocks']]; \
	  design['flow'] = {'config': sys.argv[3], 'sdc': [sys.argv[4]]}; \
	  json.dump(design, open(sys.argv[1], 'w'), indent=2)" $@ $(G12_PERIOD_NS) flow/config_lp.mk $(G12_SDC)

lp-src: $(LP_DESIGN)

# Synthesis at the grade's period and flavours
$(LP_SYNTH_DIR)/inputs.sha256: FORCE
	@flow/content_stamp.sh $@ $(LP_RTL) $(G12_SDC) $(filter-out $(RTL_FILES),$(SYNTH_INPUTS))

$(LP_NETLIST): SYNTH_VT = $(G12_SYNTH_VT)
$(LP_NETLIST): SYNTH_MAP_VT = $(G12_SYNTH_MAP_VT)
$(LP_NETLIST): $(LP_DESIGN) $(LP_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(LP_SYNTH_DIR)
	rm -rf $(LP_SYNTH_DIR)/stages
	$(SYNTH_RUN) top=$(TOP) sdc=$(G12_SDC) out=$(LP_SYNTH_DIR) QUEUE_DEPTH=$(QUEUE_DEPTH) -- $(LP_RTL) \
	  > $(LP_SYNTH_DIR)/synth.log 2>&1 || (tail -n 20 $(LP_SYNTH_DIR)/synth.log; exit 1)
	@$(SYNTH_NOTES) $(LP_SYNTH_DIR)/synth.log || true
	tclsh checks/synth_summary.tcl $@ $(TOP) $(MAX_CELLS) $(MAX_SLVT_PCT) | tee $(LP_SYNTH_DIR)/summary.txt

lp-synth: $(LP_NETLIST)

# Verification of 2.2's copy by the sign-off command
lp-bench: $(LP_DESIGN)
	$(SIGNOFF) run $(LP_CONFIG) -j $(JOBS) --only lock,design,bench --out $(LP_DIR)/signoff_bench

lp-mutants: $(LP_DESIGN)
	$(SIGNOFF) run $(LP_CONFIG) -j $(JOBS) --only mutants --out $(LP_DIR)/signoff_mutants

lp-coverage: $(LP_DESIGN)
	$(SIGNOFF) run $(LP_CONFIG) -j $(JOBS) --only coverage --out $(LP_DIR)/signoff_coverage

# The corner bench of ECO 1 on 2.2's RTL, where no case may fail
lp-corners: $(LP_DESIGN)
	@$(MAKE) --no-print-directory $(CHECKS_DIR)/cells.v
	-@$(call eco1_corners_run,$(LP_DIR))
	python3 tests/cases/eco1_corners_judge.py $(LP_DIR)/corners.log tests/cases/lp_corners_misses.txt

# Layout, floorplan to the routed repair
# The flow of the grade with 2.2's netlist and settings. The clock gates are LVT and may be sized like any
# other cell; the dual-clock gates and the SLVT and RVT flavours stay barred.
LP_VARIANT := lp
LP_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(LP_VARIANT)
LP_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/$(LP_VARIANT)
LP_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/$(LP_VARIANT)
# The list replaces the flow's own on the command line, which is the only place that overrides it.
LP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG*DC_* ICG*_SL DFFHQx4* *_ASAP7_75t_R
LP_FLOW_VARS = FLOW_VARIANT=$(LP_VARIANT) FLOW_NETLIST=$(LP_NETLIST) FLOW_SDC=$(abspath $(G12_SDC)) \
	FLOW_CONFIG=$(abspath flow/config_lp.mk) FLOW_SDC_FILES="$(abspath $(wildcard constraints/*.sdc))" \
	FLOW_DONT_USE="$(LP_DONT_USE)" \
	FLOW_FLOORPLAN_INPUTS="$(abspath flow/pins_1g2.tcl flow/config_1g2.mk)"
LP_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk $(LP_FLOW_VARS) FLOW_REPORT_VTS="$(G12_VTS)"

lp-place: $(LP_NETLIST)
	$(LP_FLOW) place

lp-cts: $(LP_NETLIST)
	$(LP_FLOW) cts

lp-route: $(LP_NETLIST)
	$(LP_FLOW) route

# The placed DEF, which the early sign-off check and the floorplan check read, comes with the place step.
lp-routed: $(LP_NETLIST)
	$(LP_FLOW) place
	$(LP_FLOW) eco

# Layout, power sizing and spares
# The variant lp_final starts from the routed and repaired database of lp, copied only when its content
# changed. Its density fill step is the last of the layout: power sizing writes 6_0_size.odb, the spares
# follow into 6_1_fill.odb, and the flow's own final report and GDS merge take it from there.
LPF_VARIANT := lp_final
LPF_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(LPF_VARIANT)
LPF_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/$(LPF_VARIANT)
LPF_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/$(LPF_VARIANT)
LPF_STAMPS  := $(LPF_RESULTS)/inputs
LPF_FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config_lp.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(LPF_VARIANT) \
	FLOW_NETLIST=$(abspath $(LP_NETLIST)) FLOW_SDC=$(abspath $(G12_SDC)) OPENROAD_EXE=$(PNR_EXE) \
	DONT_USE_CELLS="$(LP_DONT_USE)" \
	PNR_SKEW_OPTION="$(PNR_SKEW_OPTION)" PNR_ECO_REPAIR=$(PNR_ECO_REPAIR)

lp-start: lp-routed
	@mkdir -p $(LPF_RESULTS) $(LPF_LOGS) $(LPF_REPORTS)
	@for pair in 6_1_fill.odb:6_0_start.odb 6_1_fill.sdc:6_0_start.sdc 5_route.sdc:5_route.sdc; do \
	  source=$(LP_RESULTS)/$${pair%%:*}; target=$(LPF_RESULTS)/$${pair##*:}; \
	  cmp -s $$source $$target || { echo "lp: new start $$source"; cp $$source $$target; } || exit 1; \
	done

$(LPF_RESULTS)/6_0_start.odb: lp-start

$(LPF_STAMPS)/6_0_size.sha256: FORCE
	@flow/content_stamp.sh $@ flow/power_sizing.tcl flow/eco_cells.tcl flow/via_rc.tcl flow/fill_domain.tcl \
	  flow/domain_cells.tcl flow/config_lp.mk

$(LPF_RESULTS)/6_0_size.odb: $(LPF_RESULTS)/6_0_start.odb $(LPF_STAMPS)/6_0_size.sha256
	rm -f $@ $(LPF_RESULTS)/6_1_fill.odb $(LPF_LOGS)/6_report.log
	$(LPF_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/power_sizing.tcl) RUN_LOG_NAME_STEM=6_0_size \
	  OR_ARGS="-metrics $(abspath $(LPF_LOGS))/6_0_size.json"
	@test -f $@ || (echo "lp: no $@, see $(LPF_LOGS)/6_0_size.log"; exit 1)

$(LPF_STAMPS)/6_1_fill.sha256: FORCE
	@flow/content_stamp.sh $@ flow/spares.tcl flow/eco_cells.tcl flow/via_rc.tcl flow/fill_domain.tcl

$(LPF_RESULTS)/6_1_fill.odb: $(LPF_RESULTS)/6_0_size.odb $(LPF_STAMPS)/6_1_fill.sha256
	rm -f $@ $(LPF_LOGS)/6_report.log
	$(LPF_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=6_1_spares \
	  SPARE_START=6_0_size SPARE_CLOCK_REACH=60 OR_ARGS="-metrics $(abspath $(LPF_LOGS))/6_1_spares.json"
	@test -f $@ || (echo "lp: no $@, see $(LPF_LOGS)/6_1_spares.log"; exit 1)

lp-layout: lp-start
	$(MAKE) --no-print-directory $(LPF_RESULTS)/6_1_fill.odb
	$(LPF_FLOW_MAKE) -o $(LPF_RESULTS)/6_1_fill.odb -o $(LPF_RESULTS)/6_1_fill.sdc -o $(LPF_RESULTS)/5_route.sdc \
	  -o check-klayout finish

lp-final: lp-layout
	$(MAKE) --no-print-directory $(LP_FINAL_DEF) $(LP_FINAL_GDS) $(LP_FINAL_V)

$(LP_FINAL_DEF): $(LPF_RESULTS)/6_final.odb
	@mkdir -p $(LP_FINAL_DIR)
	FLOW_DB=$(abspath $<) FLOW_DEF=$(abspath $@) $(PNR_EXE) -exit -no_init flow/write_def.tcl > $(LP_FINAL_DIR)/def.log 2>&1 \
	  || (tail -n 20 $(LP_FINAL_DIR)/def.log; exit 1)

$(LP_FINAL_GDS): $(LPF_RESULTS)/6_final.gds $(GDS_FIXED_STAMP)
	@mkdir -p $(LP_FINAL_DIR)
	$(GDS_FIXED_TIMES) $< $@

$(LP_FINAL_V): $(LPF_RESULTS)/6_final.v
	@mkdir -p $(LP_FINAL_DIR)
	cp $< $@

$(LPF_RESULTS)/6_final.odb $(LPF_RESULTS)/6_final.gds $(LPF_RESULTS)/6_final.v:
	$(MAKE) --no-print-directory lp-layout

# Constraints and taps on 2.2's placed design
lp-early: lp-place
	$(SIGNOFF) run $(LP_CONFIG) -j $(EARLY_JOBS) --early $(LP_RESULTS)/3_place.def --out $(LP_DIR)/signoff_early

# Equivalence of 2.2's layout with its RTL
LP_EQUIV_DIR := $(LP_DIR)/equiv

lp-equiv: SYNTH_VT = $(G12_VTS)
lp-equiv: $(LP_NETLIST)
	@test -f $(LPF_RESULTS)/6_final.odb || { echo "lp-equiv: no layout; run make lp"; exit 1; }
	@mkdir -p $(LP_EQUIV_DIR)
	printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $(LPF_RESULTS)/6_final.odb "$(PHYSICAL_CELLS)" \
	  $(LP_EQUIV_DIR)/layout.v > $(LP_EQUIV_DIR)/export.tcl
	$(PNR_EXE) -exit -no_init $(LP_EQUIV_DIR)/export.tcl > $(LP_EQUIV_DIR)/export.log 2>&1 \
	  || { tail -n 20 $(LP_EQUIV_DIR)/export.log; exit 1; }
	$(EQUIV_RUN) $(LP_EQUIV_DIR)/run $(TOP) $(LP_EQUIV_DIR)/layout.v $(LP_SYNTH_DIR)/stages \
	  QUEUE_DEPTH=$(QUEUE_DEPTH) -- $(LP_RTL)

# Timing of 2.2's layout at both corners, on the router's own extraction
LP_ROUTED_DB ?= $(LPF_RESULTS)/6_final.odb

lp-route-report:
	$(LP_FLOW) route-report ROUTED_DB=$(LP_ROUTED_DB) FLOW_MODE=$(FLOW_MODE)_1g2

# Sign-off and the project's own checks on 2.2's layout
lp-signoff: $(LP_NETLIST) lp-final
	$(SIGNOFF) run $(LP_CONFIG) -j 8 $(SIGNOFF_ARGS)

LP_CHECK_VARS = FLOW_RESULTS=$(LPF_RESULTS) CHECKS_DIR=$(LP_DIR)/checks CHECK_FLOW_LOGS=$(LPF_LOGS) \
	CHECK_ROUTE_JSON=$(LPF_LOGS)/6_1_spares.json CHECK_RTL="$(LP_RTL)" SYNTH_NETLIST=$(LP_NETLIST) \
	CHECK_BUMPS=$(LP_RESULTS)/power_sources.toml CHECK_PLACED_DEF=$(LP_RESULTS)/3_place.def \
	CHECK_TARGET_SDC=constraints/func_1g2.sdc CHECK_NAME=$(TOP)_1g2_lp
LP_SPARE_VARS = SPARE_DEF=$(LP_FINAL_DEF) SPARE_START_DEF=$(LPF_RESULTS)/6_0_size.def SPARE_OUT=$(LP_DIR)/checks/spares \
	SPARE_ARGS="--clock-reach 60 --area-budget 124.615"

# The floorplan check and the targets take the band of utilization from 2.2's own synthesized area: the
# share of the core that the floorplan step reports for it, less a point for the snapping of rows.
lp_util_min = fill=$$(sed -n 's/^floorplan: .* utilization \([0-9.]*\)%$$/\1/p' $(LP_LOGS)/2_1_floorplan.log | tail -n 1); \
	test -n "$$fill" || { echo "lp-checks: no utilization line in $(LP_LOGS)/2_1_floorplan.log"; exit 1; }; \
	lowest=$$(python3 -c "print(f'{float(\"$$fill\") - 1.0:.1f}')"); \
	echo "lp-checks: the synthesized netlist fills $$fill% of the core, placed band $$lowest to 65.0%"

lp-checks: $(LP_NETLIST) lp-final
	@$(lp_util_min); \
	$(MAKE) --no-print-directory checks checks-faults check-scan-spare-fault $(LP_CHECK_VARS) CHECK_UTIL_MIN=$$lowest
	$(MAKE) --no-print-directory $(LPF_RESULTS)/6_0_size.def
	$(MAKE) --no-print-directory check-spares check-spares-fault check-spares-clock-fault check-spares-limits-fault \
	  $(LP_SPARE_VARS)
	@$(lp_util_min); \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-faults $(LP_FLOW_VARS) CHECK_UTIL_MIN=$$lowest

# The sized layout before the spares, which the spare check's bound on utilization starts from
$(LPF_RESULTS)/6_0_size.def: $(LPF_RESULTS)/6_0_size.odb
	FLOW_DB=$(abspath $<) FLOW_DEF=$(abspath $@) $(PNR_EXE) -exit -no_init flow/write_def.tcl > $(LPF_LOGS)/6_0_size_def.log 2>&1 \
	  || (tail -n 20 $(LPF_LOGS)/6_0_size_def.log; exit 1)

# The floorplan check reads its lower bound on utilization from the environment.
export CHECK_UTIL_MIN

# Leakage of the final netlists of 2.1 and 2.2 at TT and SS
LP_LEAKAGE_DIR := $(LP_DIR)/leakage

lp-leakage: $(LP_FINAL_V)
	@mkdir -p $(LP_LEAKAGE_DIR)
	@for netlist in final_2.2:$(LP_FINAL_V); do \
	  for corner in TT SS; do \
	    report=$(LP_LEAKAGE_DIR)/$${netlist%%:*}_$$corner.txt; \
	    python3 flow/report_leakage.py --netlist $${netlist#*:} --corner $$corner \
	      --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM > $$report || { cat $$report; exit 1; }; \
	    echo "$${netlist%%:*} at $$corner:"; grep -E "^(RVT|LVT|SLVT|total)" $$report; \
	  done; \
	done

LP_HANDOFF_VARS = HANDOFF_RESULTS=$(LPF_RESULTS) HANDOFF_DIR=$(LP_DIR)/handoff HANDOFF_SDC_SUFFIX=_1g2 \
	HANDOFF_VTS="$(G12_VTS)"

lp-handoff: lp-final
	$(MAKE) --no-print-directory handoff check-views check-views-fault $(LP_HANDOFF_VARS)

lp-handoff-views: lp-final
	$(MAKE) --no-print-directory handoff-views check-views $(LP_HANDOFF_VARS)

# Routed layout with the clock gates marked in red and the spares in yellow
lp-picture: $(LPF_RESULTS)/6_final.def
	$(PYTHON_EXE) flow/picture.py --mark '(^|[./])u_gate|_gate[./]u_icg|u_(allow|quota|way_disable)_gate=255,40,40' \
	  --mark '(^|/)spare_=255,230,0' $< runs/power_2.2.png $(FLOW_LEFS)

signoff-2.2:
	$(MAKE) --no-print-directory lp-signoff lp-checks lp-handoff

# Release 2.2 from a clean checkout: a rebuild of 1.0 to 2.1 whose views must repeat every hash of their
# recorded manifests, then 2.2's benches, views, checks and sign-off.
release-2.2:
	$(MAKE) --no-print-directory check-manifests
	$(MAKE) --no-print-directory grade-1g2-handoff eco2-handoff
	tests/cases/compare_manifest.sh runs/handoff_manifest_2.0.tsv $(G12_DIR)/handoff/MANIFEST
	tests/cases/compare_manifest.sh runs/handoff_manifest_2.1.tsv $(ECO2_DIR)/handoff/MANIFEST
	$(MAKE) --no-print-directory lp-corners lp-units lp-handoff lp-checks lp-leakage
	$(MAKE) --no-print-directory lp-signoff

# Skew and slack by class of path that crosses a clock gate, at SS and FF: on the tree (LP_CROSS_DB, wires
# estimated from the placement) or on a routed database with its sign-off parasitics (LP_CROSS_SPEF_DIR, a
# sign-off output's parasitics folder). The same report on 2.1's final layout is the budget's base.
LP_CROSS_DB       ?= $(LP_RESULTS)/4_cts.odb
LP_CROSS_SPEF_DIR ?=
LP_CROSS_OUT      ?= $(LP_REPORTS)/crossings

lp-crossings:
	@mkdir -p $(LP_CROSS_OUT)
	@for corner in SS FF; do \
	  libs="$(call eco2_corner_libs,SS)"; test $$corner = SS || libs="$(call eco2_corner_libs,FF)"; \
	  spef=""; test -z "$(LP_CROSS_SPEF_DIR)" || spef=$(LP_CROSS_SPEF_DIR)/$$corner.spef; \
	  CORNER_LIBS="$$libs" FLOW_DB=$(LP_CROSS_DB) FLOW_MODE_SDC=constraints/func_1g2.sdc FLOW_SPEF=$$spef \
	    FLOW_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) $(PNR_EXE) -threads $(TOOL_THREADS) -exit -no_init \
	    flow/report_crossings.tcl > $(LP_CROSS_OUT)/$$corner.txt 2>&1 || { tail -n 20 $(LP_CROSS_OUT)/$$corner.txt; exit 1; }; \
	  echo "== $$corner"; sed -n '/^== latency/,$$p' $(LP_CROSS_OUT)/$$corner.txt; \
	done

# The views of a rebuild against 2.2's recorded manifest, and the comparison's run on a manifest whose GDS
# hash is changed, which must fail
lp-check-manifest: lp-final
	$(MAKE) --no-print-directory handoff $(LP_HANDOFF_VARS)
	tests/cases/compare_manifest.sh runs/handoff_manifest_2.2.tsv $(LP_DIR)/handoff/MANIFEST

lp-check-manifest-fault:
	@test -f $(LP_DIR)/handoff/MANIFEST || { echo "lp-check-manifest-fault: no $(LP_DIR)/handoff/MANIFEST"; exit 1; }
	@sed 's/^\(GDS\t[^\t]*\t[^\t]*\t[^\t]*\t\)[0-9a-f]*/\10000/' $(LP_DIR)/handoff/MANIFEST > $(LP_DIR)/handoff/MANIFEST.bad
	@$(call check_fault,tests/cases/compare_manifest.sh runs/handoff_manifest_2.2.tsv $(LP_DIR)/handoff/MANIFEST.bad,$(LP_DIR)/handoff/manifest_fault.log,lp-check-manifest with a changed GDS hash)

# What power sizing bought: the timer's power at TT of the databases before and after it, each extracted
# by the router, with the activity of 2.2's sign-off workload run
LP_SIZING_POWER_DIR := $(LP_REPORTS)/sizing_power
lp_tt_libs = $(foreach vt,$(G12_VTS),$(addprefix $(FLOW_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
	OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	SEQ_$(vt)_TT_nldm_220123.lib)) $(FLOW_LIB_DIR)/fakeram7_64x256.lib

lp-sizing-power:
	@activity=$(BUILD)/signoff/$(TOP)_1g2_lp/activity/activity.tcl; \
	test -f $$activity || { echo "lp-sizing-power: no $$activity; run make lp-signoff"; exit 1; }; \
	mkdir -p $(LP_SIZING_POWER_DIR); \
	for stage in 6_0_start 6_0_size; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 CORNER_LIBS="$(lp_tt_libs)" FLOW_DB=$(LPF_RESULTS)/$$stage.odb \
	    FLOW_MODE_SDC=constraints/func_1g2.sdc FLOW_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    POWER_SPEF=$(LP_SIZING_POWER_DIR)/$$stage.spef POWER_ACTIVITY=$$activity \
	    $(PNR_EXE) -threads $(TOOL_THREADS) -exit -no_init flow/report_stage_power.tcl \
	    > $(LP_SIZING_POWER_DIR)/$$stage.txt 2>&1 || { tail -n 20 $(LP_SIZING_POWER_DIR)/$$stage.txt; exit 1; }; \
	  grep -q "^Total" $(LP_SIZING_POWER_DIR)/$$stage.txt || { echo "lp-sizing-power: no total for $$stage"; exit 1; }; \
	  echo "== $$stage"; grep -E "^report_stage_power|^(Sequential|Combinational|Clock|Macro|Total) " $(LP_SIZING_POWER_DIR)/$$stage.txt; \
	done
