"""Every net that leaves the switched domain must end on clamp inputs, in the netlist and in the layout"""
import argparse
import re
import sys

import netlist as reader

DOMAIN = re.compile(r"^u_wg_hi[./]")
CLAMP = re.compile(r"^u_clamp[./]")
CLAMP_CELL = re.compile(r"^AND2x")
CLAMP_PINS = ("A", "B")
REGION = "PD_SW"


def clamped(load, pin, master, other_drivers, domain):
    """A clamp cell, entered on one input, with its other input (the enable) driven from outside the domain.
    The flow may swap the two inputs of the AND, so either pin can take the data."""
    if not (CLAMP.match(load) and CLAMP_CELL.match(master) and pin in CLAMP_PINS):
        return False
    other = CLAMP_PINS[1 - CLAMP_PINS.index(pin)]
    drivers = other_drivers(load, other)
    return bool(drivers) and not any(driver in domain for driver in drivers)


def report(name, violations, crossings, extra=""):
    for line in violations[:10]:
        print(f"  {line}")
    ok = not violations and crossings > 0
    print(f"{'PASS' if ok else 'FAIL'} {name}: {crossings} nets leave the domain through clamps, "
          f"{len(violations)} do not{extra}")
    return ok


def check_netlist(path, members_path):
    directions = reader.pin_directions()
    design = reader.read_verilog(path)
    wires = reader.Connectivity(design, directions)
    domain = {name for name in design.instances if DOMAIN.match(name)}

    # Buffers that the flow added on the domain's nets carry no hierarchy. The layout's list of cells on
    # the switched supply places them.
    joined = 0
    if members_path:
        with open(members_path) as members:
            for line in members:
                name = line.strip()
                if name in design.instances and name not in domain and not CLAMP.match(name):
                    domain.add(name)
                    joined += 1
    if not domain:
        reader.error("clamps in the netlist: no instance under u_wg_hi")

    def other_drivers(instance, pin):
        net = wires.pin_net(instance, pin)
        return [driver for driver, _ in wires.drivers.get(net, [])]

    crossings = 0
    violations = []
    for net, drivers in wires.drivers.items():
        if not any(driver in domain for driver, _ in drivers):
            continue
        outside = [(load, pin) for load, pin in wires.loads.get(net, []) if load not in domain]
        if not outside:
            continue
        bad = [f"{load}/{pin}" for load, pin in outside
               if not clamped(load, pin, wires.masters.get(load, ""), other_drivers, domain)]
        if bad:
            violations.append(f"{net} (from {drivers[0][0]}) reaches {', '.join(bad[:3])}")
        else:
            crossings += 1
    return report("clamps in the netlist", violations, crossings, f", {joined} flow cells joined u_wg_hi")


def check_def(path):
    directions = reader.pin_directions()
    layout = reader.read_def(path)
    boxes = layout["regions"].get(REGION)
    if not boxes:
        reader.error(f"clamps in the layout: no region {REGION} in {path}")

    def inside(component):
        location = component["location"]
        if location is None:
            return False
        x, y = location
        return any(lx <= x < ux and ly <= y < uy for lx, ly, ux, uy in boxes)

    components = layout["components"]
    domain = {name for name, component in components.items() if inside(component)}
    if not domain:
        reader.error(f"clamps in the layout: nothing is placed in {REGION}")

    pin_nets = {}
    net_drivers = {}
    for net, members in layout["nets"].items():
        for instance, pin in members:
            pin_nets[(instance, pin)] = net
            if instance == "PIN":
                if layout["pins"].get(pin) != "OUTPUT":
                    net_drivers.setdefault(net, []).append(instance)
            elif directions.get(components[instance]["master"], {}).get(re.sub(r"\[\d+\]$", "", pin)) == "OUTPUT":
                net_drivers.setdefault(net, []).append(instance)

    def other_drivers(instance, pin):
        return net_drivers.get(pin_nets.get((instance, pin)), [])

    crossings = 0
    violations = []
    for net, members in layout["nets"].items():
        drivers = []
        loads = []
        for instance, pin in members:
            if instance == "PIN":
                (loads if layout["pins"].get(pin) == "OUTPUT" else drivers).append((instance, pin))
                continue
            master = components[instance]["master"]
            direction = directions.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin))
            (drivers if direction == "OUTPUT" else loads).append((instance, pin))
        if not any(driver in domain for driver, _ in drivers):
            continue
        outside = [(load, pin) for load, pin in loads if load not in domain]
        if not outside:
            continue
        bad = [f"{load}/{pin}" for load, pin in outside
               if load == "PIN" or not clamped(load, pin, components[load]["master"], other_drivers, domain)]
        if bad:
            violations.append(f"{net} (from {drivers[0][0]}) reaches {', '.join(bad[:3])}")
        else:
            crossings += 1

    # A clamp placed inside the fence would lose its supply with the domain.
    clamps_inside = sorted(name for name in domain if CLAMP.match(name))
    violations += [f"clamp {name} is placed inside {REGION}" for name in clamps_inside]
    return report("clamps in the layout", violations, crossings, f", {len(domain)} cells in {REGION}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--domain-cells")
    parser.add_argument("--def", dest="layout")
    arguments = parser.parse_args()
    if not arguments.netlist and not arguments.layout:
        reader.error("clamps: give --netlist, --def or both")
    ok = True
    if arguments.netlist:
        ok &= check_netlist(arguments.netlist, arguments.domain_cells)
    if arguments.layout:
        ok &= check_def(arguments.layout)
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
