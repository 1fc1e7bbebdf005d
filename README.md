# lismore-mfi

The multi-frame coherent integrator of a long-range automotive radar
processor. For a window of 32 range cells it takes the spectra of four chirp
frames (128 bins of 16-bit I/Q each), tests 256 velocity hypotheses per cell
by rotating one bin per frame and summing the four coherently, and returns
each cell's largest magnitude and its hypothesis. It is built in IHP SG13G2 at
100 MHz as one top level, `mfi_top`, around four placements of one hardened
partition, `mfi_part`, with memory BIST over its 18 SRAM macros and scan.

![mfi_top after routing (run 4)](runs/mfi_top_final.png)

The four partitions sit either side of a horizontal spine that holds the
sequencer, the table macros and the registers. Figures below come from commit
457a0de (run 4 in `runs/runs.rst`, the whole sign-off run of `mfi_part` and
the bench at that commit). The design is not signed off.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, every mode and corner | 10 ns | mfi_part: setup +0.417 ns, hold +0.052 ns (sign-off, extracted). mfi_top: setup +0.421 ns after routing; shift hold misses by 0.888 ns | run 4 |
| Load of one window | at most 8,192 cycles | 8,192 | bench run `workload` |
| Integration of one window | at most 4,200 cycles | 4,115 | bench run `workload` |
| Memory BIST run, all 18 macros | at most 20,000 cycles | 15,371 on the RTL and on the assembled routed netlist | bench run `bist`, `scripts/bist_netlist.sh` |
| Clock insertion delay, both levels | at most 5.1 ns | about 2.2 ns (sum of the levels' reports, not flat) | run 4 |
| Clock skew, both levels | within 0.7 ns | about 0.33 ns (sum of the levels' reports, not flat) | run 4 |
| Hold buffers | under 10% of cell area | 1.2% (mfi_part), 1.7% (mfi_top) | run 4 |
| Port budgets (spectra 4.0 ns, results 5.0 ns, APB 10 ns, test 16 ns at shift) | as stated | held by sign-off `sdc` and `clocks` at mfi_part; at the top by the first run | run 4 |
| One budget set for all four partitions | one set | 50% of the period on each side | `signoff/mfi_part.timing.toml` |
| Static IR drop | 1.5% per level, 3% per rail | 0.043% in mfi_part (functional workload); BIST activity not analysed | run 4 |
| BIST on the assembled netlist | pass on pin and APB, fail on a faulty macro | pass in 15,371 cycles, and the faulty bank is reported | `scripts/bist_netlist.sh` on the run 4 databases |
| Scan chains | 2 per partition, 2 at the top, within 20% | 912 and 913 (mfi_part), 646 and 646 (mfi_top), all ten shifted on the final netlists | `scripts/scan_shift.sh`, run 4 |
| No control output unknown after reset | none | none | `scripts/reset_xprop.sh` |
| DRC and LVS | clean | mfi_part clean; mfi_top lvs clean, drc not run to the end | run 4 |
| Partition starting utilization | 54% | 56.2% at the floorplan, 61.0% routed | runs 3 and 4 |
| Synthesized cells (without buffers and ties) | mfi_part 36,000 and mfi_top 22,000 planned, 1.5 times allowed | 17,752 and 3,061 | run 4 |

## Status

Closed: the specification (`doc/`), the reference model and its cases, the
full RTL of both levels, the self-checking testbench (ten runs, all passing at
both levels and on the partition's netlists), the constraints of every mode
and level, and the flow of both levels to routed GDS. The partition's whole
sign-off run passes every check but two listed rows.

Open, each with its figure in `signoff/pending`: the mutant bars of both
levels (25 of 30 caught against 26, survivors explained in
`runs/mutant_survivors.rst`), the partition's recorded figures, the top's
electrical misses, its shift hold, its drc and a whole top run, flat timing
over both levels, IR drop with BIST activity, the broadcast-latency script,
and RTL freeze.

## Using it

The tools are those installed on this machine kind: `signoff` (the project's
sign-off command, required), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout and Python 3. The IHP SG13G2 kit is read from `$PDK_ROOT` and
the platform files of OpenROAD-flow-scripts from `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the four-state reset check, synthesis and global placement
of `mfi_part` with the floorplan and scan checks, and `signoff run --early`
at both levels.

Other targets: `make signoff` (both levels to GDS, the whole sign-off
command at each level and the project's own checks), `make views` (GDS, LEF,
Liberty, netlist, SPEF and SDC into `build/views/`), `make own-checks`, and a
target per stage and level (`synth-`, `floorplan-`, `place_global-`,
`place-`, `cts-`, `groute-`, `route-`, `finish-`, `gds-`). Every result is rebuilt
from committed files into `build/`, and a stage reruns when the content of
its inputs changes.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/`, `tests/cases/` | bit-exact model and the cases it generates |
| `tb/` | top-level testbench |
| `flow/` | Yosys and OpenROAD scripts, constraints by mode (`flow/sdc/`) |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks |
| `runs/` | table of runs, run records and layout pictures |
