Release 1.5: core reset repair
==============================

Release 1.5 repairs the register crossing under a core reset alone. After
its own reset the core took a configuration or snapshot request that had
been up since before the release as a new one, so a write made during a
core reset was missing from the first tile, and a core-register read
pending at a short core reset could end with a snapshot taken after it
(run record "Core reset crossing of the register file"). The core now
trusts a request only once it has seen it low after its request
synchronizers have refilled (``cfg_req_fresh``, ``snap_req_fresh`` and a
two-stage fill marker in ``bpc_core_regs``, four flops). The change is in
the frozen RTL, so both outlines were laid out again from synthesis with
the settings of release 1.4.1, and the three respins were made again on
the new routed bases. Every level was signed off again.

The repair is commit 505c9ab. Commit 7107627 carries it into the respins'
patches and change files, commit acd4f27 records the sign-off figures of
the new layout, commit f9e4a92 keeps synchronizer stages together on the
respins' scan chains and mends the rules of files written beside a DEF,
and commit 6af2a59 records the rebuilt respins' figures. Release 1.5 is
commit 6af2a59; later commits change documents and run records only.

Layout of the two outlines
--------------------------

``make final gds views`` ran for each outline with ``THREADS=8`` (the
flight part on cores 0 to 6, the derivative on 7 to 13), from synthesis to
the hand-off views in about 15 minutes each. Nothing in the floorplan,
grid, placement, clock or routing settings changed. The release run below
rebuilt both from a clean clone and gave the same final DEFs
(``586d0172`` and ``3bdd43e2``).

.. list-table::
   :header-rows: 1

   * - Stage figure
     - ``mortirolo_bpc``
     - ``mortirolo_bpc_compact``
   * - synthesized cells (sign-off's ``synth_cells``)
     - 80,047 (80,042 in release 1.4.1)
     - 80,047
   * - registers on scan chains
     - 12,942 (12,938)
     - 12,942
   * - placement, layout timing: setup, hold
     - -0.675 ns, -0.642 ns
     - -0.674 ns, -0.636 ns
   * - after the clock tree, slow corner: setup, hold
     - +0.390 ns, +0.220 ns
     - +0.359 ns, +0.257 ns
   * - global route: gcell edges over capacity
     - 3 (one track each)
     - 2 (one track each)
   * - detailed route: violations
     - 0
     - 0
   * - final, layout extraction: setup (slow), hold (fast)
     - +0.325 ns, +0.099 ns
     - +0.333 ns, +0.101 ns

The placement figures are before timing repair, as in every release. The
global route's overflowed edges are vertical, each 18 routes on 17
tracks: in lane 0's logic at (432, 490) um and in lane 1's at (2304, 540)
and (2354, 533) um on the flight part, and among lane 0's scan-unit and
summary nets at (288, 396) and (310, 396) um on the derivative. The
detailed router routed them with no violation, and sign-off's routing
check passed. Their cause was not studied and no placement padding was
added for them. The derivative's padded scan cones of release 1.3 did not
keep its lane 0 free of them.

Both outlines keep their frozen pins, macros and grid. The abstract of
each was compared with the one that the build of release 1.4.1 (commit
0175e34) gives, rebuilt from a clean clone with the same settings, whose
final DEFs were release 1.4.1's own (``56a7202f`` and ``ea703ed3``):
``scripts/lef_compare.py`` reports LEF EQUAL BUT FOR ANTENNA DATA for both
outlines (183 pins, same outline, shapes and obstructions). The chain
lengths changed with the four new flops and the new placement (integration
notes, Scan and test).

Respins on the new bases
------------------------

``make respin`` (both outlines) and ``make respin2`` (flight part) ran on
the new routed bases. Three faults showed and were mended before any
sign-off run:

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Trial
     - Result
     - Cause and fix
   * - first respin, flight part
     - PATCH EQUAL, EQUIVALENT, XOR EMPTY and bench pass; scan shift FAIL,
       chain 3 with 19 errors in its last bits
     - Change 1's gate on lane 1's ``below_sig[1]`` had taken over the
       loads of that register, a hold buffer among them whose only load
       is the scan data pin of a scaler flop next in chain 3. In shift the
       gate then forced the chain's bit low whenever the style flop held
       1. The patch script now leaves a buffer or delay cell that leads to
       scan data alone on the ungated net (``eco/netlist_patch.py``).
       The equivalence proofs hold ``scan_en`` at 0, so only the scan
       shift run could see it.
   * - first respin, derivative
     - the patch script stopped: ``code_desc_style[3]`` of lane 0 drives 8
       pins and has no buffer tree with room
     - On this placement lane 0's gates need six multiplexers (three of
       them copies on shared hold paths) on a flop net that already has
       three loads, past the fanout limit of 8. Change 1 now drives each
       lane's gates through a repeater of the style bit, a spare A21O with
       A2 tied high: 15 cells on the flight part, 18 on the derivative,
       against 12 in release 1.4.1.
   * - second respin
     - the patch script stopped: the net of ``cfg_start`` drives 8 pins
     - Change 3 loads ``cfg_data`` bits 13:12 at ``cfg_start``. It now
       takes the complement of ``cfg_start``, which synthesis built as a
       net of its own, with the multiplexer's inputs swapped: still 29
       cells.

A fourth fault passed every check. The layout script stitches each new
flop into the chain ahead of the nearest chain flop of its clock, and on
the new flight base that was the second stage of the APB reset
synchronizer for the first respin's clear-mask flop (``spare_144_0``) and
for two flops of the second respin, so the synchronizer's first stage fed
a new flop's scan data. Shift works that way and sign-off's crossing check
passes, since it takes ``scan_en`` as 0, but the synchronizer stages are
meant to follow each other on the chain (review finding R11). The script
now passes over a chain flop whose scan data comes from a synchronizer's
first stage, and the clear-mask flop goes ahead of ``u_regs.prdata[26]``.
In release 1.4.1 it went ahead of ``u_regs.ctrl_enable``. The derivative's
clear-mask flop goes ahead of the first stage, which is allowed, and its
respin did not change.

The same rebuild showed that an incremental ``make respin`` had not
proved the first respin's new netlist again: a file that a stage writes
beside its DEF (the respin's netlist here, the final netlist, LEF, SDC and
SPEF of a base, the hand-off's LEFs) had a rule with no recipe, so make did
not read its date again after the stage ran. Those rules now have an empty
recipe. A build from a clean checkout, as in the release run, always made
every proof.

Change 2 takes one cell more (28, against 27), because its own snapshot
take now includes ``snap_req_fresh``. With these, every respin gave PATCH
EQUAL, EQUIVALENT for each change and for all, XOR EMPTY on the 11 layers
below Metal1, and a passing bench and scan shift. Each change stays within
30 cells, all from spares.

The respin reserve held: sign-off's extraction gave the first respin
+0.256 ns of setup (base +0.259 ns), the derivative's respin +0.254 ns
(base +0.353 ns) and the second respin +0.256 ns, each above the +0.2 ns
that the plan asks of a trial before a base is frozen (``--record`` runs
below). The derivative's respin loses 0.099 ns to change 1's repeater on
its worst path.

Recorded figures
----------------

Sign-off's ``record`` check holds a level's main figures within 2% of
``runs/signoff.csv``, and its endpoint counts exactly. The four new flops
add four excepted endpoints (13,278 on the bases), so the rows of all five
levels were written again by partial runs with ``--record`` on the working
build, whose final DEFs are those of a clean build::

  signoff run signoff/LEVEL.toml [-D base=...] --record \
    --only bench,size,placement,routing,power,slack,exceptions,constrained -j 7

A first release run of commit 7107627, started before these rows were
written, was stopped after 30 minutes, in the derivative's sign-off run,
because its record check would have failed on every level. A second, of
commit acd4f27, was stopped after 23 minutes for the stitching fault
above, with the derivative's sign-off run 24 checks in and every one of
them passed. The first respin's and the second respin's rows were then
written again on the rebuilt respins.

The release run
---------------

Commit 6af2a59 was cloned into an empty folder under ``/var/cache``, with
no build, and this ran there with an empty ``HOME``, a clean environment
and, beside it, CI on a second clone (19 minutes), the stricter antenna
deck on one core and a sampler of memory::

  make -j2 signoff SIGNOFF_FLAGS=--release

It took 10,319 s (172 minutes), from 10:56:28 to 13:48:27 UTC, and make
ended with exit 0. ``signoff/pending`` was empty. The five verdicts, in
the order printed:

::

  SIGNOFF PASS mortirolo_bpc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_compact_respin: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_respin: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_respin2: 31 passed; not applicable: lock, rebuilt, levels

The five reports say ``release: true`` and list no check as not run. The
clean checkout stood outside the folder that holds the lock, so each run
marked ``lock`` as not applicable. On the working checkout beside the
lock, ``signoff lock`` printed LOCK PASS. Excerpts of the five reports,
made by ``scripts/report_excerpt.py``, are in
``runs/excerpts/release_1_5_base.txt``, ``release_1_5_respin.txt``,
``release_1_5_respin2.txt``, ``release_1_5_compact.txt`` and
``release_1_5_compact_respin.txt``.

The project's own checks in the same make passed. Read from the make's
output:

- floorplan check and clock report, each outline: ``check_floorplan: PASS
  (0 failed)`` and ``clock_report: pass``;
- scan shift: 6 runs (each base, each first respin, the second respin
  twice), each through 8 chains with 0 errors;
- four-state runs: ``FOURSTATE PASS`` on each base and on the second
  respin;
- each change's proof: ``EQUIVALENT`` for changes 1, 2 and both on each
  first respin, and for changes 1, 2, 3 and all on the second respin;
  ``XOR EMPTY`` (11 layers below Metal1, 0 differing shapes) for every
  respin and every change alone, and ``LEF EQUAL`` for every respin;
- the second respin's bench (12 cases, each ``BENCH PASS``, two-lane rate
  ratio 1.4971) and its change report, ``CHANGE REPORT PASS`` at the slow
  and fast corners;
- hand-off: ``build/handoff``, ``build/handoff_respin2`` and
  ``build/compact/handoff`` were laid, each manifest naming commit
  6af2a59b with a clean tree.

The final DEFs of the run are those of the working build that the
``--record`` runs read:

.. list-table::
   :header-rows: 1

   * - Level
     - final DEF, sha256 begins
     - release 1.4.1
   * - ``mortirolo_bpc``
     - ``586d0172``
     - ``56a7202f``
   * - ``mortirolo_bpc_respin``
     - ``5f6ca1ba``
     - ``bfc2c205``
   * - ``mortirolo_bpc_respin2``
     - ``44a00ce1``
     - ``f1719847``
   * - ``mortirolo_bpc_compact``
     - ``3bdd43e2``
     - ``ea703ed3``
   * - ``mortirolo_bpc_compact_respin``
     - ``99090128``
     - ``c4aa8993``

Against release 1.4.1
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mortirolo_bpc``, 1.4.1
     - ``mortirolo_bpc``, 1.5
     - ``_compact``, 1.4.1
     - ``_compact``, 1.5
   * - setup, func, slow
     - +0.274 ns
     - +0.259 ns
     - +0.320 ns
     - +0.353 ns
   * - setup, scan modes, slow
     - +5.314 ns
     - +5.119 ns
     - +5.031 ns
     - +5.161 ns
   * - hold, every mode and corner
     - +0.077 ns
     - +0.086 ns
     - +0.087 ns
     - +0.087 ns
   * - clock latency, skew (sign-off, slow)
     - 2.542 ns, 233 ps
     - 2.436 ns, 192 ps
     - 2.530 ns, 185 ps
     - 2.502 ns, 272 ps
   * - port skew
     - 116 ps
     - 102 ps
     - 93 ps
     - 132 ps
   * - power on the workload, typical
     - 74.6 mW
     - 75.1 mW
     - 76.4 mW
     - 76.2 mW
   * - IR drop, worst rail
     - 0.099%
     - 0.087%
     - 0.126%
     - 0.105%
   * - logic cells, utilization
     - 75,395, 56.9%
     - 75,508, 56.8%
     - 75,395, 69.6%
     - 75,508, 69.5%
   * - first respin: setup, hold
     - +0.272 ns, +0.077 ns
     - +0.256 ns, +0.086 ns
     - +0.320 ns, +0.087 ns
     - +0.254 ns, +0.051 ns
   * - first respin: scan setup, cells
     - +4.108 ns, 12 + 27
     - +3.967 ns, 15 + 28
     - +4.471 ns, 12 + 27
     - +4.324 ns, 18 + 28
   * - second respin: setup, hold, scan setup
     - +0.272 ns, +0.077 ns, +2.535 ns
     - +0.256 ns, +0.086 ns, +2.675 ns
     -
     -

The release 1.4.1 figures are those of its release run (run record
"Release 1.4.1").

The new layout gives up 0.015 ns of setup on the flight part and gains
0.033 ns on the derivative, and its IR drop is lower on both. The flight
part draws 0.5 mW more, most of it in the clock network (22.76 mW against
22.32 mW).

Memory
------

``scripts/memory_peaks.py`` sampled the run every 2 s, as in release
1.4.1 (figures err high, since shared pages count in each process).

.. list-table::
   :header-rows: 1

   * - Run
     - time (UTC)
     - peak of its tree
   * - sign-off, ``mortirolo_bpc_compact``
     - 11:00:39 to 11:23:52
     - 22,017 MB
   * - sign-off, ``mortirolo_bpc``
     - 11:23:54 to 11:48:59
     - 21,223 MB
   * - sign-off, ``mortirolo_bpc_compact_respin``
     - 11:49:01 to 12:23:29
     - 23,626 MB
   * - sign-off, ``mortirolo_bpc_respin``
     - 12:23:33 to 12:56:29
     - 27,816 MB
   * - sign-off, ``mortirolo_bpc_respin2``
     - 13:00:15 to 13:40:03
     - 28,855 MB
   * - layout stages: clock tree, routing
     -
     - 3,128 and 2,896 MB at most

The machine peaked at 29,863 MB of 48 GB, with CI and the antenna deck
beside the run for part of it. No two sign-off runs overlapped.

Not run or open
---------------

- The extra DRC rules did not run on the GDS of release 1.5. The stricter
  antenna deck ran on all five and found 0 markers (run record "Extra DRC
  rules and the stricter antenna deck").
- The global route's overflowed edges above were not studied.
- The grid's Metal4 straps stay outside the plan's layers (specification,
  Power grid).
- No chip-level run has read the new views.
