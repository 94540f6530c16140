Timing ECO on the routed database
=================================

The ECO stage (``make final ROUTED=eco``) repairs the last timing misses
on the routed database without touching the rest of the layout. It reads
the routed database, extracts it (or reads a sign-off run's parasitics
from ``ECO_PARASITICS``), repairs setup with no pin swaps or gate copies
and hold with a 50 ps margin, locks every cell that was placed before,
legalizes only the new and resized cells, strips the wires of the nets
that touch them, and routes those nets again, with antenna repair and a
second detailed route ahead of the fill.

It was tried on the routed database of the run from a fresh synthesis,
whose hold slack at the fast corner was only +0.042 ns on our own
extraction. The endpoints under the 50 ps margin were SRAM data inputs, the
worst ``g_lane[1].u_lane.u_state_sram.u_macro/A_DIN[1]`` at +0.042 ns,
and the repair padded them with 102 buffers and 15 resized cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - Setup WNS, slow (ns)
     - +1.004
     - +1.004
   * - Hold WNS, fast (ns)
     - +0.042
     - +0.097
   * - New or resized cells
     -
     - 117
   * - Nets routed again
     -
     - 223
   * - Router violations after the ECO route
     -
     - 18 in the first pass, 0 at the end
   * - Rule check and antenna check of the result
     - 0, 0
     - 0, 0

Sign-off's own extraction of the same routed database, without the ECO,
gave +0.029 ns of hold at the fast corner, which is met but leaves nothing
for the differences between the two extractions. The ECO therefore became
part of the default build (``make final`` takes the ECO's database, and
``ROUTED=route`` skips it). On the next run it added 51 cells and routed
100 nets again, for +1.024 ns setup and +0.093 ns hold on our extraction.
