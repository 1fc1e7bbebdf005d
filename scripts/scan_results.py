#!/usr/bin/env python3
"""Results of the scan pattern bench runs: every log must end with one
RESULT line. Prints the counts as figures and names the first mismatches."""
import argparse
import os
import re
import sys


def fail(message):
    print(f"scan_results: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vectors", required=True, help="folder of stil_read.py's output")
    parser.add_argument("--logs", required=True, help="folder of the runs' logs, one for each vector file")
    args = parser.parse_args()

    summary = {}
    for line in open(os.path.join(args.vectors, "summary.txt")):
        fields = line.split()
        summary.setdefault(fields[0], []).append(fields[1:])
    names = {"output": {}, "flop": {}}
    for line in open(os.path.join(args.vectors, "signals.txt")):
        fields = line.split()
        if fields[0] == "output":
            names["output"][int(fields[1])] = fields[2]
    for index, line in enumerate(line for line in open(os.path.join(args.vectors, "cells.txt")) if not line.startswith("#")):
        chain, position, cell = line.split()
        names["flop"][index] = f"{cell} (chain {chain} position {position})"

    logs = [os.path.join(args.logs, os.path.basename(fields[0])[:-4] + ".log") for fields in summary.get("vectors", [])]
    if not logs:
        fail("no vector files in the summary")
    totals = {"serial": [0, 0, 0], "parallel": [0, 0, 0]}
    chain_test = None
    shown = 0
    for log in logs:
        if not os.path.exists(log):
            fail(f"{log} missing")
        mode = "serial" if os.path.basename(log).startswith("serial_") else "parallel"
        results = []
        for line in open(log):
            if line.startswith("RESULT "):
                results.append(line.split())
            elif line.startswith("MISMATCH ") and shown < 20:
                match = re.match(r"MISMATCH pattern (-?\d+) cycle (\d+) (output|flop) (\d+) expected (\w) got (\w)", line)
                if not match:
                    fail(f"{log}: unparsed line {line.strip()}")
                pattern, cycle, kind, index, expected, actual = match.groups()
                label = "chain test" if pattern == "-1" else f"pattern {pattern}"
                print(f"mismatch: {label}, {mode} cycle {cycle}, {kind} {names[kind][int(index)]}: "
                      f"expected {expected}, got {actual}")
                shown += 1
            elif line.startswith("FAIL"):
                fail(f"{log}: {line.strip()}")
        if len(results) != 1:
            fail(f"{log} has {len(results)} RESULT lines")
        fields = results[0]
        patterns, compared, mismatches = int(fields[4]), int(fields[8]), int(fields[10])
        if os.path.basename(log) == "serial_chain_test.log":
            chain_test = (compared, mismatches)
            if patterns != 1:
                fail(f"{log}: the chain test segment holds {patterns} patterns")
            continue
        totals[mode][0] += patterns
        totals[mode][1] += compared
        totals[mode][2] += mismatches

    expected_serial = int(summary["serial"][0][0])
    expected_parallel = int(summary["parallel"][0][0])
    cycles = int(summary["tester_cycles"][0][0])
    period = float(summary["timing"][0][1])
    print(f"STIL file: {summary['patterns'][0][0]} patterns and the chain test in {cycles} tester cycles, "
          f"{cycles * period * 1e-6:.2f} ms at {period:g} ns")
    if chain_test:
        print(f"chain test: {chain_test[0]} bits compared through the pins, {chain_test[1]} mismatches")
    for mode in ("serial", "parallel"):
        patterns, compared, mismatches = totals[mode]
        print(f"{mode}: {patterns} patterns, {compared} bits compared, {mismatches} mismatches")
    print(f"FIGURE scan_patterns_serial {totals['serial'][0]}")
    print(f"FIGURE scan_patterns_parallel {totals['parallel'][0]}")
    chain_misses = chain_test[1] if chain_test else 0
    print(f"FIGURE scan_mismatches {totals['serial'][2] + totals['parallel'][2] + chain_misses}")
    if totals["serial"][0] != expected_serial or totals["parallel"][0] != expected_parallel:
        fail(f"ran {totals['serial'][0]} serial and {totals['parallel'][0]} parallel patterns, "
             f"the vectors hold {expected_serial} and {expected_parallel}")
    if int(summary["chain_test"][0][0]) and expected_serial and chain_test is None:
        fail("no chain test result")
    if totals["serial"][2] + totals["parallel"][2] + chain_misses:
        fail(f"{totals['serial'][2] + totals['parallel'][2] + chain_misses} mismatches")


if __name__ == "__main__":
    main()
