# lismore-mfi

The multi-frame coherent integrator of a long-range automotive radar
processor. For a window of 32 range cells it takes the spectra of four chirp
frames (128 bins of 16-bit I/Q each), tests 256 velocity hypotheses per cell
by rotating one bin per frame and summing the four coherently, and returns
each cell's largest magnitude and its hypothesis. It is built in IHP SG13G2 at
100 MHz as one top level, `mfi_top`, around four placements of one hardened
partition, `mfi_part`, with memory BIST over its 18 SRAM macros and scan.

![mfi_top, final GDS of run 9](runs/mfi_top_final.png)

The four partitions sit either side of a horizontal spine that holds the
sequencer, the table macros and the registers. The picture is drawn from the
top's final GDS with the partitions merged in: partitions outlined in
purple, table macros orange, frame banks blue. Figures below come from run 9
(flow of commit fda09c2, records in `runs/closure9.rst`), the whole
sign-off runs of both levels on it, and the project's own checks on the
same databases. The partition is signed off (SIGNOFF PASS); the top is not, and its miss is listed under Status.

## Targets and results

| Target | Specification | Measured (run 9) | Source |
|---|---|---|---|
| Core clock, every mode and corner | 10 ns | mfi_part: setup +0.502 ns, hold +0.071 ns (sign-off). mfi_top: setup misses by 0.541 ns on one hub path (sign-off), hold +0.058 ns on the flow's extraction. Flat over both levels on the flow's extraction: setup -0.344 ns on the same path, hold +0.041 ns | sign-off `slack`, `scripts/flat_timing.sh` |
| Load of one window | at most 8,192 cycles | 8,192 | bench run `workload` |
| Integration of one window | at most 4,200 cycles | 4,115 | bench run `workload` |
| Memory BIST run, all 18 macros | at most 20,000 cycles | 15,371 on the RTL and on the assembled routed netlist, which also reports a faulty bank in `BIST_FAIL` | bench run `bist`, `scripts/bist_netlist.sh` |
| Clock insertion delay, both levels | at most 5.1 ns | 2.265 ns (slow corner, flat, flow's extraction) | `scripts/flat_timing.sh` |
| Clock skew, both levels | within 0.7 ns | flops 0.298 ns, flops and SRAMs 0.395 ns (slow, flat) | `scripts/flat_timing.sh` |
| Macro clock lead | at most 0.3 ns (planned 0 to 0.3 ns) | 0.122 to 0.250 ns at the slow corner, 0.037 to 0.123 ns at the fast corner (flat) | `scripts/flat_timing.sh` |
| Hold buffers | under 10% of cell area | 1.17% (mfi_part), 2.67% (mfi_top) | `scripts/flat_timing.sh` |
| Port budgets (spectra 4.0 ns, results 5.0 ns, APB 10 ns, test 16 ns at shift) | as stated | held at both levels; flat, `spec_first` has +1.834 ns through 4 gates, `res_ready` +0.629 ns through 5 | sign-off `sdc`, `clocks`; port path list of `scripts/flat_timing.sh` |
| One budget set for all four partitions | one set | 50% of the period on each side | `signoff/mfi_part.timing.toml` |
| Static IR drop | 3% per rail over both levels | worst sum 0.077% (VSS, BIST activity), 0.063% with the functional workload. Each level is fed at its own supply pins (33 per rail on TopMetal2 at the top, 18 and 19 on TopMetal1 in a partition). Currents: 141.5 mA for the whole block with BIST activity, 73.9 mA with the functional workload; one partition 31.4 and 17.0 mA | `scripts/ir_drop.sh`, sign-off `ir` |
| Broadcast from the table's clock edge to every bank's address pins | at most 4 cycles, equal in all four | 4 register stages in all four partitions | `scripts/broadcast_latency.sh` |
| Scan chains | 2 per partition, 2 at the top, within 20% | 912 and 913 (mfi_part), 646 and 647 (mfi_top); all ten shifted together on the final netlists | `scripts/scan_shift.sh`, `runs/scan_chain_map.txt` |
| No test logic between a macro's read data and its capture register | none | none: all 18 macros' A_DOUT bits reach their capture flops through buffers only | `scripts/dout_trace.sh` |
| No control output unknown after reset | none | none | `scripts/reset_xprop.sh` |
| Channels between partitions | at most 60 um | 59.52 um | `scripts/check_floorplan.tcl` |
| DRC and LVS | clean | clean at both levels (the top checks the partitions as black boxes, passed in their own run) | sign-off `drc`, `lvs` |
| Die area | the outlines fixed at RTL freeze | 1,624,443 um2 (mfi_part), 7,569,268 um2 (mfi_top) | sign-off `size` |
| Synthesized cells (without buffers and ties) | estimates 18,000 (mfi_part) and 11,000 (mfi_top), ceilings 36,000 and 22,000 | 17,754 and 3,081 | sign-off `size` |
| Mutant bars | 26 of 30 general, 14 of 20 control | mfi_part 26 of 30 and 19 of 20; mfi_top 27 of 30 and 20 of 20 | sign-off `mutants` |

## Status

RTL freeze was declared at commit cf34ea0, which also fixed the partition's
outline: 1,435.68 x 1,131.48 um (core 1,415.52 x 1,111.32 um, 54.1% at the
floorplan), and the top's, 2,984.28 x 2,536.38 um. Both are die-area goals
in the locked limits. After freeze the distributor was changed twice, in
commits 211385c and 019c50c, to take the window's last beat and the next
count from registered state, because flat timing over both levels missed
on `spec_first` (`runs/closure9.rst`). No other RTL has changed since
commit ed07fae.

The planned sizes were the estimates of 18,000 cells for a partition and
11,000 for the top. The locked figures of 36,000 and 22,000 are ceilings of
twice those. The partition synthesizes to 17,754 cells and the top to
3,081, without buffers and ties. The top holds every unit of the plan,
and its estimate had no unit behind the difference, so the top's estimate
is corrected to the measured count: about 3,100 cells at synthesis and
8,139 cells as routed, with its buffers, tree and fill.

Closed: the specification (`doc/`), the reference model and its cases, the
full RTL of both levels, the self-checking testbench (eleven runs, with
bench models of the SRAM macros that hold the datasheet's access rules and
plant faults for BIST), the constraints of every mode and level, the flow
of both levels to routed GDS, and the partition: its whole sign-off run
ends SIGNOFF PASS in run 9. The project's own checks are written, each with
a planted fault in `signoff/mfi_top.toml`: flat timing and the clock
budget over both levels with a list of every port's worst path, hold
buffers, IR drop with BIST activity, the broadcast latency, channels, scan
shift, BIST on the netlist, the four-state reset, the macro read-data
trace and the kit's stricter antenna deck on the merged top.

Open, each in `signoff/pending` or below:

* Setup at the top misses by 0.541 ns at the slow corner (sign-off), on
  the hub path from the BIST start synchronizer into the table's write
  data, through a hold buffer that repair put on the same pin
  (`runs/closure9.rst`). Flat timing fails on the same path, so its three
  planted faults can't be shown yet, and the top is not signed off.
* The top's levels check waits for the top's own run to pass the rest.
* The planted fault of the strict antenna check ran on a stale file in
  run 9 and is corrected, but not yet run in its new form.
* Flat timing has been run on the flow's extraction of run 9, not yet on
  the sign-off's parasitics.

The kit's stricter antenna deck on the top with the partitions merged has
no net at or over 200 in run 9 (run 8: 254.5), since every SRAM address
input has a diode. The top's whole sign-off run ends SIGNOFF FAIL on
slack, on a stale pending row for levels (removed since; levels itself
passes against the partition's run) and on the faults above.
`runs/run9_checks.txt` holds the own checks' last lines.

The design is not signed off.

Known weak points:

* The flow's global route stage reads the congestion report that global
  route writes only when it finds congestion, so a report left in the build
  folder by a failed run stops the next one. A clean build is not affected.
* Repeated code that the `duplicates` tool lists and that is not factored
  out yet: the odb buffer-insertion lines of several flow procedures, and
  the candidate loops of the SRAM clock branch and attach procedures
  (factoring them changes every stage's inputs and reruns both levels),
  the two bench SRAM models, the setup lines of
  `scripts/dout_trace.sh` and `scripts/broadcast_latency.sh`, and the
  kit's layer-properties parsing in `scripts/layout_picture.py`,
  `scripts/antenna_report.py` and the antenna fault.
* The table macros' clock lead is chosen on placement estimates, and global
  route read it about 0.2 ns larger in run 9, so a macro can get a delay
  buffer after global route.
* `res_ready` still crosses the east half of the spine into the result
  merge, through five gates and a fanout tree to 140 entry registers,
  because moving the merge beside the east pins overflowed global route.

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
Liberty of both levels, netlist, SPEF, SDC and the scan chain map into
`build/views/`), `make own-checks` (the scripts in `scripts/`, listed in
`doc/verification.rst`), `make scan-map`, and a target per stage and level (`synth-`, `floorplan-`, `place_global-`,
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
