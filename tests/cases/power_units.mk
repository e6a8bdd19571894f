# Power by group and by unit from a sign-off run's per-instance power

POWER_DIR       ?= $(BUILD)/signoff/$(TOP)_1g2_lp
POWER_NETLIST   ?= $(BUILD)/lp/final/$(TOP).v
POWER_CONFIG    ?= signoff/$(notdir $(POWER_DIR)).toml
POWER_UNITS_DIR ?= $(BUILD)/power_units
POWER_OUT       ?= $(POWER_UNITS_DIR)/$(notdir $(POWER_DIR)).txt
POWER_PYTHON    ?= PYTHONDONTWRITEBYTECODE=1 python3

power_units = $(POWER_PYTHON) flow/report_power_units.py --instances $(1) --report $(POWER_DIR)/report.json \
	--netlist $(POWER_NETLIST) --config $(POWER_CONFIG)

.PHONY: power-units power-units-fault

power-units:
	@mkdir -p $(dir $(POWER_OUT))
	@$(call power_units,$(POWER_DIR)/power/instances.tsv) > $(POWER_OUT) 2>&1 || \
	  { grep "^ERROR" $(POWER_OUT) || tail -n 5 $(POWER_OUT); echo "power-units: failed, see $(POWER_OUT)"; exit 1; }
	@tail -n 1 $(POWER_OUT)
	@echo "power-units: written to $(POWER_OUT)"

# Two copies of the instance table, one with a macro's row cut short and one with an instance that the
# netlist does not hold. Each must stop the report with an ERROR line that names the row.
POWER_FAULT_DIR := $(POWER_UNITS_DIR)/fault

power_fault = if $(call power_units,$(1)) > $(2) 2>&1; then \
	  echo "power-units-fault: $(3) was accepted, see $(2)"; exit 1; fi; \
	grep -q "$(4)" $(2) || { echo "power-units-fault: $(3) gave no ERROR line of its own, see $(2)"; tail -n 5 $(2); exit 1; }; \
	grep -m 1 "$(4)" $(2); echo "power-units-fault: $(3) was found"

power-units-fault:
	@mkdir -p $(POWER_FAULT_DIR)
	@awk -F '\t' '!cut && $$2 ~ /^fakeram/ { sub(/\t[^\t]*$$/, ""); cut = NR; print NR > "$(POWER_FAULT_DIR)/short.line" } { print }' \
	  $(POWER_DIR)/power/instances.tsv > $(POWER_FAULT_DIR)/short.tsv
	@test -s $(POWER_FAULT_DIR)/short.line || { echo "power-units-fault: no macro row in $(POWER_DIR)/power/instances.tsv"; exit 1; }
	@line=$$(cat $(POWER_FAULT_DIR)/short.line); \
	$(call power_fault,$(POWER_FAULT_DIR)/short.tsv,$(POWER_FAULT_DIR)/short.txt,a row cut short,^ERROR: .*short.tsv line $$line: 5 fields)
	@awk -F '\t' -v OFS='\t' '!renamed && $$2 ~ /^SDF/ { $$1 = $$1 "_renamed"; renamed = 1 } { print }' \
	  $(POWER_DIR)/power/instances.tsv > $(POWER_FAULT_DIR)/renamed.tsv
	@$(call power_fault,$(POWER_FAULT_DIR)/renamed.tsv,$(POWER_FAULT_DIR)/renamed.txt,a renamed register,^ERROR: instance .*_renamed .* is not in the netlist)
