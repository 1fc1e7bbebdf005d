#!/usr/bin/env python3
"""Routed netlists of both levels for the scan pattern bench: the scan path
check, the bench's cell tasks, and netlist copies with one pin tied."""
import argparse
import re
import sys

FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
GATE = re.compile(r"sg13g2_slgcp_\d+$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
PASS_CELLS = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
# Any other state-holding cell of the kit would escape the bench's freeze
STATE_CELLS = re.compile(r"sg13g2_(dfr|dlh|dll|sdf|slgcp|lgcp|sighold)")
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^ (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)


def fail(message):
    sys.exit(f"scan_netlist: FAIL: {message}")


def plain(name):
    """Instance name as the chain map and the fault list write it."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


class Module:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        heads = re.findall(r"^module (\w+)", self.text, re.M)
        if len(heads) != 1:
            fail(f"{path}: expected one module, found {len(heads)}")
        self.name = heads[0]
        self.ports = {}
        for direction, high, low, name in PORT.findall(self.text):
            self.ports[name] = (direction, int(high) - int(low) + 1 if high else 0)
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            pins = {pin: bits(net) for pin, net in PIN.findall(body)}
            self.instances[plain(name)] = (cell, pins, match.span())
        lines = len(re.findall(r"^ (?:sg13g2|RM_IHPSG13|mfi)_\w+ ", self.text, re.M))
        if lines != len(self.instances):
            fail(f"{path}: read {len(self.instances)} instances of {lines} cell lines")

    def port_bits(self, direction):
        found = []
        for name, (port_direction, width) in self.ports.items():
            if port_direction == direction:
                found += [f"{name}[{index}]" for index in range(width)] if width else [name]
        return found


def bits(net):
    """A pin connection as a list of nets, most significant first."""
    net = net.strip()
    if net.startswith("{"):
        return [part.strip() for part in net[1:-1].split(",")]
    return [net]


def drivers(module, part):
    """Net to the instance and pin that drives it."""
    driven = {}
    for name, (cell, pins, _) in module.instances.items():
        for pin, nets in pins.items():
            if cell == "mfi_part":
                if part.ports[pin][0] != "output":
                    continue
            elif not (pin in OUTPUT_PINS or (MACRO.match(cell) and pin == "A_DOUT")):
                continue
            for index, net in enumerate(reversed(nets)):
                driven[net] = (name, pin if len(nets) == 1 else f"{pin}[{index}]")
    return driven


def trace_back(module, driven, net):
    """Follow a net back through pass cells to the flop, port or partition
    pin that drives it."""
    for _ in range(64):
        if net not in driven:
            return ("port", net)
        name, pin = driven[net]
        cell, pins, _ = module.instances[name]
        if FLOP.match(cell) and pin == "Q":
            return ("flop", name)
        if cell == "mfi_part":
            return ("partition", f"{name}/{pin}")
        if not PASS_CELLS.match(cell):
            return ("cell", f"{name} {cell}")
        net = pins["A"][0]
    return ("loop", net)


def load(top_path, part_path):
    top = Module(top_path)
    part = Module(part_path)
    if top.name != "mfi_top" or part.name != "mfi_part":
        fail(f"modules {top.name} and {part.name}, expected mfi_top and mfi_part")
    partitions = sorted(name for name, (cell, _, _) in top.instances.items() if cell == "mfi_part")
    if partitions != [f"u_part{index}" for index in range(4)]:
        fail(f"partition instances {partitions}")
    for module in (top, part):
        for name, (cell, _, _) in module.instances.items():
            if STATE_CELLS.match(cell) and not (FLOP.match(cell) or GATE.match(cell)):
                fail(f"{module.name}: {name} is a {cell}, which the bench does not freeze")
    return top, part


def read_cells(path):
    """Chain cells as the STIL reader lists them: chain, position, cell."""
    chains = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3:
            fail(f"{path}: unparsed line {line.strip()}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2]))
    for chain, cells in chains.items():
        if [position for position, _ in cells] != list(range(1, len(cells) + 1)):
            fail(f"{path}: chain {chain} positions are not 1 to {len(cells)}")
        chains[chain] = [cell for _, cell in cells]
    if sorted(chains) != list(range(10)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to 9")
    return chains


def level_of(chain):
    """Partition instance and local chain of a chain at the top's pins."""
    if chain < 2:
        return None, chain
    return f"u_part{(chain - 2) // 2}", chain % 2


def check_paths(top, part, chains):
    """Scan in to the first flop, each flop to the next and the last flop to
    scan out, through buffers and delay cells only."""
    top_drivers = drivers(top, part)
    part_drivers = drivers(part, part)
    misses = []
    links = 0

    def expect(module, driven, net, wanted, where):
        nonlocal links
        links += 1
        found = trace_back(module, driven, net)
        if found != wanted:
            misses.append(f"{where}: driven from {found[0]} {found[1]}, expected {wanted[0]} {wanted[1]}")

    for chain in range(10):
        partition, local = level_of(chain)
        module, driven = (part, part_drivers) if partition else (top, top_drivers)
        scan_in = f"scan_in[{local}]" if partition else f"test_scan_in[{chain}]"
        scan_out = f"scan_out[{local}]" if partition else f"test_scan_out[{chain}]"
        previous = ("port", scan_in)
        for position, cell in enumerate(chains[chain], 1):
            owner, name = cell.split("/", 1) if "/" in cell else (None, cell)
            if owner != partition:
                misses.append(f"chain {chain} position {position}: {cell} is not in {partition or 'mfi_top'}")
                continue
            if name not in module.instances or not FLOP.match(module.instances[name][0]):
                misses.append(f"chain {chain} position {position}: {name} is not a flop of {module.name}")
                continue
            expect(module, driven, module.instances[name][1]["SCD"][0], previous, f"chain {chain} SCD of {cell}")
            previous = ("flop", name)
        if partition:
            pins = top.instances[partition][1]
            expect(module, driven, scan_out, previous, f"chain {chain} {partition} {scan_out}")
            expect(top, top_drivers, list(reversed(pins["scan_in"]))[local], ("port", f"test_scan_in[{chain}]"),
                   f"chain {chain} {partition} scan_in[{local}] pin")
            expect(top, top_drivers, f"test_scan_out[{chain}]", ("partition", f"{partition}/scan_out[{local}]"),
                   f"chain {chain} test_scan_out[{chain}]")
        else:
            expect(top, top_drivers, scan_out, previous, f"chain {chain} {scan_out}")
    return links, misses


def hierarchical(cell):
    """Bench path of a cell given as the chain map names it."""
    if "/" in cell:
        partition, name = cell.split("/", 1)
        return f"dut.{partition}.{verilog_name(name)}"
    return f"dut.{verilog_name(cell)}"


def write_bench(top, part, chains, path):
    """Tasks of the bench over every flop and clock gate: force the flops'
    data to a load, freeze the flops' and gate latches' data around a clock
    edge, and read each flop's bit where the first unload shift takes it."""
    flops = [cell for chain in range(10) for cell in chains[chain]]
    listed = set(flops)
    netlist_flops = [name for name, (cell, _, _) in top.instances.items() if FLOP.match(cell)]
    netlist_flops += [f"u_part{index}/{name}" for index in range(4)
                      for name, (cell, _, _) in part.instances.items() if FLOP.match(cell)]
    unlisted = sorted(set(netlist_flops) - listed)
    if unlisted or len(netlist_flops) != len(flops):
        fail(f"{len(netlist_flops)} flops in the netlists, {len(flops)} on the chains; not on a chain: {unlisted[:5]}")
    gates = [name for name, (cell, _, _) in top.instances.items() if GATE.match(cell)]
    gates += [f"u_part{index}/{name}" for index in range(4)
              for name, (cell, _, _) in part.instances.items() if GATE.match(cell)]

    macros = [name for name, (cell, _, _) in top.instances.items() if MACRO.match(cell)]
    macros += [f"u_part{index}/{name}" for index in range(4)
               for name, (cell, _, _) in part.instances.items() if MACRO.match(cell)]

    observe = []
    for chain in range(10):
        cells = chains[chain]
        for position, cell in enumerate(cells):
            if position + 1 < len(cells):
                observe.append(f"{hierarchical(cells[position + 1])}.SCD")
            else:
                observe.append(f"dut.test_scan_out[{chain}]")

    with open(path, "w") as out:
        out.write(f"// Generated by scripts/scan_netlist.py from {top.path} and {part.path}\n")
        out.write(f"localparam int FLOPS = {len(flops)};\n")
        out.write(f"localparam int GATES = {len(gates)};\n")
        out.write("logic [FLOPS-1:0] flop_data;\nlogic [GATES-1:0] gate_data;\nlogic [FLOPS-1:0] observed;\n\n")
        out.write("task automatic force_flops;\n")
        for index, cell in enumerate(flops):
            out.write(f"  force {hierarchical(cell)}.int_fwire_d = flop_data[{index}];\n")
        out.write("endtask\n\ntask automatic release_flops;\n")
        for cell in flops:
            out.write(f"  release {hierarchical(cell)}.int_fwire_d;\n")
        out.write("endtask\n\ntask automatic sample_flops;\n")
        for index, cell in enumerate(flops):
            out.write(f"  flop_data[{index}] = {hierarchical(cell)}.int_fwire_d;\n")
        out.write("endtask\n\ntask automatic force_gates;\n")
        for index, cell in enumerate(gates):
            out.write(f"  gate_data[{index}] = {hierarchical(cell)}.int_fwire_test;\n")
            out.write(f"  force {hierarchical(cell)}.int_fwire_test = gate_data[{index}];\n")
        out.write("endtask\n\ntask automatic release_gates;\n")
        for cell in gates:
            out.write(f"  release {hierarchical(cell)}.int_fwire_test;\n")
        out.write("endtask\n\ntask automatic unknown_macros;\n")
        for cell in macros:
            out.write(f"  force {hierarchical(cell)}.A_DOUT = 'x;\n")
        out.write("endtask\n\ntask automatic observe_flops;\n")
        for index, point in enumerate(observe):
            out.write(f"  observed[{index}] = {point};\n")
        out.write("endtask\n")
    return len(flops), len(gates), len(macros)


def tie(top, part, instance, pin, value, out_top, out_part):
    """Copies of the netlists with one cell pin tied. An input pin takes the
    constant in place of its net. An output pin is left open and its net is
    driven by the constant. A partition cell is tied in a renamed copy of
    the partition that only its own instance uses."""
    constant = f"1'b{value}"
    partition = None
    name = instance
    if re.match(r"u_part\d/", instance):
        partition, name = instance.split("/", 1)
    module = part if partition else top
    if name not in module.instances:
        fail(f"no instance {name} in {module.name}")
    cell, pins, (start, end) = module.instances[name]
    if pin not in pins:
        fail(f"{instance} ({cell}) has no connected pin {pin}")
    statement = module.text[start:end]
    connection = re.compile(r"\." + pin + r"\([^()]*\)")
    if len(connection.findall(statement)) != 1:
        fail(f"{instance}: pin {pin} not found once")
    output = pin in OUTPUT_PINS
    if output:
        statement = connection.sub(f".{pin}()", statement)
        statement += f" assign {pins[pin][0]} = {constant};\n"
    else:
        statement = connection.sub(f".{pin}({constant})", statement)
    text = module.text[:start] + statement + module.text[end:]
    if partition:
        renamed = "mfi_part_" + partition
        text = re.sub(r"^module mfi_part ", f"module {renamed} ", text, count=1, flags=re.M)
        open(out_part, "w").write(text)
        top_text = re.sub(rf"^ mfi_part {partition} ", f" {renamed} {partition} ", top.text, count=1, flags=re.M)
        if top_text == top.text:
            fail(f"partition instance {partition} not found in {top.path}")
        open(out_top, "w").write(top_text)
    else:
        open(out_top, "w").write(text)
        open(out_part, "w").write("// no partition copy: the tied pin is in the top\n")
    return cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["paths", "bench", "tie"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--cells", help="chain cells listed by scripts/stil_read.py")
    parser.add_argument("--out", help="bench tasks to write")
    parser.add_argument("--signals", help="the STIL file's signals, which must be the top's pins")
    parser.add_argument("--fault", nargs=3, metavar=("INSTANCE", "PIN", "VALUE"))
    parser.add_argument("--out-top")
    parser.add_argument("--out-part")
    args = parser.parse_args()

    top, part = load(args.top, args.part)
    if args.command == "tie":
        cell = tie(top, part, args.fault[0], args.fault[1], args.fault[2], args.out_top, args.out_part)
        print(f"tied {args.fault[0]} ({cell}) pin {args.fault[1]} to {args.fault[2]}")
        return
    chains = read_cells(args.cells)
    if args.command == "paths":
        links, misses = check_paths(top, part, chains)
        for miss in misses[:20]:
            print(f"miss: {miss}")
        if misses:
            fail(f"{len(misses)} of {links} scan links do not pass the bit unchanged")
        print(f"scan_netlist: {links} scan links through buffers and delay cells only")
    else:
        if args.signals:
            signals = {line.split()[2] for line in open(args.signals) if not line.startswith("#")}
            ports = set(top.port_bits("input") + top.port_bits("output"))
            if signals != ports:
                fail(f"pins of {top.path} that are no STIL signal: {sorted(ports - signals)[:5]}, "
                     f"signals that are no pin: {sorted(signals - ports)[:5]}")
        flops, gates, macros = write_bench(top, part, chains, args.out)
        print(f"scan_netlist: bench tasks for {flops} flops, {gates} clock gates and {macros} macros")


if __name__ == "__main__":
    main()
