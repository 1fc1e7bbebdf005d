Stuck-at patterns and coverage on run 20
========================================

We generated and graded stuck-at patterns for the whole block on run 20's
routed netlists (``/var/cache/lismore-mfi/rel20-build/<level>/final.v``)
with ``make atpg ATPG_BUILD=/var/cache/lismore-mfi/rel20-build``, which runs
``scripts/atpg.sh``. The model follows the specification, section
"Stuck-at test". The run took 822 s of wall time on up to five threads and ended ``atpg: PASS`` at 95.82% test coverage against the goal
of 95%.

Models and generation
---------------------

``scripts/atpg_model.py`` wrote three models from the netlists and the
kit's typical Liberty: the partition, the top with the partitions at their
boundary, and the whole block for the grader. It traced all ten chains in
the netlists, found them in the order of ``runs/scan_chain_map.txt`` with no
inverting scan path, and found every flop's ``RESET_B`` constant 1 in
capture and in shift with all state unknown.

.. list-table::
   :header-rows: 1

   * - Model
     - Cells
     - Flops
     - Nodes
     - Pin sites
     - Faults
   * - ``mfi_part``
     - 23,942
     - 1,836
     - 97,033
     - 76,644
     - 153,288
   * - ``mfi_top`` (partitions at the boundary)
     - 8,354
     - 1,293
     - 33,297
     - 25,227
     - 50,454
   * - whole block
     - 104,122
     - 8,637
     - 421,429
     - 331,803
     - 663,606

quaigh 0.0.6 ran on each level's model (``quaigh atpg``, seed 1), both at
once, each capped at 10 GB of address space. quaigh counts its own faults,
on its gates and collapsed, so its coverage is not the pin coverage below.

.. list-table::
   :header-rows: 1

   * - Level
     - quaigh's faults
     - Random patterns
     - Patterns before compression
     - Patterns kept
     - quaigh's coverage
     - Wall time
     - Peak memory
   * - ``mfi_part``
     - 97,490
     - 320
     - 20,864
     - 1,056
     - 88.47%
     - 763 s
     - 2,272 MB
   * - ``mfi_top``
     - 33,237
     - 192
     - 19,648
     - 609
     - 78.59%
     - 142 s
     - 720 MB

The partition's memory is quaigh's table of a byte per fault and pattern
(20,864 x 97,490 bytes is 2.0 GB), and its time is the SAT phase on one
thread, one copy of the network per target. A run of the partition alone
took 675 s with the same peak.

Merge and grading
-----------------

``mfi_atpg merge`` (``tools/atpg``) graded each level's patterns on its own
model and then built whole-block patterns. quaigh clears bit 0 of every
input word when it adds the 64 random variants of a SAT pattern, although
its comment says that bit keeps the pattern itself, so a fault whose
variants all miss stays undetected without being counted as unobservable.
The merge proved those faults again with quaigh's SAT call and kept 4
patterns for 6 partition faults and 76 for 85 top faults. The 1,060 merged
patterns lost 398 faults that the levels detect, and the first top-up
round added 59 patterns that detect 394 of them. The last 4 are the two
pins of ``max_length4843``, the buffer of ``hyp_last`` to partitions 0 and 1.
The top model observes them at the partition pins, but the partitions
capture ``hyp_last`` only in a state that the top pattern does not set, and
no pairing with 64 partition patterns found it.

``mfi_atpg grade`` took 35.6 s and 335 MB for the 1,119 patterns:

.. code-block:: text

   scope              faults       DT      DC  UD-tie UD-unused UD-redundant AU-macro AU-held  ND  test cov fault cov
   whole block        663606   510396   98453   16610      3488         8073    24147    2435   4    95.82%    91.75%
   top's own           50454    25676   15257     362      1160           17     6003    1975   4    83.68%    81.13%
   u_part0            153288   121180   20799    4062       582         2014     4536     115   0    96.83%    92.62%

The other three partitions read exactly as ``u_part0``. The test takes
(1,119 + 1) x (918 + 1) + 2 x 918 = 1,031,116 shift cycles, 41.24 ms at
25 MHz, with the chain test counted as one fill and read-back of the
longest chain. The expected unloads mask 100,864 bits (about 90 a pattern),
the capture registers behind enabled read-data gates, and no output
strobe.

Before the run the grader was checked against quaigh. Its three-valued
simulator agreed with quaigh's fault simulation on 2,000 random faults and
patterns at each of the three models, and its proofs agreed with quaigh's
miter of the whole network on 400 faults that 64 random patterns leave
(200 of them undetectable, 100 on each level). The run repeats the
simulator check and 100 proofs on the top. A partition proof by quaigh's
miter takes about 5 s, so the run leaves it out.

What limits the coverage
------------------------

AU-macro is the largest class that stays in the denominator, 24,147 faults
or 3.8% of it:

.. list-table::
   :header-rows: 1

   * - AU-macro faults
     - Four partitions
     - Top
   * - buffers between the port registers and the macro pins, and between
       ``A_DOUT`` and the capture flops
     - 10,456
     - 4,230
   * - macro pins (clock pins 64 and 8)
     - 5,040
     - 1,254
   * - tie cells on macro pins (``A_DLY``, the bit masks)
     - 1,040
     - 130
   * - capture flops, D and SE stuck at 1
     - 1,552
     - 385
   * - other
     - 56
     - 4

Almost none of it is logic. The registers at the macro pins are observed
themselves, and what lies behind them is buffers and the pins. Observation
flops on the macro inputs would need one flop per pin (158 on a bank, 282 on
a table macro) for at most 3.8 points. A macro test that writes and reads
through the functional ports could reach most of them without new logic,
but the generator is combinational and cannot make one.

The top's own logic reads 83.68%. Its two table macros have 282 input pins
each, and 6,003 of its 50,454 faults are AU-macro (``u_table`` 4,150,
``capture`` 1,837). AU-held is mostly ``RESET_B`` stuck at 1 (1,509 faults)
and buffers on the reset nets stuck at 1 (868 of the 870 buffer faults in
the class), which the tester cannot show with ``rst_n`` and ``presetn``
held. UD-redundant is almost all in the lanes (7,996 of 8,073, units by the
cells' names).

Weaknesses and what was not checked
-----------------------------------

* The patterns have not been simulated on the netlist. The model's good
  machine (clock gates by their enables, the macros unknown, both clocks
  together at the capture) is checked only by the mode checks of the model
  writer and by quaigh's simulator, which reads the same model.
* DC counts faults as detected by the chain test by rule (scan path, clock,
  and faults that force a shift enable, a clock gate's test enable or a
  reset to 0 in shift), not by fault simulation of the chain test. A clock
  gate's test enable stuck at 0 counts as DC although the gate then follows
  its functional enable during shift.
* The proofs run on the level models, where the partition's inputs are
  free and the top's partition inputs observed, so a fault undetectable only
  in the block's context counts as ND or AU, never UD. quaigh's SAT call
  has no limit. No proof hung in this run, and the step has a 20 minute
  limit that fails the run.
* The capture of the crossings between ``clk`` and ``pclk`` and the capture
  timing are not constrained yet, and ``test_scan_in`` is taken as unknown
  at the capture.
* The design units of unnamed cells come from the first registers or macro
  pins their outputs reach.
