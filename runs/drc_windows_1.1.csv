# Written by runs/drc_windows.py from the DRC folders of the runs below; do not edit.
run,windows_drawn,windows_checked,new_in_union,union_checked,union_share_pct
release_1.1,141,141,141,141,20.0
seed1,141,141,75,216,30.7
seed2,141,141,47,263,37.4
# 263 of the die's 704 windows checked in all (37.4%)
