"""Reach, area, utilization and leakage of the spare cells in a final DEF, and the clock reach of spare flops
and clock gates"""
import argparse
import fnmatch
import functools
import os
import re
import sys

import netlist as reader

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
import report_leakage  # noqa: E402

SPARE = re.compile(r"^(?:(u_wg_hi)/)?spare_c(\d+)_\w+$")
SPARE_CLAMP = re.compile(r"^spare_clamp_\d+(_\w+)?$")
SPARE_CLOCK_BUFFER = re.compile(r"^(?:u_wg_hi/)?spare_c\d+_clkbuf$")
SPARE_CLOCK_FEED = re.compile(r"^(?:u_wg_hi/)?spare_c\d+_clkfeed$")
SPARE_LIKE = re.compile(r"(^|/)spare_")
CLAMP_MASTER = "AND2x2_ASAP7_75t_R"
ECO = re.compile(r"^eco2_")
SWITCHED = "PD_SW"
SWITCHED_PREFIX = "u_wg_hi/"
ALWAYS_ON = "always-on"
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
TIES = ("TIEHI", "TIELO")

# Kinds and reach limits in um
GATES = ["inv", "buf", "nand2", "nor2", "and2", "or2", "xor2", "aoi21", "oai21", "ao21", "oa21", "ao22"]
GATE_REACH = 30.0
SEQUENTIAL = ["flop", "icg"]
SEQUENTIAL_REACH = 60.0
STRONG_DRIVE = 4.0
MAX_SPARE_SHARE = 1.0
UTILIZATION_TOLERANCE = 1e-6
AREA_TOLERANCE = 1e-6

# Clock tree
CLOCK_PORT = "clk"
SWITCHED_GATE = re.compile(r"^u_hi_gate(?:[./]|$)")
CLOCK_PIN = "CLK"
CLOCK_PASS = re.compile(r"^(?:BUF|HB\d|INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(?:DFF|SDF|DHL|DLL)")

FUNCTION = re.compile(r"^([A-Z0-9]+?)x(\d*)(?:p(\d+))?")
BUCKET = 5.0
HEADS = set("CGRU")


@functools.lru_cache(maxsize=None)
def function_kind(master):
    """Spare kind and drive of a master, from its function prefix (NAND2xp5 is nand2 at 0.5)"""
    match = FUNCTION.match(master)
    if not match:
        return "other", 0.0
    function, whole, fraction = match.groups()
    drive = float(f"{whole or 0}.{fraction or 0}")
    if function.startswith(("SDF", "DFF")):
        return "flop", drive
    if function == "ICG":
        return "icg", drive
    if function in TIES:
        return "tie", drive
    kind = function.lower()
    return (kind if kind in GATES else "other"), drive


def read_lefs(paths):
    """Size, class and site of every macro and site in the LEFs"""
    sizes = {}
    classes = {}
    for path in paths:
        if not os.path.isfile(path):
            reader.error(f"no LEF {path}")
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and name not in classes:
                    classes[name] = words[1]
    return sizes, classes


def read_layout(path):
    """Components (master, location, orientation), rows and group members of a DEF"""
    if not os.path.isfile(path):
        reader.error(f"no DEF {path}")
    layout = {"dbu": 1000, "components": {}, "rows": [], "groups": {}}
    section = None
    statement = ""
    ending = None
    with open(path) as source:
        for line in source:
            if section is None:
                if line[:1] not in HEADS:
                    continue
                if line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    ending = "END COMPONENTS"
                elif line.startswith("GROUPS "):
                    section = "GROUPS"
                    ending = "END GROUPS"
                elif line.startswith("ROW "):
                    words = line.split()
                    if len(words) < 13 or words[6] != "DO" or words[10] != "STEP":
                        reader.error(f"{path}: can't read the row '{line.strip()}'")
                    layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                           int(words[9]), int(words[11]), int(words[12])))
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(line.split()[3])
                continue
            if line.startswith(ending):
                section = None
                statement = ""
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                component(layout, statement, path)
            else:
                group(layout, statement)
            statement = ""
    if not layout["components"]:
        reader.error(f"{path}: no components")
    if not layout["rows"]:
        reader.error(f"{path}: no rows")
    return layout


PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def component(layout, statement, path):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        reader.error(f"{path}: can't read the component '{' '.join(words)[:100]}'")
    placement = PLACEMENT.search(statement)
    if not placement:
        reader.error(f"{path}: component {words[1]} is not placed")
    x, y, orientation = placement.groups()
    layout["components"][words[1].replace("\\", "")] = (words[2], int(x), int(y), orientation)


def group(layout, statement):
    words = statement.split("+")[0].split()
    if len(words) >= 2 and words[0] == "-":
        layout["groups"][words[1]] = [word.replace("\\", "") for word in words[2:] if word != ";"]


def core_area(layout, sizes):
    """Bounding box of the rows, in um^2"""
    low_x = low_y = None
    high_x = high_y = None
    for site, x, y, across, up, step_x, step_y in layout["rows"]:
        if site not in sizes:
            reader.error(f"no LEF site {site}")
        width = across * step_x if step_x else sizes[site][0] * layout["dbu"]
        height = up * step_y if step_y else sizes[site][1] * layout["dbu"]
        low_x = x if low_x is None else min(low_x, x)
        low_y = y if low_y is None else min(low_y, y)
        high_x = x + width if high_x is None else max(high_x, x + width)
        high_y = y + height if high_y is None else max(high_y, y + height)
    return (high_x - low_x) * (high_y - low_y) / layout["dbu"] ** 2


def switched_members(layout):
    members = layout["groups"].get(SWITCHED, [])
    names = {name for name in members if not any(character in name for character in "*?")}
    patterns = [name for name in members if name not in names]
    if patterns:
        names |= {name for name in layout["components"] if any(fnmatch.fnmatchcase(name, pattern)
                                                               for pattern in patterns)}
    return names


def classify(layout, sizes, classes):
    """Every component as a record with its class, domain, area and centre"""
    switched = switched_members(layout)
    records = []
    scale = layout["dbu"]
    for name, (master, x, y, orientation) in layout["components"].items():
        if master not in sizes:
            reader.error(f"no LEF view of {master} ({name})")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x / scale + width / 2, y / scale + height / 2)
        domain = SWITCHED if name in switched or name.startswith(SWITCHED_PREFIX) else ALWAYS_ON
        kind, drive = function_kind(master)
        cluster = None
        if classes.get(master) == "BLOCK":
            role = "macro"
        elif master.startswith(PHYSICAL):
            role = "tap" if master.startswith("TAPCELL") else "fill"
        elif SPARE_CLAMP.match(name):
            role = "clamp"
        elif SPARE.match(name):
            role = "spare"
            prefix, number = SPARE.match(name).groups()
            cluster = f"{prefix + '/' if prefix else ''}c{number}"
            if SPARE_CLOCK_BUFFER.match(name):
                kind = "clkbuf"
            elif SPARE_CLOCK_FEED.match(name):
                kind = "clkfeed"
        elif SPARE_LIKE.search(name):
            reader.error(f"{name}: a spare name that is neither spare_cNN_KIND nor spare_clamp_N[_SUFFIX]")
        elif master.startswith(TIES):
            role = "tie"
        else:
            role = "logic"
        records.append({"name": name, "master": master, "role": role, "domain": domain, "kind": kind,
                        "drive": drive, "cluster": cluster, "area": sizes[master][0] * sizes[master][1],
                        "centre": centre})
    return records


def farthest(cells, spares):
    """The cell farthest from its nearest spare, by Manhattan distance between centres.
    Cells are bucketed. A bucket keeps only the spares that can be nearest to some point in it, and is
    skipped when even its corners are no farther than the worst cell found so far."""
    buckets = {}
    for record in cells:
        x, y = record["centre"]
        buckets.setdefault((int(x // BUCKET), int(y // BUCKET)), []).append(record)
    bounded = []
    for (column, row), members in buckets.items():
        low_x, low_y = column * BUCKET, row * BUCKET
        high_x, high_y = low_x + BUCKET, low_y + BUCKET
        bound = min(max(abs(x - low_x), abs(x - high_x)) + max(abs(y - low_y), abs(y - high_y))
                    for x, y in spares)
        bounded.append((bound, low_x, low_y, members))
    bounded.sort(key=lambda entry: -entry[0])

    worst_name, worst = None, -1.0
    for bound, low_x, low_y, members in bounded:
        if bound <= worst:
            break
        high_x, high_y = low_x + BUCKET, low_y + BUCKET
        near = [(x, y) for x, y in spares
                if max(0.0, low_x - x, x - high_x) + max(0.0, low_y - y, y - high_y) <= bound]
        for record in members:
            cell_x, cell_y = record["centre"]
            distance = min(abs(cell_x - x) + abs(cell_y - y) for x, y in near)
            if distance > worst:
                worst_name, worst = record["name"], distance
    return worst_name, worst


def row(domain, kind, spares, name, distance, limit, verdict):
    print(f"{domain:<9} {kind:<6} {spares:>6}  {name:<48} {distance:>7} {limit:>6}  {verdict}")


def check_reach(records):
    row("domain", "kind", "spares", "farthest cell", "um", "limit", "")
    failures = []
    cells = {SWITCHED: [], ALWAYS_ON: []}
    spares = {}
    for record in records:
        if record["role"] == "logic":
            cells[record["domain"]].append(record)
        elif record["role"] == "spare":
            spares.setdefault((record["domain"], record["kind"]), []).append(record["centre"])
    for domain in (SWITCHED, ALWAYS_ON):
        for kind in GATES + SEQUENTIAL:
            limit = GATE_REACH if kind in GATES else SEQUENTIAL_REACH
            found = spares.get((domain, kind), [])
            if not cells[domain]:
                row(domain, kind, len(found), "(no logic cells)", "-", f"{limit:.0f}", "PASS")
                continue
            if not found:
                row(domain, kind, 0, "(every cell)", "-", f"{limit:.0f}", "FAIL")
                failures.append(f"{domain} {kind}: no spare")
                continue
            name, distance = farthest(cells[domain], found)
            verdict = "PASS" if distance <= limit else "FAIL"
            row(domain, kind, len(found), name, f"{distance:.2f}", f"{limit:.0f}", verdict)
            if verdict == "FAIL":
                failures.append(f"{domain} {kind}: {name} is {distance:.2f} um from the nearest spare")
    return failures


def check_clusters(records):
    clusters = {}
    for record in records:
        if record["role"] == "spare":
            clusters.setdefault(record["cluster"], []).append(record)
    weak = sorted(cluster for cluster, members in clusters.items()
                  if not any(member["kind"] in ("inv", "buf") and member["drive"] >= STRONG_DRIVE
                             for member in members))
    switched = sum(1 for members in clusters.values() if members[0]["domain"] == SWITCHED)
    print(f"clusters: {len(clusters)} ({switched} in {SWITCHED}), {len(weak)} without a buffer or inverter "
          f"of x{STRONG_DRIVE:g} or more{': ' + ' '.join(weak) if weak else ''}")
    others = sorted({record["master"] for record in records
                     if record["role"] == "spare" and record["kind"] == "other"})
    if others:
        print(f"spares of no listed kind: {' '.join(others)}")
    return [f"{len(weak)} clusters without a strong buffer or inverter: {' '.join(weak[:8])}"] if weak else []


def connections(design, directions):
    """Pin to net, and the drivers and loads of every net of the DEF, ports included as ('PIN', name)"""
    pin_nets = {}
    drivers = {}
    loads = {}
    masters = {name: component["master"] for name, component in design["components"].items()}
    for net, members in design["nets"].items():
        for instance, pin in members:
            pin_nets[(instance, pin)] = net
            if instance == "PIN":
                output = design["pins"].get(pin) == "INPUT"
            else:
                if instance not in masters:
                    reader.error(f"net {net}: no component {instance}")
                direction = directions.get(masters[instance], {}).get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    reader.error(f"net {net}: {masters[instance]} ({instance}) has no pin {pin} in the LEFs")
                output = direction == "OUTPUT"
            (drivers if output else loads).setdefault(net, []).append((instance, pin))
    return pin_nets, drivers, loads, masters


def trace_clock(pin_nets, loads, masters, directions):
    """The tree of every net reached from the clock port through buffers, inverters and clock gates: a domain
    (free-running) or the first clock gate on the way from the port, other than the switched domain's own.
    Also the register clock pins on each net and the count of other pins that the clock reaches."""
    start = pin_nets.get(("PIN", CLOCK_PORT))
    if start is None:
        reader.error(f"no net on the clock port {CLOCK_PORT}")
    trees = {start: ALWAYS_ON}
    registers = {}
    others = 0
    queue = [start]
    for net in queue:
        tree = trees[net]
        for instance, pin in loads.get(net, []):
            master = masters.get(instance, "")
            if instance != "PIN" and CLOCK_PASS.match(master):
                following = tree
            elif instance != "PIN" and CLOCK_GATE.match(master) and pin == CLOCK_PIN:
                if tree == ALWAYS_ON and SWITCHED_GATE.match(instance):
                    following = SWITCHED
                elif tree in (ALWAYS_ON, SWITCHED):
                    following = instance
                else:
                    following = tree
            else:
                if instance != "PIN" and REGISTER.match(master) and pin == CLOCK_PIN:
                    registers.setdefault(net, []).append(instance)
                else:
                    others += 1
                continue
            for output, direction in directions[master].items():
                following_net = pin_nets.get((instance, output)) if direction == "OUTPUT" else None
                if following_net is not None and following_net not in trees:
                    trees[following_net] = following
                    queue.append(following_net)
    return trees, registers, others


def clock_row(domain, kind, spares, name, distance, limit, leaf, verdict):
    print(f"{domain:<9} {kind:<6} {spares:>6}  {name:<28} {distance:>7} {limit:>6}  {leaf:<32} {verdict}")


def check_clock(records, path, limit, directions):
    """Spare flops and clock gates against the free-running leaves of their own domain's clock"""
    design = reader.read_def(path)
    for section in ("NETS", "PINS"):
        found = len(design[section.lower()])
        if found != design["declared"].get(section):
            reader.error(f"{path}: {found} {section.lower()} read, {design['declared'].get(section)} declared")
    pin_nets, drivers, loads, masters = connections(design, directions)
    trees, registers, others = trace_clock(pin_nets, loads, masters, directions)
    failures = []

    # Clock tree
    free = (SWITCHED, ALWAYS_ON)
    if SWITCHED not in trees.values():
        reader.error(f"no clock net behind the switched domain's gate ({SWITCHED_GATE.pattern})")
    leaves = {net: tree for net, tree in trees.items() if tree in free and net in registers}
    for tree in free:
        nets = sum(1 for value in trees.values() if value == tree)
        print(f"clock tree of {tree}: {nets} free-running nets, {sum(1 for value in leaves.values() if value == tree)} "
              f"of them leaves, {sum(len(registers[net]) for net in leaves if leaves[net] == tree)} register clock pins")
    gated = [net for net, tree in trees.items() if tree not in free]
    gates = len(set(trees.values()) - set(free))
    print(f"gated clock: {len(gated)} nets and {sum(len(registers.get(net, [])) for net in gated)} register clock "
          f"pins, behind {gates} clock gate{'' if gates == 1 else 's'} other than the switched domain's")
    print(f"other pins on the clock (macros, ports, logic): {others}")
    untraced = sorted(net for net, use in design["uses"].items() if use == "CLOCK" and net not in trees)
    print(f"clock nets not reached from {CLOCK_PORT}: {len(untraced)} of "
          f"{sum(1 for use in design['uses'].values() if use == 'CLOCK')} marked USE CLOCK"
          f"{': ' + ' '.join(untraced[:4]) if untraced else ''}")

    # Leaf pins, and spare clock buffers at their own place
    # Macros on a leaf are left out, because a macro's clock pin can lie far from its centre.
    points = {tree: [] for tree in free}
    centres = {record["name"]: record["centre"] for record in records if record["role"] != "macro"}
    for net, tree in leaves.items():
        for instance, _ in design["nets"][net]:
            if instance in centres:
                points[tree].append((*centres[instance], net))
    buffers = [record for record in records if record["kind"] == "clkbuf"]
    for record in buffers:
        name, domain = record["name"], record["domain"]
        pins = directions.get(record["master"], {})
        inputs = [pin_nets.get((name, pin)) for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin_nets.get((name, pin)) for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) != 1 or trees.get(inputs[0]) != domain:
            failures.append(f"spare clock buffer {name} has its input on {inputs[0] if inputs else 'no net'}, "
                            f"not on the free-running tree of {domain}")
            continue
        loaded = [f"{instance}/{pin}" for net in outputs if net for instance, pin in loads.get(net, [])]
        if loaded:
            failures.append(f"spare clock buffer {name} drives {len(loaded)} pins ({' '.join(loaded[:3])}), "
                            f"where it must have no load")
            continue
        points[domain].append((*record["centre"], f"{name} output"))
    print(f"spare clock buffers: {len(buffers)}, "
          f"{sum(1 for record in records if record['kind'] == 'clkfeed')} of them fed by a buffer at their tap")

    # Clock pins of the spares
    sequential = [record for record in records if record["role"] == "spare" and record["kind"] in SEQUENTIAL]
    tied = clocked = 0
    for record in sequential:
        name, domain = record["name"], record["domain"]
        net = pin_nets.get((name, CLOCK_PIN))
        tree = trees.get(net)
        sources = drivers.get(net, [])
        if net is None:
            failures.append(f"{name} has no net on its clock pin {CLOCK_PIN}")
        elif tree == domain:
            clocked += 1
        elif tree in free:
            failures.append(f"{name} in {domain} has its clock pin on {net}, a clock net of {tree}")
        elif tree is not None:
            failures.append(f"{name} in {domain} has its clock pin on {net}, a gated leaf behind {tree}")
        elif len(sources) == 1 and masters.get(sources[0][0], "").startswith(TIES):
            tied += 1
        else:
            source = " ".join(f"{instance}/{pin}" for instance, pin in sources) or "no driver"
            failures.append(f"{name} in {domain} has its clock pin on {net} ({source}), neither a tie nor "
                            f"a free-running clock of its domain")
    print(f"spare flops and clock gates: {len(sequential)}, {tied} with the clock pin tied, {clocked} on a "
          f"free-running clock of their own domain, {len(sequential) - tied - clocked} elsewhere")

    # Reach
    clock_row("domain", "kind", "spares", "farthest spare", "um", "limit", "nearest free-running leaf", "")
    for domain in free:
        for kind in SEQUENTIAL:
            found = [record for record in sequential if record["domain"] == domain and record["kind"] == kind]
            if not found:
                clock_row(domain, kind, 0, "(none)", "-", f"{limit:g}", "-", "-")
                continue
            if not points[domain]:
                clock_row(domain, kind, len(found), "(every spare)", "-", f"{limit:g}", "(no leaf)", "FAIL")
                failures.append(f"{domain} {kind}: no free-running clock leaf")
                continue
            worst = None
            for record in found:
                spare_x, spare_y = record["centre"]
                distance, leaf = min((abs(spare_x - x) + abs(spare_y - y), net) for x, y, net in points[domain])
                if worst is None or distance > worst[0]:
                    worst = (distance, record["name"], leaf)
            distance, name, leaf = worst
            verdict = "PASS" if distance <= limit else "FAIL"
            clock_row(domain, kind, len(found), name, f"{distance:.2f}", f"{limit:g}", leaf, verdict)
            if verdict == "FAIL":
                failures.append(f"{domain} {kind}: {name} is {distance:.2f} um from the nearest free-running "
                                f"leaf ({leaf})")
    return failures


def placement_area(records):
    cells = sum(record["area"] for record in records if record["role"] not in ("macro", "fill", "tap"))
    taps = sum(record["area"] for record in records if record["role"] == "tap")
    macros = sum(record["area"] for record in records if record["role"] == "macro")
    return cells, taps, macros


def utilization(records, core):
    """The sign-off placement figure (utilisation_pct): cells, taps and macros over the core, where cells are
    every placed standard cell but fill, decap and taps, and the core is the bounding box of the rows.
    On the final DEF of release 2.0 this gives 13739.667 + 240.074 + 28009.8 over 63937.8198 um^2, or
    65.672464 %, as its sign-off report states."""
    cells, taps, macros = placement_area(records)
    return 100.0 * (cells + taps + macros) / core, cells, taps, macros


def leakage(spares, lib_dir):
    masters = {}
    for record in spares:
        masters[record["master"]] = masters.get(record["master"], 0) + 1
    figures = {}
    for corner in ("TT", "SS"):
        library, _, problems = report_leakage.read_corner(lib_dir, corner)
        if problems:
            reader.error(f"leakage at {corner}: {problems[0]}")
        total = 0.0
        for master, count in masters.items():
            if library.get(master) is None:
                reader.error(f"leakage at {corner}: no Liberty leakage of {master}")
            total += count * library[master]
        figures[corner] = total
    return figures


def main():
    default_libs = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF with the spares")
    parser.add_argument("--start-def", help="routed DEF of the layout before the spares (release 2.0's final DEF "
                                            "for release 2.1)")
    parser.add_argument("--lib-dir", default=default_libs)
    parser.add_argument("--lef", action="append", help="cell and macro LEFs (default: the shared reader's)")
    parser.add_argument("--clock-reach", type=float, metavar="UM",
                        help="farthest a spare flop or clock gate may be from a free-running clock leaf")
    parser.add_argument("--area-budget", type=float, metavar="UM2",
                        help="most area that the spares may take, in place of the share limit")
    arguments = parser.parse_args()

    lefs = arguments.lef or [os.path.join(reader.PLATFORM_LEF, name) for name in reader.CELL_LEFS]
    sizes, classes = read_lefs(lefs)
    layout = read_layout(arguments.layout)
    core = core_area(layout, sizes)
    records = classify(layout, sizes, classes)
    spares = [record for record in records if record["role"] in ("spare", "clamp")]
    if not any(record["role"] == "spare" for record in records):
        reader.error(f"{arguments.layout}: no spare_cNN_KIND cells")
    failures = []

    # Reach
    for item in check_reach(records):
        failures.append(("reach", item))
    for item in check_clusters(records):
        failures.append(("clusters", item))

    # Clock reach
    if arguments.clock_reach is not None:
        directions = reader.pin_directions(lefs)
        for item in check_clock(records, arguments.layout, arguments.clock_reach, directions):
            failures.append(("clock", item))

    # Area
    spare_area = sum(record["area"] for record in spares)
    cell_area = placement_area(records)[0]
    share = 100.0 * spare_area / cell_area
    # A clamp's own tie cell (spare_clamp_N_tielo) counts with the clamps, and only the clamps proper must be
    # of the clamp master.
    clamps = [record for record in spares
              if record["role"] == "clamp" and not SPARE_CLAMP.match(record["name"])[1]]
    others = sum(1 for record in spares if record["role"] == "clamp") - len(clamps)
    print(f"spares: {len(spares)} cells ({len(clamps)} clamps and {others} cells beside them), "
          f"{spare_area:.3f} um^2")
    print(f"standard cells (every placed cell but macros, fill, decap and taps, spares included): "
          f"{cell_area:.3f} um^2")
    if arguments.area_budget is None:
        print(f"spare share: {share:.3f} % (limit {MAX_SPARE_SHARE:g} %)")
        if share > MAX_SPARE_SHARE:
            failures.append(("cost", f"spares take {share:.3f} % of the standard-cell area"))
    else:
        print(f"spare share: {share:.3f} % (no limit), area budget {arguments.area_budget:g} um^2")
        if spare_area > arguments.area_budget + AREA_TOLERANCE:
            failures.append(("cost", f"spares take {spare_area:.3f} um^2, over the budget of "
                                     f"{arguments.area_budget:g} um^2 by {spare_area - arguments.area_budget:.3f}"))
    wrong = [record["name"] for record in clamps if record["master"] != CLAMP_MASTER]
    if wrong:
        failures.append(("clamps", f"{len(wrong)} spare clamps are not {CLAMP_MASTER}: {' '.join(wrong[:4])}"))

    # Utilization
    final, cells, taps, macros = utilization(records, core)
    print(f"utilization: {final:.4f} % (cells {cells:.3f}, taps {taps:.3f}, macros {macros:.3f}, "
          f"core {core:.4f} um^2)")
    if arguments.start_def:
        start_layout = read_layout(arguments.start_def)
        start_core = core_area(start_layout, sizes)
        start, *_ = utilization(classify(start_layout, sizes, classes), start_core)
        eco_area = sum(record["area"] for record in records if ECO.match(record["name"]))
        added = 100.0 * (eco_area + spare_area) / core
        allowed = start + added
        print(f"utilization before: {start:.4f} % (core {start_core:.4f} um^2)")
        print(f"utilization allowed: {start:.4f} + 100 * ({eco_area:.3f} eco2 + {spare_area:.3f} spare) / "
              f"{core:.4f} = {allowed:.4f} %, found {final:.4f} %")
        if final > allowed + UTILIZATION_TOLERANCE:
            failures.append(("utilization", f"{final:.4f} % is over {allowed:.4f} % by {final - allowed:.4f}"))
    else:
        print("utilization before: not compared, no --start-def")

    # Leakage
    figures = leakage(spares, arguments.lib_dir)
    print(f"spare leakage, clamps included: {figures['TT']:.4f} uW at TT, {figures['SS']:.4f} uW at SS")

    for item, message in failures:
        print(f"FAIL {item}: {message}")
    if failures:
        sys.exit(1)
    print("PASS spares")


if __name__ == "__main__":
    main()
