# Written by runs/drc_windows.py from the DRC folders of the runs below; do not edit.
run,windows_drawn,windows_checked,new_in_union,union_checked,union_share_pct
release_2.2,141,141,141,141,20.0
seed_1,141,141,70,211,30.0
seed_2,141,141,43,254,36.1
seed_3,141,141,25,279,39.6
seed_4,141,141,25,304,43.2
# 304 of the die's 704 windows checked in all (43.2%)
