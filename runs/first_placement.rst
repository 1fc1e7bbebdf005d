First synthesis and placement (runs 1 and 2)
=============================================

Trial synthesis and the lane count
----------------------------------

The partition was synthesized at full size for one, two and three lanes
(Yosys, flat, ``abc`` for delay at 10 ns on the slow Liberty, before the
flow's own script existed):

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Standard-cell area (um2)
   * - 1
     - 9,329
     - 1,294
     - about 149,700
   * - 2
     - 17,597
     - 1,646
     - about 250,900
   * - 3
     - 25,636
     - 1,998
     - about 346,400

Two lanes come nearest the 18,000 cells planned for the partition, and one
lane can't meet the integration limit (8,192 cycles against 4,200), so
``LANES`` stays at 2. The top's own logic came out at 3,063 cells and
81,432 um2 (flow synthesis, partitions as black boxes), far below the
11,000 cells estimated in the plan. The top holds only the distributor,
sequencer, merge, registers and BIST controller, about 1,300 flops, and the
estimate has no unit behind the difference, so the top is neither padded
nor cut. With four placed partitions of about 20,800 cells and the top's
4,700 placed cells, the design holds about 88,000 cells as placed.

Run 1
-----

The flow (commit 7d80013 with the RTL of 46c3eaf) took both levels through
detailed placement. The partition met setup after repair:

::

   Place: wns_ns 0.043
   tns_ns 0.000
   utilization_pct 58.3

Its worst register paths were all in the lane's multiply stage
(``g_lane[1].u_lane.sample[4]`` to ``real_low[22]`` at +0.047 ns), a whole
16x6 product and the subtraction of the other product in one stage, about
9.3 ns of logic before repair. Run 3 fixes that in the RTL.

The top missed by 1.725 ns, all on ``test_scan_en`` and ``test_mode`` into
the four partitions. The flow's SDC leaves the test controls free so that
shift paths are repaired too, but it gave them 40% of the 10 ns functional
period as input delay, and the partition's own budget takes half of the
period, so 4 ns + 5 ns + the route to the far partition could never fit.

Run 2
-----

At shift these two pins have 16 ns of a 40 ns period. In the flow, which
times them at 10 ns, they now get 1 ns of input delay, which leaves 8.7 ns
against the 23.7 ns left at shift, so whatever meets the flow also meets
shift. In the sign-off modes they stay under case analysis as before.

.. list-table::
   :header-rows: 1

   * - mfi_top, after placement
     - Run 1
     - Run 2
   * - WNS (ns)
     - -1.725
     - +0.044
   * - TNS (ns)
     - -6.740
     - 0

Not checked in these runs: routing, congestion (the layer adjustments are set
but global routing isn't run at placement), the clock tree and hold. The
partition views that the top reads come from the placed partition with ideal
clocks, so the top's placement timing is an estimate.
