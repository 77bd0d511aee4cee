#!/usr/bin/env python3
# Placement picture from a DEF

import argparse
import re
import struct
import zlib
from pathlib import Path

# Colours by instance name prefix
UNIT_COLOURS = [
    ("u_lane", (150, 150, 150)),
    ("u_input_fifo", (31, 119, 180)),
    ("u_parser", (255, 127, 14)),
    ("u_header_queue", (140, 86, 75)),
    ("u_factor_proc", (227, 119, 194)),
    ("u_domain_gen", (188, 189, 34)),
    ("u_distributor", (23, 190, 207)),
    ("u_output_buffer", (214, 39, 40)),
    ("u_reset_ctrl", (0, 0, 0)),
    ("u_fill", (31, 119, 180)),
    ("u_gather", (255, 127, 14)),
    ("u_weights", (44, 160, 44)),
    ("g_fma", (214, 39, 40)),
    ("u_combine", (148, 103, 189)),
    ("u_result", (23, 190, 207)),
]
OTHER_CELL = (205, 205, 205)
MACRO = (60, 60, 60)
PHYSICAL = (235, 235, 235)
BACKGROUND = (255, 255, 255)


def read_sizes(lef_files):
    """Return the width and height of every LEF macro."""
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Return the database units, the die box and the placed components."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    components = [(name.replace("\\", ""), master, int(x), int(y), orient) for name, master, x, y, orient in pattern.findall(section)]
    return units, die, components


def colour_of(name, master, macro_names):
    if master in macro_names:
        return MACRO
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return PHYSICAL
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix) or ("." + prefix) in name[:40]:
            return colour
    return OTHER_CELL


def write_png(path, width, height, pixels):
    """Write an RGB picture."""
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a placement picture from a DEF")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()

    # Read the views and the placement
    print("picture: reading {}".format(arguments.def_file))
    sizes = read_sizes(arguments.lef)
    units, die, components = read_def(arguments.def_file)
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = arguments.width / die_width
    width = arguments.width
    height = max(1, int(round(die_height * scale)))
    pixels = bytearray(BACKGROUND * (width * height))

    # Draw macros first, then cells over them
    ordered = sorted(components, key=lambda item: item[1] not in arguments.macro)
    for name, master, x, y, orient in ordered:
        size = sizes.get(master)
        if size is None:
            continue
        cell_width, cell_height = size
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        colour = colour_of(name, master, arguments.macro)
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x - die[0] + cell_width * units) * scale))
        top = height - max(1, int((y - die[1] + cell_height * units) * scale))
        bottom = height - int((y - die[1]) * scale)
        for row in range(max(0, top), min(height, max(top + 1, bottom))):
            start = (row * width + max(0, left)) * 3
            end = (row * width + min(width, right)) * 3
            pixels[start:end] = bytes(colour) * ((end - start) // 3)

    # Frame the die
    for column in range(width):
        for row in (0, height - 1):
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"
    for row in range(height):
        for column in (0, width - 1):
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00"

    write_png(arguments.png_file, width, height, pixels)
    print("picture: {} components, {} x {} pixels, wrote {}".format(len(components), width, height, arguments.png_file))


if __name__ == "__main__":
    main()
