Release 1.1
===========

Release 1.1 is commit d4bbcd1. It brings the workload power of release 1.0
(commit 66072b7) from 113.3 mW down to 60.4 mW with 102 clock gates over
the register banks, and keeps the function, the testbench and its cases,
the outline, the macro positions, the pins and the layers. We cloned the
commit into an empty folder, with no build, and ran::

  make signoff SIGNOFF_FLAGS=--release CPUS=0-7 THREADS=8 ECO_CPUS=8-11

That rebuilt the base from synthesis to GDS and views, ran the sign-off
command on it by the release bars, ran the project's own checks, built the
respin on the routed base, ran the sign-off command on the respin by the
release bars, and built the hand-off. It took 3,620 s (60 minutes), from
02:25 to 03:25 UTC, and ended with exit 0. ``signoff/pending`` was empty.

Verdicts
--------

::

  SIGNOFF PASS mortirolo_bpc: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_respin: 32 passed; not applicable: rebuilt, levels

Both reports say ``release: true`` and list no check as not run. Excerpts
of both reports are in ``runs/excerpts/release_1_1_base.txt`` and
``runs/excerpts/release_1_1_respin.txt``, made by
``scripts/report_excerpt.py``. The final DEF of the release run is the same
file as that of the two ``--record`` runs that wrote ``runs/signoff.csv``,
and all 105 base figures but the simulator's run time are equal.

The project's own checks in the same run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report
     - pass: clk 13,456 sinks, 106 gates, 11 to 14 levels, latency 2.186 to
       2.457 ns, skew 271 ps; pclk 3 levels, skew 17 ps; 594 spare flops
       on ungated leaves
   * - gate enable paths, slow corner
     - 106 enables timed, worst +2.346 ns (from ``clear_summary`` of lane 0
       into its stripe 6 gate)
   * - scan shift, base and respin
     - 8 chains each, 12,938 and 12,941 flops, 0 errors
   * - four-state run
     - 423 core and 141 APB samples and 106 gate enables (42,294 samples),
       0 unknown
   * - floorplan, pin and spare check
     - 0 failed; 181 pins at release 1.0's positions, 2,834 spares (3.08%)
       in 594 clusters, farthest cell 53.1 um
   * - hand-off
     - each change alone and both together EQUIVALENT (exit 0) with PATCH
       EQUAL and an empty XOR, respin LEF equal to the base's, manifest of
       commit d4bbcd1 with a clean tree

Before and after
----------------

Release 1.0 figures come from its release run (run record "Release 1.0"),
release 1.1 figures from this run. Power is sign-off's, on the run
``test=workload`` at the typical corner over the whole run (252,456 clk
cycles), split by ``scripts/power_groups.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Workload power
     - 113.3 mW
     - 60.4 mW
   * - Sequential, clock network, combinational, SRAMs
     - 64.3, 33.1, 5.9, 9.9 mW
     - 26.6, 18.6, 5.2, 10.0 mW
   * - Lanes 0, 1, 2
     - 22.3, 22.5, 22.2 mW
     - 12.1, 12.2, 12.0 mW
   * - Mask propagator, scaler, merger
     - 5.41, 2.62, 1.59 mW
     - 0.80, 1.11, 0.20 mW
   * - Register files (APB side, core side), spare cells
     - 0.13, 0.46, 2.97 mW
     - 0.13, 0.46, 2.97 mW
   * - Clock tree buffers
     - 33.1 mW
     - 18.3 mW
   * - Clock gates
     - 4 (scaler and lanes)
     - 4 unit gates and 102 bank gates
   * - Flops behind a gate
     - 11,356, behind four gates open 96 to 99% of the cycles
     - 12,622, of which 9,048 behind a bank gate
   * - Cells at synthesis, logic cells, placed cells
     - 80,117, 75,144, 96,317
     - 79,674, 74,477, 97,934
   * - Setup slack, func, slow / typ / fast
     - +1.011 / +2.666 / +3.410 ns
     - +1.050 / +2.616 / +3.402 ns
   * - Setup slack, scan modes, slow
     - +6.758 ns
     - +6.645 ns
   * - Hold slack, fast, worst of all modes
     - +0.0853 ns
     - +0.0867 ns
   * - Clock latency, skew, port skew (sign-off)
     - 2.008 ns, 137 ps, 85 ps
     - 2.380 ns, 223 ps, 118 ps
   * - Wire length
     - 4.782 m
     - 4.854 m
   * - IR drop, VDD and VSS
     - 1.00 mV and 1.14 mV (0.095%)
     - 0.65 mV and 0.87 mV (0.073%)
   * - Coverage, lines and branches
     - 99.0%, 98.1%
     - 99.0%, 96.6%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The power falls where the plan said it is spent. The lanes lose 10.2 mW
each, most of it in the 24 stripe gates of the summary bits and rows,
which are open 6.2 to 7.9% of the cycles. The clock tree loses 14.8 mW,
because the leaf buffers below a closed gate stop too. The mask propagator
falls from 5.4 to 0.8 mW, since its line buffers are written in under 1%
of the cycles. What remains is mostly the SRAMs (10.0 mW), the clock trunk,
the MQ coder's context states and the SRAM read words, whose loads follow
the data, and the spare flops (3.0 mW with their leaf buffers), which must
stay on ungated leaves for the respin.

The bank gates' open shares on the workload, measured on the RTL by
``scripts/load_share.py`` (the specification's Clocking section lists
every gate):

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Flops each
     - Open
   * - summary stripes
     - 24
     - 160 to 224
     - 6.2 to 7.9%
   * - decision FIFO groups
     - 12
     - 36
     - 18%
   * - column queue slots
     - 18
     - 42
     - 54%
   * - lane output FIFO, header, load, descriptors
     - 12
     - 41 to 164
     - 0.01 to 3.3%
   * - mask propagator
     - 14
     - 24 to 256
     - 0.02 to 0.6%
   * - scaler
     - 14
     - 16 to 32
     - 0.08 to 9.7%
   * - merger
     - 8
     - 41
     - 0.01 to 3.1%

The column queue slots are the weak gates: they are open while a slot
holds a column, 54% of the cycles, although a slot is written in 9% of
them. An enable that followed the completions of the stripe above would
keep about 2 mW more by the load-share estimate, and was not tried.

The tree is longer by 0.37 ns, because the lane gates now feed a second
level of gates, and its skew grew from 137 to 223 ps, still within the
clock check's limits at the port registers (118 ps against 500). Hold at
the fast corner is unchanged.

The abstract and the floorplan
------------------------------

The floorplan now places every signal pin from ``flow/frozen_pins.tcl``,
a table that ``scripts/frozen_pins.py`` wrote from release 1.0's floorplan
DEF. The first whole run of the gated design, before that table, had 143
of 181 pins moved by the pin placer. On this run's final database::

  python3 scripts/lef_compare.py RELEASE_1_0/build/final/mortirolo_bpc.lef build/final/mortirolo_bpc.lef --report lef.txt
  outline 3617.28 BY 1205.82, 183 pins in the base, 183 in the respin
  LEF EQUAL BUT FOR ANTENNA DATA

The outline, every pin's layer and shape and the obstructions equal
release 1.0's, and only the pins' antenna figures, which follow the
routing, differ. The macro placements and the keep-out blockages of the
floorplan DEF are the same text as release 1.0's. The floorplan check
compares the placed pins with the table and failed on the layout that had
the moved pins.

The respin
----------

Both changes were applied again by the same scripts. The change files
needed four changes for the new base, each traced in the run record
"Respin trial on the first release 1.1 base" and in the commits after it:
a source net at the fanout limit is taken from its buffer tree, the STATUS
write decode is formed from the address decode and ``pwrite``, the read-back
of ``prdata[3]`` is formed from the register file's state and acknowledge
registers rather than from the base's load enable behind repair buffers,
and the patch check draws eight rounds of random vectors, since one round
missed a dropped gate of change 1 (the fault ``respin_gate_dropped``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Respin
   * - Setup slack, func, slow
     - +1.050 ns
     - +0.379 ns
   * - Setup slack, scan modes, slow
     - +6.645 ns
     - +5.602 ns
   * - Hold slack, fast, worst of all modes
     - +0.0867 ns
     - +0.0867 ns
   * - Spare cells used (change 1, change 2)
     -
     - 9 and 27, within 30 each
   * - Frozen placement, base layers, clock tree, pins, outline
     -
     - 0 changes each

Hold at the fast corner is +0.08668 ns before the respin and +0.08669 ns
after it, so the reroute did not touch the worst hold path. The respin's
setup path runs from ``code_desc_style[3]`` of lane 2 through a change 1
multiplexer into the coder's ``above_sign``, as in release 1.0, with
+0.379 ns against +0.243 ns there. The trial on the first routed 1.1
database had given +0.556 ns in the layout script's own timing, so the
gated base could be frozen. The respin bench now also clears the underrun flag after
the last block with the core idle and reads it clear (run record "Respin
bench: underrun flag cleared while the scaler is idle").

Runs that led here
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - Result
     - Then
   * - First layout, lane gates only (working tree of 09e718f), sign-off
       ``--only power,slack,clocks,electrical``
     - 70.0 mW, setup +1.052 ns and hold +0.096 ns in the final stage's
       report, the four checks passed
     - gates in the mask propagator, scaler and merger
   * - Whole run of all 106 gates (working tree of f1d6b7f)
     - 60.2 mW; FAIL on ``antenna`` (``test_mode`` port net, ratio 407),
       ``goals`` (the pending power row), ``record`` (release 1.0's
       figures); 143 pins moved
     - port buffers at their pins, pins frozen, pending rows removed
   * - Respin whole run on the frozen-pin base (same make run)
     - FAIL on ``faults``: the patch check passed with a gate dropped
     - eight rounds in the patch check
   * - ``--record`` runs of the base and the respin on the build of this
       flow
     - SIGNOFF PASS both, ``runs/signoff.csv`` written
     - release candidate d4bbcd1
   * - This run
     - SIGNOFF PASS both, own checks pass
     -

Not run
-------

- DRC with the kit's extra rules: a release of over 10,000 cells leaves
  them out. They ran once on this release's base GDS (``runs/drc_extra.rst``).
  The stricter antenna deck found 0 markers on the same GDS.
- Density: the block has no metal fill, which the chip adds.
- The lane fetch and lane cycle checks are not part of sign-off's bench,
  which may not reach inside the design. CI runs them (``make units``).
- Our own formal proofs of mutants 4, 30 and 92 (``tb/formal/``) were not
  run again on the release 1.1 RTL.
- The lane placement regions were judged on the release 1.0 netlist, not on
  the gated one (run record "Lane placement regions").
- A chip-level timing run that reads the hand-off views.
