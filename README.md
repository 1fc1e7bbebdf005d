# lismore-mfi

The multi-frame coherent integrator of a long-range automotive radar
processor. For a window of 32 range cells it takes the spectra of four chirp
frames (128 bins of 16-bit I/Q each), tests 256 velocity hypotheses per cell
by rotating one bin per frame and summing the four coherently, and returns
each cell's largest magnitude and its hypothesis. It is built in IHP SG13G2 at
100 MHz as one top level, `mfi_top`, around four placements of one hardened
partition, `mfi_part`, with memory BIST over its 18 SRAM macros and scan.

![mfi_top, final GDS of run 23](runs/mfi_top_final.png)

The four partitions sit either side of a horizontal spine that holds the
sequencer, the table macros and the registers. The picture is drawn from the
top's final GDS with the partitions merged in: partitions outlined in
purple, table macros orange, frame banks blue.

## Release 1.2

Release 1.2 is commit ef3d43d, whose flow inputs are those of commit 8e9df6a.
Run 23, `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
8e9df6a with an empty build folder and HOME, ended with exit status 0:
SIGNOFF PASS at both levels with the capture mode bound, and every own
check passed, the stuck-at pipeline and the pattern simulation among them.
The release sign-off runs (`signoff run --release`) passed at both levels
(`runs/release.rst`, section "Run 23"). Commit ef3d43d adds run 23's scan chain
map and recorded figures, which no flow stage reads, and its clean checkout
wrote the hand-off views. `signoff/pending` is empty. Release 1.1 is commit
9b9b3da (run 20) and release 1.0 commit 5609ade (run 12). The repository
holds no tags, so releases are named by their commits.

Run 21 (commit 4fee5de, release candidate cc9c1d8) was the first release
run of 1.2 and missed the skew goal at the slow corner. Run 23 takes copy O
of the clock trees and the mends of a core reset in mid-access, and meets
every goal.

Release 1.2 adds what a chip's test engineer needs from the ten scan chains,
takes back part of the clock margin that 1.1 spent, and mends two faults of
a core reset in mid-access:

* A capture mode at both levels (`test_mode` held at 1, `test_scan_en`
  timed as the tester drives it, `clk` and `pclk` at 40 ns in phase), in the
  sign-off, the flat timing, the views and their check (`runs/scan_test.rst`).
* Stuck-at patterns generated on the routed block with the crate `quaigh`
  0.0.6 (installed by `make tools`), graded on the whole block by the
  project's own three-valued fault simulator (`tools/atpg`), written as STIL
  with the chain test first, and simulated on the routed netlists with the
  kit's cell models (specification, section "Stuck-at test";
  `runs/atpg_run20.rst`, `runs/scan_patterns.rst`).
* A twelfth bench run, `test_mode`, and a netlist shift check that holds
  every clock gate's functional enable low (`runs/mutant_survivors.rst`).
* The top's delay chains built from delay cells, measured from the output
  that drives them and changed by the chain cells' table at global route,
  and the partition's ECO moving a bank's clock branch when its fast-corner
  lead is small (`runs/clock_margins.rst`, copies K and O).
* A core reset that falls while APB works with the core keeps a response
  that the core has given, and a table write reaches its macro whole or
  not at all. The held response takes no reset, every register that drives
  a table macro pin changes only on a `clk` edge, and a table write takes
  one `clk` cycle more inside the core (design review, rows R13 and R14;
  `runs/reset_mid_access.rst`). The bench gained the tests `reset_access`
  and `reset_table_write` and a setup and hold check on the table macro's
  pins.
* The interface gives the bounds of an APB access to the core (5 to 10
  `pclk` cycles, 8 to 16 in test mode), when the APB slave answers after
  `presetn`, which accesses just after `rst_n` may be refused, and the
  edges on which the BIST and spectra flags follow.

| Goal of release 1.2 | Goal | Run 23 | |
|---|---|---|---|
| Stuck-at test coverage, whole block | at least 95% | 95.81% (fault coverage 91.71%), 1,125 patterns | met |
| Patterns simulated on the routed netlists | no mismatch, every sampled fault caught | 4 serial and 1,121 direct-load patterns after the chain test, 0 mismatches; 240 of 240 sampled faults caught | met |
| Flat flop skew at every corner | at most 0.60 ns | 0.451 / 0.311 / 0.278 ns (slow / typical / fast) | met |
| Macro clock lead at the slow and fast corners | at least 0.03 ns | 0.091 to 0.202 ns and 0.048 to 0.159 ns | met |
| Power of release 1.1 | 15.0 / 65.0 / 5.0 mW | 9.32 / 41.62 / 4.35 mW (partition / block / top's own) | met |

The partition's layout is that of run 21 (the same flow inputs and the same
sign-off slack), and its workload power fell from 9.55 to 9.32 mW with the
top's RTL: the workload run lasts 554 us against 534 us, because the table
load over APB takes longer with the extra cycle of each table write, and the
partitions idle through it. The same partition with the top's RTL before the change
gives 9.5524 mW (`signoff run signoff/mfi_part.toml --only power` from a
checkout of commit 70ed50b on run 22's build).

| Level | Release sign-off of run 23 | Power, workload (sign-off `power`) | Setup / hold (sign-off) |
|---|---|---|---|
| `mfi_part` | SIGNOFF PASS, 31 passed | 9.32 mW (1.1: 9.53 mW), goal 15.0 mW met | +0.496 / +0.090 ns |
| `mfi_top` | SIGNOFF PASS, 32 passed, all 11 planted faults shown | 41.62 mW (1.1: 42.61 mW), goal 65.0 mW met | +0.467 / +0.083 ns |

## Release 1.1

Release 1.1 is commit 9b9b3da. Run 20, `make signoff SIGNOFF_FLAGS=--record`
on a clean checkout of it with an empty build folder and HOME and nothing
else running, ended with exit status 0 after 94 minutes: SIGNOFF PASS at
both levels, every own check passed, and the release sign-off runs
(`signoff run --release`) passed at both levels too (`runs/release.rst`).
`signoff/pending` is empty. Later commits change records, documents and
the order of steps in `make views` only; they leave every flow stage's
inputs as they were. Release 1.0 is commit 5609ade (run 12). The
repository holds no tags, so releases are named by their commits.

Release 1.1 recovers power at both levels and keeps every target of 1.0.
The RTL gained clock gates on the register groups that hold their value
for long stretches (specification, section "Clock gating";
`runs/clock_gating.rst`), the partition's tree is built of buffers sized
for their loads, and the top's tree stage resizes the tree builder's
buffers and trims its delay chains to the partitions' measured latency
(`runs/closure14.rst`). Cycle counts and results are those of 1.0.

| Level | Release sign-off of run 20 | Power, workload (sign-off `power`) | Setup / hold (sign-off) |
|---|---|---|---|
| `mfi_part` | SIGNOFF PASS, 31 passed | 9.53 mW (1.0: 20.36 mW), goal 15.0 mW met | +0.524 / +0.090 ns |
| `mfi_top` | SIGNOFF PASS, 32 passed, all 11 planted faults shown | 42.61 mW (1.0: 88.67 mW), goal 65.0 mW met | +0.242 / +0.095 ns |

The top's own cells and table macros draw 4.48 mW under the workload
(1.0: 7.24 mW), under the target of 5.0 mW (`runs/power_breakdown_1.1.rst`,
`make power-breakdown` on run 20). Power at the typical corner over the
workload run, by class and by unit, from `runs/power_compare_1.1.rst`
(written by `make power-compare` from the breakdowns of run 13, a rebuild
of 1.0, and of run 20):

| `mfi_part`, by class | 1.0 mW | 1.1 mW | | `mfi_part`, by unit | 1.0 mW | 1.1 mW |
|---|---|---|---|---|---|---|
| clock tree buffers | 6.536 | 2.872 | | lanes | 10.345 | 4.344 |
| clock gates | 0.017 | 0.036 | | capture registers | 0.564 | 0.169 |
| flop clock pins | 4.563 | 1.390 | | banks' interface | 1.022 | 0.805 |
| flop data | 2.157 | 1.128 | | peak tracking | 0.291 | 0.139 |
| other cells | 6.199 | 3.341 | | schedule | 0.570 | 0.296 |
| macros | 0.880 | 0.758 | | collar, reset sync | 0.149 | 0.147 |
| leakage | 0.006 | 0.006 | | bank macros | 0.881 | 0.759 |
| | | | | clock tree | 6.536 | 2.873 |
| total | 20.358 | 9.533 | | total | 20.358 | 9.533 |

| `mfi_top`, by class | 1.0 mW | 1.1 mW | | `mfi_top`, by unit | 1.0 mW | 1.1 mW |
|---|---|---|---|---|---|---|
| clock tree buffers | 3.844 | 2.138 | | distributor | 1.196 | 1.082 |
| clock gates | 0.010 | 0.020 | | table and table macros | 0.467 | 0.317 |
| flop clock pins | 2.304 | 1.282 | | sequencer | 0.410 | 0.407 |
| flop data | 0.233 | 0.242 | | merge | 0.663 | 0.117 |
| other cells | 0.774 | 0.721 | | registers (APB) | 0.375 | 0.374 |
| macros | 0.073 | 0.073 | | MBIST, reset | 0.284 | 0.041 |
| leakage | 0.003 | 0.003 | | clock tree | 3.845 | 2.138 |
| top's own | 7.241 | 4.477 | | top's own | 7.241 | 4.477 |
| four partitions | 81.431 | 38.130 | | four partitions | 81.431 | 38.130 |
| whole block | 88.671 | 42.607 | | whole block | 88.671 | 42.607 |

## Targets and results

| Target | Specification | Measured (run 23, release 1.2) | Source |
|---|---|---|---|
| Core clock, every mode and corner | 10 ns | mfi_part: setup +0.496 ns, hold +0.090 ns (sign-off). mfi_top: setup +0.467 ns, hold +0.083 ns (sign-off). Flat over both levels on the sign-off's parasitics: setup +0.136 ns, hold +0.050 ns | sign-off `slack`, `scripts/flat_timing.sh` |
| Power under the functional workload (release 1.1) | at most 15.0 mW a partition, 65.0 mW the whole block, 5.0 mW the top's own cells and table macros | 9.32 mW, 41.62 mW, 4.35 mW (block less four partitions) | sign-off `power` and `goals`, `scripts/power_breakdown.py` |
| Load of one window | at most 8,192 cycles | 8,192 | bench run `workload` |
| Integration of one window | at most 4,200 cycles | 4,115 | bench run `workload` |
| Memory BIST run, all 18 macros | at most 20,000 cycles | 15,371 on the RTL and on the assembled routed netlist from the pin, 15,361 over APB; a faulty bank is reported in `BIST_FAIL` both ways | bench run `bist`, `scripts/bist_netlist.sh` |
| Clock insertion delay, both levels | at most 5.1 ns | 3.183 ns (slow corner, flat, sign-off's parasitics); `pclk` 0.759 ns with 0.055 ns of skew | `scripts/flat_timing.sh` |
| Clock skew, both levels | within 0.7 ns (goal of release 1.2: 0.60 ns at every corner) | flops 0.451 ns at the slow corner, 0.311 ns typical, 0.278 ns fast (flat); the 1.2 goal is met | `scripts/flat_timing.sh` |
| Macro clock lead | at most 0.3 ns (planned 0 to 0.3 ns; goal of release 1.2: at least 0.03 ns at the slow and fast corners) | 0.091 to 0.202 ns at the slow corner, 0.048 to 0.159 ns at the fast corner (flat) | `scripts/flat_timing.sh` |
| Hold buffers | under 10% of cell area | 2.03% (mfi_part), 3.64% (mfi_top) | `scripts/flat_timing.sh` |
| Port budgets (spectra 4.0 ns, results 5.0 ns, APB 10 ns, test 16 ns at shift and capture) | as stated | held at both levels in every mode, capture included; flat, `spec_first` has +0.894 ns through 6 gates, `res_ready` +0.381 ns through 3 | sign-off `sdc`, `clocks`; port path list of `scripts/flat_timing.sh` |
| One budget set for all four partitions | one set | 50% of the period on each side | `signoff/mfi_part.timing.toml` |
| Static IR drop | 3% per rail over both levels | worst sum 0.088% (VDD, BIST activity), 0.070% with the functional workload (VDD). Each level is fed at its own supply pins (33 per rail on TopMetal2 at the top, 18 and 19 on TopMetal1 in a partition). Currents: 105.5 mA for the whole block with BIST activity, 34.7 mA with the functional workload; one partition 23.0 and 7.8 mA | `scripts/ir_drop.sh`, sign-off `ir` |
| Broadcast from the table's clock edge to every bank's address pins | at most 4 cycles, equal in all four | 4 register stages in all four partitions | `scripts/broadcast_latency.sh` |
| Scan chains | 2 per partition, 2 at the top, within 20% | 918 and 918 (mfi_part), 652 and 653 (mfi_top); all ten shifted together on the final netlists | `scripts/scan_shift.sh`, `runs/scan_chain_map.txt` |
| No test logic between a macro's read data and its capture register | none | none: all 18 macros' A_DOUT bits reach their capture flops through buffers only | `scripts/dout_trace.sh` |
| No control output unknown after reset | none | none | `scripts/reset_xprop.sh` |
| Channels between partitions | at most 60 um | 59.52 um | `scripts/check_floorplan.tcl` |
| DRC and LVS | clean | clean at both levels (the top checks the partitions as black boxes, passed in their own run) | sign-off `drc`, `lvs` |
| Die area | the outlines fixed at RTL freeze | 1,624,443 um2 (mfi_part), 7,569,268 um2 (mfi_top) | sign-off `size` |
| Synthesized cells (without buffers and ties) | estimates 18,000 (mfi_part) and 11,000 (mfi_top), ceilings 36,000 and 22,000 | 17,476 and 3,189 (the sign-off's `synth_cells` figure: 17,474 and 3,185) | sign-off `size` |
| Capture mode | timed at both levels, `test_scan_en` against its 16 ns budget | sign-off `slack` passes in capture at both levels; flat capture setup +3.316 ns, hold +0.050 ns | sign-off `slack`, `scripts/flat_timing.sh` |
| Stuck-at test coverage, whole block (release 1.2) | at least 95% | 95.81% test coverage, 91.71% fault coverage, 1,125 patterns, 41.47 ms at 25 MHz; partitions 96.82% each, the top's own logic 83.66% | `scripts/atpg.sh` (`make check-atpg`) |
| Patterns on the routed netlists | no mismatch | chain test and 1,125 patterns, 0 mismatches; 240 of 240 sampled detected faults caught with their pin tied | `scripts/scan_patterns.sh` (`make check-scan-patterns`) |
| Mutant bars | 26 of 30 general, 14 of 20 control | release runs: mfi_part 28 of 30 and 20 of 20; mfi_top 26 of 30 and 20 of 20 | sign-off `mutants` |

## Status

RTL freeze was declared at commit cf34ea0, which also fixed the partition's
outline: 1,435.68 x 1,131.48 um (core 1,415.52 x 1,111.32 um, 54.1% at the
floorplan), and the top's, 2,984.28 x 2,536.38 um. Both are die-area goals
in the locked limits. After freeze the distributor was changed twice, in
commits 211385c and 019c50c, to take the window's last beat and the next
count from registered state, because flat timing over both levels missed
on `spec_first` (`runs/closure9.rst`). No other RTL changed up to release
1.0. After it, both levels gained clock gates on the groups that hold their
value for long stretches, for the power targets of release 1.1, because
the breakdown of 1.0 put two thirds of the power into the clock (commits
479e5b4 to b0f2c61, and 1c77166, which gates whole lanes instead of single
stages). Results and cycle counts are unchanged (*Clock gating for release
1.1*). For release 1.2, commit 7ee2266 changed the top's APB slave and
table so that a core reset in mid-access keeps a given response and
writes a table macro whole or not at all; table writes take one `clk`
cycle more inside the core, and the other cycle counts are unchanged
(`runs/reset_mid_access.rst`).

The planned sizes were the estimates of 18,000 cells for a partition and
11,000 for the top. The locked figures of 36,000 and 22,000 are ceilings of
twice those. The partition synthesizes to 17,476 cells and the top to
3,150, without buffers and ties (synthesis log of run 20). The top holds
every unit of the plan, and its estimate had no unit behind the
difference, so the top's estimate is corrected to the measured count:
about 3,150 cells at synthesis and 8,352 standard cells as routed in
run 20, with its buffers, clock tree and diodes, fill cells aside.

Closed: the specification (`doc/`), the reference model and its cases, the
full RTL of both levels, the self-checking testbench (twelve runs, with
bench models of the SRAM macros that hold the datasheet's access rules and
plant faults for BIST), the constraints of every mode and level, capture
included, the flow of both levels to routed GDS with an ECO stage on the
routed database, the scan test (stuck-at patterns, their coverage and
their simulation), and the mends of a core reset in mid-access with their
bench tests. Run 23, the release run of 1.2 from a clean checkout, is
signed off at both levels: the whole sign-off runs end SIGNOFF PASS for
`mfi_part` (30 checks) and `mfi_top` (31 checks, all eleven planted faults
shown), the release runs SIGNOFF PASS with 31 and 32 checks, and
`signoff/pending` is empty. The project's own checks all pass on run 23
(`runs/run23_checks.txt`): flat timing and the clock budgets of `clk` and
`pclk` over both levels on the sign-off's parasitics in every mode, with
every port's worst path (worst paths in `runs/flat_timing_excerpt.txt`),
hold buffers, IR drop with BIST activity, the broadcast latency, channels,
scan shift with every clock gate's functional enable held low, BIST on the
netlist from the pin and over APB, the four-state reset, the macro
read-data trace, the kit's stricter antenna deck on the merged top, the
stuck-at pipeline and the STIL pattern simulation. The hand-off views of
run 23 build with `make views RUN=23` on a clean checkout of the release
commit, their manifest passes, and `make check-views` reads them in an
empty folder and times every mode of both levels at every corner
(`runs/views_manifest.rst`, `runs/release.rst`).

Run 9's top missed setup by 0.541 ns on one hub path. The flow had read it
as -0.344 ns, because it read the nominal SPEF at every corner where the
sign-off scales capacitance by 1.12 at the slow corner. The flow now scales
its extraction the same way, and the new ECO stage repairs setup and hold
on it after detailed routing: five cells were resized on that path and 18
nets routed again (`runs/closure10.rst`).

Open:

* The bank macros' enables and BIST command still come from registers
  that the partition's reset clears at once, so a core reset near a `clk`
  edge can move their pins inside the macros' setup and hold window. A
  bank word damaged so is never read, because the next window writes every
  bank word before its integration reads one. That rests on the design's
  order of load and integration, and no run damages a bank word to show it.
  The bench checks setup and hold on the table macros' pins only.
* The table's write enable is one register that takes the core reset on a
  `clk` edge, so a fall inside its own setup window can leave it
  metastable at the next edge, as a synchronizer's first stage can be
  (design review, row R14).
* The partition's sign-off runs the bench without the tests `reset_access`
  and `reset_table_write`, which exercise the top's table and APB crossing
  (`designs/mfi_part.json` keeps the earlier list of runs).
* Partition mutant 8 (the reset synchronizer's `test_mode` stuck at 0)
  still survives the main bench, which cannot see it at the ports (the
  first load word reaches a partition on the edge on which its delayed
  reset ends). Its netlist counterpart breaks all eight partition chains in
  the shift check (`make check-scan-shift-fault SCAN_PLANT=scan_reset_bypass`,
  `runs/mutant_survivors.rst`).
* The patterns cover stuck-at faults only: no transition or path-delay
  patterns, no IDDQ, and the macros are left to the BIST. The top's own
  logic reaches 83.79% test coverage, because most of its faults behind the
  table macros and on the reset tree are untestable with the macros as black
  boxes and the resets held (specification, section "Stuck-at test").
* The STIL file has been read only by the project's own reader and by no
  tester's software.
* No dynamic IR drop, electromigration or chip-grid drop analysis; power
  and IR drop rest on the typical corner.
* The kit's extra DRC rules (left out by the sign-off command for a design
  of over 10,000 cells) and the density rules were not run.
* The SDC files of the 1.0 views are copies of the flow's mode files,
  which read the shared file by its path in the project and the mean clock
  arrival from a procedure of the sign-off command, so a chip flow stops at
  their first command. The views of 1.1 (run 20) carry one standalone SDC
  for each mode and corner, with the arrivals as numbers, and
  `make check-views` read them in an empty folder with the kit alone. No
  chip flow other than OpenSTA, OpenROAD and KLayout has read them
  (integration notes, section "Hand-off views").

Known weak points:

* The clock budgets are met over both levels with some 0.25 ns to spare at
  the slow corner (run 23, flat, sign-off's parasitics): flop skew 0.451 ns
  against 0.7 ns, and against the 0.60 ns goal of release 1.2. No cheap cell tracks the partition's `buf_16` tree over
  the corners, so the top's flops sit after the partitions' at the slow
  corner and before them at the fast one (`runs/clock_margins.rst`). A
  change to either level's tree should be timed flat before it is taken.
* The chain-test class of the coverage is counted by rule: scan-path,
  scan-enable and clock faults are detected because the chain test is in
  the STIL file and passes in simulation, not by a fault simulation of the
  chain test. A clock gate's test enable stuck at 0 counts there, although
  the gate then follows its functional enable during the shift.
* The pattern bench applies 4 patterns through the chains and loads the
  other 1,126 into the flops directly, and the sampled faults use only the
  first pattern that detects each of them (`runs/scan_patterns.rst`). The
  simulation has no delays and holds the flops' data around each clock edge,
  because the kit's models race behind a zero-delay clock tree.
* Each new clock gate held open in a copy of run 16's routed netlists
  raised its unit's power in the breakdown (`runs/gate_open_plants.rst`);
  a gate that stays open costs power that no bench run sees. The top's
  mutant survivor 6 of run 23 (a capture gate's test enable inverted, 5 in
  earlier draws) is of that kind.
  In the netlist a gate that ignores `test_scan_en` breaks its scan chain,
  which `scripts/scan_shift.sh` shows, since it holds every gate's
  functional enable low.
* The flow reads the kit's standard-cell Liberty (revision 0.1.4) and the
  sign-off command the flow platform's copy (revision 0.1.3). On run 9's
  top the hub path read -0.794 ns with the first and -0.541 ns with the
  second, on the same parasitics. The flow's slack and flat timing use the
  kit's files, so they are the stricter figures: in run 23 flat setup is +0.136 ns
  where the top's sign-off reads +0.467 ns, and flat hold +0.050 ns.
* Taking hold repair's delay cell off a late D pin in the ECO stage stopped
  on GRT-0703 in the incremental router, so such cells stay; the ECO
  resizes the path instead.
* Repeated code that the `duplicates` tool lists and that is not factored
  out yet: the odb buffer-insertion lines of several flow procedures, and
  the candidate loops of the SRAM clock branch and attach procedures
  (factoring them changes every stage's inputs and reruns both levels),
  the two bench SRAM models, the setup lines of
  `scripts/dout_trace.sh` and `scripts/broadcast_latency.sh`, and the
  kit's layer-properties parsing in `scripts/layout_picture.py`,
  `scripts/antenna_report.py` and the antenna fault. Release 1.1 adds the
  clock gate with its gated register block in each gated module (a shared
  module would rename the flops that the scripts find by name), the tool
  checks at the head of several scripts, and the ports of the extra
  benches. Release 1.2 adds the two planted netlists of the model writer,
  which share their body, and a few short runs in the grader's Rust and the
  pattern scripts.
* The table macros' clock lead is chosen on placement estimates, and global
  route read it about 0.2 ns larger in run 9, so a macro can get a delay
  buffer after global route.
* `res_ready` still crosses the east half of the spine into the result
  merge and a fanout tree to 140 entry registers, because moving the merge
  beside the east pins overflowed global route. Its worst path in run 23
  has +0.381 ns flat, through 3 gates and 10 buffers.

## Using it

The tools are those installed on this machine kind: `signoff` (the project's
sign-off command, required), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3 and cargo (Rust), from which `make tools`
builds the test generator and the grader. The IHP SG13G2 kit is read from `$PDK_ROOT` and
the platform files of OpenROAD-flow-scripts from `$FLOW_HOME`.

The test command, which CI runs through `.ci/run` after `make tools`:

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the four-state reset check, synthesis and global placement
of `mfi_part` with the floorplan and scan checks, and `signoff run --early`
at both levels.

Other targets: `make signoff` (both levels to GDS, the whole sign-off
command at each level and the project's own checks; `SIGNOFF_FLAGS=--record`
records the main figures after a change), `make views` (GDS, LEF,
Liberty of both levels, netlist, SPEF, SDC of every mode, the scan chain
map, the STIL patterns and their coverage into `build/views/`), `make check-views` (the views read as a chip team reads
them), `make own-checks` (the scripts in `scripts/`, listed in
`doc/verification.rst`), `make power-breakdown RUN=N` (each level's power
by class and unit, for the workload, its integration phase and BIST, from
a finished sign-off run), `make power-compare` (the breakdowns of 1.0
and 1.1 side by side), `make check-gating-diff` (the RTL against release
1.0, cycle by cycle), `make scan-map`, `make check-atpg` and `make check-scan-patterns` (the
two scan test checks of `make own-checks`), `make check-scan-shift-fault`
(the shift check's planted gate or reset bypass), `make scan-patterns` (the STIL
file of the stuck-at patterns in `build/atpg/`, every pattern simulated on
the final netlists and a sample of the detected faults tied at their pins;
`runs/scan_patterns.rst`), `make flat-excerpt RUN=N`,
`make pin-table RUN=N`, `make pictures RUN=N`, and a target per stage and level (`synth-`, `floorplan-`, `place_global-`,
`place-`, `cts-`, `groute-`, `route-`, `eco-`, `finish-`, `gds-`). Every result is rebuilt
from committed files into `build/`, and a stage reruns when the content of
its inputs changes.

Stuck-at test patterns come from `make atpg`, which writes
`build/atpg/patterns.txt`, `faults.txt` and `coverage.txt` from the final
netlists in `build/` (`ATPG_BUILD=DIR` reads another build folder) and
passes at 95% test coverage of the whole block; `make atpg-plants` shows its
checks failing on planted inputs. Both need `make tools`, which builds the
test generator quaigh 0.0.6 and the project's grader (`tools/atpg`) into
`build/tools` with cargo from crates.io. quaigh's SAT solver crate clones
kissat from GitHub at its build, which this machine cannot reach, so the
install step serves it a local repository of kissat 4.0.2 from Debian's
source package under the tag name the build asks for (rel-3.1.1); the
solver built is kissat 4.0.2, not 3.1.1.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/`, `tests/cases/` | bit-exact model and the cases it generates |
| `tb/` | top-level testbench |
| `flow/` | Yosys and OpenROAD scripts, constraints by mode (`flow/sdc/`) |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the project's own checks, the ATPG flow and its model writer |
| `tools/atpg/` | the fault grader and pattern merge (Rust, on quaigh) |
| `runs/` | table of runs, run records and layout pictures |
