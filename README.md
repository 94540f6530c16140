# Mortirolo-BPC

Mortirolo-BPC is the max-shift ROI scaler and JPEG 2000 bit-plane coder of
an Earth-observation image compressor. It takes the wavelet coefficients and
the pixel ROI mask of one 128 x 128 tile at a time, raises the ROI
coefficients above the background by the max-shift method, codes every
code-block with the JPEG 2000 block coder (context formation and MQ coder)
in three coding lanes, and sends code bytes and pass lengths to the
packetizer on one 32-bit link. It is closed flat as the level
`mortirolo_bpc` in IHP SG13G2 at 120 MHz, with 8 SRAMs, in two revisions:
the base for the first flight lot and a metal-only respin for later lots.

![Units of the final layout](doc/images/units.png)

*The final database of release 1.1 by unit, drawn by `make unit-picture`
(`scripts/unit_picture.py`). Coefficients and mask enter at the south, code
words leave at the north, and the APB, clocks, resets and scan pins are on
the west edge, every pin where release 1.0 had it. Lane 0 lies under its
SRAMs. Lane 1 spreads east of its state SRAM and lane 2 wraps over lane 1's
state SRAM, as in release 1.0. Placement regions that held each lane
between its own SRAMs lengthened the wire by a third and lost 1.7 ns of
setup, so they were not kept (run record "Lane placement regions").*

## Targets and results

Release 1.1 is commit d4bbcd1. Its figures come from the release run (run
record "Release 1.1"): `make signoff SIGNOFF_FLAGS=--release` on a clean
checkout of that commit, which rebuilt both databases and ran the sign-off
command on each. "Base" and "respin" name its two whole runs, each ended by
SIGNOFF PASS. The last column gives release 1.0's base from its own release
run (commit 66072b7).

| Target | Specification | Base | Respin | Release 1.0 base | Run |
|---|---|---|---|---|---|
| Workload power, typical corner | at most 85 mW | 60.4 mW | 60.4 mW | 113.3 mW | `power`, `goals` |
| Core clock, setup | 8.333 ns (120 MHz) at slow, 1.08 V, 125 C, 5% OCV | +1.050 ns (typ +2.616, fast +3.402) | +0.379 ns | +1.011 ns | `slack` |
| Scan modes, setup | 40 ns | +6.645 ns | +5.602 ns | +6.758 ns | `slack` |
| Hold, every mode and corner, gate enables included | no negative slack | +0.087 ns (fast) | +0.087 ns (fast) | +0.085 ns | `slack` |
| Throughput | at most 5 cycles a coefficient | 4.916 | 4.916 | 4.916 | `bench`, run `workload` |
| Coded planes, MQ decisions a coefficient | at least 20, at least 14 | 21.78, 14.30 | 21.78, 14.30 | 21.78, 14.30 | `bench` |
| Cells | about 80,000 (the plan's corrected size); sign-off: at most 96,000 cells, buffers and ties aside, 1.5 times the 64,000 planned in the limits | 74,477 cells, buffers and ties aside; 79,674 at synthesis, 97,934 placed | 74,441 (patched RTL), same placement | 75,144; 80,117 at synthesis | `size` |
| SRAMs | 8 | 8 | 8 | 8 | `macros` |
| Outline, pins, macros | frozen at RTL freeze | 3,617.28 x 1,205.82 um, pins, macros and keep-outs as in release 1.0 | frozen | 3,617.28 x 1,205.82 um | `goals`, `frozen`, `make check-floorplan` |
| Clock gates | idle lanes gated | 4 unit gates and 102 bank gates | frozen tree | 4 unit gates | `make clock-report` |
| Clock tree | fanout 8, clock slew 150 ps | latency 2.380 ns, skew 223 ps, port skew 118 ps, slew 56 ps | same | 2.008 ns, 137 ps, 85 ps | `clocks` |
| Utilization | 52% at floorplan | 51.9% at floorplan, 56.6% final | same | 52.0%, 56.2% | `make check-floorplan` |
| Spare cells | 3%, every cell within 60 um | 2,834 of 91,880 cells (3.08%), 53.1 um | 36 used | 3.08%, 53.3 um | `make check-floorplan`, `eco/README.rst` |
| IR drop | 3% per rail | VDD 0.054% (0.65 mV), VSS 0.073% (0.87 mV) | same | 1.00 mV, 1.14 mV | `ir` |
| Routing, DRC, LVS | 0 violations | 0, 0, clean | 0, 0, clean | 0, 0, clean | `routing`, `drc`, `lvs` |
| Base layers of the respin | identical to the base | | XOR empty on 11 layers | | `frozen`, `make respin-xor` |
| Each respin change | at most 30 gates, spares only | | 9 and 27 cells, all spares | 9 and 24 | `eco/README.rst` |
| Coverage | 90% of lines and branches | 99.0%, 96.6% | 99.0%, 96.6% | 99.0%, 98.1% | `coverage` |
| Mutants | 85% all, 70% control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | `mutants` |

The project's own checks ran in the same `make signoff`: the clock report
with its gate table and gate-enable paths, the scan shift through all 8
chains of each revision, the four-state run after reset with every clock
gate enable, the floorplan, pin and spare check, and the hand-off with each
change's equivalence proof and the XOR.

## Releases

Releases are named by their commit. The repository carries no tags, and
the earlier text that called release 1.0 tagged was wrong.

Release 1.1 is commit d4bbcd1. It cuts the workload power from 113.3 to
60.4 mW with 102 clock gates over the register banks that hold their value
in most cycles, each following the write address of its group (the
specification's Clocking section lists them). The function, testbench and
cases, outline, macro positions, pins and layers are those of release 1.0,
and the abstract equals release 1.0's but for its antenna data. Later
commits change only documents and run records.

Release 1.0 is commit 66072b7, which still builds from its own checkout
with `make signoff SIGNOFF_FLAGS=--release` (run record "Release 1.0").

Closed in release 1.1: the power goal, the power study of release 1.0, the
gates and their open shares, the abstract against release 1.0, the respin
re-applied to the new base with its trial on the first routed database, the
respin case that clears the underrun flag with the scaler idle, the cycle
check that catches mutant 103, and the review findings P1 to P4
(`doc/design_review.rst`). `signoff/pending` is empty.

Open or not run:

- DRC with the kit's extra rules runs on one core for over two hours, so
  the whole runs leave it out. It was run once on both final GDS files of
  release 1.0 and on the base GDS of release 1.1, not on its respin, as was
  a stricter antenna deck, and found 0 markers each time
  (`runs/drc_extra.rst`). Density
  was not checked, because the block has no metal fill and the chip adds
  it (`doc/integration.rst`).
- The design is flat, so sign-off's `levels` check does not apply.
- Six mutants survive sign-off's bench in each revision (the bars are
  met). Mutants 2 and 25 only add column fetches, and mutant 102 (103 in
  release 1.0) adds a cycle after a quiet column. The lane fetch check and
  the lane cycle check catch these three, but sign-off's bench may not reach
  inside the design, so both checks run in CI (`make units`). Mutants 4, 30
  (32 in release 1.0) and 92 were proven equivalent by our own proofs
  (`tb/formal/`) on the release 1.0 RTL. Those proofs were not run again on
  release 1.1, whose summary module of mutant 92 now has its stripe gates.
- The lane cycle check compares lane cycles with figures recorded from the
  RTL, because the model counts no cycles.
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
| `make handoff` | both databases with their views, each change's proof and a manifest, in `build/handoff/` |
| `make backend-checks` | clock report, scan shift, four-state run, floorplan and spare check |
| `make signoff` | everything above from a clean checkout, and the sign-off command on both revisions |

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
