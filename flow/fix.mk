# Release 2.4: release 2.3's flow and settings on 2.2's RTL with the order fix
# eco/order_spec.patch is the interface text of the fix and eco/order_fix.patch its RTL. Every rule of 2.3
# (flow/ar.mk) runs here with 2.4's names, so that make fix-TARGET is make ar-TARGET for the copy in
# build/fix and the flow variants fix and fix_final.
FIX_PATCHES  := eco/order_spec.patch eco/order_fix.patch
FIX_DIR      := $(BUILD)/fix
FIX_VARS      = AR_DIR=$(FIX_DIR) AR_EXTRA_PATCHES="$(FIX_PATCHES)" AR_CONFIG=signoff/$(TOP)_1g2_fix.toml \
	AR_RELEASE=2.4 AR_MANIFEST=runs/handoff_manifest_2.4.tsv AR_PICTURE=runs/fix_2.4.png \
	AR_CHECK_NAME=$(TOP)_1g2_fix AR_VARIANT=fix ARF_VARIANT=fix_final \
	AR_HANDOFF_EXTRA="$(FIX_HANDOFF_VARS)" AR_CHECK_EXTRA="$(FIX_CHECK_VARS)"
FIX_HANDOFF_VARS ?=
FIX_CHECK_VARS   ?=
FIX_TARGETS  := src src-check src-check-fault synth bench corners leakage place cts route routed layout final early signoff checks \
	handoff handoff-views crossings hold-repair picture equiv check-manifest check-manifest-fault

.PHONY: fix signoff-2.4 $(addprefix fix-,$(FIX_TARGETS))

fix: fix-final

$(addprefix fix-,$(FIX_TARGETS)): fix-%:
	$(MAKE) --no-print-directory ar-$* $(FIX_VARS)

signoff-2.4:
	$(MAKE) --no-print-directory fix-signoff fix-checks fix-handoff
