# Layout settings of release 2.4: those of release 2.3, with the buffers at the clamps free to be sized,
# the switched domain's cells named under u_wg_hi and the spares' sizes taken from the data logic

include $(dir $(lastword $(MAKEFILE_LIST)))config_ar.mk

# Buffers in u_clamp (domain_cells.tcl)
export CLAMP_BUFFERS_FREE = 1

# Cells and nets on VDD_SW under u_wg_hi (domain_names.tcl, from spares.tcl)
export DOMAIN_NAMES = 1

# Spare sizes from cells that drive no clock net (spares.tcl)
export SPARE_DATA_SIZES = 1

# A spare clock buffer more than 20 um from its tap gets a feed buffer at the tap (spares.tcl)
export SPARE_CLOCK_STUB = 20
