After run 20: the clock margins
===============================

Run 20 (release 1.1) met the clock budgets over both levels with little to
spare. Flat over both levels on the sign-off's extraction, the flop skew
was 0.675 ns at the slow corner against the limit of 0.7 ns, and 0.332 and
0.233 ns at the typical and fast corners. At the fast corner a bank of a
partition led the flops' mean by 0.012 ns. The aim of this work is a flop
skew of at most 0.60 ns at every corner, every macro at least 0.03 ns
ahead of the flops' mean at the slow and fast corners, and release 1.1's
power goals (15.0 mW a partition, 65.0 mW the whole block, 5.0 mW the
top's own cells and table macros), with every sign-off timing figure still
passing.

Each change was judged on a copy of run 20's build folder under
``/var/cache/lismore-mfi`` (copies K to O), rebuilt by ``make
build/mfi_top/final.gds`` at 8 threads from a checkout of the changed flow
whose ``build`` pointed at the copy. The make stamps reran every stage
whose inputs changed. A change in ``flow/lib`` reruns the partition too,
and a new partition reruns the top from synthesis; the stages that did not
change reproduced run 20's reports exactly (the partition's placement,
tree and global route). On each copy:

* ``scripts/flat_timing.sh`` with ``RUN_DIR`` at the copy, on the flow's
  extraction, and with ``PARASITICS=signoff`` on the sign-off's, after
  ``signoff run signoff/<level>.toml --only parasitics`` at both levels;
* ``signoff run signoff/<level>.toml --only power`` at both levels, and
  ``--only slack,clocks,electrical`` at both levels.

Every ``signoff run`` had an ``--out`` folder of its own.

Where the skew came from
------------------------

The late clock arrival of every sink of run 20 was timed flat in OpenSTA on
the sign-off's extraction, one session a corner, and each flop's arrival
split over the cells of its clock path:

.. list-table::
   :header-rows: 1

   * - Run 20, flat, sign-off's extraction
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - slow / fast
   * - a partition's flops, mean (``u_part0``)
     - 3.008
     - 1.948
     - 1.345
     - 2.24
   * - of which ``buf_16`` stages
     - 2.408
     - 1.566
     - 1.088
     - 2.21
   * - the top's flops, mean
     - 3.074
     - 1.935
     - 1.301
     - 2.36
   * - of which ``buf_4`` stages (chains, leaves)
     - 1.373
     - 0.851
     - 0.567
     - 2.42
   * - of which ``buf_8`` stages (inner levels)
     - 0.201
     - 0.123
     - 0.080
     - 2.53
   * - the top's latest 100 flops, mean
     - 3.315
     - 2.051
     - 1.350
     - 2.46

The partition's tree is mostly ``buf_16``, whose delay grows 2.21 times
from the fast corner to the slow one. The top balances its flops against
it with chains of ``buf_4`` and inner levels of ``buf_8``, which grow 2.42
and 2.53 times, so the top's flops sat 0.097 ns after the partitions' at
the slow corner and 0.034 ns before them at the fast corner. The top's
latest flops hang on the ``buf_8`` levels of its register H-tree and were
0.165 ns after the partitions' latest at the slow corner.

The banks were short of lead at the fast corner inside the partition
already. Three of the four banks of each partition hang on
``clknet_1_0_0_clk_regs`` and led their partition's flops by 0.074 to
0.087 ns at the slow corner and by 0.029 to 0.043 ns at the fast corner,
and the flops of ``u_part0`` and ``u_part1`` arrived about 0.02 ns after
those of ``u_part2`` and ``u_part3`` at the fast corner. The worst bank led the
flops' mean of both levels by 0.012 ns there.

The tree buffers' delay over the corners was measured on chains of eight
cells of each kind with 4 fF of wire a stage, in OpenSTA with the kit's
Liberty, and their power at the typical corner with the clock at 100 MHz:

.. list-table::
   :header-rows: 1

   * - Chain stage
     - slow (ns)
     - fast (ns)
     - slow / fast
     - power, typical (uW)
     - uW per ns, typical
   * - ``buf_4``
     - 0.131
     - 0.054
     - 2.42
     - 4.8
     - 59
   * - ``buf_8``
     - 0.099
     - 0.042
     - 2.33
     - 9.2
     - 150
   * - ``buf_16``
     - 0.096
     - 0.042
     - 2.28
     - 17.7
     - 292
   * - ``dlygate4sd2_1``
     - 0.304
     - 0.126
     - 2.41
     - 3.7
     - 20
   * - ``dlygate4sd3_1``
     - 0.599
     - 0.254
     - 2.36
     - 5.0
     - 13
   * - pair of ``inv_8``
     - 0.081
     - 0.037
     - 2.19
     - 12.9
     - 243

No cell that is cheap to run tracks the partition's ``buf_16`` tree.
``buf_16`` chains would, but they drew 1.27 mW in run 19, against the
0.52 mW that run 20 left under the top's 5.0 mW goal. ``dlygate4sd3_1``
tracks a little better than ``buf_4`` at a fifth of its power for the same
delay, so it carries the bulk of the top's chains from copy K on, with
``buf_8``, ``buf_4`` and the smaller delay cells as the finer last step.
Since the top's flops cannot then meet the partitions' at every corner,
the trim aims them a little ahead at the slow corner, for room under the
skew limit, and keeps them from running so far ahead at the fast corner
that the banks lose their lead.

Copy K
------

Changes (commit "Clock margins, copy K"):

* The partition's ECO moves a bank branch whose lead leaves 0.14 to 0.24 ns
  at the slow corner, or falls under 0.055 ns at the fast corner, to a tree
  net together with up to two delay buffers at the macro's clock pin. The
  ECO stage reported::

     Eco: sram_branch_2 led by -0.073 ns (fast -0.033 ns), now on clknet_0_clk_regs behind sg13g2_buf_8 at the macro, for about 0.195 ns (fast 0.072 ns)
     Eco: sram_branch_3 led by 0.099 ns (fast 0.021 ns), now on delaynet_5_clk behind sg13g2_buf_8 at the macro, for about 0.184 ns (fast 0.060 ns)
     Eco: sram_branch_4 led by -0.078 ns (fast -0.040 ns), now on clknet_0_clk_regs behind sg13g2_buf_8 at the macro, for about 0.190 ns (fast 0.065 ns)

* The top's tree stage rebuilds its delay chains from ``dlygate4sd3_1`` and
  the finer cells, aimed at 1.53 ns from the partitions' pins to its flops'
  mean, and global route trims them again to 1.74 ns at the slow corner
  and no less than 0.71 ns at the fast one.

The banks now lead their partition's flops by 0.166 to 0.188 ns at the
slow corner and by 0.076 to 0.081 ns at the fast one, and every macro met
the lead goal. The flop
skew at the slow corner got worse: the global route trim ran before the
early leaves got their skew buffers, which raised the top's flops' mean by
0.09 ns, so the top's flops sat 0.038 ns after the partitions' (aimed:
0.06 ns before). Its latest flops, 3.24 to 3.32 ns, hung on late subtrees
that the tree stage had moved onto other nets through chains of
``buf_4``; one of these chain cells carried a second subtree and drove
0.23 ns of slew after routing.

Copy L
------

Changes: the global route trim runs after the early leaves are delayed,
aimed at 1.75 ns (slow) and 0.71 ns (fast) from run 20's and copy K's
drifts; a late subtree hangs behind a chain built from the same cells; and
no subtree hangs on a net inside another subtree's chain.

Copy L failed on the flow's own reports: flop skew 1.361 ns at the slow
corner after the ECO stage. The global route trim had swapped the chain in
front of the top's register tree to two ``dlygate4sd3_1`` without moving
them, and the tree builder spreads its chain cells along their route: one
of them drove a 690 um wire (slew 0.632 ns and 1.08 ns of delay at global
route), and the three flops left on that register tree arrived at 4.06 to
4.10 ns flat. Run 20's ``buf_4`` chain had the same spread (a stage of
0.237 ns with 0.156 ns of slew on the next 460 um). A chain is now placed beside
its last cell, so that only the tree buffer ahead of it drives a long wire,
and a delay cell or a late subtree's chain cell takes no further load.

Copy M
------

Changes: a rebuilt chain is placed beside its last cell, and a net driven
by a delay cell or by a late subtree's chain cell takes no further load (no
late subtree, no SRAM branch at the tree stage and no ECO move hangs on
it).

The top's flops now sat 0.061 ns ahead of the partitions' at the slow
corner, as aimed, but they spread 0.731 ns among themselves (2.530 to
3.261 ns, flow's extraction), and the first table macro led the flops'
mean of both levels by 0.318 ns at the slow corner, over the 0.3 ns limit:
the top's ECO aims a table macro at 0.16 ns ahead of the top's own flops,
which now run ahead of the partitions'.

Copy N
------

Changes: the chains back to run 20's ``buf_4`` with a ``buf_8`` and
``buf_16`` tail, and the top's ECO window for the table macros lowered by
the top's lead (0.05 to 0.21 ns, aimed at 0.12 ns).

The flow's own reports showed the top's flops spread 1.076 ns at global
route and 1.114 ns after routing, so flat timing was not run. About 170
flops of the top's register tree sat 0.5 ns late. The chain that feeds it
had grown from 7 cells (1.139 ns) at the tree stage to 9 cells (1.512 ns)
at global route, where the trim had asked for 0.036 ns less. Two faults of
the chain step showed there:

* A chain was measured from its first cell's input. Rebuilt beside its last
  cell, it leaves the wire into the chain (1,172 um and 0.228 ns here) to
  the tree buffer ahead of it, and that delay came on top of the aim.
* The second measure after a rebuild at global route read nets that the
  incremental route had not routed again.

A chain is now measured from the output that drives it, and a chain that
is already built of the chain cells is changed by their table delays
alone. Copies L to N thus also cannot tell whether ``dlygate4sd3_1`` or
``buf_4`` chains give the better tree, and copy O goes back to
``dlygate4sd3_1``.

Copy O
------

Changes: a chain is measured from the output that drives it, a chain
already built of the chain cells is changed by their table delays alone,
and the chains are ``dlygate4sd3_1`` again. The top's ECO window for the
table macros stays as in copy N. The partition is copy K's (the same final
netlist).

The tree stage moved no late subtree this time, and global route evened the
top's flops out to 0.256 ns before trimming the chains::

   Groute: 152 early leaf nets delayed
   Groute: latency to the top's flops 1.709 ns slow, 0.714 ns fast; chains changed by 0.041 ns (fast 0.018 ns)
   Groute: 6 chains of 16 cells, latency to the top's flops 1.756 ns slow, 0.729 ns fast

After routing the top's own flops spread 0.421 ns at the slow corner (run
20: 0.538 ns) and sat 0.073 ns ahead of the partitions' there and 0.088 ns
ahead at the fast corner. Flat over both levels on the sign-off's
extraction::

   level    kind    pins     min     max    mean       (slow)
   top      flop    1203   2.680   3.101   2.909
   u_part1  flop    1836   2.761   3.178   2.994
   u_part1  sram       4   2.807   2.829   2.819
   insertion 3.178, flop skew 0.498, SRAM lead 0.110 to 0.191 (mean 0.163), all sinks within 0.498

The top's flops grow 2.32 times from the fast corner to the slow one (run
20: 2.36), a partition's 2.24 times. The ECO stage at the top moved the
first table macro's branch (lead 0.270 ns on the top's flops) and ended at
setup +0.233 ns and hold +0.068 ns.

Results
-------

Flat figures are from ``scripts/flat_timing.sh`` on each build (run 20:
the release run's own check for the sign-off's extraction, and a run with
``RUN_DIR`` at run 20's build for the flow's). Power is from ``signoff run
... --only power``: the partition's own figure, and the top's own cells and
table macros. The top's power check counted the partitions at nothing,
because their ``--only`` run is no whole run that says PASS, so its figure
is the top's own; on run 20's sign-off run the same sum over the top's
instances gives the 4.477 mW of the whole block less four partitions.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Top's own power (mW)
     - Flop skew slow / typical / fast, flow's extraction (ns)
     - Same, sign-off's extraction (ns)
     - SRAM lead slow / fast, sign-off's extraction (ns)
     - Result
   * - run 20
     - release 1.1
     - 4.477
     - 0.631 / 0.332 / 0.243
     - 0.675 / 0.332 / 0.233
     - 0.055 to 0.241 / 0.012 to 0.154
     - skew and lead short of the aim
   * - copy K
     - banks' lead window, chains of ``dlygate4sd3_1``, trim at global
       route
     - 4.622
     - 0.639 / 0.350 / 0.248
     - 0.656 / 0.350 / 0.227
     - 0.058 to 0.205 / 0.063 to 0.142
     - skew fails at the slow corner
   * - copy L
     - trim after the early leaves, late subtrees through chain cells
     - 4.618
     - 1.349 / 0.791 / 0.523
     - 1.419 / 0.791 / 0.500
     - 0.152 to 0.180 / 0.053 to 0.126
     - fails: a spread chain of delay cells
   * - copy M
     - chains beside their last cell, no load on chain nets
     - 4.552
     - 0.731 / 0.470 / 0.353
     - 0.780 / 0.470 / 0.336
     - 0.144 to 0.318 / 0.056 to 0.194
     - fails: skew, a table macro leads by 0.318 ns
   * - copy N
     - ``buf_4`` chains, top's ECO window lowered
     - not measured
     - not run (1.114 ns on the top's own flops in the flow)
     - not run
     - not run
     - fails in the flow
   * - copy O
     - chains measured from their driver, changed by table at global
       route
     - 4.461
     - 0.488 / 0.362 / 0.308
     - 0.498 / 0.362 / 0.298
     - 0.110 to 0.191 / 0.056 to 0.140
     - every aim met

On copy O the partition draws 9.552 mW (run 20: 9.533 mW, goal 15.0 mW),
and the whole block 42.67 mW (4.461 mW and four partitions; goal 65.0 mW).
``signoff run ... --only slack,clocks,electrical`` passed at both levels:
partition setup +0.496 ns and hold +0.090 ns (run 20: +0.524 and +0.090),
top +0.373 and +0.093 ns (run 20: +0.242 and +0.095). Flat over both
levels the setup slack is +0.136 ns and the hold slack +0.052 ns (run 20:
+0.131 and +0.058), and hold buffers take 3.82% of the top's cell area
(run 20: 3.51%). The partition's four banks cost three ``buf_8`` at the
macros' clock pins, 0.019 mW a partition.

What was not checked
--------------------

Copy O has not been through the whole sign-off command (DRC, LVS, antenna,
IR drop, the bench and mutant checks, levels and the planted faults), nor
the project's own checks other than flat timing (scan shift and BIST on
the assembled netlists, static IR drop with BIST activity, the strict
antenna deck, the broadcast and read-data traces). The next release run
makes them. No power breakdown by class was written for it.

The targets of the global route trim come from two builds (run 20 and copy
K), and the drift from global route to flat timing differed between them
by 0.024 ns at the slow corner. The top's spread after routing depends on
how the tree stage hangs late subtrees on placement estimates: copy O
moved none, run 20 and copies K and M moved 6 to 15, and their top's flops
spread 0.54 to 0.73 ns. The partition's flop skew inside itself (0.42 ns at
the slow corner) is the largest share of the skew over both levels and was
not changed. The leads of the four banks still rest on one routed
database: the ECO's moves landed within 0.03 ns of their estimates here,
where run 15's landed within 0.09 ns.

Release 1.2 and copy O
----------------------

Run 21, the first release run of 1.2 from a clean checkout of commit 4fee5de,
took copy K's flow and came out as copy K: flop skew 0.656 / 0.350 /
0.227 ns, SRAM lead 0.058 to 0.205 ns (slow) and 0.063 to 0.142 ns (fast),
and the top's own power 4.62 mW. Copy O finished after run 21 had ended,
and it meets every goal on its copy. Its flow is committed after the
release candidate, so the flow of ``main`` is copy O's and not that of run
21. Copy O has had flat timing, the sign-off's parasitics, power, slack,
clocks and electrical checks only. The whole sign-off, the other own checks
and the scan test on its netlists wait for the next release run from a
clean checkout.

Run 23, the release run of 1.2 from a clean checkout of commit 8e9df6a,
took copy O's flow together with the top's RTL change for a core reset in
mid-access (``reset_mid_access.rst``), which resynthesized the top with 12
more flops. Its trees meet every clock goal of 1.2 flat on the sign-off's
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Copy O
     - Run 23
   * - flop skew, slow / typical / fast (ns)
     - 0.498 / 0.362 / 0.298
     - 0.451 / 0.311 / 0.278
   * - SRAM lead, slow (ns)
     - 0.110 to 0.191
     - 0.091 to 0.202
   * - SRAM lead, fast (ns)
     - 0.056 to 0.140
     - 0.048 to 0.159
   * - insertion, slow (ns)
     - 3.178
     - 3.183
   * - flat setup / hold (ns)
     - +0.136 / +0.052
     - +0.136 / +0.050
   * - top's own power (mW)
     - 4.461
     - 4.35

The top's own power of run 23 is the block's 41.616 mW less four
partitions of 9.3155 mW, on a workload that lasts 554 us against 534 us
before the RTL change, so it is not a like-for-like comparison with copy O.
Run 22, a trial of the same flow and RTL, gave the same figures.
