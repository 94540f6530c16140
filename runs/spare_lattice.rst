Spare lattice against the 60 um reach
=====================================

The spare clusters first sat on a plain hexagonal lattice at 100 um, with
lattice points that fell on a macro moved to the edge of its keep-out. The
placed early netlist was then measured by ``scripts/check_floorplan.py``.

Cause
-----

A 100 um hexagonal lattice covers a disc of 57.7 um around each point,
which leaves 2.3 um for the cluster's own width and row snapping. Three
things broke that margin:

- a point moved to a keep-out edge had its cluster pushed a cluster width
  back into the row, away from the cells beside the macro;
- the lattice left corners of the core and the rows between a macro and
  the core edge uncovered;
- the cluster was placed from the lattice point rightwards instead of
  around it.

The share also fell short, because the spares were counted against the
netlist before repair, and repair of slew, capacitance and fanout added
about 16% more cells.

Fix
---

The lattice pitch is now 92 um (a covering radius of 53 um, 7 um of
margin). Points on a macro move a half cluster width past the keep-out
edge. Every row is then sampled every 5 um, and a sample farther than
54 um from any site gets a site of its own. Clusters are centred on their
site. The spare count is taken as 3% of the cells expected after repair
and the clock tree, 1.15 times the netlist.

.. list-table::
   :header-rows: 1

   * - Lattice
     - Clusters
     - Farthest cell
     - Spare share
   * - 100 um, clusters from the point
     - 236
     - 86.3 um
     - 2.49%
   * - 100 um, corners filled
     - 443
     - 67.3 um
     - 2.86%
   * - 96 um, clusters around the point
     - 258
     - 57.5 um
     - 2.86%
   * - 92 um, full RTL
     - 575 of 4 or 5 cells
     - 54.7 um
     - 3.06%

The last row is the full design, whose core is about 4 mm2. The first three
rows are the early netlist. The share will fall as the clock tree adds
buffers, which has not been measured yet.
