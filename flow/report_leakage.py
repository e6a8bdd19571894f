#!/usr/bin/env python3
"""Leakage of a gate-level netlist by threshold-voltage flavour, and what its SLVT cells add over LVT"""

import argparse
import bisect
import fnmatch
import gzip
import os
import re
import sys
import zlib

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
LIBRARY_FILE = re.compile(r"asap7sc7p5t_.+_(RVT|LVT|SLVT)_(TT|SS|FF)_.+\.lib(\.gz)?")
UNIT_IN_UW = {"mW": 1e3, "uW": 1.0, "nW": 1e-3, "pW": 1e-6, "fW": 1e-9}

# Liberty
COMMENT = re.compile(r"/\*.*?\*/", re.S)
CELL = re.compile(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
CELL_LEAKAGE = re.compile(r"cell_leakage_power\s*:\s*([^;\s]+)\s*;")
LEAKAGE_GROUP = re.compile(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}")
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;')
LEAKAGE_UNIT = re.compile(r'leakage_power_unit\s*:\s*"?\s*([\d.]+)\s*([munpf]?W)\s*"?\s*;')

# Verilog
MODULE = re.compile(r"\s*module\s+([^\s(;]+)")
ENDMODULE = re.compile(r"\s*endmodule\b")
INSTANCE = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign"}


def fail(lines):
    for line in lines:
        print(f"FAIL {line}")
    sys.exit(1)


def starts_word(text, position):
    return position == 0 or not (text[position - 1].isalnum() or text[position - 1] == "_")


def unescaped(name):
    return name[1:] if name.startswith("\\") else name


def read_library(path):
    """Leakage in uW of every cell of one Liberty file, None for a cell that states none"""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="latin-1") as library:
        text = COMMENT.sub(" ", library.read())

    unit = LEAKAGE_UNIT.search(text)
    if not unit:
        raise ValueError("no leakage_power_unit")
    scale = float(unit.group(1)) * UNIT_IN_UW[unit.group(2)]

    names = []
    starts = []
    for match in CELL.finditer(text):
        if starts_word(text, match.start()):
            names.append(match.group(1))
            starts.append(match.start())
    level = {}
    conditioned = {name: {} for name in names}
    unconditioned = {name: {} for name in names}

    for match in CELL_LEAKAGE.finditer(text):
        owner = bisect.bisect(starts, match.start()) - 1
        if owner >= 0 and starts_word(text, match.start()):
            level[names[owner]] = float(match.group(1))

    for match in LEAKAGE_GROUP.finditer(text):
        owner = bisect.bisect(starts, match.start()) - 1
        if owner < 0 or not starts_word(text, match.start()):
            continue
        attributes = dict(ATTRIBUTE.findall(match.group(1)))
        if "value" not in attributes:
            continue
        states = conditioned if "when" in attributes else unconditioned
        pin = attributes.get("related_pg_pin", "")
        states[names[owner]].setdefault(pin, []).append(float(attributes["value"]))

    # These libraries state no cell_leakage_power; each cell has one leakage_power group per input state
    # and supply pin, plus one without a condition. Take the mean over the states of each supply pin and
    # add the pins (VSS carries 0). The unconditioned group, which equals that mean wherever both exist,
    # is used only for cells that have no states, such as the DFFHQN*V*X registers.
    cells = {}
    for name in names:
        if name in level:
            cells[name] = level[name] * scale
            continue
        pins = set(conditioned[name]) | set(unconditioned[name])
        if not pins:
            cells[name] = None
            continue
        total = 0.0
        for pin in pins:
            values = conditioned[name].get(pin) or unconditioned[name][pin]
            total += sum(values) / len(values)
        cells[name] = total * scale
    return cells


def read_corner(lib_dir, corner):
    """Leakage of every cell in the RVT, LVT and SLVT Liberty files of one corner, the file of each cell,
    and the problems met on the way"""
    try:
        paths = sorted(os.path.join(lib_dir, name) for name in os.listdir(lib_dir)
                       if (match := LIBRARY_FILE.fullmatch(name)) and match.group(2) == corner)
    except OSError as error:
        return {}, {}, [f"cannot list {lib_dir}: {error.strerror}"]
    if not paths:
        return {}, {}, [f"no RVT, LVT or SLVT Liberty file for corner {corner} in {lib_dir}"]
    library = {}
    source = {}
    problems = []
    for path in paths:
        try:
            cells = read_library(path)
        except (OSError, EOFError, zlib.error, ValueError) as error:
            problems.append(f"cannot read {path}: {error}")
            continue
        for name, leakage in cells.items():
            if name in library and library[name] != leakage:
                problems.append(f"{name} has different leakage in {source[name]} and {path}")
            library[name] = leakage
            source[name] = path
    return library, source, problems


def read_netlist(path):
    """Instance count of every master in every module"""
    modules = {}
    module = None
    with open(path, encoding="latin-1") as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                module = unescaped(match.group(1))
                modules[module] = {}
                continue
            if module is None:
                continue
            if ENDMODULE.match(line):
                module = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                master = unescaped(match.group(1))
                modules[module][master] = modules[module].get(master, 0) + 1
    return modules


def leaf_cells(module, modules, expanded, path):
    """Leaf masters under a module, kept modules counted once per instance"""
    if module in expanded:
        return expanded[module]
    if module in path:
        fail([f"module {module} instantiates itself through {' '.join(path)}"])
    cells = {}
    for master, count in modules[module].items():
        if master in modules:
            for leaf, leaf_count in leaf_cells(master, modules, expanded, path + [module]).items():
                cells[leaf] = cells.get(leaf, 0) + count * leaf_count
        else:
            cells[master] = cells.get(master, 0) + count
    expanded[module] = cells
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="larkana_uoc")
    parser.add_argument("--lib-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--corner", choices=["TT", "SS", "FF"], default="TT")
    parser.add_argument("--other", action="append", metavar="PATTERN",
                        help="master counted as other, without leakage (default fakeram7_*)")
    arguments = parser.parse_args()
    others = arguments.other or ["fakeram7_*"]

    library, source, problems = read_corner(arguments.lib_dir, arguments.corner)
    if problems:
        fail(problems)

    # Leaf cells under the top module
    try:
        modules = read_netlist(arguments.netlist)
    except OSError as error:
        fail([f"cannot read {arguments.netlist}: {error.strerror}"])
    if arguments.top not in modules:
        fail([f"no module {arguments.top} in {arguments.netlist}"])
    cells = leaf_cells(arguments.top, modules, {}, [])

    # Count and leakage by flavour
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    leakages = {flavour: 0.0 for flavour in FLAVOURS.values()}
    other = 0
    physical = 0
    physical_leakage = 0.0
    physical_unmodelled = 0
    slvt_masters = []
    for master, count in sorted(cells.items()):
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in others):
            other += count
            continue
        suffix = FLAVOUR_SUFFIX.search(master)
        if not suffix or suffix.group(1) not in FLAVOURS:
            problems.append(f"{master} ({count} in the design) has an unknown flavour")
            continue
        flavour = FLAVOURS[suffix.group(1)]
        is_physical = PHYSICAL.match(master) is not None

        # ASAP7 ships no Liberty view of its tap, fill and decap cells. Count them under their flavour
        # and leave them out of the leakage, since a figure for them cannot be had.
        if master not in library and not is_physical:
            problems.append(f"{master} ({count} in the design) is in no Liberty file and no module")
            continue
        if master in library and library[master] is None:
            problems.append(f"{master} states no leakage in {source[master]}")
            continue

        counts[flavour] += count
        if is_physical:
            physical += count
        if master not in library:
            physical_unmodelled += count
            continue
        leakages[flavour] += count * library[master]
        if is_physical:
            physical_leakage += count * library[master]
        if flavour == "SLVT":
            slvt_masters.append(master)
    if problems:
        fail(problems)

    # What SLVT adds over LVT
    slvt_cells = 0
    as_slvt = 0.0
    as_lvt = 0.0
    for master in slvt_masters:
        counterpart = FLAVOUR_SUFFIX.sub("_ASAP7_75t_L", master)
        if library.get(counterpart) is None:
            problems.append(f"{master} has no LVT counterpart {counterpart} with a leakage figure")
            continue
        slvt_cells += cells[master]
        as_slvt += cells[master] * library[master]
        as_lvt += cells[master] * library[counterpart]

    print(f"{'flavour':<28} {'cells':>8} {'leakage_uW':>12}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<28} {counts[flavour]:>8} {leakages[flavour]:>12.4f}")
    print(f"{'other':<28} {other:>8} {'-':>12}")
    print(f"{'total':<28} {sum(counts.values()) + other:>8} {sum(leakages.values()):>12.4f}")
    physical_figure = "-" if physical_unmodelled else f"{physical_leakage:.4f}"
    print(f"{'of which tap, fill and decap':<28} {physical:>8} {physical_figure:>12}")
    if physical_unmodelled:
        print(f"{physical_unmodelled} tap, fill and decap cells have no Liberty view and no leakage above")
    if problems:
        fail(problems)
    print(f"SLVT over LVT: {slvt_cells} cells, {as_slvt - as_lvt:+.4f} uW "
          f"(their leakage as SLVT {as_slvt:.4f} uW, as LVT {as_lvt:.4f} uW)")


if __name__ == "__main__":
    main()
