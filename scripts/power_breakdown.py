#!/usr/bin/env python3
"""Power breakdown of mfi_part and mfi_top by class and by unit.

Each level's power is computed again from its routed database (final.odb),
the sign-off's parasitics and the sign-off's activity, in the sign-off's own
power session (scripts/power_breakdown.tcl), once for each workload:

  func       the sign-off's workload: its activity file, the whole run
  integrate  the integration of the workload's last window alone: a sign-off
             power run of the same workload counted only between that
             window's last beat and its first result (the times come from the
             bench, run once more with scripts/workload_phases.sv beside it)
  bist       the first march element of memory BIST on the assembled netlist
             (scripts/bist_window.sh, shared with scripts/ir_drop.sh)

Each instance is put in a class (clock tree buffers, clock gates, flop clock
pins, flop data, other cells, macros, leakage) and in a unit (from its name,
else from its connections). The class totals of the functional workload must
match the sign-off's power_mw within 0.5%.

Inputs, from the environment:
  PROJECT_DIR   checkout whose build is read (default: this repository)
  RUN_DIR       its build folder, with LEVEL/final.odb and final.v (default PROJECT_DIR/build)
  SIGNOFF_PART, SIGNOFF_TOP
                the sign-off runs of the levels (default RUN_DIR/signoff/LEVEL)
  INTEGRATE_PART, INTEGRATE_TOP
                the sign-off power runs of the integration window, made here
                when missing or stale (default RUN_DIR/signoff/LEVEL_integrate)
  OUT           output folder (default build/checks/power_breakdown here)
  THREADS       sessions run at once (default 4)
The last line for each level is its verdict: power_breakdown: PASS LEVEL ... or
power_breakdown: FAIL LEVEL: reason.
"""

import argparse
import concurrent.futures
import filecmp
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent.parent
LEVELS = ("mfi_part", "mfi_top")
WORKLOADS = ("func", "integrate", "bist")
TOLERANCE_PCT = 0.5
# Targets of release 1.1 under the functional workload, in mW
TARGETS = {"mfi_part": 15.0, "whole": 65.0, "own": 5.0}
PARTITION_MASTER = "mfi_part"
BIST_SCOPE = {"mfi_part": "bist_netlist_tb/dut/u_part0", "mfi_top": "bist_netlist_tb/dut"}

# Units by instance name. The flow flattens the hierarchy into names such as
# g_lane[3].u_lane.sum_i[7]$_DFF_P_; outputs of a unit that the parent names
# (capture, finish_item, pk_mag, ...) keep the parent's name. The first
# pattern that matches wins.
UNITS = {
    "mfi_part": [
        ("bank macros", r"u_banks\.g_bank\[\d+\]\.u_bank\.u_macro(_\d+)?$"),
        ("lanes", r"g_lane\[\d+\]\.u_lane\."),
        ("capture registers", r"capture(\[|\$|$)"),
        ("banks' interface", r"u_banks\."),
        ("peak tracking", r"(u_peak\.|(pk_valid|pk_hyp|pk_mag|lane_mag)(\[|\$|$))"),
        ("schedule", r"(u_schedule\.|(finish|finish_item|lane_rotor|read_enable|read_addr|sample_step|accumulate_first"
                     r"|hyp_fields)(\[|\$|$))"),
        ("collar", r"(u_collar\.|(bank_bist_\w+|bist_fail|bist_busy|bist_block)(\[|\$|$))"),
        ("reset sync", r"(u_reset_sync\.|reset_n(\[|\$|$))"),
    ],
    "mfi_top": [
        ("table macros", r"u_table\.g_macro\[\d+\]\.u_macro\.u_macro(_\d+)?$"),
        ("distributor", r"(u_distributor\.|(spec_ready|ld_valid|ld_frame|ld_addr|ld_data_lower|ld_data_upper"
                        r"|window_loaded|resync)(\[|\$|$))"),
        ("table", r"(u_table\.|(capture|access_done|access_error|access_rdata|table_fail)(\[|\$|$))"),
        ("sequencer", r"(u_sequencer\.|(integrating|seq_read|seq_addr|hyp_valid|hyp_first|hyp_last|hyp_index"
                      r"|hyp_entry|bank_free|peaks_ready)(\[|\$|$))"),
        ("merge", r"(u_merge\.|(pk_req|pk_cell|res_valid|res_data|window_drained)(\[|\$|$))"),
        ("registers (APB)", r"(u_apb\.|(prdata|pready|pslverr|bist_start|access_start|access_write|access_addr"
                            r"|access_frame|access_wdata|access_strb)(\[|\$|$))"),
        ("MBIST", r"(u_mbist\.|(bist_en|bist_op|bist_addr|bist_pattern|bist_clear|bist_running|bist_done|bist_pass"
                  r"|bist_fail|flush|test_bist_done|test_bist_pass)(\[|\$|$))"),
        ("reset", r"(u_reset\.|(part_rst_n|core_rst_n|apb_rst_n)(\[|\$|$))"),
        ("partitions", r"u_part[0-3]$"),
    ],
}
# Ports by name, for the few cells that reach no placed instance: antenna
# diodes on inputs that the level leaves unused
PORTS = {
    "mfi_part": [
        ("banks' interface", r"ld_"),
        ("schedule", r"hyp_"),
        ("peak tracking", r"pk_"),
        ("collar", r"bist_"),
        ("reset sync", r"(rst_n|test_mode)$"),
        ("scan wiring", r"scan_"),
    ],
    "mfi_top": [
        ("distributor", r"spec_"),
        ("merge", r"res_"),
        ("registers (APB)", r"(p(sel|enable|write|addr|wdata|strb|rdata|ready|slverr))"),
        ("MBIST", r"test_bist_"),
        ("reset", r"(rst_n|presetn|test_mode)$"),
        ("scan wiring", r"test_scan_"),
    ],
}
# Units of macros and partitions, which take only their own instances and
# tie cells: logic in front of their pins belongs to the unit that drives it
SINK_UNITS = ("bank macros", "table macros", "partitions")
CLOCK_TREE = "clock tree"
PHYSICAL = "fill, decap and tap"
UNIT_ORDER = {level: list(dict.fromkeys([unit for unit, _ in patterns] + [unit for unit, _ in PORTS[level]]
                                        + [CLOCK_TREE, PHYSICAL])) for level, patterns in UNITS.items()}


CLASSES = ["clock tree buffers", "clock gates", "flop clock pins", "flop data", "other cells", "macros", "partitions", "leakage"]


class Fail(Exception):
    """A reason for a level's FAIL verdict."""


def note(text):
    print(text, flush=True)


# Liberty -------------------------------------------------------------------

def read_liberty(path, cells):
    """Add each cell of a Liberty file to cells: {name: {pins: {pin: direction}, clocks: set, kind}}.

    kind is 'register' for a cell with an ff or latch group, 'gate' for an
    integrated clock gate, 'physical' for a cell with no signal pin, else 'logic'.
    Bus pins are listed under the bus name and each bit.
    """
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    stack = []  # (group, name)
    cell = None
    pin_stack = []
    for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"\n]*)\"?\s*;", text):
        if match[1]:
            group, name = match[1], match[2].strip().strip('"')
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "kind": "logic", "signal": False})
            elif cell is not None and group in ("pin", "bus", "bundle"):
                pin_stack.append(name)
                cell["pins"].setdefault(name, None)
            elif cell is not None and group in ("ff", "latch", "ff_bank", "latch_bank") and cell["kind"] != "gate":
                cell["kind"] = "register"
        elif match[0] == "}":
            if not stack:
                continue
            group, name = stack.pop()
            if group in ("pin", "bus", "bundle") and cell is not None and pin_stack:
                pin_stack.pop()
            if group == "cell" and len(stack) == 1:
                if not cell["signal"]:
                    cell["kind"] = "physical"
                cell = None
        elif cell is not None:
            key, value = match[3], match[4].strip()
            if key == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            if pin_stack and stack and stack[-1][0] in ("pin", "bus", "bundle"):
                pin = pin_stack[-1]
                if key == "direction":
                    cell["signal"] = True
                    for name in pin_stack:
                        if cell["pins"].get(name) is None:
                            cell["pins"][name] = value
                    cell["pins"][pin] = value
                elif key == "clock" and value.lower() == "true":
                    cell["clocks"].add(pin)
    return cells


# Netlist -------------------------------------------------------------------

_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def _tokens(text):
    for match in _TOKEN.finditer(text):
        if match[1] is not None:
            yield ("id", match[1])
        elif match[2] is not None:
            yield ("id", match[2])
        elif match[3] is not None:
            yield ("num", match[3])
        else:
            yield ("sym", match[4])


def read_netlist(path):
    """The top module of a flat structural netlist: ({instance: (master, {pin: [nets]})}, {port: direction})."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    tokens = list(_tokens(text))
    instances, ports = {}, {}
    index = 0
    count = len(tokens)

    def expression(at):
        """Nets of one connection expression starting at tokens[at]; returns (nets, next index)."""
        kind, value = tokens[at]
        if kind == "sym" and value == "{":
            nets = []
            at += 1
            while not (tokens[at] == ("sym", "}")):
                if tokens[at] == ("sym", ","):
                    at += 1
                    continue
                part, at = expression(at)
                nets += part
            return nets, at + 1
        if kind == "num":
            return [None], at + 1
        if kind == "id":
            name = value
            at += 1
            if at < count and tokens[at] == ("sym", "["):
                end = at
                while tokens[end] != ("sym", "]"):
                    end += 1
                bits = "".join(token[1] for token in tokens[at + 1:end])
                at = end + 1
                if ":" in bits:
                    high, low = map(int, bits.split(":"))
                    step = -1 if high >= low else 1
                    return [f"{name}[{bit}]" for bit in range(high, low + step, step)], at
                name = f"{name}[{bits}]"
            return [name], at
        raise ValueError(f"{path}: unexpected {value!r} in a connection")

    while index < count:
        kind, value = tokens[index]
        if kind != "id":
            index += 1
            continue
        if value in ("module", "endmodule", "wire", "assign"):
            # skip to the end of the statement
            while index < count and tokens[index] != ("sym", ";") and value != "endmodule":
                index += 1
            index += 1
            continue
        if value in ("input", "output", "inout"):
            direction = value
            index += 1
            width = None
            if tokens[index] == ("sym", "["):
                end = index
                while tokens[end] != ("sym", "]"):
                    end += 1
                width = "".join(token[1] for token in tokens[index + 1:end])
                index = end + 1
            while tokens[index] != ("sym", ";"):
                if tokens[index][0] == "id":
                    name = tokens[index][1]
                    if width:
                        high, low = map(int, width.split(":"))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = direction
                    else:
                        ports[name] = direction
                index += 1
            index += 1
            continue
        # An instance: master name ( .pin(expr), ... );
        master = value
        if index + 2 < count and tokens[index + 1][0] == "id" and tokens[index + 2] == ("sym", "("):
            name = tokens[index + 1][1]
            index += 3
            pins = {}
            while tokens[index] != ("sym", ")"):
                if tokens[index] == ("sym", ","):
                    index += 1
                    continue
                if tokens[index] != ("sym", ".") or tokens[index + 1][0] != "id" or tokens[index + 2] != ("sym", "("):
                    raise ValueError(f"{path}: instance {name} has a connection that is not by name")
                pin = tokens[index + 1][1]
                index += 3
                if tokens[index] == ("sym", ")"):
                    pins[pin] = []
                    index += 1
                    continue
                nets, index = expression(index)
                if tokens[index] != ("sym", ")"):
                    raise ValueError(f"{path}: instance {name}, pin {pin}: expected )")
                pins[pin] = nets
                index += 1
            index += 1
            if tokens[index] == ("sym", ";"):
                index += 1
            instances[name] = (master, pins)
            continue
        index += 1
    return instances, ports


class Netlist:
    """A level's flat netlist with each pin's direction from Liberty."""

    def __init__(self, level, path, cells):
        self.level = level
        self.instances, self.ports = read_netlist(path)
        self.cells = cells
        self.drivers = {}  # net: [(instance or None for a port, pin)]
        self.loads = {}
        self.outputs = {}  # instance: [nets]
        self.inputs = {}  # instance: [(pin, net)]
        unknown = sorted({master for master, _ in self.instances.values() if master not in cells})
        if unknown:
            raise Fail(f"no Liberty for {', '.join(unknown[:5])} in {path}")
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            self.outputs[name] = []
            self.inputs[name] = []
            for pin, nets in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise Fail(f"{master} has no pin {pin} in Liberty (instance {name})")
                for bit, net in enumerate(nets):
                    if net is None:
                        continue
                    bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, bit_pin))
                        self.outputs[name].append(net)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
                        self.inputs[name].append((bit_pin, net))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(port, []).append((None, port))
            else:
                self.loads.setdefault(port, []).append((None, port))

    def master(self, name):
        return self.instances[name][0]

    def kind(self, name):
        return self.cells[self.master(name)]["kind"]

    def clock_pins(self, name):
        master = self.master(name)
        return self.cells[master]["clocks"]

    def fanout(self, name):
        """Instances that the instance's outputs drive."""
        return [load for net in self.outputs[name] for load, _ in self.loads.get(net, []) if load is not None]

    def fanin(self, name):
        return [driver for _, net in self.inputs[name] for driver, _ in self.drivers.get(net, []) if driver is not None]


# Classes and units -----------------------------------------------------------

BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")


def clock_network(netlist):
    """(tree cells, register clock pins): the buffers and inverters between the clock ports and every clock pin.

    Walks back from each clock pin of a register, macro, clock gate or
    partition through buffers, inverters and clock gates (their clock input),
    and adds the dummy loads that the tree builder hangs on tree nets: buffers
    whose input is on a tree net and whose output drives nothing.
    """
    tree, nets = set(), set()
    waiting = []
    for name, (master, _) in netlist.instances.items():
        clocks = netlist.clock_pins(name)
        for pin, net in netlist.inputs[name]:
            if pin in clocks or re.sub(r"\[\d+\]$", "", pin) in clocks:
                waiting.append(net)
    while waiting:
        net = waiting.pop()
        if net in nets:
            continue
        nets.add(net)
        for driver, _ in netlist.drivers.get(net, []):
            if driver is None or driver in tree:
                continue
            master = netlist.master(driver)
            if BUFFER.match(master) or netlist.kind(driver) == "gate":
                if netlist.kind(driver) != "gate":
                    tree.add(driver)
                clocks = netlist.clock_pins(driver)
                for pin, source in netlist.inputs[driver]:
                    if netlist.kind(driver) != "gate" or pin in clocks:
                        waiting.append(source)
    # Dummy loads, and other cells that hang on tree nets and drive nothing
    for name in netlist.instances:
        if name in tree or netlist.kind(name) in ("register", "gate", "physical"):
            continue
        if BUFFER.match(netlist.master(name)) and any(net in nets for _, net in netlist.inputs[name]):
            if not any(netlist.loads.get(net) for net in netlist.outputs[name]):
                tree.add(name)
    return tree, nets


def place_units(netlist, tree, tree_nets):
    """{instance: unit} and {instance: how it was placed}; raises Fail naming an instance that no rule places."""
    patterns = [(unit, re.compile(pattern)) for unit, pattern in UNITS[netlist.level]]

    def by_name(name):
        return next((unit for unit, pattern in patterns if pattern.match(name)), None)

    unit, how = {}, {}
    for name in netlist.instances:
        if name in tree:
            unit[name], how[name] = CLOCK_TREE, "clock tree"
        elif netlist.kind(name) == "physical":
            unit[name], how[name] = PHYSICAL, "physical cell"
        elif (found := by_name(name)) is not None:
            unit[name], how[name] = found, "name"
    # A cell that the flow or the mapper named after no unit: by the name of
    # the net that it drives, if that net is a unit's signal
    for name in netlist.instances:
        if name in unit:
            continue
        hints = {by_name(net) for net in netlist.outputs[name]} - {None}
        if len(hints) == 1:
            unit[name], how[name] = hints.pop(), "net name"
    # Then by connections: the units of the placed instances that its output
    # cone reaches through unplaced cells, the most frequent; failing that,
    # those of its input cone; a cell with no output takes its input net's.
    unplaced = [name for name in netlist.instances if name not in unit]
    fixed = set(unit)
    anchors = {}
    for name in netlist.instances:
        if name in unit and unit[name] not in (CLOCK_TREE, PHYSICAL, *SINK_UNITS):
            anchors[name] = len(anchors)
    masks = {}
    for name, bit in anchors.items():
        masks[unit[name]] = masks.get(unit[name], 0) | (1 << bit)

    def cone(start, step):
        """Bitset of anchors reached from start through unplaced cells."""
        memo = {}
        order, seen = [], set()
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                order.append(name)
                continue
            if name in seen:
                continue
            seen.add(name)
            stack.append((name, True))
            for other in step(name):
                if other not in fixed and other not in seen:
                    stack.append((other, False))
        for name in order:
            bits = 0
            for other in step(name):
                if other in anchors:
                    bits |= 1 << anchors[other]
                elif other in memo:
                    bits |= memo[other]
            memo[name] = bits
        return memo

    forward = {}
    backward = {}

    def vote(bits):
        counts = {name: bin(bits & mask).count("1") for name, mask in masks.items()}
        best = max(counts.values(), default=0)
        if best == 0:
            return None, counts
        winners = sorted(name for name, count in counts.items() if count == best)
        return winners, counts

    for name in unplaced:
        if name not in forward:
            forward.update(cone(name, netlist.fanout))
    for name in unplaced:
        winners, _ = vote(forward.get(name, 0))
        if winners and len(winners) == 1:
            unit[name], how[name] = winners[0], "output cone"
            continue
        if name not in backward:
            backward.update(cone(name, netlist.fanin))
        back, _ = vote(backward.get(name, 0))
        if winners and back:
            both = [found for found in winners if found in back]
            if both:
                unit[name], how[name] = both[0], "output cone, tie by input cone"
                continue
        if winners:
            unit[name], how[name] = winners[0], "output cone, tie by order"
            continue
        if back and len(back) >= 1:
            unit[name], how[name] = back[0], "input cone"
            continue
    # Cells with no output of their own (antenna diodes): the unit of the
    # net's driver, or of the tree
    lost = []
    # cells that drive something first, so that a diode can follow its net's cells
    for name in sorted(netlist.instances, key=lambda name: not netlist.outputs[name]):
        if name in unit:
            continue
        nets = [net for _, net in netlist.inputs[name]]
        if nets and all(net in tree_nets for net in nets):
            unit[name], how[name] = CLOCK_TREE, "on a tree net"
            continue
        if not netlist.outputs[name]:
            # its net's driver, else the other loads of the net (a diode on a port)
            drivers = [unit[driver] for net in nets for driver, _ in netlist.drivers.get(net, []) if driver in unit]
            loads = [unit[load] for net in nets for load, _ in netlist.loads.get(net, []) if load in unit and load != name]
            # not with a macro or partition, which take only their own cells
            logic = [found for found in drivers + loads if found not in SINK_UNITS]
            for found, rule in (([found for found in drivers if found not in SINK_UNITS], "its net's driver"),
                                ([found for found in loads if found not in SINK_UNITS], "its net's other loads"),
                                (logic, "its net's driver or loads")):
                if found:
                    unit[name], how[name] = max(sorted(set(found)), key=found.count), rule
                    break
            if name in unit:
                continue
        ports = [found for net in nets + netlist.outputs[name] if net in netlist.ports
                 for found, pattern in PORTS[netlist.level] if re.match(pattern, net)]
        if ports:
            unit[name], how[name] = ports[0], "its port's name"
            continue
        # A buffer chain between a partition or macro and a port (the scan
        # chains' ends): the port that it reaches through unplaced cells
        ports = []
        for step, nets_of in ((netlist.fanout, lambda cell: netlist.outputs[cell]),
                              (netlist.fanin, lambda cell: [net for _, net in netlist.inputs[cell]])):
            seen, waiting = {name}, [name]
            while waiting and not ports:
                cell = waiting.pop()
                ports += [found for net in nets_of(cell) if net in netlist.ports
                          for found, pattern in PORTS[netlist.level] if re.match(pattern, net)]
                for other in step(cell):
                    if other not in fixed and other not in seen:
                        seen.add(other)
                        waiting.append(other)
            if ports:
                break
        if ports:
            unit[name], how[name] = max(sorted(set(ports)), key=ports.count), "the port it reaches"
            continue
        lost.append(name)
    if lost:
        names = ", ".join(f"{name} ({netlist.master(name)})" for name in lost[:5])
        raise Fail(f"instance {names}{f' and {len(lost) - 5} more' if len(lost) > 5 else ''} in no unit: "
                   f"the name matches no unit of {netlist.level}, and no placed instance or port of a unit "
                   f"is reached through the inputs or outputs")
    return unit, how


# Sessions --------------------------------------------------------------------

def run(argv, log, cwd=None, env=None, timeout=None):
    with open(log, "w") as stream:
        done = subprocess.run(argv, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=env, timeout=timeout)
    return done.returncode


def session(level, workload, paths, out, flops):
    """Run scripts/power_breakdown.tcl; returns the prefix of its tables."""
    prefix = out / f"{level}.{workload}"
    env = dict(os.environ, OUT=str(prefix), LIBS=" ".join(map(str, paths["libs"])), DATABASE=str(paths["odb"]),
               SPEF=str(paths["spef"]), PORTS_SDC=str(paths["ports_sdc"]), FLOPS=str(flops))
    if workload == "bist":
        env.update(VCD=str(paths["vcd"]), SCOPE=BIST_SCOPE[level])
        env.pop("ACTIVITY", None)
    else:
        env["ACTIVITY"] = str(paths[f"activity_{workload}"])
    log = Path(f"{prefix}.log")
    code = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(HERE / "scripts/power_breakdown.tcl")],
               log, cwd=HERE, env=env, timeout=3600)
    text = log.read_text(errors="replace")
    if code or "DONE" not in text or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise Fail(f"the {workload} session ended with an error, see {log}")
    found = re.search(r"^PINS (\d+) UNANNOTATED (\d+)$", text, re.M)
    return prefix, int(found[1]), int(found[2])


def read_table(path):
    rows = {}
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows[name] = (cell, float(internal), float(switching), float(leakage), float(total))
    return rows


# Inputs ----------------------------------------------------------------------

def figures(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Fail(f"{path} missing")
    return json.loads(path.read_text())


def signoff_inputs(level, folder, odb):
    """Files of a sign-off run that the power session repeats: libraries, parasitics, ports, activity."""
    folder = Path(folder)
    report = figures(folder)
    if "power_mw" not in report.get("figures", {}):
        raise Fail(f"no power_mw in {folder}/report.json")
    activity = folder / "activity/activity.tcl"
    if not activity.is_file():
        raise Fail(f"activity file {activity} missing")
    script = folder / "power/power.tcl"
    ports = folder / "power/ports.sdc"
    table = folder / "power/instances.tsv"
    for path in (script, ports, table):
        if not path.is_file():
            raise Fail(f"{path} missing")
    # The session's variables, as signoff writes them: set ::so::NAME "word" or [list "word" ...]
    words = {}
    for name, value in re.findall(r"^set ::so::(\w+) (.*)$", script.read_text(), re.M):
        words[name] = [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', value)]
    if not words.get("libs") or not words.get("spef") or not words.get("odb"):
        raise Fail(f"no libraries, parasitics or database named in {script}")
    libs = [Path(lib if os.path.isabs(lib) else folder / "power" / lib) for lib in words["libs"]]
    spef = Path(words["spef"][0])
    odb_used = words["odb"]
    for path in [*libs, spef]:
        if not path.is_file():
            raise Fail(f"{path}, read by the sign-off's power session, missing")
    # The sign-off reads its own copy of the layout: it must be the build's
    if Path(odb_used[0]).resolve() != Path(odb).resolve() and not filecmp.cmp(odb_used[0], odb, shallow=False):
        raise Fail(f"the sign-off run {folder} read {odb_used[0]}, which differs from {odb}")
    if Path(odb).stat().st_mtime > (folder / "report.json").stat().st_mtime:
        raise Fail(f"{odb} is newer than the sign-off run {folder}")
    return {"report": report, "activity": activity, "libs": libs, "spef": spef, "ports_sdc": ports, "table": table}


# Workload phases ---------------------------------------------------------------

def workload_phases(project, out, period_ns):
    """Times of the last window's integration: (from_ns, to_ns, cycles, run length in ns, text).

    The bench (tb/mfi_tb.sv, unchanged) runs once more on the RTL with
    scripts/workload_phases.sv as a second top, which prints the clock edge of
    each window's first and last beat and first result. The last window is
    the one whose integration no load overlaps.
    """
    folder = out / "phases"
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((project / "designs/mfi_top.json").read_text())
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    code = run(["bash", "-c", f"source {HERE}/scripts/cell_models.sh && write_cell_models {folder}"], folder / "models.log")
    if code:
        raise Fail(f"cell models not written, see {folder}/models.log")
    files = [str(folder / "clock_gate.v"), str(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
             *design["files"], *design["bench"]["files"], str(HERE / "scripts/workload_phases.sv")]
    argv = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP", "-Wno-ZERODLY", "-DFUNCTIONAL",
            "-Irtl", "--Mdir", str(folder / "obj"), "-j", "1", "-o", "phases", *files]
    program = folder / "obj/phases"
    sources = [Path(file) if os.path.isabs(file) else project / file for file in files if not file.startswith(str(folder))]
    fresh = program.is_file() and all(program.stat().st_mtime > source.stat().st_mtime for source in sources) \
        and (folder / "sources.txt").is_file() and (folder / "sources.txt").read_text() == "\n".join(map(str, sources))
    if not fresh and run(argv, folder / "build.log", cwd=project):
        raise Fail(f"the bench with scripts/workload_phases.sv does not build, see {folder}/build.log")
    (folder / "sources.txt").write_text("\n".join(map(str, sources)))
    log = folder / "run.log"
    if run([str(program), "+test=workload", f"+period_ns={period_ns:g}"], log, cwd=project, timeout=600):
        raise Fail(f"the workload run with scripts/workload_phases.sv failed, see {log}")
    text = log.read_text()
    if "BENCH PASS" not in text:
        raise Fail(f"the workload run with scripts/workload_phases.sv does not pass, see {log}")
    windows = [tuple(map(float, row)) for row in re.findall(
        r"^PHASE window \d+ first_beat (\d+) (\S+) last_beat (\d+) (\S+) first_result (\d+) (\S+)$", text, re.M)]
    end = re.search(r"^PHASES end (\d+) (\S+)$", text, re.M)
    integrate = re.search(r"^FIGURE integrate_cycles (\d+)$", text, re.M)
    if not windows or not end or not integrate:
        raise Fail(f"no window times in {log}")
    first_beat, first_ns, last_beat, last_ns, result, result_ns = windows[-1]
    cycles = int(result - last_beat)
    lines = [f"Workload run on the RTL with scripts/workload_phases.sv, {len(windows)} windows, "
             f"{int(end[1]):,} cycles ({float(end[2]):,.0f} ns); the bench's integrate_cycles figure (second window) is {integrate[1]}"]
    for index, (first_beat_w, first_ns_w, last_beat_w, last_ns_w, result_w, result_ns_w) in enumerate(windows):
        lines.append(f"window {index}: load from cycle {int(first_beat_w):,} to {int(last_beat_w):,} "
                     f"({int(last_beat_w - first_beat_w + 1):,} cycles), first result at cycle {int(result_w):,} "
                     f"({int(result_w - last_beat_w):,} cycles of integration)")
    return last_ns, result_ns, cycles, float(end[2]), lines


def integrate_run(level, project, folder, config_out, window, threads, odb):
    """The sign-off power check of the workload counted over the window only, in its own run folder."""
    start, end = window
    folder = Path(folder)
    wanted = f"activity is counted from {start:g} to {end:g} ns"
    report = folder / "report.json"
    if report.is_file() and report.stat().st_mtime > odb.stat().st_mtime:
        found = json.loads(report.read_text())
        notes = json.dumps(found.get("checks", {}).get("power", {}))
        if wanted in notes and "power_mw" in found.get("figures", {}):
            note(f"{level}: integration window: reusing {folder}")
            return found
    config = config_out / f"{level}_integrate.toml"
    config.write_text(f'# Written by scripts/power_breakdown.py: the sign-off power check of {level},\n'
                      f'# with the workload counted over the integration of its last window alone\n'
                      f'include = ["signoff/{level}.toml"]\nname = "{level}"\n\n[power]\n'
                      f'from_ns = {start:.3f}\nto_ns = {end:.3f}\n')
    log = config_out / f"{level}_integrate.signoff.log"
    note(f"{level}: integration window: signoff run {config} --only power --out {folder}")
    code = run(["signoff", "run", str(config), "--only", "power", "-j", str(threads), "--out", str(folder)], log, cwd=project)
    if code or not report.is_file():
        raise Fail(f"the sign-off power run of the integration window failed, see {log}")
    found = json.loads(report.read_text())
    if "power_mw" not in found.get("figures", {}):
        raise Fail(f"the sign-off power run of the integration window gave no power_mw, see {log}")
    if wanted not in json.dumps(found.get("checks", {}).get("power", {})):
        raise Fail(f"the sign-off power run in {folder} does not say '{wanted}'")
    signoff_inputs(level, folder, odb)  # the same database, and every file of the session
    return found


# Breakdown -----------------------------------------------------------------------

def breakdown(level, netlist, tree, unit, rows, clock_rows, partition_w):
    """{class: [internal, switching, total]} and {unit: {class: watts}}, all in W.

    partition_w: the power of one hardened partition, for each mfi_part instance
    (its Liberty view states no power, so the timer gives it none).
    """
    classes = {name: [0.0, 0.0, 0.0] for name in CLASSES}
    units = {}
    missing = sorted(set(netlist.instances) - set(rows))
    if missing:
        raise Fail(f"{len(missing)} instances of the netlist have no power, for example {missing[0]}")
    for name, (cell, internal, switching, leakage, total) in rows.items():
        kind = netlist.cells[cell]["kind"] if cell in netlist.cells else None
        if name not in unit:
            if kind != "physical":
                raise Fail(f"instance {name} ({cell}) of the database is not in {netlist.level}'s final.v")
            unit[name] = PHYSICAL
        parts = []  # (class, internal, switching)
        if kind == "partition":
            parts.append(("partitions", None, partition_w + internal + switching))
        elif kind == "macro":
            parts.append(("macros", internal, switching))
        elif kind == "gate":
            parts.append(("clock gates", internal, switching))
        elif name in tree:
            parts.append(("clock tree buffers", internal, switching))
        elif kind == "register":
            clock = clock_rows[name][1]
            parts.append(("flop clock pins", clock, 0.0))
            parts.append(("flop data", internal - clock, switching))
        else:
            parts.append(("other cells", internal, switching))
        parts.append(("leakage", None, leakage))
        row = units.setdefault(unit[name], {})
        for name_class, first, second in parts:
            entry = classes[name_class]
            if first is None:
                entry[2] += second
                value = second
            else:
                entry[0] += first
                entry[1] += second
                entry[2] += first + second
                value = first + second
            row[name_class] = row.get(name_class, 0.0) + value
    return classes, units


def mw(watts):
    text = f"{watts * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text  # nW below zero where a register's data power rounds off


def table(header, body, align=None):
    """A simple reStructuredText table."""
    cells = [header, *body]
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    align = align or ["<"] + [">"] * (len(header) - 1)

    def line(row):
        return "  ".join(f"{str(value):{align[column]}{widths[column]}}" for column, value in enumerate(row)).rstrip()

    return "\n".join([rule, line(header), rule, *map(line, body), rule])


def class_table(classes, total):
    body = []
    for name in CLASSES:
        internal, switching, watts = classes[name]
        if name == "partitions" and watts == 0:
            continue
        plain = name in ("leakage", "partitions")
        body.append([name, "" if plain else mw(internal), "" if plain else mw(switching), mw(watts),
                     f"{100 * watts / total:.1f}%"])
    body.append(["total", mw(sum(c[0] for n, c in classes.items() if n not in ("leakage", "partitions"))),
                 mw(sum(c[1] for n, c in classes.items() if n not in ("leakage", "partitions"))), mw(total), "100.0%"])
    return table(["class", "internal mW", "switching mW", "total mW", "share"], body)


def unit_table(level, units, total):
    columns = [name for name in CLASSES if any(row.get(name) for row in units.values())]
    short = {"clock tree buffers": "tree bufs", "clock gates": "gates", "flop clock pins": "flop clk",
             "flop data": "flop data", "other cells": "other", "macros": "macros", "partitions": "partitions",
             "leakage": "leakage"}
    body = []
    for name in UNIT_ORDER[level]:
        if name not in units:
            continue
        row = units[name]
        watts = sum(row.values())
        body.append([name, *(mw(row.get(column, 0.0)) if row.get(column) else "" for column in columns),
                     mw(watts), f"{100 * watts / total:.1f}%"])
    body.append(["total", *(mw(sum(row.get(column, 0.0) for row in units.values())) for column in columns),
                 mw(total), "100.0%"])
    return table(["unit", *(short[column] for column in columns), "total mW", "share"], body)


# Main ----------------------------------------------------------------------------

WORKLOAD_TITLE = {
    "func": "functional workload, whole run (the sign-off's activity)",
    "integrate": "integration of the last window alone",
    "bist": "memory BIST, first march element (all 18 macros writing)",
}


class Level:
    """Everything known about one level."""

    def __init__(self, name, run_dir, signoff_dir, integrate_dir):
        self.name = name
        self.odb = Path(run_dir) / name / "final.odb"
        self.verilog = Path(run_dir) / name / "final.v"
        self.signoff_dir = Path(signoff_dir)
        self.integrate_dir = Path(integrate_dir)
        self.results = {}  # workload: dict
        self.failure = None
        self.prepared = False

    def prepare(self):
        for path in (self.odb, self.verilog):
            if not path.is_file():
                raise Fail(f"{path} missing")
        self.inputs = signoff_inputs(self.name, self.signoff_dir, self.odb)
        self.power_mw = self.inputs["report"]["figures"]["power_mw"]
        self.cells = {}
        for lib in self.inputs["libs"]:
            found = read_liberty(lib, {})
            for cell, entry in found.items():
                if cell == PARTITION_MASTER:
                    entry["kind"] = "partition"
                elif not cell.startswith("sg13g2_"):
                    entry["kind"] = "macro"
            self.cells.update(found)
        self.netlist = Netlist(self.name, self.verilog, self.cells)
        self.tree, self.tree_nets = clock_network(self.netlist)
        self.unit, self.how = place_units(self.netlist, self.tree, self.tree_nets)
        self.flops = [name for name in self.netlist.instances if self.netlist.kind(name) == "register"]
        for name in self.flops:
            if len(self.netlist.clock_pins(name)) != 1:
                raise Fail(f"register {name} ({self.netlist.master(name)}) has {len(self.netlist.clock_pins(name))} clock pins in Liberty")


def session_paths(level, workload, vcd=None):
    paths = {"libs": level.inputs["libs"], "odb": level.odb, "spef": level.inputs["spef"],
             "ports_sdc": level.inputs["ports_sdc"], "activity_func": level.inputs["activity"], "vcd": vcd}
    if workload == "integrate":
        paths["activity_integrate"] = level.integrate_dir / "activity/activity.tcl"
        if not paths["activity_integrate"].is_file():
            raise Fail(f"activity file {paths['activity_integrate']} missing")
    return paths


def analyse(level, workload, out, vcd=None):
    flops = out / f"{level.name}.flops.txt"
    flops.write_text("".join(f"{name}\t{min(level.netlist.clock_pins(name))}\n" for name in level.flops))
    started = time.time()
    prefix, pins, unannotated = session(level.name, workload, session_paths(level, workload, vcd), out, flops)
    rows = read_table(f"{prefix}.instances.tsv")
    clock_rows = read_table(f"{prefix}.clock_pins.tsv")
    note(f"{level.name} {workload}: session {time.time() - started:.0f} s, {pins} pins, {unannotated} without activity")
    return {"rows": rows, "clock_rows": clock_rows, "pins": pins, "unannotated": unannotated}


def compare_instances(rows, path):
    """Largest difference of an instance's total from the sign-off's instances.tsv, in W, and the instance."""
    theirs = read_table(path)
    if set(theirs) != set(rows):
        only = sorted(set(theirs) ^ set(rows))
        raise Fail(f"the sign-off's {path} and this session name {len(only)} instances differently, e.g. {only[0]}")
    worst = max(((abs(rows[name][4] - theirs[name][4]), name) for name in rows), default=(0.0, ""))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--workloads", default=",".join(WORKLOADS))
    parser.add_argument("--run", default=os.environ.get("RUN", ""), help="the run's name, for the titles")
    parser.add_argument("--rst", help="write the tables of all levels and workloads here too (a committed copy)")
    parser.add_argument("--command", default="", help="the command to name as the generator in the output")
    parser.add_argument("--inputs-only", action="store_true",
                        help="check the inputs and place every instance in a unit, and compute no power")
    args = parser.parse_args()
    levels = [level for level in args.levels.split(",") if level]
    workloads = [workload for workload in args.workloads.split(",") if workload]
    if set(levels) - set(LEVELS) or set(workloads) - set(WORKLOADS) or not levels or not workloads:
        print(f"power_breakdown: FAIL: --levels is some of {','.join(LEVELS)}, --workloads some of {','.join(WORKLOADS)}")
        return 1
    if "mfi_top" in levels and "mfi_part" not in levels and not args.inputs_only:
        levels.insert(0, "mfi_part")  # the top counts the partition's power
    project = Path(os.environ.get("PROJECT_DIR", HERE)).resolve()
    run_dir = Path(os.environ.get("RUN_DIR", project / "build"))
    out = Path(os.environ.get("OUT", HERE / "build/checks/power_breakdown"))
    threads = max(1, int(os.environ.get("THREADS", "4")))
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.rst"):
        old.unlink()
    defaults = {"mfi_part": ("SIGNOFF_PART", "INTEGRATE_PART"), "mfi_top": ("SIGNOFF_TOP", "INTEGRATE_TOP")}
    found = {}
    for name in [name for name in LEVELS if name in levels]:
        signoff_var, integrate_var = defaults[name]
        found[name] = Level(name, run_dir, os.environ.get(signoff_var, run_dir / "signoff" / name),
                            os.environ.get(integrate_var, run_dir / "signoff" / f"{name}_integrate"))
    note(f"power_breakdown: project {project}, build {run_dir}, output {out}")

    for level in found.values():
        try:
            level.prepare()
            level.prepared = True
            counts = {}
            for name, rule in level.how.items():
                counts[rule] = counts.get(rule, 0) + 1
            note(f"{level.name}: {len(level.netlist.instances)} instances in final.v, {len(level.tree)} in the clock tree, "
                 f"{len(level.flops)} registers; placed by " + ", ".join(f"{rule} {count}" for rule, count in
                                                                         sorted(counts.items(), key=lambda item: -item[1])))
        except Fail as error:
            level.failure = str(error)
        except (OSError, ValueError) as error:
            level.failure = f"{type(error).__name__}: {error}"
    if args.inputs_only:
        status = 0
        for level in found.values():
            if level.failure:
                print(f"power_breakdown: FAIL {level.name}: {level.failure}")
                status = 1
            else:
                units = len(set(level.unit.values()))
                print(f"power_breakdown: PASS {level.name}: inputs present, all {len(level.netlist.instances)} instances "
                      f"of final.v in {units} units (inputs only, no power computed)")
        return status
    if "mfi_top" in found and found["mfi_part"].failure and not found["mfi_top"].failure:
        found["mfi_top"].failure = "the partition's breakdown failed, and the top counts its power"

    part, top = found.get("mfi_part"), found.get("mfi_top")
    ready = [level for level in found.values() if not level.failure]
    shared = {}

    def guarded(level, step):
        """Run step, recording a failure on the level; returns the step's value or None."""
        if not level.prepared:
            return None
        try:
            return step()
        except Fail as error:
            level.failure = level.failure or str(error)
        except (OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
            level.failure = level.failure or f"{type(error).__name__}: {error}"
        return None

    def chain_func(level):
        level.results["func"] = guarded(level, lambda: analyse(level, "func", out))

    def chain_integrate():
        period = json.loads((project / "designs/mfi_top.json").read_text())["clocks"][0]["period_ns"]
        try:
            shared["phases"] = workload_phases(project, out, period)
        except (Fail, OSError, subprocess.SubprocessError) as error:
            for level in ready:
                level.failure = level.failure or f"phases of the workload: {error}"
            return
        start, end, cycles, length, _ = shared["phases"]
        for level in ready:
            level.integrate_report = guarded(level, lambda: integrate_run(
                level.name, project, level.integrate_dir, out, (start, end), 1, level.odb))
            level.results["integrate"] = guarded(level, lambda: analyse(level, "integrate", out))

    def chain_bist():
        folder = out / "bist"
        folder.mkdir(exist_ok=True)
        log = folder / "bist_window.log"
        code = run([str(HERE / "scripts/bist_window.sh"), str(folder), str(run_dir.resolve())], log)
        if code:
            reason = log.read_text().strip().splitlines()
            for level in ready:
                level.failure = level.failure or f"BIST window: {reason[-1] if reason else 'failed'}"
            return
        for level in ready:
            level.results["bist"] = guarded(level, lambda: analyse(level, "bist", out, folder / "bist.vcd"))

    with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
        jobs = []
        if "integrate" in workloads and ready:
            jobs.append(pool.submit(chain_integrate))
        if "bist" in workloads and ready:
            jobs.append(pool.submit(chain_bist))
        if "func" in workloads:
            jobs += [pool.submit(chain_func, level) for level in ready]
        for job in jobs:
            job.result()

    return report(found, workloads, shared, out, args, project, run_dir)


def partition_note(report):
    """The mW that a top's sign-off run counted for each partition, from its note."""
    text = json.dumps(report.get("checks", {}).get("power", {}))
    found = re.search(r"each mfi_part counts with the ([\d.]+) mW of its own run", text)
    if not found:
        raise Fail("the top's sign-off run does not say what power it counted for each partition")
    return float(found[1])


METHOD = """\
How it is computed
------------------

* Power is the sign-off's: the same OpenROAD/OpenSTA session as the sign-off's
  power check (the Liberty files it read, the final database, the sign-off's
  extracted parasitics of the typical corner, the ports' drivers and loads from
  the mode's SDC and no clocks), with every pin's toggle rate and duty from the
  workload. scripts/power_breakdown.tcl writes each instance's internal,
  switching and leakage power. Switching power is the driver's: the power of
  charging a net, wire and pin loads alike, counts for the cell that drives it,
  so the clock pins' input capacitance is in the clock tree buffers' and clock
  gates' switching power.
* Classes: *clock tree buffers* are the buffers and inverters between the clock
  ports and every clock pin of a register, macro, clock gate or partition (the
  tree builder's buffers, the flow's skew buffers, macro delay buffers and
  branch buffers), found by walking back from the clock pins, and the tree
  builder's dummy loads (buffers hung on tree nets that drive nothing); *clock
  gates* are sg13g2_slgcp_1 and sg13g2_lgcp_1; *macros* are the SRAM macros;
  *partitions* (top only) are the four hardened mfi_part, each counted with the
  partition's own figure for the same workload, leakage included; *other cells*
  is every other standard cell: logic, data buffers, hold buffers and tie cells;
  *leakage* is the leakage of all cells and macros of the level. All other rows
  are internal plus switching power.
* Flops: a register's internal power is split into its clock pin and the rest
  by a second evaluation in the same session: every pin of each register but
  its clock pin gets toggle rate zero, keeping its duty so that Liberty's when
  conditions (D, Q, SCE, RESET_B states) weigh the clock pin's tables as
  before. The register's internal power then is the power of the clock pin's
  own internal_power groups: *flop clock pins*. The rest of its internal power
  and the switching power of its outputs are *flop data*. OpenSTA has no
  per-pin power report, hence the second evaluation. Weakness: the split
  follows Liberty's attribution, not the circuit. The kit characterises the
  clock pin's energy for edges on which Q does not change; the energy of an
  edge that changes Q is in Q's CLK-to-Q arcs, which count as data here,
  though part of it is the clock's own load inside the cell. So flop clock
  pins is a lower bound of what the clock costs in the flops, and flop data an
  upper bound of what data activity costs.
* Units come from instance names first: the flow keeps the hierarchy flattened
  into names such as g_lane[3].u_lane.sum_i[7]$_DFF_P_, and a unit's outputs
  that the parent names (capture, finish_item, pk_mag, bank_bist_addr, ...)
  are mapped to the unit that drives them. Cells that mapping or the flow named
  after no unit (_12345_, buffers, hold and tie cells) go, in order, to the unit
  whose signal name their output net carries; else to the unit that most of
  the placed instances in their output cone belong to, through other unplaced
  cells, ties broken by the input cone; else to their input cone's unit; a cell
  with no output (an antenna diode) goes with its net's driver or other loads,
  a diode on an unused input with that port's unit, and the buffers between a
  partition's scan output and the top's scan ports with those ports (*scan
  wiring*). Macros and partitions take only their own instances and tie cells,
  so logic in front of their pins goes to the unit that drives it. Clock tree buffers are listed as *clock
  tree*, not spread over the units they feed; clock gates stay with the unit
  that instantiates them in the RTL. Filler, decap and tap cells, which are
  not in final.v, have a row of their own. An instance that none of these
  rules places fails the script, naming it.
* Workloads: *functional* is the sign-off's activity file, the whole workload
  run (reset, the table loaded over APB, then three windows, each loaded in
  8,192 cycles and integrated in 4,115), so its average includes the idle
  prologue. *Integration* is the last window's integration alone: a sign-off
  power run of the same workload, counted only from the clock edge that takes
  that window's last beat to the edge at which its first result is seen (the
  next window's load starts a few cycles before the first two windows' first
  results, see the phases above; the last window has no next). The edges come from the bench
  itself, run once more on the RTL with scripts/workload_phases.sv beside it;
  the gate-level run that the sign-off counts is cycle for cycle the same run.
  *BIST* is the window of scripts/bist_window.sh (also used by
  scripts/ir_drop.sh): 240 cycles of the first march element on the assembled
  netlist, in which all 18 macros write in every cycle, read from its VCD.
  scripts/ir_drop.sh reads the same VCD with the flow's parasitics and the
  mbist mode's clocks, so its BIST figures differ a little from these.
* The sign-off's power_mw of mfi_top is the sum of the top's instances plus,
  for each partition, the partition's own sign-off figure. The whole block
  here is computed the same way, with the partition's figure of the same
  workload; the top's own figure is the top's instances alone, its table
  macros included.
"""


def report(found, workloads, shared, out, args, project, run_dir):
    part, top = found.get("mfi_part"), found.get("mfi_top")
    sections = {}  # level: [text]
    summary = []
    verdicts = {}
    partition_total = {}  # workload: W of one partition
    for level in found.values():
        level.summary = {}
        if level.failure:
            continue
        for workload in workloads:
            result = level.results.get(workload)
            if result is None:
                level.failure = level.failure or f"no {workload} result"
                break
            try:
                if level.name == "mfi_top":
                    if workload not in partition_total:
                        raise Fail(f"no {workload} power of the partition")
                    partition_w = partition_total[workload]
                else:
                    partition_w = 0.0
                classes, units = breakdown(level.name, level.netlist, level.tree, dict(level.unit),
                                           result["rows"], result["clock_rows"], partition_w)
            except Fail as error:
                level.failure = str(error)
                break
            total = sum(entry[2] for entry in classes.values())
            own = total - classes["partitions"][2]
            rows = result["rows"]
            instances_w = sum(row[4] for row in rows.values())
            lines = []
            title = f"{level.name}, {WORKLOAD_TITLE[workload]}"
            lines += [title, "~" * len(title), ""]
            annotated = 100 * (1 - result["unannotated"] / result["pins"]) if result["pins"] else 0.0
            checks = []
            if workload == "func":
                reference = level.power_mw / 1e3
                worst, where = compare_instances(rows, level.inputs["table"])
                activity = level.inputs["report"]["figures"].get("workload_ns")
                lines.append(f"Activity: the sign-off's, {level.signoff_dir}/activity/activity.tcl"
                             + (f", {activity:,.0f} ns of the workload run" if activity else "") + ".")
                reference_text = f"the sign-off's power_mw {level.power_mw:.3f} mW"
                compared = total
                if level.name == "mfi_top":
                    try:
                        counted = partition_note(level.inputs["report"])
                    except Fail:
                        counted = None
                    if counted is None:
                        # The sign-off found no partition run on the same GDS, and counted none
                        compared = own
                        reference_text += (" (it counted no power for the partitions: no run of theirs on the "
                                           "same GDS had a power figure), compared with the top's own total")
                    elif f"{counted:.4g}" != f"{partition_w * 1e3:.4g}":  # the note has 4 digits
                        checks.append(f"func: the top's sign-off counted {counted:.4f} mW per partition, "
                                      f"the partition's run says {partition_w * 1e3:.4f} mW")
                    else:
                        reference_text += f" (with 4 x {counted:.3f} mW for the partitions)"
                if level.name == "mfi_part":
                    partition_total["func"] = level.power_mw / 1e3  # as the top's sign-off counts it
            elif workload == "integrate":
                start, end, cycles, length, _ = shared["phases"]
                folder = level.integrate_dir
                theirs = level.integrate_report["figures"]["power_mw"] / 1e3
                worst, where = compare_instances(rows, folder / "power/instances.tsv")
                lines.append(f"Activity: {folder}/activity/activity.tcl, the workload counted from {start:,.0f} to "
                             f"{end:,.0f} ns ({cycles:,} cycles: the last window's integration, from the edge that "
                             f"takes its last beat to the edge at which its first result is seen).")
                if level.name == "mfi_top":
                    try:
                        counted = partition_note(level.integrate_report) / 1e3
                    except Fail:
                        counted = 0.0  # it found no partition run to count
                    # The note has 4 digits; the run counted the partition's whole figure
                    if part is not None and f"{counted * 1e3:.4g}" == f"{part.power_mw:.4g}":
                        counted = part.power_mw / 1e3
                    reference = theirs - 4 * counted
                    reference_text = (f"that run's power_mw {theirs * 1e3:.3f} mW less the 4 x {counted * 1e3:.3f} mW "
                                      f"that it counts for the partitions (their whole-workload figure), "
                                      f"{reference * 1e3:.3f} mW")
                    compared = own
                else:
                    reference = theirs
                    reference_text = f"that run's power_mw {theirs * 1e3:.3f} mW"
                    compared = total
                    partition_total["integrate"] = total
            else:
                worst, where = (0.0, "")
                lines.append(f"Activity: {out}/bist/bist.vcd under {BIST_SCOPE[level.name]}, 240 cycles of the first "
                             f"march element from scripts/bist_window.sh.")
                reference = None
                reference_text = ""
                compared = total
                if level.name == "mfi_part":
                    partition_total["bist"] = total
            lines.append(f"Pins with activity: {annotated:.2f}% of {result['pins']:,} "
                         f"({result['unannotated']} without; the sign-off asks for 95%).")
            if annotated < 95.0:
                checks.append(f"{workload}: only {annotated:.1f}% of pins have activity")
            difference = None
            if reference is not None:
                difference = 100 * (compared - reference) / reference
                what = "class total" if compared == total else "top's own total"
                lines.append(f"Sum of the classes: {compared * 1e3:.3f} mW ({what}); {reference_text}: difference "
                             f"{difference:+.3f}% (allowed {TOLERANCE_PCT}%). Largest difference of one instance from the "
                             f"sign-off's power/instances.tsv: {worst * 1e3:.6f} mW" + (f" ({where})." if worst else "."))
                if abs(difference) > TOLERANCE_PCT:
                    checks.append(f"{workload}: classes add up to {compared * 1e3:.3f} mW, "
                                  f"{difference:+.2f}% from {reference * 1e3:.3f} mW")
            if level.name == "mfi_top":
                lines.append(f"Whole block {total * 1e3:.3f} mW: the top's own {own * 1e3:.3f} mW and "
                             f"4 x {partition_w * 1e3:.3f} mW of partitions ({'the partition sign-off figure' if workload == 'func' else 'the partition breakdown above'}).")
            lines += ["", "By class:", "", class_table(classes, total), "", "By unit:", "", unit_table(level.name, units, total), ""]
            text = "\n".join(lines)
            (out / f"{level.name}.{workload}.rst").write_text(text)
            sections.setdefault(level.name, []).append(text)
            level.summary[workload] = {"total": total, "own": own, "difference": difference, "checks": checks,
                                       "reference": reference}
        if level.failure:
            continue
        problems = [check for entry in level.summary.values() for check in entry["checks"]]
        if problems:
            level.failure = "; ".join(problems)

    # Verdicts
    for level in found.values():
        if level.failure:
            verdicts[level.name] = f"power_breakdown: FAIL {level.name}: {level.failure}"
            continue
        parts = []
        for workload in workloads:
            entry = level.summary[workload]
            if level.name == "mfi_top":
                text = f"{workload} {entry['total'] * 1e3:.2f} mW (own {entry['own'] * 1e3:.2f})"
            else:
                text = f"{workload} {entry['total'] * 1e3:.2f} mW"
            if entry["difference"] is not None:
                text += f" {entry['difference']:+.2f}% from sign-off"
            parts.append(text)
        if "func" in level.summary:
            entry = level.summary["func"]
            if level.name == "mfi_top":
                parts.append(f"1.1 targets {TARGETS['whole']:.1f} mW whole, {TARGETS['own']:.1f} mW own: "
                             f"{entry['total'] * 1e3 - TARGETS['whole']:+.2f} and {entry['own'] * 1e3 - TARGETS['own']:+.2f} mW")
            else:
                parts.append(f"1.1 target {TARGETS['mfi_part']:.1f} mW: {entry['total'] * 1e3 - TARGETS['mfi_part']:+.2f} mW")
        verdicts[level.name] = f"power_breakdown: PASS {level.name}: " + ", ".join(parts)

    # The combined file
    title = f"Power breakdown of {args.run}" if args.run else "Power breakdown"
    command = args.command or " ".join(shlex.quote(word) for word in [sys.argv[0], *sys.argv[1:]])
    head = [title, "=" * len(title), "",
            f"Generated by scripts/power_breakdown.py; do not edit. Command: ``{command}``",
            f"(project {project}, build {run_dir}).", ""]
    if "phases" in shared:
        head += ["Workload phases:", ""] + [f"* {line}" for line in shared["phases"][4]] + [""]
    rows = []
    for level in found.values():
        for workload in workloads:
            entry = level.summary.get(workload) if not level.failure else None
            if entry is None:
                continue
            if level.name == "mfi_top":
                target = f"{TARGETS['whole']:.1f} whole, {TARGETS['own']:.1f} own" if workload == "func" else ""
                rows.append([level.name, workload, mw(entry["total"]), mw(entry["own"]),
                             mw(entry["reference"]) if entry["reference"] is not None else "",
                             f"{entry['difference']:+.3f}%" if entry["difference"] is not None else "", target])
            else:
                target = f"{TARGETS['mfi_part']:.1f}" if workload == "func" else ""
                rows.append([level.name, workload, mw(entry["total"]), "",
                             mw(entry["reference"]) if entry["reference"] is not None else "",
                             f"{entry['difference']:+.3f}%" if entry["difference"] is not None else "", target])
    if rows:
        head += ["Summary (mW). For the top, *total* is the whole block (its own cells and table macros and four "
                 "partitions) and *own* the top alone; *sign-off* is the figure the classes are compared with "
                 "(for the top's integration: its own part).", "",
                 table(["level", "workload", "total", "own", "sign-off", "difference", "1.1 target"], rows), ""]
    body = head + ["Verdicts:", ""] + [f"* ``{verdicts[name]}``" for name in verdicts] + [""]
    for name, texts in sections.items():
        body += [f"{name}", "-" * len(name), ""] + texts
    body += [METHOD]
    text = "\n".join(body)

    # Paths inside the checkout are written relative to it, so that the
    # committed copy names no folder of the machine it was made on
    # (the BIST activity is simulated in the checkout that runs the command)
    for folder, shown in ((run_dir, "build"), (project, "."), (os.getcwd(), ".")):
        text = text.replace(f"{folder}/", f"{shown}/").replace(f"{folder})", f"{shown})")
    (out / "power_breakdown.rst").write_text(text)
    if args.rst:
        Path(args.rst).write_text(text)
        note(f"written {args.rst}")
    note(f"written {out}/power_breakdown.rst and one table per level and workload")
    status = 0
    for name, line in verdicts.items():
        print(line)
        status |= line.startswith("power_breakdown: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
