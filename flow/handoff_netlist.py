"""Hand-off netlist with the switched domain as a module instance, from the router's flat netlist and the DEF"""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def stop(message):
    print(f"handoff netlist: {message}")
    sys.exit(1)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def written(name):
    return name if SIMPLE.fullmatch(name) else f"\\{name} "


# Pin directions from the cell LEFs
def pin_directions(paths):
    directions, master, pin = {}, None, None
    for path in paths:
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
                elif words[:2] == ["END", pin]:
                    pin = None
    return directions


# Supply of every component's power pin
def read_supplies(path, power_pin):
    components, supplies, section, net = set(), {}, None, None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                components.add(words[1].replace("\\", ""))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                head = line.split("+")[0] if net else ""
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                    if pin != power_pin:
                        continue
                    if instance == "*":
                        stop(f"{path} joins every {power_pin} pin to {net} by wildcard, so the supply of a cell "
                             "cannot be told")
                    supplies[instance.replace("\\", "")] = net
                if "+" in line or ";" in line:
                    net = None
    return components, supplies


# Flat netlist
class Statement:
    def __init__(self, kind, start, end, tokens):
        self.kind, self.start, self.end, self.tokens = kind, start, end, tokens


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    body = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: " " * len(match.group()), text, flags=re.S)
    statements, tokens, start = [], [], None
    for match in TOKEN.finditer(body):
        token = match.group()
        if start is None:
            start = match.start()
        if token == "endmodule":
            statements.append(Statement("endmodule", start, match.end(), [token]))
            tokens, start = [], None
            continue
        tokens.append(token)
        if token == ";":
            head = tokens[0]
            kind = head if head in ("module", "input", "output", "inout", "wire", "assign") else "cell"
            statements.append(Statement(kind, start, match.end(), tokens))
            tokens, start = [], None
    modules = [statement for statement in statements if statement.kind == "module"]
    if len(modules) != 1:
        stop(f"{path} holds {len(modules)} modules, not one flat module")
    return text, statements


def bus_width(tokens):
    """(high, low) of a declaration, or None for a scalar"""
    if tokens[1] == "[":
        return int(tokens[2]), int(tokens[4])
    return None


def declared_names(tokens):
    names = [plain(token) for token in tokens[1:-1] if token != ","]
    if tokens[1] == "[":
        names = [plain(token) for token in tokens[6:-1] if token != ","]
    return names


def expression_bits(tokens, buses):
    """Net bits of one connection, most significant first"""
    bits, index = [], 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            bits.append(f"{plain(token)}[{tokens[index + 2]}]")
            index += 4
            continue
        name = plain(token)
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        else:
            bits.append(name)
        index += 1
    return bits


def read_cell(tokens, buses):
    """Master, name and [(pin, [bits])] of one instance statement"""
    master, name = tokens[0], plain(tokens[1])
    if tokens[2] != "(":
        stop(f"can't read the statement of {name}")
    connections, index = [], 3
    while index < len(tokens) and tokens[index] == ".":
        pin, depth, end = tokens[index + 1], 0, index + 2
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            if depth == 0:
                break
            end += 1
        connections.append((pin, expression_bits(tokens[index + 3:end], buses)))
        index = end + 1
        if tokens[index] == ",":
            index += 1
    return master, name, connections


def constant(bit):
    return re.fullmatch(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+", bit) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the router's flat netlist")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell in the netlist")
    parser.add_argument("--instance", default="u_wg_hi")
    parser.add_argument("--module", default="larkana_uoc_wg_hi")
    parser.add_argument("--supply", default="VDD_SW", help="the switched supply net of the DEF")
    parser.add_argument("--power-pin", default="VDD")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    prefix = arguments.instance + "/"

    directions = pin_directions(arguments.lef)
    components, supplies = read_supplies(arguments.layout, arguments.power_pin)
    text, statements = read_netlist(arguments.netlist)

    # Ports, nets and cells of the flat module
    ports, buses, cells = {}, {}, []
    for statement in statements:
        if statement.kind in ("input", "output", "inout"):
            width = bus_width(statement.tokens)
            for name in declared_names(statement.tokens):
                if width:
                    buses[name] = width
                    high, low = width
                    step = -1 if high >= low else 1
                    for bit in range(high, low + step, step):
                        ports[f"{name}[{bit}]"] = statement.kind
                else:
                    ports[name] = statement.kind
        elif statement.kind == "wire" and bus_width(statement.tokens):
            for name in declared_names(statement.tokens):
                buses[name] = bus_width(statement.tokens)
    for statement in statements:
        if statement.kind == "cell":
            master, name, connections = read_cell(statement.tokens, buses)
            if master not in directions:
                stop(f"no LEF view of {master} ({name})")
            cells.append((statement, master, name, connections))
        elif statement.kind == "assign":
            if "=" not in statement.tokens:
                stop("can't read an assign")
            split = statement.tokens.index("=")
            for bit in expression_bits(statement.tokens[1:split], buses) + \
                    expression_bits(statement.tokens[split + 1:-1], buses):
                ports.setdefault(bit, "assign")

    # Cells on the switched supply
    missing = [name for _, _, name, _ in cells if name not in components]
    if missing:
        stop(f"{len(missing)} cells of the netlist are not in the DEF, e.g. {missing[0]}")
    unpowered = [name for _, _, name, _ in cells if name not in supplies]
    if unpowered:
        stop(f"{len(unpowered)} cells have no {arguments.power_pin} pin on a supply in the DEF, e.g. {unpowered[0]}")
    inside = {name for _, _, name, _ in cells if supplies[name] == arguments.supply}
    if not inside:
        stop(f"no cell is on {arguments.supply}")

    # Nets: inside only, outside only, or crossing into a port of the module
    drivers, sides = {}, {}
    for _, master, name, connections in cells:
        side = "inside" if name in inside else "outside"
        for pin, bits in connections:
            direction = directions[master].get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                stop(f"{master} has no pin {pin} ({name})")
            for bit in bits:
                if constant(bit):
                    continue
                sides.setdefault(bit, set()).add(side)
                if direction == "OUTPUT":
                    drivers.setdefault(bit, set()).add(side)
    for bit in ports:
        if bit in sides:
            sides[bit].add("outside")
            if ports[bit] == "input":
                drivers.setdefault(bit, set()).add("outside")
    crossing = sorted(bit for bit, side in sides.items() if side == {"inside", "outside"})
    inner = {bit for bit, side in sides.items() if side == {"inside"}}
    both = [bit for bit in crossing if drivers.get(bit) == {"inside", "outside"}]
    if both:
        stop(f"{len(both)} nets are driven from both sides of {arguments.instance}, e.g. {both[0]}")

    # Local names inside the module
    # A name keeps its flat spelling without the instance's prefix, so that the module's path and the DEF name
    # agree for every cell and net that synthesis named inside the way group. Bits of a top-level bus go in
    # as a bus port of the same name and range. A port name gets _ for every character that is not a word
    # character, because a port with / in its name can be bound to the wrong net when the netlist is linked.
    local, used = {}, set()

    def claim(name):
        candidate, count = name, 1
        while candidate in used:
            candidate, count = f"{name}_{count}", count + 1
        used.add(candidate)
        return candidate

    def unprefixed(name):
        return name[len(prefix):] if name.startswith(prefix) else name

    bus_ports = {}
    for bit in crossing:
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        if match and match.group(1) in buses:
            bus_ports.setdefault(match.group(1), []).append(int(match.group(2)))
    used |= set(bus_ports)

    def bus_of(bit):
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        return match.group(1) if match and match.group(1) in bus_ports else None

    # Names under the prefix are claimed first, so that a clash never gives a flat name's path to another net
    # or cell. A cell that is renamed on a clash is no longer found in the DEF, which the UPF check reports.
    for bit in sorted(crossing + sorted(inner), key=lambda bit: not bit.startswith(prefix)):
        name = unprefixed(bit)
        if bus_of(bit):
            local[bit] = bit
        elif bit not in inner:
            local[bit] = claim(name if SIMPLE.fullmatch(name) else re.sub(r"\W", "_", name))
        else:
            local[bit] = claim(name)
    cell_names = {name: claim(unprefixed(name))
                  for name in sorted(inside, key=lambda name: not name.startswith(prefix))}
    renamed = sorted(name for name in inside if cell_names[name] != unprefixed(name))

    def reference(bit):
        if constant(bit):
            return bit
        bus = bus_of(bit)
        return f"{written(bus)}[{bit[len(bus) + 1:-1]}]" if bus else written(local[bit])

    def connection(bits):
        if len(bits) == 1:
            return reference(bits[0])
        return "{" + ",\n    ".join(reference(bit) for bit in bits) + "}"

    # Ports of the module, scalar and bus
    port_list = []
    for bit in [bit for bit in crossing if not bus_of(bit)]:
        port_list.append((local[bit], "output" if drivers.get(bit) == {"inside"} else "input", None, [bit]))
    # A bit inside the range that does not cross is joined too, with no load inside, so that the range is whole.
    for bus, indices in sorted(bus_ports.items()):
        high, low = max(indices), min(indices)
        bits = [f"{bus}[{index}]" for index in range(high, low - 1, -1)]
        kinds = {"output" if drivers.get(bit) == {"inside"} else "input" for bit in bits if bit in local}
        if len(kinds) != 1:
            stop(f"bits of {bus} cross {arguments.instance} both ways")
        kind = kinds.pop()
        if kind == "output" and any(bit not in local for bit in bits):
            stop(f"the bits of {bus} that leave {arguments.instance} are not one range")
        port_list.append((bus, kind, (high, low), bits))
    port_list.sort(key=lambda port: (port[1] != "input", port[0]))

    # Module of the switched domain
    out = []
    header = text[:statements[0].start].rstrip("\n")
    if header:
        out.append(header)
    out.append(f"module {written(arguments.module)}(" +
               ",\n    ".join(written(name) for name, _, _, _ in port_list) + ");")
    for name, direction, width, _ in port_list:
        out.append(f" {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{written(name)};")
    out.append("")
    for bit in sorted(inner, key=lambda bit: local[bit]):
        out.append(f" wire {written(local[bit])};")
    out.append("")
    for _, master, name, connections in cells:
        if name not in inside:
            continue
        pins = ",\n    ".join(f".{pin}({connection(bits) if bits else ''})" for pin, bits in connections)
        out.append(f" {master} {written(cell_names[name])} ({pins});")
    out.append("endmodule")
    out.append("")

    # Top module: the flat text without the moved cells and wires, and the instance in their place
    moved = {id(statement) for statement, _, name, _ in cells if name in inside}
    top, position, placed = [], statements[0].start, False
    for statement in statements:
        drop = id(statement) in moved
        if statement.kind == "wire" and not bus_width(statement.tokens):
            drop = all(name in inner for name in declared_names(statement.tokens))
        if statement.kind == "endmodule" and not placed:
            stop("the flat module has no cell")
        if statement.kind == "cell" and not placed:
            line_start = text.rfind("\n", 0, statement.start) + 1
            top.append(text[position:line_start])
            position = line_start
            pins = ",\n    ".join(f".{written(name)}(" + ("{" + ", ".join(written_top(bit) for bit in bits) + "}"
                                   if width else written_top(bits[0])) + ")"
                                   for name, _, width, bits in port_list)
            top.append(f" {written(arguments.module)} {written(arguments.instance)} ({pins});\n")
            placed = True
        if drop:
            line_start = text.rfind("\n", 0, statement.start) + 1
            line_end = text.find("\n", statement.end)
            whole = not text[line_start:statement.start].strip() and not text[statement.end:line_end].strip()
            start, end = (line_start, line_end + 1) if whole else (statement.start, statement.end)
            top.append(text[position:max(start, position)])
            position = end
    top.append(text[position:])
    with open(arguments.out, "w") as target:
        target.write("\n".join(out) + "\n" + "".join(top).lstrip("\n"))

    added = len([name for name in inside if not name.startswith(prefix)])
    strays = sorted(name for _, _, name, _ in cells if name.startswith(prefix) and name not in inside)
    print(f"handoff netlist: {arguments.instance} ({arguments.module}) holds {len(inside)} of {len(cells)} cells, "
          f"{added} of them named outside {prefix}, and {len(port_list)} ports ({len(crossing)} bits); "
          f"{len(inner)} nets inside; {len(strays)} cells named under {prefix} stay on the top's supply; "
          f"{len(renamed)} renamed")
    for name in strays[:8] + renamed[:8]:
        print(f"  {name}")


def written_top(bit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    if match and not bit.startswith("\\") and SIMPLE.fullmatch(match.group(1)):
        return bit
    return written(bit)


if __name__ == "__main__":
    main()
