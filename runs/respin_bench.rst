Respin bench on the base runs
=============================

The respin replaces the base in later lots, so its RTL must pass every run
of the base testbench, with ``STATUS`` bit 3 checked as the respin defines
it. Until now the respin's design file ran a bench of its own
(``respin_tb.sv``) on the three respin cases only. We now patch the frozen
testbench instead: ``eco/bench.patch`` makes a copy under
``build/respin/tb/`` that includes ``eco/respin_bench.svh``, and
``make respin-bench`` runs every run of ``designs/mortirolo_bpc_respin.json``
on the patched RTL.

What the patched bench checks
-----------------------------

For every tile the bench predicts the shift underrun from what it sends.
It dilates the tile's pixel mask through the three levels of 5/3 support,
takes each coefficient of a block as ROI or background from its subband
mask, saturates the magnitude to 14 bits and compares it with 2^s of the
tile. Beats of a reserved index belong to no block and do not count. Bit 3
is then checked wherever the base bench reads ``STATUS``: the final read,
the W1C loop (which now clears bits 0 to 3 one at a time and compares
bits 3:0 after each write), the all-zero read and the read at the release
of the core reset. After the core reset of the ``resets`` run only the
tiles sent again count, so that run expects bit 3 clear at the end.

The respin cases run after a reset of both domains, through the same word
checker as the base cases. One tile at a time, the flag is read, read
again, read after a W1C of bits 2:0 and read after a W1C of bit 3, which
must clear it. ``respin_workload`` is streamed (``+stream``) and checked
after its last tile. Before a respin case starts, the bench's prediction
must equal the model's ``underrun.hex``, tile by tile.

Two things came up while wiring this:

- ``random_1`` and ``random_2`` write a style with bit 3 set (60 and 10).
  The base cases were coded with that bit reserved, so on the respin RTL
  their code words differed from the case files (``random_1``: block 0,
  word 8, ``86a41219`` against ``87a62a19``). Base runs now write every
  style with bit 3 clear and expect the header's style field so. The
  respin's own cases keep the bit.
- Sign-off's design check allows at most 12 runs. The design file keeps
  the 12 runs and seeds of ``design.json`` and chains the respin cases
  onto three of them with ``+respin=CASE``. A case also runs alone with
  ``+test=respin +case=CASE``.

.. list-table::
   :header-rows: 1

   * - Run
     - Respin case after it
   * - ``+test=framing +seed=4``
     - ``respin_underrun``
   * - ``+test=dwt_order +seed=5``
     - ``respin_workload``, streamed
   * - ``+test=r2 +seed=7``
     - ``respin_causal``

Results
-------

All simulations ran one at a time on three cores with two threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - RTL
     - Result
   * - ``make respin-bench``, the simulator, 12 runs
     - respin
     - 12 pass, 37 s
   * - sign-off ``--only bench,coverage``
     - respin
     - bench PASS (12 of 12 runs), coverage PASS
   * - sign-off ``--only design``
     - respin
     - PASS (12 runs, bench rules)
   * - base bench, unpatched, 12 runs of ``design.json``
     - base
     - 12 pass
   * - patched bench, 12 runs and two cases alone
     - base (bit 3 never set)
     - 8 runs and both cases fail
   * - the same, four altered copies of the respin RTL
     - see below
     - every copy fails

Sign-off's figures on the respin: 4.916 cycles, 21.781 coded planes and
14.302 MQ decisions per coefficient, 11.6 s of simulation for all runs,
98.99% of lines and 98.15% of branches covered.

::

  PASS  bench        16 of 16 items passed, 318 s
  PASS  coverage     3 of 3 items passed, 320 s
  figures: bench_cycles_per_coefficient=4.916 bench_coded_planes_per_coefficient=21.781 bench_mq_decisions_per_coefficient=14.302

The model's flags per tile are 111 for ``workload``, 100 for ``mixed``,
1 for ``framing``, ``dwt_order``, ``r2_sequence`` and ``random_1``, 000
for ``deep_flat`` and 0 for ``random_2`` and ``random_3``. On the base RTL
every run whose tiles underrun fails at the final read, for example::

  ERROR [workload, cycle 252385, 2103127.9 ns] STATUS reads 00000000 (pslverr 0), expected flags 1000 and BUSY 0
  ERROR [respin_underrun, cycle 37963, 316352.9 ns] STATUS reads 00000000 (pslverr 0) after tile 1, shift underrun should read 1

The runs that pass there (``resets``, ``deep_flat``, ``random_2``,
``random_3``) expect bit 3 clear.

.. list-table:: Altered copies of the respin RTL
   :header-rows: 1
   :widths: 34 16 50

   * - Change
     - Runs failing
     - First error
   * - flag not sticky (follows the set pulse)
     - 8 of 12
     - ``STATUS reads 00000000 ... expected flags 1000`` (workload)
   * - bit 3 stuck at 1 in the snapshot
     - 12 of 12
     - ``APB read of 00c gave 00000008, expected 00000000`` after reset
   * - any W1C clears bit 3
     - 6 of 12
     - ``APB read of 00c gave 00000000, expected 00000008 (bits 0000000f)``
       (stalls)
   * - compare ``bg_msb > s`` instead of ``>=``
     - 1 of 12
     - ``STATUS reads 00000000 ... after tile 1, shift underrun should read
       1`` (``respin_underrun``, 8192 at s = 13)

Limits of the check
-------------------

The prediction's ROI decisions were compared with the model's on every
tile of ``mixed``, ``framing``, ``r2_sequence``, ``random_1``,
``random_2`` and ``dwt_order`` (count and a weighted sum of the ROI beats)
and agree. No tile of these cases depends on them, though: with every
coefficient taken as background the model gives the same flags, because no
tile has an ROI coefficient at 2^s or above without a background one. A
dilation that marks too few coefficients would therefore go unseen. The two
ROI tiles of ``respin_underrun`` in the next section close that. Mutants
and gate-level runs of the respin bench were not run here.

ROI tiles in the underrun case
------------------------------

``respin_underrun`` now ends with two tiles in which every ROI coefficient
is at 2^s or above and every background coefficient is below it, so bit 3
must read 0 after each. With every coefficient taken as background, both
would set it. The five earlier tiles are unchanged, and the model's flags
are now 0100100.

.. list-table::
   :header-rows: 1
   :widths: 8 6 30 30 26

   * - Tile
     - s
     - Pixel mask
     - ROI coefficients
     - Background
   * - 5
     - 9
     - one pixel, row 41, column 73
     - 67 at 512, except one at 16383 (block 9, row 20, column 5)
     - 144 at 511 in a ring around the dilated mask, the rest 0
   * - 6
     - 0
     - rows 89 to 97, columns 121 to 127, on the tile's right edge
     - 151 at 1
     - all 0

Signs alternate like a checkerboard. The pixel of tile 5 sits at 1 modulo 8
in both directions, where the low-pass rule reaches one coefficient further
at every level. LL3 coefficient (6, 10), at exactly 512, is then ROI only
through the dilation of all three levels: with any one level split plainly
(each coefficient taking only its own two samples), it falls into the
background. ``model/gen_respin.py`` checks this, the flags and the two sides
of 2^s, and stops if a change of the case loses one of them.

``make respin-cases`` rewrote only ``respin_underrun`` (the other respin
cases came out identical) and the model check passed on all 12 cases.
``make respin-bench ECO_CPUS=12-14 ECO_SIM_THREADS=2`` passed all 12 runs
on the respin RTL in 39 s, and sign-off passed with the new case::

  PASS  design       14 of 14 items passed, 2 s
  PASS  bench        16 of 16 items passed, 314 s
  PASS  coverage     3 of 3 items passed, 315 s

Coverage is unchanged (98.99% of lines, 98.15% of branches). The framing
run, which carries the case, grew from 144,069 to 194,108 core cycles, and
all runs together took 11.3 s of simulation against the 30 s of the design
file.

To see the new tiles catch a wrong ROI decision, we ran three altered
copies from ``build/h_roi/``, once with the old case and once with the new
one. The RTL in ``rtl/`` and the patches were left as they are.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Altered copy
     - Old case
     - New case
   * - bench prediction, every level split plainly
     - pass
     - fail, ``tile 5: the bench expects shift underrun 1, the model 0``
   * - bench prediction, level 3 split plainly
     - pass
     - fail, the same line
   * - respin RTL, flag from the OR of all magnitudes, ROI flag ignored
     - 12 of 12 runs pass
     - framing run fails, ``STATUS reads 00000008 (pslverr 0) after tile
       5, shift underrun should read 0``, the other 11 pass

The bench copies fail at the comparison with the model's ``underrun.hex``,
before the tile is sent. Across all 12 runs the fully plain copy fails only
the framing run, so the base cases still do not depend on the dilation.
With a case of tile 5 alone or tile 6 alone, every copy fails, so each tile
catches them by itself. We did not alter the RTL's mask propagator, because
its dilation also sets the top plane and the coded words that the word
checker compares. The whole sign-off run, mutants and gate-level runs were
not run with the new case.
