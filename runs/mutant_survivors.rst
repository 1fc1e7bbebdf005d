Surviving mutants
=================

The draw below comes from the whole sign-off runs of both levels in run 9,
on the RTL of commit 019c50c, in which the distributor takes a window's last
beat and its next count from registered state. The top catches 27 of 30 in
the general draw and 20 of 20 in the control draw, the partition 26 of 30
and 19 of 20, against bars of 26 and 14. The survivors are the same as in
the draw with ``signoff run --only lock,design,bench,coverage,mutants`` on
the RTL of commit 211385c. Against the RTL of commit ed07fae, the
distributor change renumbered one survivor of the top's general draw (the
record slot index bit, 26 before and 27 now) and brought distributor
mutants into the pools. The partition is tested through the
top's bench, with the mutant in all four placements.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Earlier bench
     - This bench
     - Bar
   * - ``mfi_top``
     - general
     - 25 of 30
     - 27 of 30
     - 26
   * - ``mfi_top``
     - control
     - 18 of 20
     - 20 of 20
     - 14
   * - ``mfi_part``
     - general
     - 25 of 30
     - 26 of 30
     - 26
   * - ``mfi_part``
     - control
     - 18 of 20
     - 19 of 20
     - 14

The clock gating of release 1.1 (*Clock gating for release 1.1*) changed
the text of the lane, the schedule's pipes and the banks' capture
registers, and the draw moved with it. On that RTL the top catches 27 of 30
and 20 of 20, and the partition 27 of 30 and 20 of 20, with the rounding
bench as an extra bench of both levels. The top's general draw took a new
mutant, number 13, bit 0 of lane 0's ``q_cos_low`` register in partition 0
inverted, which the main bench lets through and the rounding bench catches.
The main bench alone, which is what a release counts, catches 26 of 30 in
the top's general draw. The other survivors are those listed under
"Remaining survivors", with new numbers where the draw renumbered them.

Both general draws now meet their bar. The check still fails on the
``signoff/pending`` rows ``mfi_top:mutants:all`` and ``mfi_part:mutants:all``,
which it reports as stale ("nothing fails under the pending row"), so those
two rows have to be removed.

In run 20, the release run of 1.1, the partition's whole and release runs
both catch 28 of 30 and 20 of 20; survivors 4 (bank 0's
``read_enable_q`` stuck at 1, a power cost that no run sees) and 8 (the
reset synchronizer's ``test_mode`` stuck at 0). The top's whole run
catches 27 of 30, with two more proved equivalent, and 20 of 20; its
survivors are 5 (a lane gate's test enable inverted at the pin of a table
capture gate), 8 (bit 9 of bank 3's address register in partition 1
inverted) and 27 (bit 8 of a schedule address sum inverted). The top's
release run, which counts the main bench alone, catches 26 of 30: survivor
6 (bit 8 of lane 0's ``sum_q`` in partition 2 stuck at 1) is caught only by
the rounding bench.

In run 23, the release run of 1.2 (the top's RTL changed for a core reset
in mid-access), the partition's whole and release runs catch 28 of 30 and
20 of 20, with survivors 4 and 8 as before. The top's whole run catches 27
of 30, with one more proved equivalent, and 20 of 20, and its release run,
with the main bench alone, 26 of 30 and 20 of 20. Its survivors 6, 9 and
28, and 7 in the release run, are the earlier 5, 8, 27 and 6, renumbered by
the draw, so the reasons below stand for them.

Scan capture mode in the bench
------------------------------

Partition survivor 8 led to a twelfth run of the main bench, ``test_mode``
(*Verification plan of lismore-mfi*, section "Testbench"). It sets scan
capture mode as the tester does, on one 40 ns clock for ``clk`` and
``pclk``, and checks at the ports that both resets act straight through
the bypassed synchronizers, then runs windows and APB accesses in test mode
and after leaving it. We drew the mutants of both levels on the bench
without it (commit 66bbac9) and with it (commit 0254239), each level with
``signoff run signoff/<level>.toml --only mutants -j 2`` and its own
``--out`` folder. The draw did not move:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Eleven runs
     - Twelve runs
     - Bar
   * - ``mfi_part``
     - general, main bench alone
     - 28 of 30
     - 28 of 30
     - 26
   * - ``mfi_part``
     - control
     - 20 of 20
     - 20 of 20
     - 14
   * - ``mfi_top``
     - general, main bench alone
     - 26 of 30
     - 26 of 30
     - 26
   * - ``mfi_top``
     - control
     - 20 of 20
     - 20 of 20
     - 14

With the rounding bench the top's general draw catches 27 of 30, with two
more proved equivalent, in both rounds. The survivors are the same: 4 and 8
of the partition, 5, 8 and 27 of the top, and top mutant 6 falls only to
the rounding bench.

The new run does catch a lost bypass at the top. On copies built like the
bench, the core bypass taken out (``tests/faults/reset_bypass_removed.patch``)
fails it with::

   BENCH FAIL cycle 16447: test mode, both resets released: the first beat was taken on edge 5 after rst_n rose, expected 2

and the APB synchronizer's ``test_mode`` tied low in ``mfi_top_reset``
fails it twice with::

   BENCH FAIL cycle 16446: test mode, both resets released: ID read took 2 wait cycles, expected at most 0

Partition survivor 8 passes it, also in the sign-off's own mutant build
(``bench0/test=test_mode,seed=10.sh`` with ``+signoff_mutant=8``, 57,593
cycles, BENCH PASS). The reason is given below under "Remaining survivors".
Its netlist counterpart is caught by the shift check: in a copy of run 20's
final databases with the select of the partition's reset bypass tied low
(``make check-scan-shift-fault SCAN_PLANT=scan_reset_bypass``), the
synchronizer's last stage carries scan data while shifting and resets the
partition's registers, and the check fails on all eight partition chains
(464 to 509 of 982 bits wrong on each). The release runs of 1.2 (run 21)
drew the same survivors: partition 4 and 8, top 5, 6, 8 and 27, with 28 of
30 and 26 of 30 caught.

What changed in the bench
-------------------------

The earlier survivors were argued away because no legal input at the ports
shows them. Several of them change only what reaches the macro pins, and two
show only with a faulty macro, so we moved checks into the macros. The bench
now has its own models of the two macros. Each one wraps the kit's behavioural core unchanged, checks the
datasheet's access rules on every edge, and can plant a fault in the read
data of one word. The sign-off command takes these modules in place of the
kit's models, on the RTL and on the netlists. A hierarchical ``force`` or a
``bind`` was not an option, because the command's design check fails any
bench that reaches into ``dut``.

The rules are no enable on the edge before or after an ``A_BIST_EN``
change, no ``A_MEN`` while ``A_BIST_EN`` is high, no ``A_BIST_MEN`` while
it is low, and ``A_DLY`` high. The datasheet lists read and write enable
together as a write-through, so that is not a rule. The new run
``bist_faults`` (``+seed=9``, 154,568 cycles) plants a stuck bit in one bank
of each partition in turn and in each table macro, then a bridge between two
neighbouring bits in partition 0 and in a table macro, which only the
checkerboard elements find. Each run must fail with the macro's own bit in
``BIST_FAIL``. Core resets and two clean runs come between and after them.
*Verification plan of lismore-mfi*, sections "Testbench" and "Macro models",
gives the
details.

The eleven runs take 4.2 s on the top and 3.2 s on the partition
(``rtl_simulation_s``, 2.8 s for the ten runs before). In the runs above,
bench, coverage and mutants took 70 s, 72 s and 223 s on the top and 70 s,
69 s and 158 s on the partition. Survivors run every run of the bench, so
with fewer of them the mutant draws take less time than the earlier ones
(about nine minutes on the top).

Answered survivors
------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - top 7, checkerboard even bit stuck at the pattern's invert bit in the
       collar of partition 0
     - ``bist_faults``. The collar then writes solid data in the checkerboard
       elements, so the bridge in a bank of partition 0 is not found and
       ``test_bist_pass`` stays high.
   * - top 17, ``bist_block`` stuck at 0 at the banks of partition 0, and
       partition 7, ``bist_en`` left out of ``bist_block``
     - ``bist_midwindow``. The lane read that gets through lands on the edge
       before ``A_BIST_EN`` rises.
   * - top 93 and partition 99 (control), a bank enable stuck at 1
     - ``bist_midwindow`` on the top and ``bist`` on the partition. ``A_MEN``
       is high next to the ``A_BIST_EN`` change and during the run.
   * - top 96 (control), ``!(|table_fail)`` stuck at 1 in the pass flag
     - ``bist_faults``. The stuck bit in a table macro leaves
       ``test_bist_pass`` high.

Each check was also seen to fail on a copy of one source file under
``build/bench_work``, built like the bench:

.. list-table::
   :header-rows: 1

   * - Copy
     - Run that fails
   * - bank enable tied high
     - ``bist``: enable on the edges before and after the change, and
       ``A_MEN`` high during the run
   * - ``bist_en`` left out of ``bist_block``
     - ``bist_midwindow``: enable on the edge before ``A_BIST_EN`` rose
   * - bank ``A_BIST_EN`` tied low
     - ``bist``: ``A_BIST_MEN`` high while ``A_BIST_EN`` is low
   * - bank wrapper with ``A_DLY`` tied low
     - ``apb_map``: ``A_DLY`` is not 1
   * - bank generate block renamed
     - ``apb_map``: no macro number for the model
   * - checkerboard even bit equal to the odd bit, in every collar
     - ``bist_faults``: the bridge in partition 0 passes
   * - table fail flags left out of the pass flag
     - ``bist_faults``: the table stuck bits pass
   * - table fault placed at word 300, which BIST never reads
     - ``bist_faults``: the faulty word was never read

For example, with the bank enable tied high ``bist`` fails with::

   BENCH FAIL mfi_tb.dut.u_part0.u_banks.g_bank[0].u_bank.u_macro.u_pins: enable on the edge before A_BIST_EN went to 1

With the table's fail flags left out of the pass flag, ``bist_faults`` fails
with::

   BENCH FAIL cycle 77273: stuck-at-0 bit 12 at word 254 of macro 16: test_bist_pass is 1

Remaining survivors
-------------------

Top (``signoff/mfi_top.toml``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no check shows it
   * - 5, scan enable inverted at the capture clock gate of table macro 1
     - The capture register is then clocked every cycle. ``A_DOUT`` changes
       only on a read, and every read opens the gate on the next edge, so
       the register holds the same word whenever it is used. The only
       difference is its value after a core reset (the macro's last word
       against 0), and it is always read again before anything uses it.
       The macro pins don't change, so the models see nothing either.
       With ``test_scan_en`` low nothing changes at the ports, and the bench
       may not reach inside the design, so no bench run can show it. Its
       check is the netlist shift check, ``scripts/scan_shift.sh``, which
       ties every clock gate's ``GATE`` pin low. A gate whose test enable
       does not follow ``test_scan_en`` then never opens, and its chain
       breaks. With the test enable of this gate tied low in a copy of run
       20's final databases (``make check-scan-shift-fault``) the check
       failed on chains 0 and 1, which hold the register, with every bit
       wrong (1,254 of 1,254 and 1,253 of 1,253).
   * - 8 (7 after the clock gating), bit 9 of the port address register of
       bank 3 in partition 1 inverted
     - Loads and lane reads share that register, so the window is stored at
       a permuted address and read back from there. BIST uses the macro's
       own BIST address pins, so neither the march nor a planted fault sees
       the permuted address.
   * - 27, bit 8 of the bit offset ``124*lane_slot[l] + 31*f + 24`` into a
       record slot inverted
     - The offset never exceeds 241, so bit 8 is always 0. The simulator
       narrows the index of the part select to the eight bits that address
       the 248-bit slot, so the inverted bit is dropped, and the workload
       run gives every result right with this mutant.

Partition (``signoff/mfi_part.toml``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no check shows it
   * - 5 (4 after the clock gating), the read enable of bank 0 stuck at 1
     - A load write becomes a write-through, which the datasheet allows, so
       the models accept it. Its data reaches the capture register one edge
       after the lane has sampled the last read of the previous window (the
       first load is at the pins three cycles after that read in the
       workload run). With ``A_MEN`` low the stuck enable does nothing, and
       ``A_MEN`` is low next to every ``A_BIST_EN`` change. Since the clock
       gating the stuck enable also opens the capture gate on a load write,
       and the capture register takes the written word, which no lane
       samples because no issued step is in the lane pipeline then.
   * - 8, the scan bypass of the reset synchronizer stuck off
     - In scan the partition then leaves reset two edges after the top, and
       a reset still reaches it at once, because the synchronizer's stages
       clear asynchronously. The earliest thing the top sends a partition
       after a release is the first load word. The beat is taken on the
       second edge, and its word is at the partition pins in the next cycle
       and taken on the third edge, the first one on which the mutant's
       partition is out of reset. Records, peak requests and BIST commands
       come much later, and every top register that drives a partition pin
       is cleared by the same reset. Only the banks' idle address pins
       differ in those two cycles. Both the scan step of ``reset_core`` and
       run ``test_mode``, which offer a window from the release, pass on
       this mutant, and we found no legal sequence at the ports that shows
       it.
   * - 28 (29 after the clock gating), ``bist_fail`` without reset
     - ``bist_faults`` now sets a flag and then resets the core, so the
       stale flag does exist. Every run clears the flags at its start, long
       before the map is sampled, and the map reaches ``BIST_FAIL`` only at
       the end of a run. A copy of the collar without that reset passes
       ``bist_faults``.
   * - 30, ``hyp_valid`` stuck at 1 in the slot load (no longer drawn after
       the clock gating)
     - The slot is then reloaded every cycle from the top's hub registers,
       which change only with a record, with a core reset, or with a record
       that a BIST start cancels. In the last two cases the partition stops
       at once, and the slot is written again before the next integration
       uses it.
   * - 108 (control), the reset synchronizer's stages without reset (no
       longer drawn after the clock gating)
     - The partition then finishes its current integration after a core
       reset. The next integration needs a full new window, whose loads win
       the bank port over any late read, and hypothesis 0 rewrites every
       peak. A BIST start after such a reset blocks the late reads through
       ``bist_block`` like any others.

Not run
-------

The ``gatesim`` check was not run in this round. Instead the bench was built
on the final netlists of both levels from the last whole sign-off (each as
that check flattens it, with the command's own build line and the bench
models in place of the kit's). All eleven runs pass on both from a random
start (``+verilator+rand+reset+2``), and on the partition's netlist the
three BIST runs also pass from all ones, so the models find their macro
numbers in the flattened names. Those
netlists predate the distributor change, and the synthesized netlists were
not tried.

The ``gatesim`` check was not run for run ``test_mode`` either. We built the
bench with the sign-off's build line on run 20's final netlists (written
from ``final.odb``, with fill, decap and antenna cells dropped, the
Liberty's cells as Yosys writes them and the sign-off's clock gate model).
Run ``test_mode`` passed there from two random starts
(``+verilator+rand+reset+2``, seeds 1 and 7) and from all ones, with the
same 57,593 cycles and 96 results. The synthesized netlists were not tried.
