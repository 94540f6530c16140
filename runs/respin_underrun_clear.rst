Respin bench: underrun flag cleared while the scaler is idle
=============================================================

In the respin, ``STATUS`` bit 3 is set in a block's dispatch cycle, when
``dsp_valid`` is high, ``bg_nonzero`` is set and ``bg_msb`` is at least the
descriptor's ``s``. The three terms of the compare are scaler registers
that keep their values after the dispatch, and the scaler's clock stops
once it is idle. A flag set from their level alone would be set again in
the cycle after a clear whenever the last block underran, because a clear
that meets a set on the same bit leaves the bit set. A W1C written after
the last block would then never stick. The specification's respin section
asks for the dispatch-cycle set, and finding P3 of the release 1.1 design
review asks for a bench case that clears the flag with the scaler idle and
reads it clear.

The case
--------

``model/gen_respin.py`` writes a new case, ``respin_underrun_clear``, with
one tile in which only the last block reaches 2^s. The released case
folders stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Block
     - Place (row, column)
     - Coefficient
     - Against 2^s = 16 (s = 4)
   * - 4 (HL1)
     - (5, 6)
     - -3
     - below
   * - 17 (LH3)
     - (2, 9)
     - 15
     - below
   * - 18 (HH3)
     - (15, 15)
     - -16
     - reaches it
   * - every other
     -
     - 0
     -

The pixel mask is empty, so every coefficient is background. Block 18 is
the tile's last block and (15, 15) is its last beat, so the scaler
dispatches the only underrunning block last and holds its summary
afterwards. The generator stops if any other block of the tile underruns
or if that coefficient is not exactly 2^s.

The bench phase
---------------

After the last tile of a respin case that is played one tile at a time,
the bench reads the flag as before, but leaves the clear of bit 3 to a new
phase (``clear_while_idle`` in ``eco/respin_bench.svh``):

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Step
     - Action
     - Expected
   * - 1
     - 1,000 core cycles with ``coef_valid``, ``mask_valid`` and
       ``cs_valid`` low
     - no valid seen
   * - 2
     - read ``STATUS``
     - exactly 0x8 (bit 3 set, ``BUSY`` 0, other flags 0)
   * - 3
     - write 0x8 to ``STATUS``
     -
   * - 4
     - read ``STATUS``
     - exactly 0x0
   * - 5
     - 1,000 core cycles as in step 1
     - no valid seen
   * - 6
     - read ``STATUS``
     - exactly 0x0

In ``respin_causal`` and ``respin_underrun`` the last tile does not
underrun, so there the phase expects 0 in step 2. Only the new case ends
on an underrunning block. Sign-off allows twelve runs, and all twelve are
taken, so the new case runs after the ``idle`` run, which had no respin
case yet (``+test=idle +seed=8 +respin=respin_underrun_clear`` in
``designs/mortirolo_bpc_respin.json``).

We infer that the scaler's clock gate is closed during the phase from the
terms of its enable (``scaler_active``, ``coef_valid``, ``done_valid``).
The gate itself is not observed, since the bench may not look inside the
design. ``coef_valid`` is driven low by the bench. ``done_valid`` follows a
block's last word on ``cs_*`` by one cycle, and ``cs_valid`` stays low in
both quiet periods. ``BUSY`` is read as 0 in steps 2, 4 and 6, and it
includes ``scaler_active`` in the snapshot cycle. The last word of the tile
left at least 100 cycles before step 1 starts, so no block is in flight.

Commands
--------

``rtl/`` was being edited while this ran, so the patched RTL was made from
a copy of ``rtl/`` at a commit, in a work folder outside the checkout
(``$WORK`` below). Every run below used the RTL of commit 4156268. The
12-run bench on the respin RTL and on the level-set copy was repeated on
the RTL of commit 34e7650, which adds the lane clock gates, and gave the
same verdicts and the same error lines.
Only the RTL bench was run, which needs no routed base database::

  python3 model/gen_respin.py
  python3 model/bpc_model.py check
  make respin-bench RESPIN=$WORK/respin RESPIN_RTL_SOURCE=$WORK/src/rtl \
    ECO_CPUS=8-10 ECO_SIM_THREADS=3

The sign-off bench ran from a copy of the checkout with these changes, in
which ``make respin-rtl`` had made ``build/respin/``::

  signoff run signoff/mortirolo_bpc_respin.toml --only design,bench -j 3 \
    --out $WORK/signoff

The level-set copy takes the released underrun patch with the
dispatch-cycle term removed, and goes through the same target::

  sed 's/(|dsp_valid) & bg_nonzero/bg_nonzero/' eco/underrun.patch > $WORK/underrun_level.patch
  make respin-bench RESPIN=$WORK/level RESPIN_RTL_SOURCE=$WORK/src/rtl \
    RESPIN_PATCHES="eco/vcausal.patch $WORK/underrun_level.patch" \
    ECO_CPUS=8-10 ECO_SIM_THREADS=3

Results
-------

``gen_respin.py`` wrote the new folder and left the three released respin
cases unchanged. The model check passed on all 13 cases.

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - Run
     - RTL
     - Result
   * - ``make respin-bench``, 12 runs
     - respin
     - 12 pass, 54 s (83 s on 34e7650)
   * - sign-off ``--only design,bench``
     - respin
     - design PASS (14 items), bench PASS (16 items)
   * - ``+test=respin +case=respin_underrun_clear`` alone
     - respin
     - pass
   * - ``make respin-bench``, 12 runs, old bench
     - level-set copy
     - 7 fail, ``idle`` passes
   * - ``make respin-bench``, 12 runs, new bench
     - level-set copy
     - 8 fail, ``idle`` fails in the new phase
   * - sign-off ``--only bench``, new bench
     - level-set copy
     - bench FAIL, the same 8 runs
   * - ``+test=respin +case=respin_underrun_clear`` alone
     - level-set copy
     - fail
   * - ``make respin-bench``, 12 runs, new bench
     - base (bit 3 never set)
     - 8 fail, as before

On the respin RTL the ``idle`` run ends with::

  tile 0: words and STATUS bit 3 checked, underrun 1
  STATUS bit 3 1 after the last block, cleared with the scaler idle and still clear after 1000 cycles
  BENCH PASS

Sign-off's figures are unchanged (4.916 cycles, 21.781 coded planes and
14.302 MQ decisions per coefficient). The ``idle`` run now takes 214,345
core cycles, and all runs took 15.7 s of simulation against the design
file's 30 s.

On the level-set copy the flag comes back right after the clear in step 4::

  ERROR [respin_underrun_clear, cycle 213322, 1777616.4 ns] STATUS reads 00000008 (pslverr 0) after a W1C of bit 3 with the scaler idle, expected 00000000 with BUSY 0
  BENCH FAIL

Before this case, the level-set copy already failed 7 of the 12 runs, but
only because of their data. In ``workload``, ``dwt_order``, ``random_1``
and after tile 0 of ``respin_causal``, the last block before the clear had
underrun, so the clear did not stick. In ``resets``, ``random_2`` and
``random_3`` the flag was set where no block underruns. By the RTL, in the
cycle between a block's summary and its dispatch the descriptor still holds
the previous block's ``s``, which is 0 after a reset. No released case was
built to hold either condition, and the ``idle`` run passed. The new case
holds the first one by design and fails alone.

Not checked
-----------

- The scaler's clock gate is not observed. That it is closed is inferred
  from the enable's terms as above.
- Only RTL simulation was run. The respin netlist, gate-level runs,
  coverage and mutants were not run with the new case.
- The streamed ``respin_workload`` case does not run the phase. Its last
  read and clear come 300 cycles after its last tile, with ``BUSY`` not
  checked.
- Only one wrong design was tried, the flag set by the level of the
  compare at every cycle.
