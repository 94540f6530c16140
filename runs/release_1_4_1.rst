Release 1.4.1
=============

Release 1.4.1 is commit 0175e34. It changes nothing that is built: RTL,
constraints, settings, patches, change files, the testbench and its cases
are those of release 1.4 (commit b7f37e8). It bounds what ``make signoff``
runs side by side (commit aceb157), names each failed step of the make
with its exit code (aceb157), and calls the second respin's targets one at
a time (commit 5720056); later commits change documents only. The release
1.4 run had ended with exit 2, because the kernel killed the flight base's
sign-off run for want of memory, so no single run had yet given SIGNOFF
PASS at every level with exit 0. The release run of 0175e34 below did.

The release run
---------------

Commit 0175e34 was cloned into an empty folder under ``/var/cache``, with
no build, and this ran there with an empty ``HOME`` and nothing else
running but a sampler of memory (below) and, for a minute, the lock
comparison on a second checkout::

  make -j2 signoff SIGNOFF_FLAGS=--release

It took 9,588 s (160 minutes), from 15:04:33 to 17:44:21 UTC on 24
December 2026, and make ended with exit 0. ``signoff/pending`` was empty.
The five verdicts, in the order printed:

::

  SIGNOFF PASS mortirolo_bpc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_compact_respin: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_respin: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_respin2: 31 passed; not applicable: lock, rebuilt, levels

The five reports say ``release: true`` and list no check as not run. The
clean checkout stood outside the folder that holds the lock, so each run
marked ``lock`` as not applicable; the lock was compared on a second
checkout (below). Excerpts of the five reports, made by
``scripts/report_excerpt.py``, are in ``runs/excerpts/release_1_4_1_base.txt``,
``release_1_4_1_respin.txt``, ``release_1_4_1_respin2.txt``,
``release_1_4_1_compact.txt`` and ``release_1_4_1_compact_respin.txt``.

The project's own checks in the same make passed. Read from the make's
output:

- floorplan check, each outline: ``check_floorplan: PASS (0 failed)``;
- clock report, each outline: ``clock_report: pass``;
- scan shift: 6 runs (each outline's base, each first respin, the second
  respin twice), each through 8 chains with 0 errors, 48 chains in all;
- four-state runs: ``FOURSTATE PASS`` on each base and on the second
  respin (6,300 samples of the change's flops, 0 unknown);
- each change's proof: ``EQUIVALENT`` for changes 1, 2 and both on each
  first respin, and for changes 1, 2, 3 and all on the second respin;
  ``XOR EMPTY`` (11 layers below Metal1, 0 differing shapes) and ``LEF
  EQUAL`` for every respin;
- the second respin's bench: the twelve cases, each ``BENCH PASS``, with a
  two-lane rate ratio of 1.4971. Its bench and scan shift ran twice, in
  ``make respin2`` and again in ``make handoff``, whose rule for the
  second respin calls ``respin2``, whose bench and scan shift always run;
  the second time cost about 2 minutes and built nothing;
- the second respin's change report: ``CHANGE REPORT PASS`` at the slow
  and fast corners;
- hand-off: ``build/handoff``, ``build/handoff_respin2`` and
  ``build/compact/handoff`` were laid, each manifest naming commit
  0175e34e and ``tree clean``.

Nothing built changed
---------------------

The run's final DEFs of all five levels are the same files as release
1.4's, and every figure of the five reports equals release 1.4's but the
simulator's run time (``rtl_simulation_s``, 16.4 to 30.5 s in release
1.4, 15.5 to 33.7 s here; the second respin's 31.8 s against 27.8 s).
Two other lines of the reports differ and build nothing: the order in
which the faults check lists its fault entries on each base, and the
number of built files of over 1 MB that its copies leave out.

.. list-table::
   :header-rows: 1

   * - Level
     - final DEF, sha256 begins
     - release 1.4
   * - ``mortirolo_bpc``
     - ``56a7202f``
     - ``56a7202f``
   * - ``mortirolo_bpc_respin``
     - ``bfc2c205``
     - ``bfc2c205``
   * - ``mortirolo_bpc_respin2``
     - ``f1719847``
     - ``f1719847``
   * - ``mortirolo_bpc_compact``
     - ``ea703ed3``
     - ``ea703ed3``
   * - ``mortirolo_bpc_compact_respin``
     - ``c4aa8993``
     - ``c4aa8993``

The five GDS files have the same size as release 1.4's, and differ from
them in 532 records each, all dates: the library's and those of its 531
structures, which the GDS writer sets to the time of the run. This was
compared once, record by record, with a short Python reader outside the
repository. The extra DRC rules below ran on this run's GDS of the second
respin.

Memory
------

``scripts/memory_peaks.py`` sampled the run every 2 s from the process
that started the make: the resident size of every run's process tree (a
run is the topmost process under the make that is not make, a shell or a
launcher, so a sign-off run counts with every check that it starts; pages
shared between processes count in each, so these figures err high), and
the machine's used memory (total less available). The bound is the
Makefile's: one whole sign-off run at a time (``flock`` on
``build/.signoff_slot``), each with 12 jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - time (UTC)
     - peak of its tree
   * - sign-off, ``mortirolo_bpc_compact``
     - 15:07:36 to 15:28:10
     - 23,255 MB
   * - sign-off, ``mortirolo_bpc``
     - 15:28:12 to 15:50:13
     - 18,698 MB
   * - sign-off, ``mortirolo_bpc_compact_respin``
     - 15:50:15 to 16:22:13
     - 24,817 MB
   * - sign-off, ``mortirolo_bpc_respin``
     - 16:22:17 to 16:53:17
     - 29,415 MB
   * - sign-off, ``mortirolo_bpc_respin2``
     - 16:56:53 to 17:36:29
     - 28,788 MB
   * - layout stages: routing, clock tree, routed ECO
     - 15:05 to 15:07
     - 3,622, 3,087 and 2,440 MB at most
   * - layout stages: respin ECOs, finish, views, placement, hand-off
     -
     - 1,302 MB at most
   * - every other step (synthesis, scan shift, proofs, benches, reports)
     -
     - 2,241 MB at most (the scan shift)
   * - the machine
     - peak at 16:32:09
     - 29,889 MB of 48,327 MB

No two sign-off runs overlapped: each waited for the slot and started
within 4 s of the one before it ending, but for the second respin's,
which started 3 minutes 36 s after the first respin's ended, once the
second respin had been built. The machine never went above 29.9 GB, against
48.0 GB in release 1.4 and 26.9 GB in the first release run of aceb157
(which did not reach the second respin). The second respin's run, under
the slot for the first time, held 28.8 GB. The sign-off runs take longer
one after the other (160 minutes for five levels, against 168 minutes
with two or three side by side in release 1.4, where one was killed).

The lock
--------

The lock was compared on a second clean checkout of 0175e34, beside the
lock, once the release run had started: ``signoff lock`` printed LOCK PASS
(0 of 59 locked files missing or changed, 0 pending rows off the locked
list), and ``signoff run signoff/LEVEL.toml --only lock`` passed for all
five levels (3, 2, 2, 3 and 2 items).

Extra DRC rules on the second respin
------------------------------------

The kit's extra rules ran on this run's GDS of the second respin from
17:48 to 20:39 UTC, after the release run had ended, on one core, with CI
(until 18:04) and the stricter antenna deck (until 18:12) beside them::

  taskset -c 14 signoff run signoff/mortirolo_bpc_drc_extra.toml -D db=build/respin2/respin --only drc --out build/signoff/drc_extra_respin2
  taskset -c 13 sh scripts/antenna_strict.sh build/respin2/respin/mortirolo_bpc.gds mortirolo_bpc build/antenna_strict_respin2

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Markers
     - Time
   * - extra rules, ``signoff run ... --only drc``
     - 862
     - 0
     - 10,270 s (the extra rule set alone 8,476 s)
   * - stricter antenna deck
     - the kit's antenna rules
     - 0
     - 24 minutes

The sign-off command printed ``PASS drc 3 of 3 items passed`` (0 shapes
of the database missing from the GDS, 0 cells differing, ran 862 KLayout
rules) and SIGNOFF PARTIAL, since only ``drc`` ran; the deck's own log
reads "Number of DRC errors for maximum rule set: 0". The SRAMs are black
boxes to it and density was not checked, as in every earlier run. The
antenna run printed ``antenna_strict: 0 markers in all``. This closes the
item that release 1.4 left open: the extra rules had stopped unfinished
on its release build's GDS of the second respin (``runs/drc_extra.rst``).

CI
--

``.ci/run`` on a clean clone of commit 0175e34, with an empty ``HOME`` and
cores 0 to 6 (``CPUS=0-6 THREADS=7``), passed in 928 s (15 minutes 28 s),
from 17:48 to 18:04 UTC, after the release run and beside the extra DRC
rules and the stricter antenna deck (one core each): the model check, the
bench, coverage and mutants through the sign-off command, the unit
benches, and for each outline the flow through placement with the
floorplan check, the equivalence of the placed netlist and the early
sign-off of every level. The same command on a clean clone of commit
5720056 had passed in 865 s with nothing beside it.

The first release run, of commit aceb157
----------------------------------------

Commit aceb157 was cloned into an empty folder under ``/var/cache``, with no
build, and this ran there with an empty ``HOME`` and nothing else running
but a sampler of memory (below)::

  make -j2 signoff SIGNOFF_FLAGS=--release

It took 7,481 s (125 minutes), from 09:45 to 11:50 UTC on the same day,
and make ended with
exit 2. ``signoff/pending`` was empty. The four levels that it reached
passed; the second respin was never built. Its verdicts and the make's
failed steps::

  SIGNOFF PASS mortirolo_bpc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_compact_respin: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_respin: 31 passed; not applicable: lock, rebuilt, levels
  make signoff, mortirolo_bpc: make respin2 respin2-fourstate respin2-signoff ended with exit 2
  make signoff, mortirolo_bpc: make respin2-change-report ended with exit 2
  make signoff, mortirolo_bpc: make handoff ended with exit 2

The derivative had finished its two runs and its hand-off when the flight
part reached its second respin, so the make that got ``respin2
respin2-fourstate respin2-signoff`` had a free job slot and started all
three at once. Each of them is a make of its own on the second respin's
files, and the first two patched the same RTL copy together::

  rm -rf build/respin2/rtl && mkdir -p build/respin2/rtl
  rm -rf build/respin2/rtl && mkdir -p build/respin2/rtl
  cp: target 'build/respin2/rtl/': No such file or directory
  mv: cannot stat 'build/respin2/plan.txt.new': No such file or directory

In the release 1.4 run the same line had no free slot, because the two
outlines' sign-off runs overlapped until the end, so the three ran one
after the other. The sign-off slot of aceb157 let the derivative finish
earlier and exposed the race. The hand-off of the second respin then found
no database. Commit 5720056 calls the second respin's targets one at a
time, and the wrapper rule says why. The make named each failed step with
its exit code, as the commit meant it to.

The four reports say ``release: true`` and list no check as not run. The
clean checkout stood outside the folder that holds the lock, so each run
marked ``lock`` as not applicable. The lock was compared on a second clean
checkout of aceb157 beside the lock, before the release run (commit
5720056 changes no locked file): ``signoff
lock`` printed LOCK PASS (0 of 59 locked files missing or changed, 0
pending rows off the locked list), and ``signoff run signoff/LEVEL.toml
--only lock`` passed for all five levels (3, 2, 2, 3 and 2 items).

Excerpts of the four reports, made by ``scripts/report_excerpt.py``, are in
``runs/excerpts/release_1_4_1_aceb157_base.txt``,
``release_1_4_1_aceb157_respin.txt``, ``release_1_4_1_aceb157_compact.txt``
and ``release_1_4_1_aceb157_compact_respin.txt``.

The run's final DEFs of the four levels that it built are the same files
as release 1.4's, and every figure of their reports equals release 1.4's
but the simulator's run time (``rtl_simulation_s``, 16.4 to 30.5 s in
release 1.4, 22.4 to 29.8 s here):

.. list-table::
   :header-rows: 1

   * - Level
     - final DEF, sha256 begins
     - release 1.4
   * - ``mortirolo_bpc``
     - ``56a7202f``
     - ``56a7202f``
   * - ``mortirolo_bpc_respin``
     - ``bfc2c205``
     - ``bfc2c205``
   * - ``mortirolo_bpc_compact``
     - ``ea703ed3``
     - ``ea703ed3``
   * - ``mortirolo_bpc_compact_respin``
     - ``c4aa8993``
     - ``c4aa8993``
   * - ``mortirolo_bpc_respin2``
     - not built
     - ``f1719847``

The project's own checks that ran passed: on each outline the floorplan
check (``check_floorplan: PASS (0 failed)``), the clock report
(``clock_report: pass``), the scan shift through all 8 chains and the
four-state run (``FOURSTATE PASS``), and for each first respin
``EQUIVALENT`` for changes 1, 2 and both, ``XOR EMPTY`` on 11 layers and
``LEF EQUAL``. ``build/handoff`` and ``build/compact/handoff`` were laid;
``build/handoff_respin2`` was not.

``scripts/memory_peaks.py`` sampled the run every 2 s from the process
that started the make: the resident size of every run's process tree (a
run is the topmost process under the make that is not make, a shell or a
launcher, so a sign-off run counts with every check that it starts; pages
shared between processes count in each, so these figures err high), and
the machine's used memory (total less available).

.. list-table::
   :header-rows: 1

   * - Run
     - time (UTC)
     - peak of its tree
   * - sign-off, ``mortirolo_bpc_compact``
     - 09:48 to 10:12
     - 19,078 MB
   * - sign-off, ``mortirolo_bpc``
     - 10:12 to 10:33
     - 23,863 MB
   * - sign-off, ``mortirolo_bpc_compact_respin``
     - 10:33 to 11:05
     - 25,260 MB
   * - sign-off, ``mortirolo_bpc_respin``
     - 11:05 to 11:38
     - 25,492 MB
   * - layout stages: routing, clock tree, routed ECO
     - 09:46 to 09:48
     - 3,606, 3,102 and 2,477 MB at most
   * - layout stages: finish, views, placement, hand-off, respin ECO
     - 
     - 1,323 MB at most
   * - every other step (synthesis, scan shift, proofs, reports)
     - 
     - 2,248 MB at most (the scan shift)
   * - the machine
     - peak at 11:14
     - 26,882 MB of 48,327 MB

The sign-off slot held: no two sign-off runs overlapped, each run started
within 4 s of the one before it ending, and the machine never went above
26.9 GB, against 48.0 GB in release 1.4. The five runs then take about as
long as with two side by side (125 minutes for four runs and both
outlines' layouts here, 168 minutes for five in release 1.4). The second
respin's sign-off run did not run here, so its peak under the slot was
not measured.

Not run
-------

- The GDS files of this run's other four levels were not given the extra
  DRC rules or the stricter antenna deck; both had found 0 markers on the
  GDS of the same final DEFs, written from the builds of releases 1.2
  and 1.3 (``runs/drc_extra.rst``).
- No chip-level run has read the hand-off views of any level.

Seen in this run and left as it is: ``make handoff`` runs the second
respin's bench and scan shift again (above), because its rule calls the
``respin2`` target; changing it would change the Makefile after the
release run.
