#!/usr/bin/env python3
"""Masks the write data of every fakeram7_64x256 macro with its write enable, in a netlist or in the RTL."""
import argparse
import re
import sys

MACRO = "fakeram7_64x256"
WIDTH = 256
AND_CELL = "AND2x2_ASAP7_75t_R"


def pin_expression(text, pin):
    match = re.search(r"\." + pin + r"\s*\(", text)
    if not match:
        return None
    depth = 0
    for position in range(match.end() - 1, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return match.end(), position
    return None


# The macro samples wd_in only when ce_in and we_in are both high, so the mask changes nothing that it
# stores or reads, and a comparison at its pins sees the data only in the cycles in which it writes.
def mask_wrapper(source, target):
    text = open(source).read()
    masked, count = re.subn(r"\.wd_in(\s*)\(wdata\)", r".wd_in\1(wdata & {256{ce & we}})", text)
    if count != 1:
        sys.exit(f"FAIL: {source} has {count} connections .wd_in (wdata), expected one")
    open(target, "w").write(masked)
    print("masked the write data in the macro wrapper")


def mask_netlist(source, target):
    text = open(source).read()
    instance = re.compile(r"^(\s*)" + MACRO + r"\s+(\\\S+|\w+)\s*\(", re.M)
    pieces = []
    position = 0
    masked = 0
    for match in instance.finditer(text):
        end = text.index(");", match.end())
        body = text[match.end():end]
        spans = {pin: pin_expression(body, pin) for pin in ("wd_in", "we_in", "ce_in")}
        if None in spans.values():
            sys.exit(f"FAIL: {match.group(2)} lacks a wd_in, we_in or ce_in connection")
        we = body[spans["we_in"][0]:spans["we_in"][1]].strip()
        ce = body[spans["ce_in"][0]:spans["ce_in"][1]].strip()
        data = body[spans["wd_in"][0]:spans["wd_in"][1]].strip()
        stem = f"mask_{masked}"
        cells = [
            f"  wire {stem}_write;",
            f"  wire [{WIDTH - 1}:0] {stem}_raw;",
            f"  wire [{WIDTH - 1}:0] {stem}_data;",
            f"  assign {stem}_raw = {data};",
            f"  {AND_CELL} {stem}_enable (.A({we}), .B({ce}), .Y({stem}_write));",
        ]
        for bit in range(WIDTH):
            cells.append(f"  {AND_CELL} {stem}_bit_{bit} (.A({stem}_raw[{bit}]), .B({stem}_write), "
                         f".Y({stem}_data[{bit}]));")
        start, stop = spans["wd_in"]
        body = body[:start] + f"{stem}_data" + body[stop:]
        pieces.append(text[position:match.start()])
        pieces.append("\n".join(cells) + "\n")
        pieces.append(text[match.start():match.end()] + body)
        position = end
        masked += 1
    pieces.append(text[position:])
    if masked == 0:
        sys.exit(f"FAIL: no {MACRO} instance in {source}")
    open(target, "w").write("".join(pieces))
    print(f"masked the write data of {masked} macro instances")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("form", choices=["netlist", "wrapper"])
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    if arguments.form == "netlist":
        mask_netlist(arguments.source, arguments.target)
    else:
        mask_wrapper(arguments.source, arguments.target)


if __name__ == "__main__":
    main()
