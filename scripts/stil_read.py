#!/usr/bin/env python3
"""Reads a STIL file of mfi_top's scan patterns and writes the vectors that
tests/scan_patterns_tb.sv applies: serial segments through the pins and
records of single patterns for a direct load. Fails on any statement it does
not understand."""
import argparse
import os
import re
import sys


class StilError(Exception):
    pass


def fail(message):
    sys.exit(f"stil_read: FAIL: {message}")


# Tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expr>'[^']*')
  | (?P<punct>[{};:=])
  | (?P<word>[^\s{};:="']+)
""", re.X | re.S)


def tokens(text):
    at = 0
    line = 1
    found = []
    while at < len(text):
        match = TOKEN.match(text, at)
        if not match:
            raise StilError(f"line {line}: unreadable text {text[at:at + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "line_comment", "block_comment"):
            found.append((kind, value, line))
        line += value.count("\n")
        at = match.end()
    return found


class Node:
    """A statement: its words up to ';' or '{', and its block if it has one."""

    def __init__(self, words, line, block=None):
        self.words = words
        self.line = line
        self.block = block

    def head(self):
        return self.words[0] if self.words else ""

    def error(self, message):
        raise StilError(f"line {self.line}: {message}: {' '.join(self.words)[:80]}")


def parse_block(stream, at, closing):
    nodes = []
    words = []
    line = None
    while at < len(stream):
        kind, value, number = stream[at]
        at += 1
        if kind == "ann":
            if words:
                raise StilError(f"line {number}: annotation inside a statement")
            continue
        if line is None:
            line = number
        if value == ";" and kind == "punct":
            nodes.append(Node(words, line))
            words, line = [], None
        elif value == "{" and kind == "punct":
            block, at = parse_block(stream, at, True)
            nodes.append(Node(words, line, block))
            words, line = [], None
        elif value == "}" and kind == "punct":
            if not closing:
                raise StilError(f"line {number}: '}}' without a block")
            if words:
                raise StilError(f"line {number}: statement without ';' before '}}'")
            return nodes, at
        else:
            words.append(value)
    if closing or words:
        raise StilError("file ends inside a block or statement")
    return nodes, at


def unquote(word):
    if len(word) >= 2 and word[0] == word[-1] == '"':
        return word[1:-1]
    if re.fullmatch(r"[A-Za-z_]\w*", word):
        return word
    raise StilError(f"not a name: {word}")


def nanoseconds(word):
    match = re.fullmatch(r"'\s*([0-9.]+)\s*ns\s*'", word)
    if not match:
        raise StilError(f"time {word} is not a plain number of ns")
    return float(match.group(1))


# Reading the file

class Stil:
    def __init__(self, path):
        text = open(path).read()
        nodes, _ = parse_block(tokens(text), 0, False)
        if not nodes or nodes[0].words[:2] != ["STIL", "1.0"] or len(nodes[0].words) != 2 or nodes[0].block:
            raise StilError("the file does not begin with 'STIL 1.0;'")
        self.signals = {}
        self.order = []
        self.groups = {}
        self.scan_groups = {}
        self.chains = {}
        self.tables = {}
        self.procedures = {}
        self.pattern = None
        self.burst = None
        handlers = {
            "Header": self.header, "Signals": self.read_signals, "SignalGroups": self.read_groups,
            "ScanStructures": self.read_scan, "Timing": self.read_timing,
            "PatternBurst": self.read_burst, "PatternExec": self.read_exec,
            "Procedures": self.read_procedures, "Pattern": self.read_pattern,
        }
        for node in nodes[1:]:
            if node.head() not in handlers or node.block is None:
                node.error("top-level statement not understood")
            handlers[node.head()](node)
        for needed, what in ((self.signals, "Signals"), (self.chains, "ScanStructures"),
                             (self.tables, "Timing"), (self.procedures, "Procedures"),
                             (self.pattern, "Pattern")):
            if not needed:
                raise StilError(f"no {what} block")

    def header(self, node):
        for item in node.block:
            if item.head() not in ("Title", "Source", "Date", "History"):
                item.error("header statement not understood")

    def read_signals(self, node):
        for item in node.block:
            if len(item.words) != 2 or item.words[1] not in ("In", "Out"):
                item.error("signal not understood")
            name = unquote(item.words[0])
            if name in self.signals:
                item.error("signal declared twice")
            scan = None
            for attribute in item.block or []:
                if attribute.words not in (["ScanIn"], ["ScanOut"]):
                    attribute.error("signal attribute not understood")
                scan = attribute.words[0]
            self.signals[name] = (item.words[1], scan)
            self.order.append(name)

    def expand(self, expression, node):
        match = re.fullmatch(r"'(.*)'", expression, re.S)
        if not match:
            node.error("signal expression not in quotes")
        names = []
        for part in match.group(1).split("+"):
            name = unquote(part.strip())
            if name in self.groups:
                names += self.groups[name]
            elif name in self.signals:
                names.append(name)
            else:
                node.error(f"unknown signal {name}")
        return names

    def read_groups(self, node):
        for item in node.block:
            if len(item.words) != 3 or item.words[1] != "=":
                item.error("signal group not understood")
            name = unquote(item.words[0])
            members = self.expand(item.words[2], item)
            self.groups[name] = members
            for attribute in item.block or []:
                if len(attribute.words) != 2 or attribute.words[0] not in ("ScanIn", "ScanOut") \
                        or not attribute.words[1].isdigit() or len(members) != 1:
                    attribute.error("group attribute not understood")
                self.scan_groups[name] = (attribute.words[0], members[0], int(attribute.words[1]))

    def read_scan(self, node):
        for item in node.block:
            if len(item.words) != 2 or item.head() != "ScanChain" or item.block is None:
                item.error("scan structure not understood")
            chain = {}
            for field in item.block:
                key = field.head()
                if key == "ScanLength" and len(field.words) == 2:
                    chain["length"] = int(field.words[1])
                elif key in ("ScanIn", "ScanOut") and len(field.words) == 2:
                    chain[key] = unquote(field.words[1])
                elif key == "ScanMasterClock":
                    chain["clocks"] = [unquote(word) for word in field.words[1:]]
                elif key == "ScanCells":
                    chain["cells"] = [unquote(word) for word in field.words[1:]]
                else:
                    field.error("scan chain statement not understood")
            if set(chain) != {"length", "ScanIn", "ScanOut", "clocks", "cells"}:
                item.error("scan chain incomplete")
            if chain["length"] != len(chain["cells"]):
                item.error(f"ScanLength {chain['length']} for {len(chain['cells'])} cells")
            for key, direction in (("ScanIn", "In"), ("ScanOut", "Out")):
                if self.signals.get(chain[key], (None, None))[0] != direction:
                    item.error(f"{key} {chain[key]} is not an {direction} signal")
            self.chains[unquote(item.words[1])] = chain

    def read_timing(self, node):
        if len(node.words) > 2:
            node.error("timing block not understood")
        for item in node.block:
            if item.head() != "WaveformTable" or len(item.words) != 2 or item.block is None:
                item.error("timing statement not understood")
            table = {"waves": {}}
            for field in item.block:
                if field.head() == "Period" and len(field.words) == 2:
                    table["period"] = nanoseconds(field.words[1])
                elif field.words == ["Waveforms"] and field.block is not None:
                    for wave in field.block:
                        self.read_waves(wave, table["waves"])
                else:
                    field.error("waveform table statement not understood")
            if "period" not in table:
                item.error("waveform table without a period")
            self.tables[unquote(item.words[1])] = table

    def read_waves(self, node, waves):
        if len(node.words) != 1 or node.block is None:
            node.error("waveform not understood")
        name = unquote(node.words[0])
        members = self.groups.get(name, [name] if name in self.signals else None)
        if members is None:
            node.error("waveform of an unknown signal")
        for definition in node.block:
            if len(definition.words) != 1 or definition.block is None:
                definition.error("waveform characters not understood")
            characters = definition.words[0]
            events = [[] for _ in characters]
            for event in definition.block:
                if len(event.words) != 2:
                    event.error("waveform event not understood")
                time = nanoseconds(event.words[0])
                kinds = event.words[1].split("/")
                if len(kinds) == 1:
                    kinds = kinds * len(characters)
                if len(kinds) != len(characters) or set(kinds) - set("DUXLH"):
                    event.error("waveform events not understood")
                for index, kind in enumerate(kinds):
                    events[index].append((time, kind))
            for signal in members:
                for character, wave in zip(characters, events):
                    waves.setdefault(signal, {})[character] = wave

    def read_burst(self, node):
        if len(node.words) != 2 or len(node.block) != 1 or node.block[0].words != ["PatList"]:
            node.error("pattern burst not understood")
        listed = [item.words for item in node.block[0].block]
        if len(listed) != 1 or len(listed[0]) != 1:
            node.error("pattern burst must list one pattern")
        self.burst = (unquote(node.words[1]), unquote(listed[0][0]))

    def read_exec(self, node):
        for item in node.block:
            if item.head() != "PatternBurst" or len(item.words) != 2:
                item.error("pattern exec statement not understood")
            if self.burst is None or unquote(item.words[1]) != self.burst[0]:
                item.error("pattern exec names an unknown burst")

    def read_procedures(self, node):
        for item in node.block:
            if len(item.words) != 1 or item.block is None:
                item.error("procedure not understood")
            name = unquote(item.words[0])
            if name not in ("test_setup", "load_unload", "capture"):
                item.error("procedure name not understood")
            self.procedures[name] = item.block

    def read_pattern(self, node):
        if len(node.words) != 2 or self.pattern is not None:
            node.error("only one Pattern block is understood")
        if self.burst is None or unquote(node.words[1]) != self.burst[1]:
            node.error("pattern not listed in the burst")
        self.pattern = node.block


# Running the patterns

def assignments(node, stil, parameters=None, iteration=None):
    """Signal to waveform character of one V or C statement."""
    values = {}
    for item in node.block or []:
        if len(item.words) < 3 or item.words[1] != "=":
            item.error("vector statement not understood")
        name = unquote(item.words[0])
        members = stil.groups.get(name, [name] if name in stil.signals else None)
        if members is None:
            item.error("vector of an unknown signal")
        data = "".join(item.words[2:])
        if "#" in data:
            if parameters is None:
                item.error("'#' outside a procedure call")
            if name not in parameters:
                item.error(f"no data passed for {name}")
            passed = parameters[name]
            width = data.count("#")
            if data != "#" * width:
                item.error("mixed '#' and data not understood")
            if iteration is None and len(passed) != width:
                item.error(f"{len(passed)} characters passed for {width} signals")
            at = (iteration or 0) * width
            data = passed[at:at + width]
            if len(data) != width:
                item.error(f"data for {name} too short")
        if len(data) != len(members):
            item.error(f"{len(data)} characters for {len(members)} signals")
        for signal, character in zip(members, data):
            values[signal] = character
    return values


class Run:
    """The tester cycles of the Pattern block, in order, with the load_unload
    calls and captures marked. A load_unload call keeps only its first shift
    cycle, and expand() gives all of them, since a thousand patterns would
    otherwise hold some two million cycles."""

    def __init__(self, stil):
        self.stil = stil
        self.table = None
        self.state = {}
        self.cycles = []
        self.calls = []
        self.full = False
        self.quiet = False
        self.tester_cycles = 0
        for node in stil.pattern:
            self.statement(node, None, None)

    def emit(self, node, context):
        if not self.full:
            self.tester_cycles += 1
        if self.quiet:
            return
        missing = [signal for signal in self.stil.order if signal not in self.state]
        if missing:
            node.error(f"vector before {missing[0]} has a value")
        if self.table is None:
            node.error("vector before any W")
        self.cycles.append((self.table, dict(self.state), context))

    def expand(self, call):
        """Every cycle of one load_unload call."""
        saved = (self.table, self.state, self.cycles)
        self.table, state = call[3]
        self.state = dict(state)
        self.cycles = []
        self.full = True
        for statement in self.stil.procedures["load_unload"]:
            self.statement(statement, call[2], "load_unload")
        cycles = self.cycles
        self.table, self.state, self.cycles = saved
        self.full = False
        return cycles

    def statement(self, node, parameters, procedure, iteration=None):
        words = node.words
        if len(words) >= 2 and words[1] == ":":
            words = words[2:]
        head = words[0] if words else ""
        if head == "W" and len(words) == 2 and node.block is None:
            name = unquote(words[1])
            if name not in self.stil.tables:
                node.error("unknown waveform table")
            self.table = name
        elif head in ("V", "C") and len(words) == 1 and node.block is not None:
            self.state.update(assignments(node, self.stil, parameters, iteration))
            if head == "V":
                self.emit(node, (procedure, iteration))
        elif head == "Shift" and len(words) == 1 and procedure == "load_unload":
            self.shift(node, parameters)
        elif head == "Call" and len(words) == 2 and procedure is None:
            self.call(node, unquote(words[1]))
        else:
            node.error("statement not understood")

    def shift(self, node, parameters):
        lengths = set()
        for item in node.block:
            if item.head() != "V" or item.block is None:
                item.error("only V is understood inside Shift")
            for assignment in item.block:
                name = unquote(assignment.words[0])
                data = "".join(assignment.words[2:])
                if "#" in data:
                    passed = len(parameters.get(name, ""))
                    if passed % data.count("#"):
                        assignment.error("scan data not a whole number of shifts")
                    lengths.add(passed // data.count("#"))
        if len(lengths) != 1:
            node.error(f"scan data of differing lengths {sorted(lengths)}")
        count = lengths.pop()
        # The last iteration leaves the same state as running them all
        if not self.full:
            self.tester_cycles += count - len({0, count - 1})
        for iteration in range(count) if self.full else sorted({0, count - 1}):
            self.quiet = not self.full and iteration > 0
            for item in node.block:
                self.statement(item, parameters, "load_unload", iteration)
        self.quiet = False

    def call(self, node, name):
        if name not in self.stil.procedures:
            node.error("call of an unknown procedure")
        parameters = {}
        for item in node.block or []:
            if len(item.words) < 3 or item.words[1] != "=":
                item.error("call parameter not understood")
            parameters[unquote(item.words[0])] = "".join(item.words[2:])
        first = len(self.cycles)
        before = (self.table, dict(self.state))
        for statement in self.stil.procedures[name]:
            self.statement(statement, parameters, name)
        if name == "load_unload":
            self.calls.append((first, len(self.cycles), parameters, before))


def table_timing(stil, name, inputs, outputs):
    """The one input time, strobe time and clock pulse of a table; any other
    shape of waveform is not understood."""
    table = stil.tables[name]
    input_times, strobe_times, pulses = set(), set(), set()
    for signal in inputs + outputs:
        waves = table["waves"].get(signal)
        if not waves:
            raise StilError(f"table {name} has no waveform for {signal}")
        for character, events in waves.items():
            kinds = "".join(kind for _, kind in events)
            times = [time for time, _ in events]
            if times != sorted(times) or times[-1] >= table["period"]:
                raise StilError(f"table {name}, {signal} {character}: events out of the period")
            if signal in inputs:
                input_times.add(times[0])
                if kinds in ("D", "U"):
                    continue
                if kinds == "DUD" and character == "P":
                    pulses.add((times[1], times[2]))
                    continue
            elif kinds in ("X", "XL", "XH"):
                if len(events) == 2:
                    strobe_times.add(times[1])
                continue
            raise StilError(f"table {name}, {signal} {character}: waveform {kinds} not understood")
    if len(input_times) != 1 or len(strobe_times) != 1 or len(pulses) != 1:
        raise StilError(f"table {name}: inputs at {sorted(input_times)}, strobes at {sorted(strobe_times)}, "
                        f"pulses {sorted(pulses)}; one of each is understood")
    drive, = input_times
    strobe, = strobe_times
    rise, fall = pulses.pop()
    if not drive < strobe < rise < fall < table["period"]:
        raise StilError(f"table {name}: input {drive}, strobe {strobe}, rise {rise}, fall {fall} out of order")
    return table["period"], drive, strobe, rise, fall


def cycle_characters(stil, cycle, inputs, outputs):
    table, state, _ = cycle
    line_in = "".join(state[signal] for signal in inputs)
    line_out = "".join(state[signal] for signal in outputs)
    waves = stil.tables[table]["waves"]
    for signal in inputs + outputs:
        if state[signal] not in waves[signal]:
            raise StilError(f"character {state[signal]} of {signal} has no waveform in table {table}")
    return line_in, line_out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stil")
    parser.add_argument("--out", required=True, help="folder for the vectors and bench files")
    parser.add_argument("--serial", type=int, default=4, help="patterns applied through the pins")
    parser.add_argument("--serial-segments", type=int, default=0,
                        help="serial patterns in one segment; 0 puts each in its own")
    parser.add_argument("--shards", type=int, default=6)
    parser.add_argument("--only", type=int, nargs="*", help="write only these patterns, for a direct load")
    parser.add_argument("--no-serial", action="store_true")
    parser.add_argument("--singles", help="also write every pattern to a file of its own in this folder")
    args = parser.parse_args()

    try:
        stil = Stil(args.stil)
        run = Run(stil)
        write_outputs(stil, run, args)
    except StilError as error:
        fail(f"{args.stil}: {error}")


def write_outputs(stil, run, args):
    os.makedirs(args.out, exist_ok=True)
    inputs = [signal for signal in stil.order if stil.signals[signal][0] == "In"]
    outputs = [signal for signal in stil.order if stil.signals[signal][0] == "Out"]
    tables = sorted(stil.tables)
    timing = {name: table_timing(stil, name, inputs, outputs) for name in tables}

    # Chains in the order of their scan inputs, test_scan_in[0] first
    chains = sorted(stil.chains.values(), key=lambda chain: inputs.index(chain["ScanIn"]))
    if [chain["ScanIn"] for chain in chains] != [f"test_scan_in[{index}]" for index in range(len(chains))]:
        raise StilError("chains are not fed from test_scan_in[0] upwards")
    for index, chain in enumerate(chains):
        if chain["ScanOut"] != f"test_scan_out[{index}]":
            raise StilError(f"chain on test_scan_in[{index}] leaves on {chain['ScanOut']}")
    scan_data = {}
    for name, (kind, signal, _) in stil.scan_groups.items():
        index = [chain["ScanIn" if kind == "ScanIn" else "ScanOut"] for chain in chains].index(signal)
        scan_data.setdefault(index, {})[kind] = name
    if sorted(scan_data) != list(range(len(chains))) or any(len(groups) != 2 for groups in scan_data.values()):
        raise StilError("each chain needs one ScanIn and one ScanOut group")
    flops = [cell for chain in chains for cell in chain["cells"]]

    with open(os.path.join(args.out, "cells.txt"), "w") as out:
        out.write(f"# Chain cells of {args.stil}, written by scripts/stil_read.py: chain, position, cell\n")
        for index, chain in enumerate(chains):
            for position, cell in enumerate(chain["cells"], 1):
                out.write(f"{index} {position} {cell}\n")

    with open(os.path.join(args.out, "signals.txt"), "w") as out:
        out.write(f"# Bench signals of {args.stil}, written by scripts/stil_read.py\n")
        for index, signal in enumerate(inputs):
            out.write(f"input {index} {signal}\n")
        for index, signal in enumerate(outputs):
            out.write(f"output {index} {signal}\n")

    # The bench's ports, from the Signals block
    with open(os.path.join(args.out, "ports.svh"), "w") as out:
        out.write(f"// Generated by scripts/stil_read.py from {args.stil}\n")
        out.write(f"localparam int INPUTS = {len(inputs)};\nlocalparam int OUTPUTS = {len(outputs)};\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write("logic [INPUTS-1:0] drive;\nwire [OUTPUTS-1:0] sense;\n")
        ports = []
        for signals, vector in ((inputs, "drive"), (outputs, "sense")):
            buses = {}
            for index, signal in enumerate(signals):
                match = re.fullmatch(r"(\w+)\[(\d+)\]", signal)
                if match:
                    buses.setdefault(match.group(1), {})[int(match.group(2))] = index
                elif re.fullmatch(r"\w+", signal):
                    buses[signal] = index
                else:
                    raise StilError(f"signal {signal} is not a port bit")
            for name, bits in buses.items():
                if isinstance(bits, int):
                    ports.append(f".{name}({vector}[{bits}])")
                else:
                    if sorted(bits) != list(range(len(bits))):
                        raise StilError(f"bus {name} has gaps")
                    ports.append(f".{name}({{" + ", ".join(f"{vector}[{bits[bit]}]" for bit in sorted(bits, reverse=True)) + "})")
        out.write("mfi_top dut (\n  " + ",\n  ".join(ports) + "\n);\n")

    calls = run.calls
    if not calls:
        raise StilError("no load_unload call")

    def unloaded(call):
        """Expected flop values from the scan-out data of a call."""
        parameters = call[2]
        bits = []
        for index, chain in enumerate(chains):
            data = parameters.get(scan_data[index]["ScanOut"], "")
            length = chain["length"]
            if len(data) < length:
                raise StilError(f"scan-out data of chain {index} shorter than the chain")
            for position in range(1, length + 1):
                character = data[length - position]
                bits.append({"L": "0", "H": "1", "X": "X"}.get(character) or "?")
        if "?" in bits:
            raise StilError("scan-out data other than L, H and X")
        return "".join(bits)

    def loaded(call):
        parameters = call[2]
        bits = []
        for index, chain in enumerate(chains):
            data = parameters.get(scan_data[index]["ScanIn"], "")
            length = chain["length"]
            if len(data) < length or set(data) - set("01"):
                raise StilError(f"scan-in data of chain {index} too short or not 0 and 1")
            for position in range(1, length + 1):
                bits.append(data[len(data) - position])
        return "".join(bits)

    def pre_shift(call):
        first, last = call[:2]
        return [cycle for cycle in run.cycles[first:last] if cycle[2][1] is None]

    def first_shift(call):
        first, last = call[:2]
        for cycle in run.cycles[first:last]:
            if cycle[2][1] == 0:
                return cycle
        raise StilError("load_unload without a shift")

    def line(kind, cycle, extra=""):
        line_in, line_out = cycle_characters(stil, cycle, inputs, outputs)
        return f"{kind} {tables.index(cycle[0])} {line_in} {line_out}{extra}\n"

    # A pattern is a load_unload call, the cycles up to the next call and
    # the next call's unload. A first call followed directly by the next is
    # the chain test.
    patterns = []
    chain_test = calls[0][1] == calls[1][0] if len(calls) > 1 else False
    for number in range(1 if chain_test else 0, len(calls) - 1):
        between = run.cycles[calls[number][1]:calls[number + 1][0]]
        if not between:
            raise StilError(f"no capture between load_unload calls {number} and {number + 1}")
        if any(cycle[2][0] not in ("capture", None) for cycle in between):
            raise StilError("cycles between load_unload calls that are not a capture")
        patterns.append((number, between))

    header = [f"tables {len(tables)}\n"]
    for index, name in enumerate(tables):
        period, drive, strobe, rise, fall = timing[name]
        header.append(f"table {index} " + " ".join(str(round(value * 1000)) for value in (period, drive, strobe, rise, fall)) + "\n")
    header.append(f"sizes {len(inputs)} {len(outputs)} {len(flops)}\n")
    scan_out_index = [outputs.index(chain["ScanOut"]) for chain in chains]

    setup_cycles = run.cycles[:calls[0][0]]
    if any(cycle[2][0] not in ("test_setup", None) for cycle in setup_cycles):
        raise StilError("cycles before the first load_unload other than test_setup")

    def masked_call(call):
        """A load_unload call with every strobe off, for a segment that does
        not start at the beginning."""
        cycles = []
        for table, state, context in run.expand(call):
            state = dict(state)
            for signal in outputs:
                state[signal] = "X"
            cycles.append((table, state, context))
        return cycles

    serial = [] if args.no_serial else list(range(min(args.serial, len(patterns))))
    segments = []
    if not args.no_serial:
        if chain_test:
            segments.append(("chain_test", setup_cycles + run.expand(calls[0]) + run.expand(calls[1])))
        size = args.serial_segments or 1
        for start in range(0, len(serial), size):
            numbers = serial[start:start + size]
            number, _ = patterns[numbers[0]]
            cycles = list(setup_cycles) + masked_call(calls[number])
            marks = []
            for pattern in numbers:
                call_number, between = patterns[pattern]
                marks.append((len(cycles), pattern))
                cycles += between + run.expand(calls[call_number + 1])
            segments.append((f"patterns_{numbers[0]}_{numbers[-1]}", cycles, marks))
    for old in os.listdir(args.out):
        if old.endswith(".vec"):
            os.remove(os.path.join(args.out, old))
    names = []
    for segment in segments:
        name, cycles = segment[0], segment[1]
        marks = dict(segment[2]) if len(segment) > 2 else {}
        path = os.path.join(args.out, f"serial_{name}.vec")
        names.append(path)
        with open(path, "w") as out:
            out.writelines(header)
            out.write("pattern -1\n" if name == "chain_test" else "")
            for index, cycle in enumerate(cycles):
                if index in marks:
                    out.write(f"pattern {marks[index]}\n")
                out.write(line("cycle", cycle))
            out.write("done\n")

    def write_record(out, pattern):
        call_number, between = patterns[pattern]
        load_call = calls[call_number]
        unload_call = calls[call_number + 1]
        out.write(f"pattern {pattern}\n")
        for cycle in pre_shift(load_call):
            out.write(line("cycle", cycle))
        table, state, context = first_shift(load_call)
        quiet = dict(state)
        for signal in outputs:
            quiet[signal] = "X"
        out.write(line("load", (table, quiet, context), " " + loaded(load_call)))
        for cycle in between:
            out.write(line("cycle", cycle))
        for cycle in pre_shift(unload_call):
            out.write(line("cycle", cycle))
        table, state, context = first_shift(unload_call)
        state = dict(state)
        for index in scan_out_index:
            state[outputs[index]] = "X"
        out.write(line("observe", (table, state, context), " " + unloaded(unload_call)))

    direct = [number for number in range(len(patterns)) if number not in serial]
    if args.only is not None:
        direct = [number for number in args.only if 0 <= number < len(patterns)]
        if len(direct) != len(args.only):
            raise StilError(f"patterns {args.only} not all in the file of {len(patterns)}")
    shards = [direct[index::args.shards] for index in range(args.shards)] if direct else []
    for shard, numbers in enumerate(shards):
        if not numbers:
            continue
        path = os.path.join(args.out, f"parallel_{shard}.vec")
        names.append(path)
        with open(path, "w") as out:
            out.writelines(header)
            for pattern in numbers:
                write_record(out, pattern)
            out.write("done\n")

    if args.singles:
        os.makedirs(args.singles, exist_ok=True)
        for pattern in range(len(patterns)):
            with open(os.path.join(args.singles, f"pattern_{pattern}.vec"), "w") as out:
                out.writelines(header)
                write_record(out, pattern)
                out.write("done\n")

    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        out.write(f"patterns {len(patterns)}\nchain_test {int(chain_test)}\n")
        out.write(f"serial {len(serial)}\nparallel {len(direct)}\n")
        out.write(f"tester_cycles {run.tester_cycles}\n")
        out.write(f"inputs {len(inputs)}\noutputs {len(outputs)}\nflops {len(flops)}\n")
        for name in tables:
            out.write(f"timing {name} " + " ".join(f"{value:g}" for value in timing[name]) + "\n")
        for path in names:
            out.write(f"vectors {path}\n")
    print(f"stil_read: {len(patterns)} patterns{' and the chain test' if chain_test else ''}, "
          f"{len(serial)} serial in {len(segments)} segments, {len(direct)} for a direct load in "
          f"{sum(1 for shard in shards if shard)} shards")


if __name__ == "__main__":
    main()
