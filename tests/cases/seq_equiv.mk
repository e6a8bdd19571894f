# Sequential comparison of release 2.2 with release 2.1 (tests/cases/seq_equiv/README.rst)

SEQ_DIR         := $(or $(LP_DIR),$(BUILD)/lp)/seq_equiv
SEQ_CASES       := tests/cases/seq_equiv
SEQ_PYTHON      := PYTHONDONTWRITEBYTECODE=1 python3
SEQ_GOLDEN_RTL   = $(ECO2_RTL)
SEQ_REVISED_RTL  = $(LP_RTL)
SEQ_RTL_NAMES    = $(notdir $(RTL_FILES))
SEQ_CHECKER_WALL ?= 1800
SEQ_PDR_SECONDS  ?= 1500
SEQ_COSIM_SEEDS  ?= 1 2 3 4 5 6 7 8
SEQ_COSIM_CYCLES ?= 2000000
SEQ_FAULT_CYCLES ?= 200000

.PHONY: lp-seq-equiv lp-seq-equiv-fault lp-cosim lp-cosim-fault seq-checker seq-checker-fault seq-proof \
	seq-proof-fault

# The make variables of the tools
seq_tools = test -n '$(EQUIV_SEQ_RUN)' -a -n '$(SIM_RUN_TOP)' || \
	{ echo "FAIL: tools/seq_equiv.mk defines no EQUIV_SEQ_RUN or SIM_RUN_TOP"; exit 1; }

# A fault is found only when the run ends with its own FAIL line, so a run that breaks off never counts.
seq_fault = if $(1) > $(2) 2>&1; then echo "$(3): the fault was not found, see $(2)"; exit 1; fi; \
	grep -q -E "$(4)" $(2) || { echo "$(3): the run broke off, see $(2)"; tail -n 5 $(2); exit 1; }; \
	grep -m 3 -E "$(4)" $(2); echo "$(3): the fault was found"

# Faulty copies of 2.2
# In the queue, entry (bank 0, row 0) takes the gate enable of row 1, and in the data staging word 5 of
# each group never opens its gate.
seq_copy = rm -rf $(1) && mkdir -p $(1) && cp $(SEQ_REVISED_RTL) $(1)/
seq_bad_queue = $(call seq_copy,$(1)) && \
	sed -i 's/(entry_write\[bank\]\[row\])/(entry_write[bank][(bank == 0 \&\& row == 0) ? 1 : row])/' \
	  $(1)/uoc_op_queue.sv && \
	grep -q 'row == 0) ? 1 : row' $(1)/uoc_op_queue.sv
seq_bad_stage = $(call seq_copy,$(1)) && \
	sed -i "/g_data_stage/,/assign data_wdata_q/ s/(fill_write)/(word == 5 ? 1'b0 : fill_write)/" \
	  $(1)/uoc_way_group.sv && \
	grep -q "word == 5 ? 1'b0" $(1)/uoc_way_group.sv

# Equivalence checker: 2.1's RTL against 2.2's netlist
# Both sides see the macros' write data only in the cycles in which they write. The netlist's registers
# that the gates moved into generate blocks take 2.1's names, which the checker pairs by.
SEQ_CHECKER_DIR := $(SEQ_DIR)/checker

seq_golden_masked = rm -rf $(1) && mkdir -p $(1) && cp $(SEQ_GOLDEN_RTL) $(1)/ && \
	$(SEQ_PYTHON) $(SEQ_CASES)/mask_write_data.py wrapper $(ECO2_DIR)/src/rtl/uoc_sram_64x256.sv \
	  $(1)/uoc_sram_64x256.sv
seq_candidate = $(SEQ_PYTHON) $(SEQ_CASES)/mask_write_data.py netlist $(1) $(2).masked.v && \
	$(SEQ_PYTHON) $(SEQ_CASES)/align_names.py $(2).masked.v $(2)
seq_checker_run = FLOW_HOME=$(FLOW_HOME) EQUIV_WALL=$(SEQ_CHECKER_WALL) $(EQUIV_SEQ_RUN) $(1) $(TOP) $(2) QUEUE_DEPTH=$(QUEUE_DEPTH) -- \
	$(addprefix $(SEQ_CHECKER_DIR)/golden/,$(SEQ_RTL_NAMES))

seq-checker: $(ECO2_DESIGN) $(LP_NETLIST)
	@$(seq_tools)
	@mkdir -p $(SEQ_CHECKER_DIR)
	@$(call seq_golden_masked,$(SEQ_CHECKER_DIR)/golden)
	@$(call seq_candidate,$(LP_NETLIST),$(SEQ_CHECKER_DIR)/candidate.v)
	@$(call check_pass,$(call seq_checker_run,$(SEQ_CHECKER_DIR)/run,$(SEQ_CHECKER_DIR)/candidate.v),$(SEQ_CHECKER_DIR)/run.log,seq-checker)
	@grep "^checker:" $(SEQ_CHECKER_DIR)/run.log

# The same job on 2.2's netlist with the gate of queue entry (bank 0, row 0) enabled by row 1's enable net
seq-checker-fault: $(ECO2_DESIGN) $(LP_NETLIST)
	@$(seq_tools)
	@mkdir -p $(SEQ_CHECKER_DIR)/bad
	@$(call seq_golden_masked,$(SEQ_CHECKER_DIR)/golden)
	@net=$$(sed -n '/u_queue\.g_bank\[0\]\.g_row\[1\]\.u_gate\.u_icg /,/);/ s/.*\.ENA(\([^)]*\)).*/\1/p' $(LP_NETLIST)); \
	test -n "$$net" || { echo "seq-checker-fault: no enable of the gate of row 1 in $(LP_NETLIST)"; exit 1; }; \
	sed '/u_queue\.g_bank\[0\]\.g_row\[0\]\.u_gate\.u_icg /,/);/ s/\.ENA([^)]*)/.ENA('"$$net"')/' $(LP_NETLIST) \
	  > $(SEQ_CHECKER_DIR)/bad/netlist.v; \
	! cmp -s $(LP_NETLIST) $(SEQ_CHECKER_DIR)/bad/netlist.v || { echo "seq-checker-fault: the edit changed nothing"; exit 1; }
	@$(call seq_candidate,$(SEQ_CHECKER_DIR)/bad/netlist.v,$(SEQ_CHECKER_DIR)/bad/candidate.v)
	@$(call seq_fault,$(call seq_checker_run,$(SEQ_CHECKER_DIR)/bad/run,$(SEQ_CHECKER_DIR)/bad/candidate.v),$(SEQ_CHECKER_DIR)/bad/run.log,seq-checker with a queue gate on the wrong row,^FAIL: the checker found the designs different)
	@grep "^checker: difference" $(SEQ_CHECKER_DIR)/bad/run.log

# Yosys and ABC: 2.1's RTL against 2.2's RTL
SEQ_PROOF_DIR := $(SEQ_DIR)/proof

seq_proof_run = SEQ_THREADS=$(TOOL_THREADS) SEQ_PDR_SECONDS=$(SEQ_PDR_SECONDS) $(SEQ_CASES)/prove.sh $(1) \
	$(QUEUE_DEPTH) "$(SEQ_GOLDEN_RTL)" "$(2)"

seq-proof: $(ECO2_DESIGN) $(LP_DESIGN)
	@mkdir -p $(SEQ_PROOF_DIR)
	@$(call check_pass,$(call seq_proof_run,$(SEQ_PROOF_DIR)/run,$(SEQ_REVISED_RTL)),$(SEQ_PROOF_DIR)/run.log,seq-proof)
	@grep -E "clock gates|i/o =|^Invariant" $(SEQ_PROOF_DIR)/run.log

seq-proof-fault: $(ECO2_DESIGN) $(LP_DESIGN)
	@mkdir -p $(SEQ_PROOF_DIR)
	@$(call seq_bad_queue,$(SEQ_PROOF_DIR)/bad_queue)
	@$(call seq_fault,$(call seq_proof_run,$(SEQ_PROOF_DIR)/bad_run,$(addprefix $(SEQ_PROOF_DIR)/bad_queue/,$(SEQ_RTL_NAMES))),$(SEQ_PROOF_DIR)/bad_run.log,seq-proof with a queue gate on the wrong row,^FAIL: the designs differ)

lp-seq-equiv: seq-checker seq-proof

lp-seq-equiv-fault: seq-checker-fault seq-proof-fault

# Co-simulation of both RTLs, with 2.1's modules renamed
SEQ_COSIM_DIR := $(SEQ_DIR)/cosim

seq_cosim_run = $(SIM_RUN_TOP) seq_cosim_tb $(CHECK_MODELS) $(SEQ_COSIM_DIR)/golden.sv $(1) \
	$(SEQ_CASES)/cosim_tb.sv +seed=$(2) +cycles=$(3)

$(SEQ_COSIM_DIR)/golden.sv: $(ECO2_DESIGN) $(SEQ_CASES)/prefix_modules.py
	@mkdir -p $(@D)
	$(SEQ_PYTHON) $(SEQ_CASES)/prefix_modules.py golden_ $@ $(SEQ_GOLDEN_RTL)

lp-cosim: $(SEQ_COSIM_DIR)/golden.sv $(LP_DESIGN)
	@$(seq_tools)
	@$(MAKE) --no-print-directory $(CHECKS_DIR)/cells.v
	@for seed in $(SEQ_COSIM_SEEDS); do \
	  $(call check_pass,$(call seq_cosim_run,$(SEQ_REVISED_RTL),$$seed,$(SEQ_COSIM_CYCLES)),$(SEQ_COSIM_DIR)/seed_$$seed.log,lp-cosim seed $$seed); \
	done
	@cat $(foreach seed,$(SEQ_COSIM_SEEDS),$(SEQ_COSIM_DIR)/seed_$(seed).log) | grep "^cosim:" > $(SEQ_COSIM_DIR)/summary.txt
	@awk '/^PASS seed/ { seeds++; cycles += $$(NF - 1) } \
	  END { printf "lp-cosim: %d seeds, %d cycles, every output equal in every cycle\n", seeds, cycles }' \
	  $(foreach seed,$(SEQ_COSIM_SEEDS),$(SEQ_COSIM_DIR)/seed_$(seed).log)

# The same run on 2.2 with a queue gate on the wrong row, and with a staging gate stuck closed
lp-cosim-fault: $(SEQ_COSIM_DIR)/golden.sv $(LP_DESIGN)
	@$(seq_tools)
	@$(MAKE) --no-print-directory $(CHECKS_DIR)/cells.v
	@$(call seq_bad_queue,$(SEQ_COSIM_DIR)/bad_queue)
	@$(call seq_bad_stage,$(SEQ_COSIM_DIR)/bad_stage)
	@$(call seq_fault,$(call seq_cosim_run,$(addprefix $(SEQ_COSIM_DIR)/bad_queue/,$(SEQ_RTL_NAMES)),1,$(SEQ_FAULT_CYCLES)),$(SEQ_COSIM_DIR)/bad_queue.log,lp-cosim with a queue gate on the wrong row,FAIL seed 1: outputs differ)
	@$(call seq_fault,$(call seq_cosim_run,$(addprefix $(SEQ_COSIM_DIR)/bad_stage/,$(SEQ_RTL_NAMES)),1,$(SEQ_FAULT_CYCLES)),$(SEQ_COSIM_DIR)/bad_stage.log,lp-cosim with a staging gate stuck closed,FAIL seed 1: outputs differ)
