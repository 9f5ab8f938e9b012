"""Pictures of the top: the placement from a DEF, and the global route congestion map."""

import argparse
import re
import struct
import zlib

import numpy as np

MACRO_COLOURS = [(70, 110, 170), (200, 170, 60)]


def write_png(path, image):
    """Write an RGB array of shape (height, width, 3), top row first, as a PNG file."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def outline(image, box, scale, colour, width=1):
    """Draw the frame of a box given in microns."""
    height = image.shape[0]
    left, right = int(box[0] / scale), min(image.shape[1] - 1, int(box[2] / scale))
    bottom, top = min(height - 1, int(box[1] / scale)), min(height - 1, int(box[3] / scale))
    for step in range(width):
        image[[bottom + step, top - step], left:right + 1] = colour
        image[bottom:top + 1, [left + step, right - step]] = colour


def read_lef_sizes(paths):
    """Return each macro's width and height in microns, and whether it is a block."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = [0.0, 0.0, False]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name][0:2] = [float(words[1]), float(words[3])]
                elif name and len(words) >= 2 and words[0] == "CLASS":
                    sizes[name][2] = words[1] == "BLOCK"
    return sizes


def read_def(path):
    """Return the die, the placed components, the placement blockages and the pin places."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", section, re.S):
        name, master, x, y, orient = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orient))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"-\s+PLACEMENT([^;]*?)RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", section.group(1), re.S):
            if "SOFT" not in match.group(1):
                blockages.append([float(value) / units for value in match.groups()[1:]])
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for match in re.finditer(r"\+\s+LAYER\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", section, re.S):
        layer, x, y = match.groups()
        pins.append((layer, float(x) / units, float(y) / units))
    return die, components, blockages, pins


def placement(arguments):
    sizes = read_lef_sizes(arguments.lef)
    die, components, blockages, pins = read_def(arguments.def_file)
    scale = arguments.scale
    width, height = int(die[2] / scale) + 1, int(die[3] / scale) + 1
    shade = np.zeros((height, width, 3))

    # Spread each standard cell's area over the pixels it covers, by kind
    macros = []
    for name, master, x, y, orient in components:
        cell_width, cell_height, is_block = sizes.get(master, (0.0, 0.0, False))
        if is_block:
            if orient in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            macros.append((name, [x, y, x + cell_width, y + cell_height]))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            colour = (0.25, 0.25, 0.25)
        elif master.startswith(("DFF", "SDF", "ICG")):
            colour = (0.35, 0.75, 1.0)
        elif master.startswith(("BUF", "INV", "HB")):
            colour = (1.0, 0.55, 0.2)
        else:
            colour = (0.75, 0.75, 0.75)
        column, row = int(x / scale), int(y / scale)
        weight = cell_width * cell_height / (scale * scale)
        if 0 <= row < height and 0 <= column < width:
            shade[row, column] += weight * np.array(colour)
    image = (np.clip(shade, 0.0, 1.0) * 255).astype(np.uint8)

    # Hatch the placement blockages, frame the macros, mark the pins
    for box in blockages:
        left, bottom = int(box[0] / scale), int(box[1] / scale)
        right, top = min(width - 1, int(box[2] / scale)), min(height - 1, int(box[3] / scale))
        rows, columns = np.mgrid[bottom:top + 1, left:right + 1]
        hatch = (rows + columns) % 4 == 0
        image[rows[hatch], columns[hatch]] = (150, 40, 40)
    for index, (name, box) in enumerate(macros):
        outline(image, box, scale, MACRO_COLOURS[index % 2], 2)
    pin_colours = {"M3": (240, 240, 0), "M4": (60, 230, 60), "M5": (240, 60, 140), "M6": (60, 230, 230), "M7": (255, 255, 255)}
    for layer, x, y in pins:
        column, row = min(width - 1, int(x / scale)), min(height - 1, int(y / scale))
        image[row, column] = pin_colours.get(layer, (255, 255, 255))

    write_png(arguments.image, np.ascontiguousarray(image[::-1]))
    print(f"placement picture: {len(components)} components, {len(macros)} macros, {len(pins)} pins, "
          f"{width} x {height} pixels, written to {arguments.image}")


def congestion(arguments):
    cells = []
    macros = []
    with open(arguments.table) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "macro":
                macros.append([float(value) for value in fields[1:5]])
            else:
                cells.append([float(value) for value in fields])
    cells = np.array(cells)
    x0s = np.unique(cells[:, 0])
    y0s = np.unique(cells[:, 1])
    column = np.searchsorted(x0s, cells[:, 0])
    row = np.searchsorted(y0s, cells[:, 1])
    share = np.zeros((len(y0s), len(x0s)))
    overflow = np.zeros((len(y0s), len(x0s)), dtype=bool)
    share[row, column] = cells[:, 4] / np.maximum(cells[:, 5], 1.0)
    overflow[row, column] = cells[:, 6] > 0

    # Colour from blue (empty) through green and yellow to red (full), overflow in white
    level = np.clip(share, 0.0, 1.0)
    red = np.clip(2.0 * level, 0.0, 1.0)
    green = np.clip(2.0 - 2.0 * level, 0.0, 1.0) * np.clip(3.0 * level, 0.0, 1.0)
    blue = np.clip(1.0 - 3.0 * level, 0.0, 1.0)
    image = (np.stack([red, green, blue], axis=2) * 255).astype(np.uint8)
    image[overflow] = (255, 255, 255)

    # Frame the macros in black; gcells are uniform but for the last ones
    scale = x0s[1] - x0s[0]
    for box in macros:
        outline(image, box, scale, (0, 0, 0))

    write_png(arguments.image, np.ascontiguousarray(image[::-1]))
    print(f"congestion map: {len(x0s)} x {len(y0s)} gcells, {int(overflow.sum())} with overflow, "
          f"written to {arguments.image}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("placement")
    layout.add_argument("--def", dest="def_file", required=True)
    layout.add_argument("--lef", action="append", required=True)
    layout.add_argument("--scale", type=float, default=0.5, help="microns per pixel")
    layout.add_argument("image")
    layout.set_defaults(run=placement)
    route = commands.add_parser("congestion")
    route.add_argument("table")
    route.add_argument("image")
    route.set_defaults(run=congestion)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
