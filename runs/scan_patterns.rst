Scan patterns on run 20's netlists
==================================

The ATPG produced 1,119 stuck-at patterns and a fault list for run 20's
final netlists. We wrote them as STIL and simulated every one on the same
netlists with ``make scan-patterns``, with ``RUN_DIR`` set to run 20's build
folder and ``PATTERNS`` and ``FAULTS`` set to the ATPG's ``patterns.txt``
and ``faults.txt``. The run was made at commit 0ae1020. It ended with
``scan_patterns: PASS`` after 1,091 s. The STIL file, its timing and the
bench are described in the integration notes (section "Scan patterns") and
the verification plan (section "Scan patterns").

Results
-------

.. list-table:: ``make scan-patterns`` on run 20's netlists
   :header-rows: 1

   * - Figure
     - Value
   * - patterns in the STIL file
     - 1,119 and the chain test, 1,031,321 tester cycles (41.25 ms at 40 ns)
   * - chain test through the pins
     - 8,637 bits compared, 0 mismatches
   * - ``scan_patterns_serial``
     - 4 (patterns 0 to 3 through the pins), 33,068 bits compared
   * - ``scan_patterns_parallel``
     - 1,115 by direct load, 9,618,153 bits compared
   * - ``scan_mismatches``
     - 0
   * - ``fault_sample_caught``
     - 240 of 240 (seed 20), 1 to 157 mismatches each, exactly 1 for 145

The script's closing lines::

   serial: 4 patterns, 33068 bits compared, 0 mismatches
   parallel: 1115 patterns, 9618153 bits compared, 0 mismatches
   FIGURE scan_patterns_serial 4
   FIGURE scan_patterns_parallel 1115
   FIGURE scan_mismatches 0
   FIGURE fault_list_total 663606
   FIGURE fault_sample_caught 240 of 240
   scan_patterns: PASS

Of the sampled faults 230 lie in the partitions and 10 in the top. The fault
list names the first pattern that detects each fault, so the 240 faults
name only 34 distinct patterns, and 202 of them name one of the first ten.

.. list-table:: Steps, wall time and peak memory of one process
   :header-rows: 1

   * - Step
     - Wall (s)
     - Processes
     - Peak (MB)
   * - STIL writer
     - 1.1
     - 1
     - 47
   * - STIL reader
     - 7.1
     - 1
     - 197
   * - scan path check, bench tasks
     - 1.3
     - 1
     - 57
   * - compilation
     - 6.0
     - 1
     - 896
   * - simulation of all patterns
     - 441.6
     - 6
     - 364
   * - fault sample (240 compilations and runs)
     - 624.0
     - 6
     - 931

The serial runs (the chain test and one for each of patterns 0 to 3) took
296 to 364 s each, and the 24 groups of direct loads 16 to 29 s each, 489 s
in all. Other work kept the machine's load at 16 to 18 on its 15 cores
during the run. An earlier run of the same bench at commit 199f961, with
less load, took 370 s for the simulation and 557 s for the fault sample.

Zero-delay race
---------------

With the kit's models and no delays, the simulator takes the events of one
time step in its own order. A flop behind more clock buffers than the flop
before it on the chain sees that flop's new value before its own clock edge
arrives. The bench therefore holds every flop's data and every clock gate's
latch input at its value from 0.1 ns before each rising edge until 0.5 ns
after it. With ``+no_freeze`` the same compiled bench leaves them free:

.. list-table:: Run 20's netlists, the release run's vectors
   :header-rows: 1

   * - Vectors
     - Without the hold
     - With the hold
   * - chain test through the pins, 8,637 bits
     - 7,625 wrong
     - 0 wrong
   * - first group of direct loads, 47 patterns, 403,781 bits
     - 7 wrong
     - 0 wrong

Plants
------

``make scan-patterns-plants`` on the same inputs passed in 401 s, each
plant making the check fail for its own reason:

.. list-table::
   :header-rows: 1

   * - Plant
     - Result
   * - ``broken_chain``, SCD of chain 1's flop 300
       (``hyp_entry[57]$_DFF_PN0_``) tied low
     - 323 mismatches in the chain test, and a miss of the scan path check.
       Pattern 0's direct load, which skips the chain, had none
   * - ``flipped_bit``, one expected bit of pattern 4's unload
     - 1 mismatch, on ``u_part0/u_banks.g_bank[0].u_bank.din[6]$_DFF_P_``
       (chain 3, flop 918)
   * - ``net_force``, ``u_part1/_29537_ B`` stuck at 0, pattern 3
     - 0 mismatches with a force on the cell's port, 18 with the pin tied
       in a copy of the partition

The net force fault was found by ``scripts/scan_patterns.sh --find-masked``.
Of the 510,396 faults of class ``DT``, 297,674 are on an input pin whose net
has other loads. It forced 3,000 of them (seed 7) on their cells' ports in
one compiled bench, each with its pattern, and 15 gave no mismatch. The
first six of those, tied at the pin, were all caught. An earlier try with
120 such faults found none, so a net force that hides a fault is rare, but
it does occur. The chosen pin is an input of lane 0's squaring adder in
partition 1. Its net also feeds five other cells of that adder and the scan
input of the next flop, and with all of them at 0 the captured bits come
out as in the good circuit.

What was not checked
--------------------

* Timing. The simulation has no delays, and the hold around each clock
  edge stands in for the static timing. The tester cycle rests on the port
  budgets of the shift and capture modes and run 20's mean clock arrivals.
  The capture cycle's paths are timed by the capture mode
  (``runs/scan_test.rst``), not by this check. The tightest margin of
  the cycle is ``spec_ready``'s strobe, 0.419 ns inside its window.
* The scan path in the direct loads. Only the chain test and patterns 0 to
  3 go through the chains. The other 1,115 patterns load the flops directly
  and read them where the first unload shift takes them.
* The later patterns under faults. The sample checks 34 distinct patterns.
  The others are compared on the good circuit only.
* Faults of the other classes. Only ``DT`` faults are sampled. The ``DC``
  faults rest on the chain test, and the undetectable and untestable
  classes on the ATPG alone.
* The macros. Their kit models run, but their read data are X in the ATPG
  and every bit that depends on them is masked (100,864 unload bits, counted
  in the pattern list).
* Other readers. The STIL file was read only by our own reader, which
  understands the statements that our writer uses and stops on any other.
