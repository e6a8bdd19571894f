# Directed tests of the order of power-down drains, WAY_DISABLE flushes and fill beats

# order-bench runs every test in one run on the RTL copy in ORDER_SRC, the fixed release by default.
# order-bench-on-2.2 runs each test alone on 2.2's copy, where each must fail with a FAIL line of its own.
# order-bench-on-first-fix runs drain_race on 2.4 as it stood before the fix of the drain race, and
# order-bench-on-drain-fix runs change_beat on 2.4 as it stood before the fix of the beat marks. Each must
# fail there too.
ORDER_DIR   := $(BUILD)/order
ORDER_SRC   ?= $(BUILD)/fix/src
ORDER_TESTS := drain_order drain_deadlock flush_order flush_status beat_slot drain_race change_beat
ORDER_FIRST_FIX := $(BUILD)/fix_first
ORDER_DRAIN_FIX := $(BUILD)/fix_drain

order_run = $(SIM_RUN) $(SIM_GATE_OPTS) -I $(CHECKS_CASES) --top order_tb $(CHECKS_DIR)/cells.v \
	$(CHECKS_CASES)/clock_gate_models.v $(1)/sim/fakeram7_64x256.sv $(addprefix $(1)/,$(RTL_FILES)) \
	$(CHECKS_CASES)/order_tb.sv +test=$(2)

.PHONY: order-bench order-bench-on-2.2 order-bench-on-first-fix order-bench-on-drain-fix

order-bench: $(CHECKS_DIR)/cells.v
	@test -d $(ORDER_SRC)/rtl || { echo "order-bench: no RTL in $(ORDER_SRC)/rtl"; exit 1; }
	@mkdir -p $(ORDER_DIR)
	@$(call check_pass,$(call order_run,$(ORDER_SRC),all),$(ORDER_DIR)/bench.log,order-bench); \
	grep -q "^BENCH PASS" $(ORDER_DIR)/bench.log || { echo "order-bench: no BENCH PASS line, see $(ORDER_DIR)/bench.log"; exit 1; }; \
	for test in $(ORDER_TESTS); do \
	  grep -q "^PASS $$test$$" $(ORDER_DIR)/bench.log || { echo "order-bench: $$test did not pass, see $(ORDER_DIR)/bench.log"; exit 1; }; \
	done; \
	echo "order-bench: $(words $(ORDER_TESTS)) tests passed on $(ORDER_SRC)"

# A run that cannot start or compile prints no FAIL line of the test, so it never counts as a found fault.
order-bench-on-2.2: $(LP_DESIGN) $(CHECKS_DIR)/cells.v
	@test -d $(LP_DIR)/src/rtl || { echo "order-bench-on-2.2: no sources of 2.2 in $(LP_DIR)/src"; exit 1; }
	@mkdir -p $(ORDER_DIR)/2.2
	@status=0; \
	for test in $(ORDER_TESTS); do \
	  log=$(ORDER_DIR)/2.2/$$test.log; \
	  ( $(call check_fault,$(call order_run,$(LP_DIR)/src,$$test),$$log,order-bench-on-2.2: $$test); \
	    grep -q "^FAIL $$test: " $$log || { echo "order-bench-on-2.2: $$test gave no FAIL line of its own, see $$log"; exit 1; }; \
	    grep -q "^BENCH FAIL" $$log || { echo "order-bench-on-2.2: $$test did not end in BENCH FAIL, see $$log"; exit 1; } ) || status=1; \
	done; \
	exit $$status

# One test on an earlier copy of 2.4: target, copy folder, its patches, test
define order_earlier
	@$(MAKE) --no-print-directory ar-src AR_DIR=$(2) AR_EXTRA_PATCHES="$(3)" AR_FLOW_CONFIG=flow/config_fix.mk > /dev/null
	@mkdir -p $(ORDER_DIR)/$(notdir $(2))
	@log=$(ORDER_DIR)/$(notdir $(2))/$(4).log; \
	$(call check_fault,$(call order_run,$(2)/src,$(4)),$$log,$(1): $(4)); \
	grep -q "^FAIL $(4): " $$log || { echo "$(1): $(4) gave no FAIL line of its own, see $$log"; exit 1; }; \
	grep -q "^BENCH FAIL" $$log || { echo "$(1): $(4) did not end in BENCH FAIL, see $$log"; exit 1; }
endef

order-bench-on-first-fix: $(CHECKS_DIR)/cells.v
	$(call order_earlier,$@,$(ORDER_FIRST_FIX),eco/order_spec.patch eco/order_fix.patch,drain_race)

order-bench-on-drain-fix: $(CHECKS_DIR)/cells.v
	$(call order_earlier,$@,$(ORDER_DRAIN_FIX),eco/order_spec.patch eco/order_fix.patch eco/order_drain_fix.patch,change_beat)
