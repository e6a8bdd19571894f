"""Copy of the layout netlist or DEF with one fault, for the checks that must find it"""
import re
import sys

import netlist as reader
from scan_chains import SPARE

BUFFERING = re.compile(r"^(BUF|HB|INV|CKINV)")


def written(design, net):
    return re.escape(design.written.get(net, net))


def statement_span(text, instance):
    """Start and end of one instance statement in the netlist text"""
    name = re.escape(instance)
    match = re.search(rf"^\s*\S+\s+\\?{name}\s*\(", text, re.M)
    if not match:
        reader.error(f"bad layout: no statement for {instance}")
    return match.start(), text.index(";", match.end()) + 1


def tie_pin(text, instance, pin, value="1'b0"):
    start, end = statement_span(text, instance)
    statement = re.sub(rf"\.{pin}\((?:[^()]|\\\S+\s)*\)", f".{pin}({value})", text[start:end], count=1)
    return text[:start] + statement + text[end:]


def clamp_cells(design, wires, directions):
    """Clamp cells entered from u_wg_hi, with the entered pin, the data net and the output net"""
    found = []
    for name, (master, connections) in sorted(design.instances.items()):
        if not (name.startswith("u_clamp/") and master.startswith("AND2")):
            continue
        pins = dict(connections)
        for pin in ("A", "B"):
            drivers = wires.drivers.get(pins.get(pin), [])
            if drivers and drivers[0][0].startswith("u_wg_hi/"):
                found.append((name, pin, pins[pin], pins["Y"]))
    return found


def plain_clamps(design, wires, directions):
    """Clamps on line bits whose nets have plain names, so that the DEF names them alike"""
    return [entry for entry in clamp_cells(design, wires, directions)
            if entry[3] not in design.ports and re.fullmatch(r"\w+", entry[2]) and re.fullmatch(r"\w+", entry[3])]


def bypass_clamp_netlist(text, design, wires, directions):
    clamps = plain_clamps(design, wires, directions)
    name, pin, data, output = clamps[len(clamps) // 2]
    loads = [(load, load_pin) for load, load_pin in wires.loads.get(output, []) if load != "port"]
    for load, load_pin in loads:
        start, end = statement_span(text, load)
        statement = re.sub(rf"\.{load_pin}\({written(design, output)}\)",
                           f".{load_pin}({design.written.get(data, data)})", text[start:end], count=1)
        text = text[:start] + statement + text[end:]
    print(f"bad layout: {len(loads)} loads of {name} now take {data} before the clamp")
    return text


def bypass_clamp_def(text, design, wires, directions):
    clamps = plain_clamps(design, wires, directions)
    name, pin, data, output = clamps[len(clamps) // 2]
    nets = text.index("\nNETS ")
    output_match = re.search(rf"^\s*- {re.escape(output)}\s", text[nets:], re.M)
    output_start = nets + output_match.start()
    output_end = text.index(";", output_start)
    header_end = text.find("+", output_start, output_end)
    header_end = output_end if header_end < 0 else header_end
    members = re.findall(r"\( (\S+) (\S+) \)", text[output_start:header_end])
    moved = [member for member in members if member[0].replace("\\", "") != name]
    clamp = [member for member in members if member[0].replace("\\", "") == name][0]
    kept = f"\n    - {output} ( {clamp[0]} {clamp[1]} )\n      "
    text = text[:output_start] + kept + text[header_end:]

    data_match = re.search(rf"^(\s*- {re.escape(data)})(\s)", text[nets:], re.M)
    insert = nets + data_match.end(1)
    added = "".join(f" ( {instance} {pin_name} )" for instance, pin_name in moved)
    text = text[:insert] + added + text[insert:]
    print(f"bad layout: {len(moved)} loads of {name} moved from {output} to {data}")
    return text


def scan_enable(text, design, wires, directions):
    flops = sorted(name for name, (master, _) in design.instances.items()
                   if name.startswith("u_wg_hi/") and master.startswith("SDFH") and not SPARE.search(name))
    victim = flops[len(flops) // 2]
    print(f"bad layout: scan enable of {victim} tied low")
    return tie_pin(text, victim, "SE")


def spare_clock(text, design, wires, directions):
    """A spare flop on the clock of a chain flop, so that it is in use while on no chain. A layout without
    spares gets one."""
    flops = sorted(name for name, (master, _) in design.instances.items() if master.startswith("SDFH"))
    clocks = [wires.pin_net(name, "CLK") for name in flops if not SPARE.search(name)]
    clock = next((net for net in clocks if net and re.fullmatch(r"\w+", net)), None)
    if clock is None:
        reader.error("bad layout: no chain flop on a plainly named clock net")
    spares = [name for name in flops if SPARE.search(name)]
    if spares:
        print(f"bad layout: spare flop {spares[0]} clocked by {clock}")
        return tie_pin(text, spares[0], "CLK", clock)
    print(f"bad layout: spare flop spare_c99_flop added on {clock}")
    end = text.rindex("endmodule")
    added = (f" SDFHx1_ASAP7_75t_L spare_c99_flop (.CLK({clock}),\n    .D(1'b0),\n    .QN(),\n"
             "    .SE(1'b0),\n    .SI(1'b0));\n")
    return text[:end] + added + text[end:]


def forward(wires, net, depth=0):
    """Non-buffering loads reached from a net through buffers and inverters"""
    reached = []
    for load, pin in wires.loads.get(net, []):
        if load in ("port", "assign"):
            continue
        if BUFFERING.match(wires.masters[load]) and depth < 12:
            output = wires.pin_net(load, "Y")
            reached += forward(wires, output, depth + 1)
        else:
            reached.append((load, pin))
    return reached


def clamp_test(text, design, wires, directions):
    for load, pin in forward(wires, "test_mode"):
        if load.startswith("u_clamp/"):
            continue
        outputs = wires.output_nets(load, directions)
        if any(reached.startswith("u_clamp/") for output in outputs for reached, _ in forward(wires, output)):
            print(f"bad layout: test_mode input {pin} of {load} tied low, so the clamps follow iso_q")
            return tie_pin(text, load, pin)
    reader.error("bad layout: no gate joins test_mode into the clamp enable")


def float_output(text, design, wires, directions):
    net = "dc_done"
    for _ in range(12):
        driver, pin = wires.drivers[net][0]
        master = wires.masters.get(driver, "")
        if master.startswith("SDFH"):
            print(f"bad layout: data input of {driver} (behind dc_done) left open")
            return tie_pin(text, driver, "D", "")
        net = wires.pin_net(driver, "A")
    reader.error("bad layout: no register found behind dc_done")


def clamp_in_region(text, design, wires, directions):
    clamps = clamp_cells(design, wires, directions)
    name = clamps[len(clamps) // 2][0]
    region = re.search(r"^REGIONS \d+ ;\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not region:
        reader.error("bad layout: no region in the DEF")
    lx, ly, ux, uy = map(int, region.group(2, 3, 4, 5))
    # A row of the region's top strip, halfway along it, on the kit's site grid (0.054 by 0.27 um)
    x, y = lx + (ux - lx) // 2 // 54 * 54, uy - 2 * 270
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    placed = re.compile(rf"^(\s*- {escaped} \S+ \+ PLACED \( )-?\d+ -?\d+( \))", re.M)
    text, count = placed.subn(rf"\g<1>{x} {y}\g<2>", text, count=1)
    if count != 1:
        reader.error(f"bad layout: no placed component {name} in the DEF")
    print(f"bad layout: {name} placed at ({x / 1000:g}, {y / 1000:g}), inside region {region.group(1)}")
    return text


# UPF faults
def isolation_signal(text, design, wires, directions):
    """The registered isolation enable alone, without test_mode, as the UPF first named it"""
    text, count = re.subn(r"-isolation_signal (?!iso_q\s)\S+", "-isolation_signal iso_q", text)
    if count != 1:
        reader.error("bad layout: no isolation signal other than iso_q in the UPF")
    print("bad layout: the isolation signal is iso_q")
    return text


def element_out(text, design, wires, directions):
    """PD_SW's elements as the children of u_wg_hi, with the tag macro's wrapper left out"""
    children = sorted({"u_wg_hi/" + re.split(r"[/.]", name[len("u_wg_hi/"):])[0]
                       for name in design.instances if name.startswith("u_wg_hi/")})
    if "u_wg_hi/u_tag" not in children:
        reader.error("bad layout: no u_wg_hi/u_tag in the netlist")
    children.remove("u_wg_hi/u_tag")
    text, count = re.subn(r"(create_power_domain PD_SW -elements )\{u_wg_hi\}", lambda match: match.group(1) +
                          "{" + " ".join(children) + "}", text)
    if count != 1:
        reader.error("bad layout: no PD_SW with element u_wg_hi in the UPF")
    print(f"bad layout: PD_SW lists {len(children)} children of u_wg_hi, without u_wg_hi/u_tag")
    return text


# Faults by name
# bypass-clamp moves the loads of one clamp output to its input, in the netlist or the DEF. scan-enable ties
# low the scan enable of one switched flop. spare-clock puts a spare flop that is on no chain on a real clock.
# clamp-test takes test_mode out of the clamp enable, which then follows iso_q alone. float-output leaves the
# data input of the dc_done register open. clamp-in-region moves one clamp into the switched region of the
# DEF. In the UPF, isolation-signal names iso_q as the isolation signal, and element-out leaves the tag
# macro's wrapper out of PD_SW.
FAULTS = {"bypass-clamp": bypass_clamp_netlist, "scan-enable": scan_enable, "spare-clock": spare_clock,
          "clamp-test": clamp_test, "float-output": float_output}
DEF_FAULTS = {"bypass-clamp": bypass_clamp_def, "clamp-in-region": clamp_in_region}
UPF_FAULTS = {"isolation-signal": isolation_signal, "element-out": element_out}


def main():
    if len(sys.argv) != 5:
        print(f"usage: make_bad_layout.py {'|'.join(FAULTS | DEF_FAULTS | UPF_FAULTS)} NETLIST SOURCE TARGET "
              "(SOURCE is the netlist, a DEF or a UPF)")
        sys.exit(2)
    fault, netlist_path, source, target = sys.argv[1:]
    directions = reader.pin_directions()
    design = reader.read_verilog(netlist_path)
    wires = reader.Connectivity(design, directions)
    with open(source) as handle:
        text = handle.read()
    kind, faults = {".def": ("a DEF", DEF_FAULTS), ".upf": ("a UPF", UPF_FAULTS)}.get(
        source[source.rfind("."):], ("the netlist", FAULTS))
    if fault not in faults:
        reader.error(f"bad layout: {fault} does not apply to {kind}")
    text = faults[fault](text, design, wires, directions)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
