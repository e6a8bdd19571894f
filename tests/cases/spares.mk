# Spare cells on the final DEF: reach, area, utilization and leakage. Release 2.2 adds the clock reach of spare
# flops and clock gates and an area budget through SPARE_ARGS (--clock-reach UM, --area-budget UM2).

SPARE_DEF       ?= $(ECO2_FINAL_DEF)
SPARE_START_DEF ?= $(G12_FINAL_DEF)
SPARE_OUT       ?= $(CHECKS_DIR)/spares
SPARE_ARGS      ?=

spares_run = $(CHECKS_PYTHON) $(CHECKS_CASES)/check_spares.py --def $(1) --start-def $(SPARE_START_DEF) $(SPARE_ARGS)

.PHONY: check-spares check-spares-fault check-spares-clock-fault check-spares-limits-fault check-scan-spare-fault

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

# One spare flop clocked from a leaf behind a clock gate, which must fail and be named. The spare is the one
# that the fault script reports.
check-spares-clock-fault:
	@mkdir -p $(SPARE_OUT)/bad
	@$(CHECKS_PYTHON) $(CHECKS_CASES)/make_bad_def.py gated-leaf $(SPARE_DEF) $(SPARE_OUT)/bad/gated_leaf.def \
	  > $(SPARE_OUT)/bad/gated_leaf.txt || { cat $(SPARE_OUT)/bad/gated_leaf.txt; exit 1; }
	@cat $(SPARE_OUT)/bad/gated_leaf.txt
	@$(call check_fault,$(call spares_run,$(SPARE_OUT)/bad/gated_leaf.def) --clock-reach 60,$(SPARE_OUT)/bad/spares_clock.log,check-spares with a spare flop on a gated clock leaf)
	@spare=$$(sed -n 's/^bad DEF: \([^ ]*\) .*/\1/p' $(SPARE_OUT)/bad/gated_leaf.txt); \
	test -n "$$spare" && grep -q "^FAIL clock: $$spare .*gated leaf" $(SPARE_OUT)/bad/spares_clock.log || \
	  { echo "check-spares-clock-fault: the gated clock pin of $$spare was not named, see $(SPARE_OUT)/bad/spares_clock.log"; exit 1; }

# Limits far under the figures of any layout (1 um of clock reach, 1 um^2 of spare area), which must each fail
check-spares-limits-fault:
	@mkdir -p $(SPARE_OUT)/bad
	@$(call check_fault,$(call spares_run,$(SPARE_DEF)) --clock-reach 1 --area-budget 1,$(SPARE_OUT)/bad/spares_limits.log,check-spares with a clock reach of 1 um and an area budget of 1 um^2)
	@grep -q "^FAIL clock: .* um from the nearest free-running leaf" $(SPARE_OUT)/bad/spares_limits.log && \
	grep -q "^FAIL cost: .* over the budget of 1 um^2" $(SPARE_OUT)/bad/spares_limits.log || \
	  { echo "check-spares-limits-fault: the clock reach or the area budget did not fail, see $(SPARE_OUT)/bad/spares_limits.log"; exit 1; }

# A spare flop clocked by a real clock must be on a chain. The chain trace alone finds it, so the scan
# testbench is not run here.
check-scan-spare-fault: check-layout
	@$(call bad_layout,spare-clock,$(CHECK_NETLIST),spare_clock.v)
	@$(call check_fault,$(CHECKS_PYTHON) $(CHECKS_CASES)/scan_chains.py $(CHECK_LAYOUT)/bad/spare_clock.v \
	  $(CHECK_LAYOUT)/bad/spare_clock.svh,$(CHECK_LAYOUT)/bad/spare_clock.log,check-scan with a clocked spare flop on no chain)
	@grep -q "^FAIL .*used spare" $(CHECK_LAYOUT)/bad/spare_clock.log || \
	  { echo "check-scan-spare-fault: the clocked spare flop was not named, see $(CHECK_LAYOUT)/bad/spare_clock.log"; exit 1; }
