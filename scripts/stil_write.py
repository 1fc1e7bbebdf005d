#!/usr/bin/env python3
"""Scan patterns of mfi_top as STIL (IEEE 1450-1999), from the pattern list
of the grader and the scan chain map."""
import argparse
import re
import sys

CHAINS = 10
# Pins the tester holds through the whole test, and the scan pins
HELD = ("clk", "pclk", "test_mode", "test_scan_en", "rst_n", "presetn")

# Tester cycle, ns. The clocks rise 6 ns after the inputs change, which is
# inside every input budget of the shift and capture modes (2.945 to 7.081 ns
# after the port edge for spec_*, from the mean clock arrival of run 20), and
# the strobe 0.5 ns before the rise is inside every output window, the
# tightest being spec_ready's 0.919 ns before the edge.
PERIOD = 40
INPUT_TIME = 0
STROBE_TIME = 33.5
RISE_TIME = 34
FALL_TIME = 39

WRAP = 96


def fail(message):
    sys.exit(f"stil_write: FAIL: {message}")


def read_ports(netlist):
    text = open(netlist).read()
    if not re.search(r"^module mfi_top\b", text, re.M):
        fail(f"{netlist} holds no module mfi_top")
    inputs, outputs = [], []
    for direction, high, low, name in re.findall(r"^ (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
        if direction == "inout":
            fail(f"inout port {name}")
        names = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)] if high else [name]
        (inputs if direction == "input" else outputs).extend(names)
    return inputs, outputs


def read_map(path):
    chains = {}
    for line in open(path):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if len(fields) != 4:
            fail(f"{path}: unparsed line {line.strip()}")
        chain, position = int(fields[0]), int(fields[1])
        chains.setdefault(chain, [])
        if position != len(chains[chain]) + 1:
            fail(f"{path}: chain {chain} position {position} out of order")
        chains[chain].append((fields[2], fields[3]))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}")
    return chains


class Patterns:
    """build/atpg/patterns.txt, read strictly: any line out of place fails."""

    def __init__(self, path, lengths, inputs, outputs):
        self.path = path
        lines = [(number, line.split()) for number, line in enumerate(open(path), 1)]
        lines = [(number, fields) for number, fields in lines if fields and not fields[0].startswith("#")]
        self.lines = lines
        self.at = 0
        self.expect_word("chains", [str(CHAINS)])
        for chain in range(CHAINS):
            self.expect_word("chain", [str(chain), str(lengths[chain])])
        self.inputs = self.port_list("input", inputs)
        self.outputs = self.port_list("output", outputs)
        self.patterns = []
        while self.at < len(self.lines):
            number, fields = self.next()
            if fields != ["pattern", str(len(self.patterns))]:
                self.error(number, f"expected pattern {len(self.patterns)}")
            loads = self.per_chain("load", lengths, "01")
            force = self.bits("force", len(self.inputs), "01")
            expect = self.bits("expect", len(self.outputs), "01X")
            unloads = self.per_chain("unload", lengths, "01X")
            number, fields = self.next()
            if fields != ["end"]:
                self.error(number, "expected end")
            self.patterns.append((loads, force, expect, unloads))
        if not self.patterns:
            fail(f"{path}: no patterns")

    def error(self, number, message):
        fail(f"{self.path}:{number}: {message}")

    def next(self):
        if self.at >= len(self.lines):
            fail(f"{self.path}: ends early")
        self.at += 1
        return self.lines[self.at - 1]

    def expect_word(self, word, values):
        number, fields = self.next()
        if fields != [word] + values:
            self.error(number, f"expected '{' '.join([word] + values)}', read '{' '.join(fields)}'")

    def port_list(self, word, allowed):
        number, fields = self.next()
        if len(fields) != 2 or fields[0] != word + "s" or not fields[1].isdigit():
            self.error(number, f"expected '{word}s <count>'")
        names = []
        for index in range(int(fields[1])):
            number, fields = self.next()
            if len(fields) != 3 or fields[0] != word or fields[1] != str(index):
                self.error(number, f"expected '{word} {index} <port bit>'")
            names.append(fields[2])
        if sorted(names) != sorted(allowed):
            missing = sorted(set(allowed) - set(names))[:5]
            extra = sorted(set(names) - set(allowed))[:5]
            fail(f"{self.path}: {word}s differ from the netlist's ports: missing {missing}, not ports {extra}")
        return names

    def bits(self, word, length, alphabet):
        number, fields = self.next()
        if len(fields) != 2 or fields[0] != word:
            self.error(number, f"expected '{word} <bits>'")
        if len(fields[1]) != length or set(fields[1]) - set(alphabet):
            self.error(number, f"{word} needs {length} characters over {alphabet}")
        return fields[1]

    def per_chain(self, word, lengths, alphabet):
        found = {}
        for _ in range(CHAINS):
            number, fields = self.next()
            if len(fields) != 3 or fields[0] != word or not fields[1].isdigit():
                self.error(number, f"expected '{word} <chain> <bits>'")
            chain = int(fields[1])
            if chain in found or chain >= CHAINS:
                self.error(number, f"chain {chain} repeated or unknown")
            if len(fields[2]) != lengths[chain] or set(fields[2]) - set(alphabet):
                self.error(number, f"{word} of chain {chain} needs {lengths[chain]} characters over {alphabet}")
            found[chain] = fields[2]
        return found


def quoted(name):
    return '"' + name + '"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def wrapped(data, indent):
    rows = [data[at:at + WRAP] for at in range(0, len(data), WRAP)] or [""]
    return ("\n" + " " * indent).join(rows)


def scan_in_data(load, shifts):
    """First character shifts in first, so it ends up nearest scan out.
    A shorter chain takes its filler first, which falls out at scan out."""
    return "0" * (shifts - len(load)) + load[::-1]


def scan_out_data(unload, shifts):
    """First character is strobed first, the flop nearest scan out."""
    strobe = {"0": "L", "1": "H", "X": "X"}
    return "".join(strobe[bit] for bit in unload[::-1]) + "X" * (shifts - len(unload))


def write(out, patterns, chains, source):
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    shifts = max(lengths)
    pi = patterns.inputs
    po = patterns.outputs
    scan_in = [f"test_scan_in[{chain}]" for chain in range(CHAINS)]
    scan_out = [f"test_scan_out[{chain}]" for chain in range(CHAINS)]
    controls = ["test_mode", "rst_n", "presetn", "test_scan_en"]
    w = out.write

    w("STIL 1.0;\n\n")
    w("Header {\n")
    w('  Title "mfi_top stuck-at scan patterns";\n')
    w(f'  Source "{source}";\n')
    w("  Ann {* Generated by scripts/stil_write.py; do not edit. *}\n")
    w("  Ann {* Scan data: the first character shifts in or is strobed first. *}\n")
    w(f"  Ann {{* Chains shorter than {shifts} take filler first on scan in and X last on scan out. *}}\n")
    w("}\n\n")

    w("Signals {\n")
    for name in ("clk", "pclk"):
        w(f"  {quoted(name)} In;\n")
    for name in controls:
        w(f"  {quoted(name)} In;\n")
    for name in scan_in:
        w(f"  {quoted(name)} In {{ ScanIn; }}\n")
    for name in pi:
        w(f"  {quoted(name)} In;\n")
    for name in scan_out:
        w(f"  {quoted(name)} Out {{ ScanOut; }}\n")
    for name in po:
        w(f"  {quoted(name)} Out;\n")
    w("}\n\n")

    w("SignalGroups {\n")
    w(f'  "clocks" = {group(["clk", "pclk"])};\n')
    w(f'  "controls" = {group(controls)};\n')
    w(f'  "scan_in" = {group(scan_in)};\n')
    w(f'  "scan_out" = {group(scan_out)};\n')
    w(f'  "pi" = {group(pi)};\n')
    w(f'  "po" = {group(po)};\n')
    w("  \"inputs\" = '\"controls\" + \"scan_in\" + \"pi\"';\n")
    w("  \"outputs\" = '\"scan_out\" + \"po\"';\n")
    for chain in range(CHAINS):
        w(f'  "si{chain}" = {group([scan_in[chain]])} {{ ScanIn {shifts}; }}\n')
        w(f'  "so{chain}" = {group([scan_out[chain]])} {{ ScanOut {shifts}; }}\n')
    w("}\n\n")

    w("ScanStructures {\n")
    for chain in range(CHAINS):
        clocks = sorted({clock for _, clock in chains[chain]})
        w(f'  ScanChain "chain{chain}" {{\n')
        w(f"    ScanLength {lengths[chain]};\n")
        w(f"    ScanIn {quoted(scan_in[chain])};\n")
        w(f"    ScanOut {quoted(scan_out[chain])};\n")
        w(f"    ScanMasterClock {' '.join(quoted(clock) for clock in clocks)};\n")
        w("    ScanCells\n")
        for name, _ in chains[chain]:
            w(f"      {quoted(name)}\n")
        w("    ;\n  }\n")
    w("}\n\n")

    w("Timing {\n")
    for table in ("shift", "capture"):
        w(f'  WaveformTable "{table}" {{\n')
        w(f"    Period '{PERIOD}ns';\n")
        w("    Waveforms {\n")
        w(f"      \"clocks\" {{ 0 {{ '0ns' D; }} P {{ '0ns' D; '{RISE_TIME}ns' U; '{FALL_TIME}ns' D; }} }}\n")
        w(f"      \"inputs\" {{ 0 {{ '{INPUT_TIME}ns' D; }} 1 {{ '{INPUT_TIME}ns' U; }} }}\n")
        w(f"      \"outputs\" {{ X {{ '0ns' X; }} L {{ '0ns' X; '{STROBE_TIME}ns' L; }}"
          f" H {{ '0ns' X; '{STROBE_TIME}ns' H; }} }}\n")
        w("    }\n  }\n")
    w("}\n\n")

    w('PatternBurst "scan_burst" {\n  PatList { "scan"; }\n}\n\n')
    w('PatternExec {\n  PatternBurst "scan_burst";\n}\n\n')

    all_x_po = "X" * len(po)
    w("Procedures {\n")
    w('  "test_setup" {\n')
    w('    W "shift";\n')
    w(f'    V {{ "clocks" = 00; "controls" = 0000; "scan_in" = {"0" * CHAINS}; "pi" = {wrapped("0" * len(pi), 8)};\n')
    w(f'      "scan_out" = {"X" * CHAINS}; "po" = {wrapped(all_x_po, 8)}; }}\n')
    w('    V { "test_mode" = 1; }\n')
    w('    V { "rst_n" = 1; "presetn" = 1; }\n')
    w("  }\n")
    w('  "load_unload" {\n')
    w('    W "shift";\n')
    w(f'    V {{ "test_scan_en" = 1; "clocks" = 00; "scan_out" = {"X" * CHAINS}; "po" = {wrapped(all_x_po, 8)}; }}\n')
    w("    Shift {\n      V { ")
    w(" ".join(f'"si{chain}" = #;' for chain in range(CHAINS)))
    w("\n          ")
    w(" ".join(f'"so{chain}" = #;' for chain in range(CHAINS)))
    w(' "clocks" = PP; }\n    }\n')
    w("  }\n")
    w('  "capture" {\n')
    w('    W "capture";\n')
    w(f'    V {{ "test_scan_en" = 0; "scan_out" = {"X" * CHAINS};\n')
    w(f'      "pi" = {wrapped("#" * len(pi), 8)};\n')
    w(f'      "po" = {wrapped("#" * len(po), 8)};\n')
    w('      "clocks" = PP; }\n')
    w("  }\n")
    w("}\n\n")

    def load_unload(label, loads, unloads):
        w(f'  "{label}": Call "load_unload" {{\n')
        for chain in range(CHAINS):
            w(f'    "so{chain}" = {wrapped(unloads[chain], 6)};\n')
        for chain in range(CHAINS):
            w(f'    "si{chain}" = {wrapped(loads[chain], 6)};\n')
        w("  }\n")

    flush = ("0011" * (shifts // 4 + 1))[:shifts]
    chain_test_in = [flush] * CHAINS
    chain_test_out = []
    for chain in range(CHAINS):
        kept = flush[shifts - lengths[chain]:]
        chain_test_out.append(scan_out_data(kept[::-1], shifts))

    w('Pattern "scan" {\n')
    w('  W "shift";\n')
    w('  "setup": Call "test_setup";\n')
    w("  Ann {* chain test: a flush of 0011 with test_scan_en held at 1 and no capture *}\n")
    load_unload("chain_test", chain_test_in, ["X" * shifts] * CHAINS)
    previous = chain_test_out
    for index, (loads, force, expect, unloads) in enumerate(patterns.patterns):
        load_unload(f"pattern {index}", [scan_in_data(loads[chain], shifts) for chain in range(CHAINS)], previous)
        expect_data = "".join({"0": "L", "1": "H", "X": "X"}[bit] for bit in expect)
        w(f'  "capture {index}": Call "capture" {{\n')
        w(f'    "pi" = {wrapped(force, 6)};\n')
        w(f'    "po" = {wrapped(expect_data, 6)};\n')
        w("  }\n")
        previous = [scan_out_data(unloads[chain], shifts) for chain in range(CHAINS)]
    load_unload("unload", ["0" * shifts] * CHAINS, previous)
    w("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--map", required=True, help="scan chain map")
    parser.add_argument("--netlist", required=True, help="the top's final netlist, for its ports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports_in, ports_out = read_ports(args.netlist)
    for name in HELD:
        if name not in ports_in:
            fail(f"{args.netlist} has no input {name}")
    for chain in range(CHAINS):
        if f"test_scan_in[{chain}]" not in ports_in or f"test_scan_out[{chain}]" not in ports_out:
            fail(f"{args.netlist} has no scan pins of chain {chain}")
    pattern_inputs = [name for name in ports_in if name not in HELD and not name.startswith("test_scan_in[")]
    pattern_outputs = [name for name in ports_out if not name.startswith("test_scan_out[")]

    chains = read_map(args.map)
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    patterns = Patterns(args.patterns, lengths, pattern_inputs, pattern_outputs)
    with open(args.out, "w") as out:
        write(out, patterns, chains, args.patterns)
    print(f"stil_write: {len(patterns.patterns)} patterns and the chain test, "
          f"{len(patterns.inputs)} inputs, {len(patterns.outputs)} outputs, written to {args.out}")


if __name__ == "__main__":
    main()
