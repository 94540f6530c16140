# Mortirolo-BPC

Mortirolo-BPC is the max-shift ROI scaler and JPEG 2000 bit-plane coder of
an Earth-observation image compressor. It takes the wavelet coefficients and
the pixel ROI mask of one 128 x 128 tile at a time, raises the ROI
coefficients above the background by the max-shift method, codes every
code-block with the JPEG 2000 block coder (context formation and MQ coder)
in three coding lanes, and sends code bytes and pass lengths to the
packetizer on one 32-bit link. It is closed flat as the level
`mortirolo_bpc` in IHP SG13G2 at 120 MHz, with 8 SRAMs.

![Final layout](doc/images/routed.png)

*The final database (cells and SRAMs; lane SRAMs north, state SRAMs below
the lane logic, mask SRAMs south), drawn by `make routed-picture` from the
database of the record run below. The placed layout is
`doc/images/placed.png`.*

The RTL is frozen at commit 7028683 and the outline at 3,617.28 x
1,205.82 um (`doc/spec.rst`, RTL freeze). The base design passes every
check of the sign-off command: the whole run with `--record` on the
database that `make signoff` rebuilt from commit 16344aa failed only on a
pending row for `record` that its own recording had made stale, and that
row is removed. No run after that removal has printed SIGNOFF PASS, so the
base is **not yet signed off** by a verdict line; the next whole run gives
it. The metal-only respin is still open (see Status).

The table gives the specification's targets against the measured figures.
"Record run" is that whole sign-off run (figures in `runs/signoff.csv`,
excerpt in `runs/excerpts/signoff_record.txt`); the release run of commit
20b41d6 (`runs/release_signoff.rst`) gave the same figures to the last
digit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 8.333 ns (120 MHz) at slow, 1.08 V, 125 C, 5% OCV | +1.011 ns slack (typ +2.666, fast +3.410) | record run, `slack` |
| Scan modes, setup | 40 ns | +6.758 ns slack (slow) | record run, `slack` |
| Hold | no negative slack at any corner | +0.085 ns (fast, func) | record run, `slack` |
| Throughput | at most 5 cycles a coefficient | 4.916 | record run, `bench` (bench `workload`) |
| Coded planes a coefficient (workload) | at least 20 | 21.78 | record run, `bench` |
| MQ decisions a coefficient (workload) | at least 14 | 14.30 | record run, `bench` |
| Cells | about 32,000 (limit 64,000, synthesis up to 96,000) | 80,117 at synthesis; 96,317 placed with tree, repair, spares and fill | record run, `size`; release run |
| SRAMs | 8 | 8 | record run, `macros` |
| Utilization | 52% at floorplan | 52.0% at floorplan, 56.2% final | `runs/first_placement.rst`, release run |
| Spare cells | 3%, every cell within 60 um | 3.06%, 54.7 um | `runs/spare_lattice.rst` |
| Clock tree | fanout 8, skew and latency measured | clk: 13,456 sinks, latency 1.87 to 2.02 ns, skew 148 ps; pclk: 7 ps | `make clock-report` in the record build |
| IR drop | 3% per rail | VDD 0.086%, VSS 0.095% (1.14 mV) at the assumed TopMetal2 feed points | record run, `ir` |
| Power (workload) | reported | 113.3 mW | record run, `power` |
| Router violations, DRC | 0 | 0, 0 (main rules) | record run, `routing`, `drc` |
| Coverage | 90% of lines and branches | 99.0% lines, 98.1% branches | record run, `coverage` |
| Mutants | 85% all, 70% control | 26 of 30, 18 of 20 | record run, `mutants` |

## Status

Closed: the specification, model, RTL, testbench, constraints by mode,
floorplan, power grid, spares, scan, clock trees, routing, GDS, hand-off
views and the whole sign-off of the base design, as listed above, and the
cases of the second review (`doc/design_review.rst`, S1 to S4).

Open, each with its row in `signoff/pending` where the sign-off command
judges it:

- The metal-only respin is not signed off on the frozen base
  (`mortirolo_bpc_respin:*`). Its netlist patch now equals the patched RTL
  (33 spare cells); its layout and sign-off runs are recorded in
  `eco/README.rst` as far as they went.
- The design is flat, so sign-off's `levels` check (timing across a
  hierarchy of hardened blocks) does not apply, and reports N/A.
- Not run: the kit's extra DRC rules (`[decks] extra_rules = false`),
  density, and the stricter antenna deck that the kit notes describe.
- Four of the 30 mutants survive the bench (two of them in control logic).
  Each needs a better test; none has been written yet.
- The cell count is 2.5 times the plan's 32,000 (`runs/first_synthesis.rst`);
  the limits allow it, and the decision to keep three lanes is recorded
  there.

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
| `make cts`, `route`, `final`, `gds` | clock tree, routing, final database and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | the whole sign-off from a clean checkout |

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
| `tb/` | the top-level testbench (`tb/README.rst`) and unit benches |
| `model/` | the Python reference model and its self-test (`doc/model.rst`) |
| `tests/cases/` | bench stimulus and expected words, generated by `model/gen_cases.py` |
| `constraints/` | SDC for the modes `func`, `scan_shift` and `scan_capture` |
| `flow/` | floorplan, power grid, spares, scan, placement, clock tree, routing and ECO stages |
| `scripts/` | the project's own checks |
| `eco/` | the metal-only respin: RTL patches and its stage |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and run records |
| `tools/` | everything that names the tools |
