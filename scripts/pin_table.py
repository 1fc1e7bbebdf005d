#!/usr/bin/env python3
"""Pin table of mfi_top by edge, with the budget of each pin, for the integration notes."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

NAME = "pin_table"
EDGES = ("west", "north", "east", "south")
MODES = ("func", "mbist", "shift", "capture")


def fail(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


def base_name(pin):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    return (found.group(1), int(found.group(2))) if found else (pin, None)


def number(value):
    return f"{value:.1f}" if value == round(value, 1) else f"{value:.2f}".rstrip("0")


# Abstract LEF
def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    for count, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) < 5:
                fail(f"{path}:{count}: shape without a layer or with too few corners")
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
            if pin["direction"] is None or not pin["shapes"]:
                fail(f"{path}: pin {pin['name']} has no direction or no shape")
            pins[pin["name"]] = pin
            pin = None
            layer = None
    if size is None:
        fail(f"{path}: no SIZE")
    if pin is not None:
        fail(f"{path}: pin {pin['name']} is not closed")
    if not pins:
        fail(f"{path}: no pins")
    return size, pins


# Routed DEF, signal pins only, for the cross-check
def read_def(path):
    text = open(path).read()
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not found or not section:
        fail(f"{path}: no UNITS or PINS section")
    scale = float(found.group(1))
    pins = {}
    for entry in section.group(2).split(";"):
        if "USE SIGNAL" not in entry:
            continue
        name = re.search(r"-\s+(\S+)", entry)
        shape = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", entry)
        if not (name and shape and place):
            fail(f"{path}: pin entry not understood: {' '.join(entry.split())[:80]}")
        x, y = (int(v) / scale for v in place.groups())
        x1, y1, x2, y2 = (int(v) / scale for v in shape.groups()[1:])
        pins[name.group(1)] = (shape.group(1), x + (x1 + x2) / 2, y + (y1 + y2) / 2)
    return pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    touching = [edge for edge, hit in (("west", x1 <= 0), ("east", x2 >= width),
                                       ("south", y1 <= 0), ("north", y2 >= height)) if hit]
    return touching[0] if len(touching) == 1 else None


# Budgets from the limits and timing files, in the order the sign-off reads them
def read_budgets(paths):
    ports = []
    clocks = []
    crossings = []
    for path in paths:
        with open(path, "rb") as file:
            data = tomllib.load(file)
        ports += data.get("timing", {}).get("port", [])
        clocks += data.get("timing", {}).get("clock", [])
        crossings += data.get("crossing", [])
    if not ports or not clocks:
        fail(f"no [[timing.port]] or [[timing.clock]] entries in {', '.join(paths)}")
    return ports, clocks, crossings


def matches(entry, pin, mode):
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    if mode is not None and "modes" in entry and mode not in entry["modes"]:
        return False
    bus = base_name(pin)[0]
    return any(fnmatch.fnmatchcase(pin, pattern) or fnmatch.fnmatchcase(bus, pattern) for pattern in names)


def budget_text(pin, direction, ports, clocks, crossings):
    if any(matches(clock, pin, None) for clock in clocks):
        periods = defaultdict(list)
        for mode in MODES:
            for clock in clocks:
                if matches(clock, pin, mode):
                    periods[clock["period_ns"]].append(mode)
                    break
        return "clock, " + ", ".join(f"{number(period)} ns in {' and '.join(modes)}"
                                     for period, modes in periods.items())

    for crossing in crossings:
        if crossing.get("scheme") in ("reset", "synchroniser") and pin in crossing.get("from", []):
            return "asynchronous reset" if crossing["scheme"] == "reset" else "asynchronous, synchronized inside"

    side = "input" if direction == "INPUT" else "output"
    groups = defaultdict(list)
    for mode in MODES:
        for entry in ports:
            if not matches(entry, pin, mode):
                continue
            if f"{side}_ns" in entry:
                low, high = entry[f"{side}_ns"]
                groups[f"{number(high)} ns (min {number(low)} ns)"].append(mode)
                break
            if f"{side}_pct" in entry:
                low, high = entry[f"{side}_pct"]
                groups[f"{high:g}% of the period (min {low:g}%)"].append(mode)
                break
    if not groups:
        fail(f"pin {pin} has no {side} budget in any mode")
    if len(groups) == 1 and len(next(iter(groups.values()))) == len(MODES):
        return next(iter(groups))
    return ", ".join(f"{text} in {' and '.join(modes)}" for text, modes in groups.items())


def span(values):
    low, high = min(values), max(values)
    return f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"


def bit_order(bits, edge):
    along = [bit[1] if edge in ("west", "east") else bit[0] for _, bit in sorted(bits.items())]
    if all(a < b for a, b in zip(along, along[1:])):
        return "bit 0 at the south end" if edge in ("west", "east") else "bit 0 at the west end"
    if all(a > b for a, b in zip(along, along[1:])):
        return "bit 0 at the north end" if edge in ("west", "east") else "bit 0 at the east end"
    return "bits not in order"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default="build/mfi_top/abstract.lef")
    parser.add_argument("--def", dest="def_file", default="build/mfi_top/final.def",
                        help="routed DEF whose signal pins must agree with the LEF, or none")
    parser.add_argument("--limits", nargs="+",
                        default=["signoff/mfi_top.limits.toml", "signoff/mfi_top.timing.toml"])
    parser.add_argument("--run", required=True, help="the run that made the LEF, for example 8")
    parser.add_argument("--output", default="doc/pins.rst")
    arguments = parser.parse_args()
    for path in [arguments.lef, *arguments.limits] + ([arguments.def_file] if arguments.def_file != "none" else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} missing or empty")

    (width, height), pins = read_lef(arguments.lef)
    ports, clocks, crossings = read_budgets(arguments.limits)
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        fail(f"{arguments.lef}: no supply pins")

    # Cross-check against the routed DEF
    if arguments.def_file != "none":
        routed = read_def(arguments.def_file)
        if set(routed) != set(signals):
            extra = sorted(set(routed) ^ set(signals))[:5]
            fail(f"signal pins of {arguments.lef} and {arguments.def_file} differ: {', '.join(extra)}")
        for name, (layer, x, y) in routed.items():
            shape = signals[name]["shapes"][0]
            centre = ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
            if layer != shape[0] or abs(centre[0] - x) > 0.001 or abs(centre[1] - y) > 0.001:
                fail(f"pin {name} is {shape[0]} at {centre} in the LEF and {layer} at ({x}, {y}) in the DEF")

    # Signal pins grouped by edge and bus
    rows = defaultdict(dict)
    for name, pin in signals.items():
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes, expected one")
        shape = pin["shapes"][0]
        edge = edge_of(shape, width, height)
        if edge is None:
            fail(f"pin {name} is not on exactly one edge of the {width} x {height} um outline")
        bus, bit = base_name(name)
        row = rows[edge].setdefault(bus, {"direction": pin["direction"], "layers": set(), "bits": {},
                                          "budget": set()})
        if row["direction"] != pin["direction"]:
            fail(f"bus {bus} mixes directions")
        row["layers"].add(shape[0])
        row["bits"][bit] = ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
        row["budget"].add(budget_text(name, pin["direction"], ports, clocks, crossings))
    for edge in rows:
        for bus, row in rows[edge].items():
            if len(row["budget"]) != 1:
                fail(f"bits of {bus} have different budgets: {sorted(row['budget'])}")
            for other in EDGES:
                if other != edge and bus in rows.get(other, {}):
                    fail(f"bus {bus} is split over the {edge} and {other} edges")

    # Table per edge
    lines = [f".. Generated by scripts/pin_table.py from {arguments.lef} and "
             f"{' and '.join(arguments.limits)}, run {arguments.run}. Do not edit.", ""]
    for edge in EDGES:
        if edge not in rows:
            continue
        vertical = edge in ("west", "east")
        ordered = sorted(rows[edge].items(), key=lambda item: min(
            -centre[1] if vertical else centre[0] for centre in item[1]["bits"].values()))
        lines += [f".. list-table:: {edge.capitalize()} edge (run {arguments.run})",
                  "   :header-rows: 1", "   :widths: 18 8 14 30 30", "",
                  "   * - Pin", "     - Dir", "     - Layer", "     - Centre (um)", "     - Budget"]
        for bus, row in ordered:
            bits = row["bits"]
            xs = [centre[0] for centre in bits.values()]
            ys = [centre[1] for centre in bits.values()]
            if None in bits:
                label = f"``{bus}``"
                position = f"({xs[0]:.2f}, {ys[0]:.2f})"
            else:
                indices = sorted(bits)
                if indices != list(range(indices[0], indices[-1] + 1)):
                    fail(f"bus {bus} on the {edge} edge has gaps in its bits")
                label = f"``{bus}[{indices[-1]}:{indices[0]}]``"
                order = bit_order(bits, edge)
                position = f"x {span(xs)}, y {span(ys)}"
                if len(bits) > 1:
                    position += f", {order}"
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[row["direction"]]
            lines += [f"   * - {label}", f"     - {direction}",
                      f"     - {', '.join(sorted(row['layers']))}", f"     - {position}",
                      f"     - {next(iter(row['budget']))}"]
        lines.append("")

    # Supply pins
    lines += [f".. list-table:: Supply pins (run {arguments.run})", "   :header-rows: 1", "",
              "   * - Pin", "     - Layer", "     - Straps", "     - Width (um)", "     - Pitch (um)",
              "     - Extent (um)"]
    for name, pin in sorted(supplies.items()):
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            fail(f"supply pin {name} is on several layers: {sorted(layers)}")
        horizontal = [shape[3] - shape[1] > shape[4] - shape[2] for shape in pin["shapes"]]
        if len(set(horizontal)) != 1:
            fail(f"supply pin {name} has straps in both directions")
        across = 2 if horizontal[0] else 1
        starts = sorted(shape[across] for shape in pin["shapes"])
        widths = {round(shape[across + 2] - shape[across], 3) for shape in pin["shapes"]}
        pitches = {round(b - a, 3) for a, b in zip(starts, starts[1:])}
        along = [(shape[1], shape[3]) if horizontal[0] else (shape[2], shape[4]) for shape in pin["shapes"]]
        extent = (f"x {min(a for a, _ in along):.2f} to {max(b for _, b in along):.2f}, "
                  f"y {starts[0]:.2f} to {starts[-1] + max(widths):.2f}") if horizontal[0] else (
                  f"x {starts[0]:.2f} to {starts[-1] + max(widths):.2f}, "
                  f"y {min(a for a, _ in along):.2f} to {max(b for _, b in along):.2f}")
        lines += [f"   * - ``{name}``", f"     - {layers.pop()}",
                  f"     - {len(pin['shapes'])}, {'horizontal' if horizontal[0] else 'vertical'}",
                  f"     - {', '.join(number(w) for w in sorted(widths))}",
                  f"     - {', '.join(number(p) for p in sorted(pitches)) or 'one strap'}",
                  f"     - {extent}"]
    lines.append("")

    with open(arguments.output, "w") as file:
        file.write("\n".join(lines))
    count = sum(len(row["bits"]) for edge in rows.values() for row in edge.values())
    print(f"{NAME}: wrote {arguments.output}: {count} signal pins in {sum(len(edge) for edge in rows.values())} rows, "
          f"{len(supplies)} supply pins")


if __name__ == "__main__":
    main()
