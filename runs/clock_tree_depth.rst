Clock tree depth and the buffer distance limit
==============================================

The first clock trees of the full netlist were built with leaves of at most
eight sinks, a skew limit and a limit of 200 um between tree buffers. The
tree of ``clk`` came out 23 to 25 levels deep, with an insertion delay of
3.5 to 3.7 ns at the slow corner and 2,859 buffers for 12,334 sinks.

Cause
-----

The clock pin sits on the west edge and the tree's root belongs near the
middle of a 3.5 mm wide die. With the distance limit the builder walked
there through a chain of single-fanout ``sg13g2_buf_4`` cells, each driving
about 30 fF of wire. The start of every clock path in the timing reports
looks like this::

  clkbuf_0_clk/X (sg13g2_buf_16)     0.133    0.176 ^
  clkbuf_1_0_0_clk/X (sg13g2_buf_4)  0.160    0.336 ^
  clkbuf_2_0_0_clk/X (sg13g2_buf_4)  0.180    0.516 ^
  ...
  clkbuf_8_0_0_clk/X (sg13g2_buf_4)  0.188    1.594 ^

That trunk is common to all registers, so it costs no skew, but below it
the tree balanced every branch against it and against the four clock gates
and grew further single-fanout stages. The divergent part of each clock
path was about 2.2 ns long, and with 5% early and late derates that part
costs setup slack on every path. The leaves were already full (eight sinks
in almost every cluster), so the depth came from the upper levels alone.

Fix
---

The distance limit was dropped and ``sg13g2_buf_16`` was allowed in the
tree as well as at its root. The builder then drives the trunk with large
cells over longer spans. Both trees below were built on the same placed
database and then repaired for setup and hold.

.. list-table::
   :header-rows: 1

   * - Tree
     - Levels
     - Buffers
     - Insertion delay (ns)
     - Skew (ps)
     - Setup WNS after repair (ns)
   * - 200 um limit
     - 25 to 26
     - 2,938
     - 3.18 to 3.29
     - 120
     - +0.745
   * - 400 um limit
     - 18 to 19
     - 3,054
     - 2.54 to 2.74
     - 201
     - +0.758
   * - no limit
     - 9 to 12
     - 2,594
     - 1.81 to 2.02
     - 207
     - +0.883

On the next full run the project's clock report measured 1.96 to 2.13 ns
(mean 2.07 ns) and 171 ps of skew for ``clk``, and 0.43 to 0.44 ns and
8 ps for ``pclk``, on the extracted layout at the slow corner. Every SRAM
clock pin is reached 0.14 to 0.19 ns before the mean of its capture
registers, which helps the read paths.

Not checked here: hold at the fast corner on extracted wires, which the
routed run records.
