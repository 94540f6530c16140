# Mortirolo-BPC

Mortirolo-BPC is the max-shift ROI scaler and JPEG 2000 bit-plane coder of
an Earth-observation image compressor. It takes the wavelet coefficients and
the pixel ROI mask of one 128 x 128 tile at a time, raises the ROI
coefficients above the background by the max-shift method, codes every
code-block with the JPEG 2000 block coder (context formation and MQ coder)
in three coding lanes, and sends code bytes and pass lengths to the
packetizer on one 32-bit link. It is closed flat as the level
`mortirolo_bpc` in IHP SG13G2 at 150 MHz, with 8 SRAMs, in two revisions:
the base for the first flight lot and a metal-only respin for later lots.
Release 1.3 adds a derivative in a smaller outline, `mortirolo_bpc_compact`
with its respin `mortirolo_bpc_compact_respin`: the same RTL, function and
targets in a 3:1 die of 3.58 mm2, built beside the released levels, which
stay as built. Release 1.4 adds a second metal-only respin of the flight
part, `mortirolo_bpc_respin2`, which keeps both changes of the first and
adds lane isolation (`CTRL.LANE_OFF`), so that a lane whose SRAM fails in
orbit gets no more blocks.

![Units of the final layout](doc/images/units.png)

*The final database of release 1.2 by unit, drawn by `make unit-picture`
(`scripts/unit_picture.py`). Coefficients and mask enter at the south, code
words leave at the north, and the APB, clocks, resets and scan pins are on
the west edge, every pin where releases 1.0 and 1.1 had it. Lane 0 lies
under its SRAMs. Lane 1 spreads east of its state SRAM and lane 2 wraps
over lane 1's state SRAM, as in the earlier releases. The single-port
SRAMs are clocked about 1.2 to 1.8 ns ahead of the registers that capture
their reads, from the upper clock trunk (run record "Macro clock skew at
150 MHz").*

## Targets and results

Release 1.2 is commit a59a1b3, the 150 MHz speed grade. Its figures
come from the release run (run record "Release 1.2"): `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit, which rebuilt
both databases and ran the sign-off command on each. "Base" and "respin"
name its two whole runs, each ended by SIGNOFF PASS. The last column gives
release 1.1's base at 120 MHz from its own release run (commit d4bbcd1).

| Target | Specification | Base | Respin | Release 1.1 base | Run |
|---|---|---|---|---|---|
| Core clock, setup | 6.667 ns (150 MHz) at slow, 1.08 V, 125 C, 5% OCV | +0.274 ns (typ +1.746, fast +2.467) | +0.272 ns | +1.050 ns at 8.333 ns | `slack` |
| Scan modes, setup | 40 ns | +5.314 ns | +4.108 ns | +6.645 ns | `slack` |
| Hold, every mode and corner | no negative slack | +0.077 ns (fast) | +0.077 ns (fast) | +0.087 ns | `slack` |
| Port budgets | coefficient and mask 2.64 ns, code stream 3.0 ns, APB 12 ns, crossings 6.667 ns | met (port registers within 68 ps of the mean clock arrival) | met | 3.3, 3.75, 12, 8.333 ns, met | `slack`, `clocks`, `sdc` |
| Workload power, typical corner, at the signed-off period | at most 85 mW | 74.6 mW at 150 MHz | 74.5 mW | 60.4 mW at 120 MHz | `power`, `goals` |
| Throughput | at most 5 cycles a coefficient | 4.916 | 4.916 | 4.916 | `bench`, run `workload` |
| Coded planes, MQ decisions a coefficient | at least 20, at least 14 | 21.78, 14.30 | 21.78, 14.30 | 21.78, 14.30 | `bench` |
| Cells | about 80,000 (the plan's corrected size); sign-off: at most 96,000 cells, buffers and ties aside | 75,395 cells, buffers and ties aside; 80,042 at synthesis, 99,584 placed | 75,651 (patched RTL), same placement | 74,477; 79,674 at synthesis, 97,934 placed | `size` |
| SRAMs | 8 | 8 | 8 | 8 | `macros` |
| Outline, pins, macros | frozen at RTL freeze | 3,617.28 x 1,205.82 um; pins, macros and keep-outs as in release 1.1, abstract equal but for antenna data | frozen | same | `goals`, `frozen`, `make check-floorplan` |
| Clock gates | idle lanes gated | 4 unit gates, 3 lane SRAM gates and 102 bank gates | frozen tree | 4 unit and 102 bank gates | `make clock-report` |
| Clock tree | fanout 8, clock slew 150 ps | latency 2.542 ns, skew 233 ps, port skew 116 ps, slew 56 ps | same | 2.380 ns, 223 ps, 118 ps, 56 ps | `clocks` |
| SRAM clock lead | 1.25 ns derived (the specification's Macro clock skew) | single-port SRAMs 1.23 to 1.82 ns ahead of their capture registers, hold at both ends at least +0.23 ns (fast) | same | none | `make clock-report` |
| Utilization | 52% at floorplan | 51.9% at floorplan, 56.9% final | same | 51.9%, 56.6% | `make check-floorplan`, `placement` |
| Spare cells | 3%, every cell within 60 um | 2,871 of 92,643 cells (3.10%), 53.3 um | 39 used | 3.08%, 53.1 um | `make check-floorplan`, `eco/README.rst` |
| IR drop | 3% per rail | VDD 0.099% (1.18 mV), VSS 0.087% (1.05 mV) | same | 0.65 mV, 0.87 mV | `ir` |
| Routing, DRC, LVS | 0 violations | 0, 0, clean | 0, 0, clean | 0, 0, clean | `routing`, `drc`, `lvs` |
| Base layers of the respin | identical to the base | | XOR empty on 11 layers | | `frozen`, `make respin-xor` |
| Each respin change | at most 30 gates, spares only | | 12 and 27 cells, all spares | 9 and 27 | `eco/README.rst` |
| Coverage | 90% of lines and branches | 99.0%, 96.6% | 99.0%, 96.6% | 99.0%, 96.6% | `coverage` |
| Mutants | 85% all, 70% control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | `mutants` |

The project's own checks ran in the same `make signoff`: the clock report
with its gate table, gate-enable paths and the SRAM clock and hold table
at every corner, the scan shift through all 8 chains of each revision, the
four-state run after reset with every clock gate enable, the floorplan,
pin and spare check, and the hand-off with each change's equivalence proof
and the XOR.

The release 1.3 run (commit fb53eca) rebuilt `mortirolo_bpc` and its
respin to the same final DEFs as release 1.2 (checksums 56a7202f and
bfc2c205) and printed SIGNOFF PASS for both with the figures above.

### Compact derivative (release 1.3)

![Units of the derivative's final layout](doc/images/units_compact.png)

*The derivative's final database by unit (`make LEVEL=mortirolo_bpc_compact
unit-picture`). The pins keep their edges and their order along each edge,
the macros follow the same placement rules in the smaller core.*

Release 1.3 is commit fb53eca. The derivative's figures come from the
release run (run record "Release 1.3: compact derivative"): `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit printed
SIGNOFF PASS for all four levels in 131 minutes, and its reports equal the
`--record` runs that wrote `runs/signoff.csv`. The last column is
`mortirolo_bpc` from the same release run, whose final DEFs are release
1.2's.

| Target | Specification | Derivative base | Derivative respin | `mortirolo_bpc` base | Run |
|---|---|---|---|---|---|
| Outline | 3:1 die (2.97 to 3.03), at most 3,600,000 um2 | 3,277.44 x 1,092.42 um, 3,580,341 um2, 3.0002 | frozen | 3,617.28 x 1,205.82 um | `goals`, `make check-floorplan` |
| Core clock, setup | 6.667 ns at slow, 1.08 V, 125 C, 5% OCV | +0.320 ns (typ +1.933, fast +2.480) | +0.320 ns | +0.274 ns | `slack` |
| Scan modes, setup | 40 ns | +5.031 ns | +4.471 ns | +5.314 ns | `slack` |
| Hold, every mode and corner | no negative slack | +0.087 ns (fast) | +0.087 ns (fast) | +0.077 ns | `slack` |
| Port budgets and port skew | as `mortirolo_bpc` | met, port skew 93 ps | met | met, 116 ps | `slack`, `clocks`, `sdc` |
| Workload power, typical corner | at most 85 mW | 76.4 mW | 76.4 mW | 74.6 mW | `power`, `goals` |
| Throughput, coded planes, MQ decisions | 5, 20, 14 | 4.916, 21.78, 14.30 | same | same | `bench` |
| Cells | at most 96,000, buffers and ties aside | 75,395; 80,042 at synthesis, 97,832 placed | 75,651 (patched RTL) | 75,395; 99,584 placed | `size` |
| Utilization | 63.5% at floorplan (the specification's Compact derivative) | 63.5% at floorplan, 69.6% final | same | 51.9%, 56.9% | `make check-floorplan`, `placement` |
| Global route | no overflow before detailed routing | 0 edges over capacity | | 0 | run record "Compact derivative, first run" |
| Clock tree | fanout 8, clock slew 150 ps | latency 2.530 ns, skew 185 ps, slew 57 ps | same tree | 2.542 ns, 233 ps, 56 ps | `clocks` |
| SRAM clock lead and early branches | 1.10 to 1.75 ns; no branch net over 400 um | 1.24 to 1.54 ns (slow), hold at both ends at least +0.098 ns (fast); longest branch net 357.3 um | same | 1.23 to 1.82 ns, unbounded | `make clock-report` |
| Spare cells | 3%, every cell within 60 um | 2,871 of 92,241 cells (3.11%), 53.7 um | 39 used | 3.10%, 53.3 um | `make check-floorplan` |
| IR drop | block share 0.25% of 3% per rail, from the assumed chip grid's feed points | VDD 0.100% (1.20 mV), VSS 0.126% (1.52 mV), 215 points a net | same | 0.099%, 0.087% | `ir`, `goals` |
| Routing, antennas, DRC, LVS | 0 violations | 0, 0, 0, clean | 0, 0, 0, clean | 0, 0, 0, clean | `routing`, `antenna`, `drc`, `lvs` |
| Respin | at most 30 gates a change, spares only, base layers equal | | 12 and 27 cells, XOR empty on 11 layers, equivalent | 12 and 27 | `frozen`, `make respin` |
| Respin trial | +0.2 ns by sign-off's extraction before freezing | | +0.320 ns | +0.272 ns (release 1.2) | run record "Respin trial of the compact derivative" |
| Coverage, mutants | 90%; 85% and 70% | 99.0%, 96.6%; 26 of 30, 18 of 20 | same | same | `coverage`, `mutants` |

The derivative's own checks (clock report, scan shift through all 8
chains, the four-state run, the floorplan check) passed on its final
database (`make LEVEL=mortirolo_bpc_compact backend-checks`) and in the
release run. The kit's extra DRC rules and the stricter antenna deck found
0 markers on both GDS files of the derivative (run record "Extra DRC rules
and the stricter antenna deck").

### Second respin (release 1.4)

`mortirolo_bpc_respin2` is made on the first respin's routed database with
29 spare cells and metal alone (`eco/README.rst`, section Second respin).
Its figures come from the release run of commit b7f37e8 (run record
"Release 1.4: second respin"), whose final DEF of the second respin is the
same file as that of the `--record` run that wrote its rows of
`runs/signoff.csv`. The first respin's column is the same release run, whose
DEF is release 1.2's and 1.3's.

![Change 3 on the second respin](doc/images/respin2_change.png)

*Change 3 on the second respin's routed database, drawn by `make
respin2-change-picture` (`scripts/change_picture.py`) from the final DEF of
the release 1.4 run (sha256 begins f1719847). The four `pclk` flops (red)
sit beside the register file at the west edge. Three NAND2 repeaters carry
`cfg_data` bits 13:12 and `cfg_take` about 1 mm east, to the decode, the
copy's load multiplexers and the three `clk` copy flops (green) beside the
scaler's free flags, west of lane 1's state SRAM, where the six gating
multiplexers act on `half_free_seen`. Blue: the 29 nets that the change
drives; orange: the 37 existing nets that it taps or loads.*

| Target | Specification | Second respin | First respin | Run |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 31 checks | PASS, 31 checks | `signoff run` |
| Core clock, setup | 6.667 ns at slow, 1.08 V, 125 C, 5% OCV | +0.272 ns (typ +1.746, fast +2.467) | +0.272 ns | `slack` |
| Paths through change 3 | setup and hold met | +0.608 ns setup, +0.193 ns hold (fast); crossing `cfg_data` to the core copy +2.535 ns against 6.667 ns | | `make respin2-change-report` |
| Scan modes, setup | 40 ns, crossings 6.667 ns | +2.535 ns (the `cfg_data[13]` crossing) | +4.108 ns | `slack` |
| Hold, every mode and corner | no negative slack | +0.077 ns (fast) | +0.077 ns | `slack` |
| Port budgets and port skew | as the base | met, 116 ps | met, 116 ps | `slack`, `clocks` |
| Slew, capacitance, fanout | Liberty and SDC limits, fanout 8 | met; new nets up to 1,140 um, slew at most 1.36 ns (limit 2.51) | met | `electrical`, change report |
| Workload power, typical corner | at most 85 mW | 74.6 mW | 74.5 mW | `power` |
| Throughput with `LANE_OFF` 0 | 5, 20, 14 | 4.916, 21.78, 14.30 | same | `bench` |
| Two-lane rate | 1.5 times the three-lane rate | 7.670 against 5.123 cycles a coefficient over the same three tiles (1.497) | | `bench`, run `dwt_order` |
| Change 3 | at most 30 cells, spares only | 29 cells (16 MUX2, 2 A21O, 3 NAND2, 1 NOR2, 7 flops) | 12 and 27 | `eco/README.rst` |
| Equivalence | each change and all together | EQUIVALENT: change 3 alone on the base, all three on the first respin | each, both | `make respin2-each`, `respin2-equiv` |
| Base layers | identical to the base | XOR empty on 11 layers | same | `frozen`, `make respin2-xor` |
| Frozen base | placement, base layers, clock tree, pins, outline | 0 cells added, moved or resized | same | `frozen` |
| Abstract | equal to the base's but for antenna data | LEF EQUAL | LEF EQUAL | `make handoff` (`handoff-respin2`) |
| Scan chains | every new flop in a chain | chain 7 from 75 to 79 flops, chains 2 and 3 to 1,839; shift passes on 8 chains | chain 7 75, chain 0 1,840 | `make respin2-scan-shift` |
| Four-state after each reset | change's flops known | 6,300 samples of 7 flops, 0 unknown | | `make respin2-fourstate` |
| IR drop | block share 0.25% | 0.099% (1.19 mV) | same | `ir` |
| Routing, antennas, DRC, LVS | 0 violations | 0, 0, 0, clean; extra rules and stricter antenna deck 0 markers | same | `routing`, `antenna`, `drc`, `lvs` |
| Coverage, mutants | 90%; 85% and 70% | met; 26 of 30, 18 of 20 | same | `coverage`, `mutants` |

## Releases

Releases are named by their commit. The repository carries no tags.

Release 1.4 is commit b7f37e8. It adds `mortirolo_bpc_respin2` beside the
four released levels, whose RTL, constraints, settings, pin tables, patches
and layouts stay as in release 1.3: the release run's final DEFs of the four
equal release 1.3's (run record "Release 1.4: second respin"). `make -j2
signoff` builds the two outlines side by side, and `make handoff` delivers
the second respin beside the base and the first respin. Two earlier release
runs (commits 8aece07 and 8c35a3f) failed the second respin's `faults`
alone: the sign-off command's faults ran inside a make whose command-line
variables pointed them at the wrong files, which commit b7f37e8 clears. In
the release run of b7f37e8 the flight base's sign-off was killed for want
of memory and ran again, with the same command on the same build, to
SIGNOFF PASS (run record). Later commits add the change picture's script and
change documents and run records only.

Release 1.3 is commit fb53eca. It adds the compact derivative beside the
released levels, whose RTL, constraints, settings, pin table and layout
stay as in release 1.2: every setting of the derivative is selected by its
level in `flow/settings.tcl`, and the released final DEFs of the release
run equal release 1.2's (run record "Release 1.3: compact derivative").
The derivative is a separate abstract with pins at new positions, so a
chip must place it anew (integration notes, section Compact derivative).

Release 1.2 is commit a59a1b3. It closes the same design at 150 MHz,
with the same function, testbench and cases, cycle counts, outline and
pins as release 1.1, so the chip changes only its clock. The port budgets
keep their share of the period (2.64 ns for the coefficient and mask
ports, 3.0 ns for the code stream). The five single-port SRAMs, whose
reads take up to 6.73 ns at the slow corner, are clocked ahead of their
capture registers, each lane SRAM through a clock gate of its own on the
clock trunk. The layout stages keep 1.0 ns in hand on the paths that
respin change 1 lengthens, and spare multiplexers wait beside them. The
abstract equals release 1.1's but for its antenna data. Later commits
change only documents and run records.

Release 1.1 is commit d4bbcd1 (120 MHz, 60.4 mW), and release 1.0 is
commit 66072b7 (120 MHz, 113.3 mW). Each was built and signed off by
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of its own
commit (run records "Release 1.1" and "Release 1.0"), and release 1.2
changes neither commit. A part signed off at 150 MHz also meets the 120 MHz grade,
because every 150 MHz budget is at most its 120 MHz one.

Closed in release 1.2: the lock at 150 MHz and the constraints of every
mode; the first run's path classes; the SRAM clock lead derived from the
kit's Liberty and built into the clock tree, with the clock report's SRAM
table at every corner; the respin reserve, its spares and the trial of
both changes on the base that was then frozen (+0.272 ns by sign-off's
extraction); the formal proofs of mutants 4, 30 and 92 on the release 1.2
RTL; extra-rules DRC on both release 1.2 GDS files; the review findings F1
to F5 of release 1.2 (`doc/design_review.rst`). `signoff/pending` is
empty.

Closed in release 1.3: the lock of the derivative's limits; its outline,
pins, macro placement, density, grid and feed points, and the block's IR
share of 0.25% on every level; global route without overflow after the
scan units' cones were padded; early SRAM branches buffered to at most
400 um along paths outside the macros; the respin reserve of 1.25 ns and
the trial on the frozen base (+0.320 ns); SIGNOFF PASS of both derivative
levels; the review findings A1 to A5 (design review, section Release 1.3
review). `signoff/pending` is empty.

Closed in release 1.4: `CTRL.LANE_OFF` in the specification and the
interface, change 3 in 29 spare cells on the first respin, the trial that
moved the core copy beside the scaler (run record "Trial of change 3 on the
first respin"), the second respin's bench cases and the faults that they
catch, assertions on every admission and on the core copy, the four-state
run after each reset alone, SIGNOFF PASS of all five levels in the release
run of commit b7f37e8, the second respin's hand-off by `make handoff` with
the proofs of all three changes, the review findings B1 to B3, and the
congestion maps of the derivative named by their runs. `signoff/pending` is
empty.

Open or not run:

- The two-lane rate is 1.497 times the three-lane rate over the bench's
  three tiles, close under the 1.5 that the bench holds it to; a single
  tile's interval ranges from 1.41 to 1.58 times (`tb/README.rst`).
- Which lane is out can't be seen at the ports. The assertions in the
  patched RTL see it, and sign-off's gate-level runs do not check
  assertions.
- The bench's twelve runs of the second respin took 27.8 s of RTL
  simulation in the release run, under the 40 s that the sign-off command
  advises, but 43 s in the `--record` run on a loaded machine.
- The extra DRC rules ran to the end (0 markers) on the second respin's
  GDS from the build of the `--record` run, whose final DEF is the release
  run's; their run on the release build's GDS was stopped unfinished, to
  give its memory back to the release run. The stricter antenna deck found
  0 markers on both.

- The derivative's global route ended with 0 edges over capacity in the
  kept run, but the last edges of earlier runs (at a mask SRAM corner and
  west of lane 0's block SRAM) were not fixed at a cause; another placement
  may bring them back (run record "Compact derivative, first run").
- The derivative's SRAM clock search depends on the tree: with a density
  target of 0.62, lane 2's SRAM found no trunk net for a lead of 1.10 ns
  and the clock tree stage stopped.
- The derivative's respin reserve (1.25 ns) was not lowered to what its
  base's multiplexers needed (within 9.5 um, the gated copies 31.1 um).

- The clock tree was not shortened. Its latency grew from 2.380 to
  2.542 ns with the lane SRAM gates and the macros hung on the trunk, and
  timing closed without a shorter tree, so its cost in OCV was not
  measured.
- The SRAMs' early branches are long: 468 to 1,476 um of clock wire from an
  upper trunk net to a macro or its gate, and lane 1's gate hangs on the
  root buffer's own net. Sign-off's slew, capacitance and clock checks pass
  on them. A dedicated early trunk with buffers at the macros was not tried
  (`runs/macro_skew_1_2.rst`).
- The MQ coder's successor rows were not looked up ahead, because its loop
  kept +0.32 ns at 150 MHz without it (`runs/first_run_1_2.rst`).
- DRC with the kit's extra rules runs for about an hour, so the whole runs
  leave it out. It ran on both release 1.2 GDS files, copied out of the
  build whose DEF equals the release run's, and found 0 markers; the
  stricter antenna deck too (`runs/drc_extra.rst`). Density was not
  checked, because the block has no metal fill and the chip adds it
  (`doc/integration.rst`).
- The design is flat, so sign-off's `levels` check does not apply.
- Six mutants survive sign-off's bench in each revision (the bars are
  met). Mutants 2 and 25 only add column fetches, and mutant 103 adds a
  cycle after a quiet column. The lane fetch check and the lane cycle check
  catch these three, but sign-off's bench may not reach inside the design,
  so both checks run in CI (`make units`). Mutants 4, 30 and 92 were proven
  equivalent again on the release 1.2 RTL by the project's own proofs
  (`tb/formal/prove_mutants.sh`, `runs/formal_mutants_1_2.rst`), which run
  by hand and not in CI.
- The lane cycle check compares lane cycles with figures recorded from the
  RTL, because the model counts no cycles.
- The clock report and the SRAM report were seen to fail on a damaged copy
  once, by hand; sign-off's fault entries do not repeat that.
- No chip-level run has read the hand-off views.

The run records in `runs/` give the paths, figures and fixes of every run
that decided something, and `runs/runs.csv` is the table of runs.

## Using the repository

The test command, which CI runs on every landing, is

    make ci

It checks the reference model against the committed bench cases and runs
its decoder self-test, runs the bench, coverage and mutants through the
sign-off command, runs the unit benches, takes the design through synthesis
and global placement with the floorplan check, proves the placed netlist
equal to the RTL, and runs the early sign-off on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `spares`, `place` | the flow through global placement, each stage redone when its inputs' content changes |
| `make cts`, `route`, `eco`, `final`, `gds` | clock tree, routing, hold repair on the routed database, final database and GDS |
| `make views` | hand-off views of the base: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make respin` | the metal-only respin on the routed base: patched RTL, spare cells wired in metal, equivalence, XOR, testbench and scan shift (`eco/README.rst`) |
| `make respin2`, `respin2-signoff`, `handoff-respin2` | the second respin of the flight part on the first respin's routed database, its sign-off and hand-off with the proofs of all three changes (`make handoff` includes it for the flight part) |
| `make handoff` | both databases with their views, each change's proof and a manifest, in `build/handoff/` |
| `make backend-checks` | clock report, scan shift, four-state run, floorplan and spare check |
| `make signoff` | everything above from a clean checkout, and the sign-off command on all five levels (`make -j2 signoff` builds the two outlines side by side) |

Every target takes `LEVEL=mortirolo_bpc` (the default) or
`LEVEL=mortirolo_bpc_compact` for the derivative, which builds in
`build/compact/`. `make ci` runs the flow through placement, equivalence,
the floorplan check and the early sign-off for both outlines, and the
early sign-off of all five levels, each respin on its synthesized patched
RTL. The second respin exists for `mortirolo_bpc` alone.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/`. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also says which tool runs each step.
- Verilator, Yosys, OpenROAD and KLayout, and Python 3 with numpy.
- The IHP SG13G2 PDK under `$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top-level testbench (`tb/README.rst`), its checks and unit benches |
| `model/` | the Python reference model and its self-test (`doc/model.rst`) |
| `tests/cases/` | bench stimulus and expected words, generated by `model/gen_cases.py` and `model/gen_respin.py` |
| `tests/faults/` | damage of built files for sign-off's fault entries |
| `constraints/` | SDC for the modes `func`, `scan_shift` and `scan_capture` |
| `flow/` | floorplan, power grid, spares, scan, placement, clock tree, routing, ECO and hand-off stages |
| `scripts/` | the project's own checks and pictures |
| `eco/` | the metal-only respin: RTL and bench patches, change files and its stage |
| `signoff/` | sign-off configurations, shared settings, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records and report excerpts |
| `tools/` | everything that names the tools |
