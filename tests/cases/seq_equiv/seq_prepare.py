# Clock gates to enables and macros to ports in one flat design, for the sequential miter (yosys -y)
import os
import sys

from pyosys import libyosys as ys

MACRO = "\\fakeram7_64x256"


# os._exit ends yosys at once, where a SystemExit would only be reported as an exception.
def fail(message):
    print(f"FAIL: {message}")
    sys.stdout.flush()
    os._exit(1)


def name_of(identifier):
    return identifier.str()


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (name_of(bit.wire.name), bit.offset)


class Nets:
    """Bits joined by the module's connections, each set known by one key."""

    def __init__(self, module):
        self.parent = {}
        for lhs, rhs in module.connections():
            for left, right in zip(lhs.to_sigbit_vector(), rhs.to_sigbit_vector()):
                self.join(bit_key(left), bit_key(right))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second[0] == "const":
            first, second = second, first
        self.parent[second] = first

    def key(self, signal):
        bits = signal.to_sigbit_vector()
        if len(bits) != 1:
            fail(f"expected one bit, got {len(bits)}")
        return self.find(bit_key(bits[0]))


def main():
    # Settings, from the environment because yosys -y passes no arguments
    source = os.environ["SEQ_IN"]
    target = os.environ["SEQ_OUT"]
    top_name = os.environ["SEQ_NAME"]
    clock_name = os.environ.get("SEQ_CLOCK", "clk")
    held = os.environ.get("SEQ_HOLD", "").split()

    design = ys.Design()
    ys.run_pass(f"read_rtlil {source}", design)
    modules = [module for module in design.modules_.values() if not module.get_blackbox_attribute()]
    if len(modules) != 1:
        fail(f"{source} holds {len(modules)} modules with logic, expected one flat module")
    module = modules[0]
    nets = Nets(module)
    serial = [0]

    def new_name(stem):
        serial[0] += 1
        return ys.IdString(f"$seq_{stem}_{serial[0]}")

    def port(cell, pin):
        return cell.getPort(ys.IdString("\\" + pin))

    clock_wire = module.wire(ys.IdString("\\" + clock_name))
    if clock_wire is None or not clock_wire.port_input:
        fail(f"no clock input {clock_name}")
    clock_key = nets.key(ys.SigSpec(clock_wire))
    cells = list(module.cells_.values())

    # Clock gates
    # A register behind a gate keeps its value in every cycle in which ENA | SE is low, so it goes on the
    # gate's input clock with a hold mux. A gate behind another gate ANDs both enables.
    gates = {}
    for cell in cells:
        if name_of(cell.type).startswith("\\ICG"):
            enable = module.Or(new_name("gate_enable"), port(cell, "ENA"), port(cell, "SE"))
            gates[nets.key(port(cell, "GCLK"))] = (nets.key(port(cell, "CLK")), enable, cell)

    resolved = {}

    def clock_enable(key, depth=0):
        if key == clock_key:
            return None
        if key not in gates:
            fail(f"a register or macro is clocked by {key}, which is neither {clock_name} nor a clock gate")
        if depth > len(gates):
            fail("clock gates in a loop")
        if key not in resolved:
            parent, enable, _ = gates[key]
            outer = clock_enable(parent, depth + 1)
            resolved[key] = enable if outer is None else module.And(new_name("chain_enable"), outer, enable)
        return resolved[key]

    # Registers
    gated_bits = 0
    plain_bits = 0
    for cell in cells:
        kind = name_of(cell.type)
        if kind == "$dff":
            enable = clock_enable(nets.key(port(cell, "CLK")))
            width = port(cell, "D").size()
            if enable is None:
                plain_bits += width
                continue
            hold = module.Mux(new_name("hold"), port(cell, "Q"), port(cell, "D"), enable)
            cell.setPort(ys.IdString("\\D"), hold)
            cell.setPort(ys.IdString("\\CLK"), ys.SigSpec(clock_wire))
            gated_bits += width
        elif cell.is_builtin_ff() or kind.startswith("$mem") or kind in ("$dlatch", "$sr"):
            fail(f"{name_of(cell.name)} is a {kind}; only $dff is expected here")

    # Macros
    # Each macro's inputs become outputs that the miter compares in every cycle: the enable of its clock,
    # ce, we, the address, and the write data masked with clock enable & ce & we, since the macro samples
    # them only then. Its read data becomes an input, which the miter gives to both designs alike.
    outputs = []
    macros = 0
    for cell in cells:
        if name_of(cell.type) != MACRO:
            continue
        stem = "macro_" + name_of(cell.name).lstrip("\\").replace(".", "_")
        enable = clock_enable(nets.key(port(cell, "clk")))
        if enable is None:
            enable = ys.SigSpec(ys.Const(1, 1))
        write = module.And(new_name("write"), module.And(new_name("write"), enable, port(cell, "ce_in")),
                           port(cell, "we_in"))
        data = port(cell, "wd_in")
        masked = module.And(new_name("write_data"), data, write.repeat(data.size()))
        for suffix, signal in (("clock_enable", enable), ("ce", port(cell, "ce_in")), ("we", port(cell, "we_in")),
                               ("addr", port(cell, "addr_in")), ("wd", masked)):
            wire = module.addWire(ys.IdString(f"\\{stem}_{suffix}"), signal.size())
            wire.port_output = True
            module.connect(ys.SigSpec(wire), signal)
            outputs.append(f"{stem}_{suffix}")
        read = port(cell, "rd_out")
        wire = module.addWire(ys.IdString(f"\\{stem}_rd"), read.size())
        wire.port_input = True
        module.connect(read, ys.SigSpec(wire))
        module.remove(cell)
        macros += 1

    for _, _, cell in gates.values():
        module.remove(cell)

    # Held inputs
    for name in held:
        wire = module.wire(ys.IdString("\\" + name))
        if wire is None or not wire.port_input:
            fail(f"no input {name} to hold")
        wire.port_input = False
        module.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, wire.width)))

    module.fixup_ports()
    ys.run_pass(f"rename {name_of(module.name).lstrip(chr(92))} {top_name}", design)
    ys.run_pass("opt_clean", design)

    # Nothing else may still read a gated clock.
    ys.run_pass("check -assert", design)

    ys.run_pass(f"write_rtlil {target}", design)
    print(f"{top_name}: {len(gates)} clock gates, {gated_bits} register bits behind them, "
          f"{plain_bits} on {clock_name}, {macros} macros with {len(outputs)} pin groups compared")


main()
