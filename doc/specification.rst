Specification of lismore-mfi
============================

The multi-frame integrator (MFI) sits between the Doppler engine and the
detector of a long-range automotive radar processor. For a window of 32 range
cells it takes the spectra of four chirp frames, 128 bins each, and searches
256 velocity hypotheses per cell. For each cell and hypothesis it reads one bin
from each frame, rotates it by that frame's phase for the hypothesis, adds the
four rotated bins coherently and keeps the largest magnitude of the sum and its
hypothesis. The block is built in IHP SG13G2 at 100 MHz as one top level,
``mfi_top``, around four placements of one hardened partition, ``mfi_part``,
with memory BIST and scan.

The ports, the registers, the number formats and the cycle timing at every
port are given in the *Interface of lismore-mfi*, which is the reference for
everything seen from outside. This page gives the design behind it: the data
flow, the units, the memories, the clocks and modes, the floorplan and the
budgets. A figure on this page is planned or derived unless it names the run
that measured it. Bench runs are those of the top-level testbench, and the
flow runs are numbered as in the run table (*Runs*). Both levels are routed
to GDS, and flat timing over both levels and IR drop with BIST activity are
measured by the project's own scripts (*Closure runs*).

Data flow
---------

A window goes through three phases.

Load
   The Doppler engine sends 8,192 beats of 64 bits. A beat holds two samples
   of the same frame, bin and cell index ``k``, one for cell ``k`` and one for
   cell ``16 + k``. The low half always goes to the lower row of partitions and
   the high half to the upper row, so each partition writes at most one word a
   cycle into its frame banks. Cells 0 to 7 live in partition 0, 8 to 15 in
   partition 1, 16 to 23 in partition 2 and 24 to 31 in partition 3. Frame
   ``f`` of a cell is held in bank ``f`` of its partition, at address
   (cell mod 8) x 128 + bin.

Integration
   The lockstep sequencer reads the hypothesis table once per hypothesis and
   broadcasts the record (bin index and rotor for each of the four frames) to
   all four partitions at once. Each partition evaluates its 2,048
   cell-hypotheses with ``LANES`` rotate-and-accumulate lanes and keeps a peak
   per cell.

Drain
   The result merge reads the 32 peaks out of the partitions in cell order and
   sends them on the results port. Drain overlaps the next window's load.

The banks are single-port and hold exactly one window, so the next window can
load only after the last bank read of the current one. Integration of a loaded
window starts only after the previous window's 32nd result has been accepted,
so a long stall on ``res_ready`` never lets a peak be overwritten before it is
sent. While integration waits, ``spec_ready`` stays low and the loaded window
stays in the banks.

Beat order
~~~~~~~~~~

Beat ``n`` of a window carries frame ``f = n / 2048``, cell index
``k = (n / 128) mod 16`` and bin ``b = n mod 128`` (integer division). Take
beat 5,000 as an example. It carries frame 2 (5,000 / 2,048), cell index 7
(5,000 / 128 = 39, and 39 mod 16 = 7) and bin 8 (5,000 - 39 x 128). Its low
half is bin 8 of cell 7, frame 2, and goes to partition 0, bank 2, address
7 x 128 + 8 = 904. Its high half is bin 8 of cell 23, frame 2, and goes to
partition 2, bank 2, at the same address 904.

The first beat of a window carries the marker ``spec_first``. After a core
reset or a memory BIST run, the input distributor drops beats until the next
marker and sets ``STATUS.SPEC_RESYNC``. A marker that arrives in the middle of
a window abandons the partial window, starts a new one and sets
``SPEC_RESYNC`` too. Without the marker, a reset of the core alone or a
BIST run started in mid-window would leave the stream misaligned for good,
because a beat does not otherwise say where it belongs.

Partition schedule
~~~~~~~~~~~~~~~~~~

The 2,048 cell-hypotheses of a partition form one sequence in
hypothesis-major order, item ``i = 8h + c`` for hypothesis ``h`` and local cell
``c``. With ``L`` lanes, group ``g`` holds items ``gL`` to ``gL + L - 1`` and
lane ``l`` takes item ``gL + l``. In step ``t`` (0 to 3) of a group, lane ``l``
reads frame ``(t + l) mod 4`` of its item's cell, so no two lanes read the same
bank in the same cycle and no lane ever idles. A lane multiplies the sample by
the rotor, adds the four rotated bins exactly, reduces the sum and squares it,
as the *Interface of lismore-mfi* gives in its section "Number formats".

As an example with two lanes, take partition 1 (cells 8 to 15), local cell 5
(cell 13) and hypothesis 3. The item is 8 x 3 + 5 = 29, which is group 14,
lane 1. Counting from the cycle in which ``hyp_first`` is at the partition's
pins, the lane's four addresses are at the bank pins in cycles 58 to 61
(2 + 4 x 14 + t) and read frames 1, 2, 3 and 0, each at address
5 x 128 + ``bin(3, f)``. In the same four cycles lane 0 works on item 28
(local cell 4, hypothesis 3) and reads frames 0, 1, 2 and 3, always one bank
away from lane 1. The record of hypothesis 3 was sent to the pins in cycle
4 x floor(24 / 2) - 2 = 46, inside the window of cycles 32 to 48 that the
interface allows, and sits in record slot 1 (3 mod 2).

The partition holds two record slots because with three lanes a group can
straddle two hypotheses. A cell's items are eight items apart and reach the
peak stage in issue order, so each cell sees its hypotheses in increasing
order and the peak update has no read-after-write hazard. A later hypothesis
replaces the peak only when its magnitude is strictly larger.

Lane pipeline
~~~~~~~~~~~~~

After the macro's read, an item passes seven register stages on its way to
the peak:

.. list-table::
   :header-rows: 1

   * - Stage
     - Contents
   * - capture
     - ``A_DOUT`` of each bank, in the flop at the macro pins
   * - sample
     - the word of the frame that the lane reads in this step, selected from
       the four capture registers. The banks sit across the channel from the
       lanes, so the selected word gets a register of its own
   * - products
     - the eight products of I and Q with the signed high and unsigned low
       6-bit halves of cos and sin, each registered on its own
   * - accumulator
     - ``aI`` and ``aQ``, 31 bits, adding the eight products of each frame
       to the running sum
   * - squares
     - the high, cross and low parts of ``yI*yI + yQ*yQ``, with the reduced
       sum split into bits 30:22 and 21:15 of the accumulator
   * - magnitude
     - the parts added and saturated to 27 bits
   * - peak
     - the cell's peak and its hypothesis, in the peak tracking

The rotated bins are 29-bit and the coherent sums 31-bit, both exact. The
accumulator starts each item from 2**14, the rounding offset of
``(a + 2**14) >> 15``, so the 16-bit reduced sum is a plain slice of bits
30:15. A coherent sum above about 0.71 of full scale (``|y|`` over 11,585)
saturates the 27-bit magnitude. In run 1 a whole product and the subtraction
of the other product sat in one stage and left +0.05 ns after repair, which
is why the products are registered one by one. Every stage runs on a gated
clock of its own (see "Clock gating"). The depth is
``PART_LATENCY`` = 7 in ``mfi_pkg``. With the last address on the bank pins
in cycle n, the last peak is final from cycle n + 8, that is
``PEAK_READY``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Unit
     - Function
   * - ``mfi_top``
     - input distributor
     - Skid buffer on the spectra port, beat counter, ``spec_first``
       handling, and one load word for a lower and one for an upper partition
       per beat, with frame and bank address.
   * -
     - hypothesis table
     - Two 256x64 macros. Macro 0 holds frames 0 and 1, macro 1 frames 2 and
       3, at address ``h``, with the even frame in the low half. Written and
       read over APB.
   * -
     - lockstep sequencer
     - Starts integration, reads the table and broadcasts one hypothesis
       record to all partitions with equal latency.
   * -
     - result merge
     - Reads each partition's peaks in cell order into a small buffer and
       drives the results port.
   * -
     - registers
     - APB slave on ``pclk``, decode by base and mask, and the crossing to the
       core domain.
   * -
     - MBIST controller
     - March sequencer, command broadcast to the partitions, its own collar
       for the table macros, fail map and pass flag.
   * -
     - reset tree
     - Reset synchronizers of both domains and the registered core reset for
       the partitions.
   * - ``mfi_part``
     - frame banks
     - Four 1024x32 macros, one frame of eight cells each, with load, read and
       BIST access.
   * -
     - lanes
     - ``LANES`` rotate-and-accumulate lanes (2, set in ``mfi_pkg``), each
       with a complex multiply by the rotor, the four-frame sum, the
       reduction and the squared magnitude.
   * -
     - schedule
     - Record slots, group counter and the bank address registers.
   * -
     - peak tracking
     - Largest magnitude and its hypothesis per cell, read out by the result
       merge.
   * -
     - BIST collar
     - Registers the broadcast command, drives the banks' BIST ports, compares
       the read data after the capture flop and keeps a sticky fail flag per
       bank.

The plan estimated 18,000 cells for a partition and 11,000 for the top. The
lane count moves the partition's size the most, so the partition was
synthesized at full size for one, two and three lanes before the flow was
written (*First synthesis and placement*):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Cell area (um2)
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

One lane misses the integration limit (see "Throughput"), and two come
nearest the estimate, so ``LANES`` is 2. With the registered products and
Booth encoding the flow's synthesis (run 3) gives 16,744 cells for the
partition and 3,061 for the top, without buffers and ties. The top is far
below its estimate of 11,000 cells. It holds only the distributor, the
sequencer, the merge, the registers and the BIST controller (about 1,300
flops), and the estimate had no unit behind the difference, so the top has
been neither padded nor cut. After placement in run 3 the standard-cell area
is 310,180 um2 in the partition and 116,620 um2 in the top.

Every partition input is registered inside the partition and driven by a
register in the top, and every partition output comes from a register. One
budget set of half the period on each side, less the uncertainty, therefore
holds for all four instances. The hypothesis record reaches every bank's
address pins at most 4 cycles after the table's clock edge, through the table
capture register, the hub register, the partition input register and the bank
address register. The path has the same number of stages to all four
partitions, so they stay in lockstep.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Wrapper
     - Where
   * - ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
     - 16
     - 416.64 x 336.46
     - ``mfi_sram_1024x32``
     - four per partition
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 784.48 x 118.78
     - ``mfi_sram_256x64``
     - spine of the top

Every macro is used through its wrapper. Both wrappers tie ``A_DLY`` to 1 as
the kit requires, tie ``A_BIST_BM`` to all ones, and connect ``A_CLK`` and
``A_BIST_CLK`` to the same core clock. The bank wrapper also ties ``A_BM`` to
all ones, because a bank word is always written whole. The table wrapper
passes ``A_BM`` through, because a table word holds two frames. An APB write
drives the mask from the addressed half (``paddr[2]``) and ``pstrb``, so one
macro write stores only the selected bytes of one frame and keeps the rest of
the word.

The table keeps its contents through a core reset, so every register that
drives a table macro pin changes only on a ``clk`` edge, never when the
reset asserts. The read port registers (macro enables, read enable and read
address), the write enable and the collar's command registers take the core
reset on an edge. The write fields (macro select, address, data and byte
mask) take no reset. While the write enable is high, the macro enables and
the address come from the write fields, and otherwise from the read port
registers, through one multiplexer level. A table write is issued in two
steps. Its fields are loaded while the access waits in the table's access
slot, and the write enable rises on a later edge, the first without a
sequencer read. A core reset that falls while the fields load has reached
the write enable's reset by then, and one that falls later finds the fields
held, so a write reaches the macro whole or not at all.

As an example, take an APB write that the core starts in cycle n, with no
sequencer read in cycles n and n + 1. The fields are loaded on edge n + 1,
the write enable is at the macro pins in cycle n + 2, and the macro writes
on edge n + 3, the edge on which the core raises the acknowledge. A
sequencer read in either cycle delays the write by one cycle. A read issued
in cycle n is at the pins in cycle n + 1, its data is captured on edge n + 3
and the acknowledge rises on edge n + 4.

All signal pins are on the macro's bottom edge on Metal2, and the macro blocks
Metal1 to Metal4 over its whole area. At the slow corner a 1024x32 read takes
7.25 to 7.39 ns from ``A_CLK`` to ``A_DOUT``, which leaves little more than
2 ns of the 10 ns period after the 0.3 ns uncertainty and the capture flop's
setup. ``A_DOUT``
therefore drives its capture flop directly, and the flop is placed at the pins.
A mux-D scan flop may serve as the capture flop, and nothing else but buffers
may sit between ``A_DOUT`` and its D pin. The same flop captures functional
and BIST reads, and the BIST compare comes after it.

Input hold at the macro is about 0.9 ns at the slow corner and 0.34 ns at the
fast corner. The macros are clocked up to 0.3 ns ahead of the flops that drive
them, which helps both that hold and the read path. It costs the same 0.3 ns on
the setup of the macro inputs, which come from registers at the pins (through
the one multiplexer level for the table's enables and address).
The rest of the input hold is met with delay cells (see "Clock and power
budgets").

Throughput
----------

A lane reads one bin per cycle, one frame after the other, so it finishes a
cell-hypothesis in 4 cycles. With ``LANES`` lanes a partition finishes
``LANES`` cell-hypotheses every 4 cycles, and the four partitions together
finish ``LANES`` per cycle. A window holds 32 x 256 = 8,192 cell-hypotheses,
which is 2,048 per partition.

.. list-table::
   :header-rows: 1
   :widths: 18 42 22 18

   * - Figure
     - Definition
     - Measured (bench run)
     - Limit
   * - ``load_cycles``
     - first to last accepted beat of one window, inclusive, with
       ``spec_valid`` held high
     - 8,192 (``workload``)
     - at most 8,192
   * - ``integrate_cycles``
     - cycle after the last beat of a window to the first ``res_valid`` of
       that window, inclusive, with the previous window drained (for a
       window that waits, see the interface's section "Results")
     - 4,115 with 2 lanes (``workload``)
     - at most 4,200
   * - ``bist_cycles``
     - start of a memory BIST run to its done flag
     - 15,371 (``bist``)
     - at most 20,000

The figures are derived as follows.

* Load takes one beat a cycle, because ``spec_ready`` stays high from the
  first beat to the last. That gives 8,192 cycles.
* Integration takes ``G = ceil(2048 / L)`` groups of 4 cycles in each
  partition. The first address is at the bank pins 2 cycles after
  ``hyp_first``, and the last peak is final ``PART_LATENCY`` cycles after the
  last address. So the peaks are final in cycle
  ``PEAK_READY = 2 + 4G + PART_LATENCY``, counted from ``hyp_first`` at the
  partition's pins (both constants are in ``mfi_pkg``). With 2 lanes,
  ``G = 1,024`` and 4 x 1,024 = 4,096 cycles, which with ``PART_LATENCY`` = 7
  gives ``PEAK_READY`` = 4,105. The top adds 10 cycles, from the last beat to
  ``hyp_first`` at the partition pins and from the peak read to
  ``res_valid``, which makes the 4,115 cycles of the ``workload`` run.
* With 3 lanes, ``G`` = 683 and integration takes 2,732 cycles plus the same
  depth. With 1 lane it takes 8,192 cycles plus the depth, which would miss
  the limit of 4,200 cycles, so the lane count must be 2 or 3.
* A BIST run applies 15 operations to each of 1,024 addresses, one a cycle,
  which is 15,360 cycles. The start synchronizer, the three lead cycles of
  ``bist_en`` and the 5-cycle fail latency of the partitions add 11 cycles
  in the ``bist`` run, which measures 15,371.

With windows back to back, the banks are busy with the next load for 8,192
cycles and with the integration reads for about 4,100 cycles, so a window
takes about 12,300 cycles, or 123 us at 100 MHz. The top-level testbench prints
each figure as a line ``FIGURE name value``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Reaches
   * - core
     - ``clk``
     - 10 ns (func, mbist), 40 ns (shift)
     - every flop and macro on both levels
   * - APB
     - ``pclk``
     - 20 ns (func, mbist), 40 ns (shift)
     - the APB slave and its side of the crossing

The core clock is set by the 1,024-word banks, which just make 100 MHz at the
slow corner (1.08 V, 125 C). ``pclk`` runs at 50 MHz and is asynchronous to
``clk`` in the functional and BIST modes. Setup uncertainty is 0.3 ns on
``clk`` and 0.6 ns on ``pclk``, and hold uncertainty 50 ps on both.

.. list-table::
   :header-rows: 1

   * - Mode
     - Set by
     - What is timed
   * - ``func``
     - ``test_mode`` = 0, ``test_scan_en`` = 0
     - normal operation
   * - ``shift``
     - ``test_mode`` = 1, ``test_scan_en`` = 1
     - scan shift at 25 MHz. The tester drives ``clk`` and ``pclk`` in phase,
       so the two are timed together.
   * - ``mbist``
     - ``test_mode`` = 0, ``test_scan_en`` = 0, BIST running
     - the march at 100 MHz through the macros' own BIST ports

Every clock-domain crossing is in ``mfi_top``. An APB access to ``CTRL``,
``STATUS``, ``BIST_FAIL`` or the table crosses to ``clk`` by a four-phase level
handshake. The APB side holds address, data, strobes and direction in
registers that change only while both the request and the synchronized
acknowledge are low, and then raises the request. The core performs the access
once and raises the acknowledge with the read data held. The APB side ends the
access and lowers the request, and the core lowers the acknowledge. The held
response (read data and error flag) takes no core reset. The APB side takes it
after the synchronized acknowledge, which still shows an acknowledge for up to
two ``pclk`` edges after the core reset has cleared it. The core loads the
response only when it performs an access, and after a reset it performs none
until it has seen the request low, so an acknowledged response stays until the
APB side has taken it. Every
synchronizer is an ``mfi_sync``. ``test_bist_start`` is synchronized into the
core, and a synchronized flag tells the APB side whether the core is out of
reset. The partitions have one clock and no crossing.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both assert
asynchronously and release through an ``mfi_reset_sync`` in their own domain,
and each clears only its own domain's flops. A reset of one side alone is
safe because the other side sees only a level fall through its synchronizer,
never a cleared flop. After its own reset the core acts on a request only once
it has seen the request low, so a request that was open across a core reset is
never carried out after it. How an APB access ends around a core reset is
given in the interface's section "Resets", together with the minimum reset
lengths. These cover the synchronizers, the registered copy for the
partitions and the return of the crossing to idle on the side that was not
reset.

The top registers its synchronized core reset once more for the partitions,
which release it through their own synchronizer. The top's own core logic
waits through the same number of stages, so both levels leave reset on the same
edge, the fifth after ``rst_n`` rises (``RESET_STAGES`` = 2 on each level plus
the registered copy). ``spec_ready`` rises on the sixth edge, so a beat offered
from the first cycle after the release is taken on the seventh and written
correctly in all four partitions. No port accepts a transfer
while the logic behind it is in reset. In ``test_mode`` the reset
synchronizers are bypassed, so the tester controls every reset directly and
scan shift never resets a flop.

Clock gating
------------

Most registers of the block hold their value for long stretches. The lanes
compute only while a window integrates (4,115 of the about 12,300 cycles of a
window in the ``workload`` run), the load path works only while a window
loads, and the result merge and the BIST controller are busy for a few dozen
cycles of a window or only during a test. Such a group is clocked through an
``mfi_clock_gate``, our wrapper of the kit's latch-based gate
``sg13g2_slgcp_1``. The gate passes a rising clock edge when its enable was
high in the cycle before it. Its test enable is the scan enable (``scan_en``
in the partition, ``test_scan_en`` at the top), so every gated register
shifts with the rest in scan.

The gating follows a few rules:

* A gate stops the clock only where the register would take the value it
  already holds, or a value that nothing reads before the next open edge. The
  block's results and cycle counts are those of release 1.0.
* Every enable comes from registers through at most a few gates. The gate's
  latch sits at the root of its subtree, so it sees the clock earlier than the
  flops that launch the enable, and ICG enable setup is checked against that
  early clock.
* No gate or enable logic touches a macro's read data. A capture register is
  gated on its clock pin, and ``A_DOUT`` still reaches its D pins through
  buffers only.
* No flop changes its reset, and the broadcast from the table's clock edge to
  the bank address pins keeps its four register stages.

The flop counts below are from synthesis with the flow's script. Of the
partition's 1,836 flops, 1,711 sit behind a gate, and of the top's 1,305,
1,009 do. The rest run on the ungated clock (see "Left on the free clock").

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 26 32 12

   * - Gate
     - Enable
     - Registers
     - Flops
   * - ``g_lane[l].u_lane.u_gate``
     - ``pipe_enable``
     - every register of lane l: rotor pipe, sample, products, sums,
       squares and magnitude
     - 441 each
   * - ``u_schedule.u_pipe_gate``
     - ``pipe_enable``
     - the schedule's step and item pipes
     - 106
   * - ``u_banks.g_bank[f].u_capture_gate``
     - ``capture_enable`` of bank f
     - capture register of bank f
     - 32 each
   * - ``u_banks.u_write_gate``
     - ``ld_valid``
     - load data (``write_data``)
     - 32
   * - ``u_schedule.g_slot[s].u_gate``
     - ``hyp_valid`` for slot s
     - record slot s
     - 124 each
   * - ``u_peak.g_cell[c].u_gate``
     - cell c written
     - peak and hypothesis of cell c
     - 35 each
   * - ``u_peak.u_read_gate``
     - ``read_request``
     - ``pk_hyp``, ``pk_mag``
     - 35

The last three rows are the gates of release 1.0. A step that the schedule
issues in cycle n (``issue_running`` high) is taken by pipeline stage k on
edge n + k + 1, up to the magnitude on edge n + 8. The schedule delays
``issue_running`` through a 7-bit pipeline of its own (``issue_pipe``, reset
to zero), and ``pipe_enable`` is the OR of ``issue_running`` and every bit of
``issue_pipe``. The lanes and the control pipes therefore take every edge
from the first issue of a window to the last magnitude, exactly as in
release 1.0, and hold outside. We gate whole lanes rather than single
stages, because every stage is busy in every cycle of an integration, and
one subtree a lane keeps consecutive stages on the same clock branch. Gates
per stage spread each stage over both lanes and, at the clock tree stage,
grew the tree from 475 to 729 buffers and doubled the hold buffers (attempt 14c).

As an example, the last group of a window issues its step 3 in cycle n. Its
magnitudes are taken into ``mag`` on edge n + 8, in the cycle in which
``finish`` is high and the peak tracking reads them, and the lane clocks
stop after that edge. With the rotor and sample registers held, the lane
multipliers see constant operands outside integration. Each accumulator starts
its item from the rounding offset in step 0, so nothing that a stopped stage
holds leaks into the next item.

A bank reads on the edge after its pins show a read (``A_MEN`` and ``A_REN``,
or ``A_BIST_MEN`` and ``A_BIST_REN``), its data comes out in the following
cycle, and the capture register takes it on the edge after that. The
``capture_enable`` flop of each bank registers that read condition from the
port registers and the BIST pins, so it is high in the cycle in which the data
is out, and the capture register is clocked for functional and BIST reads
alike. The load data register is clocked only when ``ld_valid`` is at the
partition's pins, which is the cycle before the write reaches the bank.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 30 26 32 12

   * - Gate
     - Enable
     - Registers
     - Flops
   * - ``u_distributor.u_load_gate``
     - ``ready_q`` (``spec_ready``)
     - beat count and its full flag, load words (frame, address, both data
       halves)
     - 90
   * - ``u_table.u_access_gate``
     - ``waiting`` (``access_start`` or ``pending_q``)
     - write fields of the table port (macro select, address, data, byte
       mask)
     - 50
   * - ``u_merge.u_entry_gate``
     - ``queue_busy``: a credit out and no flush
     - the four entries of the result queue
     - 140
   * - ``u_mbist.u_sequence_gate``
     - ``flush`` (start or running)
     - march sequence, broadcast command, done, pass and fail map
     - 57
   * - ``u_sequencer.g_hub[p].u_hub_gate``
     - ``side_valid_q[2]``
     - hub registers of partition p
     - 136 each
   * - ``u_table.g_macro[m].u_capture_gate``
     - ``capture_en_q[m]``
     - capture register of table macro m
     - 64 each

The last two rows are the gates of release 1.0. The distributor takes a beat
only while ``spec_ready`` is high, so the count and the load words can change
only then, and a load strobe always finds the words of its beat. A table
access issues only while it waits in the access slot, and the slot is empty
from the issue on. The write fields take the access fields on every open
edge, so they hold from a write's issue until its write enable has fallen. A
read loads them too, which the macros ignore because the write enable stays
low. The merge has ``DEPTH`` credits less one per request in
flight and one per full entry. With all of them home no answer can arrive and
the queue is empty, and during a flush the entries hold as in release 1.0.
The BIST controller's sequence and result registers hold from the end of a
run to the next start, and only its start synchronizer and edge register stay
on the free clock.

Left on the free clock
~~~~~~~~~~~~~~~~~~~~~~

In the partition, 125 flops run on the free clock. They are the schedule's
state with its ``issue_pipe`` and ``finish_pipe``, the banks' port registers
and capture enables, the collar, the peak readout request and the reset
synchronizer. The bank address registers (40 flops) are among them. They
follow the schedule's free-running step and item counters while idle, but an
enable for them would be the read-enable decode and the load strobe, and they
are the last stage of the broadcast to the bank pins. At the top, 206 flops
run on ``clk`` and 90 on ``pclk``. The
sequencer's counters and record sideband run through every integration. The
APB side loads from the APB pins, so its enable would come straight from the
ports, and the core side's response register is part of the handshake
crossing. The table's read port registers, write enable and BIST command
registers, the merge's request and credit logic and the distributor's state
are a few flops each or change in every cycle of their phase.

Memory BIST
-----------

The controller in ``mfi_top`` runs March C- with solid data and then a
five-operation march with checkerboard data over addresses 0 to 1023, one
operation a cycle, on all 18 macros at once. The elements are listed in the
interface's section "Memory BIST". The table macros take only the operations
with address bits 9:8 zero. The command is broadcast from registers to the
four partitions, whose collars drive the banks' own BIST ports, and the top's
collar drives the two table macros the same way. Every collar compares its own
macros' read data after the capture flop, so only a 4-bit sticky fail map
returns from each partition and no test logic enters the read path.

The macros take no operation in the cycle before and the cycle after a
change of ``A_BIST_EN``. The collar therefore drives ``A_BIST_EN`` two cycles
after ``bist_en`` reaches the partition pins, one cycle behind the other BIST
pins, so a lane read issued just before ``bist_en`` arrives is clear of the
change. The controller raises ``bist_en`` three cycles before the first
operation and drops it three cycles after the last. It samples the
partitions' fail flags after their 5-cycle latency. At the end it sets the
done and pass flags on ``test_bist_done`` and ``test_bist_pass`` and in
``STATUS``, with the 18-bit fail map in ``BIST_FAIL``. A run takes 15,371
cycles in the testbench's ``bist`` run.

A run starts on a rising edge of ``test_bist_start`` or on a write of
``CTRL.BIST_START``. It ends any window as a core reset of the datapath does,
and during the run ``spec_ready`` and ``res_valid`` are low, the sequencer
does not start and table accesses complete with ``pslverr``. The macros hold
march data afterwards, so software writes the table again, and the spectra
port waits for the next ``spec_first``.

Scan
----

Scan uses mux-D flops, inserted in the netlist by OpenROAD before the power
grid is built and stitched by location after global placement. Each partition
instance has two chains and the top has two, ten in all. Chains 0 and 1 are the
top's own, and chains ``2p + 2`` and ``2p + 3`` those of partition ``p``. On
each level the longest chain is at most 20% longer than the shortest. The
scan ports are declared in the RTL, with the outputs tied low there, so that
the partition's RTL and its LEF agree.

``test_mode`` is static in scan and bypasses the reset synchronizers.
``test_scan_en`` drives the test enable of every clock gate
(``mfi_clock_gate``), so the gated registers shift with the rest. No chain
ends on the first stage of a synchronizer. The macros are not in the chains,
and the only test logic near a macro read path is the scan mux of the capture
flop.

Stuck-at test
-------------

A scan pattern loads all ten chains in parallel with ``test_mode`` and
``test_scan_en`` at 1, then drops ``test_scan_en``, forces the primary
inputs, strobes the primary outputs and pulses ``clk`` and ``pclk`` together
once. The unload of one pattern overlaps the load of the next. The tester
holds ``test_mode``, ``rst_n`` and ``presetn`` at 1 throughout. The stuck-at
patterns are generated and graded on a combinational model of that capture
cycle, written from the final routed netlists with each cell's function from
the kit's Liberty (``scripts/atpg_model.py``).

The model holds the capture cycle as follows.

* Every flop is a pseudo-input (its loaded value) and a pseudo-output (the
  value it holds after the capture edge). With ``test_scan_en`` at 0 the scan
  mux selects D, and faults on SE and SCD are targeted against those
  constants. SE stuck at 1 is detected when D and SCD differ.
* A clock gate with its enable low keeps its flops' values through the
  capture, so a gated flop captures ``GATE | SCE ? D : Q``. The gates are not
  treated as open.
* The resets are as the tester holds them. In test mode the reset
  synchronizers pass ``rst_n`` and ``presetn`` straight through, and the
  model writer stops unless every flop's ``RESET_B`` is constant 1 with all
  state unknown, in capture and in shift.
* The 18 SRAM macros are black boxes. Their clocks pulse at the capture,
  so their outputs are unknown afterwards, and their inputs cannot be seen
  by the tester. The memory BIST tests them.
* Tie cells and the nets they drive are constants.
* The crossings between ``clk`` and ``pclk`` are captured like any other
  path, because both clocks pulse together at the capture. The capture
  mode's timing covers them as paths within one clock, with no exception.
* Clock pins and the clock tree's cells are not part of the capture model.
  Their faults, and those of the scan path, are detected by the chain test.

Faults are stuck-at 0 and stuck-at 1 on every pin of every cell and macro,
named by instance and Liberty pin. The model gives each used input pin a
buffer of its own and each cell output its own root gate, so a fault on the
buffer's or the root's output is exactly the pin's fault.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Class
     - Faults
   * - DT
     - Detected by the scan patterns: a known good and a known faulty value
       differ at a strobed output or an unloaded flop.
   * - DC
     - Detected by the chain test, which the STIL carries first and which is
       simulated. These are the serial scan path (scan-in buffers, SCD, Q,
       the buffers between them, scan-out buffers), the CLK pins of the chain
       flops and clock gates, every pin of a clock tree cell that drives
       chain flops, and every fault that forces a chain flop's SE or
       ``RESET_B`` or a clock gate's SCE to 0 in shift.
   * - UD-tie
     - The value of a tie cell or of a net held constant by one, stuck at that
       value.
   * - UD-unused
     - Pins that reach no observation point, with every input free (antenna
       diodes, the clock tree builder's dummy loads, unconnected pins).
   * - UD-redundant
     - Proven undetectable by SAT, with the held ports free, the macro
       outputs as free inputs and the macro inputs observed.
   * - AU-macro
     - Detectable only when the macro inputs are observed or the macro
       outputs are known (the read data paths, logic that feeds only macro
       pins, and clock tree cells that drive only macros).
   * - AU-held
     - Detectable only with a held port free, for example a ``RESET_B``
       stuck at 1.
   * - ND
     - Detectable as tested but not detected by the patterns.

Test coverage is (DT + DC) / (all faults - UD), and fault coverage is
(DT + DC) / all faults. The goal is 95% test coverage for the whole block.
An undecided fault is ND, never UD.

The patterns are generated per level, because the generator takes the whole
block as one network only with more memory than the machine has. Each
partition input is driven by a top register and each partition output by a
partition register, so one partition pattern can be loaded into all four
partitions at once. The top is modelled with the partitions at their
boundary (partition outputs as pseudo-inputs, partition inputs as
pseudo-outputs). A whole-block pattern loads one partition pattern and one
top pattern, and each boundary register takes the value that the level
reading it asked for. Faults that a level's patterns detect but the merged
set loses are added back with patterns in which one level's pattern sets
every boundary register. The merged set is graded on the whole block.

The test takes (P + 1) x (L + 1) + 2L shift cycles at 25 MHz for P patterns,
the longest chain L (918 flops) and a chain test that fills and reads back
the longest chain once.

Floorplan
---------

Partition
~~~~~~~~~

The partition's core is sized from its area at 54% starting utilization,
where utilization is cells and macros over the core. The outline was fixed
at RTL freeze from the standard-cell area measured at the floorplan of run 4,
with the scan flops and ties in (287,660 um2, against the planned estimate of
250,000 um2):

* banks: 4 x 416.64 x 336.46 = 560,731 um2
* core area: (560,731 + 287,660) / 0.54 = 1,571,094 um2
* at 1.275:1, rounded to whole sites (0.48 um) and rows (3.78 um): 1,415.52 um
  wide and 1,111.32 um high (1.274:1)

A 10.08 um ring around the core for pin access makes the partition
1,435.68 x 1,131.48 um. Utilization is 54.1% at the floorplan and 58.7%
after routing (run 5).

The four banks form a 2 x 2 block on the partition's outer side, away from the
die's center, flush with the west, top and bottom edges of the core. The upper
pair is in R0, so their pin edges face down, and the lower pair is flipped
(MX), so that all four pin edges face one central channel between the rows.
The read paths into the lanes, the load data and the BIST traffic all meet
beside these pin edges, so the channel is where the capture flops, the collar
and the front of the lanes sit. The logic fills the channel and the inner
column of the partition. The banks keep a 10.08 um halo, and no row is placed
under a bank or its halo.

The channel is what the core height leaves after the two bank rows:

* core height: 1,111.32 um
* two bank rows: 2 x 336.46 = 672.92 um
* central channel: 438.4 um

The floorplan script stops with an error when the channel would be narrower
than 360 um. Across, the bank block takes 2 x 416.64 + 10.08 =
843.4 um, which leaves an inner column of 572 um for the lanes, the peak
tracking and the ports.

The ports sit on the spine-facing edge near the inner corner, on Metal4, in
data-flow order: clock and reset, load, hypothesis broadcast, peak readout,
BIST and scan. For partition 0, in the lower-left corner of the die, the banks
are on the west side, the spine-facing edge is the north edge and the inner
corner is the north-east one.

The partition routes signals on Metal1 to Metal5. Its power grid has the
standard-cell rails on Metal1, Metal5 straps over the banks that cross the
macros' supply pins on Metal4, and TopMetal1 straps, which are the partition's
supply pins.

Top
~~~

::

                            APB (north)
        +------------------+      +------------------+
        |  partition 2     |      |  partition 3     |
        |  MX              |      |  R180            |
        +------------------+      +------------------+
   spec | table 0 |       hub (center)      | table 1 | res
        +------------------+      +------------------+
        |  partition 0     |      |  partition 1     |
        |  R0              |      |  MY              |
        +------------------+      +------------------+
                          test pins (south)

Partitions 0 and 1 form the lower row and 2 and 3 the upper row, either side of
a horizontal spine. The upper row is mirrored (MX) so that its ports face the
spine, and the east column is mirrored about the vertical axis (MY, and R180
for partition 3), so that all four port corners meet at the die's center. The
hub of the spine (sequencer, broadcast registers, registers, MBIST controller
and result merge) sits there, at the same distance from every partition's
ports. The table macros lie along the spine at its west and east ends, with
their pin edges toward the spine's center line.

The spine is planned at 220 um, which is the table macro's 118.78 um plus
about 100 um for its pin access and the spine's east-west buses. The script
rounds the core to whole rows and gives the spine what the rounding adds,
which makes it 220.5 um. The channel between the partition columns is at
most 60 um, so the core width rounds down to whole sites, which leaves
59.52 um. With a 26.46 um core margin at each die edge, the top comes out
as:

* width: 2 x 1,435.68 + 59.52 + 2 x 26.46 = 2,984.28 um
* height: 2 x 1,131.48 + 220.5 + 2 x 26.46 = 2,536.38 um

That is 1.18:1. The spectra enter at the spine's west end and are registered
there, the results leave from a register at its east end, and ``clk`` and
``rst_n`` enter on the west edge in the spine. APB comes down the upper channel
from the north edge and the test pins come up the lower channel from the south
edge. The top routes signals on Metal1 to Metal5 and carries power on
TopMetal1 outside the partitions and on TopMetal2 over everything, with Metal5
straps over the table macros. TopMetal2 joins the partitions' TopMetal1 supply
pins.

Clock and power budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Budget
     - Top
     - Partition
     - Target
   * - insertion delay, slow corner
     - ``clk`` port to the partition's clock pin, at most 2.4 ns
     - partition clock pin to every sink, at most 2.2 ns
     - at most 5.1 ns to every flop and macro clock pin
   * - skew
     - 0.2 ns, including the match between the four partition clock pins
     - 0.2 ns
     - within 0.7 ns over both levels, of which up to 0.3 ns is the macro
       lead
   * - static IR drop
     - 1.5%
     - 1.5%
     - 3% per rail

The Doppler engine and the detector are balanced to an insertion delay of 5.1
ns from the ``clk`` port, so every sink on both levels must be reached within
it. The top's tree runs from the west edge along the spine to the die's
center, about 1,460 um, and then to the four partition clock pins at the inner
corners, which we budget at 2.4 ns. The partition's tree covers 1,383 x 1,085
um with four macros, which we budget at 2.2 ns. The two add up to 4.6 ns. The
remaining 0.5 ns covers the 5% late derate on that path (0.23 ns) and the
difference between the partition's abstract and flat extraction. The top's own
flops are balanced to the partitions' sinks, not to their clock pins.

The skew budget is split three ways. The top gets 0.2 ns for its own flops and
the four partition clock pins, the partition gets 0.2 ns, and up to 0.3 ns is
the planned lead of the macro clocks. Two trees in series reach 18 macro clock
pins under one 5.1 ns cap, so hold between the spine and the partitions can't
be bought with more insertion delay. It must come from the skew budget and
from delay cells.

Hold buffers must stay under 10% of cell area. The macro inputs are the main
risk. A bank has 91 driven inputs (45 functional and 46 BIST), so a partition
has 364. At about one ``sg13g2_dlygate4sd3_1`` (16.3 um2) per input that is
about 5,900 um2, 1.9% of the partition's placed cell area in run 3. Hold is
measured from the first clock tree on. Before the tree, with ideal clocks,
run 3 shows a worst hold slack of -0.438 ns in the partition and -0.633 ns at
the top, mostly the macros' input hold. No clock tree has been built yet, so
insertion delay, skew and the hold-buffer area are still unmeasured.

Static IR drop is limited to 3% per rail, split as 1.5% to each level because
a partition's drop adds to the top's drop at its supply pins. It is analysed
with the functional workload and also with memory BIST activity, because in
BIST all 18 macros are accessed every cycle. From the typical Liberty of the
1024x32 macro (48.3 pJ a read, 58.9 pJ a write) the macro power is:

* BIST: 7 reads and 8 writes per 15 operations, 54.0 pJ on average, 18 macros
  at 100 MHz, about 97 mW. This counts the table macros as accessed every
  cycle, which overstates them slightly.
* integration with 2 lanes: 8 bank reads a cycle at 48.3 pJ, about 39 mW. The
  table read once per 16 cycles adds less than 1 mW.

The Metal5 straps over the macros are sized for the worse of the two. These
are estimates from the Liberty data. No power or IR-drop analysis has been
run yet.

Release 1.1 sets power targets under the functional workload of the
testbench (its ``workload`` run, typical corner): at most 15.0 mW for a
partition, at most 65.0 mW for the whole block, and at most 5.0 mW for the
top's own cells and table macros. Release 1.0 drew 20.36, 88.67 and 7.24
mW, two thirds of it in the clock. The targets are met by clock gating (see
"Clock gating") and by a clock tree whose buffers are sized for their loads
(the clock files of the flow). Gating the lanes puts 882 of the partition's
flops on two gated branches that the tree builder hangs early and builds
deep, so the partition's own insertion delay grows to about 2.3 ns, over
its 2.2 ns share above. The top's share to the partition pins stays near
1.0 ns, so the total stays well within 5.1 ns, and the top delays its own
flops by the partition's depth to keep the skew over both levels.

Implementation
--------------

The flow is our own small Tcl library on Yosys and OpenROAD, driven by make.
Each block has a setup, floorplan, clock and ECO file, and each stage saves a
database that make rebuilds only when the stage's inputs change. The stages
are synthesis, floorplan, global placement, detailed placement, clock tree,
global route, detailed route and finish, which streams the GDS with KLayout.
The partition is synthesized flat, with Booth encoding of the multipliers, which
gave +0.251 ns against +0.123 ns for the plain array after placement in
run 3. The top is synthesized with the partition as a black box, and its
floorplan and placement use the partition's abstract (LEF, and Liberty at the
slow, typical and fast corners, each written in a session of its own) from
the routed partition. The top's timing is therefore an estimate until flat
timing runs. Run 4 routed the partition at +0.593 ns setup and +0.035 ns
hold (fast corner), and the top at +0.421 ns and +0.049 ns, with no router
violations and hold buffers at 1.2% and 1.7% of the cell area.

.. list-table::
   :header-rows: 1

   * - Level, run 3
     - Setup WNS after placement (ns)
     - Hold WNS before the tree (ns)
   * - ``mfi_part``
     - +0.251
     - -0.438
   * - ``mfi_top``
     - +0.019
     - -0.633

Timing is at the slow corner with 5% derates and the constraints'
uncertainty.

The floorplan scripts find the macros by master name and place them, the
ports and the power grid as described above. Scan flops are swapped in before
the power grid is built, and the chains are stitched by location after global
placement. The clock file of each level builds its tree against the budgets
of this page. The macros' clock pins hang on a register-tree net 0.1 to
0.3 ns ahead of the flops' mean, which gives the planned macro lead.

Sign-off is the installed ``signoff`` command, configured in signoff/ for
``mfi_part`` and ``mfi_top``, and our own scripts measure what it does not. The
verification plan lists both, and says which of our scripts exist. The
hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are written by
``make views`` from the final databases, as the integration notes describe.
