Verification plan of lismore-mfi
================================

Every result word of the integrator is a fixed function of the hypothesis
table and the 8,192 beats of a window, with exact products and sums and one
defined rounding. A bit-exact model can therefore predict every word that
leaves the block, and the testbench compares against it word for word. The
rest of the behaviour (flow control, the APB crossing, resets, memory BIST)
is checked by the testbench from the *Interface of lismore-mfi*. Timing,
layout and the physical targets are checked by the ``signoff`` command and by
a few scripts of our own.

All twelve runs of the testbench pass on the RTL (``signoff run --only bench``
on both levels), and they give the measured figures of the specification.
Both levels go through the flow to GDS, and the checks that need a clock
tree, routing or a layout run on the final databases: the whole sign-off of
each level and the project's own checks below.

Reference model
---------------

``model/mfi_model.py`` is written from the interface's sections "Number
formats", "Spectra", "Results" and "Hypothesis table", in Python with the
standard library only. It covers the table entry fields, the beat order, the
rotation, the coherent sum, the reduction with rounding, the magnitude with
saturation, and the peak with its tie rule. Given a case it prints or checks
the 32 result words::

   python3 model/mfi_model.py tests/cases/window_a --check

``model/gen_cases.py`` writes the cases into ``tests/cases/`` from fixed
seeds, so running it again changes nothing. Each case is a table
(``NAME.table.hex``), the beats of one window (``NAME.beats.hex``) and the
expected results (``NAME.expect.hex``), all plain hex for ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``window_a``
     - a noise floor with a few strong targets at chosen cells and
       hypotheses, and a table computed from a Doppler model
   * - ``window_b``
     - the same kind of window with another seed and another table, used by
       the reset, back-pressure and BIST runs
   * - ``extremes``
     - full-scale samples and rotors that saturate ``mag``, the negative full
       scales -32768 and -2048, equal magnitudes at different hypotheses, and
       all-zero cells
   * - ``masked_writes``
     - a list of APB table writes (``NAME.writes.hex``) with both frames of
       one macro word written separately and byte writes with partial
       ``pstrb``, whose final table state and results are given

``python3 model/mfi_model.py --selftest`` works a few small examples by hand
(sample, rotor, products, sum, rounding, square), checks the saturation, the
tie rule and the beat order, and regenerates every case to compare it with
the committed files.

Testbench
---------

The testbench (``tb/mfi_tb.sv``, module ``mfi_tb``) is self-checking and is
written from the specification, independently of the RTL. It drives
``mfi_top`` as the Doppler engine, the detector and an APB master, and reads
the model's cases with ``$readmemh``. The design descriptions are
``designs/mfi_top.json`` and ``designs/mfi_part.json``. The partition has no
bench of its own and is tested where it stands, in all four instances.

Cells are independent, so a window with its cells rotated by some number
of places gives the same peaks, rotated. The testbench uses this to make
distinct windows from one case and one table. Every run checks these rules
in every cycle:

* The data on both valid/ready ports is stable while valid is high and
  ready is low.
* Results leave in cell order and equal the model's words.
* ``pready`` and ``pslverr`` behave as the interface's section "APB" gives.
* No port accepts a transfer while the logic behind it is in reset.
* Every macro keeps to the datasheet's access rules (see "Macro models"
  below).

.. list-table::
   :header-rows: 1
   :widths: 18 57 25

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - ``window_a`` three times back to back, with its cells rotated by 0,
       21 and 10 places, ``spec_valid`` and ``res_ready`` held high. Every
       window must load in 8,192 cycles. The figures come from the second
       window, which loads while the first drains: ``FIGURE load_cycles``
       8,192 and ``FIGURE integrate_cycles`` 4,115. Gives the activity for
       power.
     - throughput, R6
   * - ``bist``
     - A BIST run from ``test_bist_start`` with a stray beat offered, and
       one from ``CTRL.BIST_START`` in mid-load, with done and pass checked
       on the pins and in ``STATUS`` and ``BIST_FAIL`` and the march data
       read back from the table. Prints ``FIGURE bist_cycles`` (15,371 for
       the first run). Then the table is written again and the ``extremes``
       window checked, and a core reset must clear the done and pass pins,
       ``STATUS`` and ``BIST_FAIL``.
     - memory BIST
   * - ``table_writes``
     - The ``masked_writes`` case, read back over APB, then its window
       against the model.
     - R1
   * - ``backpressure``
     - ``res_ready`` held low for more than 8,192 cycles while the next window
       is sent, with random gaps on both ports. Both windows checked.
     - R3
   * - ``bist_midwindow``
     - BIST started over APB in mid-load and in mid-integration. During the
       run ``spec_ready`` and ``res_valid`` stay low and table accesses answer
       with ``pslverr``. The source sends the rest of the interrupted window,
       which must be dropped, then a new table and a full window.
     - R4, R10
   * - ``resync``
     - A core reset alone in mid-load with the source going on, and a
       ``spec_first`` in mid-window. ``STATUS.SPEC_RESYNC`` is checked and
       cleared, and the ``extremes`` window follows.
     - R10, number formats
   * - ``reset_core``
     - ``rst_n`` alone at its minimum length, in mid-traffic, after an odd
       number of accesses and in each cycle of a crossing. An APB access and
       a beat in the first cycle after the release. Registers and table are
       checked afterwards, and no request may be repeated or invented.
     - R2, R5, R11
   * - ``reset_apb``
     - ``presetn`` alone at its minimum length, in mid-access and in each
       cycle of a crossing, with an access in the first cycle after it.
     - R2, R11
   * - ``reset_both``
     - Both resets together and overlapping, at their minimum lengths, from a
       random start state (``+seed``).
     - R2, R11
   * - ``apb_map``
     - ``ID``, unused words of the register window and unmapped addresses,
       which complete at once and read zero, and the ``STATUS`` write-1-to-clear
       bit.
     - APB decode
   * - ``bist_faults``
     - Ten BIST runs, started alternately from the pin and from ``CTRL``.
       A fault is planted in one macro model for each of the first eight:
       a stuck bit in a random bank of each partition in turn, one in each
       table macro, then a bridge in a bank of partition 0 and one in a
       table macro. Each must end with ``test_bist_pass`` low, ``STATUS``
       at ``BIST_DONE`` alone and exactly that macro's bit in
       ``BIST_FAIL``, and the model must have served the faulty word. A
       core reset follows each faulty run except the last and must clear
       the pins, ``STATUS`` and ``BIST_FAIL``. After the last faulty run a
       clean run without a reset must pass, because its start clears the
       flags, and so must a clean run after a core reset. 154,568 cycles.
     - memory BIST
   * - ``test_mode``
     - Scan capture mode as the tester sets it: ``test_mode`` raised while
       both resets are low, ``test_scan_en`` low, and ``clk`` and ``pclk``
       on one 40 ns tester clock in phase. Both resets rise on one edge,
       with a window offered and an ``ID`` read set up at once. The beat
       must be taken on the second edge and the read answered in its first
       access cycle, where the synchronizers would hold each side in reset
       for two more edges. Then ``rst_n`` alone in mid-load (``spec_ready``
       low 1 ns after it falls, the next window taken from the second edge)
       and ``presetn`` alone, with table and register accesses and both
       windows checked against the model. Last, scan is left as the
       integration notes give it, and a window after a functional release
       must again start on the seventh edge. 57,593 cycles.
     - reset bypass, capture mode
   * - ``reset_access``
     - ``rst_n`` alone at its minimum length, falling at 181 times from 20
       to 200 ns after the setup edge of one access. The falls are 1 ns
       apart with a fraction that repeats every seven steps, so they land
       at 70 phases of ``clk`` and 140 of ``pclk``. The access is a table
       read (hypothesis 5, frame 1), a ``STATUS`` read with
       ``SPEC_RESYNC`` set, and a table read and a table write 40 cycles
       into a BIST run from ``test_bist_start``. Each must complete within
       four ``pclk`` cycles of the fall, with the right data or with
       ``pslverr`` and ``prdata`` 0. Each read must end both ways somewhere
       in its sweep, so that the falls are known to straddle the
       acknowledge. The refused accesses must always end with ``pslverr``,
       the entry must keep its word and the table macros may take no
       functional write. About 64,000 cycles.
     - R11, core reset in mid-access
   * - ``reset_table_write``
     - A table write without a reset gives the ``clk`` edge on which its
       write reaches the macro, as the macro model's pins show it. The same
       write is then repeated from the same phase of both clocks with
       ``rst_n`` falling from 20.3 ns before that edge to 10.3 ns after it,
       0.15 ns at the closest. The entry must hold its old or its new word,
       whichever the macro's write count gives, and the macro may take no
       other write. The other frames of the word are read after each write,
       and the whole table at the end. The macro's setup and hold rule
       (see "Macro models") judges the pins. About 39,000 cycles.
     - core reset next to a table write

The last nine runs take the seeds 2 to 10 (``+seed``), which set the
random gaps, the reset points, the phase between ``clk`` and ``pclk`` and the
planted faults.
The three figures are held to the specification's limits by the goals of the
top's limits file (8,192, 4,200 and 20,000 cycles). The testbench can't
override parameters, so it runs only the lane count that ``mfi_pkg`` sets.

The sign-off takes at most twelve runs, so ``reset_access`` and
``reset_table_write`` share runs with older tests. A run may name several
tests, separated by commas, which follow one another. ``reset_table_write``
follows ``reset_core`` (``+test=reset_core,reset_table_write +seed=5``) and
``reset_apb`` (seed 6), and ``reset_access`` follows ``reset_both`` (seed 7)
and ``apb_map`` (seed 8). Each adds under a second to its run. With them,
``signoff run signoff/mfi_top.toml --only bench`` gives
``rtl_simulation_s`` 10.7 for all twelve runs together, against 8.7 before.

Macro models
~~~~~~~~~~~~

The testbench has its own models of the two macros, in
``tb/mfi_sram_models.sv`` under the macros' names. Each one instantiates the
kit's behavioural core (``SRAM_1P_behavioral_bm_bist``) unchanged, just as the
kit's model does, and adds the datasheet's access rules and a fault that the
testbench can plant. The sign-off command uses a module of the bench in place
of the kit's model of the same name, on the RTL and on both netlists. We put
the rules and faults there because the bench may not reach into the design
by hierarchical name or ``bind``, and because the macros keep their names in
the netlists, where the wrappers are gone.

Each model takes its macro number in ``BIST_FAIL`` order from its instance
path (``u_part``\ *p* and ``g_bank[``\ *f*\ ``]`` give 4\ *p* + *f*,
``g_macro[``\ *m*\ ``]`` gives 16 + *m*). Every run fails unless exactly one
model answers to each of the 18 numbers. Once the core reset has acted, the
models check these rules on every clock edge, and a break fails the run:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - From
   * - ``A_MEN`` and ``A_BIST_MEN`` low on the edge before and the edge after
       a change of ``A_BIST_EN``
     - the datasheet's note under "Operation Tables"
   * - ``A_MEN`` low while ``A_BIST_EN`` is high, and ``A_BIST_MEN`` low
       while it is low, because the macro ignores that side and the access
       would be lost
     - the datasheet's operation tables, and the interface's section
       "Memory BIST", which keeps the functional bank ports idle in a run
   * - ``A_DLY`` high
     - the datasheet's introduction

Read and write enable together are a write-through, which the datasheet
lists as a normal operation, so the models accept it. The ``bist`` and
``bist_faults`` runs also fail unless every model has seen ``A_BIST_EN``
change twice per BIST run, so that the first rule is known to have been
judged.

A planted fault acts on the read data of one word, so the kit's core stays as
it is. A stuck bit reads as 0 or 1 whatever was written. A bridge reads the
AND of two neighbouring bits in both of them. March C- writes solid data,
which puts equal values in neighbouring bits, so only the checkerboard
elements find a bridge.

The model of the table macro also holds its pins to the datasheet's setup
and hold times. A change of ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``,
``A_DIN`` or ``A_BM``, or of the same pins of the BIST port, from 0.974 ns
before a rising clock edge to 1.380 ns after it fails the run. These are
the largest setup and hold times over all slews in the kit's slow-corner
Liberty of the macro (1.08 V, 125 C), on ``A_MEN`` and on ``A_ADDR``. We
judge every change, although the Liberty times ``A_ADDR``, ``A_DIN`` and
``A_BM`` only for an enabled access. The simulation has no delays, so a
flop that drives a pin changes in the time step of its clock edge, in later
delta cycles on the netlists, and such a change passes. Any other change
comes from an asynchronous path, such as a port register that the core
reset clears. It would corrupt a write in silicon but not in the
simulation, so this rule is what shows it. The rule is judged from the
start of every run, whatever the resets, because the flag that enables the
other rules falls with ``rst_n``, at the moment such a register changes. The
model also counts the functional writes of each table macro, with the time,
word and mask of the last one, which ``reset_access`` and
``reset_table_write`` compare with the table.

Rounding bench
~~~~~~~~~~~~~~

``tests/rounding_tb.sv`` (module ``rounding_tb``) is a second bench of
``mfi_top``, listed as ``[[extra_bench]]`` in the configurations of both
levels. It counts for coverage and mutants, not at a release. Each of its
two runs (``+seed=1`` and ``+seed=2``) writes a table in which every
hypothesis has the same rotors and sends one window in which every bin of a
cell and frame holds the same sample, so each cell's peak is hypothesis 0
and the bench computes the 32 results itself from the number formats. Frames
1 to 3 are random. Frame 0 is rotated by cos = 1/2048 and sin = 0, and its
sample is chosen so that ``aI`` and ``aQ`` of each cell land from 4 below to
3 above a rounding boundary of the reduction. A sum on the boundary changes
its reduced value only for a negative error, and a sum one below it only for
a positive one. Local cells 0 to 3 of every partition are therefore placed
so that each lane has both cases in both sums:

.. list-table::
   :header-rows: 1

   * - Local cell
     - Lane
     - ``aI``
     - ``aQ``
   * - 0
     - 0
     - on the boundary
     - 1 below
   * - 1
     - 1
     - on the boundary
     - 1 below
   * - 2
     - 0
     - 1 below
     - on the boundary
   * - 3
     - 1
     - 1 below
     - on the boundary

Local cells 4 to 7 repeat the pattern ``p`` units further out in partition
``p`` (for example 3 above and 4 below in partition 3). An error of either
sign in either sum of any lane thus changes a result. A run takes about
29,000 cycles.

We wrote it for a mutant that the main bench lets through, which flips
bit 0 of a low product register (``q_cos_low``) in one lane and so moves
``aQ`` by 2 or 4. With bit 0 of ``q_cos_low`` flipped in lane 0 of every
partition (a copy of ``rtl/mfi_part_lane.sv`` built like the bench), both
runs fail on 7 of the 16 cells of lane 0, for example::

   BENCH FAIL cycle 28803: cell 0: result 0000185a20, expected 0000185069 (hypothesis 0, mag 1595936 against 1593449)

The same flip in lane 1, or of ``i_cos_low`` in lane 0, is caught as well.

Mutants
-------

The draw of ``signoff run --only mutants`` follows the RTL's expression text,
so edits elsewhere seldom move it. With the macro models and the
``bist_faults`` run, release 1.0 caught 27 of 30 in the top's general draw
and 20 of 20 in its control draw, and 26 of 30 and 19 of 20 in the
partition's, against bars of 26 and 14. Before them both levels caught 25
of 30. The clock gating of release 1.1 moved the draw. With the rounding
bench the top catches 27 of 30 and 20 of 20, and the partition 27 of 30 and
20 of 20. The release counts the main bench alone, which catches the same
except in the top's general draw, 26 of 30. *Surviving mutants* gives the
runs that caught the earlier survivors, and for each remaining survivor the
reason that no check shows it.

On the present RTL, ``signoff run signoff/mfi_top.toml --only
coverage,mutants`` gives 27 of 30 and 20 of 20 (26 of 30 by the main bench
alone) and covers all 641 lines and 254 branches, with ``reset_access`` and
``reset_table_write`` and without them alike. The two tests add about a
quarter to the mutant check's time, 222 s against 179 s.

Project scripts
---------------

Our own scripts cover what the sign-off command does not measure. Each exits
non-zero with a line per miss, and a script that can't run fails. Each was
seen to fail on a bad input. For the newer scripts that bad input is a
``[[fault]]`` entry in ``signoff/mfi_top.toml``, which the top's sign-off run
plants in a copy of the project and expects the script to catch.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Script
     - What it checks
     - Bad input
   * - ``scripts/reset_xprop.sh``
     - A short four-state simulation in Icarus in which no control output
       (``spec_ready``, ``res_valid``, ``pready``, ``pslverr``,
       ``test_bist_done``, ``test_bist_pass``, and ``pk_valid`` and
       ``bist_fail`` of each partition) is unknown after both resets.
     - a reset left out
   * - ``scripts/scan_shift.sh``
     - A pattern shifted through each of the ten chains of the final
       netlists at once, each chain's length equal to the chain map. The
       functional enable (``GATE``) of every ``sg13g2_slgcp_1``, found by
       cell type, is tied low in the simulated netlist, so a register
       behind a clock gate shifts only if ``test_scan_en`` opens its gate.
     - a chain length off by one, and table macro 1's capture gate with
       its test enable tied low (``make check-scan-shift-fault``)
   * - ``scripts/bist_netlist.sh``
     - Two BIST runs on the assembled final netlist (the top with its four
       partitions and the kit's macro models), the first started from
       ``test_bist_start`` and the second by a write of ``CTRL.BIST_START``
       over APB. Each must end on ``test_bist_done`` within 20,000 cycles,
       with ``test_bist_pass``, ``STATUS`` and ``BIST_FAIL`` as expected and
       the whole march at every macro. The same two runs with a stuck bit in
       one bank model must report that bank alone in ``BIST_FAIL``.
     - a clean run that expects a failing bank
   * - ``scripts/check_floorplan.tcl``
     - On a database of one level: utilization within 3 points of the
       floorplan target, outline and aspect, macros fixed, on the grid, in
       the core and oriented as planned, halos, port edges, signal and supply
       layers, chain balance within 20%, and at the top the plain channels
       between partitions at most 60 um.
     - fault ``channel_partition_moved``
   * - ``scripts/flat_timing.sh``
     - The top's and the partition's final netlists linked flat, each
       partition instance with its own SPEF, in one session per mode
       (``func``, ``shift``, ``mbist``) and corner (slow, typical, fast)
       with 5% OCV: setup and hold, unconstrained endpoints and unannotated
       nets. From the same sessions, the clock arrival at every flop and
       SRAM clock pin of both levels: insertion at most 5.1 ns, flop skew
       and all sinks within 0.7 ns, each SRAM 0 to 0.3 ns ahead of the
       flops' mean. It reports the arrival of ``pclk`` at every APB
       register (insertion, skew and mean; no limit is set for them) and
       fails if no register is clocked by ``pclk``. Hold buffers under 10%
       of cell area on each level.
       It also lists the worst path of every port at the slow corner with
       its logic gates, buffers and routed wire (``port_paths.tsv``).
     - faults ``flat_late_clock_leaf``, ``flat_slow_partition_input``,
       ``flat_hold_buffers``
   * - ``scripts/ir_drop.sh``
     - Static IR drop of each level with the activity of 240 BIST cycles in
       which all 18 macros write, from a VCD of the assembled netlist, and
       the sum of the top's drop at the partitions' supply pins and the
       partition's own drop, per rail, for the BIST and the functional
       workload: at most 1.5% per level and 3% in all. It names the pins
       each rail is fed at, the current of each level and the worst
       instance.
     - fault ``ir_drop_one_supply_pin``
   * - ``scripts/broadcast_latency.sh``
     - The register stages from each table macro's read data to every
       bank's address pins, traced through the final netlists of both
       levels: at most 4 and equal in all four partitions, and the
       broadcast's side signals equally deep in all four.
     - fault ``broadcast_extra_stage``
   * - ``scripts/dout_trace.sh``
     - Every ``A_DOUT`` bit of the 18 macros, followed through the final
       netlists of both levels to the D pin of its capture flop, which must
       be the capture register bit that the RTL gives it. Only buffers,
       inverters and delay cells may lie on the way. Any other cell, a scan
       data pin, a port or a bit without a register is a miss, because no
       read data leaves its level before the capture register.
     - fault ``dout_trace_mux``
   * - ``scripts/antenna_strict.sh``
     - The kit's antenna deck, made stricter at run time so that a diode
       counts only where it joins the net below the metal judged, on the
       top's GDS with the four partitions merged in: no ratio over 220.
     - fault ``antenna_long_wire``
   * - ``scripts/scan_patterns.sh``
     - The STIL file of the stuck-at patterns written from the ATPG's
       list, and every pattern in it applied to the final netlists of both
       levels with the kit's cell and macro models: the chain test and the
       first four patterns through the pins, the rest loaded into the flops
       directly. Every unloaded bit and output strobe that is not X must
       match. A seeded sample of 240 faults that the ATPG counts as detected,
       each tied at its pin in a copy of the netlist, must each give a
       mismatch with its pattern (section "Scan patterns" below).
     - a broken chain, a flipped expected bit, a fault that a net force
       misses (``tests/faults/scan_patterns_plants.sh``)
   * - ``scripts/atpg.sh``
     - Test models of both levels and the whole block from the final
       netlists and the kit's Liberty, stuck-at patterns by quaigh 0.0.6 per
       level, the merge, and the grading of every pin fault of the whole
       block by the project's three-valued simulator (``tools/atpg``), with
       each step's time and peak memory. It passes at 95% test coverage of
       the whole block and fails below it (specification, section
       "Stuck-at test").
     - a cell the Liberty does not define, a flop on no chain, a chain map
       without one flop (``make atpg-plants``)
   * - ``scripts/scan_map.sh``
     - Writes the scan chain map at the top's pins (``runs/scan_chain_map.txt``)
       from the stitch reports of both levels, with the clock port of every
       flop, which ``scripts/scan_clocks.tcl`` traces in the final database
       through the clock tree's buffers, inverters and clock gates. It fails
       if a chain's length differs from its list or a flop's clock is not
       traced to a port.
     - a database of the other level
   * - ``scripts/flat_excerpt.py``
     - Writes the short excerpt of the flat timing reports
       (``runs/flat_timing_excerpt.txt``): the worst setup and hold path of
       every mode at each corner, each checked against the session's own
       figure, and the whole worst setup and hold paths.
     - a report whose worst slack differs from its session's figure
   * - ``scripts/write_views_sdc.sh``
     - Writes the hand-off SDC of each level, mode and corner from the
       flow's SDC on the final database, and times each file against the
       flow's SDC on the same database and parasitics: the same endpoints
       timed, the same worst slacks, every endpoint within 0.01 ps.
     - a reference arrival taken from the wrong side (output delays off by
       the register's early to late spread)
   * - ``scripts/views_check.sh``
     - Reads a folder of hand-off views in an empty temporary folder with
       the kit alone: every level, mode and corner timed in OpenSTA, the
       abstracts in OpenROAD, the GDS in KLayout, the scan chain map and
       the manifest. Any warning, unannotated net, SDC that sources a file,
       unconstrained endpoint or unbounded input, negative slack or file
       that no step read is a miss (integration notes, section "Hand-off
       views").
     - release 1.0's views, a missing SPEF, an output delay removed
   * - ``scripts/power_breakdown.py``
     - The power of each level from the final database, by cell class and
       by unit, for the sign-off's workload activity, the integration phase
       of its last window alone and 240 cycles of BIST. Each instance is
       placed in one unit by its name, and the sum of the classes must
       equal the sign-off's ``power_mw`` within 0.5%
       (``make power-breakdown RUN=N``; ``tests/faults/power_breakdown_faults.sh``).
     - a missing activity file, an instance that no unit rule places
   * - ``scripts/power_compare.py``
     - Writes the power of two releases side by side by class and by unit
       (``make power-compare``) from the committed breakdowns, and fails
       where a table's rows do not add up to its total
       (``tests/faults/power_compare_faults.sh``).
     - a missing file or section, a row without figures, a class 1 mW off
       its total

``make own-checks`` runs all of them on the final databases but the two
views scripts, which ``make views`` and ``make check-views`` run, and
``make check-reset-xprop`` is also part of CI. The testbench itself has a
fault too: ``reset_bypass_removed`` takes the scan bypass out of the core
reset, which the scan capture step of bench run ``reset_core`` and bench
run ``test_mode`` must catch.

Every clock gate added for release 1.1 has a patch in ``tests/faults/`` that
holds it shut (``gate_shut_*.patch``), and each one makes the bench fail.
Four of them are ``[[fault]]`` entries, so the sign-off plants them in every
whole run: the products stage and the bank capture gates in
``signoff/mfi_part.toml``, and the distributor's and the result queue's gates
in ``signoff/mfi_top.toml``. The other ten were run once by hand (*Clock
gating*). A patch that holds each gate open (``gate_open_*.patch``) gives the
ungated reference for a power run and is not a fault.

``scripts/gating_diff.sh`` (``make check-gating-diff``) is run by hand after
a change to the gating. It builds the RTL and the RTL of an earlier commit
(``BASE``, release 1.0 by default) side by side in Verilator, drives both with
the same random beats, APB transfers, results back-pressure, core and APB
resets and BIST starts, and compares every output in every cycle and the lane
results whenever peak tracking reads them. Both designs start from zeros. It
fails on any difference, and when no integration finished, so that nothing
was compared. It also fails when a module of the earlier commit keeps the
name of a current module, because Verilator would then build one of the two
for both designs and compare it with itself. With the last lane stage's gate
held shut in a copy it failed on the first window.

Scan patterns
-------------

``make scan-patterns`` (``scripts/scan_patterns.sh``) checks the stuck-at
patterns as the tester gets them. It writes the STIL file from
``build/atpg/patterns.txt`` and reads it back with ``scripts/stil_read.py``,
which turns it into vectors for the bench and stops on any statement it does
not understand. The bench, ``tests/scan_patterns_tb.sv``, instantiates
``mfi_top`` from the file's signals and runs in Icarus on the top's and the
partition's final netlists, with the kit's Verilog models of the cells and
the SRAM macros and no delays.

With zero delays the order of events within one time step is the
simulator's. A flop behind more clock buffers than its neighbour then takes
the neighbour's new value. On run 20's netlists the chain test through the
kit's models in Icarus got 7,625 of its 8,637 bits wrong that way. The
bench therefore holds the data input of every flop (``int_fwire_d``, the
output of the model's scan mux) and of every clock gate's latch
(``int_fwire_test``) at its settled value from 0.1 ns before each rising
clock edge until 0.5 ns after it, when the tree has settled. Each flop thus
takes what it had before the edge, as the static timing guarantees, and the
clock still passes through the real tree and gates. The chain test then
returns every bit. The models are not edited, and the held nets are
internal to one cell each. ``+no_freeze`` turns the hold off, to show the
race (*Scan patterns on run 20's netlists*).

The chain test and the first patterns (``SERIAL``, 4 by default) run through
the ten chains from the pins, each in a process of its own that starts with
``test_setup``, loads its pattern with the strobes off, captures and unloads
it. Every other pattern is loaded directly: the bench forces every flop's
data to its load bit for one clock pulse with ``test_scan_en`` high, applies
the capture cycle from the file and reads each flop where the first unload
shift takes it, at the next flop's scan input or at ``test_scan_out``. These
run in 24 groups over ``JOBS`` processes (6 by default). Each
``load_unload`` call in the file must shift the same number of cycles for
every chain, and each chain's bits are mapped to its cells by the file's
``ScanStructures``. Before any simulation, ``scripts/scan_netlist.py``
checks that every link of every chain passes through buffers and delay
cells only, so that a flop's state is the bit that leaves the chain.

For the fault sample, ``scripts/scan_faults.py`` draws 240 faults of class
``DT`` from ``build/atpg/faults.txt`` (seed 20). Each is tied in a copy of
the netlist: an input pin takes a constant in place of its net, an output
pin is left open and its net is driven by the constant, and a partition
cell is tied in a renamed copy of the partition that only its own instance
uses. Each copy runs the pattern that the list names and must give a
mismatch. A force on the cell's input port would not do, because the
simulator applies it to the whole net.

The script ends with ``scan_patterns: PASS`` only when every pattern of the
file was simulated with no mismatch and every sampled fault was caught, and
it prints the wall time and peak memory of each step. Its bad inputs are in
``tests/faults/scan_patterns_plants.sh`` (``make scan-patterns-plants``):

.. list-table::
   :header-rows: 1

   * - Plant
     - Bad input
     - Must give
   * - ``broken_chain``
     - the scan input of chain 1's flop 300 tied low
       (``tests/faults/scan_broken_chain.txt``)
     - mismatches in the chain test, and a miss of the scan path check
   * - ``flipped_bit``
     - one expected unload bit flipped in a copy of the STIL file
     - exactly one mismatch
   * - ``net_force``
     - a detected fault forced on its cell's input port, and the same fault
       tied at the pin (``tests/faults/scan_net_force.txt``)
     - no mismatch with the force, and a mismatch with the tie

``make scan-patterns-dev`` runs the same steps on random development
patterns, with expected values from one direct-load run in which the macros'
read data are held unknown. It checks the plumbing, and the serial unloads
against the direct loads, and gives no verdict.

Sign-off
--------

Sign-off is the installed ``signoff`` command, with one configuration per
level, ``signoff/mfi_part.toml`` and ``signoff/mfi_top.toml``, each of which
includes the locked limits of its level. It checks the testbench on the RTL
and on the netlists, coverage and mutants, equivalence, crossings, timing in
every mode at the slow and fast corners with extracted parasitics, the
electrical rules, the layout, the power grid and static IR drop, DRC and LVS.
The partition is run first, because the top's ``levels`` check needs its
passing run, which it finds under ``build/signoff/mfi_part``::

   signoff run signoff/mfi_part.toml
   signoff run signoff/mfi_top.toml

CI runs ``make ci`` on every landing, which is:

* ``make ci-model``: the model's self-test.
* ``make check-reset-xprop``: the four-state reset simulation.
* ``make ci-signoff-mfi_part`` and ``make ci-signoff-mfi_top``:
  ``signoff run --only lock,design,bench,coverage,mutants`` on each level.
* ``make ci-flow``: synthesis and global placement of ``mfi_part``, which
  fail on an unconstrained endpoint, a constraint that matches nothing, an
  illegal macro or an unconnected supply, and then ``check_floorplan`` on
  that database.
* ``make ci-early-mfi_part`` and ``make ci-early-mfi_top``:
  ``signoff run --early`` on the globally placed partition and on the top's
  synthesized netlist. The top's synthesis reads the routed partition's
  views, so CI also takes the partition to GDS.

``make signoff`` rebuilds both levels from a clean checkout to GDS, runs the
command on each and then the scripts above (``make own-checks``). The design
is signed off when one such run gives SIGNOFF PASS on both levels and every
script passes. Until then each miss stands in ``signoff/pending`` with its
figure, a script's miss under the script's name.

Not covered
-----------

* Lane counts other than the one in ``mfi_pkg`` are not run at the top level.
* Metastability is not simulated. The crossings are held to their structure
  by the sign-off command and exercised by the reset runs at many phases.
* Gate-level simulation has no delays. Timing rests on static analysis.
* Scan is checked for shift on the netlists, and capture mode on the RTL by
  bench runs ``reset_core`` and ``test_mode``. Scan capture is simulated on
  the netlists with the stuck-at patterns, without delays. Its timing rests
  on static analysis, and the fault coverage is the ATPG's figure, of which
  the scan pattern check samples 240 detected faults.
* The macros are simulated with the kit's behavioural core, so BIST is shown
  to run and to report planted stuck bits and bridges, not to find real
  defects. Coupling faults between words, address decoder faults and
  retention are not modelled.
* Dynamic IR drop and the chip's own grid are not analysed. The BIST
  window of the IR-drop script is one march element in which every macro
  writes, which the kit's Liberty gives the highest macro energy.
* The macro power figures rest on the macros' Liberty data, a model of the
  macro and not a measurement, and are estimates.
* The macro rules are checked only in the testbench's runs under the
  sign-off command. The own scripts simulate with the kit's model, which
  checks none of them.
* Setup and hold are checked on the table macros alone, and in a
  simulation without delays, so only pins that change away from a clock
  edge are seen. The bank macros are not checked, because their enables
  (``rtl/mfi_part_banks.sv``) and BIST command (``rtl/mfi_part_collar.sv``)
  come from registers that the partition's reset clears at once, so a core
  reset near a ``clk`` edge moves their pins inside the window. In a copy
  of the bench with the rule on the bank models as well, a core reset 0.3 ns
  before a ``clk`` edge in mid-load moved ``A_MEN`` and ``A_WEN`` of bank 1
  in partitions 0 and 2, and the BIST sweeps of ``reset_access`` moved
  ``A_BIST_MEN`` and ``A_BIST_WEN`` of all 16 banks. A bank word damaged
  that way is never read, because the banks hold exactly one window and the
  next window writes every bank word before its integration reads one
  (*Interface of lismore-mfi*, section "Resets"). That rests on the design's
  order of load and integration, not on a run that damages a bank word.
