Sign-off timing of the first routed databases
=============================================

Two routed databases went through ``signoff run --only
slack,electrical,clocks``: the first one, whose clock tree still had the
200 um buffer distance, and the run from a fresh synthesis with the
shallower tree and the port buffers described below. Both were placed,
clock-tree synthesized and routed by ``make gds``.

First routed database
---------------------

::

  OPEN  electrical   27 of 28 items passed
        fail port_buffers: 102 ports meet logic with no buffer or pad between:
        apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 97 more
  OPEN  slack        60 of 63 items passed
        fail setup/scan_capture/slow_1p08V_125C: -17.8 ns (at least 0), scan_en to
        g_lane[2].u_lane.u_summary.all_sig[60]$_DFFE_PP0P_/SCE; 11873 of 36036 endpoints miss

Functional timing was met at every corner (setup +0.709 ns at the slow
corner, hold +0.015 ns at the fast one), and the clock check passed with
173 ps of skew and 3.75 ns of insertion delay.

Port buffers. The placement repairs leave a port on its first gate when
the gate can drive the net. Sign-off wants a buffer at every port that
switches. The clock-tree stage now puts one on every input and output
before the tree is built. ``scan_en`` and ``test_mode`` are held by case
analysis in func, where the buffering command skips them, so they get a
buffer each in front of all their loads, and their port nets are marked
dont_touch so that no later repair moves a load back onto the pin.

Scan capture. In ``scan_capture`` the SDC gives ``scan_en`` an input delay
of 16 ns on ``clk`` and, with ``-add_delay``, on ``pclk``. Its paths into
``clk`` registers then start on ``pclk`` and fall under the
``pclk``-to-``clk`` bound of one core period (8.333 ns), which is meant for
the synchronized crossings. The path itself is 16 ns outside and about
9 ns through the ``scan_en`` buffer tree::

  16.7845 ^ input external delay
  16.8513 ^ scan_en (in)
  25.7174 ^ g_lane[2].u_lane.u_summary.all_sig[60]$_DFFE_PP0P_/SCE
   8.3330   max_delay
  -17.8003   slack (VIOLATED)

Against its own clock at 40 ns the same path meets by about 15 ns. The fix
belongs to the scan-capture constraints: the crossing bound has to leave
out paths that start at ``scan_en``. Starting both bounds at the registers
of the launching clock (``-from [all_registers -clock pclk]`` and
``-from [all_registers -clock clk]``) does that. A copy of the
scan-capture constraints with only that change was run through the slack,
exceptions and constrained checks on the routed database of the following
run: every slack item passed (setup +1.011 ns and hold +0.085 ns worst
over all modes and corners), and both other checks passed.

Run from a fresh synthesis
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed
     - Fresh synthesis
   * - Cells from synthesis
     - 74,189
     - 79,151
   * - Setup WNS, func, slow (ns)
     - +0.709
     - +1.019
   * - Hold WNS, func, fast (ns)
     - +0.015
     - +0.029
   * - Hold WNS, func, typical (ns)
     - +0.073
     - +0.075
   * - Setup WNS, scan_capture, slow (ns)
     - -17.800
     - -19.958
   * - Ports with no buffer
     - 102
     - 0
   * - Clock insertion delay, mean (ns)
     - 3.75
     - 2.11
   * - Clock skew (ps)
     - 173
     - 161
   * - Skew of port registers (ps)
     - 96
     - 96
   * - Largest clock slew (ps)
     - 56
     - 63

The electrical check passed every item on the second database, and the
clock check passed on both. The only slack failures left are the
``scan_en`` paths in ``scan_capture`` (12,938 of 39,213 endpoints).

Not run here: everything outside these three checks, which the whole run
records.
