"""Copy of a placed DEF with one fault: a west pin moved to the east edge, or a macro flipped"""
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


def main():
    fault, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(source).read()
    text = move_pin(text) if fault == "pin" else flip_macro(text)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
