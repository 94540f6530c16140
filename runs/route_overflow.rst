Global route overflow at the lanes' scan logic
==============================================

The global route of the full netlist reserves 65% of Metal2, 50% of Metal3
and 15% of Metal4 and Metal5 for pin access and detours. On the first
clock-tree database it ended with 17 gcell edges one track over that
reduced capacity, on Metal2 (12) and Metal4 (5). Every one of them still
had free tracks, and detailed routing finished with no violations, but the
route is meant to reach detailed routing with no overflow at all.

Cause
-----

The edges sit in two spots, west of lane 0's state SRAM around
(230-350, 360-520) um and east of lane 2's around (3160-3250, 360-400) um.
Counting placed cell area in 30 um bins showed why: the average bin is 48%
full, but these reach 71% to 75% with about 250 signal pins each, nearly
all ``a22oi``, ``o21ai``, ``nand2`` and inverters of the lanes' scan units
(the row-above and row-below multiplexers of the register array). The bins
were already that full at placement, so the clock tree and its repair did
not cause them.

Fixes tried at global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Change, same clock-tree database
     - Edges over capacity
   * - none
     - 17
   * - placement repeated with routability driving it
     - 17
   * - the same, with the routing adjustments set before placement
     - 17
   * - one site of padding on every cell in bins over 65%
     - 16
   * - placement annealed for routing room (``improve_placement``) before the route
     - 4
   * - annealed, Metal2 reserve at 60%
     - 2

The routability-driven placer judged these spots to be under its target
and did not spread them, and padding moved cells by 0.1 um on average
because the legalizer found room in place. Annealing with routing room as
one of its aims moves the multiplexer cells apart and was kept in the route
stage. The Metal2 reserve stays at 65%.

Result
------

With the annealing in the route stage, the run from a fresh synthesis
(79,151 cells) left 2 edges one track over the reduced capacity, both with
free tracks, and the next one (80,125 cells) none. Detailed routing ended
with no violations and the antenna check found nothing in both.

The annealing does not remove the cause, so the count moves with each
placement. Spreading the scan units at placement (a lower local density for
that logic) would remove it at the source. The route stage writes the
count to ``build/route/summary.txt``.
