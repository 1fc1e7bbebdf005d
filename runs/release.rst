Release runs
============

Run 23: the release run of 1.2
------------------------------

Run 22 came first, as a trial of the mends for a core reset in mid-access
(commit 7ee2266) with copy O's clock flow. The partition was built from a
clean checkout of commit 70ed50b, whose partition inputs are the same, and
that checkout then moved to 7ee2266 for the top and ``make signoff
SIGNOFF_FLAGS=--record`` (12:39 to 14:08). Both levels ended SIGNOFF PASS,
every own check passed, and every goal of 1.2 was met.

1. A clean checkout of commit 8e9df6a (run 22's RTL and flow with the
   bench's reset tests and documents), with ``build/`` a link to an empty
   folder and an empty HOME, ``make tools`` and ``make signoff
   SIGNOFF_FLAGS=--record`` in it. It built both levels from the RTL to
   GDS, ran the whole sign-off command at each level and ``make -k
   own-checks``, and ended with exit status 0 after 133 minutes (13:18 to
   15:31). Run 22's own checks, two sign-off runs on run 22's build and
   short simulations ran beside it.
2. ``signoff run signoff/mfi_part.toml --release`` and
   ``signoff run signoff/mfi_top.toml --release`` side by side, each with
   its own ``--out`` (``build/signoff/release_<level>``), once the whole
   sign-off runs had ended and while the own checks ran (14:31 to 15:04).
3. Commit ef3d43d took run 23's scan chain map and ``signoff.csv``, which
   no flow stage reads. On a clean checkout of it whose ``build/`` is the
   same folder, once the stuck-at pipeline had written its STIL file,
   ``make views RUN=23`` ("views_manifest: PASS 45 views of run 23, commit
   ef3d43d") and ``make check-views`` ("views_check: PASS 46 files of
   build/views read, every mode of mfi_part and mfi_top timed at the slow,
   typical, fast corners"). Commit ef3d43d is release 1.2.
4. ``make pictures RUN=23``, ``make flat-excerpt RUN=23`` and ``make
   pin-table RUN=23`` on the same checkout.

The final DEF and netlist of each level are equal byte for byte in runs 22
and 23, and so are their sign-off figures.

Verdicts:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - whole sign-off, ``mfi_part``
     - SIGNOFF PASS mfi_part: 30 passed; not applicable: frozen, rebuilt,
       levels, record
   * - whole sign-off, ``mfi_top``
     - SIGNOFF PASS mfi_top: 31 passed; not applicable: frozen, rebuilt,
       record (all eleven planted faults shown)
   * - release sign-off, ``mfi_part``
     - SIGNOFF PASS mfi_part: 31 passed; not applicable: frozen, rebuilt,
       levels
   * - release sign-off, ``mfi_top``
     - SIGNOFF PASS mfi_top: 32 passed; not applicable: frozen, rebuilt
   * - own checks (``make -k own-checks``)
     - all pass, ``run23_checks.txt``

Figures of the release sign-off runs:

.. code-block:: text

   mfi_part: bench_load_cycles=8192 bench_integrate_cycles=4115 bench_bist_cycles=15371
     synth_cells=17474 die_area_um2=1.6244e+06 core_area_um2=1.5677e+06 cell_area_um2=3.5874e+05
     wire_length_um=1.1036e+06 power_mw=9.3155 period_ns=10 setup_slack_ns=0.49576
     hold_slack_ns=0.089974 timed_endpoints=18487 exceptions=5 excepted_endpoints=0
   mfi_top: bench_load_cycles=8192 bench_integrate_cycles=4115 bench_bist_cycles=15371
     synth_cells=3185 die_area_um2=7.5693e+06 core_area_um2=7.2787e+06 cell_area_um2=1.6782e+05
     wire_length_um=1.222e+06 power_mw=41.616 period_ns=10 setup_slack_ns=0.46696
     hold_slack_ns=0.082608 timed_endpoints=21565 exceptions=15 excepted_endpoints=5324
     max_delays_ns=10

The partition's layout is run 21's. Its power of 9.3155 mW against
9.5524 mW in run 21 comes from the workload, which the top's new RTL
stretches from 534 to 554 us (``reset_mid_access.rst``). Mutants in the
release runs: ``mfi_part`` 28 of 30 and 20 of 20, ``mfi_top`` 26 of 30 (one
more proved equivalent) and 20 of 20, with the known survivors
(``mutant_survivors.rst``).

Own checks' figures of 1.2 in run 23 (run 21 in brackets):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 23
   * - flat timing
     - setup +0.136 ns (+0.136), hold +0.050 ns (+0.047); capture setup
       +3.316 ns (+3.331)
   * - flat timing, clocks
     - flop skew 0.451 / 0.311 / 0.278 ns (0.656 / 0.350 / 0.227), SRAM lead
       0.091 to 0.202 ns slow and 0.048 to 0.159 ns fast (0.058 to 0.205 and
       0.063 to 0.142), insertion 3.183 ns (3.318)
   * - stuck-at pipeline (``make check-atpg``)
     - 1,125 patterns (1,130), test coverage 95.81% (95.81%), fault coverage
       91.71% (91.74%), 853 s
   * - pattern simulation (``make check-scan-patterns``)
     - chain test (8,649 bits) and 4 patterns through the pins, 1,121 by
       direct load, 0 mismatches; 240 of 240 sampled faults caught; 1,098 s
       of simulation on six processes

Time and peak memory of the scan test steps in run 23 (``build/atpg/steps.txt``
and ``build/checks/scan_patterns/steps.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time (s)
     - Peak memory (MB)
   * - test models of both levels and the block
     - 17.0
     - 369
   * - the grader's cross-checks against quaigh and its proofs
     - 135.0
     - 239
   * - quaigh on ``mfi_top`` (622 patterns)
     - 146.2
     - 719
   * - quaigh on ``mfi_part`` (1,056 patterns)
     - 792.4
     - 2,272
   * - merge and grade (1,125 patterns)
     - 49.0
     - 317
   * - STIL written and read
     - 9.7
     - 198
   * - simulation of every pattern, six processes
     - 453.1
     - 364 each
   * - fault sample of 240, six processes
     - 644.9
     - 931 each

Run 21: the first release run of 1.2
------------------------------------

1. A clean checkout of commit 4fee5de, with ``build/`` a link to an empty
   folder and an empty HOME, ``make tools`` (quaigh 0.0.6 and the grader,
   built from crates.io) and ``make signoff SIGNOFF_FLAGS=--record`` in it.
   It built both levels from the RTL to GDS, ran the whole sign-off command
   at each level and ``make -k own-checks``, and ended with exit status
   0 after 125 minutes (02:42 to 04:47). Other work ran beside it:
   trials of the clock trees on copies at 8 threads, and CI on another
   checkout for 38 minutes of it.
2. ``signoff run signoff/mfi_part.toml --release`` and
   ``signoff run signoff/mfi_top.toml --release`` side by side, each with
   its own ``--out`` (``build/signoff/release_<level>``), once the whole
   sign-off runs had ended and while the own checks ran.
3. On a second clean checkout of the same commit whose ``build/`` is the
   same folder, ``make views RUN=21`` once the stuck-at pipeline had
   written its STIL file. Its manifest said "tree dirty": the top's chains
   had been stitched anew (its synthesis took copy K's partition views), so
   the scan chain map that ``make views`` writes from the build differed
   from the committed map of run 20. That view and check were stopped.
   Commit cc9c1d8 then took run 21's map and ``signoff.csv``, neither of
   which any flow stage reads, and on a clean checkout of it ``make views
   RUN=21`` ("views_manifest: PASS 45 views of run 21, commit cc9c1d8") and ``make check-views`` ("views_check: PASS 46 files of build/views read, every mode of mfi_part and mfi_top timed at the slow, typical, fast corners"). Commit
   cc9c1d8 is the release candidate of 1.2.
4. ``make pictures RUN=21``, ``make flat-excerpt RUN=21`` and
   ``make pin-table RUN=21`` on a third checkout of the same commit and build.

Verdicts:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - whole sign-off, ``mfi_part``
     - SIGNOFF PASS mfi_part: 30 passed; not applicable: frozen, rebuilt,
       levels, record
   * - whole sign-off, ``mfi_top``
     - SIGNOFF PASS mfi_top: 31 passed; not applicable: frozen, rebuilt,
       record (all eleven planted faults shown)
   * - release sign-off, ``mfi_part``
     - SIGNOFF PASS mfi_part: 31 passed; not applicable: frozen, rebuilt,
       levels
   * - release sign-off, ``mfi_top``
     - SIGNOFF PASS mfi_top: 32 passed; not applicable: frozen, rebuilt
   * - own checks (``make -k own-checks``)
     - all pass, ``run21_checks.txt``

The capture mode is bound at both levels: the release runs' timing items
name it at every corner (58 items in the partition's report, 57 in the
top's), and no limit entry matches no mode.

Figures of the release sign-off runs:

.. code-block:: text

   mfi_part: bench_load_cycles=8192 bench_integrate_cycles=4115 bench_bist_cycles=15371
     synth_cells=17474 die_area_um2=1.6244e+06 core_area_um2=1.5677e+06 cell_area_um2=3.5874e+05
     wire_length_um=1.1036e+06 power_mw=9.5524 period_ns=10 setup_slack_ns=0.49576
     hold_slack_ns=0.089974 timed_endpoints=18487 exceptions=5 excepted_endpoints=0
   mfi_top: bench_load_cycles=8192 bench_integrate_cycles=4115 bench_bist_cycles=15371
     synth_cells=3146 die_area_um2=7.5693e+06 core_area_um2=7.2787e+06 cell_area_um2=1.687e+05
     wire_length_um=1.2282e+06 power_mw=42.832 period_ns=10 setup_slack_ns=0.40979
     hold_slack_ns=0.090778 timed_endpoints=21853 exceptions=15 excepted_endpoints=5576
     max_delays_ns=10

Mutants in the release runs are those of release 1.1: ``mfi_part`` 28 of
30 (93.3%) and 20 of 20, ``mfi_top`` 26 of 30 (86.7%, two more proved
equivalent) and 20 of 20. The survivors are partition 4 and 8 and top 5,
6, 8 and 27 (``mutant_survivors.rst``).

The own checks' figures that are new in 1.2:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 21
   * - flat timing, capture mode
     - setup +3.331 ns (slow), hold +0.047 ns (fast)
   * - flat timing, clocks
     - flop skew 0.656 / 0.350 / 0.227 ns (slow / typical / fast), SRAM lead
       0.058 to 0.205 ns (slow) and 0.063 to 0.142 ns (fast), insertion
       3.318 ns
   * - stuck-at pipeline (``make check-atpg``)
     - 1,130 patterns, test coverage 95.81%, fault coverage 91.74%, 729 s
   * - pattern simulation (``make check-scan-patterns``)
     - chain test (8,637 bits) and 4 patterns through the pins, 1,126 by
       direct load, 0 mismatches; 240 of 240 sampled faults caught; 898 s of
       simulation on six processes

Time and peak memory of the scan test steps in run 21 (``build/atpg/steps.txt``
and ``build/checks/scan_patterns/steps.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time (s)
     - Peak memory (MB)
   * - test models of both levels and the block
     - 11.9
     - 369
   * - the grader's cross-checks against quaigh and its proofs
     - 124.7
     - 239
   * - quaigh on ``mfi_top`` (605 patterns)
     - 141.2
     - 702
   * - quaigh on ``mfi_part`` (1,056 patterns)
     - 678.4
     - 2,271
   * - merge and grade (1,130 patterns)
     - 42.9
     - 343
   * - STIL written and read
     - 8.1
     - 198
   * - simulation of every pattern, six processes
     - 330.0
     - 364 each
   * - fault sample of 240, six processes
     - 560.6
     - 931 each

The whole release run took 125 minutes, inside the budget of about four
hours for the flow, the sign-off and the own checks together.

Repeatability: the partition and the top of run 21 are those of copy K
(``clock_margins.rst``): the same sign-off figures (setup +0.496 and
+0.410 ns, power 9.552 and 42.832 mW) and the same flat figures.

What the release runs left out, as their notes say: the kit's extra DRC
rules and the density rules, DRC and LVS inside the SRAM macros and inside
the partitions at the top (passed in the partition's own run), and antenna
rules at the partition inputs of the top, which the strict antenna deck on
the merged top's GDS covers.

Run 20: the release run of 1.1
------------------------------

1. A clean checkout of commit 9b9b3da, with ``build/`` a link to an empty
   folder and an empty HOME, and ``make signoff SIGNOFF_FLAGS=--record`` in
   it with nothing else running. It built both levels from the RTL to GDS,
   ran the whole sign-off command at each level and ``make -k own-checks``,
   and ended with exit status 0 after 94 minutes (17:08 to 18:42). The flow
   took 50 minutes for both levels at 8 threads.
2. ``signoff run signoff/mfi_part.toml --release`` and
   ``signoff run signoff/mfi_top.toml --release`` side by side, each with
   its own ``--out`` (``build/signoff/release_<level>``), and at the same
   time ``make views RUN=20`` and ``make power-breakdown RUN=20`` (from
   another checkout, reading this build).
3. ``make check-views`` failed: the views carried the committed scan chain
   map of run 12, and "flop u_table.din[8]$_DFFE_PN0P_ of chain 1 is not in
   mfi_top.v". ``make scan-map`` wrote the map from run 20's databases,
   ``make views RUN=20`` ran again ("views_manifest: PASS 37 views of run
   20, commit 9b9b3da, tree dirty"; the record and the map were the
   uncommitted changes) and ``make check-views`` passed: "views_check: PASS
   38 files of build/views read, every mode of mfi_part and mfi_top timed at
   the slow, typical, fast corners". ``make views`` now writes the map
   itself before it copies it.
4. ``make flat-excerpt RUN=20``, ``make pin-table RUN=20`` and
   ``make pictures RUN=20`` on the same build folder.

Verdicts:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - whole sign-off, ``mfi_part``
     - SIGNOFF PASS mfi_part: 30 passed; not applicable: frozen, rebuilt,
       levels, record
   * - whole sign-off, ``mfi_top``
     - SIGNOFF PASS mfi_top: 31 passed; not applicable: frozen, rebuilt,
       record (all eleven planted faults shown)
   * - release sign-off, ``mfi_part``
     - SIGNOFF PASS mfi_part: 31 passed; not applicable: frozen, rebuilt,
       levels
   * - release sign-off, ``mfi_top``
     - SIGNOFF PASS mfi_top: 32 passed; not applicable: frozen, rebuilt
   * - own checks (``make -k own-checks``)
     - all pass, ``run20_checks.txt``

Figures of the release sign-off runs:

.. code-block:: text

   mfi_part: bench_load_cycles=8192 bench_integrate_cycles=4115 bench_bist_cycles=15371
     synth_cells=17474 die_area_um2=1.6244e+06 core_area_um2=1.5677e+06 cell_area_um2=3.5866e+05
     wire_length_um=1.1037e+06 power_mw=9.5325 period_ns=10 setup_slack_ns=0.5241
     hold_slack_ns=0.089976 timed_endpoints=12474 exceptions=4 excepted_endpoints=0
   mfi_top: bench_load_cycles=8192 bench_integrate_cycles=4115 bench_bist_cycles=15371
     synth_cells=3146 die_area_um2=7.5693e+06 core_area_um2=7.2787e+06 cell_area_um2=1.6699e+05
     wire_length_um=1.2277e+06 power_mw=42.607 period_ns=10 setup_slack_ns=0.24238
     hold_slack_ns=0.094865 timed_endpoints=15406 exceptions=14 excepted_endpoints=3062
     max_delays_ns=10

Mutants in the release runs: ``mfi_part`` 28 of 30 (93.3%) and 20 of 20 in
the control draw, ``mfi_top`` 26 of 30 (86.7%, two more proved equivalent)
and 20 of 20, against bars of 85% and 70%. The top's whole run counted 27 of
30 and its release run 26, since the release counts the bench's own
catches alone.

Repeatability: run 20's partition is run 19's (the same ECO moves and
final figures), and its top equals copy G of ``closure14.rst`` (section
"Before run 20"), which was built from run 19's placed top: the final
netlist is the same file and the flow's final summary the same lines.

What the release runs left out, as their notes say: the kit's extra DRC
rules and the density rules, DRC and LVS inside the SRAM macros and inside
the partitions at the top (passed in the partition's own run), and antenna
rules at the partition inputs of the top, which the strict antenna deck on
the merged top's GDS covers (two nets between 200 and 220, worst 205.9,
``run20_checks.txt``).

Runs 11 and 12: the release runs of 1.0
=======================================

Run 12: the release run on a new machine
----------------------------------------

Run 11's build folder was lost with the machine it ran on, and with it the
views that ``make views`` copies. Run 12 is therefore the release run again,
on a new machine of the same kind, with the sign-off command at version
1.6d:

1. A clean checkout of commit 4c9d49a, whose flow inputs are those of
   commit 41897cb, with ``build/`` a link to an empty folder and an empty
   HOME, and ``make signoff`` in it with nothing else running. It built both
   levels from the RTL to GDS, ran the whole sign-off command at each level
   and ``make -k own-checks``, and ended with exit status 0 after 82
   minutes. The flow took 21 minutes for both levels at 8 threads (the
   partition's synthesis log at 18:51, the top's GDS log at 19:11).
2. ``signoff run signoff/mfi_part.toml --release`` and then
   ``signoff run signoff/mfi_top.toml --release``, each with its own
   ``--out`` (``build/signoff/release_<level>``).
3. ``make views RUN=12``, ``make scan-map``, ``make flat-excerpt RUN=12``,
   ``make pin-table RUN=12`` and ``make pictures RUN=12`` on the same build
   folder. The manifest step passed: "views_manifest: PASS 27 views of run
   12, commit 4c9d49a". Its manifest is copied to ``views_manifest.rst``.
   The scan map came out equal to the committed one, and the flat timing
   excerpt and the pin table differ from run 11's only in the run number.

Every verdict and figure that run 11 printed came out the same in run 12:

* whole and release sign-off: SIGNOFF PASS ``mfi_part``, 30 passed, not
  applicable frozen, rebuilt, levels and faults; SIGNOFF PASS ``mfi_top``,
  32 passed, not applicable frozen and rebuilt, all nine planted faults
  shown. The figures lines of the release runs equal those below, and the
  record check passed at both levels (17 and 18 items).
* mutants: ``mfi_part`` 26 of 30 and 19 of 20, ``mfi_top`` 27 of 30 and
  20 of 20, with the same survivors.
* ECO stage: the partition ended at +0.130 ns with no change, the top
  resized five cells, swapped pins on two and routed 18 nets again, ending
  at +0.175 ns.
* own checks: each line of ``run11_checks.txt`` stands in run 12's log,
  but for the antenna report's folder (``run12_checks.txt``).
* the sign-off's parasitics of each corner equal the flow's copies of the
  same corner, at both levels, but for the date line.

Run 11's build files were not there, so its layouts were not compared with
run 12's byte for byte.

Run 11: the first release run
-----------------------------


What was run
~~~~~~~~~~~~

1. A clean checkout of commit 41897cb, with ``build/`` a link to an empty
   folder, and ``make signoff`` in it with nothing else running. It built
   both levels from the RTL to GDS (synthesis, floorplan, placement, clock
   tree, global and detailed routing, the ECO stage, fill and GDS; the
   partition's views, each corner in an OpenROAD session of its own), then
   ran the whole sign-off command at each level and ``make -k own-checks``.
   The flow took 22 minutes for both levels (the partition's synthesis log
   at 15:49, the top's GDS log at 16:10) at 8 threads.
2. The checkout moved to commit 18a35a0, which changes only own checks and
   records. The stamps of every flow stage stayed as they were, so nothing
   was rebuilt. On the same build folder it then ran
   ``make check-bist-netlist`` (BIST also started over APB),
   ``make check-flat-timing`` (with the ``pclk`` arrivals),
   ``make flat-excerpt RUN=11``, ``make scan-map``, ``make views RUN=11``,
   the pin table and ``make pictures RUN=11``.
3. ``signoff run signoff/mfi_part.toml --release`` and then
   ``signoff run signoff/mfi_top.toml --release``, each with its own
   ``--out`` (``build/signoff/release_<level>``), so that the whole runs'
   folders, which the views and the top's check of levels read, stayed as
   they were.

Repeatability
~~~~~~~~~~~~~

Run 11 built everything from an empty folder. Its final DEF and netlist of
both levels, its partition abstract and Liberty views and its partition SPEF
(apart from the date line) equal run 10's byte for byte. The GDS files of
both levels differ as files, and KLayout's layout comparison finds the same
cells and shapes in them. In the ECO stage the top again
started at -0.794 ns on the scaled extraction, resized the same five cells,
routed 18 nets again and ended at +0.175 ns; the partition's ECO changed
nothing (+0.130 ns). The record checks of both whole sign-off runs compared
the figures with ``runs/signoff.csv`` and passed.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - whole sign-off, ``mfi_part``
     - SIGNOFF PASS mfi_part: 30 passed; not applicable: frozen, rebuilt,
       levels, faults
   * - whole sign-off, ``mfi_top``
     - SIGNOFF PASS mfi_top: 32 passed; not applicable: frozen, rebuilt
   * - release sign-off, ``mfi_part``
     - SIGNOFF PASS mfi_part: 30 passed; not applicable: frozen, rebuilt,
       levels, faults
   * - release sign-off, ``mfi_top``
     - SIGNOFF PASS mfi_top: 32 passed; not applicable: frozen, rebuilt
   * - own checks (``make -k own-checks``, then the two rerun checks)
     - all pass, ``runs/run11_checks.txt``

Figures of the release sign-off runs:

.. code-block:: text

   mfi_part: bench_load_cycles=8192 bench_integrate_cycles=4115 bench_bist_cycles=15371
     synth_cells=17754 die_area_um2=1.6244e+06 core_area_um2=1.5677e+06 cell_area_um2=3.5847e+05
     wire_length_um=1.0926e+06 power_mw=20.358 period_ns=10 setup_slack_ns=0.50219
     hold_slack_ns=0.071438 timed_endpoints=12351 exceptions=4 excepted_endpoints=0
   mfi_top: bench_load_cycles=8192 bench_integrate_cycles=4115 bench_bist_cycles=15371
     synth_cells=3077 die_area_um2=7.5693e+06 core_area_um2=7.2787e+06 cell_area_um2=1.7424e+05
     wire_length_um=1.2495e+06 power_mw=88.671 period_ns=10 setup_slack_ns=0.36983
     hold_slack_ns=0.072676 timed_endpoints=15394 exceptions=14 excepted_endpoints=3058
     max_delays_ns=10

Mutants: ``mfi_part`` 26 of 30 (86.7%) and 19 of 20 in the control draw,
``mfi_top`` 27 of 30 (90.0%) and 20 of 20, against bars of 26 and 14. The
survivors are explained in ``mutant_survivors.rst``. All nine planted faults
of the top were shown.

What the release runs left out, as their notes say:

* the kit's extra DRC rules, which a release of over 10,000 cells leaves
  out at both levels (the whole runs did not run them either), and the
  density rules
* DRC and LVS inside the SRAM macros, which are the kit's black boxes, and
  inside the partitions at the top, which passed in the partition's own run
* antenna rules at the partition inputs of the top, for want of antenna data
  in the partition's LEF; the strict antenna deck on the merged top's GDS
  covers these nets (``run11_checks.txt``)

Hand-off views
~~~~~~~~~~~~~~

``make views RUN=11`` wrote 27 views and ``MANIFEST.rst`` into
``build/views/`` (162 MB). The manifest step checked that each view equals
its source, that each Liberty view and each SPEF is at its corner, that the
sign-off runs read the final databases, and that the top's GDS holds the
partition's layout. The views are build outputs, not committed.

The constraint files among these views, and among run 12's, are the
flow's mode files as ``make views`` copied them. They read the shared file
by its path in the project and the sign-off command's procedure file, so
they do not stand alone, and a chip flow stops at their first command.
Later views carry one standalone file for each mode and corner (*Runs*,
hand-off constraints).
