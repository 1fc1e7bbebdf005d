# lismore-mfi

The multi-frame coherent integrator of a long-range automotive radar
processor. For a window of 32 range cells it takes the spectra of four chirp
frames (128 bins of 16-bit I/Q each), tests 256 velocity hypotheses per cell
by rotating one bin per frame and summing the four coherently, and returns
each cell's largest magnitude and its hypothesis. It is built in IHP SG13G2 at
100 MHz as one top level, `mfi_top`, around four placements of one hardened
partition, `mfi_part`, with memory BIST over its 18 SRAM macros and scan.

![mfi_top after detailed placement (run 3)](runs/mfi_top_place.png)

The four partitions sit either side of a horizontal spine that holds the
sequencer, the table macros and the registers. Figures below come from commit
b651e23 (runs 3 in `runs/runs.rst`, and the bench at that commit).

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 10 ns | WNS +0.251 ns (mfi_part), +0.019 ns (mfi_top) after placement, ideal clocks | run 3 |
| Load of one window | at most 8,192 cycles | 8,192 | bench run `workload` |
| Integration of one window | at most 4,200 cycles | 4,115 | bench run `workload` |
| Memory BIST run, all 18 macros | at most 20,000 cycles | 15,371 on the RTL | bench run `bist` |
| Clock insertion delay, both levels | at most 5.1 ns | not measured yet (no clock tree) | |
| Clock skew, both levels | within 0.7 ns | not measured yet | |
| Hold buffers | under 10% of cell area | not measured yet | |
| Port budgets (spectra 4.0 ns, results 5.0 ns, APB 10 ns, test 16 ns at shift) | as stated | constrained; early sign-off `sdc` passes, slack not yet judged after routing | CI |
| One budget set for all four partitions | one set | 50% of the period on each side | `signoff/mfi_part.timing.toml` |
| Static IR drop | at most 3% per rail, 1.5% per level | not measured yet | |
| BIST on the assembled netlist | pass on pin and APB | RTL only so far | bench run `bist` |
| Scan chains | 2 per partition, 2 at the top, within 20% | 912 and 913 (mfi_part), 646 and 646 (mfi_top) | run 3 |
| Partition starting utilization | 54% | 56.2% at the floorplan (core 1,383 x 1,085 um) | run 3 |
| Synthesized cells (without buffers and ties) | mfi_part 36,000 and mfi_top 22,000 planned, 1.5 times allowed | 16,744 and 3,061 | run 3 |

## Status

Closed: the specification (`doc/`), the reference model and its cases, the
full RTL of both levels, the self-checking testbench (ten runs, all passing at
both levels, with coverage and mutants within their bars), the constraints of
every mode and level, and the flow of both levels through detailed placement
with scan chains and timing met at the slow corner.

Open: the clock trees, routing, GDS and hand-off views; a whole sign-off run
at either level; flat timing, insertion delay, skew, hold-buffer area, IR drop,
the BIST run on the netlist, the scan shift simulation and the four-state
reset simulation; RTL freeze. The design is not signed off. The open items
of the bench and of sign-off stand in `tb/pending` and `signoff/pending`.

## Using it

The tools are those installed on this machine kind: `signoff` (the project's
sign-off command, required), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog and Python 3. The IHP SG13G2 kit is read from `$PDK_ROOT` and
the platform files of OpenROAD-flow-scripts from `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, synthesis and global placement of `mfi_part` with the
floorplan and scan checks, and `signoff run --early` at both levels.

Other targets: `make place-mfi_top` (both levels through detailed placement),
`make check-mfi_part`, `make check-mfi_top`, and a target per stage and level
(`synth-`, `floorplan-`, `place_global-`, `place-`). Every result is rebuilt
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
