# Written by runs/drc_windows.py from the DRC folders of the runs below; do not edit.
run,windows_drawn,windows_checked,new_in_union,union_checked,union_share_pct
release_2.0,141,141,141,141,20.0
seed1,141,141,78,219,31.1
seed2,141,141,50,269,38.2
seed3,141,141,32,301,42.8
seed4,141,141,26,327,46.4
# 327 of the die's 704 windows checked in all (46.4%)
