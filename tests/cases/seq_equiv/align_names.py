#!/usr/bin/env python3
"""Gives the registers that 2.2's clock gates moved into generate blocks their names of 2.1."""
import argparse
import re

# Instance names alone change, so the netlist keeps its function.
RULES = [
    (re.compile(r"\\u_queue\.g_bank\[(\d+)\]\.g_row\[(\d+)\]\.entry\[(\d+)\]\$"),
     lambda m: f"\\u_queue.bank_entry[{m[1]}][{m[2]}][{m[3]}]$"),
    (re.compile(r"\\u_regs\.g_domain\[(\d+)\]\.(allow|quota)_q\[(\d+)\]\$"),
     lambda m: f"\\u_regs.{m[2]}[{m[1]}][{m[3]}]$"),
    (re.compile(r"\\g_tag_stage\[(\d+)\]\.stage\[(\d+)\]\$"),
     lambda m: f"\\tag_wdata_q[{64 * int(m[1]) + int(m[2])}]$"),
    (re.compile(r"\\g_data_stage\[(\d+)\]\.stage\[(\d+)\]\$"),
     lambda m: f"\\data_wdata_q[{64 * int(m[1]) + int(m[2])}]$"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()
    counts = []
    for pattern, name in RULES:
        text, count = pattern.subn(name, text)
        counts.append(count)
    open(arguments.output, "w").write(text)
    print("renamed %d queue entry, %d ALLOW and QUOTA and %d staging register bits" %
          (counts[0], counts[1], counts[2] + counts[3]))


if __name__ == "__main__":
    main()
