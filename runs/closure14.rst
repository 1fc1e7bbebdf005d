Runs 13 to 15: power recovery for release 1.1
=============================================

Release 1.0 draws 20.36 mW in a partition and 88.67 mW for the whole block
under the functional workload (sign-off power check, typical corner). Run
13 is a rebuild of release 1.0 (commit 5609ade) on this machine at 8
threads, made to give the breakdown of 1.0 (``runs/power_breakdown_1.0.rst``)
and the placements for the experiments below. It reproduces run 12's power
figures exactly (20.358 and 88.671 mW). The breakdown put two thirds of the
partition's power into the clock: 6.54 mW in tree buffers, all of them
``sg13g2_buf_16``, and 4.56 mW in flop clock pins, most of them in the two
lanes, which had no clock gate.

Clock tree buffers (attempt 14a)
--------------------------------

The tree builder picked ``sg13g2_buf_16`` for its root, tree and sink
buffers, because the flow named no sink or tree buffer and the builder
characterizes with the largest in the list. On run 13's placement of the
partition, the clock tree stage alone was repeated with other buffers
(clock power from the stage report, slow corner, default activity, so only
the ratios mean anything):

.. list-table::
   :header-rows: 1

   * - Variant
     - Sink, tree, root buffer
     - Clock power
     - Flop skew
     - Insertion
   * - A (release 1.0)
     - buf_16 throughout, dummy loads, 60 um clusters
     - 5.86 mW
     - 0.248 ns
     - 1.722 ns
   * - B
     - buf_2, buf_4, buf_8
     - 2.51 mW
     - 0.506 ns
     - 2.410 ns
   * - D
     - as B, no dummy loads, 90 um clusters
     - 2.08 mW
     - 0.385 ns
     - 2.235 ns
   * - I
     - buf_2, buf_4, buf_4, 150 um apart
     - 1.88 mW
     - 0.419 ns
     - 2.178 ns
   * - J
     - buf_2, buf_8, buf_8, 200 um apart
     - 2.25 mW
     - 0.269 ns
     - 1.663 ns

The same on the top's placement (attempt 14e) took clock power from 3.57 to
1.65 mW with buf_2 leaves, a buf_4 tree and a buf_8 root, and put the
partitions' clock pins 0.3 ns later.

Partition views on the scaled extraction (attempt 14b)
-------------------------------------------------------

The partition's views are now written on each corner's scaled extraction.
As in attempt 10a, the top's global route then detoured its clock: the net
from the ``clk`` port to the root buffer took 4,975 um of routing guides
(893 um in run 13), down the first partition's 10 um side ring to the die's
bottom edge, along it and back up the channel, and the partitions' clock
pins read 4.37 ns where run 13 read 0.65 ns. A second tree net at the
spine's west end took the same way.

The cause is the spine's west end. Between the first partition and the
first table macro it is 102 um tall, and its 69 west ports enter on Metal3
at a pitch of 1.26 um. With Metal3 derated by half for global route there
is less room there than the nets need, and the router moves the cheapest
nets, with one sink each and no timing weight, onto the free side rings of
the partitions' abstracts and the die margin. Probes on the same clock tree
stage database:

* Clock nets limited to Metal4 and Metal5: the root net still took 5,018 um.
* The partitions' side rings and the die margins blocked for routing: global
  route overflowed, so the top does need that room at this derating.
* Metal3 derated by 0.3 at the top alone: no clock net over 1,368 um (the
  spine-end branch, which spans 860 um), and the partitions' pins at
  0.656 ns.

The top's setup now derates Metal3 by 0.3 (``flow/mfi_top/setup.tcl``).

Clock gates in the RTL (attempts 14c and 14d)
---------------------------------------------

The RTL change is recorded in ``runs/clock_gating.rst``. Its first version
gated each of the lanes' eight pipeline stages on its own, one gate a stage
across both lanes. At the clock tree stage of the partition with release
1.0's tree settings this grew the tree from 475 to 729 ``buf_16`` and the
hold buffers from 3,788 to 8,475 um2 (attempt 14c), because each stage
gate's branch spans both lanes and consecutive stages sit on different
branches. With one gate a lane and one for the control pipes the tree had
593 buffers and 5,960 um2 of hold buffers (attempt 14d, variant Q1). The
lanes then sit on two gated branches of 441 flops each, which the builder
hangs early on the tree. Their subtrees are deep, so the partition's own
insertion grew from 1.72 to about 2.2 ns whatever the buffers, and the small
gated branches of the peak cells arrived last:

.. list-table::
   :header-rows: 1

   * - Variant (attempt 14d)
     - Sink, tree, root buffer
     - Clock power
     - Flop skew
   * - Q1 (release 1.0 settings)
     - buf_16 throughout, dummy loads
     - 7.04 mW
     - 0.318 ns
   * - Q2
     - buf_2, buf_8, buf_8, 200 um
     - 3.08 mW
     - 0.770 ns
   * - Q3
     - buf_2, buf_4, buf_4, 150 um
     - 2.29 mW
     - 0.892 ns
   * - Q5
     - buf_4, buf_8, buf_16, 200 um
     - 4.19 mW
     - 0.505 ns
   * - Q8
     - buf_4, buf_16, buf_16, 200 um
     - 4.59 mW
     - 0.431 ns

Run 14
------

Run 14 built both levels with the per-lane gates, Q5's tree in the
partition and, at the top, buf_2 leaves, a buf_4 tree and a buf_8 root
(attempt 14e's choice). The partition routed with +0.033 ns of setup in
the flow and drew 9.19 mW in the sign-off's power check (from 20.36 mW in
release 1.0: clock 2.58, sequential 2.51, combinational 3.34, macros 0.76
mW). Two things were wrong with it:

* Its flop skew was 0.619 ns after routing. The skew buffers that global
  route puts on early leaves were ``sg13g2_buf_2``, and with 90 um leaves
  of eight flops one of them gave 0.52 ns of slew and 0.47 ns of delay,
  which made that leaf the latest of all. The skew buffer is now
  ``sg13g2_buf_4``, counted at 0.18 ns.
* Its SRAMs trailed the flops' mean by 0.010 ns after routing, outside the
  lead window of 0 to 0.3 ns.

The top stopped in global route (GRT-0232, congestion too high in the
incremental route after 251 early leaves got skew buffers). With the
partition's insertion now about 2.2 ns, the top must delay its own flops by
as much, and its small buffers made that delay from many slow levels whose
leaves spread widely.

Tree settings after run 14 (attempts 14f to 14h)
------------------------------------------------

On run 14's top placement with run 14's partition views (attempt 14f), buf_4
leaves and a buf_8 tree spread the partitions' clock pins by 0.16 ns and the
top's flops by 0.53 ns (3.10 mW), and release 1.0's settings by 0.05 and
0.38 ns (3.85 mW). With the partition's own spread of about 0.4 ns the
first comes close to the limit of 0.7 ns over both levels, so the top keeps
release 1.0's tree. Taken to global route on a partition with a buf_16 tree
(attempt 14g) it had no overflow, 0.27 ns of flop skew and the partitions'
pins at 0.92 to 1.00 ns.

The partition's tree took Q8's buffers (buf_4 leaves, buf_16 levels). With
release 1.0's way of hanging the SRAMs on a tree net, its lead was 0.13 ns
at the tree stage and 0.00 ns after routing (attempt 14g), and a window of
0.2 to 0.3 ns found no tree net with room under the fanout limit. Clock
branches of their own aimed at 0.25 ns gave leads of 0.25 to 0.35 ns at
global route and 0.14 to 0.37 ns after routing (attempt 14h, flop skew 0.58
ns). The release settings aim the branches at 0.2 ns and delay a bank that
still leads by more than 0.25 ns at global route.

Attempts 14a to 14h ran the clock tree stage, or the flow up to a stage,
at 2 to 6 threads, so their figures are not those of an 8-thread run. They
judged settings only.

Run 15
------

Run 15 was started as the release run of 1.1 from a clean checkout of
commit 51798e7 and stopped in the top's global route. Two faults showed:

* The partition's banks led the flops' mean by 0.07 to 0.23 ns at the clock
  tree stage, by 0.02 to 0.22 ns at global route and by -0.08 to 0.19 ns
  after routing, outside the window of 0 to 0.3 ns. The ECO stage now moves
  an SRAM clock branch whose lead on the routed database lies outside 0.05
  to 0.27 ns to the tree net whose driver switches earlier or later by the
  difference to 0.16 ns, within 150 um more wire than its present one, and
  routes it again. On a copy of run 15's routed partition it moved three of
  the four branches and left the banks leading by 0.01 to 0.15 ns (flow's
  extraction, slow corner).
* The top's incremental route after repair overflowed in 124 routing cells
  on Metal3 where the channel between the partitions meets the spine, over
  the partitions' inner corners. The top's global route now derates Metal2
  by 0.5 and Metal3 by 0.15.

Run 16
------

Run 16 was the release run of 1.1 from a clean checkout of commit 3cda135,
with ``make signoff SIGNOFF_FLAGS=--record``, because the main figures move
from 1.0's and the sign-off's record check compares them with
``runs/signoff.csv``. The partition came out as in run 15 up to routing,
and the ECO stage then moved three of the four SRAM clock branches::

   Eco: sram_branch_1 led by 0.329 ns, moved from delaynet_5_clk to clknet_1_0_0_clk_regs, for about 0.144 ns
   Eco: sram_branch_2 led by -0.073 ns, moved from clknet_2_1_0_clk_regs to clknet_1_0_0_clk_regs, for about 0.126 ns
   Eco: sram_branch_4 led by -0.076 ns, moved from clknet_2_1_0_clk_regs to clknet_1_0_0_clk_regs, for about 0.122 ns

On a copy of run 15's routed partition the same moves left the banks
leading by 0.012 to 0.151 ns, with setup +0.136 ns and hold +0.058 ns. The
top routed with no overflow (global route: flop skew 0.18 ns, the
partitions' pins at 0.95 to 1.01 ns) and reached its ECO stage at -0.626 ns:
the flow times ``test_mode`` into the reset tree with a budget of 1 ns from
the flops' mean clock arrival, which now lies about 1 ns later than in 1.0,
and the repair on the reset net stopped on RSZ-0074 in the incremental
router. That budget is now 0 ns in the flow's own mode (the sign-off modes
hold ``test_mode`` by case analysis or give it 16 ns at shift). On a copy of
run 16's routed top the ECO then started at -0.235 ns, routed 118 changed
nets again and ended at +0.143 ns. It once stopped after writing its
reports, with "Ambiguous command name" at its last line, and the same stage
on the same copy, sourced inside a Tcl catch, ended without an error, so
the cause is not known. The top's first table macro led its flops by
0.336 ns after routing, where the window is 0 to 0.3 ns, and the ECO step
found no tree net within reach to move it.

Run 17
------

Run 17 repeated the flow on commit 86ac627 in the working build. The
partition came out as in run 16, but for the first bank's branch, which
the ECO now judges at the macro's clock pin behind its delay buffer and
left in place. The top routed with no overflow (global route +0.040 ns).
In its ECO stage the first table macro's branch was moved onto the output
of its own delay buffer, a loop, because the step looked for nets in the
whole tree. The run was stopped there, and the step now leaves out the
branch's own subtree. On a copy of run 17's routed top the corrected stage
moved nothing, routed 24 changed nets again and ended at setup +0.046 ns
and hold +0.055 ns, with flop skew 0.346 ns, insertion 3.367 ns and the
partitions' pins at 1.070 to 1.117 ns. The "Ambiguous command name" stop
of run 16's copy did not come back. The first table macro still leads its
flops by 0.360 ns there (window 0 to 0.3 ns), with no tree net within
reach of its branch, and the other by 0.118 ns.

No sign-off has run on release 1.1's layout yet.

After run 17: the ECO's branch changes
--------------------------------------

Two faults of the ECO stage were found on copies of run 17's routed
databases and fixed before the next release run:

* The branch moves came before the stage took its snapshot of nets and
  before the incremental route began, so the moved nets kept their old
  wires. The sign-off's LVS check on run 17's final partition
  (``signoff run signoff/mfi_part.toml --only lvs``) failed: "opens:
  clknet_1_0_0_clk_regs is in 3 pieces, the smallest with sram_branch_2/A".
  Run 16's partition had the same moves. The stage now decides on its
  changes first and makes them inside the incremental route, so their nets
  get new guides, lose their wires and are routed again. On a copy of run
  17's routed partition the stage made the same two moves, routed 6 nets
  again and ended at setup +0.136 ns and hold +0.058 ns with the banks
  leading by 0.074 to 0.187 ns (flow's extraction, slow corner); after the
  finish stage and the GDS the same LVS check passed (10 of 10 items).
* A macro that leads by more than 0.27 ns, with no tree net within reach
  of its branch, is now delayed at its clock pin by skew buffers, as many
  as come nearest the target of 0.16 ns. On a copy of run 17's routed top
  the stage put two ``sg13g2_buf_4`` in front of the first table macro
  (0.360 ns), routed 35 nets again and ended at setup +0.051 ns and hold
  +0.057 ns with no router marker and no antenna fault; the table macros
  then led the flops' mean by 0.118 and 0.091 ns.

These copies were run at 8 threads for the top and 4 for the partition.

Run 18
------

Run 18 was the release run of 1.1 from a clean checkout of commit 518407e
(``make signoff SIGNOFF_FLAGS=--record``, empty build folder and HOME). The
partition came out as on the copy of run 17 above: the ECO stage moved the
same two SRAM clock branches inside the incremental route, routed 6 nets
again and ended at +0.136 ns. Its partition views differ from run 17's, so
the top was built anew. The top's global route read +0.058 ns, but after
detailed routing the paths from the BIST start synchronizer
(``u_mbist.pin_sync``) into the APB read data (``u_apb.core_rdata_q``)
missed by up to 0.747 ns on the extracted parasitics: long wires through
the spine and a hold delay cell of 1.06 ns on the last gate, placed at the
clock tree stage. At global route these paths were not among the five worst
of their group, whose last had +0.719 ns, so routing cost them at least
1.47 ns. Run 17 had lost
1.1 ns on the same read-data paths from ``bist_running`` between the two
stages. The ECO's setup repair then stopped on RSZ-0074 ("Failed to build
tree from global routes for pin 'fanout5071/X' and net 'net5032': found
route to 1 pins, expected 2"), the error that had stopped run 16 on the
reset net, and the run ended there.

Net ``net5032`` drives two buffers of the ``scan_en`` fanout tree, one of
them in the driver's own global routing cell. On copies of run 18's routed
top the repair stopped the same way with all its moves, with
``-skip_buffering``, with the moves ``unbuffer,sizedown,sizeup,swap``, after
a fresh global route of every net, and with placement estimates set as the
parasitic source; with placement estimates set after an RSZ-0074 it stopped
in the incremental router instead (GRT-0703). With the moves ``sizeup,swap``
it did not stop: at a setup margin of 0.1 ns it resized 10 cells and
swapped 3 pins (+0.107 ns on the route stage's extraction), but after the
changed nets were routed again the same paths missed by 0.083 ns. At a
margin of 0.3 ns it resized 15 cells and swapped 3 pins (+0.334 ns before
routing), and the stage ended at setup +0.162 ns and hold +0.058 ns, with
no router marker and no antenna fault, flop skew 0.303 ns, and the table
macros leading the flops' mean by 0.062 and 0.193 ns (flow's extraction,
slow corner). The top's ECO stage now uses those two settings
(``flow/mfi_top/eco.tcl``); the partition's is unchanged.

Run 19
------

Run 19 was the release run of 1.1 from a clean checkout of commit 422a10d
(``make signoff SIGNOFF_FLAGS=--record``, empty build folder and HOME). The
partition came out as in run 18, and the top's ECO stage as on the copy
above (setup -0.747 ns before, +0.162 ns after, 44 nets routed again).

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Power (mW)
     - Setup / hold (ns)
   * - ``mfi_part``
     - SIGNOFF PASS, 30 passed (goal of 15.0 mW met)
     - 9.533 (release 1.0: 20.358)
     - +0.524 / +0.090
   * - ``mfi_top``
     - SIGNOFF FAIL, 30 passed, failed ``faults`` (goal of 65.0 mW met)
     - 44.559 (release 1.0: 88.671)
     - +0.311 / +0.094

Mutants: 28 of 30 in the partition's general draw (93.3% by the bench
alone) and 26 of 30 in the top's (86.7%), with the control draws passed.
Bench cycle counts are those of 1.0 (8,192, 4,115 and 15,371).

The top's ``faults`` check failed on four of its eleven planted faults:

* ``flat_late_clock_leaf``, ``flat_slow_partition_input`` and
  ``flat_hold_buffers``: flat timing over both levels fails without any
  fault, so none of them can be shown. The own check
  (``make check-flat-timing`` on the sign-off's parasitics) fails the same
  way: at the slow corner the top's flops arrive at 3.026 to 3.350 ns
  (mean 3.207 ns) and the partitions' at 2.608 to 3.066 ns (mean about
  2.855 ns), so the flop skew over both levels is 0.721 ns (limit 0.7 ns),
  the table macros lag the flops' mean by up to 0.238 ns (window 0 to
  0.3 ns ahead), and the spectra input registers at the west end of the
  spine miss hold by up to 0.040 ns, because the port budgets count from
  the flops' mean. Flat setup was +0.136 ns.
* ``ir_drop_one_supply_pin`` no longer failed the drop check: with the
  partition's supply pins cut to the westmost TopMetal1 strap of each rail,
  the gated partition draws 27.6 mW in BIST (37.6 mW in 1.0) and drops
  1.10%, under the 1.5% limit. The fault now keeps a tenth of that strap
  at its south end; on run 19's databases it then drops 1.72% (VSS) and
  fails as it should (``signoff run signoff/mfi_top.toml --only faults``
  with that fault file, 8 of 11 passed, the three above failing as before).

The other own checks passed on run 19: four-state reset, scan shift (ten
chains, 1,900 cycles), BIST on the assembled netlists (15,371 cycles from
the pin, 15,361 over APB, the faulty bank in ``BIST_FAIL`` 0x200), both
floorplan checks, static IR drop (0.088% worst sum, BIST), broadcast
latency (4 stages), the macro read-data trace and the strict antenna deck
(worst ratio 206.6, under 220).

The cause of the skew is the top's tree. The tree builder balances the
top's flops against the partitions' clock pins plus the clock tree latency
that the partition's Liberty view gives (1.436 to 1.885 ns at the slow
corner), and adds chains of ``buf_16`` delay buffers for it (68 in all).
Flat, a partition's flops arrive 1.76 ns after its clock pin on average, so
the top's flops come about 0.35 ns late. Release 1.0's shallower partition
tree did not show it (flat flop skew 0.310 ns in run 12).

After run 19: the top's tree against the partitions' latency
------------------------------------------------------------

The top's tree stage now takes buffers out of the tree builder's delay
chains after the tree is built, as many from each chain as bring the top's
flops' mean to the partitions' clock pins plus ``partition_flop_latency_ns``
(1.60 ns on the tree stage's placement estimates: the 1.76 ns that run 19
gave flat, less the 0.17 ns by which the top's flops moved away from the
partitions' pins between the tree stage and routing). Chains that lead to a
partition's clock pin stay, because they balance the partitions among
themselves: trimmed too, they spread the pins by 0.146 ns at the tree stage
(first copy). The route stage may now repair antennas in more rounds and
with a wider margin; the top takes five rounds at 30%, because on the first
copy one long Metal2 net kept a ratio of 220 through three rounds at 10%.

Both were judged on copies of run 19's placed top, with run 19's partition,
at 8 threads, up to flat timing on the flow's extraction
(``RUN_DIR=<copy> scripts/flat_timing.sh``):

.. list-table::
   :header-rows: 1

   * - Slow corner, flat
     - Run 19 (sign-off's parasitics)
     - First copy, every chain trimmed
     - Second copy, partition chains kept
   * - delay buffers taken out
     - none
     - 23 of 8 chains
     - 22 of 7 chains
   * - top flops' mean (ns)
     - 3.207
     - 2.852
     - 2.878
   * - flop skew over both levels (ns)
     - 0.721
     - 0.520
     - 0.466
   * - SRAM lead, slow / fast (ns)
     - -0.238 to 0.247 / -0.131 to 0.114
     - 0.026 to 0.233 / -0.021 to 0.119
     - 0.058 to 0.219 / 0.005 to 0.132
   * - setup / worst hold over the corners (ns)
     - +0.136 / -0.040
     - +0.376 / +0.050
     - +0.376 / +0.030
   * - verdict
     - FAIL
     - FAIL (an SRAM of partitions 2 and 3 lags at the fast corner)
     - PASS

On the second copy the top's ECO stage moved one table macro branch,
routed 50 nets again and ended at setup +0.148 ns and hold +0.010 ns with
no router marker and no antenna fault; the partitions' pins arrive within
0.023 ns of each other. Hold buffers take 3.82% of the larger level's area.
No sign-off has run on this layout; the next release run makes it.

The power breakdown of run 19 (``runs/power_breakdown_run19.rst``) and its
comparison with release 1.0 (``runs/power_compare_run19.rst``): the
partition draws 9.53 mW (20.36 mW in 1.0), the whole block 44.56 mW
(88.67 mW), and the top's own cells and table macros 6.43 mW (7.24 mW),
over the 5.0 mW target. The top's clock tree buffers take 4.07 mW of it.

Before run 20: the top's tree buffers resized
---------------------------------------------

Run 19's breakdown put 4.07 mW of the top's own 6.43 mW into its tree
buffers: the tree builder, given ``buf_4``, ``buf_8`` and ``buf_16``, took
``buf_16`` for all 425 of them. Free-running, the 68 delay buffers drew
1.27 mW (18.7 uW each, each driving the next alone), the 53 inner H-tree
buffers 1.17 mW and the 38 ``clkbuf_leaf`` buffers 0.91 mW; the buffers
behind the clock gates drew 0.41 mW in all. The tree stage now resizes the
builder's buffers after it has built the tree (``resize_tree_buffers`` in
the tree stage, set in the top's clock file): leaves that drive only
flops to ``buf_4``, delay chains that lead to no partition to ``buf_4``,
and free-running inner buffers with no partition below them to ``buf_8``.
An inner buffer whose net reads a slew over 0.1 ns once the late subtrees
hang on it goes back to ``buf_16``. The trim of the delay chains now
measures the delay of a chain stage (0.148 ns in ``buf_4``, 0.105 ns in
``buf_16``) instead of taking it from the clock file.

Each step was judged on a copy of run 19's placed top, with run 19's
partition and its sign-off figures, at 8 threads: the flow from the tree
stage to the final database, the flow's own flat timing
(``scripts/flat_timing.sh`` on the flow's extraction), and
``signoff run signoff/mfi_top.toml --only power`` (the whole block less
4 x 9.533 mW of partitions gives the top's own figure). Copies G to I were
also timed flat on the sign-off's extraction (``--only parasitics``, then
``PARASITICS=signoff``), as ``make check-flat-timing`` does.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Top's own power (mW)
     - Flat skew, flow / sign-off extraction (ns)
     - Result
   * - run 19
     - none
     - 6.429
     - 0.721 (sign-off)
     - flat timing fails
   * - C
     - 111 leaves and all 68 delay buffers to ``buf_4``
     - not measured
     - not routed
     - partition pins spread 0.144 ns at global route (0.079 before)
   * - D
     - as C, chains above a partition kept (67 of 68 resized)
     - 5.116
     - 0.559 / not timed
     - over the 5.0 mW target
   * - E
     - as D, 28 inner buffers to ``buf_8``
     - 4.976
     - 0.769 / not timed
     - flat skew fails: one ``buf_8`` carried the late subtrees (slew
       0.43 ns routed)
   * - F
     - as E, inner buffers over 0.1 ns of slew back to ``buf_16`` (3)
     - 4.992
     - 0.661 / not timed
     - passes with 8 uW and 39 ps to spare
   * - G
     - as F, dummy loads not counted as a leaf's loads (282 leaves resized)
     - 4.477
     - 0.631 / 0.675
     - passes; SRAM lead at the fast corner 0.012 ns
   * - H
     - as G, no inner buffer resized
     - 4.884
     - 0.674 / 0.722
     - fails on the sign-off extraction: skew, and an SRAM lags the flops'
       mean by 0.016 ns at the slow corner
   * - I
     - as G, ``partition_flop_latency_ns`` 1.45 (seven chain stages out)
     - 4.462
     - 0.508 / 0.547
     - fails: an SRAM of a partition lags the flops' mean by 0.001 ns at
       the fast corner
   * - J
     - as G, ``late_subtree_limit_ns`` 0.2 (17 late subtrees hung higher,
       against 6)
     - 4.598
     - 0.541 / 0.577
     - fails: a table macro lags the flops of both levels by 0.015 ns at
       the slow corner (it led the top's own flops by 0.054 ns)

On copy J the ECO stage was also run with its SRAM branch window raised at
the top (a move below 0.12 ns of lead, aimed at 0.18 ns): it found no tree
net within reach of that macro's branch and changed nothing. That setting
was not kept.

Copy G is the design taken into run 20: it is the only copy on which every
flat figure passed on the sign-off's extraction. Its margins are small:
flop skew 0.675 ns against 0.7 ns at the slow corner, and an SRAM of a
partition leads the flops' mean by 0.012 ns at the fast corner. On copy G
the sign-off's ``slack``, ``clocks`` and ``electrical`` checks passed
(``--only``, setup +0.242 ns, hold +0.095 ns), and flat setup and hold on
the sign-off's extraction were +0.131 and +0.058 ns. Copies I and J show
the two ways out that the partition's timing leaves: the top's flops
earlier give the skew room and make a partition's SRAM lag at the fast
corner; a tighter top tree gives the skew room and leaves the top's flops
later than the partitions', so that a table macro lags.

Run 20: release 1.1
-------------------

Run 20 was the release run of 1.1 from a clean checkout of commit 9b9b3da
(``runs/release.rst``). The partition came out as in run 19, and the top
as copy G: its final netlist is the same file. Both levels end SIGNOFF
PASS in the whole and the release sign-off, all eleven planted faults of
the top are shown, and every own check passes (``runs/run20_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Run 20
     - ``mfi_part``
     - ``mfi_top``
   * - power, workload (mW)
     - 9.533 (1.0: 20.358, goal 15.0)
     - 42.607 (1.0: 88.671, goal 65.0), own 4.477 (1.0: 7.241, target 5.0)
   * - setup / hold, sign-off (ns)
     - +0.524 / +0.090
     - +0.242 / +0.095
   * - flat over both levels, slow corner
     - 
     - setup +0.131 ns, hold +0.058 ns (fast), flop skew 0.675 ns,
       insertion 3.380 ns
   * - SRAM lead, slow / fast (ns)
     - 
     - 0.055 to 0.241 / 0.012 to 0.154
   * - hold buffers
     - 2.04%
     - 3.51%

By class, the top's own power fell most in the tree buffers (3.844 to
2.138 mW against 1.0) and the flop clock pins (2.304 to 1.282 mW); by
unit, in the merge (0.663 to 0.117 mW) and the MBIST sequencer (0.258 to
0.015 mW), both gated (``runs/power_compare_1.1.rst``).
