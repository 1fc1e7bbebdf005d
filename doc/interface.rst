Interface of lismore-mfi
========================

This page gives what is seen at the ports and registers of ``mfi_top`` and
of the hardened partition ``mfi_part``, exactly enough to write a testbench
and a model from it. Cycle numbers count rising edges of ``clk`` unless a
row says ``pclk``. "In cycle n" means the value is on the pins between edge
n and edge n + 1, and a register that samples it holds it from edge n + 1.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Format
   * - spectra sample
     - 32 bits, I in bits 15:0 and Q in bits 31:16, both two's complement
   * - table entry
     - 32 bits per hypothesis and frame: bit 31 reserved (stored and read
       back, never used), bin index in bits 30:24 (0 to 127), cos in bits
       23:12 and sin in bits 11:0, both signed with 11 fraction bits
   * - rotated bin
     - ``rI = I*cos - Q*sin`` and ``rQ = I*sin + Q*cos``, exact, 29-bit
       two's complement (``rQ`` reaches 2**27 when I = Q = -32768 and
       cos = sin = -2048)
   * - coherent sum
     - ``aI`` and ``aQ``, the sums of the four rotated bins, exact, 31-bit
       two's complement
   * - reduced sum
     - ``yI = (aI + 2**14) >> 15`` with an arithmetic shift, that is
       rounding half up to 16-bit two's complement (range -16384 to
       16384); ``yQ`` likewise
   * - magnitude
     - ``mag = min(yI*yI + yQ*yQ, 2**27 - 1)``, 27 bits unsigned. A
       coherent sum above about 0.71 of full scale (``|y|`` over 11,585)
       saturates
   * - peak
     - per cell, the largest ``mag`` over hypotheses 0 to 255 and its
       hypothesis. A later hypothesis replaces the peak only when its
       magnitude is strictly larger, so on equal magnitudes the earlier
       hypothesis is kept
   * - result word
     - 40 bits: cell in bits 39:35, hypothesis in bits 34:27, ``mag`` in
       bits 26:0

For cell ``c`` and hypothesis ``h``, frame ``f`` contributes the sample at
bin ``bin(h, f)`` of cell ``c`` in frame ``f``, rotated by ``cos(h, f)`` and
``sin(h, f)``.

Ports of ``mfi_top``
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``spec_valid``
     - in
     - 1
     - clk
     - a beat of spectra is offered
   * - ``spec_first``
     - in
     - 1
     - clk
     - the beat is the first of a window (beat 0)
   * - ``spec_data``
     - in
     - 64
     - clk
     - two samples, see the beat order below
   * - ``spec_ready``
     - out
     - 1
     - clk
     - the block takes the beat in a cycle where valid and ready are both high
   * - ``res_valid``
     - out
     - 1
     - clk
     - a result word is offered
   * - ``res_ready``
     - in
     - 1
     - clk
     - the detector takes it in a cycle where both are high
   * - ``res_data``
     - out
     - 40
     - clk
     - result word, cells in order 0 to 31
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 13
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``pstrb``
     - in
     - 4
     - pclk
     - byte strobes of a write
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data, valid in the cycle where ``pready`` is high
   * - ``pready``
     - out
     - 1
     - pclk
     - the access ends in this cycle
   * - ``pslverr``
     - out
     - 1
     - pclk
     - error, valid with ``pready``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture, 0 otherwise
   * - ``test_scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``test_scan_in``
     - in
     - 10
     - clk
     - scan chain inputs; chains 0 and 1 are the top's, 2p + 2 and 2p + 3
       those of partition p
   * - ``test_scan_out``
     - out
     - 10
     - clk
     - scan chain outputs
   * - ``test_bist_start``
     - in
     - 1
     - async
     - a rising edge starts a memory BIST run; synchronized into ``clk``
   * - ``test_bist_done``
     - out
     - 1
     - clk
     - a memory BIST run has ended, and none has started since
   * - ``test_bist_pass``
     - out
     - 1
     - clk
     - a memory BIST run has ended with no failing macro, and none has
       started since

The spectra and results ports are valid/ready interfaces. A source keeps
its valid high and its data unchanged until the transfer. The block never
waits for ``spec_valid`` before raising ``spec_ready``, and the detector
may hold ``res_ready`` low for any time.

Spectra
-------

A window is 8,192 beats. Beat ``n`` carries frame ``f = n / 2048``, cell
index ``k = (n / 128) mod 16`` and bin ``b = n mod 128``. The sample for
cell ``k`` is in ``spec_data[31:0]`` and that for cell ``16 + k`` in
``spec_data[63:32]``. Beat 0 carries ``spec_first`` = 1 and every other
beat carries 0.

The block accepts beats as follows.

* After a core reset, and after a memory BIST run, the block waits for a
  first beat. While it waits, ``spec_ready`` is high and beats with
  ``spec_first`` = 0 are taken and dropped, and ``STATUS.SPEC_RESYNC`` is
  set.
* A beat with ``spec_first`` = 1 is always beat 0 of a new window. If it
  comes while a window is loading, the partial window is abandoned, the
  beat starts the new window, and ``STATUS.SPEC_RESYNC`` is set.
* From the first beat to the last, ``spec_ready`` stays high, so a window
  loads in 8,192 cycles when ``spec_valid`` stays high.
* ``spec_ready`` is low from the cycle after the last beat of a window until
  the cycle after that window's last bank read. The next window can then
  load while the results of this one drain.

A beat dropped in cycle n sets ``SPEC_RESYNC`` from edge n + 2.

Results
-------

The 32 results of a window leave in cell order. With ``res_ready`` high,
results leave in four of every five cycles, so a window's 32 results take
39 cycles from the first ``res_valid`` to the last transfer. Integration of
a window starts once it is loaded and the previous window's 32nd result has
been taken, so the peaks of a window are never overwritten before they are
sent.

``integrate_cycles``, from the cycle after a window's last beat to its first
``res_valid``, inclusive, is at most 4,200 cycles with the previous window
drained. If the previous window has not drained when this one is loaded, it
counts from the cycle after the previous window's 32nd result is taken,
under the same limit.

APB
---

The slave is APB with ``pstrb`` (AMBA 3 and 4 signalling, no ``pprot``).
Every access takes a setup cycle and at least one access cycle. The address
decodes by base and mask: a window matches when ``(paddr & mask) == base``.

.. list-table::
   :header-rows: 1

   * - Window
     - Base
     - Mask
     - Contents
   * - registers
     - 0x0000
     - 0x1FC0
     - 16 word registers at 0x000 to 0x03C
   * - hypothesis table
     - 0x1000
     - 0x1000
     - entry for hypothesis ``h`` and frame ``f`` at ``0x1000 + 16h + 4f``

Any other address completes in its first access cycle with ``prdata`` = 0
and ``pslverr`` = 0, and a write there has no effect. So does an unused
word in the register window. A write to a read-only register or field is
ignored without an error. Unused bits read 0, and writes to them are
ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - bits 31:16 0x4D46, bits 15:8 version 0x01, bits 7:0 ``LANES``
   * - 0x004
     - ``CTRL``
     - WO
     - clk
     - bit 0 ``BIST_START``: writing 1 starts a memory BIST run (ignored
       while one runs); reads as 0
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - clk
     - bit 0 ``BIST_RUNNING``, bit 1 ``BIST_DONE``, bit 2 ``BIST_PASS``,
       bit 3 ``INTEGRATING``, bit 8 ``SPEC_RESYNC`` (sticky, write 1 to
       clear). ``BIST_DONE`` and ``BIST_PASS`` are cleared when a run
       starts. ``INTEGRATING`` is 1 from the start of a window's
       integration until its peaks are final, and 0 while a loaded window
       waits for the previous window's results
   * - 0x00C
     - ``BIST_FAIL``
     - RO
     - clk
     - bits 15:0 bank ``f`` of partition ``p`` at bit ``4p + f``; bit 16
       table macro 0; bit 17 table macro 1. Cleared when a run starts

``ID`` and the unmapped addresses answer in the first access cycle. The
other registers and the table are in the core domain, so an access to them
crosses to ``clk`` and back. With ``clk`` at 100 MHz and ``pclk`` at 50 MHz,
or up to 3% slower or faster, it takes 5 to 10 ``pclk`` cycles, setup cycle
included. With both clocks at 25 MHz in test mode it takes 8 to 16. The
longest are an access that follows another core access at once and a table
access that waits for a sequencer read.

Hypothesis table
~~~~~~~~~~~~~~~~

Macro 0 holds frames 0 and 1 and macro 1 frames 2 and 3, at word ``h``,
with the even frame in bits 31:0 and the odd frame in bits 63:32. A write
stores only the bytes that ``pstrb`` selects in the addressed frame, in
one masked macro write, so the other frame of the word and the other bytes
are kept. A read returns the addressed entry.

The sequencer reads both macros at one address once for each hypothesis.
A table access that meets a sequencer read waits for the next free cycle on
that macro, at most one cycle. A write affects the hypotheses that the
sequencer reads after it; which hypothesis that is depends on the cycle in
which the write crosses, so software that needs a defined outcome writes the
table while no window integrates (``STATUS.INTEGRATING`` = 0).

While a memory BIST run is active, table reads and writes complete with
``pslverr`` = 1 and ``prdata`` = 0, and writes have no effect.

Resets
------

``rst_n`` and ``presetn`` assert asynchronously and release through
synchronizers in their own domains. Each clears only its own domain's
flip-flops. Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What the other side sees
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the state of the core on both levels (the window in progress, the
       undelivered results, ``STATUS``, ``BIST_FAIL`` and a BIST run). The
       table keeps its contents. A bank write that the fall cuts short can
       leave a bank word undefined, which is never read, because the next
       window writes every bank word before its integration reads one
     - an APB access to a core register or the table that is open when
       ``rst_n`` falls completes within four ``pclk`` cycles, normally if
       the core had already answered it, and otherwise with ``pslverr`` = 1
       and ``prdata`` = 0. A write that ends with ``pslverr`` may have been
       done, a table write whole or not at all. An access that starts after
       the core has been in reset for four ``pclk`` cycles completes in its
       first access cycle with ``pslverr`` = 1. One whose setup cycle
       starts less than 6 ``clk`` and 1 ``pclk`` cycles after ``rst_n``
       rises may end with ``pslverr`` = 1 and ``prdata`` = 0, and then has
       no effect. Later ones are carried out. ``ID`` and unmapped addresses
       answer as usual
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB slave and its side of the crossing
     - the core finishes at most the one access that had crossed, and
       repeats none. An access open when ``presetn`` falls has no response
       and may or may not take effect

While ``rst_n`` is low, ``spec_ready``, ``res_valid``, ``test_bist_done``
and ``test_bist_pass`` are 0. While ``presetn`` is low, ``pready`` and
``pslverr`` are 0.

Both levels of the core leave reset on the same ``clk`` edge, the fifth
after ``rst_n`` rises. ``spec_ready`` rises on the sixth edge, so a beat
offered from the first cycle after the release is taken on the seventh
edge and stored correctly. In scan (``test_mode`` = 1) the reset
synchronizers are bypassed and both resets act directly. The core then
leaves reset as ``rst_n`` rises, ``spec_ready`` rises on the first ``clk``
edge after that, and a beat offered at once is taken on the second edge.
``test_mode`` may change only while ``rst_n`` is low.

Outside scan, the APB slave leaves reset on the second ``pclk`` edge after
``presetn`` rises and answers nothing before the third. An access that is
open then is taken as if its setup cycle began on the second edge, so an
``ID`` read or an access to an unmapped address has ``pready`` high from
the third edge and ends on the fourth. Both periods of four ``pclk``
cycles in the ``rst_n`` row count from the second edge when ``rst_n`` fell
before it.

APB crossing
~~~~~~~~~~~~

A request crosses by a four-phase level handshake. The APB side holds
address, data and strobes in registers that change only while both the
request and the synchronized acknowledge are low. It raises the request;
the core performs the access once, raises the acknowledge with the read
data held; the APB side ends the access and lowers the request; the core
lowers the acknowledge. After its own reset the core acts on a request
only after it has seen the request low, so a request that was open across a
core reset is never carried out after it.

Memory BIST
-----------

A run starts on a rising edge of the synchronized ``test_bist_start`` or on
a write of ``CTRL.BIST_START``. The pin must stay low for at least three
``clk`` cycles and then high for at least three, so that the synchronizer
sees the edge. The low cycles count from the fifth ``clk`` edge after
``rst_n`` rises, so a pin held high through a core reset starts no run. A
pin rise starts a run on the third ``clk`` edge after it, the edge on
which ``BIST_RUNNING`` rises and from which ``spec_ready`` is low.

A run ends any window as a core reset of the datapath does. The load in
progress, the integration and the undelivered results are dropped. A run
does not set ``SPEC_RESYNC``, although it abandons a partly loaded window.
During the run ``spec_ready`` and ``res_valid`` are low, no integration
starts and table accesses complete with ``pslverr``. A start while a run is
active is ignored. A start clears ``BIST_DONE``, ``BIST_PASS``,
``test_bist_done`` and ``test_bist_pass``, as well as ``BIST_FAIL``.

The run applies March C- with solid data, then a five-operation march with
checkerboard data, to all 18 macros at once, one operation a cycle over
addresses 0 to 1023 (the table macros take the operations with address bits
9:8 zero and skip the others).

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 1
     - up
     - w0
   * - 2
     - up
     - r0, w1
   * - 3
     - up
     - r1, w0
   * - 4
     - down
     - r0, w1
   * - 5
     - down
     - r1, w0
   * - 6
     - up
     - r0
   * - 7
     - up
     - wC
   * - 8
     - up
     - rC, w~C
   * - 9
     - down
     - r~C, wC

Here 0 and 1 are words of all zeros and all ones and C is 0x5555_5555 at
even addresses and 0xAAAA_AAAA at odd ones (repeated in both halves of a
table word). At the end ``BIST_DONE`` and ``test_bist_done`` are set,
``BIST_PASS`` and ``test_bist_pass`` are set if no macro failed, and
``BIST_FAIL`` holds the fail map. A run takes at most 16,000 cycles from
the start to ``test_bist_done`` (limit 20,000). ``test_bist_done`` rises on
the edge on which ``BIST_RUNNING`` falls, and ``spec_ready`` rises on the
next. The banks and the table hold march data afterwards, so software
writes the table again, and the spectra port then waits for a first beat.

Ports of ``mfi_part``
---------------------

Every input is registered inside the partition and every output comes from
a register, so a value at an input pin in cycle n acts from edge n + 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, reset (registered in the top; released through the
       partition's own synchronizer)
   * - ``ld_valid``
     - in
     - 1
     - write ``ld_data`` into bank ``ld_frame`` at ``ld_addr``
   * - ``ld_frame``
     - in
     - 2
     - bank
   * - ``ld_addr``
     - in
     - 10
     - word address, (cell mod 8) x 128 + bin
   * - ``ld_data``
     - in
     - 32
     - sample
   * - ``hyp_valid``
     - in
     - 1
     - a hypothesis record is offered
   * - ``hyp_first``
     - in
     - 1
     - the record is hypothesis 0 and starts integration
   * - ``hyp_last``
     - in
     - 1
     - the record is hypothesis 255
   * - ``hyp_index``
     - in
     - 8
     - hypothesis
   * - ``hyp_entry``
     - in
     - 128
     - the four table entries, frame f in bits 32f + 31 to 32f
   * - ``pk_req``
     - in
     - 1
     - read the peak of cell ``pk_cell``
   * - ``pk_cell``
     - in
     - 3
     - cell within the partition
   * - ``pk_valid``
     - out
     - 1
     - peak data valid, two cycles after ``pk_req``
   * - ``pk_hyp``
     - out
     - 8
     - hypothesis of the peak
   * - ``pk_mag``
     - out
     - 27
     - magnitude of the peak
   * - ``bist_en``
     - in
     - 1
     - the banks are under BIST; ends any integration in the partition
   * - ``bist_op``
     - in
     - 2
     - 0 none, 1 write, 2 read and compare, 3 none
   * - ``bist_addr``
     - in
     - 10
     - address
   * - ``bist_pattern``
     - in
     - 2
     - bit 0 inverts, bit 1 selects checkerboard (0x5555_5555 at even
       addresses, 0xAAAA_AAAA at odd ones) over solid zeros
   * - ``bist_clear``
     - in
     - 1
     - clears the fail flags
   * - ``bist_fail``
     - out
     - 4
     - sticky fail flag of each bank, bit f for bank f
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan chains (``scan_out`` is 0 in the RTL; chains are stitched in the
       netlist)

Partition timing
~~~~~~~~~~~~~~~~

Take cycle 0 as the cycle in which ``hyp_valid`` and ``hyp_first`` are at
the partition's pins. The partition's cell-hypotheses form one sequence,
item ``i = 8h + c`` for hypothesis ``h`` and cell ``c``. With ``L`` lanes,
group ``g`` holds items ``gL`` to ``gL + L - 1``, lane ``l`` takes item
``gL + l``, and there are ``G = ceil(2048 / L)`` groups. In step ``t`` of
group ``g`` lane ``l`` reads frame ``(t + l) mod 4`` of its item's cell, at
bin ``bin(h, f)``. The address of step ``t`` of group ``g`` is on the bank's
pins in cycle ``2 + 4g + t``.

The partition keeps two record slots, slot ``h mod 2`` for hypothesis
``h``. The record for ``h`` must be at the pins in a cycle ``p(h)`` with
``4 * floor((8h - 9) / L) + 4 <= p(h) <= 4 * floor(8h / L)`` (for ``h`` = 0,
``p(0)`` = 0). The top sends ``p(h) = 4 * floor(8h / L) - 2`` for ``h`` >= 1.
Peaks are final from cycle ``PEAK_READY`` in the package ``mfi_pkg``, after
which the top may read them.

``pk_req`` in cycle n gives ``pk_valid`` with the data in cycle n + 2.

BIST through the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

A command at the pins in cycle n is applied to the banks' BIST pins in cycle
n + 1, the read data is captured at the end of cycle n + 2, and a mismatch
sets the bank's fail flag so that ``bist_fail`` shows it in cycle n + 5.
The banks' ``A_BIST_EN`` follows ``bist_en`` two cycles later, one cycle
behind the other BIST pins, so that a functional read issued just before
``bist_en`` arrives is clear of the change. The macros take no operation in
the cycle before and the cycle after an ``A_BIST_EN`` change, so the top
raises ``bist_en`` three cycles before the first operation and drops it three
cycles after the last. From the cycle ``bist_en`` is at the pins until
``A_BIST_EN`` has fallen, the functional ports of the banks are idle and a
load word is dropped, so the top offers none in that time.
