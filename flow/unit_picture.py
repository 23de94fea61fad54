#!/usr/bin/env python3
"""Draws the named registers of a placed DEF, coloured by top-level unit, with the macros as
outlines, and prints each unit's register count and centre. Combinational cells carry no unit
name after flat synthesis, so only registers are drawn.

usage: unit_picture.py PLACED.def OUT.png"""
import collections
import re
import struct
import sys
import zlib

import numpy

MACRO_SIZES = {
    "fakeram7_2048x39": (20.33, 166.6),
    "fakeregfile_128x64": (8.36, 33.6),
    "fakeram_256x64": (16.72, 42.0),
}
PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (255, 250, 200), (128, 0, 0),
    (170, 255, 195), (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128),
]
SCALE = 3


def write_png(pixels, path):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    die_width = int(die.group(3)) / units
    die_height = int(die.group(4)) / units
    pixels = numpy.zeros((int(die_height * SCALE) + 1, int(die_width * SCALE) + 1, 3), numpy.uint8)
    components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)

    colours = {}
    counts = collections.Counter()
    sums = collections.defaultdict(lambda: [0.0, 0.0])
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", components, re.S):
        name, master, rest = match.group(1).replace("\\", ""), match.group(2), match.group(3)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            continue
        x = int(place.group(1)) / units
        y = int(place.group(2)) / units
        if master in MACRO_SIZES:
            width, height = MACRO_SIZES[master]
            left, right = int(x * SCALE), int((x + width) * SCALE)
            top, bottom = int((die_height - y - height) * SCALE), int((die_height - y) * SCALE)
            pixels[top:bottom, left:left + 2] = 200
            pixels[top:bottom, right - 2:right] = 200
            pixels[top:top + 2, left:right] = 200
            pixels[bottom - 2:bottom, left:right] = 200
            continue
        # flat gate names start with an underscore; tool cells have no unit prefix
        if name.startswith("_") or "." not in name:
            continue
        unit = name.split(".")[0]
        if unit not in colours:
            colours[unit] = PALETTE[len(colours) % len(PALETTE)]
        counts[unit] += 1
        sums[unit][0] += x
        sums[unit][1] += y
        column, row = int(x * SCALE), int((die_height - y) * SCALE)
        pixels[max(0, row - 2):row + 1, column:column + 2] = colours[unit]

    for unit in sorted(colours):
        count = counts[unit]
        print(f"{unit:16s} {count:6d} registers, centre {sums[unit][0] / count:6.1f} {sums[unit][1] / count:6.1f} um, colour {colours[unit]}")
    write_png(pixels, png_path)


if __name__ == "__main__":
    main()
