Flow checks on bad inputs
=========================

Each check that ``make ci-flow`` runs was given one bad input, built on the
fly from the placed database of the first placement, and failed as it
should. The good database passes all of them.

Pin on the wrong edge
---------------------

The ``cs_valid`` pin was moved to the west edge in a copy of the placed
DEF::

  sed '/^    - cs_valid /,/;/ s/PLACED ( [0-9]* [0-9]* )/PLACED ( 0 500000 )/' \
    build/place/mortirolo_bpc.def > build/flow/bad_pin.def
  python3 scripts/check_floorplan.py --placed build/flow/bad_pin.def

which prints, and exits with 1::

  FAIL pin sides and layers: 181 pins; cs_valid on west, wanted north
  check_floorplan: FAIL (1 failed)

A mask SRAM moved onto the other one and off the 5 nm grid
(``FIXED ( 1000001 15120 )`` in a copy of the placed DEF) gave::

  FAIL macro u_mask_prop.g_sram\[1\].u_sram.u_macro on grid: 5 nm manufacturing grid
  FAIL macro spacing: u_mask_prop.g_sram\[0\].u_sram.u_macro and u_mask_prop.g_sram\[1\].u_sram.u_macro are -191.3 um apart
  FAIL keep-outs: 1124 cells within 10 um of a macro, first _068351_

A missing DEF fails too (``FAIL cannot read the inputs``), so the check
never passes on nothing.

Constraint that matches nothing, unconstrained endpoint
-------------------------------------------------------

A copy of ``constraints/func.sdc`` lost ``cs_valid`` from its output delay
and gained ``set_false_path -from [get_ports coef_dta*]``. Read on the
placed database by the router, the log check reported::

  constraint names an object that does not exist: ... port 'coef_dta*' not found.
  constraint does nothing: ... set_false_path does nothing: one of its lists is empty.
  check_logs: 2 fault(s) in 1 log(s)

and the endpoint check of the placement stage listed::

  Warning: There is 1 unconstrained endpoint.
    cs_valid

Either one stops ``make ci-flow``.

Supply pin on no net
--------------------

With the ``VDD`` pin of one cell disconnected in a session on the placed
database, the same loop that writes ``build/place/unpowered.txt`` listed::

  unpowered: _066965_ VDD

The check was not run on a whole flow with such a fault.
