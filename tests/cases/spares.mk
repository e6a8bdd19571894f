# Spare cells of release 2.1: reach, area, utilization and leakage on the final DEF

SPARE_DEF       ?= $(ECO2_FINAL_DEF)
SPARE_START_DEF ?= $(G12_FINAL_DEF)
SPARE_OUT       ?= $(CHECKS_DIR)/spares

spares_run = $(CHECKS_PYTHON) $(CHECKS_CASES)/check_spares.py --def $(1) --start-def $(SPARE_START_DEF)

.PHONY: check-spares check-spares-fault check-scan-spare-fault

check-spares:
	@mkdir -p $(SPARE_OUT)
	@$(call check_pass,$(call spares_run,$(SPARE_DEF)),$(SPARE_OUT)/spares.log,check-spares)

# The switched region with a single NAND2 spare left, which must fail on reach
check-spares-fault:
	@mkdir -p $(SPARE_OUT)/bad
	@$(CHECKS_PYTHON) $(CHECKS_CASES)/make_bad_def.py lone-nand2 $(SPARE_DEF) $(SPARE_OUT)/bad/lone_nand2.def
	@$(call check_fault,$(call spares_run,$(SPARE_OUT)/bad/lone_nand2.def),$(SPARE_OUT)/bad/spares.log,check-spares with one NAND2 spare in PD_SW)
	@grep -q "^FAIL reach: PD_SW nand2" $(SPARE_OUT)/bad/spares.log || \
	  { echo "check-spares-fault: reach of the PD_SW nand2 spares did not fail, see $(SPARE_OUT)/bad/spares.log"; exit 1; }

# A spare flop clocked by a real clock must be on a chain. The chain trace alone finds it, so the scan
# testbench is not run here.
check-scan-spare-fault: check-layout
	@$(call bad_layout,spare-clock,$(CHECK_NETLIST),spare_clock.v)
	@$(call check_fault,$(CHECKS_PYTHON) $(CHECKS_CASES)/scan_chains.py $(CHECK_LAYOUT)/bad/spare_clock.v \
	  $(CHECK_LAYOUT)/bad/spare_clock.svh,$(CHECK_LAYOUT)/bad/spare_clock.log,check-scan with a clocked spare flop on no chain)
	@grep -q "^FAIL .*used spare" $(CHECK_LAYOUT)/bad/spare_clock.log || \
	  { echo "check-scan-spare-fault: the clocked spare flop was not named, see $(CHECK_LAYOUT)/bad/spare_clock.log"; exit 1; }
