# Mortirolo-BPC

Mortirolo-BPC is the max-shift ROI scaler and JPEG 2000 bit-plane coder of
an Earth-observation image compressor. It takes the wavelet coefficients
and the pixel ROI mask of one 128 x 128 tile at a time, raises the ROI
coefficients above the background, codes every code-block in three coding
lanes (context formation and MQ coder) and sends code bytes and pass
lengths to the packetizer on one 32-bit link. It is closed flat in IHP
SG13G2 at 150 MHz with 8 SRAMs, as five levels: the flight part
`mortirolo_bpc` with two metal-only respins, and a derivative in a smaller
outline with one respin.

![Units of the flight part's final layout](doc/images/units.png)

*`mortirolo_bpc` by unit (`make unit-picture`), from its final DEF of
release 1.5 (sha256 begins 586d0172). Coefficients and mask enter at the
south, code words leave at the north, and APB, clocks, resets and scan are
on the west edge.*

## Targets and results

Every figure comes from the release run of release 1.5 (run record
"Release 1.5: core reset repair"), `make -j2 signoff SIGNOFF_FLAGS=--release`
on a clean checkout of commit 6af2a59, which laid out all five levels
again and ended with exit 0 in 172 minutes. The last column names the
sign-off check or the project's script that measured each figure (the
grid row's on the same final DEFs).

| Target | Specification | `mortirolo_bpc` | `_respin` | `_respin2` | `_compact` | `_compact_respin` | Check |
|---|---|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 31 | PASS, 31 | PASS, 30 | PASS, 31 | `signoff run` |
| Core clock setup, slow, 5% OCV | 6.667 ns (150 MHz) | +0.259 ns | +0.256 ns | +0.256 ns | +0.353 ns | +0.254 ns | `slack` |
| Scan modes setup, slow | 40 ns, crossings 6.667 ns | +5.119 ns | +3.967 ns | +2.675 ns | +5.161 ns | +4.324 ns | `slack` |
| Hold, every mode and corner | no negative slack | +0.086 ns | +0.086 ns | +0.086 ns | +0.087 ns | +0.051 ns | `slack` |
| Port budgets, port skew | 2.64, 3.0, 12 ns | met, 102 ps | met, 101 ps | met, 101 ps | met, 132 ps | met, 132 ps | `slack`, `clocks` |
| Clock tree latency, skew | fanout 8, slew 150 ps | 2.436 ns, 192 ps | frozen | frozen | 2.502 ns, 272 ps | frozen | `clocks` |
| Workload power, typical | at most 85 mW | 75.1 mW | 75.1 mW | 75.1 mW | 76.2 mW | 76.2 mW | `power` |
| Throughput | at most 5 cycles a coefficient | 4.916 | 4.916 | 4.916 | 4.916 | 4.916 | `bench` |
| Coded planes, MQ decisions | at least 20, 14 | 21.78, 14.30 | same | same | same | same | `bench` |
| Two-lane rate | 1.5 times three lanes | | | 1.497 | | | `bench` |
| Logic cells | at most 96,000 | 75,508 | 75,389 | 75,039 | 75,508 | 75,389 | `size` |
| Outline | 3:1, frozen | 3,617.28 x 1,205.82 um | frozen | frozen | 3,277.44 x 1,092.42 um | frozen | `goals`, `frozen` |
| Utilization, final | 52% at floorplan (63.5% compact) | 56.8% | same | same | 69.5% | same | `placement` |
| Spare cells | 3%, within 60 um | 3.10%, 53.3 um | 43 used | 29 more | 3.11%, 53.5 um | 46 used | `make check-floorplan` |
| IR drop, worst rail | block share 0.25% of 3% | 0.087% | 0.087% | 0.087% | 0.105% | 0.105% | `ir` |
| Grid layers | Metal5 and TopMetal1 | **missed**: Metal4 straps, 7.6% of Metal4 tracks | same | same | **missed**: 7.2% | same | `scripts/metal4_share.py` |
| Routing, DRC, LVS | 0 violations | 0, 0, clean | same | same | same | same | `routing`, `drc`, `lvs` |
| Respin changes | at most 30 cells, spares only | | 15, 28 | 29 | | 18, 28 | `eco/README.rst` |
| Base layers, placement | unchanged | | XOR empty, 0 moved | XOR empty, 0 moved | | XOR empty, 0 moved | `frozen`, `make respin-xor` |
| Coverage, mutants | 90%; 85%, 70% | 99.0/96.6%; 86.7%, 90% | same | 99.0/96.5%; 86.7%, 90% | same | same | `coverage`, `mutants` |

The grid row is a miss against the plan's layer list: narrow Metal4 straps
under the TopMetal1 straps join the Metal1 rails to the Metal5 straps,
because both run horizontally, and the IR drop figures rest on them
(specification, Power grid).

## Levels and releases

| Level | What it is | Built from |
|---|---|---|
| `mortirolo_bpc` | flight part, first flight lot | synthesis to GDS |
| `mortirolo_bpc_respin` | changes 1 (vertically causal context) and 2 (shift-underrun flag) in spare cells and metal | routed base |
| `mortirolo_bpc_respin2` | change 3 (lane isolation, `CTRL.LANE_OFF`) on the first respin | routed first respin |
| `mortirolo_bpc_compact` | the same design in a 3:1 outline of 3.58 mm2 | synthesis to GDS |
| `mortirolo_bpc_compact_respin` | changes 1 and 2 on the derivative | routed derivative |

Releases are named by commit: 1.0 (66072b7) and 1.1 (d4bbcd1) at 120 MHz,
1.2 (a59a1b3) at 150 MHz, 1.3 (fb53eca) with the derivative, 1.4
(b7f37e8) with the second respin, 1.4.1 (0175e34), which bounded the
memory of `make signoff`, and 1.5 (6af2a59). Release 1.5 repairs the
register crossing under a core reset alone: a configuration write made
during a core reset now reaches the first tile after it, and a
core-register read pending at a short core reset can no longer return a
snapshot taken after it (interface, Resets). Both outlines were laid out
again from synthesis with unchanged settings, the three respins were made
again on them, and each outline's abstract equals release 1.4.1's but for
antenna data. `doc/releases.rst` gives what each release changed, its
release run, and what it closed and left open.

## Closed and open

All five levels passed sign-off in the release run of release 1.5, which laid out both outlines again. The core reset crossing is repaired and its cases are in the register unit bench, which fails on the RTL before the repair (`runs/core_reset_crossing.rst`). The interface and the integration notes give the write-to-core bound, the outcomes at a core or APB reset, `ENABLE` and `BUSY` within a block, unmapped addresses and the scan capture pulses. The stricter antenna deck found 0 markers on all five GDS files of the new layout (`runs/drc_extra.rst`). `signoff/pending` is empty.

Open or not run, each with its record:

- The power grid uses Metal4 straps, outside the plan's Metal5 and TopMetal1; they take 7.6% of the vertical Metal4 tracks (7.2% in the derivative), the channels between the SRAM strips included, and a grid of via stacks alone was not tried (specification, Power grid).
- Global route ends with 3 gcell edges one track over capacity on the flight part and 2 on the derivative; detailed routing leaves 0 violations, and the cause was not studied (run record "Release 1.5: core reset repair").
- The integration notes' clock, port, power-feed and abstract sections give release 1.2's figures where they say so; the release 1.5 figures are in this table and its run record (integration notes, introduction).
- The two-lane rate is 1.497 times the three-lane rate, close under the bench's bound of 1.5; one tile alone ranges from 1.41 to 1.58 (`tb/README.rst`).
- Which lane is out can't be seen at the ports. The patched RTL's assertions see it, and sign-off's gate-level runs check no assertions (run record "Release 1.4: second respin").
- The second respin's twelve bench runs took 35.8 s of RTL simulation in the release run of 1.5, near the 40 s that the sign-off command advises (run record "Release 1.5: core reset repair").
- Mutants 2 and 25 survive sign-off's bench; the lane fetch check catches them in `make units`, outside sign-off, and knows the base's contexts only (`runs/verification_mutants.rst`).
- Mutant 103 survives sign-off's bench; the lane cycle check in `make units` catches it against cycle counts recorded from the RTL, since the model counts no cycles (`runs/mutant_103_check.rst`).
- Mutants 4, 30 and 92 are proven equivalent by the project's own proofs, which run by hand, outside CI, and leave scan out (`runs/formal_mutants_1_2.rst`).
- The register unit bench models no metastability beyond a sweep of the `pclk` phase, and covers one-cycle core resets at reads of `BLOCK_COUNT` and `STATUS` (`runs/core_reset_crossing.rst`).
- The clock report and the SRAM table were seen to fail on a damaged copy by hand; sign-off's fault entries cover the floorplan, scan shift and four-state checks alone (`runs/backend_checks_fault.rst`, `runs/macro_skew_1_2.rst`, `runs/early_branch_check.rst`).
- The underrun clear case infers that the scaler's clock gate is closed, and doesn't observe it (`runs/respin_underrun_clear.rst`).
- The column queue slots' clock gates are open in 54% of the workload's cycles; an enable that follows completions was not tried (run record "Release 1.1").
- The flight part's SRAM early clock branches have no length bound, and a dedicated early trunk was not tried (`runs/macro_skew_1_2.rst`, run record "Release 1.3: compact derivative").
- The clock tree was not shortened; the OCV cost of its uncommon part was 0.054 ns on the flight part's worst path and 0.035 ns on the derivative's in release 1.3, and was not measured again (run record "Release 1.3: compact derivative").
- The MQ coder's successor rows are not looked up ahead, since the loop kept +0.32 ns without it in release 1.2 (`runs/first_run_1_2.rst`).
- The derivative's SRAM clock search depends on the tree: at a density of 0.62 the clock tree stage stopped (`runs/compact_first_run.rst`).
- The derivative's respin reserve of 1.25 ns was not lowered to what its base needed (`runs/respin_trial_1_3.rst`).
- The extra DRC rules and the stricter antenna deck run by hand, outside the whole sign-off runs; on release 1.5 the antenna deck found 0 markers on all five GDS files and the extra rules were not run (`runs/drc_extra.rst`).
- Metal density was not checked, because the block has no fill and the chip adds it (`doc/integration.rst`).
- The design is flat, so sign-off's `levels` check does not apply.
- No chip-level run has read the hand-off views of any level.

## Building and testing

The test command, which CI runs on every landing (`.ci/run`), is

    make ci

It checks the reference model, runs the bench, coverage and mutants
through the sign-off command, runs the unit benches, takes both outlines
through global placement with the floorplan check, proves the placed
netlist equal to the RTL and runs the early sign-off of all five levels.
On a clean clone of commit 6af2a59 with an empty `HOME`, beside the release run, it passed in 19 minutes 24 s (run record "Release 1.5: core reset repair").

    make -j2 signoff SIGNOFF_FLAGS=--release

rebuilds every level from a clean checkout to GDS, runs the sign-off
command and the project's own checks on each (clock report, scan shift,
four-state runs, floorplan check, change proofs, XOR, abstracts, the
second respin's change report) and lays the hand-off. `-j2` builds the
two outlines side by side; each whole sign-off run waits for the one
sign-off slot and uses 12 cores. It wants the machine to itself, 15 cores
and about 30 GB: a sign-off run held up to 28.9 GB and the machine 29.9 GB, and all five levels took 172 minutes (run record "Release 1.5: core reset repair").
A failed step is named with its exit code.

`make handoff` lays `build/handoff/` (base and first respin),
`build/handoff_respin2/` and, with `LEVEL=mortirolo_bpc_compact`,
`build/compact/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF,
SDC of each mode, scan chains, each change's equivalence proof and the XOR,
under a manifest of checksums. Every target takes
`LEVEL=mortirolo_bpc_compact` for the derivative, which builds in
`build/compact/`. The stage targets (`synth`, `floorplan`, `pdn`,
`spares`, `place`, `cts`, `route`, `eco`, `final`, `gds`, `views`,
`respin`, `respin2`) redo a stage when its inputs' content changes.

## Tools

- `signoff`, the sign-off command, configured in `signoff/`. Only its
  SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools that
  `tools/README.rst` names, with their versions and the step that each
  runs.
- Verilator, Yosys, OpenROAD, KLayout, `flock` and Python 3 with numpy.
- The IHP SG13G2 PDK under `$PDK_ROOT`.

`doc/` holds the specification, the interface, the integration notes, the
design review and the release notes; `runs/` the table of runs, a record
of every run that decided something and excerpts of the sign-off reports;
`eco/README.rst` the respins and their cells.
