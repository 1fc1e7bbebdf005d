Lane product stage and Booth encoding (run 3)
=============================================

Run 1 left the partition's worst paths in the lane's multiply stage, which
held a 16x6 product and the subtraction of a second product, with +0.05 ns
after repair and nothing to spare for the clock tree and routing. We now
register each of the eight half-rotor products on its own and add them in
the accumulator stage, which already held a three-input adder and now
takes five inputs. The pipeline depth is unchanged, so ``PART_LATENCY`` and
the bench figures stay as they were (``integrate_cycles`` 4,115).

With the new RTL we placed the partition twice, with the plain partial
product array and with Yosys's Booth encoding (``synth -booth``):

.. list-table::
   :header-rows: 1

   * - mfi_part, commit b651e23 RTL
     - Plain array
     - Booth
   * - cells after synthesis
     - 18,141
     - 16,746
   * - area after synthesis (um2)
     - 263,648
     - 252,888
   * - WNS before setup repair (ns)
     - -0.270
     - -0.371
   * - WNS after placement (ns)
     - +0.123
     - +0.251

The first row of the repair log is a scan-enable path in both; what counts
is the slack after repair. With Booth the worst register path is still a
product (``g_lane[0].u_lane.rotor_pipe[73]`` to ``i_sin_low[21]`` at
+0.251 ns), now level with the accumulator's select
(``u_schedule.step_pipe[8]`` to ``g_lane[1].u_lane.sum_i[30]`` at
+0.265 ns). The flow keeps Booth encoding.

::

   Place: wns_ns 0.251
   tns_ns 0.000
   hold_wns_ns -0.438
   utilization_pct 58.2

The top placed at +0.019 ns on the new partition views, its worst path
being the shift enable into a partition. Hold before the tree is -0.438 ns
in the partition and -0.633 ns at the top, mostly the macros' input hold,
which the clock tree stage must repair.
