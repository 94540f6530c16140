Own back-end checks on bad inputs
=================================

The project's three back-end checks were run once on an input that must
fail, on the database and netlist of the run from a fresh synthesis
(79,151 cells), to show that each one catches what it is for. Each then
passed on the good input of the same run.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - Check
     - Bad input
     - Result
   * - ``make clock-report``
     - the placed database, which has no clock tree yet
     - exit 1, 8 faults: ``net clk drives 2102 pins, over the fanout
       limit of 8``, ``clk: no clock tree``, ``pclk: no clock tree`` and
       the gated nets behind the four clock gates
   * - ``make scan-shift``
     - the chain order with one flop of chain 3 left out, so the file says
       1,836 flops where the netlist has 1,837
     - exit 1, chain 3: 67 bits compared, 38 errors, the other seven chains
       pass
   * - ``make fourstate``
     - the same netlist and bench with ``+no_reset``, so both resets stay
       high from an unknown start
     - exit 1, 1,551 unknown samples, the first ``coef_ready``,
       ``mask_ready`` and ``cs_valid`` at 67 ns

On the good inputs the clock report found 171 ps of skew on ``clk``, the
scan shift moved 65 or more known bits out of every chain with no error,
and the four-state run saw 423 core and 141 APB samples with no unknown
control output.

Each check also fails when it cannot run: the clock report on a missing
database, the scan shift on a chain file with a gap, a missing chain or a
chain of two clocks and on any chain that reports no result, and the
four-state bench when it takes fewer samples than it should or its
watchdog fires.
