#!/usr/bin/env python3
"""Development patterns in the grader's format, to run the STIL writer, the
reader and both bench modes end to end before real patterns exist: random
loads and forces, and expected values taken from one direct-load run of the
netlist with the macros' read data unknown. A plumbing test, never a release
input."""
import argparse
import random
import sys

CHAINS = 10
HELD = ("clk", "pclk", "test_mode", "test_scan_en", "rst_n", "presetn")


def fail(message):
    sys.exit(f"scan_dev_patterns: FAIL: {message}")


def ports(netlist):
    import re
    inputs, outputs = [], []
    for direction, high, low, name in re.findall(r"^ (input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);",
                                                  open(netlist).read(), re.M):
        names = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)] if high else [name]
        (inputs if direction == "input" else outputs).extend(names)
    inputs = [name for name in inputs if name not in HELD and not name.startswith("test_scan_in[")]
    outputs = [name for name in outputs if not name.startswith("test_scan_out[")]
    return inputs, outputs


def lengths(chain_map):
    found = [0] * CHAINS
    for line in open(chain_map):
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#"):
            found[int(fields[0])] += 1
    return found


def header(out, chain_lengths, inputs, outputs, note):
    out.write(f"# {note}\n")
    out.write(f"chains {CHAINS}\n")
    for chain, length in enumerate(chain_lengths):
        out.write(f"chain {chain} {length}\n")
    out.write(f"inputs {len(inputs)}\n")
    for index, name in enumerate(inputs):
        out.write(f"input {index} {name}\n")
    out.write(f"outputs {len(outputs)}\n")
    for index, name in enumerate(outputs):
        out.write(f"output {index} {name}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["raw", "fill"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--count", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--raw", help="the raw file, for fill")
    parser.add_argument("--records", nargs="*", help="record files of the bench, for fill")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inputs, outputs = ports(args.netlist)
    chain_lengths = lengths(args.map)
    note = "Development patterns, a plumbing test of scripts/scan_patterns.sh; never a release input."

    if args.command == "raw":
        generator = random.Random(args.seed)
        with open(args.out, "w") as out:
            header(out, chain_lengths, inputs, outputs, note + " Expected values not filled in.")
            for pattern in range(args.count):
                out.write(f"pattern {pattern}\n")
                for chain, length in enumerate(chain_lengths):
                    out.write(f"load {chain} {''.join(generator.choice('01') for _ in range(length))}\n")
                out.write(f"force {''.join(generator.choice('01') for _ in inputs)}\n")
                out.write(f"expect {'X' * len(outputs)}\n")
                for chain, length in enumerate(chain_lengths):
                    out.write(f"unload {chain} {'X' * length}\n")
                out.write("end\n")
        return

    strobes, unloads = {}, {}
    for path in args.records:
        for line in open(path):
            fields = line.split()
            pattern = int(fields[1])
            value = fields[2][::-1].upper().replace("Z", "X")
            if fields[0] == "strobe":
                # The scan outputs come first in the bench's outputs
                strobes.setdefault(pattern, value[CHAINS:])
            elif fields[0] == "unload":
                unloads[pattern] = value
            else:
                fail(f"{path}: unparsed line {line.strip()}")
    with open(args.out, "w") as out:
        header(out, chain_lengths, inputs, outputs, note + " Expected values from one direct-load run.")
        pattern = None
        for line in open(args.raw):
            fields = line.split()
            if not fields or fields[0] in ("#", "chains", "chain", "inputs", "input", "outputs", "output"):
                continue
            if fields[0] == "pattern":
                pattern = int(fields[1])
                if pattern not in strobes or pattern not in unloads:
                    fail(f"pattern {pattern} not recorded")
                out.write(line)
            elif fields[0] == "expect":
                if len(strobes[pattern]) != len(outputs):
                    fail(f"pattern {pattern}: {len(strobes[pattern])} outputs recorded")
                out.write(f"expect {strobes[pattern]}\n")
            elif fields[0] == "unload":
                chain = int(fields[1])
                start = sum(chain_lengths[:chain])
                out.write(f"unload {chain} {unloads[pattern][start:start + chain_lengths[chain]]}\n")
            else:
                out.write(line)


if __name__ == "__main__":
    main()
