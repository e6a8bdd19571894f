# Metal-only ECO dry run on a scratch copy of release 2.1, which is never released

# The variant starts from 2.1's final database and reads eco2's finished files only, so that nothing here
# can start the layout of 2.1 again: make eco2-final must have run first. flow/metal_eco.tcl makes its
# edits from the spare cells in the density fill step, and the flow's final report and GDS merge follow.
ECO2_METAL_VARIANT   := eco2_metal
ECO2_METAL_DIR       := $(ECO2_DIR)/metal
ECO2_METAL_CONFIG    := signoff/$(TOP)_1g2_metal.toml
ECO2_METAL_RESULTS   := $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO2_METAL_VARIANT)
ECO2_METAL_LOGS      := $(FLOW_WORK)/logs/asap7/$(TOP)/$(ECO2_METAL_VARIANT)
ECO2_METAL_REPORTS   := $(FLOW_WORK)/reports/asap7/$(TOP)/$(ECO2_METAL_VARIANT)
ECO2_METAL_STAMPS    := $(ECO2_METAL_RESULTS)/inputs
ECO2_METAL_FINAL_DIR := $(ECO2_METAL_DIR)/final
ECO2_METAL_FINAL_DEF := $(ECO2_METAL_FINAL_DIR)/$(TOP).def
ECO2_METAL_FINAL_GDS := $(ECO2_METAL_FINAL_DIR)/$(TOP).gds
ECO2_METAL_FINAL_V   := $(ECO2_METAL_FINAL_DIR)/$(TOP).v
ECO2_METAL_FLOW_MAKE  = $(call eco2_flow_make,$(ECO2_METAL_VARIANT))

.PHONY: eco2-metal eco2-metal-start eco2-metal-layout eco2-metal-signoff eco2-metal-checks

eco2-metal: eco2-metal-layout
	$(MAKE) --no-print-directory $(ECO2_METAL_FINAL_DEF) $(ECO2_METAL_FINAL_GDS) $(ECO2_METAL_FINAL_V)

# Start
# 2.1's database and constraints are copied only when their content changed. Its final DEF and netlist,
# which sign-off compares with, must be no older than its database.
eco2-metal-start:
	@for file in $(ECO2_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc \
	    $(ECO2_FINAL_DEF) $(ECO2_FINAL_V); do \
	  test -f $$file || { echo "eco2-metal: no $$file; run make eco2-final first"; exit 1; }; \
	done
	@for file in $(ECO2_FINAL_DEF) $(ECO2_FINAL_V); do \
	  test ! $(ECO2_RESULTS)/6_final.odb -nt $$file || { echo "eco2-metal: $$file is older than 2.1's database; run make eco2-final first"; exit 1; }; \
	done
	@mkdir -p $(ECO2_METAL_RESULTS) $(ECO2_METAL_LOGS) $(ECO2_METAL_REPORTS)
	@for pair in 6_final.odb:6_0_start.odb 6_final.sdc:6_0_start.sdc 5_route.sdc:5_route.sdc; do \
	  source=$(ECO2_RESULTS)/$${pair%%:*}; target=$(ECO2_METAL_RESULTS)/$${pair##*:}; \
	  cmp -s $$source $$target || { echo "eco2-metal: new start $$source"; cp $$source $$target; } || exit 1; \
	done

$(ECO2_METAL_RESULTS)/6_0_start.odb: eco2-metal-start

# Edits
$(ECO2_METAL_STAMPS)/6_1_fill.sha256: FORCE
	@flow/content_stamp.sh $@ flow/metal_eco.tcl flow/eco_cells.tcl flow/via_rc.tcl

$(ECO2_METAL_RESULTS)/6_1_fill.odb: $(ECO2_METAL_RESULTS)/6_0_start.odb $(ECO2_METAL_STAMPS)/6_1_fill.sha256
	rm -f $@ $(ECO2_METAL_LOGS)/6_report.log
	$(ECO2_METAL_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/metal_eco.tcl) RUN_LOG_NAME_STEM=6_1_metal_eco \
	  OR_ARGS="-metrics $(abspath $(ECO2_METAL_LOGS))/6_1_metal_eco.json"
	@test -f $@ || (echo "eco2-metal: no $@, see $(ECO2_METAL_LOGS)/6_1_metal_eco.log"; exit 1)

# Final report and GDS merge, with the start files held as they are
eco2-metal-layout: eco2-metal-start
	$(MAKE) --no-print-directory $(ECO2_METAL_RESULTS)/6_1_fill.odb
	$(ECO2_METAL_FLOW_MAKE) -o $(ECO2_METAL_RESULTS)/6_1_fill.odb -o $(ECO2_METAL_RESULTS)/6_1_fill.sdc \
	  -o $(ECO2_METAL_RESULTS)/5_route.sdc -o check-klayout finish

$(ECO2_METAL_FINAL_DEF): $(ECO2_METAL_RESULTS)/6_final.odb
	@mkdir -p $(ECO2_METAL_FINAL_DIR)
	FLOW_DB=$(abspath $<) FLOW_DEF=$(abspath $@) $(PNR_EXE) -exit -no_init flow/write_def.tcl > $(ECO2_METAL_FINAL_DIR)/def.log 2>&1 \
	  || (tail -n 20 $(ECO2_METAL_FINAL_DIR)/def.log; exit 1)

$(ECO2_METAL_FINAL_GDS): $(ECO2_METAL_RESULTS)/6_final.gds $(GDS_FIXED_STAMP)
	@mkdir -p $(ECO2_METAL_FINAL_DIR)
	$(GDS_FIXED_TIMES) $< $@

$(ECO2_METAL_FINAL_V): $(ECO2_METAL_RESULTS)/6_final.v
	@mkdir -p $(ECO2_METAL_FINAL_DIR)
	cp $< $@

$(ECO2_METAL_RESULTS)/6_final.odb $(ECO2_METAL_RESULTS)/6_final.gds $(ECO2_METAL_RESULTS)/6_final.v:
	$(MAKE) --no-print-directory eco2-metal-layout

# Sign-off of the dry run
# Each group runs into a folder of its own, one after the other, and a failed group does not stop the rest.
ECO2_METAL_SIGNOFF := frozen equiv lvs timing

eco2-metal-signoff: eco2-metal
	@status=0; for check in $(ECO2_METAL_SIGNOFF); do \
	  echo "eco2-metal-signoff: $$check"; \
	  $(SIGNOFF) run $(ECO2_METAL_CONFIG) -j $(JOBS) --only $$check --out $(ECO2_METAL_DIR)/signoff_$$check \
	    > $(ECO2_METAL_DIR)/signoff_$$check.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF " $(ECO2_METAL_DIR)/signoff_$$check.log; \
	done; exit $$status

# Scan, power intent, clamps and power-down on the dry run's database
ECO2_METAL_CHECKS := check-scan check-upf check-clamps check-power-down
ECO2_METAL_CHECK_VARS = FLOW_RESULTS=$(ECO2_METAL_RESULTS) CHECKS_DIR=$(ECO2_METAL_DIR)/checks \
	CHECK_FLOW_LOGS=$(ECO2_METAL_LOGS)

eco2-metal-checks: eco2-metal
	$(MAKE) --no-print-directory -k $(ECO2_METAL_CHECKS) $(ECO2_METAL_CHECK_VARS)
