Hand-off of the base and the respin
===================================

We built the hand-off for the chip with the new ``make handoff`` on the
final database of the sign-off run of commit 86147d (GDS checksum
``6a70332d``, the same as in that run's report) and on the respin built
from it under ``build/respin``. All runs were pinned to cores 11 to 14::

  make CPUS=11-14 THREADS=4 ECO_CPUS=11-14 respin-each
  rm -rf build/handoff_views
  make CPUS=11-14 THREADS=4 ECO_CPUS=11-14 handoff

``make`` found ``build/final``, ``build/views`` and ``build/respin`` up to
date (every stamp unchanged, no stage or respin step rerun). The single
changes ran first, each on its own copy of the base under
``build/respin_each`` (3 min 39 s for both, 19:50 to 19:54 UTC). The
hand-off itself took 30 s (20:22 UTC, commit 5096f6e), of which 15 layout
sessions wrote the mode constraints and abstracts, the respin's three
timing views and the latency reports, one corner or mode a session.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Vertically causal alone
     - Shift underrun alone
     - Both
   * - Patch check, compare points and cells
     - 12,938 registers equal, 9 cells
     - 12,941 registers equal, 24 cells
     - 12,941 registers equal, 33 cells
   * - Equivalence with the patched RTL
     - EQUIVALENT (exit 0)
     - EQUIVALENT (exit 0)
     - EQUIVALENT (exit 0)
   * - XOR below Metal1, 11 layers
     - empty
     - empty
     - empty
   * - Setup WNS, layout extraction, slow (base 1.024 ns)
     - 0.476 ns
     - 1.024 ns
     - 0.476 ns

The respin's abstract, written by the same command as the base's, is equal
to it line for line (``LEF EQUAL``), so its antenna data did not move
either. Written again from the base database, the abstract and the
functional constraints are equal to those of the final stage, and the
respin's three mode constraints are equal to the base's. The written mode
constraints read back into a fresh session with nothing else loaded.

Clock latency at the port registers, midway between early and late, on the
views' parasitics (``clock_latency.txt``)::

  corner clock  registers   min_ns  mean_ns   max_ns spread_ns  all_mean_ns
  slow  clk          150    1.883    1.932    1.958     0.076        1.935
  typ   clk          150    1.180    1.213    1.232     0.052        1.221
  fast  clk          150    0.779    0.805    0.817     0.038        0.815

The sign-off run's mean arrival over all registers is 73 to 81 ps later on
``clk`` (2.008, 1.302 and 0.896 ns) and 14 to 15 ps on ``pclk``. Sign-off
extracts the wires itself, and we did not chase the difference further.
The first version of the script counted a clock gate among the port
registers (1.087 ns at the slow corner), because the ports also reach the
gates' enables. It now leaves out the gates.

We made the target fail twice on hard-linked copies of the single-change
runs, with ``RESPIN_EACH`` and ``HANDOFF`` pointed at ``/tmp``: a report
with ``UNKNOWN (exit 2)`` stopped it at the verdict check, and an XOR
report that was not empty stopped it at the XOR check. Neither wrote a
manifest.

Not run and open
----------------

- ``make signoff``, which now calls ``make handoff``, was not run. The
  hand-off alone was.
- The manifest of the last run records commit 5096f6e with one path
  modified in the tree (``model/gen_respin.py``, not an input of the
  hand-off).
- The feed points in ``[power]`` cover 46 straps of each net. The final
  database has 47 ``VDD`` and 48 ``VSS`` straps, so the three easternmost
  had no source in the IR-drop run. The notes ask the chip to feed them.
- The respin is not signed off. Its first whole sign-off run failed on
  the old bench, with setup slack of +0.243 ns at the slow corner.
- No chip-level run has read the views. Density and the kit's extra DRC
  rules were not checked on either GDS.

Since this run, the release run (``runs/release_1_0.rst``) built the
hand-off inside ``make signoff`` from a clean checkout of commit 66072b7,
with a clean tree in the manifest. The feed points now cover every strap,
the respin is signed off, and the extra DRC rules found nothing on either
GDS (``runs/drc_extra.rst``). Density and a chip-level run that reads the
views remain unchecked.
