# Checks of the layout that sign-off does not make

CHECKS_DIR     := $(BUILD)/checks
CHECKS_CASES   := tests/cases
CHECKS_RESULTS  = $(or $(FLOW_RESULTS),$(BUILD)/flow/results/asap7/$(TOP)/base)
CHECKS_PYTHON  ?= PYTHONDONTWRITEBYTECODE=1 python3

# The latest layout database, unless CHECK_DB names one
CHECK_DB     ?= $(firstword $(wildcard $(addprefix $(CHECKS_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
CHECK_LAYOUT := $(CHECKS_DIR)/$(or $(basename $(notdir $(CHECK_DB))),no_layout)
CHECK_SPEF   ?= $(wildcard $(basename $(CHECK_DB)).spef)

CHECK_LIB_DIR   = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
CHECK_VTS      := RVT LVT SLVT
CHECK_TT_LIBS   = $(foreach vt,$(CHECK_VTS),$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_TT_nldm_211120.lib.gz \
	OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	SEQ_$(vt)_TT_nldm_220123.lib))
CHECK_SS_LIBS   = $(foreach vt,$(CHECK_VTS),$(addprefix $(CHECK_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib)) $(CHECK_LIB_DIR)/fakeram7_64x256.lib

CHECK_NETLIST := $(CHECK_LAYOUT)/netlist.v
CHECK_DEF     := $(CHECK_LAYOUT)/layout.def
CHECK_MEMBERS := $(CHECK_LAYOUT)/domain_cells.txt
CHECK_MODELS  := $(CHECKS_DIR)/cells.v $(CHECKS_CASES)/clock_gate_models.v sim/fakeram7_64x256.sv
CHECK_SIM      = $(SIM_RUN) $(SIM_GATE_OPTS) -I $(CHECKS_CASES)
CHECK_RTL      = $(shell $(CHECKS_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

CHECKS := check-scan check-reset check-power-down check-clamps check-upf check-targets check-routed

.PHONY: checks checks-faults check-layout $(CHECKS) $(addsuffix -fault,$(CHECKS))

checks: $(CHECKS)

# Each check has a run on a bad input, which passes only when the check fails on it.
checks-faults: $(addsuffix -fault,$(CHECKS))

# A run passes with exit status 0 and a PASS line. A fault is found when the run fails with a FAIL line of
# its own, so that a run that cannot start never counts as a found fault.
check_pass = status=0; $(1) > $(2) 2>&1 || status=$$?; \
	grep -E "^(PASS|FAIL)|FAIL |^ERROR" $(2) | head -n 20; \
	test $$status -eq 0 && grep -q "^PASS" $(2) || { echo "$(3): failed, see $(2)"; exit 1; }
check_fault = if $(1) > $(2) 2>&1; then echo "$(3): the fault was not found, see $(2)"; exit 1; fi; \
	grep -q "FAIL" $(2) || { echo "$(3): the run broke off, see $(2)"; tail -n 5 $(2); exit 1; }; \
	grep -m 3 "FAIL" $(2); echo "$(3): the fault was found"

# Layout netlist, DEF and switched cells
# The database is compared by hand rather than named as a prerequisite, because the Makefile's rule for
# 6_final.odb would otherwise start synthesis and the flow. It is known by its date, which only the flow
# sets, and the export script by its content.
check-layout:
	@test -n "$(CHECK_DB)" || { echo "checks: no layout database in $(CHECKS_RESULTS)"; exit 1; }
	@mkdir -p $(CHECK_LAYOUT)
	@source="$(abspath $(CHECK_DB)) $$(stat -c %Y $(CHECK_DB)) $$(sha256sum < $(CHECKS_CASES)/export_layout.tcl)"; \
	if [ ! -f $(CHECK_MEMBERS) ] || [ "$$(cat $(CHECK_LAYOUT)/source 2>/dev/null)" != "$$source" ]; then \
	  echo "checks: netlist and DEF of $(CHECK_DB)"; rm -f $(CHECK_LAYOUT)/source; \
	  LAYOUT_DB=$(abspath $(CHECK_DB)) LAYOUT_OUT=$(abspath $(CHECK_LAYOUT)) $(PNR_EXE) -exit -no_init \
	    $(CHECKS_CASES)/export_layout.tcl > $(CHECK_LAYOUT)/export.log 2>&1 || { tail -n 20 $(CHECK_LAYOUT)/export.log; exit 1; }; \
	  echo "$$source" > $(CHECK_LAYOUT)/source; \
	fi

$(CHECKS_DIR)/cells.v:
	@mkdir -p $(@D)
	$(SIM_CELL_MODELS) $(addprefix --lib ,$(CHECK_TT_LIBS)) -o $@ > $(CHECKS_DIR)/cells.log 2>&1 || { tail -n 5 $(CHECKS_DIR)/cells.log; exit 1; }

# Faulty copies of the netlist or DEF
bad_layout = mkdir -p $(CHECK_LAYOUT)/bad && \
	$(CHECKS_PYTHON) $(CHECKS_CASES)/make_bad_layout.py $(1) $(CHECK_NETLIST) $(2) $(CHECK_LAYOUT)/bad/$(3)

# Scan shift through all chains, with lengths and inversions traced in the netlist it runs
scan_run = mkdir -p $(2) && \
	$(CHECKS_PYTHON) $(CHECKS_CASES)/scan_chains.py $(1) $(2)/scan_chains.svh > $(2)/chains.txt && \
	$(CHECK_SIM) -I $(2) --top scan_shift_tb $(CHECK_MODELS) $(1) $(CHECKS_CASES)/scan_shift_tb.sv

check-scan: check-layout $(CHECKS_DIR)/cells.v
	@$(call check_pass,$(call scan_run,$(CHECK_NETLIST),$(CHECK_LAYOUT)/scan),$(CHECK_LAYOUT)/scan.log,check-scan)

# The same run on a flop whose scan enable is tied low, and on clamps that ignore test_mode
check-scan-fault: check-layout $(CHECKS_DIR)/cells.v
	@$(call bad_layout,scan-enable,$(CHECK_NETLIST),scan_enable.v)
	@$(call bad_layout,clamp-test,$(CHECK_NETLIST),clamp_test.v)
	@$(call check_fault,$(call scan_run,$(CHECK_LAYOUT)/bad/scan_enable.v,$(CHECK_LAYOUT)/bad/scan_enable),$(CHECK_LAYOUT)/bad/scan_enable.log,check-scan with scan enable tied low)
	@$(call check_fault,$(call scan_run,$(CHECK_LAYOUT)/bad/clamp_test.v,$(CHECK_LAYOUT)/bad/clamp_test),$(CHECK_LAYOUT)/bad/clamp_test.log,check-scan with clamps that ignore test_mode)

# Four-state reset, on the RTL and on the layout netlist
check-reset: check-layout $(CHECKS_DIR)/cells.v
	@mkdir -p $(CHECK_LAYOUT)
	@$(call check_pass,$(CHECK_SIM) --top reset_tb $(CHECK_MODELS) $(CHECK_RTL) $(CHECKS_CASES)/reset_tb.sv,$(CHECKS_DIR)/reset_rtl.log,check-reset on the RTL)
	@$(call check_pass,$(CHECK_SIM) --top reset_tb $(CHECK_MODELS) $(CHECK_NETLIST) $(CHECKS_CASES)/reset_tb.sv,$(CHECK_LAYOUT)/reset.log,check-reset on the netlist)

check-reset-fault: check-layout $(CHECKS_DIR)/cells.v
	@$(call bad_layout,float-output,$(CHECK_NETLIST),float_output.v)
	@$(call check_fault,$(CHECK_SIM) --top reset_tb $(CHECK_MODELS) $(CHECK_LAYOUT)/bad/float_output.v $(CHECKS_CASES)/reset_tb.sv,$(CHECK_LAYOUT)/bad/reset.log,check-reset with the dc_done register left open)

# Power-down with the switched domain unknown, and a run that keeps the valid bits of ways 4-7
power_run = mkdir -p $(CHECK_LAYOUT)/power && \
	$(CHECKS_PYTHON) $(CHECKS_CASES)/domain_forces.py $(CHECK_NETLIST) $(CHECK_MEMBERS) $(CHECK_LAYOUT)/power/domain_forces.svh && \
	$(CHECK_SIM) -I $(CHECK_LAYOUT)/power $(1) --top power_down_tb $(CHECK_MODELS) $(CHECK_NETLIST) $(CHECKS_CASES)/power_down_tb.sv

check-power-down: check-layout $(CHECKS_DIR)/cells.v
	@$(call check_pass,$(call power_run,),$(CHECK_LAYOUT)/power_down.log,check-power-down)

check-power-down-fault: check-layout $(CHECKS_DIR)/cells.v
	@mkdir -p $(CHECK_LAYOUT)/bad
	@$(call check_fault,$(call power_run,-DSKIP_UPPER_CLEAR),$(CHECK_LAYOUT)/bad/power_down.log,check-power-down without the clear of ways 4-7)

# Clamps on every net that leaves the switched domain
check-clamps: check-layout
	@$(call check_pass,$(CHECKS_PYTHON) $(CHECKS_CASES)/clamp_check.py --netlist $(CHECK_NETLIST) --domain-cells $(CHECK_MEMBERS) --def $(CHECK_DEF),$(CHECK_LAYOUT)/clamps.log,check-clamps)

check-clamps-fault: check-layout
	@$(call bad_layout,bypass-clamp,$(CHECK_NETLIST),bypass_clamp.v)
	@$(call bad_layout,bypass-clamp,$(CHECK_DEF),bypass_clamp.def)
	@$(call check_fault,$(CHECKS_PYTHON) $(CHECKS_CASES)/clamp_check.py --netlist $(CHECK_LAYOUT)/bad/bypass_clamp.v --domain-cells $(CHECK_MEMBERS),$(CHECK_LAYOUT)/bad/clamps_netlist.log,check-clamps on a netlist with a clamp bypassed)
	@$(call check_fault,$(CHECKS_PYTHON) $(CHECKS_CASES)/clamp_check.py --def $(CHECK_LAYOUT)/bad/bypass_clamp.def,$(CHECK_LAYOUT)/bad/clamps_def.log,check-clamps on a DEF with a clamp bypassed)

# Power intent against the layout: PD_SW's cells, the isolation signal, the clamps and the supplies
# With CHECK_UPF_STRICT=1 the check reads CHECK_UPF_NETLIST, the hand-off netlist, and takes each cell's domain
# from the UPF's elements over its hierarchy and each clamp by its define_isolation_cell and Liberty function.
CHECK_UPF         ?= upf/$(TOP).upf
CHECK_UPF_NETLIST ?= $(CHECK_NETLIST)
CHECK_UPF_STRICT  ?=
upf_command = $(CHECKS_PYTHON) $(CHECKS_CASES)/check_upf.py --upf $(1) --netlist $(3) --def $(2) \
	--domain-cells $(CHECK_MEMBERS) --rtl rtl/$(TOP).sv$(if $(filter 1,$(4)), --strict --liberty $(CHECK_TT_LIBS))
upf_run = $(call upf_command,$(1),$(2),$(CHECK_UPF_NETLIST),$(CHECK_UPF_STRICT))
# A bad input counts as found only when the item it breaks fails.
upf_fault = $(call check_fault,$(call upf_run,$(1),$(2)),$(3),$(4)); \
	grep -q "^FAIL $(5)\." $(3) || { echo "$(4): item $(5) did not fail, see $(3)"; exit 1; }
upf_strict_fault = $(call check_fault,$(call upf_command,$(1),$(CHECK_DEF),$(2),1),$(3),$(4)); \
	for item in $(5); do grep -q "^FAIL $$item\." $(3) || { echo "$(4): item $$item did not fail, see $(3)"; exit 1; }; done

check-upf: check-layout
	@$(call check_pass,$(call upf_run,$(CHECK_UPF),$(CHECK_DEF)),$(CHECK_LAYOUT)/upf.log,check-upf)

# The isolation signal iso_q, PD_SW without the tag macro's wrapper, and a clamp placed in the region
check-upf-fault: check-layout
	@$(call bad_layout,isolation-signal,$(CHECK_UPF),isolation_signal.upf)
	@$(call bad_layout,element-out,$(CHECK_UPF),element_out.upf)
	@$(call bad_layout,clamp-in-region,$(CHECK_DEF),clamp_in_region.def)
	@$(call upf_fault,$(CHECK_LAYOUT)/bad/isolation_signal.upf,$(CHECK_DEF),$(CHECK_LAYOUT)/bad/upf_signal.log,check-upf with iso_q as the isolation signal,b)
	@$(call upf_fault,$(CHECK_LAYOUT)/bad/element_out.upf,$(CHECK_DEF),$(CHECK_LAYOUT)/bad/upf_element.log,check-upf with an element left out of PD_SW,a)
	@$(call upf_fault,$(CHECK_UPF),$(CHECK_LAYOUT)/bad/clamp_in_region.def,$(CHECK_LAYOUT)/bad/upf_clamp.log,check-upf with a clamp in the region,c)

# The strict check on the flat pair of 2.3 and earlier: the flat netlist has no instance for PD_SW, so its
# switched cells stand in PD_AON, and the UPF does not declare the clamp cell. When the strict variables name
# a hierarchical netlist and another UPF, each mend is also taken away on its own.
CHECK_UPF_FLAT ?= upf/$(TOP).upf

.PHONY: check-upf-handoff-fault
checks-faults: $(if $(filter 1,$(CHECK_UPF_STRICT)),check-upf-handoff-fault)

check-upf-handoff-fault: check-layout
	@mkdir -p $(CHECK_LAYOUT)/bad
	@$(call upf_strict_fault,$(CHECK_UPF_FLAT),$(CHECK_NETLIST),$(CHECK_LAYOUT)/bad/upf_flat.log,check-upf-handoff-fault on the flat netlist and $(CHECK_UPF_FLAT),a c)
	@if [ "$(CHECK_UPF_NETLIST)" != "$(CHECK_NETLIST)" ]; then \
	  $(call upf_strict_fault,$(CHECK_UPF_FLAT),$(CHECK_UPF_NETLIST),$(CHECK_LAYOUT)/bad/upf_undeclared.log,check-upf-handoff-fault on the hierarchical netlist and $(CHECK_UPF_FLAT),c); \
	fi
	@if [ "$(CHECK_UPF)" != "$(CHECK_UPF_FLAT)" ]; then \
	  $(call upf_strict_fault,$(CHECK_UPF),$(CHECK_NETLIST),$(CHECK_LAYOUT)/bad/upf_no_instance.log,check-upf-handoff-fault on the flat netlist and $(CHECK_UPF),a); \
	fi

# Targets that sign-off does not measure
# Cell count and SLVT share come from the synthesis summary, utilization and outline from the floorplan
# check of the placed design, and the bumps, latency and skew from the layout database.
CHECK_BUMPS ?= $(CHECKS_RESULTS)/power_sources.toml
CHECK_TARGET_SDC ?= constraints/func.sdc
targets_run = TARGET_DB=$(abspath $(CHECK_DB)) TARGET_SDC=$(CHECK_TARGET_SDC) TARGET_LIBS="$(CHECK_SS_LIBS)" \
	TARGET_BUMPS=$(1) TARGET_SPEF=$(CHECK_SPEF) $(PNR_EXE) -exit -no_init $(CHECKS_CASES)/check_targets.tcl

CHECK_PLACED_DEF ?= $(PLACED_DEF)

check-targets: check-layout $(CHECK_PLACED_DEF)
	@test -f $(CHECK_BUMPS) || { echo "check-targets: no bump list $(CHECK_BUMPS)"; exit 1; }
	@test -f $(SYNTH_NETLIST) || { echo "check-targets: no synthesized netlist $(SYNTH_NETLIST)"; exit 1; }
	@tclsh checks/synth_summary.tcl $(SYNTH_NETLIST) $(TOP) $(MAX_CELLS) $(MAX_SLVT_PCT) > $(CHECKS_DIR)/synth_summary.log 2>&1; \
	  status=$$?; sed 's/^/synthesis: /' $(CHECKS_DIR)/synth_summary.log; test $$status -eq 0
	@# The layout netlist is held to the SLVT share alone, so its cell bound is left open.
	@tclsh checks/synth_summary.tcl $(CHECK_NETLIST) $(TOP) 1000000000 $(MAX_SLVT_PCT) > $(CHECK_LAYOUT)/slvt.log 2>&1; \
	  status=$$?; grep -E "^cells |SLVT|FAIL" $(CHECK_LAYOUT)/slvt.log | sed 's/^/layout: /'; test $$status -eq 0
	@CHECK_DEF=$(CHECK_PLACED_DEF) $(FLOW_CHECK) > $(CHECKS_DIR)/floorplan.log 2>&1; \
	  grep -E "^(PASS|FAIL) (utilization|die ratio)" $(CHECKS_DIR)/floorplan.log; \
	  test $$(grep -cE "^PASS (utilization|die ratio)" $(CHECKS_DIR)/floorplan.log) -eq 2
	@$(call check_pass,$(call targets_run,$(CHECK_BUMPS)),$(CHECK_LAYOUT)/targets.log,check-targets)
	@sed -n '/^clock /,/information/p' $(CHECK_LAYOUT)/targets.log

# A bump list whose VDD_SW sites are moved 200 um north, off the region, and a layout netlist whose cells
# are all taken as SLVT, over the 35% share
check-targets-fault: check-layout
	@test -f $(CHECK_BUMPS) || { echo "check-targets-fault: no bump list $(CHECK_BUMPS)"; exit 1; }
	@mkdir -p $(CHECK_LAYOUT)/bad
	@awk '$$1 == "#" && $$2 == "VDD_SW" { $$4 = $$4 + 200 } { print }' $(CHECK_BUMPS) > $(CHECK_LAYOUT)/bad/power_sources.toml
	@$(call check_fault,$(call targets_run,$(CHECK_LAYOUT)/bad/power_sources.toml),$(CHECK_LAYOUT)/bad/targets.log,check-targets with the VDD_SW bumps off the region)
	@sed 's/_ASAP7_75t_[RL] /_ASAP7_75t_SL /' $(CHECK_NETLIST) > $(CHECK_LAYOUT)/bad/all_slvt.v
	@$(call check_fault,tclsh checks/synth_summary.tcl $(CHECK_LAYOUT)/bad/all_slvt.v $(TOP) 1000000000 $(MAX_SLVT_PCT),$(CHECK_LAYOUT)/bad/slvt.log,check-targets with every cell taken as SLVT)

# Routed flow gates
CHECK_FLOW_LOGS  := $(BUILD)/flow/logs/asap7/$(TOP)/base
CHECK_ROUTE_JSON ?= $(CHECK_FLOW_LOGS)/5_2_route.json
# Misses that the pending list names stand open, under the sign-off configuration's name
CHECK_PENDING    ?= tb/pending
CHECK_NAME       ?= $(TOP)

check-routed:
	$(call check_pass,$(CHECKS_PYTHON) $(CHECKS_CASES)/check_routed.py $(CHECK_ROUTE_JSON) \
	  $(CHECK_FLOW_LOGS)/6_report.json $(CHECK_PENDING) $(CHECK_NAME),$(CHECKS_DIR)/routed.log,check-routed)

# A routed run with one router violation left
check-routed-fault:
	@mkdir -p $(CHECKS_DIR)
	$(CHECKS_PYTHON) -c "import json,sys; d=json.load(open(sys.argv[1])); d['detailedroute__route__drc_errors']=1; \
	  json.dump(d, open(sys.argv[2], 'w'))" $(CHECK_ROUTE_JSON) $(CHECKS_DIR)/route_one_violation.json
	$(call check_fault,$(CHECKS_PYTHON) $(CHECKS_CASES)/check_routed.py $(CHECKS_DIR)/route_one_violation.json \
	  $(CHECK_FLOW_LOGS)/6_report.json $(CHECK_PENDING) $(CHECK_NAME),$(CHECKS_DIR)/routed_fault.log,check-routed-fault)
