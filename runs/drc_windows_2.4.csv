# Written by runs/drc_windows.py from the DRC folders of the runs below; do not edit.
run,windows_drawn,windows_checked,new_in_union,union_checked,union_share_pct
working_98e496f,141,141,141,141,20.0
seed_1,141,141,68,209,29.7
seed_2,141,141,39,248,35.2
seed_3,141,141,32,280,39.8
# 280 of the die's 704 windows checked in all (39.8%)
