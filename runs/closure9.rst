Closure after RTL freeze (run 9)
================================

Run 8 left flat timing over both levels failing on two items, and both
levels' mutant bars open. Run 9 is one flow of both levels on the changes
below. The top took several attempts at its clock tree stage, listed at the
end. Every attempt used eight threads. The partition's flow was rerun with
each change to the shared stage scripts, on code paths that the partition
does not take, and gave the same summary each time (routed setup +0.334 ns,
hold +0.073 ns on the flow's extraction).

Spectra port path
-----------------

Flat on the sign-off's parasitics, run 8 missed setup by 0.098 ns at the
slow corner on ``spec_first`` into ``spec_ready``. The path ran from the
west pin over 2,094 um of wire, through the beat mux, the 13-bit decode of
the window's last beat and the state logic (11 gates). Three changes:

* The distributor keeps a flag register that says whether the beat count
  is full, so ``spec_first`` only selects on its way to ``spec_ready``
  (commit 211385c).
* The increment of the count now works on the registered count alone, and
  ``spec_first`` selects its result (commit 019c50c). Without it, the
  worst input path moved to the new flag, through the beat mux and the
  13-bit increment, and missed by 0.315 ns on the flow's extraction of
  attempt 9g.
* After global placement the flow moves the spectra port registers, the
  logic between them and the pins, and the cones into those registers into
  a box at the spine's west end (243 cells, 185 x 82 um).

Both RTL changes are made after freeze, for this reason. The old and new
module gave the same outputs over 400,000 random cycles with 16 whole
windows, and the bench passes.

The results port was moved to the east end the same way in attempt 9e
(937 cells). Global route then overflowed by 30,094 at the spine's east
end, where the merge's queue takes the peaks of all four partitions and
the east table macro's read data crosses:

::

   [ERROR GRT-0116] Global routing finished with congestion.
   Metal3           156772        100566           64.15%            18 /  1 / 15687

The merge stays at the hub. Its ``res_ready`` path crosses the east half
of the spine through five gates into the queue's 140 entry registers. It
had +0.685 ns in run 8, and it is listed with the other port paths below.

Clock tree of the top
---------------------

With the spectra registers at the west end, the register tree's sinks span
the whole spine. The H-tree reached the west registers, and in one attempt
the APB column, over leaf wires of up to 1.2 mm, and they arrived about
0.5 ns after the flops' mean. Attempt 9b read 0.846 ns of flop skew at the
clock tree stage on placement estimates (0.334 ns in run 8). Repeaters on
the long leaf wires made no difference, because each stage cost about what
the wire saved.

The flow now looks for clock buffers whose flops all arrive late, by more
than 0.15 ns on average against the flops' mean. Each is hung on a tree
net near it, or on one of its own ancestors, that switches earlier by
about as much, and skew buffers make up the rest. Only nets behind the
same clock gate, or the same root, are taken. In attempt 9g this took the
stage's flop skew from 0.727 to 0.292 ns.

The timer kept the clock network that it had found before these edits, so
a new buffer's output counted as unclocked, and attempt 9c stopped on
check_setup (``u_table.g_macro[1].u_macro.u_macro/A_CLK``). The SDC is now
read again after the clock edits.

Table macro clocks
------------------

Run 8's table macro 0 hung on a shared leaf net 844 um away and lagged the
flops' mean by 0.039 ns flat. Each table macro now has a branch of its own:
a buffer beside its clock pins, fed from the register tree net that brings
the lead nearest 0.15 ns on placement estimates, chosen among the 16
nearest nets ahead of hold repair. Global route read both leads about
0.19 ns larger than placement (0.345 and 0.406 ns in attempt 9g), and
delayed both macros once.

SRAM input antennas
-------------------

The kit's stricter antenna deck, run on run 8's top with the partitions
merged, read 254.5 on bank 3's ``A_ADDR[9]`` in every partition and 242.3
on the west table macro's ``A_ADDR[7]``, against 220. These pins carry
Metal2 inside the macro (ANTENNAMAXAREACAR up to 70 in the LEF) that the
flow's own check leaves out. Every SRAM input with a LEF ratio over 30
(the address pins) now gets a diode beside the pin before global route: 56
in the partition, 24 at the top.

Attempts at the top
-------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Changed
     - Outcome
   * - 9a
     - port clusters at both ends, table branches, SRAM diodes
     - stopped at the clock tree stage on a wrong pin query in the branch
       procedure (STA-0332)
   * - 9b
     - query fixed
     - flop skew 0.846 ns at the tree stage; stopped in global route
   * - 9c
     - late subtrees hung on their own ancestors
     - stopped on check_setup: a table macro's clock pin counted as
       unclocked
   * - 9d
     - SDC read again; nearby nets and skew buffers
     - flop skew 0.672 ns; stopped to widen the search
   * - 9e
     - lower penalty on skew buffers
     - global route overflow 30,094 at the east end
   * - 9f
     - results left at the hub
     - flop skew 0.772 ns, since no late buffer qualified; stopped
   * - 9g
     - whole late subtrees, ancestors as candidates
     - flop skew 0.292 ns; routed with no overflow; setup -0.315 ns on the
       new count flag
   * - 9h
     - increment on the registered count (RTL)
     - stopped at the tree stage (STA-2200): a late buffer's driver was a
       clock gate, and a candidate could lie behind another gate. Nets are
       now taken only behind the same gate or root
   * - 9i
     - same-gate rule
     - routed with no overflow after a stale congestion report was removed
       by hand; flop skew 0.431 ns at the tree stage; setup -0.344 ns on the
       flow's extraction, on the BIST start into the table's write data

In attempt 9g, global route first stopped on a congestion report left from
attempt 9e, and in attempt 9i on one left from attempt 9h: the flow reads the report file that global route writes only
when it finds congestion, and that run's file was still in the build
folder. The file was removed by hand. In a clean build the file does not
exist, but the flow should remove it before global route.

Results
-------

The partition's whole sign-off run ends SIGNOFF PASS (29 checks passed;
frozen, rebuilt, levels, faults and record not applicable). Its mutant
draw catches 26 of 30 against a bar of 26, and 19 of 20 in the control
draw.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - mfi_part setup, sign-off (ns)
     - +0.566
     - +0.502
   * - mfi_part hold, sign-off (ns)
     - +0.077
     - +0.071
   * - mfi_part power, sign-off (mW)
     - 20.4
     - 20.4
   * - mfi_top setup, flow's extraction (ns)
     - +0.110
     - -0.344
   * - mfi_top hold, flow's extraction (ns)
     - +0.093
     - +0.058
   * - flat setup, slow (ns)
     - -0.098 (sign-off parasitics)
     - -0.344 (flow's extraction)
   * - flat hold, fast (ns)
     - +0.080 (sign-off parasitics)
     - +0.041 (flow's extraction)
   * - flat insertion, slow (ns)
     - 2.237
     - 2.265
   * - flat flop skew, slow (ns)
     - 0.260
     - 0.298
   * - flat SRAM lead, slow and fast (ns)
     - -0.039 to 0.170
     - 0.122 to 0.250, 0.037 to 0.123
   * - hold buffers, mfi_part and mfi_top
     - 1.28%, 3.01%
     - 1.17%, 2.67%

The top's setup miss is a register path at the hub, from the BIST start
synchronizer ``u_mbist.pin_sync`` to the table's write data register
``u_table.din[9]``. It runs over two long wires (ten repeaters), through a
fanout tree of five ``buf_1`` and the write-data mux, and ends on a
``dlygate4sd3_1`` hold buffer of 0.643 ns that hold repair put on the same
D pin for the APB path into it. The top's whole sign-off run reads it as
-0.541 ns on its own parasitics:

::

   fail setup/func/slow_1p08V_125C: -0.54051 ns (at least 0), u_mbist.pin_sync$_DFF_PN1_/Q
        to u_table.din[9]$_DFFE_PN0P_/D; 16 of 3799 endpoints miss, by 4.621 ns in all

Flat timing over both levels on the flow's extraction (``OUT=build/s5/flat9
scripts/flat_timing.sh``) fails on the same path only. The port paths at
the slow corner now read:

::

   direction  port        bits  worst slack ns  register of the worst bit             logic  buffers  wire um
   input      spec_first  1     1.834           u_distributor.count_q[9]$_DFFE_PN0P_  4      4        1132
   input      spec_valid  1     2.035           u_distributor.count_q[9]$_DFFE_PN0P_  5      4        987
   input      spec_data   64    4.147           ld_data_lower[8]$_DFF_PN0_            0      2        250
   output     spec_ready  1     4.890           spec_ready$_DFF_PN0_                  0      2        236
   input      res_ready   1     0.629           u_merge.entry_q[66]$_DFFE_PN0P_       5      5        1290
   output     res_data    40    2.700           res_data[33]$_DFFE_PN0P_              0      5        974

Still to do at the top: take the hold buffer off the BIST path into
``u_table.din`` (the hold it mends is on the APB side of the mux) and
place the table's write-data registers nearer the hub, then the whole
sign-off run of the top, flat timing on its parasitics, IR drop, and the
three flat-timing faults.

The top's whole sign-off run on run 9 ends SIGNOFF FAIL: 28 checks pass
(drc, lvs, mutants with 27 of 30 and 20 of 20, ir, gatesim, crossings and
the rest), and slack, levels and faults fail. Levels failed only on its
pending row, which no longer covered a miss. Of the nine planted faults,
five were caught; the three flat-timing faults fail on the clean copy as
listed, and the strict antenna fault ran on a layout that its own build had
left in the build folder, so its command failed without the fault. That
fault now replaces the top's GDS in the copy. Our own checks on the same
databases pass but flat timing (``runs/run9_checks.txt``): the strict
antenna deck finds no net at or over 200, IR drop sums to 0.077% at worst,
BIST on the assembled netlist runs 15,371 cycles and reports the faulty
bank, and the macro read-data trace, scan shift, broadcast, channels and
four-state reset pass.

