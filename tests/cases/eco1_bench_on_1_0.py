#!/usr/bin/env python3
"""The ECO's test on the RTL of 1.0: the isolation run fails on occupancy, every other run passes."""

import json
import re
import sys
from pathlib import Path

FAILING_RUN = "run/test=iso"
SYMPTOM = re.compile(r"OCC\[\d+\] read|occupancy_bounded")

status, report_path = int(sys.argv[1]), Path(sys.argv[2])
try:
    report = json.loads(report_path.read_text())
    items = report["checks"]["bench"]["items"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL cannot read the bench's report {report_path}: {error}")
    sys.exit(1)

failures = []
runs = [item for item in items if item["name"].startswith("run/")]
if status == 0:
    failures.append("the bench passed on the RTL of 1.0")
if not any(item["name"] == FAILING_RUN for item in runs):
    failures.append(f"no {FAILING_RUN} in the report")
for item in runs:
    if item["name"] == FAILING_RUN:
        if item["status"] != "fail" or not SYMPTOM.search(item["text"]):
            failures.append(f"{FAILING_RUN} did not fail on occupancy: {item['status']} {item['text']}")
        else:
            print(f"fail on 1.0 as expected: {FAILING_RUN}: {item['text']}")
            log = re.search(r"see (\S+\.log)", item["text"])
            if log and Path(log.group(1)).exists():
                for line in Path(log.group(1)).read_text(errors="replace").splitlines():
                    if line.startswith("CHECK FAIL") or "Assertion" in line or "assertion" in line:
                        print(f"  {line.strip()}")
    elif item["status"] != "pass":
        failures.append(f"{item['name']} failed as well: {item['text']}")

for failure in failures:
    print(f"FAIL {failure}")
print("FAIL eco1 test on 1.0" if failures else "PASS eco1 test on 1.0: it fails there, and only on occupancy")
sys.exit(1 if failures else 0)
