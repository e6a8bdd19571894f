"""Copy of a placed DEF with one fault: a west pin moved to the east edge, a macro flipped, the switched
region's NAND2 spares taken out but one, or a spare flop clocked from a gated leaf"""
import re
import sys

FLIPPED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
SWITCHED_GATE = re.compile(r"^u_hi_gate(?:[./]|$)")
SPARE_FLOP = re.compile(r"^(?:u_wg_hi/)?spare_c\d+_flop$")


def move_pin(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    east = int(die.group(3))
    pin = re.search(r"- fe_req_valid \+ NET fe_req_valid.*?\+ (?:PLACED|FIXED) \( (-?\d+)", text, re.S)
    return text[:pin.start(1)] + str(east) + text[pin.end(1):]


def flip_macro(text):
    macro = re.search(r"(- \S+ fakeram7_64x256 \+ (?:FIXED|FIRM|PLACED) \( -?\d+ -?\d+ \) )(\w+)", text)
    return text[:macro.start(2)] + FLIPPED[macro.group(2)] + text[macro.end(2):]


def lone_nand2(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    line = re.compile(r"^ *- (u_wg_hi/spare_c\d+_\w+) NAND2\w*\s[^;]*;\n", re.M)
    spares = sorted(match.group(1) for match in line.finditer(text, start, end))
    if len(spares) < 2:
        print(f"ERROR bad DEF: {len(spares)} NAND2 spares in u_wg_hi, too few to take any out")
        sys.exit(2)
    removed = spares[1:]
    names = "|".join(re.escape(name) for name in removed)

    # Components, their count, their group membership and their pins on the tie nets
    components = re.sub(rf"^ *- (?:{names})\s[^;]*;\n", "", text[start:end], flags=re.M)
    components = re.sub(r"COMPONENTS (\d+)", lambda match: f"COMPONENTS {int(match.group(1)) - len(removed)}",
                        components, count=1)
    rest = re.sub(rf"\( (?:{names}) \w+ \)", "", text[end:])
    rest = re.sub(rf"(?<=\s)(?:{names})(?=\s)", "", rest)
    print(f"bad DEF: {len(removed)} NAND2 spares taken out of u_wg_hi, {spares[0]} kept")
    return text[:start] + components + rest


def bad_def(message):
    print(f"ERROR bad DEF: {message}")
    sys.exit(2)


def gated_leaf(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    masters = {}
    places = {}
    for match in re.finditer(r"^ *- (\S+) (\S+) [^(\n]*\( (-?\d+) (-?\d+) \)", text[start:end], re.M):
        masters[match.group(1)] = match.group(2)
        places[match.group(1)] = (int(match.group(3)), int(match.group(4)))

    # Net members, as written
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    nets = text[nets_start:nets_end]
    members = {}
    pin_nets = {}
    for match in re.finditer(r"^ *- (\S+)((?:\s+\( \S+ \S+ \))*)", nets, re.M):
        members[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        for instance, pin in members[match.group(1)]:
            pin_nets[(instance, pin)] = match.group(1)

    # Nets behind a clock gate other than the switched domain's, through buffers and inverters
    gated = {}
    for name, master in sorted(masters.items()):
        if master.startswith("ICG") and not SWITCHED_GATE.match(name) and "spare_" not in name \
                and (name, "GCLK") in pin_nets:
            gated[pin_nets[(name, "GCLK")]] = name
    queue = list(gated)
    for net in queue:
        for instance, pin in members.get(net, []):
            if pin == "A" and re.match(r"(BUF|HB\d|INV|CKINVDC)", masters.get(instance, "")):
                following = pin_nets.get((instance, "Y"))
                if following and following not in gated:
                    gated[following] = gated[net]
                    queue.append(following)
    leaves = {}
    for net in gated:
        registers = [instance for instance, pin in members.get(net, [])
                     if pin == "CLK" and re.match(r"(DFF|SDF)", masters.get(instance, "")) and instance in places]
        if registers:
            leaves[net] = places[registers[0]]
    spares = sorted(name for name in masters if SPARE_FLOP.match(name) and (name, "CLK") in pin_nets)
    if not leaves:
        bad_def("no register clocked behind a clock gate other than u_hi_gate")
    if not spares:
        bad_def("no spare flop with a net on its clock pin")

    # The spare flop nearest to a gated leaf moves onto it
    def distance(pair):
        (x, y), (spare_x, spare_y) = leaves[pair[0]], places[pair[1]]
        return abs(x - spare_x) + abs(y - spare_y), pair
    _, (leaf, spare) = min(distance((leaf, spare)) for leaf in sorted(leaves) for spare in spares)
    tie = pin_nets[(spare, "CLK")]
    nets, count = re.subn(rf" ?\( {re.escape(spare)} CLK \)", "", nets)
    if count != 1:
        bad_def(f"{count} clock pins of {spare} in the nets")
    nets, count = re.subn(rf"^( *- {re.escape(leaf)} )", lambda match: f"{match.group(1)}( {spare} CLK ) ", nets,
                          count=1, flags=re.M)
    if count != 1:
        bad_def(f"no net {leaf}")
    print(f"bad DEF: {spare} clocked from {leaf} behind {gated[leaf]}, taken off {tie}")
    return text[:nets_start] + nets + text[nets_end:]


FAULTS = {"pin": move_pin, "flip": flip_macro, "lone-nand2": lone_nand2, "gated-leaf": gated_leaf}


def main():
    fault, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
    if fault not in FAULTS:
        print(f"ERROR bad DEF: no fault {fault}, only {' '.join(FAULTS)}")
        sys.exit(2)
    text = open(source).read()
    text = FAULTS[fault](text)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
