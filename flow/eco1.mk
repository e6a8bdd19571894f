# ECO 1: the release 1.0 layout with the functional patch of eco/

# The patches apply to a copy of the sources in the build folder, so that the sources of 1.0 and its
# layout stay as released. eco1_test.patch settles the specification and brings the model and testbench,
# and eco1_fix.patch mends the RTL. Every step restarts on its inputs' content, like the flow's stages.
ECO1_DIR       := $(BUILD)/eco1
ECO1_PATCHES   := eco/eco1_test.patch eco/eco1_fix.patch
ECO1_SRC       := $(ECO1_DIR)/src
ECO1_DESIGN    := $(ECO1_DIR)/design.json
ECO1_CONFIG    := signoff/$(TOP)_eco1.toml
ECO1_COPIED    := design.json rtl sim model tb doc/interface.rst
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST   := $(ECO1_SYNTH_DIR)/$(TOP).v
ECO1_RTL        = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_FINAL_DIR := $(ECO1_DIR)/final
ECO1_FINAL_DEF := $(ECO1_FINAL_DIR)/$(TOP).def
ECO1_FINAL_GDS := $(ECO1_FINAL_DIR)/$(TOP).gds
ECO1_FINAL_V   := $(ECO1_FINAL_DIR)/$(TOP).v

# The test alone on the sources of 1.0, where it must fail
ECO1_OLD_DIR    := $(ECO1_DIR)/test_on_1.0
ECO1_OLD_DESIGN := $(ECO1_OLD_DIR)/design.json

.PHONY: eco1 eco1-src eco1-synth eco1-bench eco1-bench-on-1.0 eco1-corners eco1-corners-on-1.0 eco1-mutants eco1-coverage eco1-start eco1-layout \
	eco1-final eco1-equiv eco1-signoff eco1-checks eco1-handoff eco1-handoff-views eco1-route-report \
	eco1-picture

eco1: eco1-final

# Patched sources
# The design description of a copy names its files from the project's root, as sign-off reads them.
ECO1_SOURCES = $(ECO1_PATCHES) design.json doc/interface.rst $(sort $(wildcard rtl/*.sv sim/*.sv model/*.sv tb/*.sv))

eco1_copy = rm -rf $(1)/src && mkdir -p $(1)/src && \
	cp -r --parents $(ECO1_COPIED) $(1)/src/ && \
	for patch in $(2); do patch -p1 --no-backup-if-mismatch -s -d $(1)/src < $$patch || exit 1; done && \
	python3 -c "import json, sys; \
	  design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + '/'; \
	  design['files'] = [prefix + name for name in design['files']]; \
	  design['bench']['files'] = [prefix + name for name in design['bench']['files']]; \
	  design['spec'] = prefix + design['spec']; design['model'] = prefix + design['model']; \
	  json.dump(design, open(sys.argv[3], 'w'), indent=2)" $(1)/src/design.json $(1)/src $(1)/design.json

$(ECO1_DIR)/src.sha256: FORCE
	@flow/content_stamp.sh $@ $(ECO1_SOURCES)

$(ECO1_DESIGN): $(ECO1_DIR)/src.sha256
	$(call eco1_copy,$(ECO1_DIR),$(ECO1_PATCHES))

$(ECO1_OLD_DESIGN): $(ECO1_DIR)/src.sha256
	$(call eco1_copy,$(ECO1_OLD_DIR),eco/eco1_test.patch)

eco1-src: $(ECO1_DESIGN)

# Synthesis of the patched RTL, which sign-off compares with the ECO's layout
# It is keyed on the RTL of the copy, made first, so that a change of the test alone does not start it.
$(ECO1_SYNTH_DIR)/inputs.sha256: FORCE
	@flow/content_stamp.sh $@ $(ECO1_RTL) $(filter-out $(RTL_FILES),$(SYNTH_INPUTS))

$(ECO1_NETLIST): $(ECO1_DESIGN) $(ECO1_SYNTH_DIR)/inputs.sha256
	@mkdir -p $(ECO1_SYNTH_DIR)
	rm -rf $(ECO1_SYNTH_DIR)/stages
	$(SYNTH_RUN) top=$(TOP) sdc=$(SYNTH_SDC) out=$(ECO1_SYNTH_DIR) QUEUE_DEPTH=$(QUEUE_DEPTH) -- $(ECO1_RTL) \
	  > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || (tail -n 20 $(ECO1_SYNTH_DIR)/synth.log; exit 1)
	tclsh checks/synth_summary.tcl $@ $(TOP) $(MAX_CELLS) $(MAX_SLVT_PCT) | tee $(ECO1_SYNTH_DIR)/summary.txt

eco1-synth: $(ECO1_NETLIST)

# Verification of the patched copy by the sign-off command
eco1-bench: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(JOBS) --only design,bench --out $(ECO1_DIR)/signoff_bench

# The test on the RTL of 1.0 passes only when the isolation run fails on an OCC read and every other run passes.
eco1-bench-on-1.0: $(ECO1_OLD_DESIGN)
	@status=0; $(SIGNOFF) run $(ECO1_CONFIG) -D design=$(ECO1_OLD_DESIGN) -j $(JOBS) --only design,bench \
	  --out $(ECO1_OLD_DIR)/signoff_bench > $(ECO1_OLD_DIR)/bench.log 2>&1 || status=$$?; \
	python3 tests/cases/eco1_bench_on_1_0.py $$status $(ECO1_OLD_DIR)/signoff_bench/report.json

# Corners of the isolation pulse that the locked test leaves open, against the reference model. On 1.1
# the cases that fail must be exactly the listed misses, and on 1.0 a case outside them must fail. The
# cell models are made by name, since the checks' make file is read after this one.
ECO1_CORNERS_MISSES := tests/cases/eco1_corners_misses.txt
eco1_corners_run = $(SIM_RUN) --timescale 1ns/1ps --top eco1_corners_tb $(CHECK_MODELS) \
	$(addprefix $(1)/src/,$(RTL_FILES) model/uoc_model.sv) tests/cases/eco1_corners_tb.sv > $(1)/corners.log 2>&1

eco1-corners: $(ECO1_DESIGN)
	@$(MAKE) --no-print-directory $(CHECKS_DIR)/cells.v
	-@$(call eco1_corners_run,$(ECO1_DIR))
	python3 tests/cases/eco1_corners_judge.py $(ECO1_DIR)/corners.log $(ECO1_CORNERS_MISSES)

eco1-corners-on-1.0: $(ECO1_OLD_DESIGN)
	@$(MAKE) --no-print-directory $(CHECKS_DIR)/cells.v
	-@$(call eco1_corners_run,$(ECO1_OLD_DIR))
	python3 tests/cases/eco1_corners_judge.py --fault $(ECO1_OLD_DIR)/corners.log $(ECO1_CORNERS_MISSES)

eco1-mutants: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(JOBS) --only mutants --out $(ECO1_DIR)/signoff_mutants

eco1-coverage: $(ECO1_DESIGN)
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(JOBS) --only coverage --out $(ECO1_DIR)/signoff_coverage

# Layout
# The ECO starts from the released final database, copied into a flow variant of its own only when its
# content changed. The density fill step of that variant is the ECO, and the flow's own final report and
# GDS merge follow from it.
ECO1_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/eco1
ECO1_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/eco1
ECO1_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/eco1
ECO1_STAMPS  := $(ECO1_RESULTS)/inputs
ECO1_FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco1 \
	FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) FLOW_SDC=$(abspath $(FLOW_SDC)) OPENROAD_EXE=$(PNR_EXE) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" PNR_SKEW_OPTION="$(PNR_SKEW_OPTION)" PNR_ECO_REPAIR=$(PNR_ECO_REPAIR)
ECO1_START := $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/5_route.sdc

# The released database and its constraints, as 6_0_start and 5_route of the variant
eco1-start: final
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	@for pair in 6_final.odb:6_0_start.odb 6_1_fill.sdc:6_0_start.sdc 5_route.sdc:5_route.sdc; do \
	  source=$(FLOW_RESULTS)/$${pair%%:*}; target=$(ECO1_RESULTS)/$${pair##*:}; \
	  cmp -s $$source $$target || { echo "eco1: new start $$source"; cp $$source $$target; } || exit 1; \
	done

$(ECO1_STAMPS)/6_1_fill.sha256: FORCE
	@flow/content_stamp.sh $@ flow/eco1.tcl flow/via_rc.tcl eco/eco1_fix.patch

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/6_0_start.odb $(ECO1_STAMPS)/6_1_fill.sha256
	rm -f $@ $(ECO1_LOGS)/6_report.log
	$(ECO1_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco1.tcl) RUN_LOG_NAME_STEM=6_1_eco1 \
	  OR_ARGS="-metrics $(abspath $(ECO1_LOGS))/6_1_eco1.json"
	@test -f $@ || (echo "eco1: no $@, see $(ECO1_LOGS)/6_1_eco1.log"; exit 1)

$(ECO1_RESULTS)/6_0_start.odb: eco1-start

# The final report and the GDS merge of the variant, with its start files held as they are
eco1-layout: eco1-start
	$(MAKE) --no-print-directory $(ECO1_RESULTS)/6_1_fill.odb
	$(ECO1_FLOW_MAKE) -o $(ECO1_RESULTS)/6_1_fill.odb -o $(ECO1_RESULTS)/6_1_fill.sdc -o $(ECO1_RESULTS)/5_route.sdc \
	  -o check-klayout finish

eco1-final: eco1-layout
	$(MAKE) --no-print-directory $(ECO1_FINAL_DEF) $(ECO1_FINAL_GDS) $(ECO1_FINAL_V)

$(ECO1_FINAL_DEF): $(ECO1_RESULTS)/6_final.odb
	@mkdir -p $(ECO1_FINAL_DIR)
	FLOW_DB=$(abspath $<) FLOW_DEF=$(abspath $@) $(PNR_EXE) -exit -no_init flow/write_def.tcl > $(ECO1_FINAL_DIR)/def.log 2>&1 \
	  || (tail -n 20 $(ECO1_FINAL_DIR)/def.log; exit 1)

$(ECO1_FINAL_GDS): $(ECO1_RESULTS)/6_final.gds $(GDS_FIXED_STAMP)
	@mkdir -p $(ECO1_FINAL_DIR)
	$(GDS_FIXED_TIMES) $< $@

$(ECO1_FINAL_V): $(ECO1_RESULTS)/6_final.v
	@mkdir -p $(ECO1_FINAL_DIR)
	cp $< $@

$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.v:
	$(MAKE) --no-print-directory eco1-layout

# Equivalence of the ECO's layout with the patched RTL, as make equiv proves that of 1.0
ECO1_EQUIV_DIR := $(ECO1_DIR)/equiv

eco1-equiv: $(ECO1_NETLIST)
	@test -f $(ECO1_RESULTS)/6_final.odb || { echo "eco1-equiv: no layout; run make eco1"; exit 1; }
	@mkdir -p $(ECO1_EQUIV_DIR)
	printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $(ECO1_RESULTS)/6_final.odb "$(PHYSICAL_CELLS)" \
	  $(ECO1_EQUIV_DIR)/layout.v > $(ECO1_EQUIV_DIR)/export.tcl
	$(PNR_EXE) -exit -no_init $(ECO1_EQUIV_DIR)/export.tcl > $(ECO1_EQUIV_DIR)/export.log 2>&1 \
	  || { tail -n 20 $(ECO1_EQUIV_DIR)/export.log; exit 1; }
	$(EQUIV_RUN) $(ECO1_EQUIV_DIR)/run $(TOP) $(ECO1_EQUIV_DIR)/layout.v $(ECO1_SYNTH_DIR)/stages \
	  QUEUE_DEPTH=$(QUEUE_DEPTH) -- $(ECO1_RTL)

# Timing of the ECO's layout at both corners, as route-report gives it for 1.0
eco1-route-report:
	$(MAKE) --no-print-directory route-report ROUTED_DB=$(ECO1_RESULTS)/6_final.odb FLOW_MODE=$(FLOW_MODE)

# Sign-off and the project's own checks on the ECO's layout
eco1-signoff: $(ECO1_NETLIST) eco1-final
	$(SIGNOFF) run $(ECO1_CONFIG) -j 8 $(SIGNOFF_ARGS)

# The checks read the ECO's database, netlist and RTL in place of those of 1.0.
ECO1_CHECK_VARS = FLOW_RESULTS=$(ECO1_RESULTS) CHECKS_DIR=$(ECO1_DIR)/checks CHECK_FLOW_LOGS=$(ECO1_LOGS) \
	CHECK_ROUTE_JSON=$(ECO1_LOGS)/6_1_eco1.json CHECK_RTL="$(ECO1_RTL)" SYNTH_NETLIST=$(ECO1_NETLIST) CHECK_BUMPS=$(FLOW_RESULTS)/power_sources.toml \
	CHECK_PLACED_DEF=$(PLACED_DEF)

eco1-checks: $(ECO1_NETLIST) eco1-final
	$(MAKE) --no-print-directory checks checks-faults $(ECO1_CHECK_VARS)

ECO1_HANDOFF_VARS = HANDOFF_RESULTS=$(ECO1_RESULTS) HANDOFF_DIR=$(ECO1_DIR)/handoff

eco1-handoff: eco1-final
	$(MAKE) --no-print-directory handoff check-views check-views-fault $(ECO1_HANDOFF_VARS)

eco1-handoff-views: eco1-final
	$(MAKE) --no-print-directory handoff-views check-views $(ECO1_HANDOFF_VARS)

# Close-up of the new cells in the final GDS (M1 to M3), each outlined from its place in the DEF
ECO1_PICTURE_WINDOW ?= 12.2 110.4 16.2 112.6
ECO1_CELL_LEF       := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

eco1-picture: $(ECO1_FINAL_DEF) $(ECO1_FINAL_GDS)
	boxes=$$(awk -v lef=$(ECO1_CELL_LEF) 'BEGIN { while ((getline line < lef) > 0) { split(line, word, " "); \
	    if (word[1] == "MACRO") cell = word[2]; if (word[1] == "SIZE") { width[cell] = word[2]; height[cell] = word[4] } } } \
	  $$1 == "-" && $$2 ~ /^eco1_.*_gate$$/ && $$5 == "PLACED" { x = $$7 / 1000; y = $$8 / 1000; \
	    printf "%s,%s,%s,%s ", x, y, x + width[$$3], y + height[$$3] }' $(ECO1_FINAL_DEF)); \
	test -n "$$boxes" || { echo "eco1-picture: no eco1 gates in $(ECO1_FINAL_DEF)"; exit 1; }; \
	$(PYTHON_EXE) flow/picture_window.py $(ECO1_FINAL_GDS) runs/eco1_cells.png $(ECO1_PICTURE_WINDOW) $$boxes
