Respin trial of the compact derivative
======================================

The derivative's respin, ``mortirolo_bpc_compact_respin``, makes the same
two changes as ``mortirolo_bpc_respin`` on the derivative's routed base, in
spare cells and metal alone. The plan asks for a trial of both changes on
the database that is to be frozen, timed by sign-off's extraction, and for
+0.2 ns or more there before that database is frozen (review finding A4).

Reserve
-------

The layout stages hold every path from the coder's row-below registers
``respin_reserve`` inside the period (``flow/respin_reserve.tcl``). For the
derivative that is 1.25 ns, against 1.0 ns for ``mortirolo_bpc``:

- 0.85 ns for change 1's multiplexer, as measured in release 1.1, with the
  multiplexer at about 25 um from its nets, which the fuller rows of the
  derivative make likely;
- 0.19 ns by which the layout's extraction read the release 1.1 respin
  better than sign-off's;
- 0.2 ns of margin that the trial asks for.

No smaller figure was tried. The kept base's multiplexers landed closer
than 25 um (below), so the reserve is larger than this base needed.

Commands
--------

On the build of commit 8a6ce34 (``build/compact``), on cores 8 to 11::

  make respin-layout respin-equiv respin-xor LEVEL=mortirolo_bpc_compact CPUS=8-11 THREADS=4 ECO_CPUS=8-11
  taskset -c 8-14 signoff run signoff/mortirolo_bpc_compact_respin.toml -D base=build/compact/final --only slack -j 7 --out build/compact/signoff/respin_trial

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Base
     - Respin setup (ns)
     - Respin hold (ns)
     - Notes
   * - first compact base (commit 8da0b13)
     - +0.530 (layout's own timing)
     - 
     - 39 cells, PATCH EQUAL, EQUIVALENT, XOR EMPTY on 10 layers; not
       timed by sign-off, and that base failed the clock report
   * - run D (commit 44e6cd7)
     - +0.373
     - +0.087
     - 40 cells (13 for change 1: one more gated copy), PATCH EQUAL,
       EQUIVALENT, XOR EMPTY; that base failed sign-off's capacitance
       limit and the spare reach, so it was not frozen
   * - kept base (commit 8a6ce34)
     - +0.320
     - +0.087
     - frozen

Result on the frozen base
-------------------------

::

  eco/vcausal.eco: 12 cells
  eco/underrun.eco: 27 cells
  compare: 12941 registers in the golden, 0 differ, 0 missing, 39 patch cells
  PATCH EQUAL
  Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one), ... scan_en=0
  XOR EMPTY: 11 layers below Metal1, 0 differing shapes

  PASS  slack        63 of 63 items passed, 166 s
  figures: period_ns=6.667 setup_slack_ns=0.32008 hold_slack_ns=0.086615

Change 1's twelve multiplexers stand 1.4 to 9.5 um from their nets, but for
the gated copies of lane 1 and lane 2 (29.6 and 31.1 um). Change 2's
fifteen cells stand 5.3 to 138.5 um from theirs; its paths keep more
slack than the reserved ones.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
     - Run
   * - base (``mortirolo_bpc_compact``)
     - +0.320
     - +0.087
     - sign-off ``--record`` run of the base
   * - respin (``mortirolo_bpc_compact_respin``)
     - +0.320
     - +0.087
     - the trial above

The respin's worst setup and hold paths are the base's own, so both changes
cost nothing at the worst path; the paths through change 1 keep more. The whole
sign-off of the respin is in the run record "Release 1.3: compact
derivative".

Not run
-------

The reserve was not lowered to what this base's multiplexers needed, since
a metal-only respin cannot move them: a smaller reserve would have to be
proven on the base that it produces, and this one is frozen.
