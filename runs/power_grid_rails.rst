Power grid: rails not joined to the straps
==========================================

The first power grid followed the plan literally: Metal1 rails, Metal5
straps over the whole core and TopMetal1 straps as the block's pins, with
vias from the rails and from Metal5 up to TopMetal1. It was built on an
early netlist of the block, before the lanes' RTL existed, and the grid
builder stopped without a grid.

Cause
-----

The rails and the Metal5 straps both run horizontally. The grid builder
joins each layer of a grid to the next one above it, so every rail between
two Metal5 straps was left as an unjoined channel, and it could not repair
them (93 unjoined rail pieces, excerpt in ``tools/logs/power_grid.txt``).
Joining the rails straight to TopMetal1 through Metal5 failed the same way.

Fix
---

Narrow Metal4 straps (2.2 um) now run under each TopMetal1 strap, at the
same 75.6 um pitch. The rails drop vias onto them, they carry the Metal5
straps, and Metal5 joins TopMetal1. Over the SRAMs a macro grid adds the
Metal5 straps and their vias onto the SRAMs' own Metal4 supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``). Signals still use Metal1 to Metal5, and
the Metal4 straps take about 6% of the Metal4 tracks.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - Metal1, Metal5, TopMetal1
     - no grid, 93 rail pieces unjoined
   * - Metal1, Metal4 (under TopMetal1), Metal5, TopMetal1
     - every shape of VDD and VSS connected, every SRAM supply pin reached

Not checked yet: IR drop, which needs the routed database and the
workload's power.
