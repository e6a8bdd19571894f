# Slack of the paths through the cells of ECO 2, on a routed database with its sign-off parasitics

# FLOW_DB is the database, FLOW_MODE_SDC the mode's constraints, FLOW_SPEF the parasitics of one corner and
# CORNER_LIBS that corner's libraries. One corner is loaded at a time, as sign-off times them.
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# Registers of the fix and the quota select
foreach {label delay} {setup max hold min} {
  puts "== $label"
  foreach endpoint {eco2_lo_at_quota_reg/D eco2_iso_d_reg/D} {
    set path [find_timing_paths -to [get_pins $endpoint] -path_delay $delay]
    puts [format "%-28s %8.1f ps  from %s" $endpoint [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }
  set path [find_timing_paths -through [get_pins eco2_at_quota_*/Y] -path_delay $delay]
  puts [format "%-28s %8.1f ps  from %s to %s" "through eco2_at_quota_*" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
