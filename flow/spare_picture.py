"""Marks the spare islands on a layout picture: python3 flow/spare_picture.py ISLANDS.tsv
BINDINGS.tsv DIE_WIDTH_UM DIE_HEIGHT_UM WIDTH_PX > islands.mvg

Each island is a box over its two rows, green where no spare is used, orange where the changes
use some and red where they use more than half; the number of spares used stands beside it.
The drawing is ImageMagick's MVG, in the pixels of a picture WIDTH_PX wide."""

import collections
import sys

islands_file, bindings_file, die_width, die_height, width = sys.argv[1:6]
die_width = float(die_width)
die_height = float(die_height)
scale = float(width) / die_width

used = collections.Counter()
for line in open(bindings_file).read().splitlines()[1:]:
    fields = line.split("\t")
    spare, kind = fields[4], fields[2]
    if kind in ("TIELO", "TIEHI"):
        continue
    used["_".join(spare.split("_")[:2])] += 1

rows = open(islands_file).read().splitlines()
header = rows[0].split("\t")
kinds = header[5:]
total_used = 0
print("font-size 9")
for row in rows[1:]:
    fields = row.split("\t")
    island, x, y = fields[0], float(fields[3]), float(fields[4])
    left = sum(int(value) for value in fields[5:])
    count = used[island]
    total_used += count
    size = left + count
    colour = "#2ecc40" if count == 0 else ("#ff4136" if count > size / 2 else "#ff851b")
    x0 = (x - 0.5) * scale
    x1 = (x + 5.8) * scale
    y0 = (die_height - y - 1.0) * scale
    y1 = (die_height - y + 0.5) * scale
    print(f"fill {colour} stroke black stroke-width 0.5 rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}")
    if count:
        print(f"fill white stroke none text {x1 + 1:.1f},{y1:.1f} '{count}'")
print(f"fill white stroke none text 8,14 'spare islands: green unused, orange partly used, red more than half used; {total_used} spares used'")
