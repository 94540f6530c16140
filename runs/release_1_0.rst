Release 1.0
===========

Release 1.0 is commit 66072b7. We cloned it into an empty folder, with no
build, and ran::

  make signoff SIGNOFF_FLAGS=--release CPUS=0-7 THREADS=8 ECO_CPUS=8,9,12,14

That rebuilt the base from synthesis to GDS and views, ran the sign-off
command on it by the release bars, ran the project's own checks, built the
respin on the routed base, ran the sign-off command on the respin by the
release bars, and built the hand-off. It took 2,834 s (47 minutes), from
21:50 to 22:37 UTC, and ended with exit 0. ``signoff/pending`` was empty.

Verdicts
--------

::

  PASS  faults       3 of 3 items passed, 26 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mortirolo_bpc: 31 passed; not applicable: frozen, rebuilt, levels
  ...
  PASS  frozen       5 of 5 items passed, 330 s
  PASS  faults       2 of 2 items passed, 114 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mortirolo_bpc_respin: 32 passed; not applicable: rebuilt, levels

Both reports say ``release: true`` and list no check as not run.
``runs/excerpts/release_base.txt`` and ``runs/excerpts/release_respin.txt``
are excerpts of the two reports, made by ``scripts/report_excerpt.py``.

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - pass: clk 13,456 sinks, latency 1.87 to 2.02 ns, skew 148 ps; pclk 7 ps
   * - scan shift, base
     - 8 chains, 12,938 flops, 0 errors
   * - four-state run
     - 423 core and 141 APB samples, 0 unknown
   * - floorplan and spare check
     - 0 failed; 2,850 spares (3.08%) in 594 clusters, farthest cell 53.3 um
   * - respin: patch check, equivalence, XOR, bench, scan shift
     - PATCH EQUAL (33 cells), EQUIVALENT, XOR empty on 11 layers, 12 of
       12 bench runs, 8 chains with the three new flops and 0 errors
   * - hand-off
     - each change alone and both together EQUIVALENT (exit 0) with PATCH
       EQUAL and an empty XOR, respin LEF equal to the base's, manifest
       of commit 66072b7 with a clean tree

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Respin
   * - Setup slack, func, slow / typ / fast
     - +1.011 / +2.666 / +3.410 ns
     - +0.243 / +2.666 / +3.410 ns
   * - Setup slack, scan modes, slow
     - +6.758 ns
     - +5.877 ns
   * - Hold slack, fast, worst of all modes
     - +0.0853 ns
     - +0.0853 ns
   * - Router violations, DRC markers (main rules), LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Frozen placement, base layers, clock tree, pins, outline
     -
     - 0 changes each
   * - Bench: cycles, coded planes, MQ decisions a coefficient
     - 4.916, 21.78, 14.30
     - 4.916, 21.78, 14.30
   * - Coverage, lines and branches
     - 99.0%, 98.1%
     - 99.0%, 98.1%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Cells at synthesis, logic cells, placed cells
     - 80,117, 75,144, 96,317
     - 79,181 (patched RTL), same placement
   * - Clock latency, skew, port skew
     - 2.008 ns, 137 ps, 85 ps
     - 2.008 ns, 137 ps, 85 ps
   * - Power (workload), IR drop VDD and VSS
     - 113.3 mW, 1.00 mV and 1.14 mV (0.095%)
     - 113.2 mW, 1.00 mV and 1.14 mV (0.095%)

Every base figure equals the sign-off run of commit 86147d and the figures
in ``runs/signoff.csv``, the IR drop on VDD aside, which fell from 1.03 mV
because the feed points now cover every strap. The final DEF is the same
file (checksum ``adf27a02``). Every figure in the README was compared with
this run.

The respin lost 0.77 ns of setup in func and 0.88 ns in the scan modes,
through the change 1 multiplexers on spares up to 92 um from their nets
(``runs/respin_signoff.rst``). The worst hold path at the fast corner is
the base's, +0.08526 ns before the respin and +0.08532 ns after it.

Not run
-------

- DRC with the kit's extra rules: a release of over 10,000 cells leaves
  them out. They were run once on each final GDS (``runs/drc_extra.rst``).
- Density: the block has no metal fill, which the chip adds.
- The lane fetch check is not part of sign-off's bench, which may not
  reach inside the design. CI runs it (``make units``).
- Gate-level runs with the lane fetch check, and a chip-level timing run
  that reads the hand-off views.
