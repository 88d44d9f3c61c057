#!/usr/bin/env python3
"""Small PNG of a placed level from its DEF: cell density in blue, macros in grey, pins in green."""
import re
import struct
import sys
import zlib


def macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        for line in open(name, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_file, sizes):
    text = open(def_file, errors="replace").read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    cells, blocks, pins = [], [], []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for master, x, y, orient in re.findall(r"- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", section):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height)
        (blocks if width * height > 2000 else cells).append(box)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if section:
        for x, y in re.findall(r"\+ PLACED \( (\S+) (\S+) \)", section.group(1)):
            pins.append((float(x) / units, float(y) / units))
    return die, cells, blocks, pins


def write_png(name, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(name, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    die, cells, blocks, pins = read_def(def_file, macro_sizes(sys.argv[4:]))
    scale = width / (die[2] - die[0])
    height = max(1, int((die[3] - die[1]) * scale))

    # Cell density in bins of four pixels a side
    bin_size = 4
    columns, rows = width // bin_size + 1, height // bin_size + 1
    cover = [0.0] * (columns * rows)
    for x0, y0, x1, y1 in cells:
        column = int((x0 + x1) / 2 * scale) // bin_size
        row = int((die[3] - (y0 + y1) / 2) * scale) // bin_size
        cover[min(row, rows - 1) * columns + min(column, columns - 1)] += (x1 - x0) * (y1 - y0)
    bin_area = (bin_size / scale) ** 2
    pixels = bytearray()
    for row in range(height):
        for column in range(width):
            shade = min(1.0, cover[(row // bin_size) * columns + column // bin_size] / bin_area)
            pixels += bytes((int(255 - 220 * shade), int(255 - 160 * shade), 255))

    def paint(x0, y0, x1, y1, colour):
        for row in range(max(0, int((die[3] - y1) * scale)), min(height, int((die[3] - y0) * scale) + 1)):
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    for box in blocks:
        paint(*box, (150, 150, 150))
        paint(box[0], box[1], box[2], box[1] + 1.5 / scale, (60, 60, 60))
        paint(box[0], box[3] - 1.5 / scale, box[2], box[3], (60, 60, 60))
    for x, y in pins:
        paint(x - 1.5 / scale, y - 1.5 / scale, x + 1.5 / scale, y + 1.5 / scale, (0, 140, 0))
    write_png(png_file, pixels, width, height)


main()
