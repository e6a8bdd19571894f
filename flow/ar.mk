# Release 2.3: the block of release 2.2 with its hold repair brought down, a new base built from 2.2's RTL

# The sources of 2.3 are those of 2.2, copied with the same patch list; make ar-src-check holds every file
# of the copy to 2.2's by its hash. The layout runs in the flow variants ar (floorplan to the routed repair)
# and ar_final (power sizing, spares, final report), each restarting on its inputs' content.
# Release 2.4 runs these rules with its own names and two patches more (flow/fix.mk): AR_EXTRA_PATCHES, whose
# RTL files alone may differ from 2.2's, and the names of its configuration, variants and records.
AR_EXTRA_PATCHES ?=
AR_DIR        := $(BUILD)/ar
AR_PATCHES    := $(LP_PATCHES) $(AR_EXTRA_PATCHES)
AR_CONFIG     := signoff/$(TOP)_1g2_ar.toml
AR_FLOW_CONFIG := flow/config_ar.mk
AR_RELEASE    := 2.3
AR_MANIFEST   := runs/handoff_manifest_2.3.tsv
AR_PICTURE    := runs/area_2.3.png
AR_CHECK_NAME := $(TOP)_1g2_ar
AR_CHANGED     = $(sort $(filter $(RTL_FILES),$(shell sed -n 's|^+++ b/||p' $(AR_EXTRA_PATCHES) /dev/null)))
AR_DESIGN    := $(AR_DIR)/design.json
AR_RTL        = $(addprefix $(AR_DIR)/src/,$(RTL_FILES))
AR_SYNTH_DIR := $(AR_DIR)/synth
AR_NETLIST   := $(AR_SYNTH_DIR)/$(TOP).v
AR_FINAL_DIR := $(AR_DIR)/final
AR_FINAL_DEF := $(AR_FINAL_DIR)/$(TOP).def
AR_FINAL_GDS := $(AR_FINAL_DIR)/$(TOP).gds
AR_FINAL_V   := $(AR_FINAL_DIR)/$(TOP).v

.PHONY: ar ar-src ar-src-check ar-src-check-fault ar-synth ar-bench ar-place ar-cts ar-route ar-routed ar-layout \
	ar-final ar-early ar-signoff ar-checks ar-handoff ar-handoff-views ar-crossings ar-hold-repair \
	ar-picture ar-equiv ar-check-manifest ar-check-manifest-fault ar-start signoff-2.3 ar-corners ar-leakage release-2.3 \
	ar-handoff-equiv

ar: ar-final

# Sources
$(AR_DIR)/src.sha256: FORCE
	@flow/content_stamp.sh $@ $(ECO1_SOURCES) $(AR_PATCHES)

$(AR_DESIGN): $(AR_DIR)/src.sha256
	$(call eco1_copy,$(AR_DIR),$(AR_PATCHES))
	python3 -c "import json, sys; \
	  design = json.load(open(sys.argv[1])); period = float(sys.argv[2]); \
	  design['clocks'] = [dict(clock, period_ns=period, target_ns=period) for clock in design['clocks']]; \
	  design['flow'] = {'config': sys.argv[3], 'sdc': [sys.argv[4]]}; \
	  json.dump(design, open(sys.argv[1], 'w'), indent=2)" $@ $(G12_PERIOD_NS) $(AR_FLOW_CONFIG) $(G12_SDC)

ar-src: $(AR_DESIGN)

# The copy against 2.2's: 2.2's patch list followed by the extra patches, and 2.2's hash for every RTL file
# that no extra patch names
ar_src_compare = cd $(1)/src && sha256sum $(filter-out $(AR_CHANGED),$(RTL_FILES)) > $(abspath $(AR_DIR))/$(2).sha256 && \
	cd - > /dev/null && (cd $(LP_DIR)/src && sha256sum --quiet -c $(abspath $(AR_DIR))/$(2).sha256)

ar-src-check: $(AR_DESIGN) $(LP_DESIGN)
	@test "$(strip $(AR_PATCHES))" = "$(strip $(LP_PATCHES) $(AR_EXTRA_PATCHES))" || { echo "ar-src-check: patch lists differ"; exit 1; }
	@$(call ar_src_compare,$(AR_DIR),rtl) || { echo "FAIL ar-src-check: $(AR_RELEASE)'s sources differ from 2.2's"; exit 1; }
	@echo "PASS ar-src-check: $(words $(filter-out $(AR_CHANGED),$(RTL_FILES))) RTL files of $(AR_RELEASE) equal 2.2's$(if \
	  $(AR_CHANGED), and $(words $(AR_CHANGED)) are changed by $(AR_EXTRA_PATCHES)), patches $(AR_PATCHES)"

# The comparison's run on a copy with one line changed, which must fail
ar-src-check-fault: $(AR_DESIGN) $(LP_DESIGN)
	@rm -rf $(AR_DIR)/bad && mkdir -p $(AR_DIR)/bad && cp -r $(AR_DIR)/src $(AR_DIR)/bad/
	@sed -i '0,/assign/s/assign/assign  /' $(AR_DIR)/bad/src/rtl/uoc_op_queue.sv
	@test -z "$(filter rtl/uoc_op_queue.sv,$(AR_CHANGED))" || { echo "ar-src-check-fault: the changed file is not compared"; exit 1; }
	@if $(call ar_src_compare,$(AR_DIR)/bad,bad) > $(AR_DIR)/bad/compare.log 2>&1; then \
	  echo "ar-src-check-fault: a changed file was not found"; exit 1; fi
	@echo "ar-src-check-fault: the changed file was found"

# Synthesis at the grade's period and flavours, as for 2.2
$(AR_SYNTH_DIR)/inputs.sha256: FORCE
	@flow/content_stamp.sh $@ $(AR_RTL) $(G12_SDC) $(filter-out $(RTL_FILES),$(SYNTH_INPUTS))

$(AR_NETLIST): SYNTH_VT = $(G12_SYNTH_VT)
$(AR_NETLIST): SYNTH_MAP_VT = $(G12_SYNTH_MAP_VT)
$(AR_NETLIST): $(AR_DESIGN) $(AR_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(AR_SYNTH_DIR)
	rm -rf $(AR_SYNTH_DIR)/stages
	$(SYNTH_RUN) top=$(TOP) sdc=$(G12_SDC) out=$(AR_SYNTH_DIR) QUEUE_DEPTH=$(QUEUE_DEPTH) -- $(AR_RTL) \
	  > $(AR_SYNTH_DIR)/synth.log 2>&1 || (tail -n 20 $(AR_SYNTH_DIR)/synth.log; exit 1)
	@$(SYNTH_NOTES) $(AR_SYNTH_DIR)/synth.log || true
	tclsh checks/synth_summary.tcl $@ $(TOP) $(MAX_CELLS) $(MAX_SLVT_PCT) | tee $(AR_SYNTH_DIR)/summary.txt

ar-synth: $(AR_NETLIST)

ar-bench: $(AR_DESIGN)
	$(SIGNOFF) run $(AR_CONFIG) -j $(JOBS) --only lock,design,bench --out $(AR_DIR)/signoff_bench

# The corner bench of ECO 1 on the copy, where no case may fail
ar-corners: $(AR_DESIGN)
	@$(MAKE) --no-print-directory $(CHECKS_DIR)/cells.v
	-@$(call eco1_corners_run,$(AR_DIR))
	python3 tests/cases/eco1_corners_judge.py $(AR_DIR)/corners.log tests/cases/lp_corners_misses.txt

# Layout, floorplan to the routed repair
AR_VARIANT := ar
AR_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(AR_VARIANT)
AR_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/$(AR_VARIANT)
AR_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/$(AR_VARIANT)
AR_FLOW_VARS = FLOW_VARIANT=$(AR_VARIANT) FLOW_NETLIST=$(AR_NETLIST) FLOW_SDC=$(abspath $(G12_SDC)) \
	FLOW_CONFIG=$(abspath $(AR_FLOW_CONFIG)) FLOW_SDC_FILES="$(abspath $(wildcard constraints/*.sdc))" \
	FLOW_DONT_USE="$(LP_DONT_USE)" \
	FLOW_FLOORPLAN_INPUTS="$(abspath flow/pins_1g2.tcl flow/config_1g2.mk flow/config_lp.mk)"
AR_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk $(AR_FLOW_VARS) FLOW_REPORT_VTS="$(G12_VTS)"

ar-place: $(AR_NETLIST)
	$(AR_FLOW) place

ar-cts: $(AR_NETLIST)
	$(AR_FLOW) cts

ar-route: $(AR_NETLIST)
	$(AR_FLOW) route

ar-routed: $(AR_NETLIST)
	$(AR_FLOW) place
	$(AR_FLOW) eco

# Layout, power sizing and spares, as for 2.2
ARF_VARIANT := ar_final
ARF_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(ARF_VARIANT)
ARF_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/$(ARF_VARIANT)
ARF_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/$(ARF_VARIANT)
ARF_STAMPS  := $(ARF_RESULTS)/inputs
ARF_FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(AR_FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ARF_VARIANT) \
	FLOW_NETLIST=$(abspath $(AR_NETLIST)) FLOW_SDC=$(abspath $(G12_SDC)) OPENROAD_EXE=$(PNR_EXE) \
	DONT_USE_CELLS="$(LP_DONT_USE)" \
	PNR_SKEW_OPTION="$(PNR_SKEW_OPTION)" PNR_ECO_REPAIR=$(PNR_ECO_REPAIR)

ar-start: ar-routed
	@mkdir -p $(ARF_RESULTS) $(ARF_LOGS) $(ARF_REPORTS)
	@for pair in 6_1_fill.odb:6_0_start.odb 6_1_fill.sdc:6_0_start.sdc 5_route.sdc:5_route.sdc; do \
	  source=$(AR_RESULTS)/$${pair%%:*}; target=$(ARF_RESULTS)/$${pair##*:}; \
	  cmp -s $$source $$target || { echo "ar: new start $$source"; cp $$source $$target; } || exit 1; \
	done

$(ARF_RESULTS)/6_0_start.odb: ar-start

$(ARF_STAMPS)/6_0_size.sha256: FORCE
	@flow/content_stamp.sh $@ flow/power_sizing.tcl flow/eco_cells.tcl flow/via_rc.tcl flow/fill_domain.tcl \
	  flow/domain_cells.tcl flow/config_lp.mk $(sort flow/config_ar.mk $(AR_FLOW_CONFIG))

$(ARF_RESULTS)/6_0_size.odb: $(ARF_RESULTS)/6_0_start.odb $(ARF_STAMPS)/6_0_size.sha256
	rm -f $@ $(ARF_RESULTS)/6_1_fill.odb $(ARF_LOGS)/6_report.log
	$(ARF_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/power_sizing.tcl) RUN_LOG_NAME_STEM=6_0_size \
	  OR_ARGS="-metrics $(abspath $(ARF_LOGS))/6_0_size.json"
	@test -f $@ || (echo "ar: no $@, see $(ARF_LOGS)/6_0_size.log"; exit 1)

$(ARF_STAMPS)/6_1_fill.sha256: FORCE
	@flow/content_stamp.sh $@ flow/spares.tcl flow/domain_names.tcl flow/eco_cells.tcl flow/via_rc.tcl \
	  flow/fill_domain.tcl $(AR_FLOW_CONFIG)

$(ARF_RESULTS)/6_1_fill.odb: $(ARF_RESULTS)/6_0_size.odb $(ARF_STAMPS)/6_1_fill.sha256
	rm -f $@ $(ARF_LOGS)/6_report.log
	$(ARF_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/spares.tcl) RUN_LOG_NAME_STEM=6_1_spares \
	  SPARE_START=6_0_size SPARE_CLOCK_REACH=60 OR_ARGS="-metrics $(abspath $(ARF_LOGS))/6_1_spares.json"
	@test -f $@ || (echo "ar: no $@, see $(ARF_LOGS)/6_1_spares.log"; exit 1)

ar-layout: ar-start
	$(MAKE) --no-print-directory $(ARF_RESULTS)/6_1_fill.odb
	$(ARF_FLOW_MAKE) -o $(ARF_RESULTS)/6_1_fill.odb -o $(ARF_RESULTS)/6_1_fill.sdc -o $(ARF_RESULTS)/5_route.sdc \
	  -o check-klayout finish

ar-final: ar-layout
	$(MAKE) --no-print-directory $(AR_FINAL_DEF) $(AR_FINAL_GDS) $(AR_FINAL_V)

$(AR_FINAL_DEF): $(ARF_RESULTS)/6_final.odb
	@mkdir -p $(AR_FINAL_DIR)
	FLOW_DB=$(abspath $<) FLOW_DEF=$(abspath $@) $(PNR_EXE) -exit -no_init flow/write_def.tcl > $(AR_FINAL_DIR)/def.log 2>&1 \
	  || (tail -n 20 $(AR_FINAL_DIR)/def.log; exit 1)

$(AR_FINAL_GDS): $(ARF_RESULTS)/6_final.gds $(GDS_FIXED_STAMP)
	@mkdir -p $(AR_FINAL_DIR)
	$(GDS_FIXED_TIMES) $< $@

$(AR_FINAL_V): $(ARF_RESULTS)/6_final.v
	@mkdir -p $(AR_FINAL_DIR)
	cp $< $@

$(ARF_RESULTS)/6_final.odb $(ARF_RESULTS)/6_final.gds $(ARF_RESULTS)/6_final.v:
	$(MAKE) --no-print-directory ar-layout

ar-early: ar-place
	$(SIGNOFF) run $(AR_CONFIG) -j $(EARLY_JOBS) --early $(AR_RESULTS)/3_place.def --out $(AR_DIR)/signoff_early

# Sign-off and the project's own checks on 2.3's layout
ar-signoff: $(AR_NETLIST) ar-final
	$(SIGNOFF) run $(AR_CONFIG) -j 8 $(SIGNOFF_ARGS)

AR_CHECK_VARS = FLOW_RESULTS=$(ARF_RESULTS) CHECKS_DIR=$(AR_DIR)/checks CHECK_FLOW_LOGS=$(ARF_LOGS) \
	CHECK_ROUTE_JSON=$(ARF_LOGS)/6_1_spares.json CHECK_RTL="$(AR_RTL)" SYNTH_NETLIST=$(AR_NETLIST) \
	CHECK_BUMPS=$(AR_RESULTS)/power_sources.toml CHECK_PLACED_DEF=$(AR_RESULTS)/3_place.def \
	CHECK_TARGET_SDC=constraints/func_1g2.sdc CHECK_NAME=$(AR_CHECK_NAME) $(AR_CHECK_EXTRA)
AR_SPARE_VARS = SPARE_DEF=$(AR_FINAL_DEF) SPARE_START_DEF=$(ARF_RESULTS)/6_0_size.def SPARE_OUT=$(AR_DIR)/checks/spares \
	SPARE_ARGS="--clock-reach 60 --area-budget 124.615"

# The band of utilization comes from 2.3's own synthesized area, as for 2.2: the share of the core that
# the floorplan step reports for it, less a point for the snapping of rows. The hold repair, which 2.3
# brings down, is added after that step, so the band's lower bound does not move with it.
ar_util_min = fill=$$(sed -n 's/^floorplan: .* utilization \([0-9.]*\)%$$/\1/p' $(AR_LOGS)/2_1_floorplan.log | tail -n 1); \
	test -n "$$fill" || { echo "ar-checks: no utilization line in $(AR_LOGS)/2_1_floorplan.log"; exit 1; }; \
	lowest=$$(python3 -c "print(f'{float(\"$$fill\") - 1.0:.1f}')"); \
	echo "ar-checks: the synthesized netlist fills $$fill% of the core, placed band $$lowest to 65.0%"

ar-checks: $(AR_NETLIST) ar-final
	$(MAKE) --no-print-directory ar-src-check ar-src-check-fault
	@$(ar_util_min); \
	$(MAKE) --no-print-directory checks checks-faults check-scan-spare-fault $(AR_CHECK_VARS) CHECK_UTIL_MIN=$$lowest
	$(MAKE) --no-print-directory $(ARF_RESULTS)/6_0_size.def
	$(MAKE) --no-print-directory check-spares check-spares-fault check-spares-clock-fault check-spares-limits-fault \
	  $(AR_SPARE_VARS)
	@$(ar_util_min); \
	$(MAKE) --no-print-directory check-floorplan check-floorplan-faults $(AR_FLOW_VARS) CHECK_UTIL_MIN=$$lowest

$(ARF_RESULTS)/6_0_size.def: $(ARF_RESULTS)/6_0_size.odb
	FLOW_DB=$(abspath $<) FLOW_DEF=$(abspath $@) $(PNR_EXE) -exit -no_init flow/write_def.tcl > $(ARF_LOGS)/6_0_size_def.log 2>&1 \
	  || (tail -n 20 $(ARF_LOGS)/6_0_size_def.log; exit 1)

AR_HANDOFF_VARS = HANDOFF_RESULTS=$(ARF_RESULTS) HANDOFF_DIR=$(AR_DIR)/handoff HANDOFF_SDC_SUFFIX=_1g2 \
	HANDOFF_VTS="$(G12_VTS)" $(AR_HANDOFF_EXTRA)

ar-handoff: ar-final
	$(MAKE) --no-print-directory handoff check-views check-views-fault $(AR_HANDOFF_VARS)

ar-handoff-views: ar-final
	$(MAKE) --no-print-directory handoff-views check-views $(AR_HANDOFF_VARS)

signoff-2.3:
	$(MAKE) --no-print-directory ar-signoff ar-checks ar-handoff

# Leakage of the final netlist at TT and SS
ar-leakage: ar-final
	@mkdir -p $(AR_DIR)/leakage
	@for corner in TT SS; do \
	  report=$(AR_DIR)/leakage/final_$(AR_RELEASE)_$$corner.txt; \
	  python3 flow/report_leakage.py --netlist $(AR_FINAL_V) --corner $$corner \
	    --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM > $$report || { cat $$report; exit 1; }; \
	  echo "final_$(AR_RELEASE) at $$corner:"; grep -E "^(RVT|LVT|SLVT|total)" $$report; \
	done

# Release 2.3 from a clean checkout: a rebuild of 1.0 to 2.2 whose views must repeat every hash of their
# recorded manifests, then 2.3's benches, views, checks and sign-off. Its own views are held to the
# manifest of the working build, which the release's layout must repeat.
release-2.3:
	$(MAKE) --no-print-directory check-manifests
	$(MAKE) --no-print-directory grade-1g2-handoff eco2-handoff lp-handoff
	tests/cases/compare_manifest.sh runs/handoff_manifest_2.0.tsv $(G12_DIR)/handoff/MANIFEST
	tests/cases/compare_manifest.sh runs/handoff_manifest_2.1.tsv $(ECO2_DIR)/handoff/MANIFEST
	tests/cases/compare_manifest.sh runs/handoff_manifest_2.2.tsv $(LP_DIR)/handoff/MANIFEST
	$(MAKE) --no-print-directory ar-bench ar-corners lp-units ar-handoff ar-checks ar-leakage
	tests/cases/compare_manifest.sh $(AR_MANIFEST) $(AR_DIR)/handoff/MANIFEST
	$(MAKE) --no-print-directory ar-signoff

# Skew and slack by class of path across the clock gates, as for 2.2 (make lp-crossings)
ar-crossings:
	$(MAKE) --no-print-directory lp-crossings LP_CROSS_DB=$(or $(AR_CROSS_DB),$(AR_RESULTS)/4_cts.odb) \
	  LP_CROSS_SPEF_DIR=$(AR_CROSS_SPEF_DIR) LP_CROSS_OUT=$(AR_REPORTS)/crossings

# Hold buffers by class and stage, with every endpoint's hold slack, at FF (report_hold_repair.tcl): the
# tree stage with wires estimated from the placement, and the final layout with the flow's extraction.
# HOLD_RESULTS names the variant's results (2.2's: make ar-hold-repair HOLD_RESULTS=... HOLD_FINAL=...).
HOLD_RESULTS ?= $(AR_RESULTS)
HOLD_FINAL   ?= $(ARF_RESULTS)/6_final
HOLD_OUT     ?= $(AR_REPORTS)/hold_repair

ar-hold-repair:
	@mkdir -p $(HOLD_OUT)
	@libs="$(call eco2_corner_libs,FF)"; \
	for stage in tree:$(HOLD_RESULTS)/4_cts.odb: final:$(HOLD_FINAL).odb:$(HOLD_FINAL).spef; do \
	  name=$${stage%%:*}; rest=$${stage#*:}; db=$${rest%%:*}; spef=$${rest#*:}; \
	  test -f $$db || { echo "ar-hold-repair: no $$db"; exit 1; }; \
	  CORNER_LIBS="$$libs" FLOW_DB=$$db FLOW_MODE_SDC=$(G12_SDC) FLOW_SPEF=$$spef FLOW_HOME=$(FLOW_HOME) \
	    HOLD_OUT=$(HOLD_OUT)/$$name $(PNR_EXE) -threads $(TOOL_THREADS) -exit -no_init flow/report_hold_repair.tcl \
	    > $(HOLD_OUT)/$$name.log 2>&1 || { tail -n 20 $(HOLD_OUT)/$$name.log; exit 1; }; \
	done
	python3 flow/hold_repair.py $(HOLD_OUT)

# Routed layout with the hold buffers marked in red and the spares in yellow
ar-picture: $(ARF_RESULTS)/6_final.def
	$(PYTHON_EXE) flow/picture.py --mark '(^|/)hold[0-9]+$$=255,40,40' --mark '(^|/)spare_=255,230,0' \
	  $< $(AR_PICTURE) $(FLOW_LEFS)

# Equivalence of 2.3's layout with its RTL
AR_EQUIV_DIR := $(AR_DIR)/equiv

ar-equiv: SYNTH_VT = $(G12_VTS)
ar-equiv: $(AR_NETLIST)
	@test -f $(ARF_RESULTS)/6_final.odb || { echo "ar-equiv: no layout; run make ar"; exit 1; }
	@mkdir -p $(AR_EQUIV_DIR)
	printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $(ARF_RESULTS)/6_final.odb "$(PHYSICAL_CELLS)" \
	  $(AR_EQUIV_DIR)/layout.v > $(AR_EQUIV_DIR)/export.tcl
	$(PNR_EXE) -exit -no_init $(AR_EQUIV_DIR)/export.tcl > $(AR_EQUIV_DIR)/export.log 2>&1 \
	  || { tail -n 20 $(AR_EQUIV_DIR)/export.log; exit 1; }
	$(EQUIV_RUN) $(AR_EQUIV_DIR)/run $(TOP) $(AR_EQUIV_DIR)/layout.v $(AR_SYNTH_DIR)/stages \
	  QUEUE_DEPTH=$(QUEUE_DEPTH) -- $(AR_RTL)

# Equivalence of the hand-off netlist with the RTL, for a release whose hand-off netlist is not the
# router's own (2.4's keeps u_wg_hi as a module)
ar-handoff-equiv: SYNTH_VT = $(G12_VTS)
ar-handoff-equiv: $(AR_NETLIST)
	@test -f $(AR_DIR)/handoff/$(TOP).v || { echo "ar-handoff-equiv: no hand-off netlist; run make ar-handoff-views"; exit 1; }
	@mkdir -p $(AR_DIR)/handoff_equiv
	cp $(AR_DIR)/handoff/$(TOP).v $(AR_DIR)/handoff_equiv/handoff.v
	$(EQUIV_RUN) $(AR_DIR)/handoff_equiv/run $(TOP) $(AR_DIR)/handoff_equiv/handoff.v $(AR_SYNTH_DIR)/stages \
	  QUEUE_DEPTH=$(QUEUE_DEPTH) -- $(AR_RTL)

# The views of a rebuild against the recorded manifest, and the comparison's run on a manifest whose GDS
# hash is changed, which must fail
ar-check-manifest: ar-final
	$(MAKE) --no-print-directory handoff $(AR_HANDOFF_VARS)
	tests/cases/compare_manifest.sh $(AR_MANIFEST) $(AR_DIR)/handoff/MANIFEST

ar-check-manifest-fault:
	@test -f $(AR_DIR)/handoff/MANIFEST || { echo "ar-check-manifest-fault: no $(AR_DIR)/handoff/MANIFEST"; exit 1; }
	@sed 's/^\(GDS\t[^\t]*\t[^\t]*\t[^\t]*\t\)[0-9a-f]*/\10000/' $(AR_DIR)/handoff/MANIFEST > $(AR_DIR)/handoff/MANIFEST.bad
	@$(call check_fault,tests/cases/compare_manifest.sh $(AR_MANIFEST) $(AR_DIR)/handoff/MANIFEST.bad,$(AR_DIR)/handoff/manifest_fault.log,ar-check-manifest with a changed GDS hash)
