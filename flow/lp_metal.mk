# Metal-only ECO dry run on a scratch copy of release 2.2, which is never released

# The variant starts from lp_final's database and reads 2.2's finished files only, so nothing here can
# start the layout of 2.2 again. flow/lp_metal_eco.tcl makes the edits in the density fill step, and the
# flow's final report and GDS merge follow.
LPM_VARIANT   := lp_metal
LPM_DIR       := $(LP_DIR)/metal
LPM_CONFIG    := signoff/$(TOP)_1g2_lp_metal.toml
LPM_RESULTS   := $(FLOW_WORK)/results/asap7/$(TOP)/$(LPM_VARIANT)
LPM_LOGS      := $(FLOW_WORK)/logs/asap7/$(TOP)/$(LPM_VARIANT)
LPM_REPORTS   := $(FLOW_WORK)/reports/asap7/$(TOP)/$(LPM_VARIANT)
LPM_STAMPS    := $(LPM_RESULTS)/inputs
LPM_FINAL_DIR := $(LPM_DIR)/final
LPM_FINAL_DEF := $(LPM_FINAL_DIR)/$(TOP).def
LPM_FINAL_GDS := $(LPM_FINAL_DIR)/$(TOP).gds
LPM_FINAL_V   := $(LPM_FINAL_DIR)/$(TOP).v
LPM_CHECKS    := $(LPM_DIR)/checks
LPM_WORKLOAD  := $(LPM_DIR)/workload
LPM_FLOW_MAKE  = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config_lp.mk) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(LPM_VARIANT) \
	FLOW_NETLIST=$(abspath $(LP_NETLIST)) FLOW_SDC=$(abspath $(G12_SDC)) OPENROAD_EXE=$(PNR_EXE) \
	DONT_USE_CELLS="$(LP_DONT_USE)" NUM_CORES=$(TOOL_THREADS) \
	PNR_SKEW_OPTION="$(PNR_SKEW_OPTION)" PNR_ECO_REPAIR=$(PNR_ECO_REPAIR)

# The gate-level runs take the locked testbench as 2.2's sign-off runs it, from the copy of 2.2's sources,
# at the grade's period.
LPM_BENCH = $(shell $(CHECKS_PYTHON) -c "import json; \
	print(' '.join(f for f in json.load(open('$(LP_DESIGN)'))['bench']['files'] if not f.endswith('fakeram7_64x256.sv')))")
LPM_WORKLOAD_ARGS := +test=workload +period_ns=0.833
LPM_MODELS         = $(patsubst $(CHECKS_DIR)/%,$(LPM_CHECKS)/%,$(CHECK_MODELS))

.PHONY: lp-metal lp-metal-signoff lp-metal-checks lp-metal-workload

lp-metal: $(LPM_FINAL_DEF) $(LPM_FINAL_GDS) $(LPM_FINAL_V)

# Start
# 2.2's database and constraints are copied only when their content changed. Its final DEF and netlist,
# which sign-off compares with, must be no older than its database. Their hashes are kept, because the
# layout of 2.2 may be rebuilt while the dry run is checked.
LPM_BASE := $(LPF_RESULTS)/6_final.odb $(LP_FINAL_DEF) $(LP_FINAL_V)

$(LPM_RESULTS)/6_0_start.odb: FORCE
	@for file in $(LPM_BASE) $(LPF_RESULTS)/6_final.sdc $(LPF_RESULTS)/5_route.sdc; do \
	  test -f $$file || { echo "lp-metal: no $$file; run make lp-final first"; exit 1; }; \
	done
	@for file in $(LP_FINAL_DEF) $(LP_FINAL_V); do \
	  test ! $(LPF_RESULTS)/6_final.odb -nt $$file || { echo "lp-metal: $$file is older than 2.2's database; run make lp-final first"; exit 1; }; \
	done
	@mkdir -p $(LPM_RESULTS) $(LPM_LOGS) $(LPM_REPORTS)
	@for pair in 6_final.odb:6_0_start.odb 6_final.sdc:6_0_start.sdc 5_route.sdc:5_route.sdc; do \
	  source=$(LPF_RESULTS)/$${pair%%:*}; target=$(LPM_RESULTS)/$${pair##*:}; \
	  cmp -s $$source $$target || { echo "lp-metal: new start $$source"; cp $$source $$target; } || exit 1; \
	done
	@sha256sum $(LPM_BASE) > $(LPM_RESULTS)/base.sha256.new
	@cmp -s $(LPM_RESULTS)/base.sha256.new $(LPM_RESULTS)/base.sha256 && rm $(LPM_RESULTS)/base.sha256.new \
	  || mv $(LPM_RESULTS)/base.sha256.new $(LPM_RESULTS)/base.sha256

# The checks compare with 2.2's files, which must still be those that the dry run started from.
lpm_base_check = sha256sum --quiet -c $(LPM_RESULTS)/base.sha256 \
	  || { echo "lp-metal: 2.2's layout changed after the dry run started; run make lp-metal again"; exit 1; }

# Activity of the candidates
# The stage first lists the nearest candidates for each spare's D, and the bench counts their toggles on
# 2.2's netlist, so that the edit takes a net that carries data on the workload.
$(LPM_STAMPS)/6_1_fill.sha256: FORCE
	@flow/content_stamp.sh $@ flow/lp_metal_eco.tcl flow/eco_cells.tcl flow/via_rc.tcl

$(LPM_RESULTS)/lp_metal_survey.svh: $(LPM_RESULTS)/6_0_start.odb $(LPM_STAMPS)/6_1_fill.sha256
	rm -f $@
	$(LPM_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/lp_metal_eco.tcl) RUN_LOG_NAME_STEM=6_1_lp_metal_survey \
	  LP_METAL_SURVEY=1
	@test -f $@ || (echo "lp-metal: no $@, see $(LPM_LOGS)/6_1_lp_metal_survey.log"; exit 1)

$(LPM_RESULTS)/lp_metal_activity.txt: $(LPM_RESULTS)/lp_metal_survey.svh $(LP_FINAL_V) tests/cases/metal_follow_survey.sv
	@test -f $(LP_DESIGN) || { echo "lp-metal: no $(LP_DESIGN); run make lp-src first"; exit 1; }
	@$(MAKE) --no-print-directory $(LPM_CHECKS)/cells.v CHECKS_DIR=$(LPM_CHECKS)
	@mkdir -p $(LPM_WORKLOAD)
	@$(call check_pass,$(CHECK_SIM) -I $(LPM_RESULTS) --top larkana_uoc_tb --top metal_follow_survey $(LPM_MODELS) \
	  $(LP_FINAL_V) $(LPM_BENCH) $(CHECKS_CASES)/metal_follow_survey.sv $(LPM_WORKLOAD_ARGS),$(LPM_WORKLOAD)/survey.log,lp-metal survey)
	sed -n 's/^SURVEY //p' $(LPM_WORKLOAD)/survey.log > $@

# Edits
$(LPM_RESULTS)/6_1_fill.odb: $(LPM_RESULTS)/6_0_start.odb $(LPM_STAMPS)/6_1_fill.sha256 $(LPM_RESULTS)/lp_metal_activity.txt
	rm -f $@ $(LPM_RESULTS)/lp_metal_flops.svh $(LPM_LOGS)/6_report.log
	$(LPM_FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/lp_metal_eco.tcl) RUN_LOG_NAME_STEM=6_1_lp_metal_eco \
	  LP_METAL_ACTIVITY=$(abspath $(LPM_RESULTS)/lp_metal_activity.txt) \
	  OR_ARGS="-metrics $(abspath $(LPM_LOGS))/6_1_lp_metal_eco.json"
	@test -f $@ || (echo "lp-metal: no $@, see $(LPM_LOGS)/6_1_lp_metal_eco.log"; exit 1)

# Final report and GDS merge, with the start files held as they are
$(LPM_RESULTS)/6_final.odb $(LPM_RESULTS)/6_final.gds $(LPM_RESULTS)/6_final.v &: $(LPM_RESULTS)/6_1_fill.odb
	$(LPM_FLOW_MAKE) -o $(LPM_RESULTS)/6_1_fill.odb -o $(LPM_RESULTS)/6_1_fill.sdc -o $(LPM_RESULTS)/5_route.sdc \
	  -o check-klayout finish

$(LPM_FINAL_DEF): $(LPM_RESULTS)/6_final.odb
	@mkdir -p $(LPM_FINAL_DIR)
	FLOW_DB=$(abspath $<) FLOW_DEF=$(abspath $@) $(PNR_EXE) -exit -no_init flow/write_def.tcl > $(LPM_FINAL_DIR)/def.log 2>&1 \
	  || (tail -n 20 $(LPM_FINAL_DIR)/def.log; exit 1)

$(LPM_FINAL_GDS): $(LPM_RESULTS)/6_final.gds $(GDS_FIXED_STAMP)
	@mkdir -p $(LPM_FINAL_DIR)
	$(GDS_FIXED_TIMES) $< $@

$(LPM_FINAL_V): $(LPM_RESULTS)/6_final.v
	@mkdir -p $(LPM_FINAL_DIR)
	cp $< $@

# Sign-off of the dry run
# Each group runs into a folder of its own, one after the other, and a failed group does not stop the rest.
LPM_SIGNOFF ?= frozen equiv lvs

lp-metal-signoff: lp-metal
	@$(lpm_base_check)
	@status=0; for check in $(LPM_SIGNOFF); do \
	  echo "lp-metal-signoff: $$check"; \
	  $(SIGNOFF) run $(LPM_CONFIG) -j $(JOBS) --only $$check --out $(LPM_DIR)/signoff_$$check \
	    > $(LPM_DIR)/signoff_$$check.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF " $(LPM_DIR)/signoff_$$check.log; \
	done; $(lpm_base_check); exit $$status

# Scan, power intent and clamps on the dry run's database
LPM_CHECK_VARS = FLOW_RESULTS=$(LPM_RESULTS) CHECKS_DIR=$(LPM_CHECKS) CHECK_FLOW_LOGS=$(LPM_LOGS)

lp-metal-checks: lp-metal
	@$(lpm_base_check)
	$(MAKE) --no-print-directory -k check-scan check-upf check-clamps $(LPM_CHECK_VARS)

# Workload on the dry run's netlist
# tests/cases/metal_follow.sv watches both spare flops. The fault run points it at a queue entry register
# behind its clock gate instead, which must fail.
lpm_workload_run = $(CHECK_SIM) -I $(LPM_RESULTS) $(1) --top larkana_uoc_tb --top metal_follow $(LPM_MODELS) \
	$(LPM_FINAL_V) $(LPM_BENCH) $(CHECKS_CASES)/metal_follow.sv $(LPM_WORKLOAD_ARGS)

lp-metal-workload: lp-metal
	@test -f $(LP_DESIGN) || { echo "lp-metal-workload: no $(LP_DESIGN); run make lp-src first"; exit 1; }
	@$(MAKE) --no-print-directory $(LPM_CHECKS)/cells.v CHECKS_DIR=$(LPM_CHECKS)
	@mkdir -p $(LPM_WORKLOAD)
	@$(call check_pass,$(call lpm_workload_run,),$(LPM_WORKLOAD)/follow.log,lp-metal-workload)
	@grep -E "^METAL_FOLLOW |cycles, |passed, " $(LPM_WORKLOAD)/follow.log
	@grep -q "^BENCH PASS" $(LPM_WORKLOAD)/follow.log \
	  || { echo "lp-metal-workload: the bench failed on the dry run's netlist, see $(LPM_WORKLOAD)/follow.log"; exit 1; }
	@$(call check_fault,$(call lpm_workload_run,-DMETAL_FOLLOW_FAULT),$(LPM_WORKLOAD)/follow_fault.log,lp-metal-workload on a gated queue entry)
	@grep -q "^FAIL metal_follow: .*u_queue" $(LPM_WORKLOAD)/follow_fault.log \
	  || { echo "lp-metal-workload: the checker did not fail on the gated flop, see $(LPM_WORKLOAD)/follow_fault.log"; exit 1; }
	@grep -E "^METAL_FOLLOW " $(LPM_WORKLOAD)/follow_fault.log
