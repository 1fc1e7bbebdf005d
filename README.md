# lismore-mfi

The multi-frame coherent integrator of a long-range automotive radar
processor. For a window of 32 range cells it takes the spectra of four chirp
frames (128 bins of 16-bit I/Q each), tests 256 velocity hypotheses per cell
by rotating one bin per frame and summing the four coherently, and returns
each cell's largest magnitude and its hypothesis. It is built in IHP SG13G2 at
100 MHz as one top level, `mfi_top`, around four placements of one hardened
partition, `mfi_part`, with memory BIST over its 18 SRAM macros and scan.

![mfi_top, final GDS of run 12](runs/mfi_top_final.png)

The four partitions sit either side of a horizontal spine that holds the
sequencer, the table macros and the registers. The picture is drawn from the
top's final GDS with the partitions merged in: partitions outlined in
purple, table macros orange, frame banks blue.

## Release 1.1, in progress

Release 1.0 is commit 5609ade, signed off at both levels with its figures
from run 12 (`runs/release.rst`); the tables below are still its figures.
The repository holds no tags, so releases are named by their commits.

Release 1.1 recovers power at both levels without giving up a target of
1.0: at most 15.0 mW for a partition and 65.0 mW for the whole block under
the functional workload (goals in `signoff/mfi_part.toml` and
`signoff/mfi_top.toml`), and at most 5.0 mW for the top's own cells and
table macros (`scripts/power_breakdown.py`). It is not released yet. This
commit holds its RTL, flow and checks, and the records of runs 13 to 19:

* The power breakdown of 1.0 (`runs/power_breakdown_1.0.rst`, run 13, a
  rebuild of commit 5609ade with the same figures as run 12): of a
  partition's 20.36 mW, 6.58 mW go into clock tree buffers, all
  `sg13g2_buf_16`, and 4.37 mW into flop clock pins, and the lanes take
  15.1 mW; of the top's own 7.24 mW, 3.84 mW go into tree buffers and
  2.30 mW into flop clock pins.
* Clock gating in the RTL of both levels: one gate a lane and one for the
  control pipes, the capture registers and the load data in the partition,
  the distributor's load words, the table's write data, the result queue
  and the BIST sequence at the top (specification, section "Clock gating";
  `runs/clock_gating.rst`). Results and cycle counts are those of 1.0, the
  bench and coverage pass, the mutant bars hold, and each new gate held
  shut fails the bench.
* Clock trees with buffers sized for their loads in the partition, skew
  buffers and SRAM clock branches changed to suit the deeper gated tree, an
  ECO step that moves an SRAM clock branch whose routed lead left the
  window, and the top's global-route derating that keeps its clock root in
  the spine with the partition views on each corner's scaled extraction
  (`runs/closure14.rst`).
* The ECO stage makes its SRAM clock branch moves inside the incremental
  route (runs 16 and 17 left a moved branch's old wires, an open that the
  sign-off's LVS found on run 17's partition), delays a macro at its clock
  pin where no tree net is within reach, and at the top repairs setup by
  sizing and pin swaps alone, because its buffering moves stopped on
  RSZ-0074 in runs 16 and 18.
* Run 14's partition drew 9.19 mW in the sign-off's power check (from
  20.36 mW), its clock 2.58 mW.
* Standalone hand-off SDC for each mode and corner, and `make check-views`,
  which reads the views in an empty folder with the kit alone
  (`runs/handoff_sdc.rst`).

Runs 16 to 19 were release runs of 1.1 from clean checkouts. Run 19
(commit 422a10d) is the first to reach the whole sign-off at both levels
(`runs/closure14.rst`, section "Run 19"):

| Level | Sign-off of run 19 | Power, workload (sign-off `power`) | Setup / hold |
|---|---|---|---|
| `mfi_part` | SIGNOFF PASS, 30 checks passed | 9.53 mW (1.0: 20.36 mW), goal 15.0 mW met | +0.524 / +0.090 ns |
| `mfi_top` | SIGNOFF FAIL, 30 passed, `faults` failed | 44.56 mW (1.0: 88.67 mW), goal 65.0 mW met | +0.311 / +0.094 ns |

The top's `faults` check failed because flat timing over both levels
fails with no fault planted, so the three flat-timing faults can't be
shown: the top's flops arrive about 0.35 ns after the partitions' flops,
which gives 0.721 ns of flop skew (limit 0.7 ns), table macros lagging
the flops' mean by up to 0.238 ns and hold misses of up to 0.040 ns on the
spectra inputs. The tree builder balances the top's flops against the
latency in the partition's Liberty view, which the gated partition's
deeper tree moved away from its flops' real mean. The fourth failed fault,
the one-supply-pin IR drop, no longer exceeded the limit with the gated
partition's lower current, and the fault was made stronger (it fails at
1.72% on run 19's databases). All other own checks passed on run 19.

After run 19 the top's tree stage takes buffers out of the tree
builder's delay chains until its flops' mean sits at the partitions' pins
plus the partitions' measured latency (`partition_flop_latency_ns` in
`flow/mfi_top/clock.tcl`), and the top's route stage repairs antennas in
up to five rounds. These are judged on a copy of run 19's placed top only
(`runs/closure14.rst`, section "After run 19"): on a copy of run 19's
placed top, flat timing then passed with 0.466 ns of flop skew, SRAM leads
of 0.005 to 0.219 ns, setup +0.376 ns and hold +0.030 ns (flow's
extraction). No release run or sign-off has been made with them. Run 19's
power by class and unit beside 1.0's is in `runs/power_compare_run19.rst`
(written by `scripts/power_compare.py`).

## Targets and results

| Target | Specification | Measured (run 12, release) | Source |
|---|---|---|---|
| Core clock, every mode and corner | 10 ns | mfi_part: setup +0.502 ns, hold +0.071 ns (sign-off). mfi_top: setup +0.370 ns, hold +0.073 ns (sign-off). Flat over both levels on the sign-off's parasitics: setup +0.175 ns, hold +0.044 ns | sign-off `slack`, `scripts/flat_timing.sh` |
| Load of one window | at most 8,192 cycles | 8,192 | bench run `workload` |
| Integration of one window | at most 4,200 cycles | 4,115 | bench run `workload` |
| Memory BIST run, all 18 macros | at most 20,000 cycles | 15,371 on the RTL and on the assembled routed netlist from the pin, 15,361 over APB; a faulty bank is reported in `BIST_FAIL` both ways | bench run `bist`, `scripts/bist_netlist.sh` |
| Clock insertion delay, both levels | at most 5.1 ns | 2.341 ns (slow corner, flat, sign-off's parasitics); `pclk` 0.627 ns with 0.031 ns of skew | `scripts/flat_timing.sh` |
| Clock skew, both levels | within 0.7 ns | flops 0.310 ns, flops and SRAMs 0.407 ns (slow, flat) | `scripts/flat_timing.sh` |
| Macro clock lead | at most 0.3 ns (planned 0 to 0.3 ns) | 0.094 to 0.252 ns at the slow corner, 0.040 to 0.124 ns at the fast corner (flat) | `scripts/flat_timing.sh` |
| Hold buffers | under 10% of cell area | 1.17% (mfi_part), 2.67% (mfi_top) | `scripts/flat_timing.sh` |
| Port budgets (spectra 4.0 ns, results 5.0 ns, APB 10 ns, test 16 ns at shift) | as stated | held at both levels; flat, `spec_first` has +1.600 ns through 4 gates, `res_ready` +0.460 ns through 5 | sign-off `sdc`, `clocks`; port path list of `scripts/flat_timing.sh` |
| One budget set for all four partitions | one set | 50% of the period on each side | `signoff/mfi_part.timing.toml` |
| Static IR drop | 3% per rail over both levels | worst sum 0.077% (VSS, BIST activity), 0.063% with the functional workload (VDD). Each level is fed at its own supply pins (33 per rail on TopMetal2 at the top, 18 and 19 on TopMetal1 in a partition). Currents: 141.5 mA for the whole block with BIST activity, 73.9 mA with the functional workload; one partition 31.4 and 17.0 mA | `scripts/ir_drop.sh`, sign-off `ir` |
| Broadcast from the table's clock edge to every bank's address pins | at most 4 cycles, equal in all four | 4 register stages in all four partitions | `scripts/broadcast_latency.sh` |
| Scan chains | 2 per partition, 2 at the top, within 20% | 912 and 913 (mfi_part), 646 and 647 (mfi_top); all ten shifted together on the final netlists | `scripts/scan_shift.sh`, `runs/scan_chain_map.txt` |
| No test logic between a macro's read data and its capture register | none | none: all 18 macros' A_DOUT bits reach their capture flops through buffers only | `scripts/dout_trace.sh` |
| No control output unknown after reset | none | none | `scripts/reset_xprop.sh` |
| Channels between partitions | at most 60 um | 59.52 um | `scripts/check_floorplan.tcl` |
| DRC and LVS | clean | clean at both levels (the top checks the partitions as black boxes, passed in their own run) | sign-off `drc`, `lvs` |
| Die area | the outlines fixed at RTL freeze | 1,624,443 um2 (mfi_part), 7,569,268 um2 (mfi_top) | sign-off `size` |
| Synthesized cells (without buffers and ties) | estimates 18,000 (mfi_part) and 11,000 (mfi_top), ceilings 36,000 and 22,000 | 17,752 and 3,075 (the sign-off's `synth_cells` figure: 17,754 and 3,077) | sign-off `size` |
| Mutant bars | 26 of 30 general, 14 of 20 control | mfi_part 26 of 30 and 19 of 20; mfi_top 27 of 30 and 20 of 20 | sign-off `mutants` |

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
1.1*).

The planned sizes were the estimates of 18,000 cells for a partition and
11,000 for the top. The locked figures of 36,000 and 22,000 are ceilings of
twice those. The partition synthesizes to 17,752 cells and the top to
3,075, without buffers and ties (sign-off `size`, run 12). The top holds every unit of the plan,
and its estimate had no unit behind the difference, so the top's estimate
is corrected to the measured count: about 3,100 cells at synthesis and
8,139 standard cells as routed in run 12, with its buffers, clock tree and
diodes, fill cells aside.

Closed: the specification (`doc/`), the reference model and its cases, the
full RTL of both levels, the self-checking testbench (eleven runs, with
bench models of the SRAM macros that hold the datasheet's access rules and
plant faults for BIST), the constraints of every mode and level, and the
flow of both levels to routed GDS with an ECO stage on the routed database.
Run 12, the release run from a clean checkout, is signed off at both
levels: the whole sign-off runs and the release runs end SIGNOFF PASS for
`mfi_part` (30 checks) and `mfi_top` (32 checks, all nine planted faults
shown), and `signoff/pending` is empty. The project's own checks all pass on
run 12 (`runs/run12_checks.txt`): flat timing and the clock budgets of
`clk` and `pclk` over both levels on the sign-off's parasitics, with every
port's worst path (worst paths in `runs/flat_timing_excerpt.txt`), hold
buffers, IR drop with BIST activity, the broadcast latency, channels, scan
shift, BIST on the netlist from the pin and over APB, the four-state reset,
the macro read-data trace and the kit's stricter antenna deck on the merged
top (no net at or over 200). The hand-off views of run 12 build with
`make views RUN=12` and their manifest passes; the scan chain map gives the
clock of each chain segment.

Run 9's top missed setup by 0.541 ns on one hub path. The flow had read it
as -0.344 ns, because it read the nominal SPEF at every corner where the
sign-off scales capacitance by 1.12 at the slow corner. The flow now scales
its extraction the same way, and the new ECO stage repairs setup and hold
on it after detailed routing: five cells were resized on that path and 18
nets routed again (`runs/closure10.rst`).

Open:

* Scan capture is neither constrained nor simulated, and there are no test
  patterns or fault coverage.
* No dynamic IR drop, electromigration or chip-grid drop analysis; power
  and IR drop rest on the typical corner.
* The kit's extra DRC rules (left out by the sign-off command for a design
  of over 10,000 cells) and the density rules were not run.
* The SDC files of the 1.0 views are copies of the flow's mode files,
  which read the shared file by its path in the project and the mean clock
  arrival from a procedure of the sign-off command, so a chip flow stops at
  their first command. `make views` now writes one standalone SDC for each
  mode and corner, with the arrivals as numbers, and checks that each times
  as the flow's SDC does. `make check-views` reads the views in an empty
  folder with the kit alone and passed on a rebuild of 1.0, whose
  parasitics were the flow's corner copies, not a sign-off run's. No
  release run has made these views yet, and no chip flow other than
  OpenSTA, OpenROAD and KLayout has read them (integration notes, section
  "Hand-off views").
* Release 1.1 is not made. Run 19, the last release run, signed off the
  partition (SIGNOFF PASS, 9.53 mW) but not the top: flat timing over both
  levels fails with no fault planted (flop skew 0.721 ns, table macros
  lagging the flops' mean by up to 0.238 ns, spectra input hold -0.040 ns),
  so three of the top's planted faults can't be shown. The top's tree
  stage now trims the tree builder's delay chains to the partitions'
  measured latency (`runs/closure14.rst`, section "After run 19"), which
  still needs a release run. Still to do for 1.1: that release run, the
  release sign-off runs, the views of 1.1, the power breakdown of 1.1 and
  its comparison with 1.0 (`make power-compare`), and the integration
  notes' power, current and drop tables. Each new gate held open in a copy
  of run 16's routed netlists raised its unit's power in the breakdown
  (`runs/gate_open_plants.rst`).
* The top's own power target of 5.0 mW is missed on what was measured
  (6.43 mW in run 19's breakdown, `runs/power_breakdown_run19.rst`, of
  which 4.07 mW are clock tree buffers; 6.34 mW on run 16's routed top
  before its ECO stage): the partition's
  gated lanes make its tree about 0.5 ns deeper, the top delays its flops
  by as much, and smaller buffers at the top either overflowed global route
  (run 14) or came close to the skew limit (attempt 14f), so the top keeps
  release 1.0's tree. The sign-off's pending list can hold only its own
  checks, so this target stands here and in the breakdown's verdict.

Known weak points:

* The flow reads the kit's standard-cell Liberty (revision 0.1.4) and the
  sign-off command the flow platform's copy (revision 0.1.3). On run 9's
  top the hub path read -0.794 ns with the first and -0.541 ns with the
  second, on the same parasitics. The flow's slack and flat timing use the
  kit's files, so they are the stricter figures: flat setup is +0.175 ns
  where the top's sign-off reads +0.370 ns, and flat hold +0.044 ns.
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
  benches.
* The table macros' clock lead is chosen on placement estimates, and global
  route read it about 0.2 ns larger in run 9, so a macro can get a delay
  buffer after global route.
* `res_ready` still crosses the east half of the spine into the result
  merge, through five gates and a fanout tree to 140 entry registers,
  because moving the merge beside the east pins overflowed global route.
  It has +0.460 ns flat in run 12.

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
command at each level and the project's own checks; `SIGNOFF_FLAGS=--record`
records the main figures after a change), `make views` (GDS, LEF,
Liberty of both levels, netlist, SPEF, SDC and the scan chain map into
`build/views/`), `make check-views` (the views read as a chip team reads
them), `make own-checks` (the scripts in `scripts/`, listed in
`doc/verification.rst`), `make power-breakdown RUN=N` (each level's power
by class and unit, for the workload, its integration phase and BIST, from
a finished sign-off run), `make power-compare` (the breakdowns of 1.0
and 1.1 side by side), `make check-gating-diff` (the RTL against release
1.0, cycle by cycle), `make scan-map`, `make flat-excerpt RUN=N`,
`make pin-table RUN=N`, `make pictures RUN=N`, and a target per stage and level (`synth-`, `floorplan-`, `place_global-`,
`place-`, `cts-`, `groute-`, `route-`, `eco-`, `finish-`, `gds-`). Every result is rebuilt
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
