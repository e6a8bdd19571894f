"""The UPF against the layout: the switched domain's cells, the isolation signal, the clamps and the supplies"""
import argparse
import gzip
import itertools
import os
import re
import sys

import netlist as reader

BUFFERING = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
RTL_TOP = os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../rtl/larkana_uoc.sv")

# Cell functions by family, all symmetric in their inputs
FUNCTIONS = {"BUF": lambda v: v[0], "HB": lambda v: v[0], "INV": lambda v: 1 - v[0], "CKINV": lambda v: 1 - v[0],
             "AND": all, "NAND": lambda v: not all(v), "OR": any, "NOR": lambda v: not any(v),
             "XOR": lambda v: sum(v) % 2, "XNOR": lambda v: 1 - sum(v) % 2}


def family(master):
    """Function and input count of a kit cell, so that AND2x2_ASAP7_75t_R and AND2x4_ASAP7_75t_L compare alike"""
    match = re.match(r"^(CKINV|INV|BUF|HB|NAND|AND|NOR|XNOR|XOR|OR)(\d*)", master)
    return (match.group(1), match.group(2)) if match else (None, master)


# UPF
def tcl_words(text):
    words, word, depth = [], "", 0
    for char in text:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                words.append(word)
                word = ""
                continue
        elif char.isspace() and depth == 0:
            words += [word] if word else []
            word = ""
            continue
        word += char
    return words + ([word] if word else [])


def read_upf(path):
    """Domains with elements and supplies, supply nets, and the isolation strategy of PD_SW with its cells"""
    upf = {"domains": {}, "supply_nets": [], "isolation": [], "cells": {}, "isolation_cells": {}}
    with open(path) as source:
        lines = source.read().replace("\\\n", " ").splitlines()
    for line in lines:
        words = [] if line.lstrip().startswith("#") else tcl_words(line)
        if not words:
            continue
        command, options, positional, key, flags = words[0], {}, [], None, set()
        for word in words[1:]:
            if re.fullmatch(r"-[a-z_]+", word):
                flags |= {key} if key else set()
                key = word[1:]
            elif key:
                options.setdefault(key, word)
                key = None
            else:
                positional.append(word)
        flags |= {key} if key else set()

        def option(name):
            if name not in options:
                reader.error(f"upf: {command} without -{name} in {path}")
            return options[name]
        if command == "create_power_domain":
            upf["domains"].setdefault(positional[0], {})["elements"] = tcl_words(option("elements"))
        elif command == "create_supply_net":
            upf["supply_nets"].append(positional[0])
        elif command == "set_domain_supply_net":
            upf["domains"].setdefault(positional[0], {}).update(
                power=option("primary_power_net"), ground=option("primary_ground_net"))
        elif command == "set_isolation":
            upf["isolation"].append({name: option(name) for name in ("domain", "applies_to", "clamp_value",
                                     "isolation_signal", "isolation_sense")} | {"name": positional[0]}
                                    | {"location": options.get("location", "self")})
        elif command == "use_interface_cell":
            upf["cells"][option("strategy")] = tcl_words(option("lib_cells"))
        elif command == "define_isolation_cell":
            for cell in tcl_words(option("cells")):
                upf["isolation_cells"][cell] = {name: options.get(name) for name in
                                                ("enable", "power", "ground", "valid_location")} \
                    | {"non_dedicated": "non_dedicated" in flags}
    for name in ("PD_SW", "PD_AON"):
        if not {"elements", "power", "ground"} <= set(upf["domains"].get(name, {})):
            reader.error(f"upf: no domain {name} with elements and supplies in {path}")
    strategies = [strategy for strategy in upf["isolation"] if strategy["domain"] == "PD_SW"]
    if len(strategies) != 1 or strategies[0]["applies_to"] != "outputs" or strategies[0]["name"] not in upf["cells"]:
        reader.error("upf: expected one set_isolation on the outputs of PD_SW, mapped by use_interface_cell")
    upf["strategy"] = strategies[0]
    return upf


# Liberty of the clamp cells
def block(text, start):
    """Text of the brace group that opens at or after start"""
    depth, index = 0, text.index("{", start)
    for position in range(index, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[index + 1:position]
    return text[index + 1:]


def liberty_cell(paths, name):
    """Isolation mark, input pins and output functions of one cell, from the first Liberty file that has it"""
    for path in paths:
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as source:
            text = source.read()
        match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)", text)
        if not match:
            continue
        body = block(text, match.end())
        cell = {"isolation": re.search(r"\bis_isolation_cell\s*:\s*true\b", body) is not None,
                "inputs": [], "functions": {}, "file": os.path.basename(path)}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
            text_of_pin = block(body, pin.end())
            direction = re.search(r"\bdirection\s*:\s*(\w+)", text_of_pin)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", text_of_pin)
            if direction and direction.group(1) == "input":
                cell["inputs"].append(pin.group(1))
            elif function:
                cell["functions"][pin.group(1)] = function.group(1)
        return cell
    return None


def liberty_function(expression):
    """A Liberty function as a Python function of {pin: 0 or 1}"""
    tokens = re.findall(r"\w+|[!'()*&+|^]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            value = lambda pins: 1 - inner(pins)
        elif token == "(":
            value = disjunction()
            take()
        elif token in ("0", "1"):
            value = lambda pins, constant=int(token): constant
        else:
            value = lambda pins, pin=token: pins[pin]
        while peek() == "'":
            take()
            value = lambda pins, inner=value: 1 - inner(pins)
        return value

    def conjunction():
        value = factor()
        while peek() not in (None, ")", "+", "|"):
            operator = take() if peek() in ("*", "&", "^") else "*"
            right = factor()
            value = (lambda pins, a=value, b=right: a(pins) & b(pins)) if operator != "^" else \
                (lambda pins, a=value, b=right: a(pins) ^ b(pins))
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            right = conjunction()
            value = lambda pins, a=value, b=right: a(pins) | b(pins)
        return value
    return disjunction()


def element_of(name, elements):
    """The UPF element path (a tuple) that holds an instance of the flat netlist, whose hierarchy is / or ."""
    parts = tuple(re.split(r"[/.]", name))
    return next((parts[:size] for size in range(len(parts) + 1) if parts[:size] in elements), None)


# Layout
def cell_sizes(dbu):
    sizes, master = {}, None
    for name in reader.CELL_LEFS:
        with open(f"{reader.PLATFORM_LEF}/{name}") as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                    master = None
    return sizes


def read_def(path):
    """Components, regions, groups, and the special nets with their members and M1/M2 followpins"""
    design = {"components": {}, "regions": {}, "groups": {}, "special": {}, "dbu": 1000}
    section, statement, net = None, "", None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or section == "NETS" and words[0] != "END":
                continue
            if not section:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                section = words[0] if words[0] in ("COMPONENTS", "REGIONS", "GROUPS", "SPECIALNETS", "NETS") else None
            elif words[:2] == ["END", section]:
                section, statement = None, ""
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = design["special"].setdefault(words[1], {"members": set(), "rails": [], "open": True})
                if net["open"]:
                    members = re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0])
                    net["members"] |= {(instance.replace("\\", ""), pin) for instance, pin in members}
                    net["open"] = "+" not in line and ";" not in line
                rail = re.search(r"\b(M1|M2) \d+ \+ SHAPE FOLLOWPIN \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if rail:
                    x1, y1, x2, y2 = rail.group(2, 3, 4, 5)
                    x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
                    net["rails"].append((int(x1), int(y1), int(x2), int(y2)))
            else:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                text, statement = statement, ""
                words = text.split()
                name = words[1].replace("\\", "")
                if section == "COMPONENTS":
                    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    design["components"][name] = (words[2], place and (int(place[1]), int(place[2]), place[3]))
                elif section == "REGIONS":
                    corners = re.findall(r"\( (-?\d+) (-?\d+) \)", text)[:2]
                    design["regions"][name] = [int(value) for corner in corners for value in corner]
                elif section == "GROUPS":
                    region = re.search(r"\+ REGION (\S+)", text)
                    cells = {word.replace("\\", "") for word in text.split("+")[0].split()[2:] if word != ";"}
                    design["groups"][name] = (cells, region and region.group(1))
    return design


# Functions of the RTL's names and of the netlist's nets, as (leaves, truth table)
def rtl_function(assigns, name, depth=0):
    """A register or port is a leaf; an assign is evaluated over the leaves behind it"""
    if name not in assigns:
        return ([name], {(0,): 0, (1,): 1}) if re.fullmatch(r"[A-Za-z_]\w*", name) else None
    expression = assigns[name]
    if depth > 16 or not re.fullmatch(r"[\w\s&|^~!()]+", expression):
        return None
    parts = {word: rtl_function(assigns, word, depth + 1) for word in set(re.findall(r"[A-Za-z_]\w*", expression))}
    if None in parts.values():
        return None
    leaves = sorted({leaf for part in parts.values() for leaf in part[0]})
    if len(leaves) > 16:
        return None

    def evaluate(values):
        env = {word: lookup(part, values) for word, part in parts.items()}
        return eval(expression.replace("!", "~"), {"__builtins__": {}}, env) & 1
    return leaves, {bits: evaluate(dict(zip(leaves, bits))) for bits in itertools.product((0, 1), repeat=len(leaves))}


def netlist_function(design, wires, directions, net, limit=64):
    """Ports and registers (named as in the RTL, before yosys' $ suffix) are the leaves"""
    cells, leaves = {}, {}

    def visit(net):
        if net in leaves or net in cells or len(cells) > limit:
            return
        drivers = wires.drivers.get(net, [])
        cell, pin = drivers[0] if len(drivers) == 1 else ("", "")
        master = wires.masters.get(cell, "")
        if net in ("1'b0", "1'b1"):
            cells[net] = (lambda inputs, constant=int(net[-1]): constant, [])
        elif cell == "port":
            leaves[net] = (pin, 0)
        elif FLOP.match(master) and "$" in cell and pin in ("Q", "QN"):
            leaves[net] = (cell.split("$")[0], int(pin == "QN"))
        elif family(master)[0] in FUNCTIONS:
            inputs = [other for pin, other in design.instances[cell][1] if directions[master].get(pin) == "INPUT"]
            cells[net] = (FUNCTIONS[family(master)[0]], inputs)
            for other in inputs:
                visit(other)
        else:
            cells[net] = None
    visit(net)
    if len(cells) > limit or None in cells.values():
        return None
    names = sorted({leaf for leaf, _ in leaves.values()})

    def evaluate(net, values):
        if net in leaves:
            return values[leaves[net][0]] ^ leaves[net][1]
        function, inputs = cells[net]
        return int(bool(function([evaluate(other, values) for other in inputs])))
    return names, {bits: evaluate(net, dict(zip(names, bits))) for bits in itertools.product((0, 1), repeat=len(names))}


def lookup(function, values):
    return function[1][tuple(values[leaf] for leaf in function[0])]


def difference(first, second):
    """None when the two functions are equal, else an input where they differ"""
    leaves = sorted(set(first[0]) | set(second[0]))
    for bits in itertools.product((0, 1), repeat=len(leaves)):
        values = dict(zip(leaves, bits))
        if lookup(first, values) != lookup(second, values):
            return " ".join(f"{leaf}={bit}" for leaf, bit in values.items())
    return None


class Check:
    def __init__(self, arguments):
        for path in (arguments.upf, arguments.netlist, arguments.layout, arguments.rtl, arguments.domain_cells):
            if path and not os.path.isfile(path):
                reader.error(f"upf: no file {path}")
        self.arguments = arguments
        self.upf = read_upf(arguments.upf)
        self.layout = read_def(arguments.layout)
        self.components = self.layout["components"]
        if arguments.strict:
            self.design = reader.read_hierarchy(arguments.netlist)
            self.by_def_name()
        else:
            self.design = reader.read_verilog(arguments.netlist)
        self.directions = reader.pin_directions()
        self.wires = reader.Connectivity(self.design, self.directions)
        self.sizes = cell_sizes(self.layout["dbu"])
        self.switched, self.always_on = self.upf["domains"]["PD_SW"], self.upf["domains"]["PD_AON"]
        group = self.layout["groups"].get("PD_SW", (set(), None))
        if group[1] not in self.layout["regions"]:
            reader.error(f"upf: no fence group PD_SW with a region in {arguments.layout}")
        self.group, self.region = group[0], self.layout["regions"][group[1]]
        self.supply = {instance: net for net, data in self.layout["special"].items()
                       for instance, pin in data["members"] if pin == "VDD"}
        self.ground = {instance: net for net, data in self.layout["special"].items()
                       for instance, pin in data["members"] if pin == "VSS"}
        self.results = {}

    def by_def_name(self):
        """Leaf cells of the netlist keyed by their DEF component. The DEF keeps the flat names, so a cell that
        the flow added inside a module instance is found by its own name when its path is not a component."""
        self.paths, instances, self.unmatched, self.shared = {}, {}, [], []
        for name, (master, connections) in self.design.instances.items():
            path = self.design.paths[name]
            component = name if name in self.components else path[-1]
            if component not in self.components:
                self.unmatched.append(name)
                component = name
            if component in instances:
                self.shared.append(f"{'/'.join(self.paths[component])} and {name} of the netlist are both "
                                   f"{component} of the DEF")
                continue
            instances[component], self.paths[component] = (master, connections), path
        self.design.instances = instances

    def report(self, item, title, problems, figures):
        for line in problems[:8]:
            print(f"  {line}")
        if len(problems) > 8:
            print(f"  ... and {len(problems) - 8} more")
        self.results[item] = not problems
        print(f"{'FAIL' if problems else 'PASS'} {item}. {title}: {figures}")

    def box(self, name):
        master, place = self.components[name]
        if not place or master not in self.sizes:
            return None
        width, height = self.sizes[master][::-1] if place[2] in ("E", "W", "FE", "FW") else self.sizes[master]
        return place[0], place[1], place[0] + width, place[1] + height

    def inside(self, name):
        cell, (lx, ly, ux, uy) = self.box(name), self.region
        return cell is not None and lx <= cell[0] and cell[2] <= ux and ly <= cell[1] and cell[3] <= uy

    def overlaps(self, name):
        cell, (lx, ly, ux, uy) = self.box(name), self.region
        return cell is not None and cell[0] < ux and cell[2] > lx and cell[1] < uy and cell[3] > ly

    # a. Members of PD_SW
    def members(self):
        components, wires, power = self.components, self.wires, self.switched["power"]
        problems = [f"{name} of the netlist is not in the DEF" for name in self.design.instances
                    if name not in components]
        problems += [f"{name} is {components[name][0]} in the DEF but {master} in the netlist"
                     for name, (master, _) in self.design.instances.items()
                     if name in components and components[name][0] != master]
        problems += [f"{name} ({master}) is in the DEF but not in the netlist"
                     for name, (master, _) in components.items()
                     if name not in self.design.instances and not PHYSICAL.match(master)]
        elements = {tuple(re.split(r"[/.]", element)) if element != "." else ()
                    for element in self.switched["elements"]}
        by_upf = {name: element_of(name, elements) for name in components}
        by_upf = {name for name, element in by_upf.items() if element is not None}
        used = {element_of(name, elements) for name in by_upf}
        problems += [f"element {'/'.join(element)} of PD_SW holds no cell" for element in elements - used]
        on_switched = {name for name in components if self.supply.get(name) == power}
        self.domain = members = self.group | on_switched
        problems += [f"{name} is in PD_SW by the UPF but not in the fence group"
                     for name in sorted(by_upf - self.group)]
        problems += [f"{name} is in the fence group but on {self.supply.get(name)}"
                     for name in sorted(self.group - on_switched)]
        problems += [f"{name} is on {power} but not in the fence group" for name in sorted(on_switched - self.group)]

        # Flow cells: taps, fill and decaps, and buffers or inverters whose driver or every load is in the domain
        buffers, physical, named = [], [], []
        for name in sorted(members - by_upf):
            master = components[name][0]
            if PHYSICAL.match(master):
                physical.append(name)
                continue
            known = name in self.design.instances
            drivers = [driver for driver, _ in wires.drivers.get(wires.pin_net(name, "A"), [])] if known else []
            loads = [load for net in (wires.output_nets(name, self.directions) if known else [])
                     for load, _ in wires.loads.get(net, []) if load not in ("port", "assign")]
            if BUFFERING.match(master) and (set(drivers) & members or loads and set(loads) <= members):
                buffers.append(name)
                named += [name] if re.search(r"(^|[/.])_\d+_$", name) else []
            else:
                problems.append(f"{name} ({master}) is on {power} in the fence but in no element of PD_SW")
        outside = [name for name in sorted(members) if not self.inside(name)]
        intruders = [name for name in sorted(set(components) - members) if self.overlaps(name)]
        problems += [f"{name} of PD_SW lies outside the region" for name in outside]
        problems += [f"{name} ({components[name][0]}) lies in the region but is not in PD_SW" for name in intruders]
        if self.arguments.domain_cells:
            with open(self.arguments.domain_cells) as source:
                listed = {line.strip().replace("\\", "") for line in source if line.strip()}
            expected = {name for name in members if not PHYSICAL.match(components[name][0])}
            problems += [f"{name} is listed in {self.arguments.domain_cells} but not in PD_SW"
                         for name in sorted(listed - expected)]
            problems += [f"{name} of PD_SW is not listed in {self.arguments.domain_cells}"
                         for name in sorted(expected - listed)]
        region = " ".join(f"{value / self.layout['dbu']:g}" for value in self.region)
        listed = " ".join(self.switched["elements"][:3]) + (f" and {len(elements) - 3} more" * (len(elements) > 3))
        self.report("a", "PD_SW members", problems,
                    f"elements {{{listed}}} hold {len(by_upf)} cells; flow cells "
                    f"{len(buffers)} buffers and inverters ({len(named)} named by synthesis"
                    f"{': ' + ' '.join(named[:4]) if named else ''}{' ...' * (len(named) > 4)}) and {len(physical)} taps, fill and decaps; fence "
                    f"group {len(self.group)}, on {power} {len(on_switched)}; region "
                    f"({region}) with {len(outside)} "
                    f"members outside it and {len(intruders)} other cells in it")

    # a. Members of PD_SW, by the UPF's elements over the netlist's hierarchy, against the supplies of the DEF
    def members_strict(self):
        components, domains = self.components, self.upf["domains"]
        problems = list(self.shared)
        problems += [f"{name} of the netlist is not in the DEF" for name in self.unmatched]
        problems += [f"{name} is {components[name][0]} in the DEF but {master} in the netlist"
                     for name, (master, _) in self.design.instances.items()
                     if name in components and components[name][0] != master]
        problems += [f"{name} ({master}) is in the DEF but not in the netlist"
                     for name, (master, _) in components.items()
                     if name not in self.design.instances and not PHYSICAL.match(master)]

        # Elements name a module instance or a leaf cell of the netlist, and . the top.
        leaves = {path: name for name, path in self.paths.items()}
        owner = {}
        for domain, data in sorted(domains.items()):
            for element in data.get("elements", []):
                path = () if element == "." else tuple(element.split("/"))
                if path and path not in self.design.scopes and path not in leaves:
                    problems.append(f"element {element} of {domain} names no instance of the netlist")
                elif owner.setdefault(path, domain) != domain:
                    problems.append(f"element {element} is in both {owner[path]} and {domain}")

        def domain_of(path):
            return next((owner[path[:size]] for size in range(len(path), -1, -1) if path[:size] in owner), None)
        self.cell_domain = {name: domain_of(path) for name, path in self.paths.items()}
        counts, wrong = {}, 0
        for name in sorted(self.cell_domain):
            domain = self.cell_domain[name]
            counts[domain] = counts.get(domain, 0) + 1
            if domain is None:
                problems.append(f"{name} is in no power domain")
                continue
            power, ground = domains[domain].get("power"), domains[domain].get("ground")
            supply, return_net = self.supply.get(name), self.ground.get(name, self.ground.get("*"))
            if supply != power or return_net != ground:
                wrong += 1
                problems.append(f"{name} ({components.get(name, ('?',))[0]}) is in {domain} by the UPF "
                                f"({power}, {ground}) but on {supply} and {return_net} in the DEF")
        switched = {name for name, domain in self.cell_domain.items() if domain == "PD_SW"}
        scopes = [path for path in owner if owner[path] == "PD_SW"]
        added = sum(1 for name in switched if not any(name == "/".join(path) or name.startswith("/".join(path) + "/")
                                                      for path in scopes))
        used = {path[:size] for name in switched for path in [self.paths[name]] for size in range(len(path) + 1)}
        problems += [f"element {'/'.join(path)} of PD_SW holds no cell" for path in scopes if path not in used]

        # The layout's own domain: the fence group and the cells on VDD_SW, taps, fill and decaps included
        power = self.switched["power"]
        on_switched = {name for name in components if self.supply.get(name) == power}
        problems += [f"{name} is in the fence group but on {self.supply.get(name)}"
                     for name in sorted(self.group - on_switched)]
        problems += [f"{name} is on {power} but not in the fence group" for name in sorted(on_switched - self.group)]
        physical = sorted(name for name in on_switched if PHYSICAL.match(components[name][0]))
        self.domain = switched
        outside = [name for name in sorted(switched | on_switched) if not self.inside(name)]
        intruders = [name for name in sorted(set(components) - switched - on_switched) if self.overlaps(name)]
        problems += [f"{name} of PD_SW lies outside the region" for name in outside]
        problems += [f"{name} ({components[name][0]}) lies in the region but is not in PD_SW" for name in intruders]
        if self.arguments.domain_cells:
            with open(self.arguments.domain_cells) as source:
                listed = {line.strip().replace("\\", "") for line in source if line.strip()}
            problems += [f"{name} is listed in {self.arguments.domain_cells} but not in PD_SW by the UPF"
                         for name in sorted(listed - switched)]
            problems += [f"{name} of PD_SW by the UPF is not listed in {self.arguments.domain_cells}"
                         for name in sorted(switched - listed)]
        instances = " ".join(f"{'/'.join(path)} ({module})" for path, module in sorted(self.design.scopes.items()))
        listed = " ".join(self.switched["elements"][:3]) + (f" and {len(self.switched['elements']) - 3} more"
                                                           * (len(self.switched["elements"]) > 3))
        self.report("a", "PD_SW members", problems,
                    f"module instances {instances or 'none'}; elements {{{listed}}} hold {len(switched)} cells, "
                    f"{added} of them named outside the elements; PD_AON holds {counts.get('PD_AON', 0)}; "
                    f"{wrong} cells whose domain's supplies differ from theirs in the DEF; "
                    f"{len(physical)} taps, fill and decaps on {power}, outside the netlist; fence group "
                    f"{len(self.group)}, on {power} {len(on_switched)}; {len(outside)} members outside the region "
                    f"and {len(intruders)} other cells in it")

    # Clamps, the loads outside PD_SW of the nets it drives, and their enables back through buffers and inverters
    def clamps(self):
        wires, self.clamp_problems, self.leaving, self.clamp_pins = self.wires, [], 0, {}
        for net, drivers in wires.drivers.items():
            if not any(driver in self.domain for driver, _ in drivers):
                continue
            outside = [(load, pin) for load, pin in wires.loads.get(net, []) if load not in self.domain]
            self.leaving += bool(outside)
            for load, pin in outside:
                if load in ("port", "assign") or load in self.clamp_pins:
                    self.clamp_problems.append(f"{net} leaves PD_SW into {load} {pin} without a clamp of its own")
                else:
                    self.clamp_pins[load] = pin
        self.roots = {}
        declared = self.upf["isolation_cells"] if self.arguments.strict else {}
        for name, data_pin in self.clamp_pins.items():
            master, connections = self.design.instances[name]
            enables = [net for pin, net in connections
                       if pin != data_pin and self.directions[master].get(pin) == "INPUT"]
            if master in declared:
                enable = declared[master]["enable"]
                enables = [net for pin, net in connections if pin == enable and pin != data_pin]
            net, inversions, chain = (enables[0] if len(enables) == 1 else None), 0, []
            while net:
                drivers = wires.drivers.get(net, [])
                if len(drivers) != 1 or not BUFFERING.match(wires.masters.get(drivers[0][0], "")):
                    break
                inversions += family(wires.masters[drivers[0][0]])[0] in ("INV", "CKINV")
                chain.append(drivers[0][0])
                net = wires.pin_net(drivers[0][0], "A")
            self.roots[name] = (net, inversions, chain)

    # b. Isolation signal
    def signal(self):
        wires, signal = self.wires, self.upf["strategy"]["isolation_signal"]
        roots = sorted({root for root, _, _ in self.roots.values() if root})
        self.signal_root = None
        if len(roots) != 1:
            return self.report("b", "isolation signal", [f"the clamp enables come from {len(roots)} nets"],
                               f"{signal}; roots {' '.join(roots[:6])}")
        root = roots[0]
        unreached = sorted(name for name, (net, _, _) in self.roots.items() if net != root)
        problems = []
        driver = wires.drivers[root][0][0]
        gate = f"{wires.masters.get(driver, 'port')} {driver}"
        chain = {cell for _, _, cells in self.roots.values() for cell in cells}
        with open(self.arguments.rtl) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
        assigns = dict(re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", text))
        if signal.replace("/", ".") in wires.drivers or signal in wires.drivers:
            how = "by name"
            if root not in (signal, signal.replace("/", ".")):
                problems.append(f"the clamp enables trace back to {root}, not to {signal}")
        else:
            expected = rtl_function(assigns, signal)
            actual = netlist_function(self.design, wires, self.directions, root)
            how = f"by its function over {', '.join(actual[0]) if actual else '?'}, since the netlist has no such name"
            if expected is None or actual is None:
                problems.append(f"can't evaluate {signal if expected is None else root} in the "
                                f"{'RTL top' if expected is None else 'netlist'}")
            elif difference(expected, actual):
                match = next((name for name in list(assigns) + actual[0] if rtl_function(assigns, name)
                              and not difference(rtl_function(assigns, name), actual)), "no signal")
                problems.append(f"the clamp enables trace back to {root}, which is {match} of the RTL, not {signal}; "
                                f"they differ at {difference(expected, actual)}")
        matched = not problems
        self.signal_root = root if matched else None
        problems += [f"{name} has no single enable input behind buffers" for name in unreached]
        others = [f"{load} {pin}" for net in [root] + [wires.pin_net(cell, "Y") for cell in chain]
                  for load, pin in wires.loads.get(net, []) if load not in chain and load not in self.clamp_pins]
        self.report("b", "isolation signal", problems,
                    f"the enables of {len(self.clamp_pins) - len(unreached)} of {len(self.clamp_pins)} clamps trace "
                    f"back through {len(chain)} buffers and "
                    f"inverters, and no other gate, to {root}, the output of {gate}; "
                    f"{'' if matched else 'not '}{signal} {how}; {len(others)} other loads on the way")

    # c. Clamp cells, place and polarity
    def clamp_cells(self):
        strategy, power = self.upf["strategy"], self.always_on["power"]
        names = self.upf["cells"][strategy["name"]]
        sense, value = int(strategy["isolation_sense"] == "high"), int(strategy["clamp_value"])
        problems, masters, misplaced, wrong = list(self.clamp_problems), {}, 0, 0
        for name in sorted(self.clamp_pins):
            master = self.wires.masters[name]
            masters[master] = masters.get(master, 0) + 1
            if master not in names:
                problems.append(f"{name} reads PD_SW but is {master}, not {' or '.join(names)}")
            inside = self.overlaps(name)
            if name in self.domain or self.supply.get(name) != power or inside:
                misplaced += 1
                problems.append(f"{name} is on {self.supply.get(name)}, {'in' if name in self.domain else 'not in'} "
                                f"PD_SW and {'inside' if inside else 'outside'} the region")
            root, inversions, _ = self.roots[name]
            function = FUNCTIONS.get(family(master)[0])
            for isolating, data in itertools.product((1, 0), (0, 1)):
                enable = (sense if isolating else 1 - sense) ^ inversions % 2
                output = None if root is None or function is None else int(bool(function([data, enable])))
                if output != (value if isolating else data):
                    wrong += 1
                    problems.append(f"{name} gives {output} with the isolation {'on' if isolating else 'off'} and data "
                                    f"{data} ({inversions} inversions from {root})")
                    break
        exact = sum(masters.get(cell, 0) for cell in names)
        others = {master: count for master, count in masters.items() if master not in names}
        self.report("c", "clamps", problems,
                    f"{self.leaving} nets leave PD_SW onto {len(self.clamp_pins)} clamps: {exact} {' '.join(names)}, "
                    f"{len(self.clamp_pins) - exact} other"
                    f"{' (' + ', '.join(f'{n} {m}' for m, n in sorted(others.items())) + ')' if others else ''}; "
                    f"{misplaced} off {power} or in "
                    f"PD_SW or the region; {wrong} that do not clamp to {value} with the isolation signal "
                    f"{strategy['isolation_sense']}")

    # c. Clamp cells by their declaration and Liberty function, place and polarity
    def clamp_cells_strict(self):
        strategy, power = self.upf["strategy"], self.always_on["power"]
        names, declared = self.upf["cells"][strategy["name"]], self.upf["isolation_cells"]
        signal, sense = strategy["isolation_signal"], int(strategy["isolation_sense"] == "high")
        value = int(strategy["clamp_value"])
        problems, cells, shown = list(self.clamp_problems), {}, []
        if not self.clamp_pins:
            problems.append("no net leaves PD_SW, so the strategy isolates nothing")

        # Declared cells: the enable level that holds the output, and the value it holds
        for cell in names:
            declaration = declared.get(cell)
            liberty = liberty_cell(self.arguments.liberty, cell)
            if declaration is None:
                problems.append(f"{cell}, named by use_interface_cell for {strategy['name']}, has no "
                                "define_isolation_cell")
                continue
            if liberty is None:
                problems.append(f"{cell} is in none of the Liberty files given")
                continue
            enable, inputs, outputs = declaration["enable"], liberty["inputs"], liberty["functions"]
            if enable not in inputs or len(inputs) != 2 or len(outputs) != 1:
                problems.append(f"{cell} has inputs {' '.join(inputs)} and outputs {' '.join(outputs)}, so {enable} "
                                "can't be the enable of a gate with one data input")
                continue
            if not liberty["isolation"] and not declaration["non_dedicated"]:
                problems.append(f"{cell} is no isolation cell in {liberty['file']}, so its define_isolation_cell "
                                "must be -non_dedicated")
            location = declaration["valid_location"]
            if location in ("source", "off") and strategy["location"] == "parent":
                problems.append(f"{cell} is valid only in the {location} domain, but the strategy places it in "
                                "the parent")
            function = liberty_function(next(iter(outputs.values())))
            data = next(pin for pin in inputs if pin != enable)
            held = {level: {function({enable: level, data: bit}) for bit in (0, 1)} for level in (0, 1)}
            active = [level for level in (0, 1) if len(held[level]) == 1]
            if len(active) != 1 or any(function({enable: 1 - active[0], data: bit}) != bit for bit in (0, 1)):
                problems.append(f"{cell} ({next(iter(outputs.values()))}) does not pass {data} at one level of "
                                f"{enable} and hold it at the other")
                continue
            clamp = held[active[0]].pop()
            if clamp != value:
                problems.append(f"{cell} holds {clamp} with {enable} at {active[0]}, but {strategy['name']} "
                                f"clamps to {value}")
            cells[cell] = (enable, data, active[0])
            shown.append(f"{cell} holds {clamp} with {enable} at {active[0]}"
                         f"{', non-dedicated' if declaration['non_dedicated'] else ''}")

        # Every clamp: the declared cell, data on its data pin, and its enable from the isolation signal
        counted, misplaced, undriven, inverted = 0, 0, 0, 0
        for name in sorted(self.clamp_pins):
            master, data_pin = self.wires.masters[name], self.clamp_pins[name]
            inside = self.overlaps(name)
            if name in self.domain or self.supply.get(name) != power or inside:
                misplaced += 1
                problems.append(f"{name} is on {self.supply.get(name)}, {'in' if name in self.domain else 'not in'} "
                                f"PD_SW and {'inside' if inside else 'outside'} the region")
            if master not in cells:
                problems.append(f"{name} reads PD_SW but is {master}, not a declared cell of {strategy['name']}")
                continue
            enable, data, active = cells[master]
            counted += 1
            if data_pin != data:
                problems.append(f"{name} takes PD_SW's data on {data_pin}, not on {data}")
            root, inversions, _ = self.roots[name]
            if root is None or root != self.signal_root:
                undriven += 1
                problems.append(f"{name}'s {enable} is driven from {root}, not from {signal}")
            elif (sense ^ inversions % 2) != active:
                inverted += 1
                problems.append(f"{name}'s {enable} is at {sense ^ inversions % 2} with {signal} "
                                f"{strategy['isolation_sense']}, so it does not clamp")
        self.report("c", "clamps", problems,
                    f"{self.leaving} nets leave PD_SW onto {len(self.clamp_pins)} clamps, {counted} of them declared "
                    f"cells ({'; '.join(shown) or 'none declared'}); {undriven} enables not from {signal}, "
                    f"{inverted} at the wrong level; {misplaced} off {power} or in PD_SW or the region")

    # d. Supply nets and the region's rails
    def supplies(self):
        power, ground = self.switched["power"], self.switched["ground"]
        lx, ly, ux, uy = self.region
        special, declared = sorted(self.layout["special"]), sorted(self.upf["supply_nets"])
        problems = [f"the UPF declares {' '.join(declared)}, the DEF has {' '.join(special)}"] * (special != declared)
        rails, astray = {}, 0
        for net, data in self.layout["special"].items():
            for x1, y1, x2, y2 in data["rails"]:
                if ly <= min(y1, y2) and max(y1, y2) <= uy and min(x1, x2) < ux and max(x1, x2) > lx:
                    rails[net] = rails.get(net, 0) + 1
                elif net == power:
                    astray += 1
        problems += [f"{count} M1/M2 rails of {net} lie in the region" for net, count in rails.items()
                     if net not in (power, ground)]
        problems += [] if rails.get(power) else [f"no M1/M2 rail of {power} in the region"]
        problems += [f"{astray} M1/M2 rails of {power} lie outside the region"] if astray else []
        self.report("d", "supplies", problems,
                    f"supply nets {' '.join(declared)} in the UPF, {' '.join(special)} in the DEF; M1/M2 rails in the "
                    f"region {', '.join(f'{rails.get(net, 0)} {net}' for net in special)}; "
                    f"{astray} of {power} outside it")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--domain-cells", help="the switched cells that check-layout lists, compared when given")
    parser.add_argument("--rtl", default=RTL_TOP, help="the top RTL, for names that synthesis did not keep")
    parser.add_argument("--strict", action="store_true",
                        help="domains by the netlist's hierarchy alone, and clamps by their declared cell")
    parser.add_argument("--liberty", nargs="+", default=[], help="Liberty files of the clamp cells, with --strict")
    arguments = parser.parse_args()
    if arguments.strict and not arguments.liberty:
        reader.error("upf: --strict needs the clamp cells' Liberty files (--liberty)")
    check = Check(arguments)
    if arguments.strict:
        check.members_strict()
    else:
        check.members()
    check.clamps()
    check.signal()
    if arguments.strict:
        check.clamp_cells_strict()
    else:
        check.clamp_cells()
    check.supplies()
    failed = [item for item, ok in sorted(check.results.items()) if not ok]
    print(f"{'FAIL' if failed else 'PASS'} upf: {len(check.results) - len(failed)} of {len(check.results)} items pass"
          f"{', ' + ' '.join(failed) + ' fail' if failed else ''}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
