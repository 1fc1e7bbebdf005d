Scan test for release 1.2
=========================

Release 1.1 shifts its ten chains on the final netlists, but a capture
cycle was neither constrained nor simulated, and there were no stuck-at
patterns. This record covers the capture mode, the test model and its
patterns, their coverage, and their simulation on the routed netlist.

Capture mode
------------

The capture mode holds ``test_mode`` at 1 and runs ``clk`` and ``pclk`` at
40 ns in phase, as at shift (``flow/sdc/mfi_top_capture.sdc``,
``flow/sdc/mfi_part_capture.sdc``). ``test_scan_en`` is left free, because
the tester lowers it after the last shift edge and raises it after the
capture edge, so it is timed as an input against its 16 ns budget, together
with its tree to every scan mux and clock gate (``scan_en`` at the
partition, against the partition's port budget of half the period). The
crossings between ``clk`` and ``pclk`` are timed as paths within one clock,
as at shift, and need no exception. The reset entry of the sign-off's
crossings that covers the bypassed synchronizers now names both test modes.

The mode was first timed on run 20's routed databases, with the sign-off's
``timing`` and ``crossings`` groups (``signoff run ... --only
timing,crossings``) and the flat timing script on the sign-off's
parasitics. Both levels passed, so the mode needed no rebuild.

.. list-table:: Capture mode on run 20's databases
   :header-rows: 1

   * - Check
     - Worst setup
     - Worst hold
   * - ``mfi_part``, sign-off
     - +15.237 ns (slow), ``scan_en`` to a lane's clock gate ``SCE``
     - +0.090 ns (fast), ``u_peak`` register to a scan input
   * - ``mfi_top``, sign-off
     - +5.407 ns (slow), ``rst_n`` into ``u_part3`` (its 10 ns bound)
     - +0.095 ns (fast), ``u_table`` register to a scan input
   * - flat over both levels, sign-off's parasitics
     - +3.324 ns (slow)
     - +0.058 ns (fast)

The flat capture figures equal the flat shift figures of run 20. Both
modes have the same worst paths: for setup the 10 ns bound on ``rst_n`` into
a partition's reset registers, and for hold a scan path between two
registers of a partition's peak tracking.
The hand-off SDCs of the capture mode, written for every corner, time as
the flow's SDC on the same databases (setup +3.857 ns and hold +0.069 ns
for the top at the slow and fast corners).
