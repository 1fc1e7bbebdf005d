Closure of the top by ECO (run 10)
==================================

Run 9 left the top's whole sign-off run failing setup by 0.541 ns at the
slow corner, on 16 endpoints of one hub path: from the BIST start
synchronizer ``u_mbist.pin_sync`` over two long wires, through the start
and flush logic, a fanout tree of five ``buf_1`` cells and the enable mux
into the table's port registers (``u_table.din``, ``addr_q``, ``mask_q``).
Run 10 is one flow of both levels from the commit that adds an ECO stage;
the partition's layout and the top's layout up to detailed routing are the
same as run 9's (same cell area and the same summaries stage by stage at
eight threads).

Why the flow did not see it
---------------------------

The flow's routed report read -0.344 ns on this path and sign-off -0.541
ns. Two differences were found by timing run 9's databases in single
sessions:

* The sign-off's extraction writes the same SPEF as the flow's, but with
  ``*C_UNIT 1.12 PF`` at the slow corner (max RC) and ``0.88`` at the fast
  (min RC). The flow read the nominal SPEF at every corner. The flow's
  extraction now writes a scaled copy for each corner beside the nominal
  SPEF and reads those (``extract_rc`` in ``flow/lib/common.tcl``).
* The flow reads the kit's standard-cell Liberty (revision 0.1.4, under
  ``$PDK_ROOT/ihp-sg13g2/libs.ref``); the sign-off command reads the copy in
  the flow platform (revision 0.1.3). On run 9's layout and the sign-off's
  slow SPEF, the hub path reads -0.541 ns with 0.1.3 and -0.794 ns with
  0.1.4 in the same script. The flow keeps the kit's newer files, so its
  slack is the stricter of the two.

The partition's timing views are still written on the nominal SPEF. Views
on the scaled copies were tried (attempt 10a): they changed the top's
placement, its global route detoured the clock root (insertion 5.86 ns on
global-route estimates, hold -1.66 ns that repair could not mend), and the
attempt was stopped at the global route stage.

ECO stage
---------

A new stage between detailed route and fill (``flow/lib/eco.tcl``) reads
the route stage's scaled parasitics, and when setup at the slow corner is
under 0.1 ns or hold at the fast corner under 0, repairs setup and then
hold (hold margin 0.05 ns, setup kept above 0.1 ns), legalizes the new and
resized cells alone with every other cell locked, removes the wires of
every net whose pins, masters or places changed, and routes them again
with the incremental global router and the detailed router, with the same
antenna rounds as the route stage.

Two forms were tried on a copy of run 9's routed top and dropped:

* Extracting in the ECO session before routing left wires that the
  detailed router refuses (DRT-1010, non-orthogonal wires, 3,933
  violations at 40%). The stage now reads the route stage's SPEF.
* Taking hold repair's delay cell off the late D pin first (the 0.643 ns
  ``dlygate4sd3`` on ``u_table.din[9]``, which mends hold on the APB side
  of the mux in shift) stopped on GRT-0703 in the incremental router at
  the second ``remove_buffers`` call. The delay cells stay where they are.

In run 10 the partition's ECO stage changed nothing (setup +0.130 ns on
the scaled extraction). At the top it resized five cells and swapped pins
on two, and routed 18 nets again, with no router DRC marker and no antenna
violation:

.. list-table::
   :header-rows: 1

   * - Cell
     - Run 9
     - Run 10
   * - ``u_mbist.pin_sync$_DFF_PN1_``
     - ``sdfrbpq_1``
     - ``sdfrbpq_2``
   * - ``_2904_``
     - ``nor2_1``
     - ``nor2_2``
   * - ``_3005_``
     - ``nor2b_1``
     - ``nor2b_2``
   * - ``place1898``, ``place1899``
     - ``buf_1``
     - ``buf_2``

Flow figures of the top at the slow corner with the kit's Liberty and the
scaled extraction: route -0.794 ns (TNS -8.306 ns), after the ECO +0.175
ns (TNS 0), hold at the fast corner +0.059 ns before and after. Standard
cell area grew from 172,881 to 172,894 um2.
