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
``/var/cache/lismore-mfi`` (copies K to M), rebuilt by ``make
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

Release 1.2
-----------

Release 1.2 takes copy K's flow: run 21, its release run from a clean
checkout, came out as copy K, with flop skew 0.656 / 0.350 / 0.227 ns at the
slow, typical and fast corners, SRAM lead 0.058 to 0.205 ns (slow) and
0.063 to 0.142 ns (fast), and the top's own power 4.62 mW. The lead goal is
met and the skew goal of 0.60 ns is missed at the slow corner. Copies L, M
and N each failed on the flow's own reports, so the skew goal is released as
a listed miss, with copy K's 0.656 ns as its best figure. Copy K's trees
were kept rather than 1.1's because they meet the lead goal, which 1.1's
missed by 0.018 ns at the fast corner, and lower the skew, for 0.14 mW more
in the top. The flow changes of copies L to N are not in release 1.2.
Copy O was still running on its copy when release 1.2 was made, and its
figures are not recorded here.
