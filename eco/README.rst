Metal-only respin
=================

The respin makes two changes to the routed base database with spare cells
only. Every cell stays where the base put it, the layers below Metal1 stay
as they are, and only wires and vias on Metal1 and up are new. Both changes
are patches on the frozen RTL, and ``make respin`` applies them to a copy of
``rtl/`` under ``build/respin/rtl/``, so ``rtl/`` itself never changes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Change
     - Behaviour
     - Patch
   * - Vertically causal context
     - With code-block style bit 3 set, each lane treats the stripe below as
       insignificant for the bottom row of every stripe, in every context
       and in the run-length test
     - ``vcausal.patch``: the coder's ``below_sig`` and ``below_sign`` are
       ANDed with the inverse of ``code_desc_style[3]``
   * - Shift underrun
     - ``STATUS`` bit 3, sticky, set when a dispatched block has
       ``bg_nonzero`` and ``bg_msb >= s``, cleared by writing 1, read back
       through the snapshot
     - ``underrun.patch``: ``stat_underrun`` from the scaler, ``status[3]``,
       ``snap_data[36]`` and ``snap_clear[3]`` in the register file

With both patches the style bit 3 is no longer reserved, and ``STATUS`` bit 3
reads the flag instead of 0. Everything else on the ports is as in the base.

How the changes are made
------------------------

We synthesize the patched RTL with the base's synthesis script and compare
it with the base's final netlist by random vectors on every register's next
state and every output (``netlist_patch.py diff``). That lists the changed
logic. For the trial database it was the next state of 11 op FIFO registers
in the lanes, ``u_regs.prdata[3]``, and three registers that the base lacks
(``u_core_regs.status[3]``, ``u_core_regs.snap_data[36]``,
``u_regs.snap_clear[3]``).

Each change is then written as a short list of spare cells in
``vcausal.eco`` and ``underrun.eco``. A cell names its inputs and output by
registers of the RTL (``q:REG``, ``pin:REG/PIN``), by ports, by new nets, or
by a tap, which is a net of the base netlist found by its function of
registers and ports. The same script checks that the base netlist with the
cells added equals the patched netlist at every compare point, and writes
the plan for the layout. A random start value is shared by the registers of
both netlists, and the APB address is drawn from the register map, because
the ``STATUS`` decode would otherwise almost never be hit.

A line of a change file is ``NAME KIND OUTPUT PIN=SOURCE ...``, with
``KIND`` one of ``nand2``, ``nor2``, ``mux2``, ``a21o`` and ``flop``. A tap
line, ``tap NAME EXPRESSION``, names a base net by a Python expression of
ports ``P('name')`` and register outputs ``R('name')``, and the check stops
unless some net other than a port computes it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reference
     - Meaning
   * - ``q:REG``
     - the output net of register ``REG``, named as in the RTL
   * - ``pin:REG/PIN``
     - the net on a pin of that register
   * - ``drv:REG/PIN/PIN2``
     - the net on pin ``PIN2`` of the cell that drives ``REG/PIN``; as an
       output, that pin moves to the new cell
   * - ``tap:NAME``, ``new:NAME``
     - a tap, or a net that a cell of the change drives
   * - ``low``, ``high``
     - the cluster's tie-low net, or a tie-high cell nearby
   * - ``loads:q:REG`` (output)
     - every load of the register's output moves to the new cell, but for
       its own hold multiplexer and scan data pins

Two points need care in the base netlist:

- The coder's ``below_sig`` registers have an enable, so their own hold
  multiplexer reads the output too. Those cells keep the ungated value, and
  only the other loads move to the gate. Scan data pins stay as well.
- The read-back of ``prdata[3]`` reaches its flop inverted through the
  hold multiplexer, so the ``STATUS`` term is added as an AND on the
  inverted value (``drv:u_regs.prdata[3]/D/A2``).

``flow/eco_respin.tcl`` runs on the routed base database. Each cell of the
plan takes the nearest free spare of its kind to the mean position of its
nets, its inputs move off the cluster's tie net, and the loads move to its
output. A flop must be a spare that the base already hung on a leaf of the
right clock (``clk`` in the core, ``pclk`` at the west end), so the clock
tree gains no sink. A flop without reset in the RTL takes a tie-high cell
with a load to spare. Each new flop is stitched into the scan chain of the
nearest flop of its clock, ahead of it, and takes the nearest branch of the
scan-enable tree that is below the fanout limit of 8. Every net whose pins
changed loses its wires, and the global and detailed routers run again on
those nets only. The script stops if the instance count changes or a net
that gained loads drives more than 8 pins.

Status on the frozen base
-------------------------

On the final database that ``make gds`` built at commit 86147d (the same
flow inputs as the frozen design), ``make respin`` gave the patched base
equal to the patched netlist at all 12,941 registers with 33 cells, the
equivalence checker's EQUIVALENT against the patched RTL, and an empty XOR
on the 11 layers below Metal1. The respin's first whole sign-off run on
that database passed 26 checks, including ``frozen``, ``drc``, ``lvs``,
``routing``, ``equiv``, ``crossings`` and timing in all three modes and
corners, and failed on the old three-case testbench: ``gatesim`` (that
bench counted words that a random start state put on ``cs_*`` before the
reset), ``mutants`` (23 of 30), ``power`` and ``ir`` (the bench file was
replaced while the run went on) and ``record`` (no recorded row yet). The
bench is now the base testbench, patched (``bench.patch``), which runs
all twelve base runs with STATUS bit 3 predicted, and the three respin
cases after three of them (``runs/respin_bench.rst``).

Timing of that run against the base's whole run on the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Respin
   * - setup slack, func, slow
     - +1.011 ns
     - +0.243 ns
   * - hold slack, func, fast
     - +0.085 ns
     - +0.085 ns
   * - router violations, DRC
     - 0, 0
     - 0, 0

The new worst setup path runs from ``g_lane[2].u_lane.code_desc_style[3]``
through the change 1 multiplexer on ``spare_443_3``, which sits 92 um from
its nets, into ``queue_count[2]`` of the same lane. The reroute did not
touch hold: the worst hold path at the fast corner is the base's.

Cells
-----

Every cell of both changes is a spare of the base: ``spare_C_N`` is slot
``N`` of cluster ``C``. Change 1 uses 9 gates and change 2 uses 21 gates
and 3 flops, so each stays within 30. The spare flops are stitched into
scan chains 0 and 7 in metal. The table is taken from the layout step's
``cells.txt`` of the run above.

.. list-table::
   :header-rows: 1

   * - Change
     - NAND2
     - NOR2
     - MUX2
     - A21O
     - Scan flop
     - Total
   * - Vertically causal context
     - 0
     - 0
     - 9
     - 0
     - 0
     - 9
   * - Shift underrun
     - 2
     - 2
     - 8
     - 9
     - 3
     - 24

Change 1:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Cell of the change
     - Kind
     - Spare used
   * - ``lane0_below0``
     - MUX2
     - ``spare_379_3``
   * - ``lane0_below1``
     - MUX2
     - ``spare_380_3``
   * - ``lane0_below2``
     - MUX2
     - ``spare_340_3``
   * - ``lane1_below0``
     - MUX2
     - ``spare_162_3``
   * - ``lane1_below1``
     - MUX2
     - ``spare_201_3``
   * - ``lane1_below2``
     - MUX2
     - ``spare_200_3``
   * - ``lane2_below0``
     - MUX2
     - ``spare_405_3``
   * - ``lane2_below1``
     - MUX2
     - ``spare_328_3``
   * - ``lane2_below2``
     - MUX2
     - ``spare_443_3``

Change 2:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Cell of the change
     - Kind
     - Spare used
   * - ``compare0``
     - MUX2
     - ``spare_197_3``
   * - ``and1``
     - A21O
     - ``spare_197_4``
   * - ``or1``
     - A21O
     - ``spare_198_4``
   * - ``compare1``
     - MUX2
     - ``spare_198_3``
   * - ``and2``
     - A21O
     - ``spare_237_4``
   * - ``or2``
     - A21O
     - ``spare_199_4``
   * - ``compare2``
     - MUX2
     - ``spare_238_3``
   * - ``and3``
     - A21O
     - ``spare_238_4``
   * - ``or3``
     - A21O
     - ``spare_276_4``
   * - ``compare3``
     - MUX2
     - ``spare_237_3``
   * - ``idle01``
     - NOR2
     - ``spare_237_2``
   * - ``idle``
     - MUX2
     - ``spare_276_3``
   * - ``reached``
     - NAND2
     - ``spare_237_1``
   * - ``underrun``
     - NOR2
     - ``spare_276_2``
   * - ``keep``
     - NAND2
     - ``spare_534_1``
   * - ``next``
     - A21O
     - ``spare_190_4``
   * - ``status``
     - scan flop
     - ``spare_186_0``
   * - ``snap``
     - MUX2
     - ``spare_146_3``
   * - ``snapshot``
     - scan flop
     - ``spare_145_0``
   * - ``clear``
     - MUX2
     - ``spare_143_3``
   * - ``hold``
     - MUX2
     - ``spare_535_3``
   * - ``mask``
     - scan flop
     - ``spare_535_0``
   * - ``select``
     - A21O
     - ``spare_144_4``
   * - ``read``
     - A21O
     - ``spare_143_4``

Change 1 is three multiplexers a lane, with ``A1`` on the cluster's tie net,
so the mux passes ``below_sig`` only while style bit 3 is clear.
``below_sign`` needs no gate, because every context reads it together with
``below_sig[1]``. The equivalence proof below covers that.

Change 2 has a 4-bit compare of ``bg_msb`` with the descriptor's ``s`` (ten
cells, least significant bit first), the dispatch and background test (four),
the flag with set and clear (two and a flop), the snapshot bit (one and a
flop), the clear-mask bit (two and a flop) and the read-back (two).

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Command
     - Fails on
   * - Patch equal to the patched RTL
     - ``netlist_patch.py diff`` with ``--patch``, in ``make respin``
     - any compare point that differs, a tap that matches no net
   * - Equivalence of the respin netlist
     - ``make respin-equiv``, both changes, and ``make respin-each``, each
       change alone on its own copy
     - a difference, or no answer
   * - Base-layer XOR
     - ``make respin-xor`` (``scripts/gds_xor.py``)
     - any shape on a layer below Metal1 that differs from the base GDS
   * - Testbench
     - ``make respin-bench``, and ``signoff run
       signoff/mortirolo_bpc_respin.toml --only design,bench``
     - a word of ``cs_*`` that differs from the model in any base run or
       respin case, ``STATUS`` bit 3 other than predicted at the end of a
       base run, or, in a respin case, wrong after a tile, on a second
       read, after a W1C of bits 2:0, after a W1C of bit 3, or set again
       after a clear written while the core is idle
   * - Frozen base
     - ``make respin-signoff`` (check ``frozen``)
     - a moved or removed cell, a changed base layer, clock tree, pin or
       outline

The respin's testbench is the base testbench with ``bench.patch`` applied
to a copy (``build/respin/tb/``) and ``respin_bench.svh`` included. Base
runs write every style with bit 3 clear and predict bit 3 from the
coefficients and the dilated mask. The respin cases are those that
``model/gen_respin.py`` writes. ``respin_causal`` has a causal tile, the same data with style 0,
and a causal tile with context reset and segmentation symbols.
``respin_underrun`` puts the largest background magnitude on both sides of
2^s (16383 at s = 14, 8192 and 8191 at s = 13, an all-zero tile and a
magnitude of 1 at s = 0), then two tiles whose ROI coefficients reach 2^s
while every background coefficient stays below it, so the flag must stay
clear. In the first (s = 9) one LL3 coefficient is ROI only through the
mask dilation at all three levels. ``respin_underrun_clear`` is one tile at
s = 4 in which only the last block reaches 2^s (16 on its last coefficient),
so the scaler's held ``bg_msb``, ``bg_nonzero`` and descriptor still meet
the compare once the tile is done. It runs after the ``idle`` run, and the
bench clears bit 3 after 1,000 idle cycles with ``BUSY`` low and expects it
to stay clear for 1,000 more (``runs/respin_underrun_clear.rst``).
``respin_workload`` is the base workload, streamed tile after tile, for the
throughput figures. Each check was seen to fail: the
bench on the base RTL (wrong words in the causal tiles, and bit 3 reading 0
in 8 of the 12 runs),
the patch check with the underrun change alone (11 lane registers differ),
and the XOR on a copy of the base GDS with one cell moved by one site.

Trial on the first routed database
----------------------------------

The back end's first routed database came from RTL that had already moved
on, so no proof against it was possible. The trial therefore ran on a base
that ``make final`` built from one RTL snapshot into its own folder, with the
project's flow scripts unchanged, so that the base netlist and the patched
RTL come from the same sources::

  make -f Makefile -f eco/respin.mk RESPIN_BASE=build/eco/base/final \
    RESPIN_RTL_SOURCE=build/eco/base_rtl RESPIN_CHAINS=build/eco/base/place/scan_chains.txt respin

.. list-table::
   :header-rows: 1

   * - Result
     - Base
     - Respin
   * - Cells of change 1 and 2
     -
     - 9 and 24 (30 at most each)
   * - Instances
     - 258,747
     - 258,747
   * - Nets rerouted
     -
     - 94, on Metal2 to Metal5 with pins on Metal1
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Setup WNS at the slow corner, func
     - 1.004 ns
     - 0.755 ns
   * - Hold WNS, func
     - 0.042 ns
     - 0.043 ns
   * - Worst hold through a new cell
     -
     - 0.213 ns
   * - Largest distance from a spare to its nets
     -
     - 134 um (``or3`` of the compare)
   * - Equivalence with the patched RTL, both changes and each alone
     -
     - equivalent, about 65 s each
   * - XOR below Metal1 (11 layers), both changes and each alone
     -
     - empty
   * - Scan shift, every chain in the new order
     - 
     - pass (chain 0 gains two flops, chain 7 one)
   * - Sign-off setup and hold, func, with sign-off extraction
     -
     - +0.537 ns at the slow corner, +0.029 ns at the fast corner
   * - Sign-off checks lock, design, bench, goals, frozen, equiv,
       structure, crossings, placement, routing, antenna, electrical,
       clocks
     -
     - pass
   * - Bench: cycles per coefficient, coded planes, MQ decisions
     -
     - 4.916, 21.78, 14.30

The respin's worst setup path now runs through change 1: lane 2's
``code_desc_style[3]`` through a gate of the row below to
``u_coder.right[4]``. The base and respin WNS in the table come from the
layout script's own extraction at the slow corner, the sign-off figures from
the sign-off run.

Sign-off's ``slack`` fails only in ``scan_capture``, from ``scan_en`` to the
lanes' scan-enable pins (-20.01 ns at the slow corner). The base built from
the same snapshot misses by -19.96 ns on the same endpoint, so this is the
base's open item. Sign-off's ``rtl`` check finds the next state of 57
registers of the MQ coders (``ctx_mps``, ``code_mps``) different from the
RTL on the respin, and the same 57 on the base, so the respin adds nothing
there either. The first sign-off run of the respin found two faults of its
own, which the script now avoids: a scan-enable branch at 9 loads, and
``apb_pwdata[3]`` taken before its port buffer. DRC, LVS, IR drop, power,
coverage, mutants and gate-level simulation have not been run on the respin.

A copy of the respin netlist with one wrong input on the compare's first
mux was not proven equal: the equivalence checker still had no answer after
25 minutes, when the run was stopped. A failing proof therefore shows as a
run that does not pass, not as a quick counterexample, and the random-vector
patch check is the quick one.

Notes for the base
------------------

- Change 2 leans on four nets of the base netlist that the RTL does not
  name: the ``STATUS`` write decode, the start of an APB access, the
  snapshot take, and the ``STATUS`` read select that synthesis built for
  ``BUSY``. The check finds them by function, and stops if one is missing.
  A later synthesis may build the read select differently, and then
  ``underrun.eco`` needs a new read-back.
- The spare flops' clock leaves hold no chain flop, so new flops join a
  chain at the nearest chain flop of the same clock, which may sit behind a
  lane's clock gate. Its shift hold then depends on the skew between the
  two leaves.
- The scan-enable tree and the shared tie-high nets of flops without reset
  are built up to 8 loads a branch. The respin finds branches with room
  today, but a base whose trees are full everywhere would leave new flops
  without a legal scan enable.
