"""Track use of the channels between facing strips in a routed DEF: the M5 and M7 tracks that
carry signal wire over the middle half of the strips' height, against the tracks in the channel."""
import re
import sys

PITCH = {"M5": 0.048, "M7": 0.064}


def main(def_path):
    units = 1000
    macros = []
    tracks = {layer: set() for layer in PITCH}
    section = None
    net_layer = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            if section == "COMPONENTS" and "fakeram7_2048x39" in line:
                found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                macros.append((int(found.group(1)) / units, int(found.group(2)) / units))
            elif section == "NETS":
                found = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)", line)
                if not found or found.group(1) not in PITCH:
                    continue
                points = point.findall(found.group(2))
                if len(points) != 2 or points[1][0] != "*":
                    continue
                x = int(points[0][0]) / units
                y0 = int(points[0][1]) / units
                y1 = int(points[1][1]) / units
                tracks[found.group(1)].add((x, min(y0, y1), max(y0, y1)))
    if len(macros) < 2:
        sys.exit("channel use: no strips in %s" % def_path)
    width, height = 20.33, 166.6
    bottom = min(y for x, y in macros)
    lows = sorted(x for x, y in macros)
    middle = (bottom + 0.25 * height, bottom + 0.75 * height)
    channels = []
    for left, right in zip(lows, lows[1:]):
        gap = right - (left + width)
        if 2.5 < gap < 20.0:
            channels.append((left + width, right))
    if not channels:
        sys.exit("channel use: no channel between strips")
    for x0, x1 in channels:
        cells = ["channel %.2f-%.2f um (%.2f um)" % (x0, x1, x1 - x0)]
        for layer, pitch in PITCH.items():
            used = {round(x / pitch) for x, y0, y1 in tracks[layer]
                    if x0 < x < x1 and y0 < middle[1] and y1 > middle[0]}
            available = int((x1 - x0) / pitch)
            cells.append("%s %d of %d tracks (%.0f%%)" % (layer, len(used), available, 100.0 * len(used) / available))
        print(", ".join(cells))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: channel_use.py ROUTED.def")
    main(sys.argv[1])
