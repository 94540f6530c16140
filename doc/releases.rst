Mortirolo-BPC release notes
===========================

A release is named by the commit that its release run built. The
repository carries no tags. Every release run cloned its commit into an
empty folder and ran ``make signoff SIGNOFF_FLAGS=--release`` there, which
rebuilds every level from synthesis to GDS, runs the sign-off command on
each by the release bars, runs the project's own checks and lays the
hand-off folders. Later commits of a release change only documents and run
records. Each release stays buildable from its commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Levels
     - Core clock
     - Release run
     - Run record
   * - 1.0
     - 66072b7
     - ``mortirolo_bpc``, ``mortirolo_bpc_respin``
     - 120 MHz
     - 47 min, exit 0
     - "Release 1.0"
   * - 1.1
     - d4bbcd1
     - the same two
     - 120 MHz
     - 60 min, exit 0
     - "Release 1.1"
   * - 1.2
     - a59a1b3
     - the same two
     - 150 MHz
     - 60 min, exit 0
     - "Release 1.2"
   * - 1.3
     - fb53eca
     - adds ``mortirolo_bpc_compact`` and ``mortirolo_bpc_compact_respin``
     - 150 MHz
     - 131 min, exit 0
     - "Release 1.3: compact derivative"
   * - 1.4
     - b7f37e8
     - adds ``mortirolo_bpc_respin2``
     - 150 MHz
     - 168 min, exit 2 (one run killed, passed when run again)
     - "Release 1.4: second respin"
   * - 1.4.1
     - 0175e34
     - the same five
     - 150 MHz
     - 160 min, exit 0
     - "Release 1.4.1"
   * - 1.5
     - 6af2a59
     - the same five, laid out again
     - 150 MHz
     - 172 min, exit 0
     - "Release 1.5: core reset repair"

Release 1.5
-----------

Release 1.5 repairs the register crossing under a core reset alone. A
configuration write made while the core was held in reset was missing
from the first tile after it, because the core took a reload answer that
the APB side had loaded before the release. A core-register read pending
at a short core reset could end with a snapshot taken after the reset, and
in silicon with a torn one. The core now trusts a configuration or
snapshot request only once it has seen it low after its request
synchronizers have refilled (specification, Clocks, resets and crossings).
The register unit bench, now run by ``make units``, has cases for both and
fails on the RTL before the repair (run record "Core reset crossing of the
register file").

The repair is in the frozen RTL, so both outlines were laid out again from
synthesis with the settings of release 1.4.1, and the three respins were
made again on the new routed bases. Outline, pins, macro positions, grid
and constraints are unchanged, and each outline's abstract equals release
1.4.1's but for the pins' antenna data. The respins needed a repeater of
the style bit in change 1 (15 cells, 18 on the derivative), one cell more
in change 2 (28) and a complement tap in change 3 (29 cells), and the
patch script and the scan stitching of the respin layout each had a fault
that the new layout showed. The interface and integration notes also
gained the figures and outcomes that they lacked: the write-to-core bound,
``ENABLE`` and ``BUSY`` within a block, unmapped addresses, a write lost at
``presetn``, and separate capture pulses in scan.

.. list-table::
   :header-rows: 1

   * - Figure (release run of 6af2a59)
     - value
   * - Verdicts
     - SIGNOFF PASS for all five levels (30, 31, 31, 30 and 31 checks)
   * - Final DEFs
     - ``586d0172``, ``5f6ca1ba``, ``44a00ce1``, ``3bdd43e2``,
       ``99090128``, all new
   * - Setup, func, slow (flight part, derivative)
     - +0.259 ns, +0.353 ns (release 1.4.1: +0.274 ns, +0.320 ns)
   * - Setup of the respins
     - +0.256 ns (first), +0.256 ns (second), +0.254 ns (derivative's)
   * - Hold, every mode and corner
     - +0.086 ns on the flight part, +0.051 ns on the derivative's respin
   * - Power on the workload, typical
     - 75.1 mW, 76.2 mW
   * - IR drop, worst rail
     - 0.087%, 0.105% (block share 0.25%)
   * - Time of the release run, five levels
     - 172 minutes (10,319 s)
   * - Peak of one whole sign-off run, of the machine
     - 28.9 GB (second respin), 29.9 GB of 48 GB
   * - CI on a clean clone
     - passed in 19 minutes 24 s

Closed: the core reset crossing, the documents' nine gaps, and the grid's
Metal4 straps, listed as a miss against the plan's layers with the share
of Metal4 that they take (specification, Power grid).

Left open: every item of the README's open list, each with its record,
among them the grid's Metal4 straps, the global route's overflowed edges
of the new layout, and the extra DRC rules, which did not run on the GDS
of release 1.5.

Release 1.4.1
-------------

Release 1.4.1 changes nothing that is built. Its release run, of commit
0175e34, rebuilt all five levels from a clean checkout with release 1.4's
final DEFs, gave SIGNOFF PASS for each, and ended with exit 0: the first
single release run to sign off all five levels. The release bounds what
``make signoff`` runs side by side, because in the release 1.4 run the
kernel killed the flight base's sign-off run for want of memory. Every
whole sign-off run now waits for one sign-off slot, so the five runs
follow each other while the other outline's layout and own checks go on
beside the run that holds the slot. A failed step of the release run is
named in the make's output with its exit code, and the second respin's
targets run one at a time. The README took its hand-off form, and the
history of the releases moved here.

The first release run, of commit aceb157, printed SIGNOFF PASS for the
four levels before the second respin and ended with exit 2. The sign-off
slot let the derivative finish before the flight part reached its second
respin, so the make that got the second respin's three targets had a free
job slot and ran them at once. Each of them is a make of its own on the
same files, and they patched the same RTL copy together, so the second
respin was never built. Commit 5720056 calls them one at a time; commit
0175e34 adds documents only.

.. list-table::
   :header-rows: 1

   * - Figure (release run of 0175e34)
     - value
   * - Verdicts
     - SIGNOFF PASS for all five levels (30, 31, 31, 30 and 31 checks)
   * - Final DEFs
     - equal release 1.4's (``56a7202f``, ``bfc2c205``, ``f1719847``,
       ``ea703ed3``, ``c4aa8993``)
   * - Peak of one whole sign-off run (its process tree)
     - 18.7 to 29.4 GB (29.4 GB the first respin, 28.8 GB the second)
   * - Peak of one layout stage
     - 3.6 GB (routing)
   * - Peak of the machine
     - 29.9 GB of 48 GB (48.0 GB in release 1.4)
   * - Time of the release run, five levels
     - 160 minutes (9,588 s)
   * - Extra DRC rules on the second respin's GDS
     - 0 markers over 862 rules, after the release run (10,270 s)
   * - CI on a clean clone
     - passed in 15 minutes 28 s

Closed: the memory plan of ``make signoff``, the named failed steps, one
release run with exit 0 and SIGNOFF PASS for all five levels, the extra
DRC rules on a release build's GDS of the second respin, the README's
hand-off form and these notes.

Left open: every item of the README's open list, each with its record.

Release 1.4
-----------

Release 1.4 adds ``mortirolo_bpc_respin2``, the second metal-only respin
of the flight part. Change 3, lane isolation, lets software take a lane
out of service through ``CTRL.LANE_OFF``, so that a lane whose SRAM fails
in orbit gets no more code-blocks. It is made in 29 spare cells and metal
alone on the first respin's routed database, and keeps changes 1 and 2.
The four levels of release 1.3 stay as built: the release run's final DEFs
equal release 1.3's.

.. list-table::
   :header-rows: 1

   * - Figure (release run of b7f37e8)
     - ``mortirolo_bpc_respin2``
   * - Setup, func, slow with OCV
     - +0.272 ns
   * - Hold, fast
     - +0.077 ns
   * - Scan modes, setup, slow
     - +2.535 ns (the ``cfg_data[13]`` crossing)
   * - Through change 3 (change report, sign-off's parasitics)
     - +0.608 ns setup, +0.193 ns hold
   * - Workload power, typical
     - 74.6 mW
   * - Throughput with ``LANE_OFF`` at 0
     - 4.916 cycles a coefficient, 21.78 planes, 14.30 decisions
   * - Two-lane rate against three lanes
     - 7.670 against 5.123 cycles a coefficient (1.497)
   * - Change 3
     - 29 cells: 16 MUX2, 2 A21O, 3 NAND2, 1 NOR2, 7 scan flops

Two release runs before it (commits 8aece07 and 8c35a3f) failed the
second respin's ``faults`` alone. The sign-off command's fault commands
are make targets, and they inherited the calling make's command-line
variables, so the patch check compared the second respin's netlist with
itself. Commit b7f37e8 clears those variables. In its release run the
flight base's sign-off was killed by the kernel's out-of-memory killer
while an extra-rules DRC run shared the machine. The same command then
ran again on the same build to SIGNOFF PASS, and the make ended with exit
2 from that one killed run.

Closed: ``CTRL.LANE_OFF`` in the specification and the interface, change 3
and its trial (run record "Trial of change 3 on the first respin"), the
second respin's bench cases and the faults that they catch, the four-state
run after each reset alone, SIGNOFF PASS of all five levels, the second
respin's hand-off in ``make handoff``, and the review findings B1 to B3.

Left open: the extra DRC rules did not finish on the release build's GDS
of the second respin (they had found 0 markers on the ``--record`` build's
GDS of the same final DEF); which lane is out can't be seen at the ports;
the two-lane rate of 1.497 sits close under its bound of 1.5; no release
run had ended with exit 0 for all five levels.

Release 1.3
-----------

Release 1.3 adds ``mortirolo_bpc_compact``, the same design in a smaller
3:1 outline for a chip with less room, and its metal-only respin. The
derivative has its own abstract with pins at new positions, so a chip must
place it anew. The flight levels stay as in release 1.2: every setting of
the derivative is selected by its level, and the release run's final DEFs
of ``mortirolo_bpc`` and its respin equal release 1.2's.

.. list-table::
   :header-rows: 1

   * - Figure (release run of fb53eca)
     - ``mortirolo_bpc_compact``
     - ``mortirolo_bpc_compact_respin``
   * - Outline
     - 3,277.44 x 1,092.42 um (3,580,341 um2)
     - frozen
   * - Setup, func, slow with OCV
     - +0.320 ns
     - +0.320 ns
   * - Hold, fast
     - +0.087 ns
     - +0.087 ns
   * - Workload power, typical
     - 76.4 mW
     - 76.4 mW
   * - IR drop, VDD and VSS
     - 0.100% and 0.126% (block share 0.25%)
     - same
   * - Utilization at floorplan and final
     - 63.5%, 69.6%
     - same

Closed: the derivative's lock, outline, pins, macro placement, density,
grid and feed points, and the block's IR share of 0.25% on every level;
global route without overflow after the lanes' scan-unit cones were
padded; early SRAM clock branches buffered to at most 400 um; the respin
reserve and the trial on the frozen base (+0.320 ns); SIGNOFF PASS of all
four levels; the review findings A1 to A5.

Left open: the last overflowing edges of the derivative's earlier runs
were not fixed at a cause; the SRAM clock search depends on the tree (at
a density of 0.62 the clock tree stage stopped); the derivative's respin
reserve was not lowered to what its base needed.

Release 1.2
-----------

Release 1.2 closes the design of release 1.1 at 150 MHz with the same
function, testbench and cases, cycle counts, outline and pins, so a chip
changes only its clock. The port budgets keep their share of the period
(2.64 ns for the coefficient and mask ports, 3.0 ns for the code stream).
The five single-port SRAMs, whose reads take up to 6.73 ns at the slow
corner, are clocked 1.2 to 1.8 ns ahead of their capture registers, each
lane SRAM through a clock gate of its own on the clock trunk. The layout
stages keep 1.0 ns in hand on the paths that respin change 1 lengthens.
The abstract equals release 1.1's but for its antenna data. A part
signed off at 150 MHz also meets the 120 MHz grade, because every 150 MHz
budget is at most its 120 MHz one.

.. list-table::
   :header-rows: 1

   * - Figure (release run of a59a1b3)
     - base
     - respin
   * - Setup, func, slow / typical / fast
     - +0.274 / +1.746 / +2.467 ns
     - +0.272 ns at slow
   * - Scan modes, setup, slow
     - +5.314 ns
     - +4.108 ns
   * - Hold, fast
     - +0.077 ns
     - +0.077 ns
   * - Workload power, typical
     - 74.6 mW
     - 74.5 mW
   * - IR drop, VDD and VSS
     - 0.099% (1.18 mV), 0.087% (1.05 mV)
     - same
   * - Clock latency, skew, port skew
     - 2.542 ns, 233 ps, 116 ps
     - frozen tree
   * - Cells: logic, at synthesis, placed
     - 75,395; 80,042; 99,584
     - 75,651 (patched RTL), same placement

Closed: the lock at 150 MHz and the constraints of every mode; the first
run's path classes; the SRAM clock lead; the respin reserve and its trial
(+0.272 ns by sign-off's extraction); the formal proofs of mutants 4, 30
and 92 on the release 1.2 RTL; extra-rules DRC on both GDS files; the
review findings F1 to F5.

Left open: the SRAMs' early clock branches are long (468 to 1,476 um); the
clock tree was not shortened and its OCV cost was not measured at the
time; the own reports' failures on a damaged copy were shown by hand; the
formal proofs run by hand, outside CI.

Release 1.1
-----------

Release 1.1 brings the workload power of release 1.0 from 113.3 mW down to
60.4 mW with 102 clock gates over the register banks, and keeps the
function, the testbench and its cases, the outline, the macro positions,
the pins and the layers. The pins are frozen to release 1.0's positions
from its floorplan.

.. list-table::
   :header-rows: 1

   * - Figure (release run of d4bbcd1)
     - base
     - respin
   * - Setup, func, slow / typical / fast at 8.333 ns
     - +1.050 / +2.616 / +3.402 ns
     - +0.379 ns at slow
   * - Scan modes, setup, slow
     - +6.645 ns
     -
   * - Hold, fast
     - +0.087 ns
     - +0.087 ns
   * - Workload power, typical
     - 60.4 mW
     -
   * - IR drop, VDD and VSS
     - 0.65 mV, 0.87 mV
     -
   * - Clock latency, skew
     - 2.380 ns, 223 ps
     - frozen tree
   * - Cells: logic, at synthesis, placed
     - 74,477; 79,674; 97,934
     -

Closed: the power limit of 85 mW in the lock; the gating plan; the pins
frozen to release 1.0; the respin applied again (9 and 27 cells), with a
case that clears the underrun flag; mutant 103 caught by the lane cycle
check in ``make units``; the review findings P1 to P4.

Left open: the lane cycle check compares with figures recorded from the
RTL; the formal proofs of mutants were not run again on the 1.1 RTL; the
extra DRC rules ran on the base GDS only; lane placement regions were
judged on the release 1.0 netlist only.

Release 1.0
-----------

Release 1.0 is the first sign-off of ``mortirolo_bpc`` at 120 MHz and of
its metal-only respin with changes 1 (vertically causal context) and 2
(shift-underrun flag).

.. list-table::
   :header-rows: 1

   * - Figure (release run of 66072b7)
     - base
     - respin
   * - Setup, func, slow / typical / fast at 8.333 ns
     - +1.011 / +2.666 / +3.410 ns
     - +0.243 / +2.666 / +3.410 ns
   * - Scan modes, setup, slow
     - +6.758 ns
     - +5.877 ns
   * - Hold, fast
     - +0.085 ns
     - +0.085 ns
   * - Workload power, typical
     - 113.3 mW
     - 113.2 mW
   * - IR drop, VDD and VSS
     - 1.00 mV, 1.14 mV (0.095%)
     - same
   * - Cells: at synthesis, logic, placed
     - 80,117; 75,144; 96,317
     - 79,181 (patched RTL), same placement

Closed: the lock; SIGNOFF PASS of the base and the respin; mutants 2 and
25 caught by the lane fetch check that CI runs; mutants 4, 32 and 92 proven
equivalent by the project's own proofs.

Left open: DRC with the kit's extra rules was left out of the whole runs
and ran once on each GDS; metal density was not checked, because the chip
adds fill; the lane fetch check is not part of sign-off's bench; no
chip-level timing run has read the hand-off views.
