Base sign-off: SIGNOFF PASS on the frozen design
================================================

``make gds views`` rebuilt the base from synthesis to GDS at commit 86147d,
the first commit that holds the locked limits with the frozen outline as
goals. The flow took about ten minutes on eight cores. The whole sign-off
run that followed took 17 minutes and ended::

  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mortirolo_bpc: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is the first whole run since the pending list was cut that prints the
verdict, so the base is signed off. The project's own checks ran on the
same build and passed: the clock report, the scan shift through all 8
chains (0 errors), the four-state run (423 core and 141 APB samples, 0
unknown) and the floorplan and spare check (0 failed).

A second whole run with ``--record`` on the same database also printed
SIGNOFF PASS (29 passed, ``record`` not applicable while it records). It
wrote ``runs/signoff.csv`` with the same 16 figures to the last digit, so
that file did not change. The build is repeatable: every figure equals the
release run of commit 20b41d6 and the record run of commit 16344aa.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typ / fast
     - +1.011 / +2.666 / +3.410 ns
   * - Setup slack, scan modes, slow
     - +6.758 ns
   * - Hold slack, fast (worst of all modes)
     - +0.085 ns
   * - Die, from the goals
     - 3,617.28 x 1,205.82 um, 4,361,789 um2 (bound 4,361,789.0)
   * - Clock latency, skew, port skew
     - 2.008 ns, 137 ps, 85 ps
   * - Router violations, DRC markers (main rules), LVS
     - 0, 0, clean
   * - Power (workload), IR drop
     - 113.3 mW, 1.14 mV (0.095%)
   * - Coverage, mutants
     - 99.0% lines, 98.1% branches; 26 of 30 and 18 of 20

The die area lies 0.43 um2 under its bound, which is the frozen outline
itself (the bound is the outline rounded up).

Not run here: DRC with the kit's extra rules and density (the whole run
leaves them out, see ``runs/drc_extra.rst``), and the stricter antenna
deck. The IR-drop figure of this run had no feed point on the three
easternmost TopMetal1 straps. The sources now cover all 47 VDD and 48 VSS
straps. The release run with them measured 1.00 mV on VDD (1.03 before)
and the same 1.14 mV on VSS, whose worst point lies in the middle of the
die (``runs/release_1_0.rst``).
