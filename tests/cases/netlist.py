"""Readers for the flat layout netlist, the layout DEF and the cell LEF, shared by the project's checks"""
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def error(message):
    """A check that cannot run stops here, with a status that never reads as a found fault"""
    print(f"ERROR {message}")
    sys.exit(2)


def pin_directions(paths=None):
    """Direction of every pin of every cell, as {master: {pin: 'INPUT'|'OUTPUT'|...}}, bus bits folded"""
    paths = paths or [f"{PLATFORM_LEF}/{name}" for name in CELL_LEFS]
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Netlist:
    """One flat module: ports, instances and their pin connections, and assigns"""

    def __init__(self):
        self.ports = {}        # port bit -> 'input' | 'output'
        self.instances = {}    # name -> (master, [(pin, net), ...]) with bus pins split into bits
        self.assigns = []      # (target net, source net)
        self.written = {}      # net -> its reference as written in Verilog


def _split_expression(text):
    """Net bits of a connection: a net, a bit, a concatenation (most significant first) or a constant"""
    text = text.strip()
    if text.startswith("{"):
        return re.findall(r"\\\S+\s|[^,{}\s]+", text)
    return [text] if text else []


def _key(reference):
    return reference.strip().lstrip("\\")


def read_verilog(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    return _read_module(text)


def _read_module(text):
    netlist = Netlist()
    body = text[text.index(";") + 1:]
    widths = {}
    netlist.widths = widths
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            direction, high, low, name = match.groups()
            if high is None:
                netlist.ports[name] = direction
            else:
                widths[name] = (int(high), int(low))
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    netlist.ports[f"{name}[{bit}]"] = direction
        elif head in ("wire", "inout", "endmodule"):
            continue
        elif head == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            target, source = match.group(1), match.group(2)
            netlist.assigns.append((_key(target), _key(source)))
            netlist.written.setdefault(_key(target), target.strip())
            netlist.written.setdefault(_key(source), source.strip())
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                error(f"netlist: can't read the statement '{statement[:80]}'")
            master, name, pins = match.group(1), _key(match.group(2)), match.group(3)
            connections = []
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", pins, re.S):
                bits = _split_expression(expression)
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    connections.append((pin_bit, _key(bit)))
                    netlist.written.setdefault(_key(bit), bit.strip())
            netlist.instances[name] = (master, connections)
    for name in netlist.ports:
        netlist.written.setdefault(name, name)
    return netlist


def read_hierarchy(path):
    """All modules flattened from the top, the one module that no other instantiates. Leaves and nets inside
    a module instance are named by their path joined with /. The path of every leaf is kept as a tuple in
    .paths and the module of every module instance in .scopes, so an escaped name with a / in it is never
    taken for hierarchy."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    modules = {}
    for chunk in re.split(r"\bendmodule\b", text):
        match = re.search(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", chunk)
        if not match:
            continue
        module = _read_module(chunk[match.start():])
        modules[_key(match.group(1))] = module
    used = {master for module in modules.values() for master, _ in module.instances.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        error(f"netlist: {len(tops)} top modules in {path}")
    flat = Netlist()
    flat.ports = dict(modules[tops[0]].ports)
    flat.widths = dict(modules[tops[0]].widths)
    flat.paths, flat.scopes, flat.top = {}, {}, tops[0]
    owners = {}

    def net_name(scope, net, bindings):
        if net in bindings:
            return bindings[net]
        if re.fullmatch(r"\d+'[bBhHdD][0-9a-fA-FxXzZ_]+", net) or not scope:
            return net
        name = "/".join(scope + (net,))
        if owners.setdefault(name, scope) != scope:
            error(f"netlist: net {name} of {'/'.join(scope)} has the name of a net of another scope")
        return name

    def expand(module, scope, bindings, connections):
        """Bits of a module instance's pins by port bit, with each bus index as the module declares it"""
        bits = {}
        for pin, net in connections:
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            base, position = (match.group(1), int(match.group(2))) if match else (pin, None)
            if base in module.widths:
                high, low = module.widths[base]
                if position is None and high != low:
                    error(f"netlist: bus port {base} is connected as one bit in {'/'.join(scope) or 'the top'}")
                position = position or 0
                index = low + position if high >= low else low - position
                bits[f"{base}[{index}]"] = net_name(scope, net, bindings)
            else:
                bits[pin] = net_name(scope, net, bindings)
        return bits

    def visit(name, scope, bindings):
        module = modules[name]
        for instance, (master, connections) in module.instances.items():
            path = scope + (instance,)
            if master in modules:
                flat.scopes[path] = master
                visit(master, path, expand(modules[master], scope, bindings, connections))
                continue
            joined = "/".join(path)
            if joined in flat.instances:
                error(f"netlist: two instances are named {joined}")
            flat.instances[joined] = (master, [(pin, net_name(scope, net, bindings)) for pin, net in connections])
            flat.paths[joined] = path
        for target, source in module.assigns:
            flat.assigns.append((net_name(scope, target, bindings), net_name(scope, source, bindings)))

    visit(tops[0], (), {})
    for name in flat.ports:
        flat.written.setdefault(name, name)
    return flat


def reference(netlist, net, scope="dut"):
    """Hierarchical reference to a net of the netlist from the testbench"""
    written = netlist.written.get(net, net)
    if written.startswith("\\"):
        return f"{scope}.{written} "
    return f"{scope}.{written}"


def instance_reference(name, scope="dut"):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return f"{scope}.{name}"
    return f"{scope}.\\{name} "


class Connectivity:
    """Driver and loads of every net: ('port', name) or (instance, pin)"""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        self.masters = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers.setdefault(port, []).append(("port", port))
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, connections) in netlist.instances.items():
            self.masters[name] = master
            pins = directions.get(master)
            if pins is None:
                error(f"netlist: no LEF view of {master} ({name})")
            for pin, net in connections:
                direction = pins.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    error(f"netlist: {master} has no pin {pin}")
                side = self.drivers if direction == "OUTPUT" else self.loads
                side.setdefault(net, []).append((name, pin))
        for target, source in netlist.assigns:
            self.loads.setdefault(source, []).append(("assign", target))
            self.drivers.setdefault(target, []).append(("assign", source))

    def pin_net(self, instance, pin):
        for name, net in self.netlist.instances[instance][1]:
            if name == pin:
                return net
        return None

    def output_nets(self, instance, directions):
        master, connections = self.netlist.instances[instance]
        return [net for pin, net in connections
                if directions[master].get(re.sub(r"\[\d+\]$", "", pin)) == "OUTPUT"]


def read_def(path):
    """Components with master and location, the named regions and their groups, net members and their USE,
    and the count that each section declares"""
    design = {"components": {}, "regions": {}, "groups": {}, "nets": {}, "pins": {}, "dbu": 1000,
              "uses": {}, "declared": {}}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not section:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    design["dbu"] = int(match.group(1))
                match = re.match(r"(COMPONENTS|REGIONS|GROUPS|NETS|PINS)\s+(\d+)\s*;", stripped)
                if match:
                    section = match.group(1)
                    design["declared"][section] = int(match.group(2))
                continue
            if stripped.startswith(f"END {section}"):
                section = None
                statement = ""
                continue
            if section == "NETS" and (stripped.startswith("+ ROUTED") or stripped.startswith("NEW ")):
                # Wiring of a routed net is skipped line by line; only its members count.
                if stripped.endswith(";"):
                    _def_statement(design, section, statement)
                    statement = ""
                continue
            statement += " " + stripped
            if stripped.endswith(";"):
                _def_statement(design, section, statement)
                statement = ""
    return design


def _def_statement(design, section, statement):
    statement = statement.strip()
    if not statement.startswith("-"):
        return
    words = statement.split()
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        location = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        region = re.search(r"\+ REGION (\S+)", statement)
        design["components"][name] = {
            "master": words[2],
            "location": (int(location.group(1)), int(location.group(2))) if location else None,
            "region": region.group(1) if region else None,
        }
    elif section == "REGIONS":
        boxes = [tuple(map(int, box)) for box in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)]
        design["regions"][name] = boxes
    elif section == "GROUPS":
        head = statement.split("+")[0].split()
        region = re.search(r"\+ REGION (\S+)", statement)
        design["groups"][name] = {"members": [word.replace("\\", "") for word in head[2:] if word != ";"],
                                  "region": region.group(1) if region else None}
    elif section == "NETS":
        members = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][name] = [(instance.replace("\\", ""), pin) for instance, pin in members]
        use = re.search(r"\+ USE (\w+)", statement)
        design["uses"][name] = use.group(1) if use else None
    elif section == "PINS":
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        design["pins"][name] = direction.group(1) if direction else None
