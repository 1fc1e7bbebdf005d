#!/usr/bin/env python3
"""Stuck-at faults of the grader's list checked on the routed netlists: a
seeded sample of the faults it counts as detected, each tied at its pin in a
copy of the netlist and run with the pattern that the list names."""
import argparse
import collections
import os
import random
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_netlist  # noqa: E402

CLASSES = ("DT", "DC", "UD-tie", "UD-unused", "UD-redundant", "AU-macro", "AU-held", "ND")


def fail(message):
    sys.exit(f"scan_faults: FAIL: {message}")


def read_faults(path, patterns):
    faults = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 5 or fields[2] not in ("0", "1") or fields[3] not in CLASSES:
            fail(f"{path}:{number}: unparsed line {line.strip()}")
        if fields[3] == "DT":
            if not fields[4].isdigit() or int(fields[4]) >= patterns:
                fail(f"{path}:{number}: DT fault names pattern {fields[4]} of {patterns}")
        elif fields[4] != "-":
            fail(f"{path}:{number}: class {fields[3]} with a pattern")
        faults.append((fields[0], fields[1], fields[2], fields[3], fields[4]))
    if not faults:
        fail(f"{path}: no faults")
    return faults


def cell_pins(top, part, instance):
    if re.match(r"u_part\d/", instance):
        module, name = part, instance.split("/", 1)[1]
    else:
        module, name = top, instance
    if name not in module.instances:
        return None
    return module.instances[name]


def run(command, log):
    """A command with its wall time and peak memory."""
    timing = log + ".time"
    with open(log, "w") as out:
        status = subprocess.call(["/usr/bin/time", "-f", "%e %M", "-o", timing] + command,
                                 stdout=out, stderr=subprocess.STDOUT)
    seconds, kilobytes = open(timing).read().split()[-2:]
    return status, float(seconds), int(kilobytes)


def simulate(job, args):
    """Compile the bench on the given netlists and run one pattern."""
    folder, top_file, part_files, vectors, defines = job
    compile_log = os.path.join(folder, "compile.log")
    image = os.path.join(folder, "sim.vvp")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", args.bench_dir, "-I", folder] + \
        [f"-D{define}" for define in defines] + \
        ["-o", image, "-s", "scan_patterns_tb",
         os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")] + part_files + \
        [top_file, os.path.join(sram, "RM_IHPSG13_1P_1024x32_c2_bm_bist.v"),
         os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
         os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), args.bench]
    status, compile_seconds, compile_memory = run(command, compile_log)
    if status != 0:
        return ("error", f"compile failed, see {compile_log}", compile_seconds, compile_memory)
    sim_log = os.path.join(folder, "sim.log")
    status, seconds, memory = run(["timeout", "900", "vvp", "-n", image, f"+vectors={vectors}"], sim_log)
    os.remove(image)
    result = [line for line in open(sim_log) if line.startswith("RESULT ")]
    if status != 0 or len(result) != 1:
        return ("error", f"simulation ended without a result, see {sim_log}", compile_seconds + seconds,
                max(compile_memory, memory))
    mismatches = int(result[0].split()[-1])
    compared = int(result[0].split()[-3])
    return ("caught" if mismatches else "missed", f"{mismatches} mismatches of {compared} compared",
            compile_seconds + seconds, max(compile_memory, memory))


def prepare(fault, index, top, part, args, method):
    instance, pin, value, _, pattern = fault
    folder = os.path.join(args.work, f"{method}_{index:04d}")
    os.makedirs(folder, exist_ok=True)
    vectors = os.path.join(args.vectors, f"pattern_{pattern}.vec")
    if method == "tie":
        top_file = os.path.join(folder, "mfi_top.v")
        part_file = os.path.join(folder, "mfi_part_fault.v")
        scan_netlist.tie(top, part, instance, pin, value, top_file, part_file)
        return (folder, top_file, [args.part, part_file], vectors, [])
    # A force on the cell's input port, which the simulator applies to the
    # whole net that the port is connected to
    with open(os.path.join(folder, "net_force.svh"), "w") as out:
        out.write(f"initial force {scan_netlist.hierarchical(instance)}.{pin} = 1'b{value};\n")
    return (folder, args.top, [args.part], vectors, ["NET_FORCE"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["count", "sample", "masked"])
    parser.add_argument("--faults", required=True)
    parser.add_argument("--patterns", type=int, required=True, help="patterns in the STIL file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--size", type=int, default=240)
    parser.add_argument("--seed", type=int, default=20)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--work", help="folder for the netlist copies and runs")
    parser.add_argument("--vectors", help="folder with one vector file for each pattern")
    parser.add_argument("--bench", default="tests/scan_patterns_tb.sv")
    parser.add_argument("--bench-dir", help="folder with the bench's generated include files")
    parser.add_argument("--method", choices=["tie", "net_force"], default="tie")
    parser.add_argument("--fault", nargs=5, help="one fault line instead of a sample")
    parser.add_argument("--list", help="write the sample's fault lines here")
    parser.add_argument("--candidates", type=int, default=120)
    args = parser.parse_args()

    faults = read_faults(args.faults, args.patterns)
    top, part = scan_netlist.load(args.top, args.part)
    unknown = [fault for fault in faults if (pins := cell_pins(top, part, fault[0])) is None or fault[1] not in pins[1]]
    if unknown:
        fail(f"{len(unknown)} faults on no pin of the netlists, the first {' '.join(unknown[0])}")
    classes = collections.Counter(fault[3] for fault in faults)
    for name in CLASSES:
        print(f"class {name} {classes[name]}")
    print(f"FIGURE fault_list_total {len(faults)}")
    if args.command == "count":
        return

    detected = [fault for fault in faults if fault[3] == "DT"]
    generator = random.Random(args.seed)
    if args.fault:
        sample = [tuple(args.fault)]
    elif args.command == "sample":
        if len(detected) < args.size:
            fail(f"only {len(detected)} DT faults for a sample of {args.size}")
        sample = generator.sample(detected, args.size)
    else:
        # Faults where a net force and a tied pin can differ: an input pin on
        # a net with other loads
        loads = collections.Counter()
        for module, prefix in ((top, ""), (part, "part:")):
            for name, (cell, pins, _) in module.instances.items():
                for pin, nets in pins.items():
                    if cell == "mfi_part" and part.ports[pin][0] != "input":
                        continue
                    if pin not in scan_netlist.OUTPUT_PINS:
                        for net in nets:
                            loads[prefix + net] += 1

        def shared(fault):
            _, pins, _ = cell_pins(top, part, fault[0])
            if fault[1] in scan_netlist.OUTPUT_PINS:
                return False
            prefix = "part:" if re.match(r"u_part\d/", fault[0]) else ""
            return loads[prefix + pins[fault[1]][0]] > 1
        pool = [fault for fault in detected if shared(fault)]
        sample = generator.sample(pool, min(args.candidates, len(pool)))
        args.method = "net_force"
    if args.list:
        with open(args.list, "w") as out:
            for fault in sample:
                out.write(" ".join(fault) + "\n")

    os.makedirs(args.work, exist_ok=True)
    jobs = [prepare(fault, index, top, part, args, args.method) for index, fault in enumerate(sample)]
    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: simulate(job, args), jobs))
    wall = time.time() - started

    caught = 0
    errors = 0
    for fault, (verdict, detail, seconds, memory) in zip(sample, results):
        line = " ".join(fault)
        if verdict == "caught":
            caught += 1
        elif verdict == "error":
            errors += 1
        print(f"{verdict} {line}: {detail} ({seconds:.1f} s, {memory // 1024} MB)")
    peak = max(result[3] for result in results) // 1024
    print(f"STEP faults_{args.method} {wall:.1f} s, {len(jobs)} runs on {args.jobs} processes, peak {peak} MB a process")
    if errors:
        fail(f"{errors} runs without a result")
    if args.command == "masked":
        missed = [fault for fault, result in zip(sample, results) if result[0] == "missed"]
        print(f"net force missed {len(missed)} of {len(sample)} candidates")
        for fault in missed:
            print("masked " + " ".join(fault))
        return
    print(f"FIGURE fault_sample_caught {caught} of {len(sample)}")
    if caught != len(sample):
        for fault, result in zip(sample, results):
            if result[0] != "caught":
                print(f"not caught: {' '.join(fault)}")
        fail(f"{len(sample) - caught} sampled faults not caught by their pattern ({args.method})")


if __name__ == "__main__":
    main()
