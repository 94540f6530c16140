Respin trial at 150 MHz
=======================

Change 1 of the respin (vertically causal context) puts a multiplexer
behind the coder's row-below registers (``u_coder.below_sig``) of every
lane, selected by the descriptor's style bit 3 (``code_desc_style[3]``).
It cost 0.77 ns in release 1.0 and its multiplexer alone 0.85 ns in
release 1.1, and a metal-only change on a frozen tree cannot retime it.
Release 1.2 therefore holds every path from those registers 1.0 ns inside
the period in the layout stages (``flow/respin_reserve.tcl``, a
``set_max_delay`` of 5.667 ns that sign-off's constraints do not carry),
and places spare multiplexers where the change will want them. Before the
base was frozen, both changes were applied by ``make respin-layout
respin-equiv respin-xor`` (``ECO_CPUS=8-11``) to each candidate base, and
the respin was timed by sign-off's own extraction::

  signoff run signoff/mortirolo_bpc_respin.toml -D base=build/final --only slack --out build/signoff/respin_trial

The plan asks for at least +0.2 ns there before a base is frozen (review
finding F1).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Base
     - Result
     - Cause and fix
   * - reserve in place, change 1 on the spare lattice
     - PATCH DIFFERS at ``below_sig[1]`` of lanes 0 and 2
     - Their hold multiplexers read the output through an inverter that
       also feeds other logic (shared by synthesis in lane 0, an inverter
       pair of repair in lane 2), so moving every load gated the held
       value too. The patch script now keeps such a cell on the ungated
       value and gives its other loads a gated copy (12 cells for change
       1, not 9).
   * - same base, patch fixed
     - PATCH EQUAL, EQUIVALENT, XOR empty; respin setup -0.217 ns
     - The worst path starts at ``g_lane[2].u_lane.code_desc_style[3]``:
       its flop drives eight pins (240 fF, 1.52 ns of slew, 1.35 ns) and
       the multiplexer sits 90 um from its nets. The lattice clusters are
       92 um apart.
   * - one spare cluster a lane at the mean of each cut register, its
       select bit and its loads
     - respin setup -0.112 ns; lanes 0 and 1 within 22 um, lane 2 up to
       94 um
     - Lane 2's select register lay 700 um from its coder: in the base it
       has no load of its own, so global placement leaves it anywhere,
       and the mean followed it. Upsizing that flop was tried and undone
       by repair at the clock tree stage (-0.128 ns).
   * - select register placed beside the cut registers, spares moved
       again after repair at routing (commit 8faa94e)
     - respin setup +0.272 ns, hold +0.077 ns
     - every multiplexer of change 1 within 8.4 um of its nets but one
       gated copy (50.3 um)

The last trial also met a change 2 source at the fanout limit
(``u_scaler.dsp_valid[1]`` with 8 pins and no buffer below it); the patch
script now also looks through pairs of inverters for a net of the same
value with room.

Result on the frozen base
-------------------------

On the base of commit 8faa94e::

  eco/vcausal.eco: 12 cells
  eco/underrun.eco: 27 cells
  compare: 12941 registers in the golden, 0 differ, 0 missing, 39 patch cells
  PATCH EQUAL
  Verdict: EQUIVALENT (exit 0) ... with registers free (not paired one to one), ... scan_en=0
  XOR EMPTY: 11 layers below Metal1, 0 differing shapes

  PASS  slack        63 of 63 items passed, 235 s
  figures: period_ns=6.667 setup_slack_ns=0.27161 hold_slack_ns=0.077224

The same run of sign-off's timing on the base gave +0.274 ns of setup and
+0.077 ns of hold, so the respin's worst path is now the base's (a summary
path of lane 0, ``pass_kind[1]`` to ``u_summary.scan_cleanup[29]``), and
the paths through change 1 keep more. That base is the one frozen for
release 1.2.

Not run in the trials: the respin's whole sign-off (bench, gate-level
runs, frozen check, power, DRC and LVS), which the release run makes.
