#!/usr/bin/env python3
"""Hold buffers by class and stage, from the tables of report_hold_repair.tcl."""

import csv
import statistics
import sys
from pathlib import Path


def table(path):
    if not path.is_file():
        sys.exit(f"hold_repair: no {path}")
    with path.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def main():
    folder = Path(sys.argv[1])
    tree = {row["buffer"] for row in table(folder / "tree.buffers.tsv")}
    final = table(folder / "final.buffers.tsv")
    chains = table(folder / "final.chains.tsv")

    # Buffers by class and stage
    groups = {}
    for row in final:
        stage = "tree" if row["buffer"] in tree else "routed"
        count, area = groups.get((row["class"], stage), (0, 0.0))
        groups[(row["class"], stage)] = (count + 1, area + float(row["area_um2"]))
    print(f"{'class':<14} {'stage':<7} {'buffers':>8} {'area_um2':>9}")
    for (kind, stage), (count, area) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{kind:<14} {stage:<7} {count:>8} {area:>9.1f}")
    total = sum(area for _, area in groups.values())
    print(f"{'total':<22} {len(final):>8} {total:>9.1f}")

    # Endpoints behind hold buffers, with the slack that they would have without them
    kinds = {}
    for row in chains:
        if not row["slack_without_ps"]:
            continue
        name = row["endpoint"].rsplit("/", 1)[1]
        kind = "scan" if name == "SI" else name.split("[")[0] if "_in" in name else "register"
        kinds.setdefault(kind, []).append((int(row["buffers"]), float(row["slack_without_ps"])))
    print(f"\n{'endpoint':<10} {'count':>6} {'buffers':>8} {'without_mean_ps':>16} {'without_min_ps':>15}")
    for kind, values in sorted(kinds.items()):
        print(f"{kind:<10} {len(values):>6} {statistics.mean(v[0] for v in values):>8.2f} "
              f"{statistics.mean(v[1] for v in values):>16.1f} {min(v[1] for v in values):>15.1f}")


if __name__ == "__main__":
    main()
