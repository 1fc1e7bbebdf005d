Core reset in mid-access
========================

Two faults showed when ``rst_n`` fell while the APB side was working with
the core. Both came from registers of ``mfi_top`` that the asynchronous
core reset cleared while another party still used them (*Design review of
lismore-mfi*, rows R13 and R14).

The held response of the APB crossing (``core_rdata_q`` and
``core_error_q`` in ``rtl/mfi_top_apb.sv``) was cleared by the core reset.
The APB side takes it on the synchronized acknowledge, which still shows
the acknowledge for up to two ``pclk`` edges after the fall, so an
acknowledged table or ``STATUS`` read could end with ``pslverr`` = 0 and
``prdata`` = 0, and a table access refused during BIST could end without
``pslverr``. We took the reset off the held response. It is loaded only
when the core performs an access, and after a reset the core performs none
until it has seen the request low.

The table's port registers were cleared by the same reset and drive the
macro pins directly, so a fall near the edge on which a write reached a
table macro changed its enables, address, data and mask inside the
macro's setup and hold window (0.974 ns and 1.380 ns at most in the
slow-corner Liberty). In silicon that can store the word at another
address or store part of it, and the table keeps its contents through
``rst_n``. Every register that drives a table macro pin now changes only on
a ``clk`` edge: the read port registers, the write enable and the collar's
command registers take the core reset on an edge, and the write fields take
none. A write is issued in two steps, fields first and the write enable on
a later edge without a sequencer read. A table write takes one ``clk`` cycle
more, which leaves the APB access bounds as they were (*Interface of
lismore-mfi*, section "Registers"). Commit 7ee2266 holds both mends.

Bench before and after
----------------------

The bench gained two tests, ``reset_access`` (``rst_n`` swept across a
table read, a ``STATUS`` read and a table read and write refused during
BIST, at 181 fall times) and ``reset_table_write`` (``rst_n`` falling at 15
offsets around the edge on which a table write reaches the macro), and the
table macro model checks its pins' setup and hold window in simulated time
(*Verification plan of lismore-mfi*, section "Macro models"). The sign-off
takes at most twelve runs, so the tests follow older ones in four runs.

We ran the bench with ``rtl/mfi_top_apb.sv`` and ``rtl/mfi_top_table.sv``
of commit 70ed50b in a copy built as the sign-off builds the bench. The four
runs that carry the new tests failed there and the other eight passed.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of 70ed50b
     - RTL of 7ee2266
   * - ``reset_access``, table read (seed 7)
     - 40 of 181 falls end with ``prdata`` 0 and no ``pslverr`` (60.2 to
       99.8 ns after the setup edge)
     - every fall ends with the data or with ``pslverr`` (``pslverr`` up to
       59.7 ns)
   * - ``reset_access``, ``STATUS`` read
     - 40 of 181 (80.7 to 119.4 ns)
     - none (``pslverr`` up to 79.3 ns)
   * - ``reset_access``, refused table read and write
     - 40 of 181 each end without ``pslverr`` (40.6 to 79.3 ns)
     - none
   * - ``reset_table_write`` (seed 5), pins inside the window
     - 12 of 15 falls
     - none. The write reaches the macro 83.2 ns after its setup edge,
       against 73.2 ns before

Messages of the old RTL::

   BENCH FAIL cycle 77324: table read at 1054, rst_n falling 60.179 ns after the setup edge: read 00000000 without pslverr, expected c39eddc0
   BENCH FAIL mfi_tb.dut.u_table.g_macro[0].u_macro.u_macro.u_timing: A_WEN changed at 174894.700 ns, 0.300 ns before the rising clock edge at 174895.000 ns, inside the setup time of 0.974 ns

Every entry still held its old or its new word on the old RTL, as it must
in a simulation without delays, so the setup and hold rule is what shows
the second fault. With the old APB file alone only the data checks failed,
and with the old table file alone only the setup and hold rule.

Layout
------

The change resynthesized the top with 12 more flops (1,305, of which 1,009
behind clock gates), and both levels were built again by the flow from a
clean checkout. Run 22 built commit 7ee2266 with the bench of that commit,
and run 23, the release run of 1.2, built commit 8e9df6a, which adds the
bench's reset tests and documents, into an empty build folder. Their final
DEF and netlist of each level are equal byte for byte, and so are their
figures. The partition's layout is that of run 21.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (before)
     - Run 23
   * - top's sign-off setup / hold (ns)
     - +0.410 / +0.091
     - +0.467 / +0.083
   * - flat setup / hold over both levels (ns)
     - +0.136 / +0.047
     - +0.136 / +0.050
   * - top's synthesized cells, sign-off ``synth_cells``
     - 3,146
     - 3,185
   * - top's standard-cell area after routing (um2)
     - 167,335
     - 166,546
   * - power, partition / block / top's own (mW)
     - 9.55 / 42.83 / 4.62
     - 9.32 / 41.62 / 4.35
   * - scan chains of the top (flops)
     - 646 and 647
     - 652 and 653
   * - stuck-at test coverage, patterns
     - 95.81%, 1,130
     - 95.81%, 1,125

Run 21 had copy K's clock flow and run 23 copy O's, so the clock and
timing figures move with both changes (``clock_margins.rst``). The power
fell because the workload run lasts 554 us against 534 us: the table load
over APB takes longer with the extra cycle of each table write, and the
partitions idle through it. The same partition layout with the top's RTL
of commit 70ed50b gives 9.5524 mW (``signoff run signoff/mfi_part.toml
--only power`` on run 22's build). No ECO patch was written for the
change, so none is left over.

What is left
------------

The write enable is one register that takes the core reset on an edge, so
a fall inside its own setup window can leave it metastable at the next
edge, as any synchronizer's first stage can be. The bank macros' enables
and BIST command still come from registers that the partition's reset
clears at once. A bank word damaged that way is never read, because the
next window writes every bank word before its integration reads one. No
run damages a bank word to show it.
