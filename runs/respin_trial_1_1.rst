Respin trial on the first release 1.1 base
==========================================

Change 1 (vertically causal context) sits in the cone of context
formation, and the release 1.1 clock gates add enables next to it. A
metal-only change cannot retime a path once the base is frozen, so both
changes were applied to the first routed database of release 1.1 before
anything else was built on it (finding P2 of the release 1.1 review).

The base was the first layout of the gated lanes: the working tree of
commit 09e718f (lane gates only, the mask propagator and scaler still
ungated), built by ``make final`` with ``CPUS=0-3 THREADS=4`` into
``build/``. The trial was ``make respin-layout respin-equiv`` on that
build, with the same thread count.

Three failures, three fixes
---------------------------

The first attempt stopped in the patch check, and two more stopped in the
layout script. Each was a change file or the patch script, never the
design.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Message
     - Cause
     - Fix
   * - ``u_regs.prdata[3]/D/B1/B1/B: fanout17478 has no pin B``
     - The read-back cell of change 2 reaches the load enable of
       ``prdata[3]`` by a path through its driving cells. The new
       synthesis builds the hold multiplexer as an AND-OR whose ``A1``
       input is the inverse of the load enable, buffered once, so the
       old path ends on a buffer.
     - The path is now ``D/A1/A/A``, the net in front of that inverter,
       which is the load enable itself. The patch check then read
       PATCH EQUAL.
   * - ``respin: u_scaler.dsp_valid\[2\] drives 9 pins, over 8``
     - Repair and scan stitching left the dispatch valid of lane 2 with 8
       loads, one of them the scan data pin of ``bg_or[12]``. The change
       adds a ninth.
     - ``eco/netlist_patch.py`` takes a register output or a tap that
       already drives 8 pins from a buffer on it that has room. Here that
       is the repair buffer ``rebuffer4351``, of the same function.
   * - ``respin: _009244_ drives 10 pins, over 8``
     - The base's snapshot-take net (the synchronized snapshot request
       without ``snap_ack``) already drives 8 pins and has no buffer.
     - Change 2 forms the term itself in one more spare multiplexer,
       from the two registers, which have loads to spare.

Result
------

::

  compare: 12941 registers in the golden, 0 differ, 0 missing, 34 patch cells
  PATCH EQUAL
  Verdict: EQUIVALENT (exit 0) ... with registers free ... scan_en=0

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Respin trial
   * - Setup slack, func, slow corner (layout script's extraction)
     - +1.052 ns
     - +0.556 ns
   * - Hold slack
     - +0.096 ns
     - +0.096 ns
   * - Spare cells used, change 1 and change 2
     -
     - 9 and 25 (24 in release 1.0)
   * - Router violations, antenna violations
     -
     - 0, 0

The worst path through a new cell starts at ``code_desc_style[3]`` of lane
2 and ends at the coder's ``right[5]`` through a change 1 multiplexer, at
+0.556 ns against +0.243 ns in release 1.0. The worst hold through a new
cell is +0.119 ns. So the gated base leaves the respin positive setup
slack, and the base may be frozen once the rest of release 1.1 is in.

Not checked here: the XOR of the base layers and the respin bench, which
run in ``make respin`` and in the release 1.1 run, and sign-off's own
extraction, which the respin's whole sign-off run in the release record
gives. The change files name nets of this synthesis, so they are checked
again on the final release 1.1 base.
