First whole sign-off run on a routed database
=============================================

The design was synthesized afresh (79,151 cells, 12,938 registers) and
taken through ``make gds views``: floorplan, grid, spares, placement and
scan, clock tree, global and detailed route, final database and GDS. The
whole ``signoff run`` then judged that database and GDS in all three
modes at the slow, typical and fast corners, with power from the bench's
workload and static IR drop at the feed points of the integration notes.
It took 65 minutes, most of it in one part of the kit's extra DRC rules.

Layout results
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core area
     - 4.335 mm2, 4.190 mm2
   * - Placed cells, cell area, utilization
     - 95,125, 1.575 mm2, 56.3%
   * - Setup WNS, func (slow, typical, fast)
     - +1.019, +2.819, +3.431 ns
   * - Setup WNS, scan_shift (slow)
     - +7.004 ns
   * - Hold WNS, every mode (slow, typical, fast)
     - +0.144, +0.075, +0.029 ns
   * - Clock insertion delay, skew, port register skew
     - 2.11 ns, 161 ps, 96 ps
   * - Largest clock slew
     - 63 ps
   * - Global route edges over the reduced capacity
     - 2
   * - Router violations, DRC markers, antenna violations
     - 0, 0, 0
   * - Signal wire, vias
     - 4.78 m, 716,961
   * - Power (workload), clock share
     - 111.8 mW, 31.7 mW
   * - Static IR drop, worst rail
     - 1.07 mV (0.09%)

LVS matched every pin and port, with the kit's SRAMs as black boxes. The
equivalence check proved the final netlist equal to the synthesized one
(with ``scan_en`` at 0), and the bench passed on both netlists from three
random starts and from all ones. The project's clock report, scan shift
through all eight chains and four-state run passed on the same netlist.

What failed, and why
--------------------

Most FAIL lines only say that the pending list still holds a row under
which nothing fails any more (placement to layout: routing, antenna,
power, ir, drc, lvs, parasitics, clocks, electrical, equiv, gatesim). Those
rows go. The real failures are these.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Check
     - Report line
     - Cause
   * - slack
     - ``setup/scan_capture/slow_1p08V_125C: -19.958 ns, scan_en to
       g_lane[2].u_lane.u_coder.right[5]$_DFF_PP0_/SCE; 12938 of 39213
       endpoints miss``
     - ``scan_en`` carries an input delay on ``pclk`` as well as ``clk``
       in scan capture, so its paths into ``clk`` flops fall under the
       8.333 ns crossing bound. Against its own clock it meets by about
       15 ns.
   * - exceptions
     - two ``set_max_delay`` lines without a reason
       (``scan_shift.sdc:62``, ``scan_capture.sdc:65``), and four
       exceptions of ``scan_capture.sdc`` that match no path
     - constraints of the scan modes
   * - structure
     - ``29 unread inputs not listed under [[allow]]``, among them
       ``apb_paddr[1:0]``, ``apb_penable`` and ``apb_pwdata[31:10]``
     - the RTL reads none of them, so each needs a reason in the
       configuration or a use in the RTL
   * - rtl
     - ``57 of 12936 registers' next states differ from the RTL:
       g_lane[0].u_lane.u_mq.code_mps, ...ctx_mps[0]...``
     - the MQ coders' state registers; the final netlist equals the
       synthesized one, so the difference lies between RTL and synthesis
   * - mutants
     - ``run test=workload ... does not pass on the RTL as Yosys reads it:
       expected ... data 00000005, got ... data 00000004``
     - the workload's words differ on the RTL as Yosys reads it, while
       the bench passed in Verilator and on both netlists; the second run
       below no longer shows it
   * - record
     - ``runs/signoff.csv has no row``
     - a run with ``--record`` on a clean checkout writes it

Not run or not judged: DRC density (not asked for by the configuration),
the antenna check of the stricter copy of the kit's deck, and the respin.

Second whole run
----------------

The next run was built the same way from a fresh synthesis (80,117 cells),
with the timing ECO now in the default build and the scan-capture
constraints unchanged. By then the configuration listed the unread inputs
and the bench passed on the RTL as Yosys reads it, so structure and
mutants passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup WNS, func, slow / typical / fast (ns)
     - +1.019 / +2.819 / +3.431
     - +1.011 / +2.666 / +3.410
   * - Setup WNS, scan_capture, slow (ns)
     - -19.958
     - -20.337
   * - Hold WNS, fast / typical / slow (ns)
     - +0.029 / +0.075 / +0.144
     - +0.085 / +0.138 / +0.225
   * - Clock insertion delay, skew, port register skew
     - 2.11 ns, 161 ps, 96 ps
     - 2.01 ns, 137 ps, 85 ps
   * - Global route edges over the reduced capacity
     - 2
     - 0
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0
   * - Power, static IR drop
     - 111.8 mW, 1.07 mV
     - 113.3 mW, 1.14 mV
   * - Checks that failed on their own
     - slack, exceptions, structure, rtl, mutants
     - slack, rtl

The ECO took the fast-corner hold from +0.029 to +0.085 ns on sign-off's
own extraction. The remaining slack failure is the ``scan_en`` crossing
bound of scan capture, and with the change described in the sign-off
timing record the same database passes every slack item. The ``rtl``
check still finds 57 registers of the MQ coders whose next states differ
from the RTL (``u_mq.code_mps`` and ``u_mq.ctx_mps``), while the final
netlist is proved equal to the synthesized one, so the difference lies
between the RTL and synthesis.
