"""Forces that make the switched domain of the layout netlist unknown, as tasks for the power-down testbench"""
import re
import sys

import netlist as reader

MACRO = "fakeram7_64x256"
UPPER_VALID = re.compile(r"^u_lookup\.valid_q\[(\d+)\]")


def main():
    netlist_path, members_path, include_path = sys.argv[1:4]
    directions = reader.pin_directions()
    design = reader.read_verilog(netlist_path)
    wires = reader.Connectivity(design, directions)

    # The domain is u_wg_hi and every cell that the layout put on VDD_SW. Each output of its cells and
    # macros is forced to X, and so is the state of its flops and macros.
    domain = {name for name in design.instances if name.startswith("u_wg_hi/")}
    with open(members_path) as members:
        domain |= {line.strip() for line in members if line.strip() in design.instances}
    clamps = sorted(name for name in domain if name.startswith("u_clamp"))
    if clamps:
        reader.fail(f"power-down forces: clamp cells in the switched domain, {clamps[:3]}")

    nets = set()
    flops = []
    macros = []
    for name in sorted(domain):
        master = design.instances[name][0]
        if master == MACRO:
            macros.append(name)
        elif master.startswith(("SDFH", "DFF")):
            flops.append(name)
        nets.update(wires.output_nets(name, directions))
    nets -= set(design.ports)

    # Valid bits of ways 4-7, bit 8 * set + way of valid_q
    upper_valid = []
    for name, (master, _) in design.instances.items():
        match = UPPER_VALID.match(name)
        if match and master.startswith("SDFH") and int(match.group(1)) % 8 >= 4:
            upper_valid.append(name)
    if len(macros) != 9 or not flops or len(upper_valid) != 256:
        reader.error(f"power-down forces: {len(macros)} macros, {len(flops)} flops and {len(upper_valid)} "
                    "upper valid bits found, expected 9 macros and 256 valid bits")

    nets = sorted(nets)

    # A net into a clamp shows whether the forces took.
    probes = [net for net in nets if any(load.startswith("u_clamp/") for load, _ in wires.loads.get(net, []))]
    if not probes:
        reader.error("power-down forces: no forced net reaches a clamp")

    lines = []
    lines.append(f"`define DOMAIN_PROBE {reader.reference(design, probes[0])}")
    lines.append(f"localparam int DOMAIN_CELLS = {len(domain)};")
    lines.append(f"localparam int DOMAIN_NETS = {len(nets)};")
    lines.append("")
    lines.append("task automatic force_domain();")
    lines += [f"  force {reader.reference(design, net)} = 1'bx;" for net in nets]
    lines += [f"  force {reader.instance_reference(flop)}.IQ = 1'bx;" for flop in flops]
    lines += [f"  force {reader.instance_reference(macro)}.rd_out = 'x;" for macro in macros]
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic release_domain();")
    lines += [f"  release {reader.reference(design, net)};" for net in nets]
    lines += [f"  release {reader.instance_reference(flop)}.IQ;" for flop in flops]
    lines += [f"  release {reader.instance_reference(macro)}.rd_out;" for macro in macros]
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic clear_domain_macros();")
    lines.append("  for (int address = 0; address < 64; address++) begin")
    lines += [f"    {reader.instance_reference(macro)}.memory[address] = 'x;" for macro in macros]
    lines.append("  end")
    lines.append("endtask")
    lines.append("")

    # The fault: the valid bits of ways 4-7 hold their value through the power-down, as if never cleared
    lines.append("task automatic hold_upper_valid();")
    for flop in sorted(upper_valid):
        reference = f"{reader.instance_reference(flop)}.IQ"
        lines.append(f"  if ({reference} === 1'b1) force {reference} = 1'b1; else force {reference} = 1'b0;")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic release_upper_valid();")
    lines += [f"  release {reader.instance_reference(flop)}.IQ;" for flop in sorted(upper_valid)]
    lines.append("endtask")

    with open(include_path, "w") as include:
        include.write("\n".join(lines) + "\n")
    print(f"power-down forces: {len(domain)} cells, {len(nets)} nets, {len(flops)} flops, {len(macros)} macros")


if __name__ == "__main__":
    main()
