Equivalence of the placed netlist
=================================

``make equivalence`` has to prove the last netlist of the CI flow, the placed
one with its scan chains, repair buffers and spare cells, equal to the RTL,
with ``scan_en`` held at 0 and the scan outputs taken off both sides.

Cause
-----

The first direct proof of the placed netlist against the RTL stopped at
once without an answer, because no reset was named and the netlist could
start in states that the RTL never reaches. With both resets held for four
clocks, the direct proof was still searching after 35 minutes of its hour,
and was stopped. The synthesis stages guide the checker from the RTL to the
synthesized netlist, but not past the flop swap and the repair buffers.

Fix
---

The proof is now split in two. The synthesized netlist is proved against
the RTL with the synthesis stages as hints, and the placed netlist is then
proved against the synthesized one with registers paired by name, which
placement keeps. A changed gate in the placed netlist (one ``nand2`` made a
``nor2``) is caught by the second step.

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Time
   * - placed netlist against the RTL, no reset named
     - no answer
     - 3 min
   * - placed netlist against the RTL, resets held
     - no answer, stopped
     - over 35 min
   * - synthesized netlist against the RTL
     - equivalent
     - about 15 s
   * - placed netlist against the synthesized one
     - equivalent
     - about 2 s
   * - the same, with one gate changed
     - not equivalent
     - about 2 s

Both steps passed on a snapshot of the RTL with 79,151 cells, through
``make ci-flow equivalence`` in 56 s in all. Glitches on clocks and resets are
not judged, because with two clocks the pulse rule is off; the crossings
are left to sign-off's crossing check.
