"""Copy of a placed DEF with one fault: a west pin moved to the east edge, a macro flipped, or the switched
region's NAND2 spares taken out but one"""
import re
import sys

FLIPPED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def move_pin(text):
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    east = int(die.group(3))
    pin = re.search(r"- fe_req_valid \+ NET fe_req_valid.*?\+ PLACED \( (-?\d+)", text, re.S)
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


FAULTS = {"pin": move_pin, "flip": flip_macro, "lone-nand2": lone_nand2}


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
