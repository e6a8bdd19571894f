#!/usr/bin/env python3
"""Windows of the die that the sign-off DRC runs drew, by run, and their union.

Usage: drc_windows.py WIDTH_UM HEIGHT_UM NAME=FOLDER [NAME=FOLDER ...]

Each FOLDER is the drc folder of a sign-off run (window*.gds, window*.lyrdb). The die is split into
columns and lines of at most 10 um, evenly. A clip holds every shape near its window whole, so the window
is found from the median centre of the layers whose extent lies between half a window and two (the
nearest tap, written for the latch-up rule, and long straps are left out), and a run whose
clips do not fall on distinct windows stops the script. A window counts as checked only when its report
exists. Prints one line a run and the share of the die's windows that all runs together checked.
"""

import math
import statistics
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def windows(folder, pitch_x, pitch_y):
    drawn = {}
    for clip in sorted(Path(folder).glob("window*.gds")):
        layout = db.Layout()
        layout.read(str(clip))
        top = layout.top_cell()
        centres = []
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if not box.empty() and pitch_x / 2 <= box.width() <= 2 * pitch_x and \
                    pitch_y / 2 <= box.height() <= 2 * pitch_y:
                centres.append(box.center())
        if not centres:
            sys.exit(f"drc_windows: no compact layer in {clip}")
        place = (int(statistics.median(c.x for c in centres) // pitch_x),
                 int(statistics.median(c.y for c in centres) // pitch_y))
        if place in drawn:
            sys.exit(f"drc_windows: {clip} falls on window {place} twice in {folder}")
        drawn[place] = clip.with_suffix(".lyrdb").exists()
    return drawn


def main():
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, lines = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    total = columns * lines
    union = set()
    print("# Written by runs/drc_windows.py from the DRC folders of the runs below; do not edit.")
    print("run,windows_drawn,windows_checked,new_in_union,union_checked,union_share_pct")
    for entry in sys.argv[3:]:
        name, folder = entry.split("=", 1)
        drawn = windows(folder, width / columns, height / lines)
        if not drawn:
            sys.exit(f"drc_windows: no windows in {folder}")
        checked = {place for place, done in drawn.items() if done}
        new = checked - union
        union |= checked
        print(f"{name},{len(drawn)},{len(checked)},{len(new)},{len(union)},{100.0 * len(union) / total:.1f}")
    print(f"# {len(union)} of the die's {total} windows checked in all ({100.0 * len(union) / total:.1f}%)")


if __name__ == "__main__":
    main()
