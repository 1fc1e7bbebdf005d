Clock trees, routing and the first sign-off runs (run 4)
========================================================

Run 4 took both levels from placement to GDS with the flow of commit 457a0de
(RTL of ed07fae), eight threads, about 11 minutes a level. The banks' and the
table macros' clock pins are taken off the tree builder's macro tree and hung
on a register-tree net 0.1 to 0.3 ns ahead of the flops' mean arrival, which
gives the planned macro lead. After global route one buffer is put on each
early leaf net to balance the tree, and hold is repaired with a 0.1 ns margin
at both corners.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup WNS / TNS (ns)
     - Hold fast (slow) (ns)
     - Overflow
     - Router DRC
     - Hold buffers (um2)
     - Insertion (ns)
     - Flop skew (ns)
   * - mfi_part, cts
     - +0.086 / 0
     - +0.088 (+0.104)
     -
     -
     - 3,821
     - 1.73
     - 0.278
   * - mfi_part, global route
     - -0.220 / -0.47
     - +0.100 (+0.226)
     - 0
     -
     - 4,050
     - 1.57
     - 0.198
   * - mfi_part, routed
     - +0.593 / 0
     - +0.035 (+0.129)
     -
     - 0
     - 4,050 (1.2%)
     - 1.45
     - 0.192
   * - mfi_top, cts
     - +0.167 / 0
     - +0.096 (+0.295)
     -
     -
     - 1,617
     - 0.99 to the partition pins
     - 0.276
   * - mfi_top, routed
     - +0.421 / 0
     - +0.049 (+0.238)
     - 0
     - 0
     - 2,351 (1.7%)
     - 0.75 to the partition pins
     - 0.215

Setup reads worse at global route than after routing, where the extracted
wires are shorter than the estimate; the lane products are the worst paths
at both. The four partition clock pins arrive within 0.006 ns of each other,
and the top's own flops at 1.97 to 2.18 ns, which is the partition pin plus
the partition's internal latency from its Liberty (at most 1.26 ns). Adding
the two levels gives about 2.2 ns of insertion and 0.33 ns of skew against
5.1 ns and 0.7 ns. That sum is not a flat timing run, which is still to be
written.

Sign-off of mfi_part
--------------------

The whole run on the routed partition ends FAIL on two items only:

::

   OPEN  mutants   ... 25 of 30 caught (listed in signoff/pending)
   ERROR record    runs/signoff.csv has no row for mfi_part

Every other check passes, drc and lvs included. Its figures: setup slack
+0.417 ns and hold slack +0.052 ns over all modes and corners, clock latency
1.358 ns, skew 0.185 ns, clock slew 61.8 ps, static IR drop 0.043% with
20.3 mW from the workload, 61.0% utilization, 23,432 placed cells and no
router violations. An earlier run of the same day had failed ``electrical``
(21 partition ports reached logic with no buffer) and ``gatesim`` (the bench
judged ``pready`` under ``presetn`` before the reset had acted on a netlist
from a random start). The flow now buffers every port, and the bench judges
from the third ``pclk`` edge.

Sign-off of mfi_top
-------------------

The only whole run of the top was made on the first build of run 4 and was
stopped in drc. Besides the items below, lock, size, design, placement,
antenna, grid, equiv, parasitics, bench, crossings, corners, coverage,
clocks, constrained, exceptions, sdc, macros, gatesim, power and routing
passed.

::

   FAIL  structure   unread_input: penable
   FAIL  electrical  slew: u_table.g_macro[1].u_macro.u_macro/A_BIST_EN 1.113 ns (at most 1)
                     capacitance: 31 pins over; worst input2980/X 383.4 fF (at most 300)
                     fanout: clkbuf_0_u_table.g_macro[0].u_capture_gate.gated_clk/X 16 (at most 8)
   FAIL  slack       hold/shift/slow_1p08V_125C: -0.8878 ns, access_wdata[15]$_DFFE_PP_/Q
                     to u_table.din[2]$_DFFE_PN0P_/SCD; 62 of 3789 endpoints miss

The flow's SDC cuts hold in both directions between ``pclk`` and ``clk``
outside shift, so hold repair never sees the scan shift paths between the
two domains. Those are the 62 misses; the fix is to cut hold only on the
functional crossing paths. The capacitance and fanout misses are on the
input buffers of the partition ports and on the table capture clock gates;
the flow now limits fanout to 8, which no sign-off run has judged yet.
``penable`` is unread by design and is now listed under ``[[allow]]``. The
GDS of that build placed the mirrored partitions wrongly, which lvs found;
the stream script is fixed.

On the second build of run 4 (the database in ``build/`` now), a run of
``structure``, ``electrical``, ``slack``, ``ir`` and ``lvs`` alone gave
structure, ir and lvs passing (lvs 11 of 11 on the fixed stream) and the same
electrical and shift-hold misses as above. The project's scan shift check
passed on the final databases of both levels (ten chains, 1,890 cycles).

Not run yet: the top's drc, the check of levels, flat timing over both
levels, and IR drop with BIST activity.
