# Release 2.4: release 2.3's flow and settings on 2.2's RTL with the order fix
# eco/order_spec.patch is the interface text of the fix, and eco/order_fix.patch with eco/order_drain_fix.patch
# its RTL. Every rule of 2.3 (flow/ar.mk) runs here with 2.4's names, so that make fix-TARGET is make
# ar-TARGET for the copy in build/fix and the flow variants fix and fix_final.
FIX_PATCHES  := eco/order_spec.patch eco/order_fix.patch eco/order_drain_fix.patch eco/order_beat_fix.patch
FIX_DIR      := $(BUILD)/fix
FIX_VARS      = AR_DIR=$(FIX_DIR) AR_EXTRA_PATCHES="$(FIX_PATCHES)" AR_CONFIG=signoff/$(TOP)_1g2_fix.toml \
	AR_RELEASE=2.4 AR_MANIFEST=runs/handoff_manifest_2.4.tsv AR_PICTURE=runs/fix_2.4.png \
	AR_CHECK_NAME=$(TOP)_1g2_fix AR_VARIANT=fix ARF_VARIANT=fix_final AR_FLOW_CONFIG=flow/config_fix.mk \
	AR_HANDOFF_EXTRA="$(FIX_HANDOFF_VARS)" AR_CHECK_EXTRA="$(FIX_CHECK_VARS)"

# The hand-off netlist keeps u_wg_hi as a module, and the hand-off UPF declares the clamp cell. The UPF
# check holds that pair to the layout, so the views come before the checks.
FIX_HANDOFF_VARS = HANDOFF_NETLIST_HIER=1 HANDOFF_UPF_IN=upf/$(TOP)_handoff.upf
FIX_CHECK_VARS   = CHECK_UPF_STRICT=1 CHECK_UPF=$(FIX_DIR)/handoff/$(TOP).upf CHECK_UPF_NETLIST=$(FIX_DIR)/handoff/$(TOP).v
FIX_TARGETS  := src src-check src-check-fault synth bench corners leakage place cts route routed layout final early signoff checks \
	handoff handoff-views handoff-equiv crossings hold-repair picture equiv check-manifest check-manifest-fault

.PHONY: fix signoff-2.4 $(addprefix fix-,$(FIX_TARGETS))

fix: fix-final

$(addprefix fix-,$(FIX_TARGETS)): fix-%:
	$(MAKE) --no-print-directory ar-$* $(FIX_VARS)

signoff-2.4:
	$(MAKE) --no-print-directory fix-signoff fix-handoff fix-checks
