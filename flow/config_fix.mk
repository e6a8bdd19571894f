# Layout settings of release 2.4: those of release 2.3, with the buffers at the clamps free to be sized and
# the switched domain's cells named under u_wg_hi

include $(dir $(lastword $(MAKEFILE_LIST)))config_ar.mk

# Buffers in u_clamp (domain_cells.tcl)
export CLAMP_BUFFERS_FREE = 1

# Cells and nets on VDD_SW under u_wg_hi (domain_names.tcl, from spares.tcl)
export DOMAIN_NAMES = 1
