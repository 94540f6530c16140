Own checks on the clock gates of release 1.1
============================================

Release 1.1 puts 66 new clock gates (``sg13g2_slgcp_1`` through
``bpc_clock_gate``) inside the lanes, next to the four unit gates of
release 1.0. Every new gate sits behind its lane's unit gate, so its
registers are gated at two levels. The project's own checks changed in
four places:

* The clock report gives the tree's depth in stages, a table of the gates
  and the delay of the subtree below each gate. It fails when a spare flop
  is clocked through any gate.
* ``scripts/gate_enable_paths.tcl``, run by ``make clock-report``, lists the
  ten worst setup paths into the gates' ``GATE`` pins (func mode, slow
  corner, final database with its SPEF) in ``gate_enable_paths.txt``.
* The four-state run samples every gate's ``GATE`` pin from the release of
  reset to the end. ``scripts/gate_pins.py`` writes the list of pins from
  the netlist into ``final/fourstate_gates.svh``, because the instance names
  follow the RTL.
* The scan shift run was checked against the new gates.

The run
-------

Every figure below comes from one run on a copy of the first 1.1 layout,
built from the working tree after commit 5363878. We copied ``place`` and
``final`` into a folder of our own and ran the scripts directly with
``BUILD_DIR`` pointing there, because make's stamps would have rebuilt the
flow on the copy. Each check took 1.5 to 11 s on two cores.

Clock report
------------

The table gives the tree of each clock on the extracted layout at the slow
corner (first 1.1 layout, working tree after commit 5363878). Levels count
the buffers, inverters and clock gates from the port to each sink.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Gates
     - Levels
     - Latency min / mean / max (ns)
     - Skew (ps)
   * - ``clk``
     - 13,457
     - 4,758
     - 70
     - 11 to 14
     - 2.346 / 2.465 / 2.546
     - 200
   * - ``pclk``
     - 86
     - 23
     - 0
     - 3
     - 0.475 / 0.478 / 0.481
     - 7

Against release 1.0 (*Release 1.0*, own checks: 1.87 to 2.02 ns and 148 ps
for ``clk``), the tree is about 0.5 ns longer and its skew sits at the
tree builder's limit of 0.2 ns.

The subtree delay of a gate is the mean arrival at all sinks below it less
the arrival at its clock pin. An enable path loses that much against a
flop-to-flop path. The report groups the gates by kind:

::

  gate_kind                                        gates       sinks   depth    clk_ns subtree_max_ns
  g_lane[*].u_gate                                     3   3588-3588     5-8 0.96-1.08          1.520
  g_lane[*].u_lane.g_queue_slot[*].u_gate             18       42-42     3-3 1.80-1.86          0.709
  g_lane[*].u_lane.u_desc_gate                         3       70-70     3-3 1.81-1.84          0.681
  g_lane[*].u_lane.u_load_gate                         3     137-137     3-3 1.67-1.75          0.776
  g_lane[*].u_lane.u_op_fifo.g_group[*].u_gate        12       36-36     2-2 1.89-1.99          0.590
  g_lane[*].u_lane.u_output.u_fifo_gate                3     164-164     3-3 1.77-1.81          0.689
  g_lane[*].u_lane.u_output.u_header_gate              3       41-41     2-3 1.80-1.94          0.662
  g_lane[*].u_lane.u_summary.g_stripe[*].u_gate       24     160-224     4-4 1.57-1.64          0.917
  u_scaler_gate                                        1     592-592     4-4 1.50-1.50          0.933

The 66 new gates lose 0.49 to 0.92 ns, a little above the 0.4 to 0.8 ns
that the design review assumed (*Design review of the Mortirolo-BPC plan*,
P2). The lane gates sit high in the tree (0.96 to 1.08 ns) over 3,588 sinks
each, 22 gates among them, and lose 1.38 to 1.52 ns. The full table of 70
gates goes to ``final/clock_gates.txt``.

All 594 spare flops (582 on ``clk``, 12 on ``pclk``) are on ungated
leaves.

The old script walked ``scan_en`` through the gates' ``SCE`` pins and on
down their clock trees. On the same layout it reported 20,354 ``scan_en``
sinks and 5,092 buffers. Now only clock pins pass a gate, and the report
gives 13,004 sinks (12,938 scan flops and 66 ``SCE`` pins) and 2,240
buffers.

Gate enable paths
-----------------

All 70 enables are timed, none with negative slack (first 1.1 layout,
working tree after commit 5363878, slow corner, the flow's extracted
SPEF)::

       slack_ns arrival_ns required_ns  startpoint                                   gate
  1       2.731      6.536       9.266  g_lane[1].u_lane.clear_summary$_DFF_PP0_/Q   g_lane[1].u_lane.u_summary.g_stripe[1].u_gate.u_icg
  2       2.789      6.492       9.281  g_lane[1].u_lane.clear_summary$_DFF_PP0_/Q   g_lane[1].u_lane.u_summary.g_stripe[3].u_gate.u_icg
  3       2.793      6.400       9.192  coef_valid                                   u_scaler_gate.u_icg
  ...
  8       3.453      5.368       8.822  u_scaler.ld_valid[0]$_DFF_PP0_/Q             g_lane[0].u_gate.u_icg

The worst enable has 1.68 ns more slack than the layout's worst setup path
(+1.052 ns in ``final/timing.txt``). Its path from ``clear_summary`` passes
12 buffers and inverters that repair added (``rebuffer*``, ``fanout*``),
which is where a later layout would first lose slack.

Four-state run
--------------

The four-state run passed on the final netlist with 70 gates found
(first 1.1 layout, working tree after commit 5363878)::

  FOURSTATE 423 core and 141 APB samples, 0 unknown
  FOURSTATE 70 clock gate enables, 27930 samples, 0 unknown
  FOURSTATE PASS

Scan shift
----------

``scripts/scan_shift.py`` passed unchanged on all 8 chains (1,837 to 1,838
flops on each ``clk`` chain, 74 on the ``pclk`` chain, 0 errors). The new
gates take ``scan_en`` on ``SCE`` and the four unit gates take
``test_mode``, so every gated flop shifts. No fix was needed.

Bad inputs
----------

Each check was run once on a damaged copy, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Damage
     - Result
   * - clock report
     - the clock pin of ``spare_100_0`` moved to the gated net of
       ``g_lane[1].u_lane.u_summary.g_stripe[3]``
     - ``FAULT spare flop spare_100_0 is clocked through the clock gate
       ...``, ``clock_report: FAIL`` (exit 1)
   * - gate enable paths
     - ``GATE`` of ``g_lane[0].u_lane.u_desc_gate.u_icg`` on a new net
       with no driver
     - 69 of 70 timed, ``gate_enable_paths: FAIL`` (exit 1)
   * - gate enable paths
     - no SPEF in the stage folder
     - ``gate_enable_paths: FAIL`` (exit 1)
   * - four-state run
     - ``GATE`` of ``g_lane[1].u_lane.u_summary.g_stripe[3].u_gate.u_icg``
       on an undriven net in the netlist
     - 399 unknown gate samples, outputs all known, ``FOURSTATE FAIL``
   * - four-state run
     - ``+no_reset``
     - 27,930 unknown gate samples, ``FOURSTATE FAIL``
   * - four-state run
     - an empty gate list
     - ``FOURSTATE 0 clock gate enables``, ``FOURSTATE FAIL``
   * - four-state run
     - the existing fault ``control_output_open`` (``damage.py
       open-output``, then ``make fourstate-check`` on the copy)
     - 423 unknown ``cs_valid`` samples, ``FOURSTATE FAIL`` (exit 2)
   * - gate list
     - a netlist with no ``sg13g2_slgcp_1``, and a missing netlist
     - ``gate_pins:`` message, exit 1
   * - scan shift
     - ``SCE`` of ``g_lane[1].u_lane.u_summary.g_stripe[3].u_gate.u_icg``
       tied low
     - chains 4 and 5 fail (65 and 44 errors), ``scan_shift: FAIL``

Not checked
-----------

The enable paths were timed with the SPEF that the final stage extracts at
nominal RC, not sign-off's maximum RC at the slow corner. Hold on the
enables at the fast corner was not reported separately. The fault
``control_output_open`` was run by hand on a copy and not through sign-off's
``--only faults``. The share of cycles in which each gate is open on the
workload was not measured here. ``make clock-report`` was not run through
make on the copy, because its prerequisites would have rebuilt the final
stage. Its two scripts were run one after the other, as make gives them.
``make fourstate-check``, which has no prerequisites, was run through make
with ``BUILD`` set to the copy.
