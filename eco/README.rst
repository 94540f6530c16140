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
logic. On the release 1.1 base it was the next state of 57 registers in
the lanes (mostly the decision FIFO's staged ops, and the coder's state
write data and the summary's significance updates), ``u_regs.prdata[3]``,
and three registers that the base lacks (``u_core_regs.status[3]``,
``u_core_regs.snap_data[36]``, ``u_regs.snap_clear[3]``).

Each change is then written as a short list of spare cells in
``vcausal.eco`` and ``underrun.eco``. A cell names its inputs and output by
registers of the RTL (``q:REG``, ``pin:REG/PIN``), by ports, by new nets, or
by a tap, which is a net of the base netlist found by its function of
registers and ports. The same script checks that the base netlist with the
cells added equals the patched netlist at every compare point, and writes
the plan for the layout. A random start value is shared by the registers of
both netlists, and the APB address is drawn from the register map, because
the ``STATUS`` decode would otherwise almost never be hit.

The check draws eight rounds of 512 vectors, each from its own seed, and a
compare point that differs in any round fails it. On the release 1.1 base a
single round left the change of lane 0 unobserved and passed a patch with a
gate of lane 2 left out. Eight rounds catch every dropped gate that we
tried (``lane0_below0``, ``lane0_below2``, ``lane1_below1`` and
``lane2_below2``) and take about 25 s. The sign-off fault
``respin_gate_dropped`` keeps that case.

A line of a change file is ``NAME KIND OUTPUT PIN=SOURCE ...``, with
``KIND`` one of ``nand2``, ``nor2``, ``mux2``, ``a21o`` and ``flop``. An
optional ``near=REF,REF..`` places the cell at the mean of those objects
(``q:REG`` for a register, ``cell:NAME`` for a cell of the change placed
before it) instead of the mean of its nets, for a repeater half way along
a long net or a flop beside its loads. A tap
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
     - the net on a pin of that register; as an output, that pin moves to
       the new cell
   * - ``drv:REG/PIN/PIN2``
     - the net on pin ``PIN2`` of the cell that drives ``REG/PIN``; as an
       output, that pin moves to the new cell
   * - ``tap:NAME``, ``new:NAME``
     - a tap, or a net that a cell of the change drives
   * - ``low``, ``high``
     - the cluster's tie-low net, or a tie-high cell nearby
   * - ``loads:q:REG`` (output)
     - every load of the register's output moves to the new cell, but for
       its own hold multiplexer, scan data pins and a buffer or delay cell
       that leads to scan data pins alone

Repair and scan stitching leave many register outputs at the kit's fanout
limit of 8 pins. A source net that is already at the limit is therefore
replaced by another net of its buffer tree with room for one more load,
first below it (through buffers, or through pairs of inverters) and then
below each buffer above it. A net that the new
cell takes on two pins counts twice. Clock pins are taken as they are,
because the spare flops already sit on their leaves. Where no net of the
tree has room, the change file must bring a driver of its own (section
Notes for the base).

Four points need care in the base netlist:

- The coder's ``below_sig`` registers have an enable, so their own hold
  multiplexer reads the output too. Those cells keep the ungated value, and
  only the other loads move to the gate. Scan data pins stay as well, and
  so does a buffer or delay cell whose output leads to scan data pins
  alone, such as a hold buffer of repair in front of the next flop of a
  chain. Behind a gate that cell would force the chain's bit low in shift
  whenever style bit 3 is set. The equivalence proofs hold ``scan_en`` at
  0, so only the scan shift run can see such a fault.
- Some hold paths run through a buffer or inverter that also feeds other
  logic, for example an inverter that synthesis shares or an inverter pair
  of repair. Such a cell stays on the ungated value, and its other loads
  take a gated copy of its output: one more multiplexer of the same
  select, forcing 1 instead of 0 behind an odd number of inverters. The
  patch script adds these copies itself (``lane0_below1_held0`` and so
  on). The release 1.5 base of the flight part has three such cells (two
  in lane 0, one in lane 2) and the derivative's base six (three in lane
  0, two in lane 1, one in lane 2).
- The style flop of a lane already drives two or three loads, and a lane
  can need six multiplexers (lane 0 of the derivative), which would take
  it past the fanout limit of 8. Each lane's multiplexers therefore take
  style bit 3 through a repeater of their own, a spare A21O with ``A2``
  tied high. Change 1 is 15 cells on the flight part (3 A21O and 12 MUX2)
  and 18 on the derivative (3 A21O and 15 MUX2).
- ``STATUS`` bit 3 is read back through an A21O in front of the D pin of
  ``prdata[3]``. It passes the base's value, which is 0 for a ``STATUS``
  read, and ORs in the snapshot bit in the cycle in which a ``STATUS`` read
  takes its snapshot. That cycle is formed from the register file's
  ``state[0]`` and the synchronized acknowledge, together with a tap of the
  ``STATUS`` read select. The base's own load enable of ``prdata[3]`` is not
  used, because synthesis and repair build it differently in every netlist.
  The acknowledge synchronizer resets to 1, so its second stage holds the
  complement, and a NOR takes it as it is.

The base also has no ``STATUS`` write decode of its own that a tap could
find, since synthesis folds ``apb_pwrite`` into wider terms. Change 2 taps
the address decode and ANDs ``apb_pwrite`` in itself, in a spare
multiplexer.

``flow/eco_respin.tcl`` runs on the routed base database. Each cell of the
plan takes the nearest free spare of its kind to the mean position of its
nets, its inputs move off the cluster's tie net, and the loads move to its
output. A flop must be a spare that the base already hung on a leaf of the
right clock (``clk`` in the core, ``pclk`` at the west end), so the clock
tree gains no sink. A flop without reset in the RTL takes a tie-high cell
with a load to spare. Each new flop is stitched into the scan chain of the
nearest flop of its clock, ahead of it, and takes the nearest branch of the
scan-enable tree that is below the fanout limit of 8. A chain flop whose
scan data comes from a synchronizer's first stage is passed over, so the
two stages stay next to each other. Every net whose pins
changed loses its wires, and the global and detailed routers run again on
those nets only. The script stops if the instance count changes or a net
that gained loads drives more than 8 pins.

Status on the frozen base
-------------------------

Release 1.5 has new bases. The core registers gained four flops for the
register crossing under a core reset alone (``cfg_req_fresh``,
``snap_req_fresh`` and a two-stage fill marker), so both outlines were laid
out again from synthesis with the settings of release 1.4.1, and the
respins were made again on the new routed bases (run record "Release 1.5:
core reset repair"). The checks below are those of the flight part's
respin, whose final DEF (sha256 begins ``5f6ca1ba``) stands on the base's
(``586d0172``), from the release run of release 1.5, which built the
same files.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - Patch check, both changes
     - PATCH EQUAL at all 12,945 registers with 43 cells
   * - Equivalence with the patched RTL, both changes and each alone
     - EQUIVALENT (exit 0), both changes and each alone
   * - XOR below Metal1 (11 layers), both changes
     - empty, 0 differing shapes
   * - XOR below Metal1, each change alone
     - empty, 0 differing shapes
   * - Respin testbench
     - 12 of 12 runs pass, 4 of them with a respin case
   * - Scan shift, every chain in the new order
     - 8 chains, 0 errors
   * - Respin sign-off
     - SIGNOFF PASS, 0 changes to placement, base layers, clock tree,
       pins and outline

Sign-off figures of the respin against the base at 6.667 ns, from the
release run of release 1.5 (commit 6af2a59):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Respin
   * - setup slack, func, slow
     - +0.259 ns
     - +0.256 ns
   * - setup slack, scan shift and scan capture, slow
     - +5.119 ns
     - +3.967 ns
   * - hold slack, fast, func and scan modes
     - +0.090 ns, +0.086 ns
     - +0.090 ns, +0.086 ns
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - power on the workload, typical corner
     - 75.07 mW
     - 75.06 mW

The respin's worst setup path now runs through change 1, from lane 0's
``code_desc_style[3]`` through its repeater (``spare_379_4``, 0.54 ns) and
the gated copy ``lane0_below1_held0`` (``spare_594_5``, 0.30 ns) to the
decision FIFO's ``staged[0]``, an endpoint that had +0.607 ns in the base.
The base's own worst path, a summary path of lane 1 (``scan_none_sig[3]``
to ``scan_above_sig[14]``), keeps its +0.259 ns. Every multiplexer of
change 1 sits within 19.4 um of its nets and every repeater within 46 um.
The respin's scan setup falls to +3.967 ns on change 2's crossing from the
clear-mask flop (``spare_144_0``, on ``pclk``) to the status flop
(``spare_152_0``, on ``clk``), which the constraints bound to one core
period in every mode.

The derivative's respin (final DEF ``99090128`` on the base's
``3bdd43e2``) gave PATCH EQUAL at 12,945 registers with 46 cells,
EQUIVALENT for both changes, an empty XOR, 12 passing bench runs and 8
chains shifted without error. Sign-off's extraction gives it +0.254 ns of
setup against the base's +0.353 ns, on a path from lane 0's style bit
through its repeater, and +0.051 ns of hold at the fast corner against
+0.087 ns, on the shift path out of its snapshot flop (section Notes for
the base).

From release 1.2 to release 1.4.1 the base and the respin were the same
files (release run of commit a59a1b3, run record "Release 1.2", and each
later release run). The respin took 39 cells (12 and 27) and signed off at
+0.272 ns of setup against the base's +0.274 ns, through the base's worst
path, with every change 1 multiplexer within 8.4 um of its nets but one
gated copy (50.3 um). Its scan setup was +4.108 ns against +5.314 ns, its
hold +0.077 ns as on the base, and its power 74.5 mW against 74.6 mW.

In release 1.1 (release run of commit d4bbcd1) the respin took 36 cells (9
and 27) and signed off at +0.379 ns of setup against the base's +1.050 ns,
at 8.333 ns, through a change 1 multiplexer 23 um from its nets.

In release 1.0 (release run of commit 66072b7, run record "Release 1.0")
the respin took 33 cells (9 and 24). Its sign-off gave +0.243 ns of setup
against the base's +1.011 ns, through a change 1 multiplexer on
``spare_443_3`` 92 um from its nets, and +0.085 ns of hold on both.

Cells
-----

Every cell of both changes is a spare of the base: ``spare_C_N`` is slot
``N`` of cluster ``C``. On the flight part change 1 uses 15 gates (three
repeaters, nine multiplexers and three gated copies of shared hold paths),
and change 2 uses 25 gates and 3 flops, so each stays within 30. The spare
flops are stitched in metal into scan chain 1 (the status and snapshot
flops, 1,840 flops) and chain 7 (the clear-mask flop, 75 flops), on the
derivative as well. Clusters 594 to 596 are the change 1 clusters that the
placement puts beside each lane's row-below registers (506 to 508 on the
derivative). The tables are taken from the layout step's ``cells.txt`` in
the release 1.5 build.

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
     - 12
     - 3
     - 0
     - 15
   * - Vertically causal context, derivative
     - 0
     - 0
     - 15
     - 3
     - 0
     - 18
   * - Shift underrun, both outlines
     - 2
     - 3
     - 10
     - 10
     - 3
     - 28

Change 1 on the flight part:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Cell of the change
     - Kind
     - Spare used
   * - ``lane0_style``
     - A21O
     - ``spare_379_4``
   * - ``lane0_below0``
     - MUX2
     - ``spare_594_4``
   * - ``lane0_below1_held0``
     - MUX2
     - ``spare_594_5``
   * - ``lane0_below1_held1``
     - MUX2
     - ``spare_594_3``
   * - ``lane0_below1``
     - MUX2
     - ``spare_594_6``
   * - ``lane0_below2``
     - MUX2
     - ``spare_594_1``
   * - ``lane1_style``
     - A21O
     - ``spare_202_4``
   * - ``lane1_below0``
     - MUX2
     - ``spare_595_0``
   * - ``lane1_below1``
     - MUX2
     - ``spare_595_1``
   * - ``lane1_below2``
     - MUX2
     - ``spare_595_5``
   * - ``lane2_style``
     - A21O
     - ``spare_409_4``
   * - ``lane2_below0``
     - MUX2
     - ``spare_596_6``
   * - ``lane2_below1_held0``
     - MUX2
     - ``spare_596_3``
   * - ``lane2_below1``
     - MUX2
     - ``spare_409_3``
   * - ``lane2_below2``
     - MUX2
     - ``spare_596_4``

Change 2 on the flight part:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Cell of the change
     - Kind
     - Spare used
   * - ``compare0``
     - MUX2
     - ``spare_236_3``
   * - ``and1``
     - A21O
     - ``spare_236_4``
   * - ``or1``
     - A21O
     - ``spare_275_4``
   * - ``compare1``
     - MUX2
     - ``spare_275_3``
   * - ``and2``
     - A21O
     - ``spare_274_4``
   * - ``or2``
     - A21O
     - ``spare_276_4``
   * - ``compare2``
     - MUX2
     - ``spare_274_3``
   * - ``and3``
     - A21O
     - ``spare_313_4``
   * - ``or3``
     - A21O
     - ``spare_273_4``
   * - ``compare3``
     - MUX2
     - ``spare_312_3``
   * - ``idle01``
     - NOR2
     - ``spare_275_2``
   * - ``idle``
     - MUX2
     - ``spare_276_3``
   * - ``reached``
     - NAND2
     - ``spare_274_1``
   * - ``underrun``
     - NOR2
     - ``spare_276_2``
   * - ``fresh``
     - A21O
     - ``spare_110_4``
   * - ``take``
     - MUX2
     - ``spare_110_3``
   * - ``keep``
     - NAND2
     - ``spare_110_1``
   * - ``next``
     - A21O
     - ``spare_193_4``
   * - ``status``
     - scan flop
     - ``spare_152_0``
   * - ``snap``
     - MUX2
     - ``spare_111_3``
   * - ``snapshot``
     - scan flop
     - ``spare_111_0``
   * - ``write``
     - MUX2
     - ``spare_143_3``
   * - ``clear``
     - MUX2
     - ``spare_145_3``
   * - ``hold``
     - MUX2
     - ``spare_146_3``
   * - ``mask``
     - scan flop
     - ``spare_144_0``
   * - ``ack_wait``
     - NOR2
     - ``spare_149_2``
   * - ``load``
     - A21O
     - ``spare_149_4``
   * - ``read``
     - A21O
     - ``spare_150_4``

Change 1 is a repeater and three multiplexers a lane, with ``A1`` on the
cluster's tie net, so the mux passes ``below_sig`` only while style bit 3
is clear, and a gated copy for each buffer or inverter that a hold path
shares. ``below_sign`` needs no gate, because every context reads it
together with ``below_sig[1]``. The equivalence proof below covers that.

Change 2 has a 4-bit compare of ``bg_msb`` with the descriptor's ``s`` (ten
cells, least significant bit first) and the dispatch and background test
(four). The flag takes four gates and a flop: the snapshot take (``fresh``
and ``take``) and the set and clear. The base's own take net has no load
to spare, so the change forms its take from the synchronized request,
``snap_req_fresh`` and ``snap_ack``, as the base does since release 1.5. A
snapshot request left up across a core reset is therefore never taken.
The snapshot bit takes one gate and a flop, the clear-mask bit with its
``STATUS`` write decode three and a flop, and the read-back three.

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
     - any compare point that differs in one of eight rounds of vectors,
       a tap that matches no net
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
``model/gen_respin.py`` writes. ``respin_causal`` has a causal tile, the
same data with style 0, and a causal tile with context reset and
segmentation symbols.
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
throughput figures. Each check was seen to fail: the bench on the base RTL
(wrong words in the causal tiles, and bit 3 reading 0 in 8 of the 12
runs), the patch check with the underrun change alone (11 lane registers
differ on the release 1.0 base) and with one gate of change 1 left out, and
the XOR on a copy of the base GDS with one cell moved by one site.

Trials before each base was frozen
----------------------------------

Change 1 sits in the cone of context formation, and a metal-only change
cannot retime a path once the base is frozen. Both changes were therefore
tried on the first routed database of each release before that base was
frozen.

In release 1.0 the trial ran on a base that ``make final`` built from one
RTL snapshot before the freeze, with the patched RTL made from the same
sources. It took 9 and 24 cells, and the respin's sign-off timing gave
+0.537 ns of setup at the slow corner. In release 1.1 the trial ran on the
first layout of the gated lanes (run record "Respin trial on the first
release 1.1 base"). It took 9 and 25 cells and left +0.556 ns of setup on
the layout script's extraction, positive as finding P2 of the release 1.1
design review requires. In release 1.2 the trials ran on each candidate
base at 150 MHz and were timed by sign-off's own extraction, as finding F1
asks, until one left +0.272 ns (at least +0.2 ns was required); that base
was frozen (run record "Respin trial at 150 MHz").

In release 1.5 the repaired RTL was laid out again on both outlines, and
the three respins were made again on the new bases before any sign-off
run (run record "Release 1.5: core reset repair"). Three faults showed,
and each was fixed in the patch script or a change file, not in the
design. The flight part's first respin failed its scan shift on chain 3
with 19 errors, because change 1's gate of lane 1's ``below_sig[1]`` had taken over a hold
buffer (``hold20834``) whose only load is the scan data pin of the scaler
flop next in the chain. The patch script now leaves such a cell on the
ungated net. On the derivative the patch script stopped, because lane 0's
style bit had no net with room for six multiplexers, and change 1 now
drives each lane's gates through a repeater. On the second respin it
stopped at ``cfg_start``, whose net drives 8 pins, and change 3 now taps
its complement. Sign-off's extraction then gave +0.256 ns of setup on the
first respin and +0.254 ns on the derivative's, above the +0.2 ns that
the specification asks of a trial (section Respin reserve), and +0.256 ns
on the second respin.

The release 1.1 trial needed three fixes to the change files and the patch
script, none to the design. The final base needed four more, described
above: the ``STATUS`` write decode, the read-back formed from registers,
the fanout rule over whole buffer trees, and eight rounds of vectors.

A copy of the respin netlist with one wrong input on the compare's first
mux was not proven equal: the equivalence checker still had no answer after
25 minutes, when the run was stopped. A failing proof therefore shows as a
run that does not pass, not as a quick counterexample, and the random-vector
patch check is the quick one.

Notes for the base
------------------

- Change 2 leans on three nets of the base netlist that the RTL does not
  name: the ``STATUS`` address decode, the start of an APB access, and the
  ``STATUS`` read select that synthesis built for ``BUSY``. It also takes
  ``apb_pwrite`` and ``apb_pwdata[3]`` behind their port buffers. The check
  finds these by function and stops if one is missing. A later synthesis
  may fold them into other terms, and then ``underrun.eco`` needs new taps
  or must form the terms from registers, as it now does for the snapshot
  take and the read-back.
- The spare flops' clock leaves hold no chain flop, so new flops join a
  chain at the nearest chain flop of the same clock, which may sit behind a
  clock gate. Its shift hold then depends on the skew between the two
  leaves. In release 1.1 the snapshot flop joins chain 0 ahead of a summary
  flop of lane 0, with +0.144 ns of hold at the fast corner. In release 1.5
  the derivative's snapshot flop joins chain 1 ahead of a decision FIFO
  flop of lane 0, and that shift path is its respin's worst hold (+0.051 ns
  at the fast corner). A new flop never goes ahead of a chain flop whose
  scan data comes from a synchronizer's first stage, because the two
  stages must follow each other on the chain (review finding R11). On the
  release 1.5 flight base the nearest ``pclk`` chain flop of the
  clear-mask flop was the APB reset synchronizer's second stage, and the
  layout script now passes over it (``u_regs.prdata[26]`` takes the flop
  instead).
- Register outputs, the scan-enable tree and the shared tie-high nets of
  flops without reset are built up to 8 loads a branch, and a net at the
  limit with no buffer tree below it leaves a change without a legal
  source. This happened twice on the release 1.5 bases, with lane 0's
  style bit on the derivative (three loads, six multiplexers to add) and
  with ``cfg_start`` in the register file (8 loads). The change files now
  bring their own source in such a case. Change 1 repeats each lane's
  style bit in a spare A21O, and change 3 taps the complement of
  ``cfg_start``, which synthesis built as a net of its own, with its
  multiplexers' inputs swapped.

Second respin: lane isolation
-----------------------------

``mortirolo_bpc_respin2`` keeps changes 1 and 2 and adds change 3, lane
isolation (``CTRL.LANE_OFF``, the specification's section Second metal-only
respin). ``make respin2`` builds it into ``build/respin2/`` with the same
recipes and scripts as the first respin, on the first respin's routed
database (``build/respin/respin``) instead of the base's:

- ``laneoff.patch`` is applied to the RTL after ``vcausal.patch`` and
  ``underrun.patch``, and ``laneoff_bench.patch`` to the bench after
  ``bench.patch``. The patch check compares the synthesized RTL of all
  three changes with the first respin's final netlist plus
  ``laneoff.eco``. The first respin's flops are spares, so the check names
  each by its output net, which the first respin named after its register.
- Only the spares that changes 1 and 2 left free can serve, since a spare
  whose output is on a net is taken.
- The XOR is against the base's GDS, and the sign-off configuration's
  ``[frozen]`` table against the base's final DEF.
- ``make respin2-each`` builds change 3 alone on the base, the proof of
  its logic without changes 1 and 2. ``make handoff-respin2`` delivers the
  database, netlist, views and constraints with the proofs of all three
  changes in ``build/handoff_respin2/``; ``make handoff`` makes it too for
  the flight part, beside ``build/handoff/``.
- ``make respin2-change-picture`` draws the change's cells and the routed
  nets that they drive over the layout (``scripts/change_picture.py``).
  The figure below is its picture of the release 1.5 build.

.. figure:: ../doc/images/respin2_change.png
   :width: 100%

   Change 3 on the second respin's routed database, drawn from the final
   DEF of the release 1.5 build (sha256 begins 44a00ce1). The four ``pclk``
   flops (red) sit within 170 um of the west edge, beside the register
   file. Two NAND2 repeaters, about 0.75 mm from the west edge, carry
   ``cfg_data`` bits 13:12 to the decode at about 1.1 mm, and a third near
   the decode repeats ``cfg_take`` from the core registers. The three
   ``clk`` copy flops (green), their load multiplexers and the six gating
   multiplexers sit around the scaler's free flags (``half_free_seen``) at
   the west end of lane 1's state SRAM, north of the scaler's main body.
   Blue: the 29 nets that the change drives. Orange: the 35 existing nets
   that it taps or loads. Clock and tie nets and nets of more than 32 pins
   (15 in all) are not drawn.

Change 3 takes 29 cells: 16 MUX2, 2 A21O, 3 NAND2, 1 NOR2 and 7 scan flops,
4 of them on ``pclk`` leaves. From the layout step's ``cells.txt`` in the
release 1.5 build:

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 48

   * - Cell of the change
     - Kind
     - Spare used
     - Job
   * - ``hold_off0``, ``hold_off1``
     - MUX2
     - ``spare_184_3``, ``spare_185_3``
     - load of ``ctrl_lane_off`` on a ``CTRL`` write
   * - ``lane_off0``, ``lane_off1``
     - scan flop
     - ``spare_183_0``, ``spare_182_0``
     - ``ctrl_lane_off[1:0]``, on ``pclk``
   * - ``ctrl_read``
     - MUX2
     - ``spare_106_3``
     - start of a ``CTRL`` access, from the complement of the start
   * - ``read1``, ``read2``
     - A21O
     - ``spare_146_4``, ``spare_145_4``
     - read-back into ``prdata[2:1]``
   * - ``send0``, ``send1``
     - MUX2
     - ``spare_147_3``, ``spare_183_3``
     - load of ``cfg_data[13:12]`` at ``cfg_start``, from its complement
   * - ``word0``, ``word1``
     - scan flop
     - ``spare_143_0``, ``spare_538_0``
     - ``cfg_data[13:12]``, on ``pclk``, without reset
   * - ``repeat12``, ``repeat13``, ``repeat_take``
     - NAND2
     - ``spare_229_1``, ``spare_189_1``, ``spare_193_1``
     - inverting repeaters half way along the two data bits and
       ``cfg_take``
   * - ``copy0`` to ``copy2``
     - scan flop
     - ``spare_275_0``, ``spare_276_0``, ``spare_314_0``
     - ``cfg_lane_out[2:0]``, on ungated ``clk`` leaves beside the
       scaler
   * - ``take0`` to ``take2``
     - MUX2
     - ``spare_273_3``, ``spare_277_3``, ``spare_390_3``
     - load of the copy at ``cfg_take``
   * - ``decode0``, ``decode1``, ``decode2``
     - MUX2, MUX2, NOR2
     - ``spare_271_3``, ``spare_233_3``, ``spare_271_2``
     - decode of the inverted data bits
   * - ``lane0_half0`` to ``lane2_half1``
     - MUX2
     - ``spare_313_3``, ``spare_237_3``, ``spare_314_3``,
       ``spare_315_3``, ``spare_350_3``, ``spare_351_3``
     - each free flag forced low behind ``half_free_seen`` while its lane
       is out

The taps are the ``CTRL`` address decode, the ``CTRL`` write decode,
``apb_pwdata[1]`` and ``[2]`` behind their port buffers, and the
complements of the start of an access, of ``cfg_start`` and of
``cfg_take``, whose own nets are at the fanout limit of 8. The four
``pclk`` flops join chain 7 (79 flops), the copy flops of lanes 0 and 2
chain 2 and that of lane 1 chain 3 (1,840 flops each). Why the copy sits
beside the scaler, and the trial that decided it, are in the run record
"Trial of change 3 on the first respin".

Checks of the second respin, besides those above:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Command
     - Fails on
   * - Four-state run with the change's flops
     - ``make respin2-fourstate``
     - a flop of the change unknown from 100 core cycles after the release
       of both resets, of ``rst_n`` alone or of ``presetn`` alone
   * - Nets, clock leaves and paths of the change
     - ``make respin2-change-report``, after ``make respin2-signoff``, on
       sign-off's parasitics
     - a slew, capacitance or fanout over its limit, a clock leaf over 8
       sinks, a negative slack through the change
   * - Faults of the change
     - ``python3 tb/laneoff_faults_run.py``
     - a fault of ``eco/laneoff_faults`` that every lane isolation run
       passes, or a failing run on the unchanged RTL

