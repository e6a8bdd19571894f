# DEF of a saved stage, with its regions and groups

read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
