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


def kit_pins():
    """Every pin bit of the kit's cells and macros, from their Verilog models,
    since the netlists leave unused outputs out."""
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
    files += [os.path.join(kit, "sg13g2_sram", "verilog", f"RM_IHPSG13_1P_{size}_c2_bm_bist.v")
              for size in ("1024x32", "256x64")]
    pins = {}
    for path in files:
        for name, body in re.findall(r"^\s*module (\w+)\s*\((.*?)^\s*endmodule", open(path).read(), re.M | re.S):
            found = set()
            for high, low, names in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([\w\s,]+);", body, re.M):
                for pin in names.replace(",", " ").split():
                    if high:
                        found.update(f"{pin}[{bit}]" for bit in range(int(low), int(high) + 1))
                    else:
                        found.add(pin)
            pins[name] = found
    return pins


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


def record_body(path):
    """The lines of a single pattern's vector file between its header and done."""
    lines = open(path).read().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.startswith("pattern "))
    if lines[-1].strip() != "done":
        fail(f"{path} does not end with done")
    return lines[:start], lines[start:-1]


def masked_search(sample, top, part, args):
    """Every candidate forced on its cell's input port, which the simulator
    applies to the whole net, in one compiled bench, each with its pattern;
    the ones that no mismatch shows are then tied at the pin alone."""
    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "net_force_list.svh"), "w") as out:
        out.write("// Generated by scripts/scan_faults.py masked\n")
        for task, action in (("force_net", "force"), ("release_net", "release")):
            out.write(f"task automatic {task}(input int number);\n  case (number)\n")
            for index, (instance, pin, value, _, _) in enumerate(sample):
                target = f"{scan_netlist.hierarchical(instance)}.{pin}"
                assignment = f" = 1'b{value}" if action == "force" else ""
                out.write(f"    {index}: {action} {target}{assignment};\n")
            out.write("  endcase\nendtask\n")
    header = None
    shards = [[] for _ in range(args.jobs)]
    for index, fault in enumerate(sample):
        head, body = record_body(os.path.join(args.vectors, f"pattern_{fault[4]}.vec"))
        header = header or head
        shards[index % args.jobs] += [f"plant {index}\n"] + body
    vector_files = []
    for number, lines in enumerate(shards):
        path = os.path.join(args.work, f"plants_{number}.vec")
        with open(path, "w") as out:
            out.writelines(header + lines + ["done\n"])
        vector_files.append(path)

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    image = os.path.join(args.work, "sim.vvp")
    status, seconds, memory = run(
        ["iverilog", "-g2012", "-DFUNCTIONAL", "-DNET_FORCE_LIST", "-I", args.bench_dir, "-I", args.work,
         "-o", image, "-s", "scan_patterns_tb", os.path.join(cells, "sg13g2_stdcell.v"),
         os.path.join(cells, "sg13g2_udp.v"), args.part, args.top,
         os.path.join(sram, "RM_IHPSG13_1P_1024x32_c2_bm_bist.v"),
         os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
         os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), args.bench],
        os.path.join(args.work, "compile.log"))
    if status:
        fail(f"compilation failed, see {args.work}/compile.log")
    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        statuses = list(pool.map(lambda path: run(["vvp", "-n", image, f"+vectors={path}"], path[:-4] + ".log"),
                                 vector_files))
    print(f"STEP faults_net_force_list {time.time() - started:.1f} s, {len(vector_files)} runs on {args.jobs} "
          f"processes, peak {max(result[2] for result in statuses) // 1024} MB a process")
    outcome = {}
    for path in vector_files:
        for line in open(path[:-4] + ".log"):
            if line.startswith("PLANT "):
                fields = line.split()
                outcome[int(fields[1])] = int(fields[3])
    if len(outcome) != len(sample):
        fail(f"{len(outcome)} of {len(sample)} net forces reported")
    masked = [sample[index] for index in sorted(outcome) if outcome[index] == 0]
    print(f"net force missed {len(masked)} of {len(sample)} candidates")

    # Each fault that the net force missed, tied at its pin alone
    for index, fault in enumerate(masked[:args.confirm]):
        verdict, detail, _, _ = simulate(prepare(fault, index, top, part, args, "tie"), args)
        print(f"masked {' '.join(fault)}: net force 0 mismatches, tied pin {verdict}, {detail}")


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
    parser.add_argument("--candidates", type=int, default=3000)
    parser.add_argument("--confirm", type=int, default=6, help="masked faults to tie at the pin")
    args = parser.parse_args()

    faults = read_faults(args.faults, args.patterns)
    top, part = scan_netlist.load(args.top, args.part)
    library = kit_pins()

    def on_pin(fault):
        found = cell_pins(top, part, fault[0])
        if found is None or found[0] not in library:
            return False
        return fault[1] in library[found[0]]

    unknown = [fault for fault in faults if not on_pin(fault)]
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
        print(f"{len(pool)} DT faults on input pins of nets with other loads, {len(sample)} tried")
        masked_search(sample, top, part, args)
        return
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
    print(f"FIGURE fault_sample_caught {caught} of {len(sample)}")
    if caught != len(sample):
        for fault, result in zip(sample, results):
            if result[0] != "caught":
                print(f"not caught: {' '.join(fault)}")
        fail(f"{len(sample) - caught} sampled faults not caught by their pattern ({args.method})")


if __name__ == "__main__":
    main()
