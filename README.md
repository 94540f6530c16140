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

*The final database by unit, drawn by `make unit-picture`
(`scripts/unit_picture.py`). Coefficients and mask enter at the south, code
words leave at the north, and the APB, clocks, resets and scan pins are on
the west edge. Lane 0 lies under its SRAMs, while about half of lane 1's
registers were placed east of its state SRAM, under lane 2's, and some of
lane 2's wrap over lane 1's state SRAM. Timing is met with that placement.*

## Targets and results

Figures come from the release run (`runs/release_1_0.rst`): `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit 66072b7, which
rebuilt both databases and ran the sign-off command on each. "Base" and
"respin" name its two whole runs, each ended by SIGNOFF PASS.

| Target | Specification | Base | Respin | Run |
|---|---|---|---|---|
| Core clock, setup | 8.333 ns (120 MHz) at slow, 1.08 V, 125 C, 5% OCV | +1.011 ns (typ +2.666, fast +3.410) | +0.243 ns | `slack` |
| Scan modes, setup | 40 ns | +6.758 ns | +5.877 ns | `slack` |
| Hold, every mode and corner | no negative slack | +0.085 ns (fast) | +0.085 ns (fast) | `slack` |
| Throughput | at most 5 cycles a coefficient | 4.916 | 4.916 | `bench`, run `workload` |
| Coded planes a coefficient | at least 20 | 21.78 | 21.78 | `bench` |
| MQ decisions a coefficient | at least 14 | 14.30 | 14.30 | `bench` |
| Cells | about 32,000 planned (limit 64,000 logic cells) | 80,117 at synthesis, 75,144 logic cells, 96,317 placed | same placement | `size` |
| SRAMs | 8 | 8 | 8 | `macros` |
| Outline | frozen at RTL freeze | 3,617.28 x 1,205.82 um | same | `goals` |
| Utilization | 52% at floorplan | 52.0% at floorplan, 56.2% final | same | `runs/first_placement.rst`, `placement` |
| Spare cells | 3%, every cell within 60 um | 2,850 of 92,499 cells (3.08%), 53.3 um | 33 used | `make check-floorplan`, `eco/README.rst` |
| Clock tree | fanout 8 | clk 13,456 sinks, latency 2.01 ns, skew 137 ps; pclk 7 ps | frozen, same figures | `clocks`, `make clock-report` |
| IR drop | 3% per rail | VDD 0.083% (1.00 mV), VSS 0.095% (1.14 mV) | same | `ir` |
| Power (workload) | reported | 113.3 mW | 113.2 mW | `power` |
| Routing, DRC, LVS | 0 violations | 0, 0, clean | 0, 0, clean | `routing`, `drc`, `lvs` |
| Base layers of the respin | identical to the base | | XOR empty on 11 layers | `frozen`, `make respin-xor` |
| Each respin change | at most 30 gates, spares only | | 9 and 24 cells, all spares | `eco/README.rst` |
| Coverage | 90% of lines and branches | 99.0%, 98.1% | 99.0%, 98.1% | `coverage` |
| Mutants | 85% all, 70% control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | `mutants` |

The project's own checks ran in the same `make signoff`: the clock report,
the scan shift through all 8 chains of each revision, the four-state run
after reset, the floorplan and spare check, and the hand-off with each
change's equivalence proof and the XOR (`runs/release_1_0.rst`).

## Release 1.0

Release 1.0 is commit 66072b7, tagged `v1.0`. On a clean checkout of it,
`make signoff SIGNOFF_FLAGS=--release` printed SIGNOFF PASS for
`mortirolo_bpc` and `mortirolo_bpc_respin`, and the project's scripts
passed. `signoff/pending` is empty. Excerpts of both reports are in
`runs/excerpts/`, made by `scripts/report_excerpt.py`.

Closed: the specification, model, RTL, testbench, constraints by mode,
floorplan, power grid, spares, scan, clock trees, routing, GDS and views of
the base; the respin's two changes on spare cells, each proven equal to the
patched RTL; the whole sign-off of both; the hand-off (`make handoff`,
`doc/integration.rst`).

Open or not run:

- DRC with the kit's extra rules runs on one core for over two hours, so
  the whole runs leave it out. It was run once on each final GDS
  (`runs/drc_extra.rst`), as was a stricter antenna deck.
  Density was not checked, because the block has no metal fill and the chip
  adds it (`doc/integration.rst`).
- The design is flat, so sign-off's `levels` check does not apply.
- The cell count is 2.5 times the plan's 32,000. The limits allow it, and
  the decision to keep three lanes is recorded in `runs/first_synthesis.rst`.
- Six mutants survive sign-off's bench in each revision (the bars are met).
  Mutants 2 and 25 only add column fetches; the lane fetch check catches
  both, but sign-off's bench may not reach inside the design, so the check
  runs in CI (`make units`) instead. Mutants 4, 32 and 92 are proven
  equivalent by our own proofs (`tb/formal/`). Mutant 103 adds a cycle
  after a quiet column and changes no word. The model counts no cycles, so
  the lane cycle check in `make units` compares each block's lane cycles
  with figures recorded from the RTL, and catches it (run record *Lane
  cycle check for mutant 103*).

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
