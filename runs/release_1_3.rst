Release 1.3: compact derivative
===============================

Release 1.3 is commit fb53eca. It adds ``mortirolo_bpc_compact`` and its
metal-only respin ``mortirolo_bpc_compact_respin``, the same design in a
3:1 die of at most 3,600,000 um2, beside ``mortirolo_bpc`` and
``mortirolo_bpc_respin``, which stay as released in 1.2. The commit was
cloned into an empty folder, with no build, and this ran there::

  taskset -c 0-11 make signoff SIGNOFF_FLAGS=--release CPUS=0-7 THREADS=8 ECO_CPUS=8-11

For each outline in turn, that rebuilt the base from synthesis to GDS and
views, ran the sign-off command on it by the release bars, ran the
project's own checks, built the respin on the routed base, ran the
sign-off command on the respin by the release bars, and built the
hand-off. It took 7,846 s (131 minutes), from 14:41 to 16:52 UTC, and make reported no error. ``signoff/pending`` was empty.

Verdicts
--------

::

  SIGNOFF PASS mortirolo_bpc: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_respin: 31 passed; not applicable: lock, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
  SIGNOFF PASS mortirolo_bpc_compact_respin: 31 passed; not applicable: lock, rebuilt, levels

Every report says ``release: true`` and lists no check as not run. The
clean checkout stood outside the folder that holds the lock, so each run
marked ``lock`` as not applicable. The lock was compared on a second clean
checkout of fb53eca beside the lock: ``signoff run signoff/LEVEL.toml
--only lock`` passed for all four levels (3, 2, 3 and 2 items), and
``signoff lock`` printed LOCK PASS (0 of 59 locked files missing or
changed, 0 pending rows off the locked list).

Excerpts of the four reports, made by ``scripts/report_excerpt.py``, are in
``runs/excerpts/release_1_3_base.txt``, ``release_1_3_respin.txt``,
``release_1_3_compact.txt`` and ``release_1_3_compact_respin.txt``.

The released part stays as built: the release run's final DEFs of
``mortirolo_bpc`` (``56a7202f``) and of its respin (``bfc2c205``) are the
same files as release 1.2's, so its figures are release 1.2's. The
derivative's final DEFs (``ea703ed3`` and ``c4aa8993``) are the same files as those of
the ``--record`` runs on the build of commit 1969cd5 that wrote
``runs/signoff.csv``, and the figures of its two reports equal the
recorded ones.

The project's own checks in the same run, on both outlines: the clock
report, the scan shift through all 8 chains of each database, the
four-state run, the floorplan check (each outline held to its own
utilization), each change's equivalence proof, the XOR and the abstract
comparison of each respin with its base. All passed: ``clock_report:
pass`` and ``check_floorplan: PASS (0 failed)`` on each outline,
``scan_shift: pass`` on all four databases, ``FOURSTATE PASS`` on each
base, ``EQUIVALENT`` for each change and for both, ``XOR EMPTY`` on 11
layers and ``LEF EQUAL`` for each respin. Both hand-off manifests name
commit fb53eca with a clean tree.

Derivative against ``mortirolo_bpc``
------------------------------------

Sign-off figures from the release run's reports, layout figures from the
stage logs of the same builds.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``mortirolo_bpc``
     - ``mortirolo_bpc_compact``
   * - die
     - 3,617.28 x 1,205.82 um, 4,361,789 um2
     - 3,277.44 x 1,092.42 um, 3,580,341 um2 (width over height 3.0002)
   * - core
     - 3,586.56 x 1,175.58 um, 311 rows
     - 3,246.72 x 1,062.18 um, 281 rows
   * - utilization at floorplan, final
     - 51.9%, 56.9%
     - 63.5%, 69.6%
   * - fill of the free rows at global placement, after timing repair
     - 43.3%, 45.9%
     - 57.6% (with the scan cones' padding), 60.8%
   * - density target
     - 0.55
     - 0.64
   * - wire length, routed (sign-off)
     - 4,933,033 um
     - 4,702,445 um
   * - overflow at the first global route
     - 0 edges
     - 0 edges
   * - setup, slow corner with OCV (sign-off)
     - +0.274 ns
     - +0.320 ns
   * - hold, fast corner (sign-off)
     - +0.077 ns
     - +0.087 ns
   * - scan modes, setup
     - +5.314 ns
     - +5.031 ns
   * - clock latency, skew, clock slew, port skew (sign-off)
     - 2.542 ns, 233 ps, 56 ps, 116 ps
     - 2.530 ns, 185 ps, 57 ps, 93 ps
   * - clock tree (clock report)
     - 13,456 sinks, 109 gates, 2 to 13 levels
     - 13,679 sinks, 4,717 buffers, 109 gates, 6 to 14 levels
   * - OCV cost of the uncommon clock paths on the worst ``clk`` path
     - 0.054 ns (summary path of lane 0)
     - 0.035 ns (MQ coder loop of lane 2); 0.096 ns on the lane 2 SRAM
       reads
   * - single-port SRAM leads at the slow corner (clock report)
     - 1.23 to 1.82 ns
     - 1.24 to 1.54 ns
   * - single-port SRAM hold at both ends, fast corner (clock report)
     - at least +0.230 ns (the two-port state SRAMs' inputs +0.094 ns)
     - at least +0.234 ns (the two-port state SRAMs' inputs +0.098 ns)
   * - early branches
     - unbounded: trunk nets of 1,469 to 2,498 um
     - at most 400 um: longest net 357.3 um, 1 to 4 buffers a branch
   * - power at the typical corner, workload (sign-off)
     - 74.6 mW: clock 22.3, sequential 33.1, combinational 6.7, macros
       12.4; internal 57.8, switching 16.8, leakage 0.02
     - 76.4 mW: clock 22.7, sequential 34.6, combinational 6.6, macros
       12.4; internal 59.6, switching 16.7, leakage 0.02
   * - IR drop, static (sign-off), from the assumed chip grid's feed points
     - VDD 0.099% (1.18 mV), VSS 0.087% (1.05 mV); 282 and 288 points in
       six rows
     - VDD 0.100% (1.20 mV), VSS 0.126% (1.52 mV); 215 points a net in
       five rows
   * - spares: lattice pitch, share, farthest cell
     - 92 um, 3.10%, 53.3 um
     - 92 um, 3.11% (509 clusters), 53.7 um
   * - respin: cells, setup, hold
     - 12 and 27 cells, +0.272 ns, +0.077 ns
     - 12 and 27 cells, +0.320 ns, +0.087 ns (trial on the frozen base
       +0.320 ns)

Setup by path class on the final databases, from the layout's own timing
at the slow corner (``make path-classes SLACK_LIMIT=1.2``, every class
with endpoints under +1.2 ns; worst slack in ns):

.. list-table::
   :header-rows: 1

   * - Class
     - ``mortirolo_bpc``
     - ``mortirolo_bpc_compact``
   * - MQ coder loop
     - +0.361
     - +0.362
   * - lane SRAM read
     - +0.334
     - +0.354
   * - summary bits
     - +0.379
     - +0.589
   * - lane scan control
     - +0.444
     - +0.626
   * - context formation
     - +0.458
     - +0.539
   * - mask SRAM read
     - +0.477
     - +0.579
   * - MQ byte out
     - +0.487
     - +0.711
   * - lane control
     - +0.524
     - +0.725
   * - mask propagator
     - +0.550
     - +0.880
   * - decision FIFO
     - +0.644
     - +0.763
   * - state SRAM read
     - +0.816
     - +0.657
   * - merger
     - +1.096
     - +1.193
   * - scaler
     - +1.153
     - none under +1.2

The layout's timing reads the worst paths a little apart from sign-off
(+0.354 against +0.320 ns for the derivative, +0.334 against +0.274 ns for
``mortirolo_bpc``), which is why the respin trial is timed by sign-off's
extraction.

CI and the derivative's early runs
----------------------------------

``.ci/run`` on a clean clone of commit 1969cd5, with an empty ``HOME`` and
cores 8 to 14 (``CPUS=8-14 THREADS=7``), passed in 11 minutes 23 s: the
model check, the bench, coverage and mutants through the sign-off command,
the unit benches, and for each outline the flow through placement with the
floorplan check, the equivalence of the placed netlist, and the early
sign-off of the base and of the respin (``make ci``). The same ran again on
a clean clone of the release record's commit 75d4709 with the default
cores (0 to 7) and passed in 13 minutes 7 s, with exit 0.

Extra rules and the stricter antenna deck
-----------------------------------------

The kit's extra rules (862) found 0 markers on both GDS files of the
derivative, copied out of the build of commit 1969cd5, whose DEFs are the
release run's, and so did the stricter antenna deck (run record
"Extra DRC rules and the stricter antenna deck", section Release 1.3).
The released part's GDS files are release 1.2's, which had 0 markers with
both (same record, section Release 1.2).

The runs that led here
----------------------

- "Early branch lengths in the clock report": the clock report's
  early-branch table and bound, seen to fail with 9 faults on a copy of
  the release 1.2 base at 400 um.
- "Compact derivative, first run": the outline, the runs A to H and the
  kept one, the overflow's cause and the decisions on it, the early
  branches and the spares.
- "Respin trial of the compact derivative": the reserve of 1.25 ns and the
  trials, +0.320 ns on the frozen base.
- The ``--record`` runs of commit 1969cd5's build wrote the derivative's
  rows of ``runs/signoff.csv``: base SIGNOFF PASS (30 checks and record),
  respin SIGNOFF PASS (31 checks and record). A first record run of the
  respin failed because the patched bench had not been made
  (``make respin-signoff`` makes it); its partial rows were replaced by the
  second.

Not run
-------

- The derivative's respin reserve was not lowered to what its base
  needed.
- A density target below 0.64 was not routed (the clock tree stage
  stopped at 0.62).
- The last overflowing edges of runs F and H (a mask SRAM corner, west of
  lane 0's block SRAM) were not fixed at a cause; the kept run has none.
- Metal density was not checked: the block has no fill, and the chip adds
  it (integration notes).
- No chip-level run has read either hand-off, and no chip floorplan holds
  the derivative.
