#!/usr/bin/env python3
"""Which metal and via masks a change alters: python3 eco/masks.py START.def RESULT.def [--keep L ...]

Reads the wiring of both DEF files (NETS and SPECIALNETS: wire segments, patches and vias) and
compares, for each layer, the shapes that it holds, whatever net they belong to. A via counts on
its cut layer and on both metal layers that it joins. Prints one line per layer with the shapes
that the result removes and adds. Exits 1 if a layer named by --keep (by default V7, M8, V8 and
M9, which carry the supply grid only) changes, and 2 if a line of the wiring can't be read.
"""

import argparse
import collections
import re
import sys

TECH_VIA = re.compile(r"^VIA(\d)(\d)(_\S*)?$")


def via_layers(name, generated):
    if name in generated:
        return generated[name]
    match = TECH_VIA.match(name)
    if not match:
        raise ValueError(f"unknown via {name}")
    low, high = match.group(1), match.group(2)
    return (f"M{low}", f"V{low}", f"M{high}")


def read_def(path):
    """Returns {layer: Counter of shapes}."""
    shapes = collections.defaultdict(collections.Counter)
    generated = {}
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("VIAS "):
                    section = "VIAS"
                elif text.startswith("SPECIALNETS ") or text.startswith("NETS "):
                    section = text.split()[0]
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "VIAS":
                match = re.search(r"^- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", text)
                if match:
                    generated[match.group(1)] = match.group(2, 3, 4)
                elif text.startswith("- ") and "+ RECT" not in text:
                    raise ValueError(f"{path}:{number}: via without layers: {text}")
                continue
            statement.append(text)
            if text.endswith(";"):
                read_statement(" ".join(statement), shapes, generated, path, number)
                statement = []
    if section is not None:
        raise ValueError(f"{path}: section {section} has no end")
    return shapes


ELEMENT = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) ")


def read_statement(text, shapes, generated, path, number):
    """One net: every routed element after + ROUTED, + FIXED, + COVER or NEW."""
    starts = [m.end() for m in ELEMENT.finditer(text)]
    for index, start in enumerate(starts):
        end = len(text)
        if index + 1 < len(starts):
            end = text.rfind("NEW", start, starts[index + 1])
        element = text[start:end]
        # properties after the wiring (+ USE, + SHAPE and the like) end the element
        element = re.split(r" \+ (?!SHAPE|MASK)", " " + element)[0].strip()
        element = re.sub(r"\+ SHAPE \S+", "", element)
        element = re.sub(r"\+ MASK \S+", "", element).rstrip(" ;")
        read_element(element, shapes, generated, path, number)


def read_element(element, shapes, generated, path, number):
    tokens = element.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens:
        raise ValueError(f"{path}:{number}: empty wiring element")
    layer = tokens[0]
    rest = tokens[1:]
    width = ""
    if rest and re.fullmatch(r"\d+", rest[0]):
        width = rest.pop(0)
    points = []
    last = None
    position = 0
    via = None
    rect = None
    while position < len(rest):
        token = rest[position]
        if token == "(":
            close = rest.index(")", position)
            values = rest[position + 1:close]
            if rect == "wanted":
                rect = tuple(values)
            else:
                x, y = values[0], values[1]
                x = last[0] if x == "*" and last else x
                y = last[1] if y == "*" and last else y
                extension = values[2] if len(values) > 2 else ""
                last = (x, y)
                points.append((x, y, extension))
            position = close + 1
        elif token == "RECT":
            rect = "wanted"
            position += 1
        elif token in ("VIRTUAL", "TAPER"):
            position += 1
        elif token in ("TAPERRULE", "STYLE"):
            position += 2
        else:
            via = token
            position += 1
    if rect is not None:
        if rect == "wanted" or not points:
            raise ValueError(f"{path}:{number}: patch without a box: {element}")
        shapes[layer][("rect", points[0], rect)] += 1
    elif len(points) >= 2:
        for a, b in zip(points, points[1:]):
            shapes[layer][("wire", width, a, b)] += 1
    if via is not None:
        if not points:
            raise ValueError(f"{path}:{number}: via without a point: {element}")
        for via_layer in via_layers(via, generated):
            shapes[via_layer][("via", via, points[-1][:2])] += 1
    if rect is None and len(points) < 2 and via is None:
        raise ValueError(f"{path}:{number}: element that is neither wire, patch nor via: {element}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--keep", nargs="*", default=["V7", "M8", "V8", "M9"])
    args = parser.parse_args()
    try:
        before = read_def(args.start)
        after = read_def(args.result)
    except (OSError, ValueError) as error:
        print(f"masks: can't read the wiring: {error}", file=sys.stderr)
        return 2

    def order(layer):
        return (int(layer[1:]), layer[0] == "M")

    layers = sorted(set(before) | set(after), key=order)
    changed = []
    print("layer  shapes_start  removed  added")
    for layer in layers:
        removed = sum((before[layer] - after[layer]).values())
        added = sum((after[layer] - before[layer]).values())
        print(f"{layer:5}  {sum(before[layer].values()):12}  {removed:7}  {added:5}")
        if removed or added:
            changed.append(layer)
    print("masks changed: " + (" ".join(changed) if changed else "none"))
    kept = [layer for layer in args.keep if layer in changed]
    if kept:
        print("masks: FAIL, layers that the change must keep were changed: " + " ".join(kept))
        return 1
    print("masks: kept unchanged: " + " ".join(args.keep))
    return 0


if __name__ == "__main__":
    sys.exit(main())
