Scan test
---------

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
* The 18 SRAM macros are black boxes. Their outputs are unknown at the
  capture, and their inputs cannot be seen by the tester.
* Tie cells and the nets they drive are constants.
* The crossings between ``clk`` and ``pclk`` are captured like any other
  path, because both clocks pulse together at the capture. This is to be
  confirmed by static timing of the capture mode.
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
