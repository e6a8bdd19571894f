# Written by runs/drc_windows.py from the DRC folders of the runs below; do not edit.
run,windows_drawn,windows_checked,new_in_union,union_checked,union_share_pct
release_2.1,141,141,141,141,20.0
seed_1,141,141,80,221,31.4
seed_2,141,141,50,271,38.5
# 271 of the die's 704 windows checked in all (38.5%)
