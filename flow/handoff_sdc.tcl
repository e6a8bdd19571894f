# One mode's constraints on the routed block, written out flat

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the mean clock arrival, so they are taken with the tree and its parasitics.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 3 $::env(HANDOFF_SDC)
