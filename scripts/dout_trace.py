#!/usr/bin/env python3
"""Read data of every SRAM macro, traced to its capture register in the final netlists."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

# Macro masters, their read data width, and the capture register bit that
# the RTL gives each read data bit. The index is the bank or macro number
# taken from the g_bank[f] or g_macro[m] part of the instance name. Synthesis
# names each capture flop after the level's capture bus, so the table's
# capture_q[i] of macro m is capture[64 m + i] of mfi_top.
MACROS = {
    "RM_IHPSG13_1P_1024x32_c2_bm_bist": {
        "level": "mfi_part",
        "width": 32,
        "count": 4,
        "index": r"g_bank\[(\d+)\]",
        "register": lambda index, bit: f"capture[{32 * index + bit}]",
    },
    "RM_IHPSG13_1P_256x64_c2_bm_bist": {
        "level": "mfi_top",
        "width": 64,
        "count": 2,
        "index": r"g_macro\[(\d+)\]",
        "register": lambda index, bit: f"capture[{64 * index + bit}]",
    },
}
PARTITIONS = 4
TOTAL = 18


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Liberty: pin directions, output functions, flops and tristates
def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    for line in text.splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if found:
            cell = {"pins": {}, "functions": {}, "flop": False, "sequential": False, "tristate": False}
            cells[found.group(1)] = cell
            cell_depth = depth + 1
        found = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w]+)', line)
        if cell is not None and found and depth == cell_depth:
            pin = found.group(2)
            pin_depth = depth + 1
        if cell is not None and pin is not None:
            found = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
            if found:
                cell["pins"].setdefault(pin, found.group(1))
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found:
                cell["functions"][pin] = found.group(1).replace(" ", "")
            if re.match(r"\s*three_state\s*:", line):
                cell["tristate"] = True
        if cell is not None and re.match(r"\s*(ff|ff_bank)\s*\(", line):
            cell["flop"] = True
        if cell is not None and re.match(r"\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(", line):
            cell["sequential"] = True
        depth += line.count("{") - line.count("}")
        if pin is not None and depth < pin_depth:
            pin = None
        if cell is not None and depth < cell_depth:
            cell = None


# A cell that passes one input to one output unchanged or inverted:
# buffers, inverters and delay cells, but no tristate driver
def pass_through(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if cell["sequential"] or cell["tristate"] or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["functions"].get(outputs[0])
    if function in (inputs[0], f"({inputs[0]})"):
        return inputs[0], outputs[0], False
    if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
        return inputs[0], outputs[0], True
    return None


def short(cell):
    return cell[len("sg13g2_"):] if cell.startswith("sg13g2_") else cell


class Netlist:
    """One module of the Yosys JSON: loads and drivers of every net bit."""

    def __init__(self, name, module):
        self.name = name
        self.cells = module["cells"]
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.ports = {}
        self.names = {}
        for instance, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"{name}: cell {cell['type']} of {instance} has no known pins")
            for pin, bits in cell["connections"].items():
                for position, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    label = pin if len(bits) == 1 else f"{pin}[{position}]"
                    if directions[pin] == "output":
                        self.drivers[bit].append((instance, label))
                    else:
                        self.loads[bit].append((instance, label))
        for port, entry in module["ports"].items():
            for position, bit in enumerate(entry["bits"]):
                if isinstance(bit, str):
                    continue
                label = port if len(entry["bits"]) == 1 else f"{port}[{position}]"
                self.ports[bit] = (label, entry["direction"])
        for net, entry in module["netnames"].items():
            for position, bit in enumerate(entry["bits"]):
                if not isinstance(bit, str) and (bit not in self.names or entry.get("hide_name", 0) == 0):
                    self.names[bit] = net if len(entry["bits"]) == 1 else f"{net}[{position}]"


# Forward walk of one read data bit. Returns the capture flops with their
# polarity, the cells passed and every problem on the way.
def trace(netlist, liberty, start):
    captures = []
    passed = Counter()
    problems = []
    depth = 0
    seen = {start}
    frontier = [(start, False, 0)]
    while frontier:
        net, inverted, level = frontier.pop()
        depth = max(depth, level)
        name = netlist.names.get(net, str(net))
        if len(netlist.drivers[net]) != 1:
            drivers = ", ".join(f"{i}/{p}" for i, p in netlist.drivers[net])
            problems.append(f"net {name} has drivers {drivers or 'none'}")
        if net in netlist.ports:
            port, direction = netlist.ports[net]
            problems.append(f"leaves {netlist.name} through {direction} port {port}")
        if not netlist.loads[net] and net not in netlist.ports:
            problems.append(f"net {name} has no load")
        for instance, pin in netlist.loads[net]:
            kind = netlist.cells[instance]["type"]
            cell = liberty.get(kind)
            if cell is None:
                problems.append(f"reaches {kind} {instance} pin {pin}")
                continue
            # An antenna diode has no output and only loads the net
            if not any(direction == "output" for direction in cell["pins"].values()):
                passed[short(kind)] += 1
                continue
            if cell["flop"] and pin == "D":
                captures.append((instance, inverted))
                continue
            if cell["sequential"]:
                problems.append(f"reaches pin {pin} of {short(kind)} {instance}")
                continue
            through = pass_through(cell)
            if through is None:
                problems.append(f"reaches pin {pin} of {short(kind)} {instance}")
                continue
            passed[short(kind)] += 1
            for bit in netlist.cells[instance]["connections"][through[1]]:
                if isinstance(bit, str) or bit in seen:
                    continue
                seen.add(bit)
                frontier.append((bit, inverted != through[2], level + 1))
    if not captures and not problems:
        problems.append("reaches no register")
    return captures, passed, depth, problems


def register_name(instance):
    return re.sub(r"\$.*$", "", instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="Yosys JSON of both final netlists")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    liberty = {}
    for path in arguments.liberty:
        read_liberty(path, liberty)
    for master in MACROS:
        if master not in liberty:
            fail(f"{master} is in no Liberty file")
    modules = json.load(open(arguments.netlist))["modules"]
    for level in ("mfi_part", "mfi_top"):
        if level not in modules:
            fail(f"module {level} missing from the netlists")
    netlists = {level: Netlist(level, modules[level]) for level in ("mfi_part", "mfi_top")}

    # Partition instances in the top
    partitions = sorted(i for i, c in netlists["mfi_top"].cells.items() if c["type"] == "mfi_part")
    problems = []
    if len(partitions) != PARTITIONS:
        problems.append(f"{len(partitions)} instances of mfi_part in mfi_top, expected {PARTITIONS}")

    # Macros of each level
    rows = []
    for level, netlist in netlists.items():
        for master, expected in MACROS.items():
            macros = sorted(i for i, c in netlist.cells.items() if c["type"] == master)
            wanted = expected["count"] if expected["level"] == level else 0
            if len(macros) != wanted:
                problems.append(f"{len(macros)} {master} in {level}, expected {wanted}")
            for macro in macros:
                bits = netlist.cells[macro]["connections"].get("A_DOUT", [])
                found = re.search(expected["index"], macro)
                index = int(found.group(1)) if found else None
                if index is None:
                    problems.append(f"{level}/{macro}: no bank or macro number in the name")
                if len(bits) != expected["width"]:
                    problems.append(f"{level}/{macro}: A_DOUT has {len(bits)} bits, expected {expected['width']}")
                captured = 0
                inverted = 0
                cells = Counter()
                flops = Counter()
                longest = 0
                for position, bit in enumerate(bits):
                    where = f"{level}/{macro} A_DOUT[{position}]"
                    if isinstance(bit, str):
                        problems.append(f"{where} is tied to {bit}")
                        continue
                    captures, passed, depth, found_problems = trace(netlist, liberty, bit)
                    cells += passed
                    longest = max(longest, depth)
                    problems.extend(f"{where} {problem}" for problem in found_problems)
                    registers = sorted({register_name(flop) for flop, _ in captures})
                    if index is not None and captures and not found_problems:
                        register = expected["register"](index, position)
                        if registers != [register]:
                            problems.append(f"{where} is captured by {', '.join(registers)}, expected {register}")
                            continue
                    if captures and not found_problems:
                        captured += 1
                        inverted += any(flip for _, flip in captures)
                        flops.update(short(netlist.cells[flop]["type"]) for flop, _ in captures)
                rows.append((level, macro, len(bits), captured, inverted, longest, flops, cells))

    # One line a macro, each partition instance on its own
    report = open(arguments.report, "w")

    def say(line):
        print(line)
        report.write(line + "\n")

    def listed(counter):
        return ", ".join(f"{kind} x{count}" for kind, count in sorted(counter.items())) or "none"

    say(f"{'macro':42} {'bits':>4} {'captured':>8} {'inverted':>8} {'depth':>5}  {'capture flops':18} cells on the path")
    total = 0
    for level, macro, width, captured, inverted, longest, flops, cells in rows:
        instances = [f"{p}/{macro}" for p in partitions] if level == "mfi_part" else [macro]
        for name in instances:
            say(f"{name:42} {width:>4} {captured:>8} {inverted:>8} {longest:>5}  {listed(flops):18} {listed(cells)}")
            total += 1
    say(f"{total} macros, the mfi_part rows traced once in the partition netlist")
    if total != TOTAL:
        problems.append(f"{total} macros in the design, expected {TOTAL}")
    for problem in problems:
        say(f"  {problem}")
    report.close()

    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print(f"FAIL: {problems[0]}{more}")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
