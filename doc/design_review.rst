Design review of lismore-mfi
============================

The plan of the integrator was reviewed against the requirements before design
work began, and again when later work changed the architecture. Each row below
is a case that the plan failed, worked through concretely, with the fix now in
the *Specification of lismore-mfi* and the *Interface of lismore-mfi*, and the
testbench run or project script that covers it. Bench runs are the runs of the
top-level testbench, which all pass on the RTL. The scripts are those of the
verification plan, which says which of them are written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Writing frame 0 and then frame 1 of hypothesis 5 (0x1050, then 0x1054)
       writes word 5 of table macro 0 twice. With ``A_BM`` tied high the second
       write stores all 64 bits and frame 0 is lost, and a byte write fails the
       same way.
     - high
     - The table wrapper drives ``A_BM`` from ``paddr[2]`` and ``pstrb``, so
       each access is one masked write of its own bytes. Only the bank wrapper
       ties ``A_BM`` high.
     - bench run ``table_writes``
   * - R2
     - After an odd number of accesses, a core reset alone cleared the core's
       toggles, so the core repeated the last request after release. An APB
       reset alone made the core see a request that nobody made, and an
       access that a core reset ended with ``pslverr`` was still carried out
       after release.
     - high
     - The first fix cleared both toggles on either reset. It is superseded by
       R11, which replaces the toggles with a four-phase handshake.
     - bench runs ``reset_core``, ``reset_apb`` and ``reset_both``
   * - R3
     - With ``res_ready`` low for 10,000 cycles after cell 0 of a window, the
       next window loads and its integration overwrites the peaks of cells 1
       to 31 before they are sent. Holding only integration lets the window
       after that overwrite the banks.
     - medium
     - Integration starts only after the previous window's 32nd result is
       taken, and ``spec_ready`` is low from a window's last beat until its
       last bank read.
     - bench run ``backpressure``
   * - R4
     - A BIST run started over APB in mid-integration switches the macros to
       their BIST ports, so the lanes read march data and 32 wrong results
       leave. Beats sent during the run and table writes are silently lost.
     - medium
     - A BIST start ends the window as a datapath reset does. During the run
       ``spec_ready`` and ``res_valid`` are low, the sequencer is idle and
       table accesses answer with ``pslverr``. Software writes the table again
       afterwards.
     - bench run ``bist_midwindow``
   * - R5
     - The partitions released reset three cycles after the top. A beat taken
       in the first cycle after release reached a partition still in reset,
       and bin 0 of cell 0 in frame 0 kept stale data.
     - medium
     - The top's core logic releases through as many stages as the
       partitions, so both levels leave reset on the fifth edge after
       ``rst_n`` rises. ``spec_ready`` rises on the sixth and the first beat
       is taken on the seventh.
     - bench run ``reset_core`` (a beat in the first cycle after a reset of
       minimum length), and the four-state reset simulation once it is
       written
   * - R6
     - With three lanes owning 3, 3 and 2 cells, one lane idles 4 of every 12
       cycles, and integration takes 3,072 cycles instead of about 2,731.
     - medium
     - The lanes take the partition's cell-hypotheses in turn in
       hypothesis-major order, with peaks kept per cell and two record slots.
     - ``integrate_cycles`` from bench run ``workload``: 4,115 cycles with 2
       lanes, against 4,200
   * - R7
     - A macro clock lead of 0.5 ns used most of the 0.7 ns skew target and
       left 0.2 ns for the flops of both levels, the four partition clock pins
       and 5% OCV on about 3 ns of unshared clock path.
     - medium
     - The lead is capped at 0.3 ns, the top and the partition get 0.2 ns
       each, and the rest of the macro input hold is met with about one delay
       cell per driven input.
     - ``scripts/flat_timing.sh`` on the routed design of both levels, and
       the SRAM delay buffers placed after global route (*Closure runs*)
   * - R8
     - In BIST all 18 macros are accessed every cycle (about 97 mW of macro
       power against about 39 mW in integration), but IR drop was analysed
       with the functional workload only.
     - medium
     - Static IR drop is also analysed with BIST activity on both levels
       against the same 1.5% share, and the Metal5 straps over the macros are
       sized for the worse case.
     - ``scripts/ir_drop.sh``, with the activity of a BIST march element in
       which all 18 macros write (*Closure runs*)
   * - R9
     - Two bank rows and a 400 um channel need 1,072.9 um, which left 13.5 um
       on each side of a 1,100 um outline, less than the platform's core
       margin. 1,400 x 1,100 um also gave 52.6% and not 54% utilization.
     - low
     - The core is sized at 54% and rounded to rows, and the banks sit flush
       with its top and bottom edges. As fixed at RTL freeze the core is
       1,415.52 x 1,111.32 um with a 438.4 um channel, and the floorplan
       script stops when the channel would fall below 360 um.
     - script ``check_floorplan`` in CI (``make ci-flow``): 54.1% at the
       floorplan (run 5)
   * - R10
     - A BIST start in mid-window, or a core reset alone, left the Doppler
       engine sending the rest of a window that the block counted as a new
       one. With no window marker on the port the stream stayed misaligned
       for good.
     - high
     - The first beat of every window carries ``spec_first``. Beats before a
       marker are dropped and set ``STATUS.SPEC_RESYNC``, and a marker in
       mid-window abandons the partial window.
     - bench runs ``bist_midwindow`` and ``resync``
   * - R11
     - Each reset asynchronously cleared crossing flops in the other, running
       domain. A clear that reached a synchronizer's output before the toggle
       itself could invent or replay a request.
     - high
     - A four-phase level handshake in which each reset clears only its own
       domain, and the other side sees the level fall through its
       synchronizer. The minimum reset lengths cover the return to idle.
     - bench runs ``reset_core``, ``reset_apb`` and ``reset_both``, and the
       ``crossings`` check of the sign-off command
   * - R12
     - The collar switched ``A_BIST_EN`` in the cycle after ``bist_en``
       reached the partition pins. A lane read issued just before
       ``bist_en`` arrived was then on the bank pins in the cycle next to
       the ``A_BIST_EN`` change, which the macro forbids.
     - medium
     - ``A_BIST_EN`` follows ``bist_en`` two cycles later, one cycle behind
       the other BIST pins, and the controller raises ``bist_en`` three
       cycles before the first operation and drops it three cycles after the
       last.
     - bench runs ``bist`` and ``bist_midwindow`` for the sequence. The
       kit's macro model does not check the rule, so no simulation shows the
       fault itself
   * - R13
     - A table read of hypothesis 5, frame 0 (0x1050) is carried out, and
       the core raises the acknowledge with the word held. ``rst_n`` falls
       10 ns after the first stage of the APB side's acknowledge
       synchronizer has taken the acknowledge. The core reset cleared the
       held word and its error flag at once, and the APB side, which still
       sees the acknowledge for two ``pclk`` edges, ended the read with
       ``pslverr`` = 0 and ``prdata`` = 0. A fall anywhere in those two
       cycles did the same, and a table write refused during BIST ended
       without ``pslverr``, as if it had been done.
     - medium
     - The held response takes no reset. The core loads it only when it
       performs an access, and after a reset it performs none until it has
       seen the request low, so the response stays until the APB side has
       taken it. An access open at the fall now ends with its own response
       or with ``pslverr`` = 1 and ``prdata`` = 0.
     - bench test ``reset_access``, in the runs ``reset_both`` and
       ``apb_map`` (core reset swept across a table read, a
       ``STATUS`` read and a table write refused during BIST)
   * - R14
     - A write of 0x1140_0E00 to hypothesis 5, frame 2 (0x1058) has macro
       1's enable, ``A_WEN``, address 5, the data and the low-half mask at
       the macro pins for edge n. ``rst_n`` falls 0.3 ns before edge n,
       inside the macro's setup window. The port registers took the core
       reset asynchronously and drove the pins directly, so the enables,
       address, data and mask changed to 0 inside that window. The macro
       could store the word at another address, such as word 0, or store
       part of it, although the table must keep its contents through
       ``rst_n`` and software writes it again only after a BIST run.
     - medium
     - Every register that drives a table macro pin changes only on a
       ``clk`` edge. The read port registers, the write enable and the
       collar's command registers take the core reset on an edge, and the
       write fields (macro select, address, data and mask) take none. A
       write is issued in two steps, fields first and the write enable on a
       later edge without a sequencer read, so a fall while the fields load
       has reached the write enable's reset by then, and one that falls
       later finds the fields held. A table write takes one more ``clk``
       cycle. What remains is the write enable itself, a single register
       that takes the core reset on an edge. A fall within its own setup
       window can leave it metastable at the next edge, and its resolution
       time is a small fraction of the 10 ns cycle, as for any
       synchronizer's first stage.
     - bench test ``reset_table_write``, in the runs ``reset_core`` and
       ``reset_apb`` (core reset a few hundred
       picoseconds before the edge on which a table write reaches the
       macro, with the table macro model checking its pins' setup and hold
       window in simulated time)
   * - T1
     - With ``test_scan_en`` at 0 and ``test_mode`` at 1 in the test model,
       the faults on 8,637 scan inputs, scan enables and resets fall out as
       blocked by a constant, while the clock pins of the same flops and
       about 9,000 clock-tree faults have no place in the model. The same
       netlist then reads about 92% or about 96% coverage, depending only
       on the bookkeeping.
     - high
     - Scan-path and clock faults count as detected by the chain test, and
       only when a chain-test pattern is in the STIL file and simulated.
       Faults blocked by pins that the tester holds stay in the denominator
       as ATPG-untestable. Only tie cells, unused pins and proven-redundant
       faults are undetectable (specification, section "Stuck-at test").
     - ``make check-atpg`` (coverage by class for each level, each partition
       instance and the whole block) and ``make check-scan-patterns`` (the
       chain test first in the STIL file, simulated through the pins)
   * - T2
     - The generator builds a two-copy network for every fault that it
       targets by SAT, on one thread, and keeps a byte per fault per
       pattern. On a whole-block model of about 8,800 pseudo-inputs and half
       a million faults, a few thousand targets exhaust the 47 GB of memory,
       and the macro-blocked faults each cost a rebuild. It also writes no
       expected values, no unknowns and no fault list.
     - high
     - The generator runs per level, after its time and memory were measured
       on one partition, and a three-valued fault simulator of the project's
       own, built on the generator's library, grades the merged patterns on
       the whole block with the macro outputs unknown and writes the
       expected values and the fault list.
     - ``make check-atpg``: each step's wall time and peak memory in the run
       records, and the graded whole-block coverage
   * - T3
     - Chains of 918 flops make a pattern about 919 cycles, so 500 to 2,000
       patterns are 0.5 to 1.8 million cycles of a 90,000-cell netlist,
       where the BIST check on the same netlist is given an hour for about
       31,000 cycles. The sample of 200 faults adds as much again.
     - high
     - The chain test and the first patterns are simulated serially through
       the pins. The rest are loaded into the flops directly, captured once
       and read back, in parallel over six processes.
     - ``make check-scan-patterns``: the serial and direct-load figures and
       their times in the release run
   * - T4
     - Forcing a sampled fault on a cell's input port forces the whole net
       in a Verilog simulator, so a wrong claim about that one pin is not
       seen. The RTL bench may not reach inside the design, so an RTL run
       cannot see a clock gate that ignores ``test_scan_en``.
     - medium
     - Each sampled pin fault is injected in a netlist copy with only that
       pin tied. The netlist shift check ties every clock gate's functional
       enable low, so a gate whose test enable is broken breaks its chain.
       The RTL run ``test_mode`` checks the reset bypass at the ports.
     - the net-force plant of ``make scan-patterns-plants``, and
       ``make check-scan-shift-fault`` (one gate's test enable tied low in a
       netlist copy), each failing its check
   * - T5
     - Building the top's balancing chains from the partition tree's
       ``buf_16`` brings back the 1.27 mW that the chains drew in run 19,
       against 0.52 mW left under the top's 5.0 mW goal. The worst lead
       (0.012 ns at the fast corner) belongs to a partition bank, which
       moving the top's flops alone makes worse.
     - medium
     - The top's delay chains are rebuilt from delay cells chosen by how
       their delay tracks over the corners and by their power, and the
       partition's ECO moves a bank's clock branch whose lead falls under a
       fast-corner floor.
     - flat skew and lead at all three corners and the top's own power on
       each copy (``runs/clock_margins.rst``) and in the release run
