Own checks on damaged builds
============================

Each check that the project writes itself must be seen to fail on a bad
input. Five of them now do so in every whole sign-off run, through
sign-off's ``[[fault]]`` entries: the command runs once on a clean copy of
the project and its build, where it must pass, and once on a copy that
``tests/faults/damage.py`` has damaged, where it must fail and print the
given line. The checks run through ``*-check`` targets, which use the
files as they stand, because make would read the copied files' dates as
a reason to rebuild the flow.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Check
     - Damage
     - Result
   * - floorplan and spare check
     - one mask SRAM turned from FS to N in the placed DEF
     - ``check_floorplan: FAIL`` (exit 1)
   * - scan shift
     - the scan input of the tenth flop of chain 0 tied low in the final
       netlist
     - chain 0: 36 errors, ``scan_shift: FAIL`` (exit 2)
   * - four-state run
     - the output buffer of ``cs_valid`` reads an undriven net
     - ``FOURSTATE FAIL`` (exit 2)
   * - base-layer XOR (respin)
     - one standard cell of the respin GDS moved by one site
     - ``XOR NOT EMPTY`` (exit 2)
   * - netlist patch check (respin)
     - one gate (``lane2_below2``) dropped from the change file
     - ``PATCH DIFFERS`` (exit 2)

Both ``--only faults`` runs passed, the base's in 30 s and the respin's in
117 s, with every clean copy passing first. The checks that the hand-off
adds (a proof that ends other than with exit 0, a non-empty XOR) were shown
to stop ``make handoff`` in ``runs/handoff.rst``.

Not planted: the clock report, whose pass rests on the tree's fanout and
the SRAM clock offsets, and the stricter antenna deck, which is the kit's
deck with one rule changed and was not given a layout with a known antenna
fault.
