#!/usr/bin/env python3
# A run of the ECO 1 corner bench against its listed misses

import argparse
import re
import sys


def read_run(path):
    passed, failed, count = [], [], None
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = re.match(r"^(PASS|FAIL) (.*?)(: \d+ checks? failed.*)?$", line)
            if match:
                (passed if match.group(1) == "PASS" else failed).append(match.group(2))
                continue
            match = re.match(r"^eco1_corners: (\d+) passed, (\d+) failed$", line)
            if match:
                count = (int(match.group(1)), int(match.group(2)))
    return passed, failed, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("misses")
    parser.add_argument("--fault", action="store_true")
    args = parser.parse_args()

    with open(args.misses) as listed:
        misses = [line.strip() for line in listed if line.strip() and not line.startswith("#")]
    passed, failed, count = read_run(args.log)
    if count is None:
        print(f"FAIL the run of {args.log} has no closing count")
        return 1
    if count != (len(passed), len(failed)):
        print(f"FAIL the closing count {count} disagrees with the case lines ({len(passed)}, {len(failed)})")
        return 1

    unlisted = [name for name in failed if name not in misses]
    if args.fault:
        if not unlisted:
            print(f"FAIL no case outside the listed misses failed ({count[0]} passed, {count[1]} failed)")
            return 1
        for name in unlisted[:5]:
            print(f"found: {name}")
        print(f"PASS the fault was found: {len(unlisted)} cases outside the listed misses failed")
        return 0

    stale = [name for name in misses if name not in failed]
    for name in unlisted:
        print(f"FAIL unlisted: {name}")
    for name in stale:
        print(f"FAIL listed but not failing: {name}")
    if unlisted or stale:
        return 1
    print(f"PASS {count[0]} cases passed, {count[1]} failed, each a listed miss")
    return 0


if __name__ == "__main__":
    sys.exit(main())
