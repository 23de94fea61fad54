#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import os
import re
import sys


def fail(message):
    print(f"instance_power: {message}", file=sys.stderr)
    sys.exit(2)


def tcl_string(text, name):
    match = re.search(r'^set ::so::' + name + r' "([^"]*)"$', text, re.MULTILINE)
    return match.group(1) if match else None


def tcl_list_line(text, name):
    match = re.search(r'^set ::so::' + name + r' \[list (.*)\]$', text, re.MULTILINE)
    return match.group(1) if match else None


def read_liberty_power(path):
    if not os.path.isfile(path):
        fail(f"{path} not found, so the run has no power check output")
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path} has the header {header}, expected {expected}")
        for fields in reader:
            if len(fields) != 6:
                fail(f"{path} line {reader.line_num} has {len(fields)} fields")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


def read_ir_scripts(folder):
    nets = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.tcl"))):
        with open(path) as handle:
            text = handle.read()
        net = tcl_string(text, "net")
        volts = tcl_string(text, "volts")
        watts_line = tcl_list_line(text, "watts")
        if net is None or volts is None or watts_line is None:
            continue
        items = re.findall(r'"([^"]*)"', watts_line)
        if not items or len(items) % 2:
            fail(f"{path} has an unreadable instance power list")

        # the solver matches names with the backslashes removed
        watts = {name.replace("\\", ""): float(value) for name, value in zip(items[::2], items[1::2])}
        sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', text)
        nets[net] = {"volts": float(volts), "watts": watts, "sources": sources, "stem": tcl_string(text, "stem")}
    if not nets:
        fail(f"no IR-drop script with instance power in {folder}, so the run has no ir check output")
    return nets


def def_units(path):
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        for _, line in zip(range(200), handle):
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    return None


def feed_current(current_path, sources, units):
    boxes = [(layer, *(int(value) / units for value in box)) for layer, *box in sources]
    tolerance = 1e-4
    layers = {box[0] for box in boxes}

    def at_source(layer, x, y):
        return layer in layers and any(layer == box[0] and box[1] - tolerance <= x <= box[3] + tolerance
                   and box[2] - tolerance <= y <= box[4] + tolerance for box in boxes)

    # current leaving the feed boxes, summed over the segments that cross their edge
    total = 0.0
    with open(current_path, newline="") as handle:
        reader = csv.reader(handle)
        next(reader, None)
        for fields in reader:
            first = at_source(fields[0], float(fields[1]), float(fields[2]))
            second = at_source(fields[3], float(fields[4]), float(fields[5]))
            if first != second:
                total += abs(float(fields[6]))
    return total


def milliwatts(value):
    text = f"{value * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def main():
    parser = argparse.ArgumentParser(description="Power per instance as the sign-off's IR-drop analysis takes it.")
    parser.add_argument("run", help="sign-off run folder, the one that holds power/ and ir/")
    parser.add_argument("--no-solver", action="store_true", help="skip the feed-point current read from NET.current.csv")
    arguments = parser.parse_args()

    run = arguments.run
    if not os.path.isdir(run):
        fail(f"{run} is not a folder")
    liberty = read_liberty_power(os.path.join(run, "power", "instances.tsv"))
    nets = read_ir_scripts(os.path.join(run, "ir"))

    # every net carries the same instance power
    net_names = sorted(nets)
    reference = nets[net_names[0]]
    for name in net_names[1:]:
        if nets[name]["watts"] != reference["watts"] or nets[name]["volts"] != reference["volts"]:
            fail(f"nets {net_names[0]} and {name} are given different instance power or voltage")
    watts = reference["watts"]
    volts = reference["volts"]

    unknown = sorted(set(watts) - set(liberty))
    if unknown:
        fail(f"{len(unknown)} instances of the IR script are not in power/instances.tsv, e.g. {unknown[0]}")

    # macro masters, from the power check's own macro views and from any power added to an instance
    masters = set()
    for path in glob.glob(os.path.join(run, "power", "macro*.lib")):
        with open(path) as handle:
            masters.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.MULTILINE))
    for name, value in watts.items():
        if abs(value - liberty[name][4]) > 1e-12:
            masters.add(liberty[name][0])
    macros = sorted(name for name, row in liberty.items() if row[0] in masters)
    if not macros:
        fail(f"no macro instance found in {run}/power/instances.tsv")

    rows = []
    for name in macros:
        master, internal, switching, leakage, total = liberty[name]
        analysed = watts.get(name, 0.0)
        rows.append((name, master, analysed - total, internal, switching, leakage, analysed))

    standard = [name for name in liberty if liberty[name][0] not in masters]
    standard_sums = [sum(liberty[name][column] for name in standard) for column in (1, 2, 3)]
    standard_analysed = sum(watts.get(name, 0.0) for name in standard)
    standard_powered = sum(1 for name in standard if watts.get(name, 0.0) > 0.0)
    rows.append((f"standard cells ({standard_powered:,} with power and {len(standard) - standard_powered:,} at zero)", "",
                 standard_analysed - sum(standard_sums), *standard_sums, standard_analysed))

    total = sum(watts.values())
    if total <= 0.0:
        fail("the IR script gives no power to any instance")
    if abs(total - sum(row[6] for row in rows)) > 1e-9:
        fail("instance power of the IR script does not add up over macros and standard cells")
    rows.append(("total", "", *(sum(row[column] for row in rows) for column in range(2, 7))))

    # the sign-off's own figures must agree with this split
    report_path = os.path.join(run, "report.json")
    figures = {}
    if os.path.isfile(report_path):
        with open(report_path) as handle:
            figures = json.load(handle).get("figures", {})
    if "power_mw" in figures and abs(figures["power_mw"] - total * 1e3) > 0.01:
        fail(f"report.json gives power_mw {figures['power_mw']:.3f}, the IR script {total * 1e3:.3f}")
    macro_total = sum(row[6] for row in rows[:len(macros)])
    if "macro_power_mw" in figures and abs(figures["macro_power_mw"] - macro_total * 1e3) > 0.01:
        fail(f"report.json gives macro_power_mw {figures['macro_power_mw']:.3f}, the table {macro_total * 1e3:.3f}")

    print(f".. list-table:: Power per instance in the IR-drop analysis ({', '.join(net_names)} at {volts:g} V)")
    print("   :header-rows: 1")
    print()
    header = ["Instance", "Master", "Added by power.macro_mw (mW)", "Liberty internal (mW)",
              "Liberty switching (mW)", "Liberty leakage (mW)", "Analysed (mW)", f"Current at {volts:g} V (mA)"]
    lines = [header]
    for row in rows:
        label = f"``{row[0]}``" if row[1] else row[0]
        lines.append([label, row[1], *map(milliwatts, row[2:]), milliwatts(row[6] / volts)])
    for cells in lines:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}".rstrip())

    if arguments.no_solver:
        return
    units = def_units(os.path.join(run, "layout", "final.def"))
    solver_rows = []
    for name in net_names:
        current_path = os.path.join(run, "ir", f"{nets[name]['stem'] or name}.current.csv")
        if units is None or not nets[name]["sources"] or not os.path.isfile(current_path):
            fail(f"no feed-point current for {name} (needs layout/final.def, power.sources and {current_path})")
        current = feed_current(current_path, nets[name]["sources"], units)
        solver_rows.append((name, len(nets[name]["sources"]), current))

    print()
    print(".. list-table:: Current through the feed points, from the solver's segment currents")
    print("   :header-rows: 1")
    print()
    print("   * - Net\n     - Feed points\n     - Current (mA)\n     - Analysed power over supply (mA)")
    for name, count, current in solver_rows:
        print(f"   * - {name}\n     - {count}\n     - {current * 1e3:.2f}\n     - {total / volts * 1e3:.2f}")


if __name__ == "__main__":
    main()
