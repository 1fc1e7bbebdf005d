Runs
====

One line per flow run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the SDC's uncertainty; before the clock
tree the clocks are ideal and hold is not repaired yet, so the hold column
only shows what the tree stage will have to fix. Area is standard-cell area
after the stage, without macros or partitions. Overflow and DRC wait for
routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 1
     - 7d80013
     - mfi_part
     - detailed placement
     - +0.043
     - 0
     - -0.438
     - not routed
     - not routed
     - not kept
   * - 1
     - 7d80013
     - mfi_top
     - detailed placement
     - -1.725
     - -6.740
     - -0.425
     - not routed
     - not routed
     - not kept
   * - 2
     - 7d80013
     - mfi_top
     - detailed placement
     - +0.044
     - 0
     - -0.444
     - not routed
     - not routed
     - not kept
   * - 3
     - b651e23
     - mfi_part
     - detailed placement
     - +0.251
     - 0
     - -0.438
     - not routed
     - not routed
     - 310,180
   * - 3
     - b651e23
     - mfi_top
     - detailed placement
     - +0.019
     - 0
     - -0.633
     - not routed
     - not routed
     - 116,620
   * - 4
     - 457a0de
     - mfi_part
     - routed, GDS, whole sign-off
     - +0.593
     - 0
     - +0.035
     - 0
     - 0
     - 350,818
   * - 4
     - 457a0de
     - mfi_top
     - routed, GDS, sign-off without drc
     - +0.421
     - 0
     - +0.049
     - 0
     - 0
     - 136,891
   * - 5
     - cf34ea0
     - mfi_part
     - routed, GDS, whole sign-off (OPEN on mutants)
     - +0.020
     - 0
     - +0.054
     - 0
     - 0
     - 357,531
   * - 5
     - cf34ea0
     - mfi_top
     - routed, GDS, sign-off without drc
     - +0.239
     - 0
     - +0.048
     - 0
     - 0
     - 164,824
   * - 6
     - d567196
     - mfi_part
     - routed, GDS, whole sign-off (OPEN on mutants)
     - +0.026
     - 0
     - +0.010
     - 0
     - 0
     - 357,558
   * - 6
     - d567196
     - mfi_top
     - routed, GDS, whole sign-off
     - +0.570
     - 0
     - +0.075
     - 0
     - 0
     - 164,831
   * - 7
     - abcba6a without bank output buffers
     - mfi_part
     - routed, GDS, sign-off stopped (electrical miss)
     - +0.289
     - 0
     - +0.079
     - 0
     - 0
     - 357,662
   * - 7
     - abcba6a with the top's limit at 0.18 ns
     - mfi_top
     - routed, flat timing (lead miss)
     - +0.234
     - 0
     - +0.084
     - 0
     - 0
     - 165,796
   * - 8
     - abcba6a
     - mfi_part
     - routed, GDS, whole sign-off (OPEN on mutants)
     - +0.311
     - 0
     - +0.078
     - 0
     - 0
     - 357,352
   * - 8
     - abcba6a
     - mfi_top
     - routed, GDS, whole sign-off
     - +0.110
     - 0
     - +0.093
     - 0
     - 0
     - 166,038
   * - 9
     - fda09c2
     - mfi_part
     - routed, GDS, whole sign-off (PASS)
     - +0.334
     - 0
     - +0.073
     - 0
     - 0
     - 356,956
   * - 9
     - fda09c2
     - mfi_top
     - routed, GDS, whole sign-off (FAIL on slack)
     - -0.344
     - -2.373
     - +0.058
     - 0
     - 0
     - 172,881
   * - 10
     - c9cd8a9
     - mfi_part
     - routed, ECO stage (no change), GDS, whole sign-off
     - +0.130
     - 0
     - +0.063
     - 0
     - 0
     - 356,956
   * - 10
     - c9cd8a9
     - mfi_top
     - routed, ECO stage, GDS, whole sign-off
     - +0.175
     - 0
     - +0.059
     - 0
     - 0
     - 172,894
   * - 11
     - 41897cb
     - mfi_part
     - release run from a clean checkout: routed, ECO stage (no change),
       GDS, whole sign-off and release sign-off (PASS)
     - +0.130
     - 0
     - +0.063
     - 0
     - 0
     - 356,956
   * - 11
     - 41897cb
     - mfi_top
     - release run from a clean checkout: routed, ECO stage, GDS, whole
       sign-off and release sign-off (PASS)
     - +0.175
     - 0
     - +0.059
     - 0
     - 0
     - 172,894
   * - 12
     - 4c9d49a
     - mfi_part
     - release run repeated on a new machine from a clean checkout:
       routed, ECO stage (no change), GDS, whole sign-off and release
       sign-off (PASS)
     - +0.130
     - 0
     - +0.063
     - 0
     - 0
     - 356,956
   * - 12
     - 4c9d49a
     - mfi_top
     - release run repeated on a new machine from a clean checkout:
       routed, ECO stage, GDS, whole sign-off and release sign-off (PASS)
     - +0.175
     - 0
     - +0.059
     - 0
     - 0
     - 172,894
   * - 13
     - 5609ade
     - mfi_part
     - rebuild of release 1.0 on this machine: routed, GDS, the sign-off's
       power, drop and DRC checks, power breakdown of 1.0
     - +0.130
     - 0
     - +0.063
     - 0
     - 0
     - 356,956
   * - 13
     - 5609ade
     - mfi_top
     - rebuild of release 1.0: routed, GDS, the sign-off's power and drop
       checks, power breakdown of 1.0
     - +0.175
     - 0
     - +0.059
     - 0
     - 0
     - 172,894
   * - 14
     - d972342
     - mfi_part
     - gated lanes, smaller tree buffers: routed, GDS, sign-off power
       9.19 mW; flop skew 0.619 ns and SRAM lead -0.010 ns
     - +0.033
     - 0
     - +0.053
     - 0
     - 0
     - 354,962
   * - 14
     - d972342
     - mfi_top
     - stopped in global route: incremental route overflowed after 251
       skew buffers
     - -0.066
     - -
     - +0.029
     - overflow
     - not routed
     - 163,672
   * - 15
     - 51798e7
     - mfi_part
     - routed, GDS; a bank's SRAM lead -0.078 ns after routing
     - +0.136
     - 0
     - +0.055
     - 0
     - 0
     - 357,078
   * - 15
     - 51798e7
     - mfi_top
     - stopped in global route: incremental route overflowed at the
       spine's centre
     - -0.028
     - -
     - -
     - overflow
     - not routed
     - -
   * - 16
     - 3cda135
     - mfi_part
     - release run of 1.1 from a clean checkout: routed, ECO stage moved
       three SRAM clock branches, GDS; no sign-off, since the top stopped.
       The moved branches kept their old wires (an open, found on run 17's)
     - +0.136
     - 0
     - +0.055
     - 0
     - 0
     - 357,078
   * - 16
     - 3cda135
     - mfi_top
     - routed; stopped in the ECO stage (RSZ-0074 on the reset net)
     - -0.626
     - -17.078
     - -0.018
     - 0
     - not checked
     - 177,895
   * - 17
     - 86ac627
     - mfi_part
     - routed, ECO stage moved two SRAM clock branches, GDS; LVS open on
       a moved branch, whose nets kept their old wires (fixed in 518407e)
     - +0.136
     - 0
     - +0.058
     - 0
     - 0
     - 357,078
   * - 17
     - 86ac627
     - mfi_top
     - routed; stopped in the ECO stage, which hung a branch on its own
       subtree (corrected ECO on a copy: +0.046 ns, hold +0.055 ns)
     - -0.278
     - -0.612
     - +0.031
     - 0
     - 0
     - 177,873
   * - 18
     - 518407e
     - mfi_part
     - release run of 1.1 from a clean checkout: routed, ECO stage moved two
       SRAM clock branches inside the incremental route, GDS
     - +0.136
     - 0
     - +0.058
     - 0
     - 0
     - 357,078
   * - 18
     - 518407e
     - mfi_top
     - routed; stopped in the ECO stage on RSZ-0074 with the read-data paths
       from the BIST start synchronizer at -0.747 ns
     - -0.747
     - -10.798
     - +0.045
     - 0
     - 0
     - 178,305
   * - 19
     - 422a10d
     - mfi_part
     - release run of 1.1 from a clean checkout: as run 18, whole sign-off
       SIGNOFF PASS, power 9.53 mW
     - +0.136
     - 0
     - +0.058
     - 0
     - 0
     - 357,078
   * - 19
     - 422a10d
     - mfi_top
     - routed, ECO stage by sizing and swaps, GDS; whole sign-off FAIL on
       ``faults`` (flat timing fails unplanted: flop skew 0.721 ns over both
       levels), power 44.56 mW
     - +0.162
     - 0
     - +0.058
     - 0
     - 0
     - 178,368
   * - 20
     - 9b9b3da
     - mfi_part
     - release run of 1.1 from a clean checkout: as run 19, whole and
       release sign-off SIGNOFF PASS, power 9.53 mW
     - +0.136
     - 0
     - +0.058
     - 0
     - 0
     - 357,078
   * - 20
     - 9b9b3da
     - mfi_top
     - tree buffers resized after the builder, delay chains trimmed by six
       stages; whole and release sign-off SIGNOFF PASS, power 42.61 mW (own
       4.48 mW), flat flop skew 0.675 ns; release 1.1
     - +0.131
     - 0
     - +0.069
     - 0
     - 0
     - 165,718
   * - 21
     - 4fee5de
     - mfi_part
     - first release run of 1.2 from a clean checkout: banks moved on their clock
       branches by the ECO when short of fast-corner lead (copy K), whole
       and release sign-off SIGNOFF PASS with the capture mode, power
       9.55 mW
     - +0.136
     - 0
     - +0.058
     - 0
     - 0
     - 357,148
   * - 21
     - 4fee5de
     - mfi_top
     - delay chains of delay cells, trimmed again at global route (copy K);
       whole and release sign-off SIGNOFF PASS with the capture mode, power
       42.83 mW (own 4.62 mW), flat flop skew 0.656 ns, stuck-at test
       coverage 95.81% with 1,130 patterns; release candidate of 1.2
     - +0.269
     - 0
     - +0.064
     - 0
     - 0
     - 167,335
   * - 22
     - 7ee2266
     - mfi_part
     - trial of the mid-access reset mends and copy O's flow: the partition
       built from a clean checkout of 70ed50b (the same inputs), equal to
       run 21's; whole sign-off SIGNOFF PASS, power 9.32 mW with the new
       top RTL's workload
     - +0.136
     - 0
     - +0.058
     - 0
     - 0
     - 357,148
   * - 22
     - 7ee2266
     - mfi_top
     - table port registers on clk edges, held APB response without reset,
       delay chains measured from their driver (copy O); whole sign-off
       SIGNOFF PASS, power 41.62 mW (own 4.35 mW), flat flop skew
       0.451 ns, stuck-at test coverage 95.81% with 1,125 patterns
     - +0.284
     - 0
     - +0.050
     - 0
     - 0
     - 166,546
   * - 23
     - 8e9df6a
     - mfi_part
     - release run of 1.2 from a clean checkout: the same layout and
       figures as run 22, whole and release sign-off SIGNOFF PASS
     - +0.136
     - 0
     - +0.058
     - 0
     - 0
     - 357,148
   * - 23
     - 8e9df6a
     - mfi_top
     - release run of 1.2: the same layout and figures as run 22 with the
       reset tests in the bench, whole and release sign-off SIGNOFF PASS,
       every goal of 1.2 met
     - +0.284
     - 0
     - +0.050
     - 0
     - 0
     - 166,546

From run 4 on the hold column is the fast corner after repair, with
propagated clocks. From run 10 on, routed figures are on the extraction
scaled for each corner as the sign-off's (capacitance x1.12 at the slow
corner, x0.88 at the fast), with the kit's Liberty; run 9's layouts read
-0.794 ns (top) and +0.130 ns (partition) that way. The partition's layout
in run 10 is run 9's, and the top's is run 9's with the ECO. Run 11 built
both levels again from an empty build folder, and its final DEF, netlists
and partition views equal run 10's byte for byte. Run 12 built them again
from an empty build folder on a new machine, with the sign-off command at
version 1.6d, because run 11's build folder was lost with its machine; its
flow and own-check figures equal run 11's to the last digit printed (the
build files of run 11 were not there to compare byte for byte).

Records:

* ``first_placement.rst``: runs 1 and 2, the trial synthesis, the lane
  count and the first placement of both levels.
* ``lane_products.rst``: run 3, the lane's product stage and Booth encoding.
* ``routing.rst``: run 4, clock trees, routing and the first sign-off runs.
* ``closure.rst``: runs 5 to 8, the outline at RTL freeze, the top's shift
  hold and electrical fixes, the SRAM clock lead and its delay buffers, and
  the own checks over both levels.
* ``closure9.rst``: run 9, the spectra port path, the top's clock tree with
  the port registers at the spine's west end, the table macros' clock
  branches, diodes on the SRAM inputs, and the attempts at the top.
* ``closure10.rst``: run 10, the flow's extraction and Liberty against the
  sign-off's, and the ECO stage that closed the top's hub path.
* ``closure14.rst``: runs 13 to 16 and attempts 14a to 14h, the power
  recovery of release 1.1: the clock tree buffers, the partition views on
  the scaled extraction and the top's clock root, the gated RTL at the
  clock tree stage, the SRAM clock branches and the release run of 1.1
  that stopped in the top's ECO stage.
* ``clock_margins.rst``: after run 20, the flop skew over both levels and
  the banks' lead at the fast corner: the partition's ECO lead window, the
  top's delay chains of ``dlygate4sd3_1`` and their trim at global route,
  judged on copies K to O of run 20's build.
* ``clock_gating.rst``: the clock gates of release 1.1, their bench,
  coverage and mutant results, the planted shut gates, and the independent
  review of the extra benches.
* ``gate_open_plants.rst``: each new clock gate held open in a copy of run
  16's routed netlists, with the unit's power in the breakdown before and
  after (``scripts/gate_open_plant.sh``).
* ``power_breakdown_1.1.rst``: the power of run 20 (release 1.1) by class
  and unit, and ``power_compare_1.1.rst``, release 1.1 beside 1.0, written
  by ``make power-compare``.
* ``power_breakdown_run19.rst``: the power of run 19 by class and unit,
  written by ``scripts/power_breakdown.py``, and ``power_compare_run19.rst``,
  run 19 beside release 1.0, written by ``scripts/power_compare.py``.
* ``power_breakdown_1.0.rst``: the power of run 13 (release 1.0 rebuilt)
  by class and unit, written by ``scripts/power_breakdown.py``.
* ``release.rst``: run 23, the release run of 1.2, run 21, the first
  release run of 1.2, run 20, the release run of 1.1, and runs 11 and 12, the
  release runs of 1.0, each from a clean checkout, with their release
  sign-off runs and hand-off views.
* ``handoff_sdc.rst``: standalone hand-off constraints for each mode and
  corner, and the check that reads the views as a chip team does.
* ``run11_checks.txt``, ``run12_checks.txt``, ``run20_checks.txt``,
  ``run21_checks.txt`` and ``run23_checks.txt``: the last lines of each own
  check of runs 11, 12, 20, 21 and 23.
* ``views_manifest.rst``: the manifest of run 23's hand-off views, a copy
  of the one that ``scripts/views_manifest.sh`` wrote.
* ``flat_timing_excerpt.txt``: the worst paths of run 23's flat timing,
  written by ``scripts/flat_excerpt.py``.
* ``mutant_survivors.rst``: the mutants that no test catches, with reasons.
* ``scan_test.rst``: the capture mode, timed on run 20's databases.
* ``atpg_run20.rst``: the stuck-at patterns and their coverage on run 20's
  netlists, with the generator's time and memory.
* ``scan_patterns.rst``: the STIL file and its simulation on run 20's
  netlists, the fault sample and the planted faults.
* ``clock_gating.rst``: the clock gates of release 1.1 on the RTL, with the
  bench, coverage, mutant and fault runs that checked them. No flow run
  was made on it.
* ``scan_chain_map.txt``: the chains at the top's pins with each flop's
  clock, written by ``scripts/scan_map.sh``, from run 23 (equal in run 22).
* ``reset_mid_access.rst``: the faults of a core reset in mid-access, their
  mends and the bench's reset tests on the RTL before and after them.
* ``signoff.csv``: the figures of the last recorded sign-off runs, written by
  ``signoff run --record``, now those of run 23, which the release runs
  of 1.2 compared against and passed.

Pictures of the placed levels from run 3: ``mfi_part_place.png`` and
``mfi_top_place.png``. Pictures of the routed levels from run 23:
``mfi_part_final.png`` and ``mfi_top_final.png``.
