# Unit benches of the op queue and the way group

# The benches run zero-delay RTL and check at edges and mid-phase, so no result depends on the period.
# 2.2's runs take the grade's 833 ps all the same, and the queue runs at the top's depth.
UNITS_DIR  := $(BUILD)/lp/units
UNITS_BAD  := $(UNITS_DIR)/bad
UNITS_SRC   = $(LP_DIR)/src
UNITS_SIM   = $(SIM_RUN) $(SIM_GATE_OPTS) --timescale 1ns/1ps
UNITS_GATES = -DUOC_CLOCK_GATES -DCLOCK_PERIOD_NS=$(G12_PERIOD_NS)
UNITS_PERIOD_PS = $(shell python3 -c "print(round($(or $(G12_PERIOD_NS),0) * 1000))")

op_queue_unit = $(UNITS_SIM) $(UNITS_GATES) --top op_queue_tb -DOP_QUEUE_DEPTH=$(QUEUE_DEPTH) \
	$(CHECKS_CASES)/clock_gate_models.v $(UNITS_SRC)/rtl/uoc_clock_gate.sv $(1) $(CHECKS_CASES)/op_queue_tb.sv
axi_regs_unit = $(UNITS_SIM) $(UNITS_GATES) --top axi_regs_tb $(CHECKS_CASES)/clock_gate_models.v \
	$(UNITS_SRC)/rtl/uoc_clock_gate.sv $(1) $(CHECKS_CASES)/axi_regs_tb.sv
way_group_unit = $(UNITS_SIM) $(UNITS_GATES) --top way_group_tb $(CHECKS_CASES)/clock_gate_models.v \
	$(UNITS_SRC)/rtl/uoc_clock_gate.sv $(UNITS_SRC)/rtl/uoc_sram_64x256.sv $(1) $(UNITS_SRC)/sim/fakeram7_64x256.sv \
	$(CHECKS_CASES)/way_group_tb.sv

# A bench passes with its pass line; on 2.2 its clock gate checks must also have run.
unit_pass = $(call check_pass,$(1),$(2),$(3)); \
	grep -q "^BENCH PASS" $(2) || { echo "$(3): no pass line, see $(2)"; exit 1; }
unit_gates = grep -E "^clock gates: [1-9]" $(1) || { echo "$(2): no clock gate check ran, see $(1)"; exit 1; }
unit_line = grep -q "^$(2)$$" $(1) || { echo "$(3): no line '$(2)' in $(1)"; exit 1; }

# A fault counts as found only when the bench fails and its gate checks name the gate given.
unit_fault = $(call check_fault,$(1),$(2),$(3)); \
	grep -q "^BENCH FAIL" $(2) || { echo "$(3): no fail line of the bench, see $(2)"; exit 1; }; \
	grep -q "^GATE FAIL $(4)" $(2) || { echo "$(3): the gate checks did not name $(4), see $(2)"; exit 1; }; \
	grep -E "^GATE FAIL|functional checks|errors$$" $(2)

one_line_changed = test "$$(diff $(1) $(2) | grep -c '^[<>]')" = 2 || \
	{ echo "lp-units-fault: $(2) is not $(1) with one line changed"; exit 1; }

.PHONY: lp-units lp-units-fault lp-units-on-1.0

# Both benches on 2.2's sources
lp-units: $(LP_DESIGN)
	@test -n "$(QUEUE_DEPTH)" -a -n "$(G12_PERIOD_NS)" || { echo "lp-units: QUEUE_DEPTH or the grade's period is not set"; exit 1; }
	@test -d $(UNITS_SRC)/rtl || { echo "lp-units: no sources of 2.2 in $(UNITS_SRC)"; exit 1; }
	@mkdir -p $(UNITS_DIR)
	@status=0; \
	( $(call unit_pass,$(call op_queue_unit,$(UNITS_SRC)/rtl/uoc_op_queue.sv),$(UNITS_DIR)/op_queue.log,lp-units: op queue); \
	  $(call unit_gates,$(UNITS_DIR)/op_queue.log,lp-units: op queue); \
	  $(call unit_line,$(UNITS_DIR)/op_queue.log,op_queue_tb: QUEUE_DEPTH $(QUEUE_DEPTH),lp-units: op queue); \
	  $(call unit_line,$(UNITS_DIR)/op_queue.log,op_queue_tb: $(UNITS_PERIOD_PS) ps clock,lp-units: op queue) ) || status=1; \
	( $(call unit_pass,$(call way_group_unit,$(UNITS_SRC)/rtl/uoc_way_group.sv),$(UNITS_DIR)/way_group.log,lp-units: way group); \
	  $(call unit_gates,$(UNITS_DIR)/way_group.log,lp-units: way group); \
	  $(call unit_line,$(UNITS_DIR)/way_group.log,way_group_tb: $(UNITS_PERIOD_PS) ps clock,lp-units: way group) ) || status=1; \
	( $(call unit_pass,$(call axi_regs_unit,$(UNITS_SRC)/rtl/uoc_axi_regs.sv),$(UNITS_DIR)/axi_regs.log,lp-units: register unit) ) || status=1; \
	exit $$status

# Faulty copies of 2.2's RTL
# The queue's entry at bank 3 row 5 takes the enable of row 6. In the way group, data word 5 of the staging
# is stuck at 0, which leaves stale data in the macros, and tag word 2 is stuck at 1. That copy loads in
# every cycle as 1.0 did, which no port shows, so only the gate checks find it.
lp-units-fault: $(LP_DESIGN)
	@test -n "$(QUEUE_DEPTH)" -a -n "$(G12_PERIOD_NS)" || { echo "lp-units-fault: QUEUE_DEPTH or the grade's period is not set"; exit 1; }
	@mkdir -p $(UNITS_BAD)
	@sed 's/\.enable\( *\)(entry_write\[bank\]\[row\])/.enable\1(entry_write[bank][(bank == 3 \&\& row == 5) ? 6 : row])/' \
	  $(UNITS_SRC)/rtl/uoc_op_queue.sv > $(UNITS_BAD)/uoc_op_queue.sv
	@sed '/: g_data_stage/,/^  end$$/ s/(fill_write)/(fill_write \& (word != 5))/' $(UNITS_SRC)/rtl/uoc_way_group.sv \
	  > $(UNITS_BAD)/uoc_way_group_data_stuck_0.sv
	@sed '/: g_tag_stage/,/^  end$$/ s/(fill_write)/(fill_write | (w == 2))/' $(UNITS_SRC)/rtl/uoc_way_group.sv \
	  > $(UNITS_BAD)/uoc_way_group_tag_stuck_1.sv
	@sed 's/(write_quota \&\& write_index == d\[3:0\] \&\& |write_strobe\[1:0\])/(write_quota \&\& write_index == d[3:0] \&\& ((d == 8) ? (~write_strobe[0] | write_strobe[1]) : |write_strobe[1:0]))/' \
	  $(UNITS_SRC)/rtl/uoc_axi_regs.sv > $(UNITS_BAD)/uoc_axi_regs.sv
	@$(call one_line_changed,$(UNITS_SRC)/rtl/uoc_axi_regs.sv,$(UNITS_BAD)/uoc_axi_regs.sv)
	@$(call one_line_changed,$(UNITS_SRC)/rtl/uoc_op_queue.sv,$(UNITS_BAD)/uoc_op_queue.sv)
	@$(call one_line_changed,$(UNITS_SRC)/rtl/uoc_way_group.sv,$(UNITS_BAD)/uoc_way_group_data_stuck_0.sv)
	@$(call one_line_changed,$(UNITS_SRC)/rtl/uoc_way_group.sv,$(UNITS_BAD)/uoc_way_group_tag_stuck_1.sv)
	@status=0; \
	( $(call unit_fault,$(call op_queue_unit,$(UNITS_BAD)/uoc_op_queue.sv),$(UNITS_BAD)/op_queue.log,lp-units with bank 3 row 5 on the enable of row 6,g_bank\[3\]\.g_row\[5\]:) ) || status=1; \
	( $(call unit_fault,$(call way_group_unit,$(UNITS_BAD)/uoc_way_group_data_stuck_0.sv),$(UNITS_BAD)/way_group_data_stuck_0.log,lp-units with staging data word 5 stuck at 0,g_data_stage\[5\]:) ) || status=1; \
	( $(call unit_fault,$(call way_group_unit,$(UNITS_BAD)/uoc_way_group_tag_stuck_1.sv),$(UNITS_BAD)/way_group_tag_stuck_1.log,lp-units with staging tag word 2 stuck at 1,g_tag_stage\[2\]:) ) || status=1; \
	( $(call check_fault,$(call axi_regs_unit,$(UNITS_BAD)/uoc_axi_regs.sv),$(UNITS_BAD)/axi_regs.log,lp-units with domain 8's quota gate on strobe 0 inverted); \
	  grep -q "^BENCH FAIL" $(UNITS_BAD)/axi_regs.log || { echo "lp-units-fault: no fail line of the register bench"; exit 1; } ) || status=1; \
	exit $$status

# The same benches on the RTL of 1.0, without gates, at their own clocks
lp-units-on-1.0:
	@mkdir -p $(UNITS_DIR)/1.0
	@status=0; \
	( $(call unit_pass,$(UNITS_SIM) --top op_queue_tb -DOP_QUEUE_DEPTH=$(QUEUE_DEPTH) -f $(CHECKS_CASES)/op_queue.f,$(UNITS_DIR)/1.0/op_queue.log,lp-units-on-1.0: op queue); \
	  $(call unit_line,$(UNITS_DIR)/1.0/op_queue.log,op_queue_tb: QUEUE_DEPTH $(QUEUE_DEPTH),lp-units-on-1.0: op queue) ) || status=1; \
	( $(call unit_pass,$(UNITS_SIM) --top way_group_tb -f $(CHECKS_CASES)/way_group.f,$(UNITS_DIR)/1.0/way_group.log,lp-units-on-1.0: way group) ) || status=1; \
	( $(call unit_pass,$(UNITS_SIM) --top axi_regs_tb -f $(CHECKS_CASES)/axi_regs.f,$(UNITS_DIR)/1.0/axi_regs.log,lp-units-on-1.0: register unit) ) || status=1; \
	exit $$status
