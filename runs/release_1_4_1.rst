Release 1.4.1
=============

Release 1.4.1 is not yet made. Its first release run, of commit aceb157,
ended with exit 2, and the commit that fixes its cause (5720056) has had
no release run yet. Release 1.4.1 changes nothing that is built: RTL,
constraints, settings, patches, change files, the testbench and its cases
are those of release 1.4 (commit b7f37e8). The commit bounds what ``make
signoff`` runs side by side, and names each failed step of the make with
its exit code. The release 1.4 run had ended with exit 2, because the
kernel killed the flight base's sign-off run for want of memory, so no
single run had yet given SIGNOFF PASS at every level with exit 0.

The first release run
---------------------

Commit aceb157 was cloned into an empty folder under ``/var/cache``, with no
build, and this ran there with an empty ``HOME`` and nothing else running
but a sampler of memory (below)::

  make -j2 signoff SIGNOFF_FLAGS=--release

It took 7,481 s (125 minutes), from 09:45 to 11:50 UTC, and make ended with
exit 2. ``signoff/pending`` was empty. The four levels that it reached
passed; the second respin was never built:

Verdicts
--------

::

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
``runs/excerpts/release_1_4_1_base.txt``, ``release_1_4_1_respin.txt``,
``release_1_4_1_compact.txt`` and ``release_1_4_1_compact_respin.txt``.

Nothing built changed
---------------------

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

Memory
------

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

Extra DRC rules on the second respin
------------------------------------

Not run. The extra rules on the second respin's GDS of the release build
must follow a release run that built it, and none has yet.

CI
--

``.ci/run`` on a clean clone of commit 5720056, with an empty ``HOME`` and
cores 8 to 14 (``CPUS=8-14 THREADS=7``), passed in 865 s (14 minutes
25 s), after the release run and with nothing beside it: the model check,
the bench, coverage and mutants through the sign-off command, the unit
benches, and for each outline the flow through placement with the
floorplan check, the equivalence of the placed netlist and the early
sign-off of every level.

Not run
-------

- The release run of commit 5720056, which release 1.4.1 still owes: one
  ``make -j2 signoff SIGNOFF_FLAGS=--release`` with exit 0 and SIGNOFF
  PASS for all five levels.
- The extra DRC rules on that run's GDS of the second respin.
- The second respin's memory in a run with the sign-off slot.
