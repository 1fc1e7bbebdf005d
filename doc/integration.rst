Integration notes for lismore-mfi
=================================

``mfi_top`` is a hard block of 2,984.28 x 2,536.38 um that takes the spectra
of four chirp frames for a window of 32 range cells from the Doppler engine,
searches 256 velocity hypotheses per cell, and sends the detector one result
per cell: the largest coherent magnitude and its hypothesis. Software sets up
the hypothesis table and runs memory BIST over APB. The block is built in IHP
SG13G2 for 100 MHz at the slow corner. The ports, the registers and the number
formats are given in the *Interface of lismore-mfi*, and the design and its
budgets in the *Specification of lismore-mfi*. These notes collect what the
chip around the block must provide and what it can rely on.

The clock arrivals at every sink and the test section come from run 23,
the release run of 1.2 (commit 8e9df6a, release commit ef3d43d), which
rebuilt both clock trees, added the capture mode and the stuck-at patterns,
and took the top's RTL change for a core reset in mid-access. Its
sign-off figures are in the README and *Runs*. Other measured figures come
from run 20, the release run of 1.1: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 9b9b3da into an
empty build folder, which built both levels to GDS, ran the whole sign-off
of each level and the project's own checks, followed by ``make views
RUN=20`` and the release sign-off of each level (see *Runs*). Release 1.0
was made by run 12 from commit 4c9d49a, which repeated run 11 with the same
figures. Every table names its source, so that a later run can replace the
figures row by row. A figure that names another run has no run-20 value.
The whole sign-off run of ``mfi_top`` on run 20 ends SIGNOFF PASS, with 31
checks passed, none failed, and frozen, rebuilt and record not applicable.
That of ``mfi_part`` ends SIGNOFF PASS with 30 checks passed. Flat timing
over both levels on the sign-off's parasitics passes, with +0.131 ns of
setup at the slow corner on the hub path from the BIST start synchronizer
into the APB slave's read data. The section "What was run" lists what has
not been run on run 20.

What the block needs from the chip
----------------------------------

* One supply, VDD and VSS at 1.2 V nominal, fed onto every one of the
  block's TopMetal2 straps. The macros' array supply is joined to VDD inside
  the block. There is no second supply and no power switching.
* ``clk`` at 100 MHz and ``pclk`` at 50 MHz, asynchronous to each other. Both
  must run while either reset is low.
* ``rst_n`` and ``presetn``, each at least as long as the section "Resets"
  gives.
* In functional use, ``test_mode`` and ``test_scan_en`` held at 0 and
  ``test_bist_start`` held low unless a BIST run is wanted.
* For scan shift, ``clk`` and ``pclk`` driven by the tester at 25 MHz in phase,
  with ``test_mode`` = 1 and ``test_scan_en`` = 1.
* The Doppler engine, the detector and the APB master clocked at the latency
  that the section "Clocks" gives, because the port budgets count from it.
* No chip wiring over the block. It uses every layer up to TopMetal2.

Pins
----

The pins sit in the middle of each edge, where the spine and the channels
between the partitions meet the outline. The spectra enter on the west edge
and the results leave on the east edge, both in the spine, and ``clk`` and
``rst_n`` sit beside the spectra. APB comes in on the north edge and the test
pins on the south edge. A signal pin is 0.2 x 2 um, on Metal3 at 1.26 um pitch
on the west and east edges, on Metal2 and Metal4 in turn at 0.48 um pitch on
the north edge, and on Metal4 at 1.44 um pitch on the south edge.

The port budgets are external delays, counted from the mean clock arrival at
the block's registers (see "Clocks"):

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - External delay
     - Load
   * - spectra
     - ``spec_valid``, ``spec_first``, ``spec_data``, ``spec_ready``
     - ``clk``
     - 4.0 ns in and out
     - 20 fF
   * - results
     - ``res_valid``, ``res_data``, ``res_ready``
     - ``clk``
     - 5.0 ns in and out
     - 50 fF
   * - APB
     - ``psel`` to ``pslverr``
     - ``pclk``
     - 10 ns in and out
     - 20 fF
   * - test
     - ``test_*``
     - ``clk``
     - 16 ns in and out in scan shift, 40% of the period otherwise
     - 20 fF
   * - clock and reset
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     -
     -
     -

The inputs are taken as driven by a ``sg13g2_buf_2``, and the clocks by a
``sg13g2_buf_8``. In the tables below, "4.0 ns (min 0.2 ns)" on an input
means that the chip's side may take up to 4.0 ns after the clock edge and
must hold the data for at least 0.2 ns after it. On an output, 4.0 ns is what
the chip's side needs before the next edge, and the minimum is the hold time
it may ask for after the edge. ``test_mode`` and ``test_scan_en`` have a
budget in scan shift only, because they are held constant in every other
mode. ``rst_n``, ``presetn`` and ``test_bist_start`` are synchronized inside
the block and have no budget.

The positions are pin centres in the block's own coordinates, with the origin
at its south-west corner. A bus takes one row, with the span of its bits.

.. include:: pins.rst

Clocks
------

``clk`` reaches every flop and macro on both levels through two trees in
series, the top's from the west edge along the spine to the partition clock
pins, and each partition's from there to its sinks. ``pclk`` reaches only the
APB slave and its side of the crossing, in the top. The table gives the
arrival of ``clk`` at all 8,559 flops and 18 macros, measured flat over both
levels on the sign-off's parasitics of each corner by ``make
check-flat-timing``. Arrivals are late and rising, with the 5% late derate.

.. list-table:: ``clk`` at every sink, flat over both levels (run 23)
   :header-rows: 1

   * - Corner
     - Earliest sink (ns)
     - Flop mean (ns)
     - Latest sink (ns)
     - Flop skew (ns)
     - All sinks within (ns)
     - Macro lead (ns)
   * - slow, 1.08 V, 125 C
     - 2.732
     - 2.979
     - 3.183
     - 0.451
     - 0.451
     - 0.091 to 0.202
   * - typical, 1.2 V, 25 C
     - 1.759
     - 1.932
     - 2.074
     - 0.311
     - 0.315
     - 0.090 to 0.172
   * - fast, 1.32 V, -40 C
     - 1.177
     - 1.336
     - 1.460
     - 0.278
     - 0.283
     - 0.048 to 0.159

In run 20 (release 1.1) the flop skew was 0.675, 0.332 and 0.233 ns, and
the macro lead 0.055 to 0.241 ns at the slow corner and 0.012 to 0.154 ns
at the fast one.

The latest sink is the insertion delay, limited to 5.1 ns, and all sinks must
lie within 0.7 ns of each other. The macro lead is how far a macro's clock
arrives ahead of the flops' mean, planned at 0 to 0.3 ns. In runs 20 and
21 every macro arrives ahead of the mean at every corner. The typical parasitics are
the flow's own extraction, and in run 20 the slow and fast files equal the
flow's copies scaled for those corners. The flow of run 8 read its nominal
extraction at every corner, and on it run 8 gives 2.170 ns of insertion and
0.247 ns of flop skew at the slow corner, and 1.081 ns and 0.190 ns at the
fast corner. Flat timing of run 20 was run on the sign-off's parasitics
only.

The port budgets count from the mean clock arrival at the registers, taken
midway between the early and late derates. The Doppler engine and the
detector must launch and capture at the ``clk`` mean of the corner, and the
APB master at the ``pclk`` mean. A chip tree that reaches them earlier or
later moves every port budget by the difference. The top's own sign-off
gives these means, and how far the port registers lie from them:

.. list-table:: Mean clock arrival at the registers, sign-off of ``mfi_top`` (run 20)
   :header-rows: 1

   * - Corner
     - ``clk`` mean (ns)
     - ``clk`` port registers within (ns)
     - ``pclk`` mean (ns)
     - ``pclk`` port registers within (ns)
   * - slow
     - 2.915
     - 0.290
     - 0.666
     - 0.020
   * - typical
     - 1.833
     - 0.146
     - 0.414
     - 0.013
   * - fast
     - 1.230
     - 0.078
     - 0.274
     - 0.009

In run 20 there are 256 port registers on ``clk`` and 84 on ``pclk``.
Every ``pclk`` register is in the top. The flat check also measures the late
rising arrival of ``pclk`` at all 90 of them, on the same parasitics:

.. list-table:: ``pclk`` at every register, flat (run 20)
   :header-rows: 1

   * - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest, the insertion delay (ns)
     - Skew (ns)
   * - slow
     - 0.683
     - 0.704
     - 0.725
     - 0.042
   * - typical
     - 0.425
     - 0.439
     - 0.452
     - 0.027
   * - fast
     - 0.282
     - 0.290
     - 0.300
     - 0.018

The specification sets no insertion or skew limit for ``pclk``. The flat
means lie up to 38 ps above the sign-off's means in the previous table,
because the flat figures are late arrivals with the 5% late derate, where
the sign-off's mean lies midway between the early and late derates; the flat
session also reads the kit's standard-cell Liberty.

Resets
------

``rst_n`` and ``presetn`` assert asynchronously and release through a
synchronizer in their own domain. Each clears only its own domain, and either
may be applied alone at any time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What the other domain sees
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the state of the core on both levels (the window in progress, the
       undelivered results, ``STATUS``, ``BIST_FAIL`` and a BIST run). The
       table keeps its contents, and the banks' contents are not used
       again (interface, section "Resets")
     - APB accesses to the core registers and the table that are open at
       the fall, or start soon after the rise, may end with ``pslverr`` as
       the interface's section "Resets" gives. ``ID`` and unmapped
       addresses answer as usual
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB slave and its side of the crossing
     - The core keeps running and carries out at most the one access that had
       already crossed. An access that is open when ``presetn`` falls gets no
       response

Both levels of the core leave reset on the fifth ``clk`` edge after ``rst_n``
rises. ``spec_ready`` rises on the sixth, and a beat offered at once is taken
on the seventh. While ``rst_n`` is low, ``spec_ready``, ``res_valid``,
``test_bist_done`` and ``test_bist_pass`` are 0, and while ``presetn`` is low
``pready`` and ``pslverr`` are 0. In ``test_mode`` the synchronizers are
bypassed and the resets act directly. The memory BIST check on the assembled
netlists of run 20 starts with both resets at their minimum lengths.

Spectra
-------

The spectra port is valid/ready on ``clk``. A beat moves in a cycle where
``spec_valid`` and ``spec_ready`` are both high, and the source keeps its
valid high and its data unchanged until then. A window is 8,192 beats, and
beat ``n`` carries frame ``n / 2048``, cell index ``k = (n / 128) mod 16`` and
bin ``n mod 128``, with cell ``k`` in ``spec_data[31:0]`` and cell ``16 + k``
in ``spec_data[63:32]``. A sample has I in bits 15:0 and Q in bits 31:16.

For example, beat 2,305 carries frame 1 (2,305 / 2,048), cell index 2
(2,305 / 128 = 18, and 18 mod 16 = 2) and bin 1 (2,305 - 18 x 128). Its low
half is bin 1 of cell 2 in frame 1 and its high half bin 1 of cell 18 in frame
1.

The Doppler engine must mark beat 0 of every window with ``spec_first`` = 1
and every other beat with 0. The block uses the marker to find the start of a
window:

* After a core reset and after a BIST run, the block keeps ``spec_ready`` high
  and drops beats until one arrives with ``spec_first`` = 1. Each dropped beat
  sets ``STATUS.SPEC_RESYNC``. The engine can therefore simply go on sending
  and the block picks up the next whole window.
* A beat with ``spec_first`` = 1 always starts a new window. If one arrives
  while a window is loading, the partial window is abandoned and
  ``STATUS.SPEC_RESYNC`` is set.
* From the first beat to the last, ``spec_ready`` stays high, so a window
  loads in 8,192 cycles when the engine keeps ``spec_valid`` high.
* ``spec_ready`` then stays low until the window's integration has read the
  banks for the last time, about 4,100 cycles with two lanes, and longer if
  the detector has not yet taken the previous window's 32 results.

With windows back to back, a window therefore takes about 12,300 cycles
(123 us). The engine must buffer or hold its output while ``spec_ready`` is
low. ``spec_ready`` is also low while ``rst_n`` is low and during a BIST run.

Results
-------

The results port is valid/ready on ``clk``. The 32 results of a window leave in
cell order, 0 to 31, and the detector may hold ``res_ready`` low for any time.
No result is lost while it does, because the next integration waits until the
32nd result has been taken. The first result of a window comes at most 4,200
cycles after the window's last beat, when the previous window has drained
(4,115 cycles in the testbench's ``workload`` run, sign-off of run 20). For a
window that waits for the previous one to drain, the interface's section
"Results" gives where the count starts.

.. list-table::
   :header-rows: 1

   * - Bits of ``res_data``
     - Field
   * - 39:35
     - cell, 0 to 31
   * - 34:27
     - hypothesis of the peak, 0 to 255
   * - 26:0
     - ``mag``, squared magnitude of the reduced coherent sum, saturated at
       2**27 - 1

The coherent sum is reduced to 16 bits by ``(a + 2**14) >> 15``, so a sum
above about 0.71 of full scale (``|y|`` over 11,585) saturates ``mag``. On
equal magnitudes the earlier hypothesis is reported. ``res_valid`` is low
while ``rst_n`` is low and during a BIST run.

Software sequence
-----------------

The register map has the registers at 0x000 to 0x00C and the table at 0x1000,
with the entry for hypothesis ``h`` and frame ``f`` at ``0x1000 + 16h + 4f``.
``ID`` answers in the first access cycle. The other registers and the table are
in the core domain, and an access to them takes the number of ``pclk`` cycles
that the interface gives in its section "Registers".

Bring-up
   Release both resets, read ``ID`` and check that bits 31:16 are 0x4D46. Bits
   7:0 give the lane count, so ``ID`` reads 0x4D46_0102 with two lanes.

Table
   Write the 1,024 entries (256 hypotheses, four frames) while no window is
   integrating (``STATUS.INTEGRATING`` = 0). An entry has the bin index in bits
   30:24, cos in bits 23:12 and sin in bits 11:0, both signed with 11 fraction
   bits. For example, hypothesis 5 in frame 2 with bin 17, cos 0.5 (0x400) and
   sin -0.25 (0xE00) is the word 0x1140_0E00 written to 0x1058 with ``pstrb``
   = 0xF. A write stores only its own entry and bytes, so the entries can be
   written in any order. The table must be written again after every BIST
   run, and after a core reset that interrupted one, because the macros then
   hold march data.

Windows
   Write 0x100 to ``STATUS`` to clear ``SPEC_RESYNC``, then let the Doppler
   engine send windows. Results follow on the results port without further
   software action. A set ``SPEC_RESYNC`` later means that beats were dropped
   or that a ``spec_first`` abandoned a partly loaded window. A window that a
   BIST run abandons does not set it (interface, section "Memory BIST").

Memory BIST
   See the section "Test".

Changing the table while windows run is allowed, but the hypothesis at which a
write takes effect is not defined. During a BIST run, table accesses complete
with ``pslverr`` and writes have no effect.

Power
-----

The block has one supply and no power switching. Each level has its own grid,
and the top's TopMetal2 straps join the partitions' TopMetal1 straps, which
are the partitions' supply pins. The chip feeds the block on the top's
TopMetal2 straps, whose positions are in the last table of the section
"Pins".

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Supply pins
   * - ``mfi_top``
     - Metal1 rails along the rows, TopMetal1 straps 4.0 um wide at 75.6 um
       pitch outside the partitions, TopMetal2 straps 5.0 um wide at 75.6 um
       pitch over the whole block, and Metal5 straps 3.0 um wide at 24 um
       pitch over the table macros
     - 33 VDD and 33 VSS straps on TopMetal2, east to west
   * - ``mfi_part``
     - Metal1 rails, TopMetal1 straps 4.0 um wide at 75.6 um pitch, and Metal5
       straps 3.0 um wide at 24 um pitch over the banks, across the banks'
       Metal4 supply pins
     - 18 VDD and 19 VSS straps on TopMetal1, north to south

The current is the power at 1.2 V. In functional use it comes from the
sign-off's power check of each level, averaged over the testbench's
``workload`` run (533.88 us), in which the top counts each partition with the
partition's own figure. In BIST it comes from ``make check-ir-drop``, over 240
cycles of the first march element, in which all 18 macros write every cycle.
That is the heaviest part of a run, and in run 20 107.07 mW of it was in
the macros (``scripts/ir_drop.sh`` on run 20's databases).

.. list-table:: Power and current at the typical corner (run 20)
   :header-rows: 1

   * - Level
     - Functional (mW)
     - Functional (mA)
     - BIST (mW)
     - BIST (mA)
   * - ``mfi_part``, each of four
     - 9.53
     - 7.9
     - 27.58
     - 23.0
   * - ``mfi_top``, its own cells and the table macros
     - 4.48
     - 3.7
     - 16.41
     - 13.7
   * - whole block
     - 42.61
     - 35.5
     - 126.72
     - 105.6

Static IR drop is limited to 3% per rail from the block's TopMetal2 straps to
every cell, split as 1.5% to each level, because a partition's drop adds to
the top's drop at its supply pins. The analysis holds every strap at the ideal
voltage, so the chip must feed all of them, and the drop of the chip's grid up
to the straps comes on top of these figures. The functional figures are those
of the sign-off's drop check of each level, and the BIST figures come from
``scripts/ir_drop.sh`` (``make check-ir-drop``), which also adds the levels
together. All figures are from run 20.

.. list-table:: Static IR drop in % of 1.2 V (run 20)
   :header-rows: 1

   * - Level
     - Limit
     - Functional VDD
     - Functional VSS
     - BIST VDD
     - BIST VSS
   * - ``mfi_part``
     - 1.5
     - 0.0608
     - 0.0344
     - 0.0610
     - 0.0349
   * - ``mfi_top``, worst cell
     - 1.5
     - 0.0554
     - 0.0471
     - 0.0552
     - 0.0474
   * - ``mfi_top``, at the partitions' supply pins
     -
     - 0.0093
     - 0.0084
     - 0.0269
     - 0.0243
   * - sum of both levels
     - 3.0
     - 0.0702
     - 0.0428
     - 0.0879
     - 0.0592

Floorplan and layers
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 2,984.28 x 2,536.38 um. The partition's outline, 1,435.68 x
       1,131.48 um, was fixed at RTL freeze from the measured cell area
   * - layers
     - signals on Metal1 to Metal5, supply rails on Metal1 and supply straps
       on Metal5, TopMetal1 and TopMetal2. The abstract blocks every layer up
       to TopMetal2 over the whole outline
   * - size
     - 18 SRAM macros and 73,032 cells without buffers and ties (17,472 in
       each partition and 3,144 in the top, sign-off of run 20). After routing
       and the ECO stage the standard-cell area is 357,078 um2 per partition
       and 165,718 um2 in the top (flow summary of run 20)

Partition
---------

The four partitions are one hardened block, ``mfi_part``, placed in R0, MY,
MX and R180 so that all four port corners meet at the die's centre. The chip
needs its views only to time the block flat, where its netlist and parasitics
are read once per instance.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``mfi_part.lef``
     - 1,435.68 x 1,131.48 um, 252 signal pins on Metal4 on the spine-facing
       edge, and VDD and VSS as TopMetal1 straps. Metal1 to TopMetal1 are
       blocked over the core
   * - ``mfi_part_slow.lib``, ``mfi_part_typical.lib``, ``mfi_part_fast.lib``
     - timing models from the routed partition, each written in an OpenROAD
       session of its own, with the clock tree inside as latency
   * - ``mfi_part.v`` and the parasitics of each corner
     - for flat timing of the assembled block

Every partition input is registered inside the partition and driven by a
register in the top, and every partition output comes from a register. One
budget set therefore holds for all four instances. A path across the partition
pins gives half the period to each side, counted from the mean clock arrival
at the registers. The partition is built and signed off with 5.0 ns outside
each pin (20 ns in scan shift), so its own part must also leave room for the
0.3 ns setup uncertainty. Its minimum external delay is 0.0 ns, so the
partition meets hold at its pins even where the top's part of a path takes no
time.

.. list-table:: Budget set of every ``mfi_part`` instance, all modes
   :header-rows: 1

   * - Path
     - Partition ports
     - Share in the top
     - Share in the partition
   * - top register to partition register
     - ``rst_n``, ``ld_*``, ``hyp_*``, ``pk_req``, ``pk_cell``, ``bist_en``,
       ``bist_op``, ``bist_addr``, ``bist_pattern``, ``bist_clear``,
       ``test_mode``, ``scan_en``, ``scan_in``
     - 5.0 ns (20 ns in shift), register to pin
     - 4.7 ns (19.7 ns in shift), pin to register
   * - partition register to top register
     - ``pk_valid``, ``pk_hyp``, ``pk_mag``, ``bist_fail``, ``scan_out``
     - 5.0 ns (20 ns in shift), pin to register
     - 4.7 ns (19.7 ns in shift), register to pin

In the partition's sign-off (run 20) the worst setup slack is +0.524 ns,
inside the partition from ``u_schedule.step_pipe[8]`` into
``g_lane[1].u_lane.sum_i[30]``. The worst path from a pin is ``ld_valid``
into a bank address register with +0.535 ns, and the worst output is
``scan_out[1]`` with +2.811 ns, all at the slow corner. Flat timing of run
20 finds no miss on a path across the partition pins.

Test
----

Scan shift
~~~~~~~~~~

Scan uses mux-D flops in ten chains. Chain ``n`` runs from
``test_scan_in[n]`` to ``test_scan_out[n]``. Chains 0 and 1 are the top's,
and chains ``2p + 2`` and ``2p + 3`` those of partition ``p``. The scan chain
map (``runs/scan_chain_map.txt``, also among the hand-off views) lists each
chain's flops in shift order with the clock port of each flop, traced in the
final databases.

.. list-table:: Scan chains (run 23)
   :header-rows: 1

   * - Chains
     - Level
     - Flops
     - Clock of each segment (positions from scan in)
   * - 0
     - ``mfi_top``
     - 652
     - ``pclk`` 1 to 90, then ``clk`` 91 to 652
   * - 1
     - ``mfi_top``
     - 653
     - ``clk`` 1 to 653
   * - ``2p + 2`` and ``2p + 3``
     - ``mfi_part``, each instance ``p``
     - 918 and 918
     - ``clk`` throughout, through the partition's clock pin

Chain 0 passes from the ``pclk`` registers to the ``clk`` registers with no
lockup latch, which is why both clocks must come from one tester clock in
phase. That step is timed in the shift mode, which holds both clocks in
phase, and is within the shift hold figure below.

The tester shifts as follows:

1. Hold ``rst_n`` and ``presetn`` low and set ``test_mode`` to 1, since
   ``test_mode`` may change only while ``rst_n`` is low. The reset
   synchronizers are now bypassed.
2. Drive ``clk`` and ``pclk`` from one tester clock at 25 MHz, in phase.
3. Raise ``rst_n`` and ``presetn`` and keep them high for the whole shift,
   because in ``test_mode`` they act directly on the flops.
4. Set ``test_scan_en`` to 1. Apply a bit on each of ``test_scan_in[9:0]``
   every cycle and read ``test_scan_out[9:0]``, within the shift budgets of
   the south edge. A bit comes out after as many rising edges as its chain
   has flops, so a full load takes 918 cycles.
5. To leave scan, lower ``rst_n`` before ``test_mode`` returns to 0.

The scan check on the final netlists of run 23 shifts random bits through all
ten chains together for 1,900 cycles and gets every bit back in order. It
changes the inputs and samples the outputs at the falling edge of the 25 MHz
clock. It holds ``test_mode`` and both resets constant, so steps 1 and 5 come
from the interface and have not been simulated on the netlists. The check
also ties every clock gate's functional enable low, so a gate shifts only
because ``test_scan_en`` opens it. The final databases of runs 20, 21 and
23 pass it that way. Flat timing of run 23 in the shift and capture modes
gives +3.316 ns of setup at the slow corner and +0.050 ns of hold at the
fast corner. The testbench's
run ``test_mode`` simulates steps 1 to 3 and 5 and capture mode on the RTL,
with ``clk`` and ``pclk`` on one 40 ns clock. The capture cycle
(``test_mode`` = 1 with ``test_scan_en`` = 0) is timed in the capture mode and
simulated on the netlists with the stuck-at patterns below, without delays.

Scan patterns
~~~~~~~~~~~~~

The stuck-at patterns reach the tester as one STIL file (IEEE 1450-1999),
``build/atpg/mfi_top.stil``, which ``scripts/stil_write.py`` writes from the
ATPG's pattern list and the scan chain map. It declares every pin of
``mfi_top`` as a signal, the ten chains with their cells in shift order from
scan in, as in the chain map, and two waveform tables, ``shift`` and
``capture``, with the same 40 ns cycle. The pattern block runs as follows:

1. ``test_setup``: both resets low with ``test_mode`` at 0 and the clocks
   low, then ``test_mode`` to 1, then both resets high, where they stay.
2. The chain test: one load of 0011 repeated, with ``test_scan_en`` held at 1
   and no capture, compared bit for bit as the first pattern's load shifts
   it out.
3. For each pattern, ``load_unload`` (one cycle with ``test_scan_en`` at 1
   and the clocks still, then 918 shift cycles that load this pattern and
   unload the previous one) and ``capture`` (one cycle in which
   ``test_scan_en`` falls, the primary inputs take their values, the outputs
   are strobed and ``clk`` and ``pclk`` pulse once together).
4. A last ``load_unload`` that unloads the last pattern.

Scan data follow the standard's order, so the first character of a string is
the first one shifted in or strobed. Every string is 918 characters long.
The top's chains of 652 and 653 flops take filler zeros at the start of their
scan-in data, which fall out at scan out, and X at the end of their scan-out
data. Unknown bits (behind the macros' read data, for example) are X and are
not compared.

.. list-table:: Tester cycle, both tables
   :header-rows: 1

   * - Event
     - Time in the 40 ns cycle
   * - every input but the clocks changes
     - 0 ns
   * - outputs strobed
     - 33.5 ns
   * - ``clk`` and ``pclk`` rise
     - 34 ns
   * - ``clk`` and ``pclk`` fall
     - 39 ns

The times follow from the port budgets of the shift and capture modes, which
are those of the table under "Pins" counted from the flops' mean clock
arrival. In run 20 that arrival is 2.745 ns early and 3.081 ns late for
``clk``, and 0.627 and 0.704 ns for ``pclk``. An input of the spectra port
must therefore change between 2.945 ns (0.2 ns after the early arrival) and
7.081 ns (4.0 ns after the late one) after the clock edge at the pin, which
is the narrowest input window. ``res_ready`` may change until 8.081 ns, the
APB inputs from 0.827 to 10.704 ns, and the test pins until 19.081 ns.
With the edge at 34 ns, every input changes 6 ns after the previous edge. On
the output side ``spec_ready`` must be valid 0.919 ns before the edge (4.0 ns
less the late arrival), and an APB output may change 0.627 ns after it, so a
strobe 0.5 ns before the edge falls inside every output's window. The clocks
are high for 5 ns rather than the constraints' 20 ns. No flop takes the
falling edge, and the clock gates' enables are checked against the rising
edge, so only the pulse width depends on it. The margins above are run 20's
and move with the mean arrival of a later run.

With run 23's 1,125 patterns the file takes 1,036,841 tester cycles,
41.47 ms at 25 MHz.

Stuck-at coverage
~~~~~~~~~~~~~~~~~

The patterns were generated and graded on run 23's routed netlists by
``make check-atpg`` (specification, section "Stuck-at test", for the model
and the classes), and all of them were applied to the same netlists by
``make check-scan-patterns``: the chain test and 4 patterns through the
pins, 1,121 by direct load, with no mismatch, and 240 of 240 sampled
detected faults caught in netlist copies with the fault's pin tied.

.. list-table:: Stuck-at faults by class (run 23, ``build/atpg/coverage.txt``, also among the views)
   :header-rows: 1

   * - Scope
     - Faults
     - DT
     - DC
     - UD
     - AU-macro
     - AU-held
     - ND
     - Test coverage
     - Fault coverage
   * - whole block
     - 663,724
     - 510,505
     - 98,219
     - 28,377
     - 24,341
     - 2,278
     - 4
     - 95.81%
     - 91.71%
   * - each partition instance
     - 153,304
     - 121,180
     - 20,799
     - 6,662
     - 4,548
     - 115
     - 0
     - 96.82%
     - 92.61%
   * - the top's own logic
     - 50,508
     - 25,785
     - 15,023
     - 1,729
     - 6,149
     - 1,818
     - 4
     - 83.66%
     - 80.80%

DT faults are detected by the patterns and DC faults by the chain test. UD
are the undetectable faults (16,830 on tie cells, 3,468 on unused pins and
8,079 proven redundant, almost all in the lanes), which leave the test
coverage's denominator. The patterns do not cover:

* the SRAM macros and the logic that only they observe or feed (AU-macro):
  the buffers and pins at the macros' inputs, the read data up to the
  capture flops, and the clock cells that drive only macros. The memory
  BIST tests the macros and their pins.
* faults that show only when a held pin moves (AU-held), chiefly a
  ``RESET_B`` stuck at 1 and the reset tree, because the tester holds both
  resets inactive.
* 4 faults not detected (ND), on a buffer of ``hyp_last`` towards the
  partitions (``wire4821``). The partitions leave
  ``hyp_last`` unread, so these faults cannot be seen, but the proofs run
  on each level's model, where the partition inputs are observed, and a
  fault that is undetectable only in the whole block stays ND.
* every fault model other than stuck-at: transition, path delay, bridging
  and IDDQ.

The top's own logic has the lowest coverage, because a large share of its
cells sits at the table macros' pins and on the reset and test-mode trees.

Memory BIST
~~~~~~~~~~~

A run tests all 18 macros at once with ``clk`` at 100 MHz, which is the only
frequency the BIST mode is timed at. It takes at most 16,000 cycles. In the
check on the assembled netlists of run 20 it took 15,371 cycles from the
rise of ``test_bist_start`` and 15,361 from the end of the APB write that
started it, the difference being the pin's synchronizer and edge detector.
Both resets must be released, and ``test_mode`` and ``test_scan_en`` must
be 0.

From the pins, the tester holds ``test_bist_start`` low for at least three
``clk`` cycles and then high for at least three, so that its synchronizer
sees the edge. It then waits for ``test_bist_done``, and ``test_bist_pass``
gives the result. The pins do not say which macro failed, so a tester that
needs the failing macro reads ``BIST_FAIL`` over APB.

Over APB, software writes 1 to ``CTRL.BIST_START`` (0x004) and polls
``STATUS`` (0x008) until ``BIST_DONE`` is set. After a run it writes the table
again and clears ``SPEC_RESYNC``, and the spectra port waits for the next
``spec_first``.

.. list-table:: Result registers
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``STATUS`` (0x008)
     - 0, ``BIST_RUNNING``
     - a run is active
   * -
     - 1, ``BIST_DONE``
     - a run has ended and none has started since, also on
       ``test_bist_done``
   * -
     - 2, ``BIST_PASS``
     - that run found no failing macro, also on ``test_bist_pass``
   * - ``BIST_FAIL`` (0x00C)
     - 15:0
     - bank ``f`` of partition ``p`` failed, at bit ``4p + f``
   * -
     - 16 and 17
     - table macro 0 or 1 failed

``BIST_FAIL`` is cleared when a run starts. The BIST check of run 20 makes
one run from the pin and then one over APB on the assembled netlists, once
with the kit's macro models and once with a stuck bit planted in bank 1 of
partition 2. Its log (``make check-bist-netlist``) reads:

.. code-block:: text

   clean run:
     FIGURE bist_pin_cycles 15371
     pin: test_bist_done 1 test_bist_pass 1 STATUS 0x00000006 BIST_FAIL 0x00000000
     FIGURE bist_apb_cycles 15361
     apb: test_bist_done 1 test_bist_pass 1 STATUS 0x00000006 BIST_FAIL 0x00000000
     PASS bist_netlist: 18 macros, started from the pin and over APB, BIST_FAIL 0x00000000 as expected in both
   fault run:
     FIGURE bist_pin_cycles 15371
     pin: test_bist_done 1 test_bist_pass 0 STATUS 0x00000002 BIST_FAIL 0x00000200
     FIGURE bist_apb_cycles 15361
     apb: test_bist_done 1 test_bist_pass 0 STATUS 0x00000002 BIST_FAIL 0x00000200
     PASS bist_netlist: 18 macros, started from the pin and over APB, BIST_FAIL 0x00000200 as expected in both
   bist_netlist: PASS

With the stuck bit, both runs end with ``test_bist_pass`` low, ``STATUS``
reading 0x0000_0002 (done, not passed) and ``BIST_FAIL`` reading
0x0000_0200, which is bit 9 (4 x 2 + 1). Each run also counts the BIST
writes and reads at every macro's pins: 8 writes and 7 reads per address.

Hand-off views
--------------

``make views RUN=<run>`` writes every view below afresh into
``build/views/`` from the final databases and the sign-off run of each
level. It first writes the constraints of each mode and corner and times
each file against the flow's own SDC (see "Constraints" below). It then
writes ``MANIFEST.rst`` beside the views, with the commit and the run, and
the source, size and SHA-256 of every file. The manifest step fails if a
view is missing or empty, differs from its source, or is not one of the
list, if the sign-off run read another database than the final one, if a
Liberty view or a parasitics file is not at its corner, if a constraint
file is not headed with its level, mode and corner, or if the top's GDS
lacks the partition's layout. The views of release 1.0 are those of run 12,
written by ``make views RUN=12`` at commit 4c9d49a, where the manifest
passed with 27 views. A copy of that manifest, with each file's size and
SHA-256, is kept with the run records (*Runs*, views manifest). With one
constraint file for each mode and corner, the folder now holds 37 views.
Those of run 20 were written by ``make views RUN=20`` at commit 9b9b3da,
where the manifest passed with 37 views. Its header notes that the working
tree was not clean, because the sign-off's record had rewritten
``runs/signoff.csv`` and ``make scan-map`` had written the scan chain map
of run 20 in that checkout. Release 1.2 adds the capture mode's
constraints and two test files. Its views are those of run 23, written by
``make views RUN=23`` on a clean checkout of commit ef3d43d, where the
manifest passed with 45 views and named no uncommitted change.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - layout
     - ``mfi_top.gds``, with the four partitions and all macros merged, and
       ``mfi_part.gds`` on its own
   * - abstract
     - ``mfi_top.lef`` and ``mfi_part.lef``
   * - timing models
     - ``mfi_top_<corner>.lib`` and ``mfi_part_<corner>.lib`` at the slow
       (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C)
       corners
   * - netlist
     - ``mfi_top.v`` and ``mfi_part.v``
   * - parasitics
     - ``mfi_top_<corner>.spef`` and ``mfi_part_<corner>.spef`` at the same
       three corners, from the sign-off's extraction
   * - constraints
     - ``mfi_top_<mode>_<corner>.sdc`` and ``mfi_part_<mode>_<corner>.sdc``
       for the modes ``func``, ``shift``, ``capture`` and ``mbist`` at each
       corner, twelve files per level
   * - test
     - ``scan_chain_map.txt``, each chain's flops in shift order;
       ``mfi_top.stil``, the stuck-at patterns with the chain test first;
       ``mfi_top_coverage.txt``, their coverage by class, level and
       partition instance
   * - record
     - ``MANIFEST.rst``

The Liberty view times the block as a black box. Flat timing with the
netlists and parasitics is the reference where the two disagree. The flat
timing reports and the BIST log are not among the views: the project keeps
an excerpt of the flat reports, the worst setup and hold path of every mode
at each corner and the whole worst paths, in ``runs/flat_timing_excerpt.txt``,
and the last lines of every check's log of run 23 in
``runs/run23_checks.txt``.

Constraints
~~~~~~~~~~~

Each constraint file stands alone. It is plain SDC as OpenSTA and OpenROAD
read it: it reads no other file, defines no procedure, uses no variable,
and every budget in it is a number. The clocks are propagated, because the
views are routed. Case analysis, exceptions and their comments are those of
the flow's mode file, in the same order. The inputs' drive is set with
OpenSTA's ``delete_from_list``, which other timers call
``remove_from_collection``.

The port budgets count from the mean clock arrival at the block's
registers, and that arrival depends on the corner: at the top, ``clk``
arrives at 2.913 ns at the slow corner and 1.229 ns at the fast corner. A
single file per mode would have to carry one corner's arrival. With the
slow corner's arrival, the fast corner's input delays would be 1.7 ns too
late, which hides any hold miss at the ports smaller than that, against a
worst hold slack of +0.069 ns at that corner. There is therefore one file
for each mode and corner, and the chip times each corner with its own
file, as it reads the Liberty and parasitics of that corner. The arrivals
are the same in all three modes.

The flow's SDC counts each budget from the register nearest the mean
(``-reference_pin``), whose early and late arrivals differ by the 5%
derates. The hand-off file adds that register's late arrival to every
``-max`` input delay and its early arrival to every ``-min`` input delay,
and takes them from the output delays in the same way, which is how
OpenSTA times a reference pin. For example, ``ld_valid`` of the partition
has a budget of 5.0 ns at ``func``, which becomes ``-max 6.930972`` at the
slow corner (5.0 + 1.930972) and ``-min 1.695521``. The arrivals are
written to the femtosecond, so that the file times exactly as the flow's.

The figures of this section come from the views of run 20, written by
``make views RUN=20`` on the final databases and the sign-off's parasitics
of each corner. The flow's own copies of those parasitics equal the
sign-off's but for the date line.

.. list-table:: Mean clock arrival and reference register of the hand-off constraints (run 20)
   :header-rows: 1

   * - Level and clock
     - Corner
     - Mean (ns)
     - Reference register
     - Early (ns)
     - Late (ns)
   * - ``mfi_part``, ``clk``
     - slow
     - 1.813
     - ``u_peak.g_cell[5].hyp[7]``
     - 1.695521
     - 1.930972
   * -
     - typical
     - 1.156
     - ``u_schedule.g_slot[1].fields[85]``
     - 1.075081
     - 1.235946
   * -
     - fast
     - 0.786
     - ``u_schedule.g_slot[0].fields[94]``
     - 0.728664
     - 0.841976
   * - ``mfi_top``, ``clk``
     - slow
     - 2.913
     - ``hyp_entry[347]``
     - 2.744829
     - 3.080816
   * -
     - typical
     - 1.832
     - ``hyp_entry[269]``
     - 1.723144
     - 1.940338
   * -
     - fast
     - 1.229
     - ``hyp_entry[127]``
     - 1.149691
     - 1.308462
   * - ``mfi_top``, ``pclk``
     - slow
     - 0.665
     - ``prdata[10]``
     - 0.627325
     - 0.703700
   * -
     - typical
     - 0.414
     - ``access_wdata[9]``
     - 0.389682
     - 0.438448
   * -
     - fast
     - 0.274
     - ``prdata[8]``
     - 0.257013
     - 0.290437

``scripts/write_views_sdc.sh`` writes the files in ``make views``. For each
level, mode and corner it reads the flow's mode file as the sign-off does:
in OpenROAD, on the final database and the sign-off's parasitics of the
corner, after ``set ::clock_tree_built 1``, with the clocks propagated. It
then runs the same SDC again in a Tcl interpreter of its own, in which each
SDC command writes itself out as a line of text and the reference pin is
replaced by its arrivals from the timing session. Each file written is read
back in a session of its own on the same database, and the setup and hold
slack of every endpoint must equal that of the flow's SDC within 0.01 ps,
with the same endpoints timed and the same unconstrained count.

Both sessions read the kit's Liberty, as the flow does and as the chip will.
The sign-off reads the flow platform's older copy of the standard-cell
Liberty, a known weak point of the project, and it can pick another
reference register than the hand-off files. In the partition at the slow corner it picks ``u_peak.g_cell[5].hyp[2]``
where the hand-off file takes ``u_peak.g_cell[5].hyp[7]``, so the budgets
of the sign-off's own run can count from slightly different arrivals than
the hand-off files'.

In run 20 every file timed as the flow's SDC. At the slow corner (the other
corners agree as well):

.. list-table:: Hand-off constraints against the flow's SDC, slow corner (run 20)
   :header-rows: 1

   * - Level and mode
     - Worst setup (ns)
     - Worst hold (ns)
     - Endpoints timed, setup and hold
     - Largest difference at an endpoint (ps)
   * - ``mfi_part``, ``func`` and ``mbist``
     - +0.136
     - +0.261
     - 4,158 and 4,158
     - 0.001
   * - ``mfi_part``, ``shift``
     - +15.434
     - +0.261
     - 4,158 and 4,158
     - 0.004
   * - ``mfi_top``, ``func`` and ``mbist``
     - +0.131
     - +0.300
     - 5,134 and 5,081
     - 0.001
   * - ``mfi_top``, ``shift``
     - +3.857
     - +0.300
     - 5,134 and 3,883
     - 0.003

Read as the sign-off reads it, the flow's SDC of the top in ``func`` and
``mbist`` also times two inputs of the reset bypass muxes, ``_3140_/A1``
(+9.036 ns) and ``_3143_/B`` (+9.645 ns). The SDC asks for the clock
arrivals midway, so OpenSTA times the design before the case analysis has
blocked those pins and keeps them as endpoints. Read in one piece, neither
the flow's SDC nor the hand-off file makes them endpoints. The comparison
names them and accepts them for that reason alone.

Reading the views
~~~~~~~~~~~~~~~~~

``make check-views`` reads ``build/views/`` as a chip team would
(``scripts/views_check.sh``, which takes any other folder as its
argument). It copies the folder into a new, empty temporary folder and runs
every step there, with the kit from ``$PDK_ROOT`` and nothing else of the
project. Each step reads its files as follows:

.. list-table::
   :header-rows: 1

   * - Files
     - Read by
     - Fails on
   * - netlist, parasitics, constraints, and the partition's Liberty at the
       top
     - a fresh OpenSTA session for each level, mode and corner, with the
       kit's standard-cell and SRAM Liberty of the corner. It times setup
       and hold, runs ``check_setup`` and reports the worst paths
     - any warning or error, a net with a load and no parasitics, an SDC
       that reads another file or defines a procedure, an unconstrained
       endpoint, an input without input delay, an output without output
       delay, a register without clock, a loop, no clock, and negative slack
   * - ``<level>_<corner>.lib``
     - the same session, after timing
     - signal pins or directions other than the netlist's
   * - ``<level>.lef``
     - OpenROAD, on the kit's technology LEF
     - a warning, no ``MACRO`` of the level or a class other than
       ``BLOCK``, signal pins other than the netlist's
   * - ``<level>.gds``
     - KLayout
     - a top cell not named as the level, a reference to a cell without
       layout, shapes outside the abstract's outline
   * - ``scan_chain_map.txt``
     - the slow ``func`` session of each level
     - a flop missing from the netlist, a chain whose length differs from
       its header
   * - ``MANIFEST.rst``
     - the check itself
     - a file whose size or SHA-256 differs, a file missing from the
       folder or from the manifest

The check also fails on any file of the folder that no step read. An
endpoint or input that ``check_setup`` lists is accepted only where a
``set_max_delay`` bounds it: the endpoint then has a setup slack, and the
input starts a constrained path. These are the three asynchronous inputs
``rst_n``, ``presetn`` and ``test_bist_start``, and the endpoints that only
they reach, because no clock launches their data: the first stage of the
BIST start synchronizer, and in ``shift``, where the reset synchronizers
are bypassed, also the top's partition reset register and the four
partitions' ``rst_n``. The check prints a line for each level, mode and
corner and ends with ``views_check: PASS`` or ``views_check: FAIL`` and the
first reason.

On the views of run 23 (release 1.2), written by ``make views RUN=23`` on
a clean checkout of commit ef3d43d, the check passes with the capture mode
and the STIL file among what it reads:

.. code-block:: text

   PASS mfi_part capture slow: setup +15.144 ns on 6013 endpoints, hold +0.261 ns on 6013 endpoints
   PASS mfi_part capture fast: setup +17.896 ns on 6013 endpoints, hold +0.058 ns on 6013 endpoints
   PASS mfi_top capture slow: setup +3.434 ns on 6380 endpoints, hold +0.224 ns on 5226 endpoints, 9 listed by check_setup but bounded by set_max_delay
   PASS mfi_top capture fast: setup +7.583 ns on 6380 endpoints, hold +0.050 ns on 5226 endpoints, 9 listed by check_setup but bounded by set_max_delay
   views_check: PASS 46 files of build/views read, every mode of mfi_part and mfi_top timed at the slow, typical, fast corners

It reads ``mfi_top.stil`` with the project's strict reader, and fails unless
its chains equal the scan chain map and its pattern count that of
``mfi_top_coverage.txt``. On the views of run 20, written by ``make views
RUN=20``, the check passed:

.. code-block:: text

   PASS mfi_part func slow: setup +0.136 ns on 4158 endpoints, hold +0.261 ns on 4158 endpoints
   PASS mfi_top func slow: setup +0.131 ns on 5134 endpoints, hold +0.300 ns on 5081 endpoints, 4 listed by check_setup but bounded by set_max_delay
   PASS mfi_top shift slow: setup +3.857 ns on 5134 endpoints, hold +0.300 ns on 3883 endpoints, 9 listed by check_setup but bounded by set_max_delay
   views_check: PASS 38 files of build/views read, every mode of mfi_part and mfi_top timed at the slow, typical, fast corners, logs in build/checks/views_check

At the fast corner the worst hold is +0.058 ns in the partition and
+0.069 ns in the top. The top's setup of +0.131 ns ends at
``u_apb.core_rdata_q[7]``, as the worst path of flat timing does. The
first views of run 20 carried the committed scan chain map of run 12, and
this check failed on its flops that the new netlist no longer holds. The
map was written again from run 20's databases (``make scan-map``) and the
views made again, as above. ``make views`` now writes the map from the
build before it copies it. Note that the check finds a stale map only by
its missing flops, not by chain lengths.

The constraint files of release 1.0 were copies of the flow's mode files,
which read the shared file by its path in the project and the sign-off
command's procedure file, so a chip flow stops at their first command. The
check fails on them there, as the run record of this change shows (*Runs*,
hand-off constraints).

What was run
------------

.. list-table:: Run 20 and the checks on its databases
   :header-rows: 1

   * - Check
     - Result
   * - flow of both levels to GDS, from a clean checkout
     - routed with no violations. In the partition the ECO stage moved two
       SRAM clock branches, resized one cell, inserted one hold buffer and
       routed 6 nets again. In the top it resized five cells, swapped pins
       on two, inserted one hold buffer and routed 19 nets again, and the
       worst setup went from -0.309 ns (into the APB slave's read data) to
       +0.131 ns. Neither level has a router DRC marker or an antenna
       violation after the ECO stage
   * - whole sign-off of ``mfi_part``
     - SIGNOFF PASS, 30 checks passed. Setup +0.524 ns, hold +0.090 ns, drc
       and lvs clean, mutants 28 of 30 and 20 of 20 in the control draw,
       and both planted faults shown
   * - whole sign-off of ``mfi_top``
     - SIGNOFF PASS, 31 checks passed, none failed. Setup +0.242 ns, hold
       +0.095 ns, drc and lvs clean with the partitions as black boxes,
       mutants 27 of 30 and 20 of 20 in the control draw, all 11 planted
       faults shown, and the check of levels passed on the partition's
       SIGNOFF PASS
   * - release sign-off (``--release``) of each level
     - SIGNOFF PASS at both, 31 and 32 checks passed
   * - hand-off views (``make views RUN=20``)
     - 37 views and their manifest, which passed, and the views check
       (``make check-views``), which passed
   * - flat timing over both levels
     - PASS. Setup +0.131 ns at the slow corner on ``u_mbist.pin_sync`` into
       ``u_apb.core_rdata_q[7]``, in the functional and BIST modes, hold
       +0.058 ns at the fast corner, and every macro ahead of the flops' mean
       at every corner. Hold buffers take 2.04% of the partition's cell area
       and 3.51% of the top's
   * - static IR drop, functional, on the sign-off's drop check of each level
     - PASS, worst cell 0.0608% in the partition and 0.0554% in the top,
       against 1.5% each
   * - static IR drop with BIST activity, and the sum of both levels
     - PASS, worst sum 0.088% (VDD, BIST activity) against 3%
   * - scan shift on the final netlists
     - PASS, ten chains in 1,900 cycles
   * - memory BIST on the assembled netlists
     - PASS, from the pin in 15,371 cycles and over APB in 15,361, and the
       planted faulty bank is reported in both
   * - four-state reset, broadcast latency, channels, macro read data
     - PASS
   * - strict antenna deck on the top's GDS with the partitions merged
     - PASS, two nets at or over 200 (the worst at 205.9, with its gates
       inside a table macro) and none over the allowance of 220

The following have not been run:

* the timing of the scan capture cycle. The stuck-at patterns of run 20's
  netlists were simulated later, without delays (*Scan patterns on run 20's
  netlists*)
* dynamic IR drop and electromigration, and the drop of the chip's grid
* the density rules, the kit's extra DRC rules (which the sign-off command
  leaves out for a design of over 10,000 cells), and DRC and LVS inside the
  SRAM macros, which the kit provides as black boxes
* the hand-off views in a chip flow other than OpenSTA, OpenROAD and
  KLayout, which the views check runs with nothing of the project but the
  views

Neither abstract carries antenna data for its pins, so the sign-off of
``mfi_top`` could not check the partition inputs for antenna, and a chip's
antenna check will not see the gates behind the block's inputs. The strict
antenna deck ran on run 20's top layout with the partitions merged in, where
the gates behind the partition inputs are drawn. It finds two nets at or
over 200, both with their gates inside a table macro, and none over 220.

Some figures rest on a typical-only or abstract model:

* Power and current come from the typical corner alone, and so does the
  static IR drop, which is computed from them.
* The top's own sign-off, including the mean clock arrivals above, sees the
  partitions as their Liberty views. In its functional power each partition
  counts with the 9.53 mW of its own run, not with its activity in place.
  The BIST drop of the top also reads the partition's typical Liberty view.
* The Liberty views of both levels are written on the flow's extraction
  scaled for each corner, one corner to an OpenROAD session, so their
  boundary wires carry the capacitance of that corner.
* The parasitics of the slow and fast corners are the sign-off's one
  extraction with the capacitance scaled by 1.12 and 0.88. The resistance is
  the same at all three corners, and the typical file equals the flow's
  extraction. In run 20 the slow and fast files also equal the flow's scaled
  copies.
* The macros are timed by the kit's Liberty views. At the fast corner these
  are characterized at -55 C against -40 C for the standard cells.
