Core reset crossing of the register file
========================================

The register file sends the configuration to the core as one held word
with a four-phase handshake, and the core answers reads of ``STATUS`` and
the counters with a held snapshot, also behind a four-phase handshake.
``bpc_core_regs`` resets ``reload_req`` to 1, so the request is up from the
assertion of ``rst_n``, not only from its release. Under ``rst_n`` alone,
two faults followed from that in the RTL of commit ecae941:

- A configuration write made during a core reset was missing from the
  first tile. ``bpc_regs`` answered the reload while the core was still in
  reset, with the register values of that moment and bit 11 of
  ``cfg_data`` set. A later write set ``cfg_pending`` but had to wait for
  ``cfg_req`` to fall. After the release the core took the old word, set
  ``cfg_loaded`` and ran on the old values until the next word arrived.
  For example, with shift 7 in the core, ``rst_n`` low for 400 ns and a
  write of 3 to ``ROI_SHIFT`` starting 150 ns in, the core started with
  shift 7. With ``CTRL`` written 0 instead, it started with ``ENABLE`` 1.
- A core-register read pending across a short core reset could return a
  snapshot taken after the reset. After the release the core still saw
  ``snap_req`` up and loaded ``snap_data`` again, while the register side
  still held the synchronized acknowledge from before the reset and loaded
  ``prdata`` from the new word.

In the fix, the core trusts a request only after it has seen it low once
its request synchronizers have refilled after the release. A snapshot
request that was already up is never answered. A configuration word that
was already up is acknowledged, but cannot set ``cfg_loaded`` or clear
``reload_req``. The request of the first word that the core runs on
therefore rose after the release, and the word carries every write that
ended before it.

The cases
---------

The register unit bench (*Top-level testbench*, section Register file unit
bench) runs at 6.667 ns on ``clk``. Two cases were added for these faults,
with a checker on ``snap_data`` that stays on for the whole run:

- 24 rounds of writes in a core reset of 300 to 900 ns, six each for
  ``ROI_SHIFT``, ``CB_STYLE``, ``CTRL`` with ``ENABLE`` 0, and all three.
  Round 0 of each is the example above. The first configuration with
  ``cfg_loaded`` high must carry every write, and ``cfg_enable`` must be 0
  while ``cfg_loaded`` is high after ``ENABLE`` was written 0.
- 2,800 reads each of ``BLOCK_COUNT`` and ``STATUS`` at a one-cycle
  ``rst_n`` pulse, 56 offsets from 60 to 170 ns after the edge that starts
  the setup phase and 50 ``pclk`` phases 0.5 ns apart. The value before the
  pulse is 2 to 4 (or a nonzero flag), and 0 after it.
- ``snap_data`` must not change while the register side's synchronized
  acknowledge is up, and must not be loaded twice in one ``WAIT_ACK``.

The bench was run with the file of commit ecae941, written from git to a
folder outside the checkout (``$WORK``), and then with the fixed file::

  git show ecae941:rtl/bpc_core_regs.sv > $WORK/bpc_core_regs.sv
  python3 tb/unit/bpc_regs_run.py --work $WORK/before --core-regs $WORK/bpc_core_regs.sv
  python3 tb/unit/bpc_regs_run.py --work $WORK/after

Before the fix
--------------

All three seeds failed, and every error came from the new cases. The
tests that the bench already had passed, so neither fault had been seen.
From seed 1::

  +seed=1        BENCH FAIL 2643 errors
      read 0x014 at a one-cycle core reset: stages 814/1486/500, PSLVERR 1000, old value 1442, post-reset value 358, latest normal end 63.0 ns after the pulse
  64900000 ERROR first configuration after the core reset 1/7/0x00, expected 1/3/0x00
  88388000 ERROR cfg_enable high with cfg_loaded after ENABLE was written 0 in the core reset
  687561000 ERROR read 0x014 at 104.0 ns, phase 0.14 ns: 0x00000000 taken after the core reset, 0x00000002 before
  632042000 ERROR snap_data changed while the register side's acknowledge was up
  503268000 ERROR snap_data loaded twice while the register side waited for one acknowledge

The reads returned the value taken after the pulse at every phase for
offsets of 100 to 110 ns, and at 34, 19 and 5 of the 50 phases for 112,
114 and 116 ns. In that band the pulse comes after the snapshot and its
acknowledge, and the core's new snapshot lands before the ``pclk`` edge at
which the register side loads ``prdata``.

After the fix
-------------

All three seeds passed, with the same stage counts and no value taken
after a pulse::

  +seed=1        BENCH PASS
      read 0x014 at a one-cycle core reset: stages 814/1486/500, PSLVERR 1000, old value 1800, post-reset value 0, latest normal end 75.0 ns after the pulse
      read 0x00c at a one-cycle core reset: stages 814/1486/500, PSLVERR 1000, old value 1800, post-reset value 0, latest normal end 75.0 ns after the pulse

.. list-table::
   :header-rows: 1
   :widths: 52 30 18

   * - Check
     - Before (seeds 1, 2, 3)
     - After
   * - first configuration after the core reset
     - 24, 24, 24 of 24 rounds
     - 0
   * - ``cfg_enable`` high after ``ENABLE`` written 0
     - 12, 12, 12 of 12 rounds
     - 0
   * - ``BLOCK_COUNT`` value taken after the pulse
     - 358, 358, 360 of 2,800
     - 0
   * - ``STATUS`` value taken after the pulse
     - 358, 359, 358 of 2,800
     - 0
   * - ``snap_data`` changed with the acknowledge up
     - 803, 804, 806
     - 0
   * - ``snap_data`` loaded twice in one ``WAIT_ACK``
     - 1,088, 1,089, 1,092
     - 0
   * - verdict
     - FAIL (2,643, 2,646, 2,652 errors)
     - PASS

The build takes about 23 s on one core and each run 0.4 s. The checks
that the code before the fix never trips were each seen to fail on a
copy of the bench or RTL made for that purpose: the stage check with every
offset squeezed before the snapshot, the guard that a write ends inside
the reset with a write started 10 ns before the release, the check that
``cfg_loaded`` rises again with a core that never trusts a request, and
the check for PSLVERR with data with a register side that loads the
snapshot on an error.

Not checked
-----------

- The simulation has no delays, so a synchronizer always resolves at the
  first edge. Metastability is not modelled beyond the phase sweep and the
  jitter on ``pclk``.
- This record covers the two register units alone. The top-level
  testbench, coverage and mutants passed with the fix in sign-off's bench
  run (``make bench``, the same six surviving mutants as before). The
  gate-level runs, the four-state runs and the crossing check belong to
  the release run of the new layout (run record "Release 1.5").
- The write case checks ``cfg_loaded`` and the core copy, not
  ``coef_ready`` and ``mask_ready``, which are not in the unit bench.
- The sweep covers one-cycle pulses, reads of ``BLOCK_COUNT`` and
  ``STATUS``, and a jitter-free ``pclk``. ``TILE_COUNT`` and ``STATUS``
  writes at a pulse are covered only by the random resets.
- In 1,800 of the 2,800 points of each sweep, before the fix and after it,
  the read ends normally with the value from before the pulse, because the
  snapshot had been taken (offsets of 100 ns and more). The interface
  document (section Resets) allows this up to about three ``pclk`` cycles
  after the assertion. The latest such end came 75 ns after the pulse, and
  the bench prints that figure without holding it to a limit.
