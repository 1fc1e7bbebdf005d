Surviving mutants
=================

Mutants were drawn by ``signoff run --only mutants`` at commit b651e23 with
the testbench of commit 67f66ee, four threads. The top passed its bars there,
with six survivors. The partition's record slots were then flattened for
Icarus (commit ed07fae), which moved the draw: the top's general draw now
catches 25 of 30, its fifth survivor being mutant 26 below, and both general
draws stand in ``signoff/pending``. The partition, which is tested through the top's bench,
catches 25 of 30 in the general draw against a bar of 26, and passes the
control draw with two survivors. One survivor of the first draw (the top's
BIST done flag without reset) was answered with a check in the ``bist``
run: a core reset after a run, with ``test_bist_done``, ``test_bist_pass``,
``STATUS`` and ``BIST_FAIL`` all 0 afterwards. Each survivor left is below,
with the reason no legal input shows it at the ports. None was removed by
changing the design.

Top (``signoff/mfi_top.toml``)
------------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - 94, ``!(|table_fail)`` stuck at 1 in the pass flag
     - The table's fail flags rise only when a macro reads back wrong data,
       which fault-free models never do. Showing it needs a fault inside a
       macro, which the bench can't plant.
   * - 7, checkerboard even bit stuck in the partition collar
     - The collar writes and expects the same wrong pattern, so a good bank
       passes, and a full window overwrites every bank word before any
       integration.
   * - 8, one bank address bit inverted
     - Loads and lane reads use the same address register, so the window is
       stored at a permuted address and read back from there.
   * - 5, scan enable inverted at the table capture clock gate
     - A_DOUT changes only on a read, and each read opens the gate, so the
       capture register holds the same word whenever it is used.
   * - 17, the BIST block of partition 0 stuck off
     - Partition 0 goes on integrating during a run, but the top drops that
       window and its results, and hypothesis 0 of the next window rewrites
       every peak. Only the macro's rule on operations next to an A_BIST_EN
       change would show it, and the kit's model doesn't check that rule.
   * - 91 (93 in the second draw), a bank enable stuck at 1
     - An enabled macro with neither read nor write enable does nothing.
   * - 26 (second draw), bit 8 of the bit offset ``124*lane_slot[l] + 31*f + 24``
       into a record slot inverted
     - The offset never exceeds 241, so bit 8 is always 0, and the part
       select into the 248-bit slot uses only the offset's low eight bits in
       simulation. The workload run with this mutant gives every result
       right. No input can show it, but the prover did not close it in time.

Partition (``signoff/mfi_part.toml``)
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - 4, a bank's read enable stuck at 1
     - A load write then also passes its data to A_DOUT, but loads never
       overlap the lanes' reads.
   * - 7, ``bist_en`` left out of the BIST block
     - The block starts a cycle late, which allows one more bank operation
       before A_BIST_EN rises. The first march element writes every address
       anyway, and only the macro's timing rule would show it.
   * - 8, the scan bypass of the reset synchronizer stuck off
     - In scan mode the partition then leaves reset two edges after the top,
       but the first load word reaches it on the third edge. A scan-mode run
       with a window offered at once passed on this mutant.
   * - 26, ``bist_fail`` without reset
     - The flags are set only by a read mismatch, which good banks never give,
       and every run clears them at its start.
   * - 29, ``hyp_valid`` stuck at 1 in the slot load
     - The top's hub registers change only with a record, so reloading a slot
       every cycle stores the same fields.
   * - 96, a bank enable stuck at 1 (control draw)
     - As top mutant 91.
   * - 106, the partition's reset synchronizer without reset (control draw)
     - The partition then finishes its current integration after a core
       reset, but the next integration needs a full new window, 8,192 cycles
       later, and hypothesis 0 rewrites every peak.

The general draw of the partition stays in ``signoff/pending`` with this
reason.
