Extra DRC rules and the stricter antenna deck
=============================================

The whole sign-off runs check the kit's main DRC rules only (590 KLayout
rules), because the extra rules run on one core for over an hour on this
die, and a release of over 10,000 cells leaves them out anyway. We ran
them once on the final GDS of each revision, with the configuration
``signoff/mortirolo_bpc_drc_extra.toml`` (the same limits and macros,
``[decks] extra_rules = true``, the database folder as a variable)::

  signoff run signoff/mortirolo_bpc_drc_extra.toml --only drc --out build/signoff/drc_extra_base
  signoff run signoff/mortirolo_bpc_drc_extra.toml -D db=build/respin/respin --only drc --out build/signoff/drc_extra_respin

The databases are those of the sign-off runs in ``runs/signoff_frozen_pass.rst``
and ``runs/respin_signoff.rst`` (base built at commit 86147d, respin on it).

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Markers
     - Time
   * - base, extra rules
     - 862
     - 0
     - 7,923 s (the extra rule set alone 6,559 s)
   * - respin, extra rules
     - 862
     - 0
     - 8,343 s (the extra rule set alone 6,989 s)
   * - base, stricter antenna deck
     - the kit's antenna rules, 33 steps
     - 0
     - 1,053 s
   * - respin, stricter antenna deck
     - the kit's antenna rules
     - 0
     - 1,384 s

The deck's own summary for the base reads::

  Number of DRC errors for maximum rule set: 0
  KLayout DRC run for maximum ruleSet completed in 6558.98 seconds

Density was not checked. The block has filler cells in its rows but no
metal or active fill, which the chip adds (integration notes, Fill).

The stricter antenna deck is the kit's antenna deck, copied at run time by
``scripts/antenna_strict.sh`` with the change that the kit notes for
blocks give: a driver's diffusion protects a gate only where the layer
being checked already joins them. The concern behind it is a hardened
block whose abstract has no antenna values, so that nets across its edge
can break the rule in the GDS while the router's check passes. This block
is flat, and its only macros are the kit's SRAMs, whose LEFs carry antenna
values on every pin (``ANTENNAGATEAREA`` on 285 of 351 pins of the 512x64
memory, 157 of 191 of the 512x32 and 182 of 215 of the 256x16, with
``ANTENNADIFFAREA`` on the outputs), so the router's check already sees
them. The stricter deck found nothing on either GDS, which agrees. Its first
run on the base wrote no report, because the deck takes a relative report
path from the layout's folder, and the script failed on the missing report
as it should. It now passes absolute paths. The stricter deck was not given
a layout with a known antenna fault, so its failure on a bad input was not
seen.

Release 1.1
-----------

We ran the extra rules and the stricter antenna deck again on the base GDS
of release 1.1, copied out of the build before the release run::

  signoff run signoff/mortirolo_bpc_drc_extra.toml -D db=COPY --only drc --out DRC_EXTRA
  scripts/antenna_strict.sh COPY/mortirolo_bpc.gds mortirolo_bpc ANTENNA

The copy's DEF is the same file as the final DEF of the release 1.1 run
(commit d4bbcd1). Its GDS has the same size and differs from the release
run's only in 3,180 bytes, 12 for each of the 265 structures, which are the
date stamps that the merge writes.

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Markers
     - Time
   * - release 1.1 base, extra rules
     - 862
     - 0
     - 9,016 s on one core, beside other runs (the extra rule set alone
       7,506 s)
   * - release 1.1 base, stricter antenna deck
     - the kit's antenna rules
     - 0
     - 1,463 s

The respin of release 1.1 was not run with the extra rules or the
stricter deck. Its base layers are those of this GDS (XOR empty), and only
its metal differs.

Release 1.2
-----------

The extra rules and the stricter antenna deck ran on both release 1.2 GDS
files, the base and the respin, each copied out of the build of commit
8faa94e before the release run (``build/frozen_1_2``), beside the other
runs of that hour::

  signoff run signoff/mortirolo_bpc_drc_extra.toml -D db=build/frozen_1_2/final --only drc --out build/signoff/drc_extra_base
  signoff run signoff/mortirolo_bpc_drc_extra.toml -D db=build/frozen_1_2/respin --only drc --out build/signoff/drc_extra_respin
  scripts/antenna_strict.sh build/frozen_1_2/final/mortirolo_bpc.gds mortirolo_bpc build/antenna_1_2/base
  scripts/antenna_strict.sh build/frozen_1_2/respin/mortirolo_bpc.gds mortirolo_bpc build/antenna_1_2/respin

The sign-off command now splits the extra rule set into parts, which took
the time from over two hours to about one.

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Markers
     - Time
   * - release 1.2 base, extra rules
     - 862
     - 0
     - 3,749 s
   * - release 1.2 respin, extra rules
     - 862
     - 0
     - 3,767 s
   * - release 1.2 base, stricter antenna deck
     - the kit's antenna rules
     - 0
     - about 29 minutes
   * - release 1.2 respin, stricter antenna deck
     - the kit's antenna rules
     - 0
     - about 27 minutes

The release run rebuilt both databases from the same commit's files. How
its files compare with these copies is in the run record "Release 1.2".

Release 1.3
-----------

The extra rules and the stricter antenna deck ran on both GDS files of the
compact derivative, the base and the respin, copied out of the build of
commit 1969cd5 (the build of the ``--record`` runs) into a folder of their
own (``FROZEN`` below) before the release run, on cores 12 to 14 beside it.
The same configuration serves, since the DRC check reads only the GDS and
the DEF named by ``db``::

  signoff run signoff/mortirolo_bpc_drc_extra.toml -D db=FROZEN/final --only drc --out build/compact/signoff/drc_extra_base
  signoff run signoff/mortirolo_bpc_drc_extra.toml -D db=FROZEN/respin --only drc --out build/compact/signoff/drc_extra_respin
  scripts/antenna_strict.sh FROZEN/final/mortirolo_bpc.gds mortirolo_bpc build/compact/antenna_1_3/base
  scripts/antenna_strict.sh FROZEN/respin/mortirolo_bpc.gds mortirolo_bpc build/compact/antenna_1_3/respin

The copied DEFs (``ea703ed3`` and ``c4aa8993``) are the files of the release
run's derivative (run record "Release 1.3: compact derivative"). Each part
of the extra rule set printed "Number of DRC errors for maximum rule set:
0".

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Markers
     - Time
   * - release 1.3 derivative base, extra rules
     - 862
     - 0
     - 6,494 s (on 3 cores shared by two runs)
   * - release 1.3 derivative respin, extra rules
     - 862
     - 0
     - 6,574 s
   * - release 1.3 derivative base, stricter antenna deck
     - the kit's antenna rules
     - 0
     - about 26 minutes
   * - release 1.3 derivative respin, stricter antenna deck
     - the kit's antenna rules
     - 0
     - about 27 minutes

Both antenna runs printed ``antenna_strict: 0 markers in all``.

Release 1.4
-----------

The second respin's GDS was checked in the working build whose final DEF
of ``mortirolo_bpc_respin2`` (checksum ``f1719847``) is the one that the
recorded sign-off run judged, on two cores beside the other runs::

  taskset -c 13-14 signoff run signoff/mortirolo_bpc_drc_extra.toml -D db=build/respin2/respin --only drc --out build/signoff/drc_extra_respin2
  taskset -c 11-12 sh scripts/antenna_strict.sh build/respin2/respin/mortirolo_bpc.gds mortirolo_bpc build/antenna_strict_respin2

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Markers
     - Time
   * - release 1.4 second respin, extra rules
     - 862
     - 0
     - 7,979 s (the extra rule set alone 7,731 s)
   * - release 1.4 second respin, stricter antenna deck
     - the kit's antenna rules
     - 0
     - 28 minutes

The extra rule set printed "Number of DRC errors for maximum rule set: 0"
and the antenna run ``antenna_strict: 0 markers in all``. The four
released levels' GDS files are those of release 1.3 (run record "Release
1.4"), whose runs above stand for them.

During the release 1.4 run both were started again on the second respin's
GDS from the build of the release run of commit 8c35a3f, whose final DEF
is the same file (``f1719847``)::

  nice -n 5 signoff run signoff/mortirolo_bpc_drc_extra.toml -D db=build/respin2/respin --only drc --out build/signoff/drc_extra_respin2
  nice -n 5 sh scripts/antenna_strict.sh build/respin2/respin/mortirolo_bpc.gds mortirolo_bpc build/antenna_strict_respin2

The stricter antenna deck printed ``antenna_strict: 0 markers in all`` in
30 minutes. The extra rules were stopped after 50 minutes, unfinished:
with two sign-off runs beside them the machine ran out of memory, and the
kernel stopped the release run's sign-off of the flight base (run record
"Release 1.4: second respin").

Release 1.4.1
-------------

The release run of release 1.4.1 (commit 0175e34, run record "Release
1.4.1") built the second respin's final DEF ``f1719847`` again. After it
had ended, both ran on that build's GDS, on one core each, with CI beside
them for its first 16 minutes::

  taskset -c 14 signoff run signoff/mortirolo_bpc_drc_extra.toml -D db=build/respin2/respin --only drc --out build/signoff/drc_extra_respin2
  taskset -c 13 sh scripts/antenna_strict.sh build/respin2/respin/mortirolo_bpc.gds mortirolo_bpc build/antenna_strict_respin2

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Markers
     - Time
   * - release 1.4.1 second respin, extra rules
     - 862
     - 0
     - 10,270 s (the extra rule set alone 8,476 s)
   * - release 1.4.1 second respin, stricter antenna deck
     - the kit's antenna rules
     - 0
     - 24 minutes

The extra rule set printed "Number of DRC errors for maximum rule set: 0",
the sign-off command ``PASS drc 3 of 3 items passed``, and the antenna run
``antenna_strict: 0 markers in all``. The extra rules have thus run to
their end on a release build's GDS of the second respin, which release 1.4
left unfinished. The other four levels' GDS files of this run differ from
release 1.4's only in their dates (run record "Release 1.4.1") and were
not checked again.

Release 1.5
-----------

Release 1.5 laid out every level again (run record "Release 1.5: core
reset repair"). The stricter antenna deck ran on the GDS of each level of
the working build, whose final DEFs are those of the release run (the
bases ``586d0172`` and ``3bdd43e2``, the first respins ``5f6ca1ba`` and
``99090128``, the second respin ``44a00ce1``), one after the other on one
core beside the ``--record`` runs and the release run, each with a work
folder of its own outside the checkout::

  taskset -c 14 sh scripts/antenna_strict.sh build/final/mortirolo_bpc.gds mortirolo_bpc WORK_DIR

and the same for the other four GDS files.

.. list-table::
   :header-rows: 1

   * - Level
     - Markers
     - Time
   * - ``mortirolo_bpc``
     - 0
     - 23 minutes
   * - ``mortirolo_bpc_compact``
     - 0
     - 23 minutes
   * - ``mortirolo_bpc_respin``
     - 0
     - 28 minutes
   * - ``mortirolo_bpc_compact_respin``
     - 0
     - 26 minutes
   * - ``mortirolo_bpc_respin2``
     - 0
     - 28 minutes

The extra DRC rules did not run on any GDS of release 1.5. One run takes
two to three hours on one core, and beside the release run it would have
had to share the memory that the kernel ran out of in release 1.4. They
stay open for release 1.5.
