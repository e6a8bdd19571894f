"""Picture of a placed or routed DEF: cell density, signal wires, macros, the switched region and the pins,
with cells whose names match a pattern marked in a colour (--mark PATTERN=R,G,B, before the DEF)"""
import re
import struct
import sys
import zlib

import numpy

BIN_UM = 1.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
WIRE_POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    cells, macros, regions, pins, wires, names = [], [], [], [], [], []
    section = None
    pin_name = None
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "REGIONS", "PINS", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                master = words[2]
                match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match or master not in sizes or master.startswith(PHYSICAL_ONLY):
                    continue
                x, y = float(match.group(2)) / units, float(match.group(3)) / units
                width, height = sizes[master]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                (macros if width > 10 else cells).append((x, y, width, height, match.group(4)))
                names.append(words[1].replace("\\", ""))
            elif section == "REGIONS" and words[0] == "-":
                numbers = [float(v) / units for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", line) for v in pair]
                regions.append(tuple(numbers[:4]))
            elif section == "PINS" and words[0] == "-":
                pin_name = words[1]
            elif section == "PINS" and ("PLACED" in words or "FIXED" in words):
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                pins.append((pin_name, float(match.group(1)) / units, float(match.group(2)) / units))
            elif section == "NETS" and ("ROUTED" in words or words[0] == "NEW"):
                # A star repeats the coordinate of the point before it.
                points = WIRE_POINT.findall(line)
                if len(points) == 2:
                    x0, y0 = points[0]
                    x1 = x0 if points[1][0] == "*" else points[1][0]
                    y1 = y0 if points[1][1] == "*" else points[1][1]
                    wires.append((float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))
    return die, cells, macros, regions, pins, wires, names


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    arguments = sys.argv[1:]
    marks = []
    while arguments and arguments[0] == "--mark":
        pattern, colour = arguments[1].rsplit("=", 1)
        marks.append((re.compile(pattern), tuple(int(value) for value in colour.split(","))))
        arguments = arguments[2:]
    def_path, png_path, lef_files = arguments[0], arguments[1], arguments[2:]
    sizes = read_sizes(lef_files)
    die, cells, macros, regions, pins, wires, names = read_def(def_path, sizes)
    scale = 4
    columns = int(die[2] / BIN_UM) + 1
    rows = int(die[3] / BIN_UM) + 1

    # Density of cell area in each bin, as a share of the bin
    density = numpy.zeros((rows, columns))
    for x, y, width, height, _ in cells:
        density[int(y / BIN_UM), int(x / BIN_UM)] += width * height / BIN_UM ** 2
    density = numpy.clip(density, 0.0, 1.0)

    # Signal wire length in each bin, against the most in any bin
    wiring = numpy.zeros((rows, columns))
    for x0, y0, x1, y1 in wires:
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) / BIN_UM) + 1
        xs = numpy.linspace(x0, x1, steps + 1)[:-1] / BIN_UM
        ys = numpy.linspace(y0, y1, steps + 1)[:-1] / BIN_UM
        length = (abs(x1 - x0) + abs(y1 - y0)) / steps
        numpy.add.at(wiring, (ys.astype(int), xs.astype(int)), length)
    if wiring.max() > 0:
        wiring = wiring / numpy.percentile(wiring[wiring > 0], 99)
    wiring = numpy.clip(wiring, 0.0, 1.0)

    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    image[..., 0] = (255 * density).astype(numpy.uint8)
    image[..., 1] = (200 * density + 55 * wiring).astype(numpy.uint8)
    image[..., 2] = (60 + 60 * density + 135 * wiring).astype(numpy.uint8)
    image = numpy.repeat(numpy.repeat(image, scale, axis=0), scale, axis=1)

    def box(x0, y0, x1, y1, colour, fill=False):
        left, right = int(x0 / BIN_UM * scale), int(x1 / BIN_UM * scale)
        bottom, top = int(y0 / BIN_UM * scale), int(y1 / BIN_UM * scale)
        if fill:
            image[bottom:top, left:right] = colour
        else:
            image[bottom:top, left:left + 2] = colour
            image[bottom:top, right - 2:right] = colour
            image[bottom:bottom + 2, left:right] = colour
            image[top - 2:top, left:right] = colour

    # Macros in grey, with their pin edge marked in red
    for x, y, width, height, orient in macros:
        box(x, y, x + width, y + height, (110, 110, 110), fill=True)
        box(x, y, x + width, y + height, (40, 40, 40))
        edge = x if orient in ("N", "FS") else x + width - 1.0
        box(edge, y, edge + 1.0, y + height, (220, 30, 30), fill=True)
    for region in regions:
        box(*region, (60, 220, 60))
    box(*die, (255, 255, 255))
    for _, x, y in pins:
        box(x - 1.0, y - 1.0, x + 1.0, y + 1.0, (80, 160, 255), fill=True)

    # Marked cells, each as a square of 2 um around it so that a lone cell shows
    for pattern, colour in marks:
        for (x, y, width, height, _), name in zip(cells, names):
            if pattern.search(name):
                box(x + width / 2 - 1.0, y + height / 2 - 1.0, x + width / 2 + 1.0, y + height / 2 + 1.0, colour,
                    fill=True)

    write_png(png_path, image[::-1].copy())


if __name__ == "__main__":
    main()
