# Tool commands of the sequential comparison of two releases (tests/cases/seq_equiv.mk)

# The checker's job for two designs, and simulation with a named top
EQUIV_SEQ_RUN = EQUIV="$(EQUIV)" EQUIV_REF="$(EQUIV_REF)" EQUIV_THREADS=$(TOOL_THREADS) EQUIV_VT="$(SYNTH_VT)" \
                $(TOOLS_DIR)/equiv/seq_run.sh
SIM_RUN_TOP   = $(SIM_RUN) --top
