Sign-off of the frozen RTL from a clean checkout
================================================

``make signoff`` ran on a clean clone of commit 20b41d6 (RTL frozen at
7028683, outline 3,617.28 x 1,205.82 um). The flow from synthesis to GDS
and views took under five minutes, and the whole run 15.7 minutes.

Every check of the command passed on its own merits. The verdict was SIGNOFF
FAIL only because ``signoff/pending`` still held rows for checks that now
pass ("nothing fails under the pending row"), and ``record`` was open
because ``runs/signoff.csv`` has not been recorded. The pending list now
holds only the ``record`` row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typ / fast
     - +1.011 / +2.666 / +3.410 ns
   * - Setup slack, scan_capture and scan_shift, slow
     - +6.758 ns
   * - Hold slack, fast
     - +0.085 ns
   * - Clock latency, skew, port skew
     - 2.01 ns, 137 ps, 85 ps
   * - Router violations, DRC markers (main rules)
     - 0, 0
   * - Power (workload), IR drop
     - 113.3 mW, 1.14 mV (0.095%)
   * - Logic cells, placed cells, utilization
     - 75,144, 96,317, 56.2%

The project's own checks passed in the same run: clock report, scan shift
through all 8 chains (0 errors), and the four-state run (0 unknown control
outputs).

What failed: the respin stage stopped at its netlist patch. The register
file now decodes transfers in the access phase, so the nets that the
shift-underrun patch taps (the STATUS write decode and the access start)
are built differently, and the patch no longer matches the patched RTL on
``u_regs.prdata[3]`` and ``u_regs.snap_clear[3]``. The respin trial on the
earlier base passed (runs in ``eco/README.rst``). Not run: DRC with the
kit's extra rules, density, and the stricter antenna deck.
