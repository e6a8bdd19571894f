"""Length and inversion of every scan chain, traced in the layout netlist, as an include for the scan testbench"""
import re
import sys

import netlist as reader

CHAINS = 18
SWITCHED = (16, 17)
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SPARE = re.compile(r"(^|/)spare_")
TIES = re.compile(r"^TIE(LO|HI)")
LITERAL = re.compile(r"^\d*'[bBhHdD][0-9a-fA-F]+$")


def successors(wires, net, parity, seen):
    """Scan inputs, clamps and scan ports reached from a net through buffers and inverters"""
    found = []
    for load, pin in wires.loads.get(net, []):
        if load == "port":
            if pin.startswith("scan_out["):
                found.append(("port", pin, parity))
            continue
        if load == "assign":
            found += successors(wires, pin, parity, seen)
            continue
        master = wires.masters[load]
        if (load, pin) in seen:
            continue
        seen.add((load, pin))
        if master.startswith("SDFH") and pin == "SI":
            found.append(("flop", load, parity))
        elif BUFFERS.match(master):
            found += successors(wires, wires.pin_net(load, "Y"), parity, seen)
        elif INVERTERS.match(master):
            found += successors(wires, wires.pin_net(load, "Y"), parity ^ 1, seen)
        elif load.startswith("u_clamp/") and master.startswith("AND2"):
            found += successors(wires, wires.pin_net(load, "Y"), parity, seen)
    return found


def trace(wires, chain):
    net = f"scan_in[{chain}]"
    length = 0
    parity = 0
    flops = []
    while True:
        found = successors(wires, net, parity, set())
        if len(found) != 1:
            names = ", ".join(entry[1] for entry in found[:4]) or "nothing"
            reader.fail(f"scan chain {chain}: after {length} flops the chain reaches {names}")
        kind, name, parity = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                reader.fail(f"scan chain {chain}: ends at {name}")
            return length, parity, flops
        length += 1
        parity ^= 1
        flops.append(name)
        if length > 100000:
            reader.fail(f"scan chain {chain}: loops")
        net = wires.pin_net(name, "QN")


def constant(wires, net, depth=0):
    """A literal, or a net driven by tie cells alone, directly or through assigns"""
    if net is None:
        return False
    if LITERAL.match(net):
        return True
    drivers = wires.drivers.get(net, [])
    if not drivers or depth > 8:
        return False
    for driver, pin in drivers:
        if driver == "assign":
            if not constant(wires, pin, depth + 1):
                return False
        elif driver == "port" or not TIES.match(wires.masters[driver]):
            return False
    return True


def unused_spare(wires, flop):
    """A spare flop with its clock tied and its output open. write_verilog shows an open output as .QN()
    or leaves the pin out, and either reads as no net."""
    if not SPARE.search(flop):
        return False
    output = wires.pin_net(flop, "QN")
    return constant(wires, wires.pin_net(flop, "CLK")) and not (output and wires.loads.get(output))


def isolation_flop(wires):
    """The register of pm_iso_en, and whether its data path inverts"""
    net = "pm_iso_en"
    parity = 0
    for _ in range(16):
        loads = [(load, pin) for load, pin in wires.loads.get(net, []) if load not in ("port", "assign")]
        if len(loads) != 1:
            break
        load, pin = loads[0]
        master = wires.masters[load]
        if master.startswith("SDFH") and pin == "D":
            return load, parity
        if not (BUFFERS.match(master) or INVERTERS.match(master)):
            break
        parity ^= 1 if INVERTERS.match(master) else 0
        net = wires.pin_net(load, "Y")
    reader.error("scan chains: pm_iso_en does not reach exactly one register through buffers")


def main():
    netlist_path, include_path = sys.argv[1:3]
    design = reader.read_verilog(netlist_path)
    wires = reader.Connectivity(design, reader.pin_directions())

    lengths = []
    inversions = []
    members = {}
    for chain in range(CHAINS):
        length, parity, flops = trace(wires, chain)
        lengths.append(length)
        inversions.append(parity)
        for flop in flops:
            members[flop] = chain
        domain = sum(1 for flop in flops if flop.startswith("u_wg_hi/"))
        print(f"chain {chain:2d}: {length:5d} flops, {'inverting' if parity else 'not inverting'}, "
              f"{domain} in u_wg_hi")
        if (chain in SWITCHED) != (domain == length):
            reader.fail(f"scan chain {chain}: mixes the switched and always-on domains")

    flops = [name for name, master in wires.masters.items() if master.startswith("SDFH")]
    missing = [name for name in flops if name not in members]
    unused = [name for name in missing if unused_spare(wires, name)]
    used = [name for name in missing if SPARE.search(name) and name not in unused]
    missing = [name for name in missing if not SPARE.search(name)]
    print(f"unused spare flops, allowed off the chains: {len(unused)}")
    if used:
        reader.fail(f"scan chains: {len(used)} used spare flops on no chain (clocked or loaded), {used[:3]}")
    if missing:
        reader.fail(f"scan chains: {len(missing)} scan flops on no chain, {missing[:3]}")

    iso_flop, iso_parity = isolation_flop(wires)
    print(f"isolation register {iso_flop} on chain {members[iso_flop]}")

    # The flop models keep the output QN in IQ. iso_q is the complement of QN, unless its data path inverts.
    with open(include_path, "w") as include:
        include.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        include.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(map(str, inversions))}}};\n")
        include.write(f"`define ISO_Q ({'' if iso_parity else '~'}{reader.instance_reference(iso_flop)}.QN)\n")


if __name__ == "__main__":
    main()
