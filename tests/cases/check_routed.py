#!/usr/bin/env python3
"""Hold the routed flow run to its gates: no router violation and no negative slack or electrical miss."""

import json
import sys
from pathlib import Path


def metrics(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(1)


def pending_rows(path):
    rows = []
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                rows.append(line.split()[0])
    return rows


def listed(rows, key):
    return any(row == key or (row.endswith("*") and key.startswith(row[:-1])) for row in rows)


if len(sys.argv) not in (4, 5):
    print("usage: check_routed.py ROUTE_JSON REPORT_JSON PENDING [NAME]")
    sys.exit(2)
route_json, report_json, pending = sys.argv[1:4]
name = sys.argv[4] if len(sys.argv) == 5 else "larkana_uoc"
route = metrics(route_json)
report = metrics(report_json)
rows = pending_rows(pending)
failures = 0

# Gates and where the flow reports them
gates = [
    ("router violations", route, "detailedroute__route__drc_errors", lambda v: v == 0, f"{name}:routing"),
    ("antenna nets", route, "detailedroute__antenna__violating__nets", lambda v: v == 0, f"{name}:antenna"),
    ("setup slack (ps)", report, "finish__timing__setup__ws", lambda v: v >= 0, f"{name}:slack"),
    ("hold slack (ps)", report, "finish__timing__hold__ws", lambda v: v >= 0, f"{name}:slack"),
    ("slew misses", report, "finish__timing__drv__max_slew", lambda v: v == 0, f"{name}:electrical"),
    ("capacitance misses", report, "finish__timing__drv__max_cap", lambda v: v == 0, f"{name}:electrical"),
]

for label, source, key, good, pending_key in gates:
    if key not in source:
        print(f"FAIL {label}: {key} missing from the flow's report")
        failures += 1
        continue
    value = source[key]
    if good(value):
        print(f"pass {label}: {value}")
    elif listed(rows, pending_key):
        print(f"open {label}: {value}, listed under {pending_key}")
    else:
        print(f"FAIL {label}: {value}")
        failures += 1

print("FAIL routed gates" if failures else "PASS routed gates")
sys.exit(1 if failures else 0)
