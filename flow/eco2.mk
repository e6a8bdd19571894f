# Release 2.1: ECO 2 and spare cells on the routed layout of release 2.0

# The sources of 2.1 are those of 2.0 with the two patches of ECO 2, in a copy of their own that runs the
# bench at the grade's period. Synthesis of that copy is the netlist that sign-off compares with the
# layout, and the cone of the fix's new registers is taken from it. The layout starts from 2.0's final
# database in a flow variant of its own: the fix, then the spares, then a metal-only dry run on a scratch
# copy. Every step restarts on its inputs' content.
ECO2_DIR       := $(BUILD)/eco2
ECO2_PATCHES   := $(G12_PATCHES) eco/eco2_test.patch eco/eco2_fix.patch
ECO2_CONFIG    := signoff/$(TOP)_1g2_eco2.toml
ECO2_DESIGN    := $(ECO2_DIR)/design.json
ECO2_RTL        = $(addprefix $(ECO2_DIR)/src/,$(RTL_FILES))
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_NETLIST   := $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_FINAL_DIR := $(ECO2_DIR)/final
ECO2_FINAL_DEF := $(ECO2_FINAL_DIR)/$(TOP).def
ECO2_FINAL_GDS := $(ECO2_FINAL_DIR)/$(TOP).gds
ECO2_FINAL_V   := $(ECO2_FINAL_DIR)/$(TOP).v

.PHONY: eco2 eco2-src eco2-synth eco2-bench eco2-corners eco2-mutants eco2-start eco2-layout eco2-final \
	eco2-equiv eco2-signoff eco2-checks eco2-handoff eco2-handoff-views eco2-route-report eco2-picture \
	eco2-leakage eco2-paths release-2.1 signoff-2.1

eco2: eco2-final

# Sources
$(ECO2_DIR)/src.sha256: FORCE
	@flow/content_stamp.sh $@ $(ECO1_SOURCES) eco/eco2_test.patch eco/eco2_fix.patch flow/eco2.mk

$(ECO2_DESIGN): $(ECO2_DIR)/src.sha256
	$(call eco1_copy,$(ECO2_DIR),$(ECO2_PATCHES))
	python3 -c "import json, sys; \
	  design = json.load(open(sys.argv[1])); period = float(sys.argv[2]); \
	  design['clocks'] = [dict(clock, period_ns=period, target_ns=period) for clock in design['clocks']]; \
	  design['flow'] = {'config': sys.argv[3], 'sdc': [sys.argv[4]]}; \
	  json.dump(design, open(sys.argv[1], 'w'), indent=2)" $@ $(G12_PERIOD_NS) flow/config_1g2.mk $(G12_SDC)

eco2-src: $(ECO2_DESIGN)

# Synthesis at the grade's period and flavours
$(ECO2_SYNTH_DIR)/inputs.sha256: FORCE
	@flow/content_stamp.sh $@ $(ECO2_RTL) $(G12_SDC) $(filter-out $(RTL_FILES),$(SYNTH_INPUTS))

$(ECO2_NETLIST): SYNTH_VT = $(G12_SYNTH_VT)
$(ECO2_NETLIST): SYNTH_MAP_VT = $(G12_SYNTH_MAP_VT)
$(ECO2_NETLIST): $(ECO2_DESIGN) $(ECO2_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(ECO2_SYNTH_DIR)
	rm -rf $(ECO2_SYNTH_DIR)/stages
	$(SYNTH_RUN) top=$(TOP) sdc=$(G12_SDC) out=$(ECO2_SYNTH_DIR) QUEUE_DEPTH=$(QUEUE_DEPTH) -- $(ECO2_RTL) \
	  > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || (tail -n 20 $(ECO2_SYNTH_DIR)/synth.log; exit 1)
	@$(SYNTH_NOTES) $(ECO2_SYNTH_DIR)/synth.log || true
	tclsh checks/synth_summary.tcl $@ $(TOP) $(MAX_CELLS) $(MAX_SLVT_PCT) | tee $(ECO2_SYNTH_DIR)/summary.txt

eco2-synth: $(ECO2_NETLIST)

# Verification of the patched copy by the sign-off command
eco2-bench: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(JOBS) --only lock,design,bench --out $(ECO2_DIR)/signoff_bench

eco2-mutants: $(ECO2_DESIGN)
	$(SIGNOFF) run $(ECO2_CONFIG) -j $(JOBS) --only mutants --out $(ECO2_DIR)/signoff_mutants

# The corner bench of ECO 1 on the RTL of 2.1, where no case may fail. On 2.0's RTL, which is that of 1.1,
# make eco1-corners still requires exactly the listed misses.
eco2-corners: $(ECO2_DESIGN)
	@$(MAKE) --no-print-directory $(CHECKS_DIR)/cells.v
	-@$(call eco1_corners_run,$(ECO2_DIR))
	python3 tests/cases/eco1_corners_judge.py $(ECO2_DIR)/corners.log tests/cases/eco2_corners_misses.txt

# Layout
# The variant starts from 2.0's final database, copied only when its content changed. Its density fill
# step is the respin: ECO 2 writes 6_0_eco2.odb, the spares follow into 6_1_fill.odb, and the flow's own
# final report and GDS merge take it from there.
ECO2_VARIANT  := eco2
ECO2_RESULTS  := $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO2_VARIANT)
ECO2_LOGS     := $(FLOW_WORK)/logs/asap7/$(TOP)/$(ECO2_VARIANT)
ECO2_REPORTS  := $(FLOW_WORK)/reports/asap7/$(TOP)/$(ECO2_VARIANT)
ECO2_STAMPS   := $(ECO2_RESULTS)/inputs
ECO2_CONE     := $(ECO2_RESULTS)/eco2_cone.tcl
ECO2_REGISTERS := u_alloc.iso_d u_alloc.lo_at_quota_q
eco2_flow_make = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config_1g2.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) \
	FLOW_NETLIST=$(abspath $(G12_NETLIST)) FLOW_SDC=$(abspath $(G12_SDC)) OPENROAD_EXE=$(PNR_EXE) \
	DONT_USE_CELLS="$(FLOW_DONT_USE) *_ASAP7_75t_R" PNR_SKEW_OPTION="$(PNR_SKEW_OPTION)" PNR_ECO_REPAIR=$(PNR_ECO_REPAIR)
ECO2_FLOW_MAKE = $(call eco2_flow_make,$(ECO2_VARIANT))

eco2-start: grade-1g2-final
	@mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS)
	@for pair in 6_final.odb:6_0_start.odb 6_1_fill.sdc:6_0_start.sdc 5_route.sdc:5_route.sdc; do \
	  source=$(G12_RESULTS)/$${pair%%:*}; target=$(ECO2_RESULTS)/$${pair##*:}; \
	  cmp -s $$source $$target || { echo "eco2: new start $$source"; cp $$source $$target; } || exit 1; \
	done

$(ECO2_RESULTS)/6_0_start.odb: eco2-start

# The cone of the new registers, from the synthesized netlist of 2.1
$(ECO2_CONE): $(ECO2_NETLIST) flow/eco2_cone.py tests/cases/netlist.py
	@mkdir -p $(@D)
	python3 flow/eco2_cone.py $(ECO2_NETLIST) $(ECO2_REGISTERS) > $@.new && mv $@.new $@

$(ECO2_STAMPS)/6_0_eco2.sha256: FORCE
	@flow/content_stamp.sh $@ flow/eco2.tcl flow/eco_cells.tcl flow/via_rc.tcl flow/fill_domain.tcl

$(ECO2_RESULTS)/6_0_eco2.odb: $(ECO2_RESULTS)/6_0_start.odb $(ECO2_CONE) $(ECO2_STAMPS)/6_0_eco2.sha256
	rm -f $@ $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_LOGS)/6_report.log
	$(ECO2_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco2.tcl) RUN_LOG_NAME_STEM=6_0_eco2 ECO2_CONE=$(abspath $(ECO2_CONE)) \
	  OR_ARGS="-metrics $(abspath $(ECO2_LOGS))/6_0_eco2.json"
	@test -f $@ || (echo "eco2: no $@, see $(ECO2_LOGS)/6_0_eco2.log"; exit 1)

$(ECO2_STAMPS)/6_1_fill.sha256: FORCE
	@flow/content_stamp.sh $@ flow/spares.tcl flow/eco_cells.tcl flow/via_rc.tcl flow/fill_domain.tcl

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/6_0_eco2.odb $(ECO2_STAMPS)/6_1_fill.sha256
	rm -f $@ $(ECO2_LOGS)/6_report.log
	$(ECO2_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=6_1_spares \
	  OR_ARGS="-metrics $(abspath $(ECO2_LOGS))/6_1_spares.json"
	@test -f $@ || (echo "eco2: no $@, see $(ECO2_LOGS)/6_1_spares.log"; exit 1)

eco2-layout: eco2-start
	$(MAKE) --no-print-directory $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_FLOW_MAKE) -o $(ECO2_RESULTS)/6_1_fill.odb -o $(ECO2_RESULTS)/6_1_fill.sdc -o $(ECO2_RESULTS)/5_route.sdc \
	  -o check-klayout finish

eco2-final: eco2-layout
	$(MAKE) --no-print-directory $(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS) $(ECO2_FINAL_V)

$(ECO2_FINAL_DEF): $(ECO2_RESULTS)/6_final.odb
	@mkdir -p $(ECO2_FINAL_DIR)
	FLOW_DB=$(abspath $<) FLOW_DEF=$(abspath $@) $(PNR_EXE) -exit -no_init flow/write_def.tcl > $(ECO2_FINAL_DIR)/def.log 2>&1 \
	  || (tail -n 20 $(ECO2_FINAL_DIR)/def.log; exit 1)

$(ECO2_FINAL_GDS): $(ECO2_RESULTS)/6_final.gds $(GDS_FIXED_STAMP)
	@mkdir -p $(ECO2_FINAL_DIR)
	$(GDS_FIXED_TIMES) $< $@

$(ECO2_FINAL_V): $(ECO2_RESULTS)/6_final.v
	@mkdir -p $(ECO2_FINAL_DIR)
	cp $< $@

$(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.v:
	$(MAKE) --no-print-directory eco2-layout

# Equivalence of 2.1's layout with the patched RTL
ECO2_EQUIV_DIR := $(ECO2_DIR)/equiv

eco2-equiv: SYNTH_VT = $(G12_VTS)
eco2-equiv: $(ECO2_NETLIST)
	@test -f $(ECO2_RESULTS)/6_final.odb || { echo "eco2-equiv: no layout; run make eco2"; exit 1; }
	@mkdir -p $(ECO2_EQUIV_DIR)
	printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $(ECO2_RESULTS)/6_final.odb "$(PHYSICAL_CELLS)" \
	  $(ECO2_EQUIV_DIR)/layout.v > $(ECO2_EQUIV_DIR)/export.tcl
	$(PNR_EXE) -exit -no_init $(ECO2_EQUIV_DIR)/export.tcl > $(ECO2_EQUIV_DIR)/export.log 2>&1 \
	  || { tail -n 20 $(ECO2_EQUIV_DIR)/export.log; exit 1; }
	$(EQUIV_RUN) $(ECO2_EQUIV_DIR)/run $(TOP) $(ECO2_EQUIV_DIR)/layout.v $(ECO2_SYNTH_DIR)/stages \
	  QUEUE_DEPTH=$(QUEUE_DEPTH) -- $(ECO2_RTL)

# Timing of 2.1's layout at both corners
eco2-route-report:
	$(G12_FLOW) route-report ROUTED_DB=$(ECO2_RESULTS)/6_final.odb FLOW_MODE=$(FLOW_MODE)_1g2

# Slack of the paths through the fix's cells, on the parasitics of 2.1's sign-off run, one corner at a time
eco2_corner_libs = $(foreach vt,$(G12_VTS),$(addprefix $(FLOW_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib)) $(FLOW_LIB_DIR)/fakeram7_64x256.lib

eco2-paths:
	@for corner in SS FF; do \
	  spef=$(BUILD)/signoff/$(TOP)_1g2_eco2/parasitics/$$corner.spef; \
	  test -f $$spef || { echo "eco2-paths: no $$spef; run make eco2-signoff"; exit 1; }; \
	  echo "== $$corner"; \
	  libs="$(call eco2_corner_libs,SS)"; test $$corner = SS || libs="$(call eco2_corner_libs,FF)"; \
	  CORNER_LIBS="$$libs" FLOW_DB=$(ECO2_RESULTS)/6_final.odb FLOW_MODE_SDC=constraints/func_1g2.sdc FLOW_SPEF=$$spef \
	    $(PNR_EXE) -threads $(TOOL_THREADS) -exit -no_init flow/report_eco2.tcl > $(ECO2_REPORTS)/paths_$$corner.txt 2>&1 \
	    || { tail -n 20 $(ECO2_REPORTS)/paths_$$corner.txt; exit 1; }; \
	  sed -n '/^== setup/,$$p' $(ECO2_REPORTS)/paths_$$corner.txt; \
	done

# Sign-off and the project's own checks on 2.1's layout
eco2-signoff: $(ECO2_NETLIST) eco2-final
	$(SIGNOFF) run $(ECO2_CONFIG) -j 8 $(SIGNOFF_ARGS)

# 2.1 has no placed stage of its own, so the floorplan check of the targets reads 2.0's placed design, and
# the spare check bounds the final utilization instead.
ECO2_CHECK_VARS = FLOW_RESULTS=$(ECO2_RESULTS) CHECKS_DIR=$(ECO2_DIR)/checks CHECK_FLOW_LOGS=$(ECO2_LOGS) \
	CHECK_ROUTE_JSON=$(ECO2_LOGS)/6_1_spares.json CHECK_RTL="$(ECO2_RTL)" SYNTH_NETLIST=$(ECO2_NETLIST) \
	CHECK_BUMPS=$(G12_RESULTS)/power_sources.toml CHECK_PLACED_DEF=$(G12_RESULTS)/3_place.def \
	CHECK_TARGET_SDC=constraints/func_1g2.sdc CHECK_NAME=$(TOP)_1g2_eco2
ECO2_SPARE_VARS = SPARE_DEF=$(ECO2_FINAL_DEF) SPARE_START_DEF=$(G12_FINAL_DEF) SPARE_OUT=$(ECO2_DIR)/checks/spares

eco2-checks: $(ECO2_NETLIST) eco2-final
	$(MAKE) --no-print-directory checks checks-faults check-scan-spare-fault $(ECO2_CHECK_VARS)
	$(MAKE) --no-print-directory check-spares check-spares-fault $(ECO2_SPARE_VARS)

# Leakage of the final netlist of 2.1 at TT and SS, beside that of 2.0
ECO2_LEAKAGE_DIR := $(ECO2_DIR)/leakage

eco2-leakage: $(ECO2_FINAL_V) $(G12_FINAL_V)
	@mkdir -p $(ECO2_LEAKAGE_DIR)
	@for netlist in final_2.0:$(G12_FINAL_V) final_2.1:$(ECO2_FINAL_V); do \
	  for corner in TT SS; do \
	    report=$(ECO2_LEAKAGE_DIR)/$${netlist%%:*}_$$corner.txt; \
	    python3 flow/report_leakage.py --netlist $${netlist#*:} --corner $$corner \
	      --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM > $$report || { cat $$report; exit 1; }; \
	    echo "$${netlist%%:*} at $$corner:"; grep -E "^(RVT|LVT|SLVT|total)" $$report; \
	  done; \
	done

ECO2_HANDOFF_VARS = HANDOFF_RESULTS=$(ECO2_RESULTS) HANDOFF_DIR=$(ECO2_DIR)/handoff HANDOFF_SDC_SUFFIX=_1g2 \
	HANDOFF_VTS="$(G12_VTS)"

eco2-handoff: eco2-final
	$(MAKE) --no-print-directory handoff check-views check-views-fault $(ECO2_HANDOFF_VARS)

eco2-handoff-views: eco2-final
	$(MAKE) --no-print-directory handoff-views check-views $(ECO2_HANDOFF_VARS)

# The spare sites on the routed layout: gates and ties in yellow, flops and clock gates in magenta, spare
# clamps in cyan and the cells of ECO 2 in red
eco2-picture: $(ECO2_RESULTS)/6_final.def
	$(PYTHON_EXE) flow/picture.py --mark '(^|/)spare_c[0-9]+_=255,230,0' --mark '(^|/)spare_c[0-9]+_(flop|icg)$$=255,0,255' \
	  --mark '^spare_clamp_=0,255,255' --mark '^eco2_=255,40,40' $< runs/eco2_spares.png $(FLOW_LEFS)

# Release 2.1 from a clean checkout: a rebuild of 1.0, 1.1 and 2.0 whose views must repeat every hash of
# their recorded manifests, then 2.1's views, checks and sign-off.
signoff-2.1:
	$(MAKE) --no-print-directory eco2-signoff eco2-checks eco2-handoff

release-2.1:
	$(MAKE) --no-print-directory check-manifests
	$(MAKE) --no-print-directory grade-1g2-handoff
	tests/cases/compare_manifest.sh runs/handoff_manifest_2.0.tsv $(G12_DIR)/handoff/MANIFEST
	$(MAKE) --no-print-directory eco2-corners eco2-handoff eco2-checks eco2-leakage
	$(MAKE) --no-print-directory eco2-signoff
