Outline and utilization bands of the placement check
====================================================

``scripts/check_placed.tcl`` passed an engine core 1,720 to 1,820 um wide at
an aspect of 1.45 to 1.55, and a placed utilization of 45 to 60%. The band
for the width was centred on release 1.2's 1,770 um core, not on the derived
1,747.2 um. Release 1.2's engine (build rel13) placed at 48.9% and routed at
50.76% against the specified 52%, and that miss passed. So did a core one
site narrower than the derived one and an engine with 1% of the core's area
in cells taken out (results below). A later outline change or ECO that loses
the 52% would therefore first be seen in a full sign-off build.

The check now holds the core to the derived outline and the utilization to
a band derived from the routed 52%. The same script judges the routed engine
when ``ROUTED_ODB`` names it (``make check-routed``).

Outline
-------

The specification derives the core as 1,747.2 x 1,164.24 um, rounded to the
site (0.48 um) and the row (3.78 um). Every legal core is a whole number of
sites and rows, so the check takes the site from the database's rows and
passes a width within half a site and a height within half a row of the
derived figures. Only the derived outline passes.

Utilization
-----------

Routed, the cells and macros must fill 52% of the core. The core can only
be set in whole rows, and one row of height is 3.78 / 1,164.24 = 0.325% of
it. At 1.5:1 the width follows, so one row moves the core area by 0.65% and
52% by 0.34 points. The routed band is therefore 51.66 to 52.34%.

A placed engine is short of its routed area by the clock tree, the repairs
after placement and the post-route ECO. The growth was measured on 3_place.odb
and 6_eco.odb of the same build, the release build 1.5 (build rel16, whose
engine sources and flow are release 1.4's). The flow's own lines from its logs::

    3_5_place_dp.log:   Design area 1020563 um^2 50% utilization.
    4_1_cts.log:        Design area 1049659 um^2 52% utilization.
    5_1_grt.log:        Design area 1057374 um^2 52% utilization.
    6_report.log:       Design area 1057445 um^2 52% utilization.

The ECO adds 3,322 um2 more. Over the 2,034,160 um2 core the cells grew from
480,212 to 520,415 um2 (fill left out, antenna diodes counted), by 40,203
um2 or 1.98 points. The placed band is the routed band less that growth,
49.68 to 50.36%. Earlier builds grew by less:

.. list-table::
   :header-rows: 1

   * - Build
     - Core (um)
     - Placed
     - Routed
     - Growth (points)
   * - rel13 (release 1.2)
     - 1,770.24 x 1,179.36
     - 48.9%
     - 50.76%
     - 1.86
   * - core52b
     - 1,747.2 x 1,164.24
     - 50.2%
     - 52.09%
     - 1.89
   * - rel16 (this record)
     - 1,747.2 x 1,164.24
     - 50.17%
     - 52.15%
     - 1.98

The placed figures of rel13 and core52b are the old check's, to one decimal
(runs/outline_review.rst). Builds core52b and x1 share the placement and
6_final, and x1's ECO (eco4, SRAM clock pins at 0.15 ns of hold uncertainty,
runs/outline52.rst) added 1,241 um2 more than core52b's. That ECO is the one
now in the flow, so the band uses its growth. The placed band can only
predict the routed figure, because a change to the clock tree or the repairs
moves the routed area without moving the placed one. ``make check-routed``
therefore holds the routed 6_eco.odb to the routed band itself. On the routed
database the check leaves out the fill cells (CORE_SPACER) and counts the
antenna diodes, which gives sign-off's cell area. The build's engine_full
(``SIGNOFF PASS stx_engine: 31 passed``) reads::

    cell_area_um2    520415.28
    utilisation_pct  52.14766191209112

against 519,734.9 um2 of cells and 680.4 um2 of diodes in the check, as in
engine_full of release builds 1.3 and 1.4.

Results
-------

The faults are written by ``tests/faults/narrow_core.tcl`` (west edge of the
core moved in by one site), ``tests/faults/remove_cells.tcl`` (logic cells
worth 1% of the core area destroyed) and ``tests/faults/turn_macro.tcl``.
``make check-placed-fault`` writes all three from the placed engine and
fails unless the check fails on each at the item named.

.. list-table::
   :header-rows: 1

   * - Input
     - Check before
     - Check now
   * - 3_place.odb
     - PASS core 1,747.2 x 1,164.2 um; PASS utilization 50.2%
     - PASS core 1,747.20 x 1,164.24 um; PASS utilization 50.17%
   * - 3_place.odb, narrow_core
     - PASS core 1,746.7 x 1,164.2 um, 1.50:1
     - FAIL core 1,746.72 x 1,164.24 um
   * - 3_place.odb, remove_cells
     - PASS utilization 49.2%
     - FAIL utilization 49.17% (band 49.68 to 50.36%)
   * - 3_place.odb, turn_macro
     - FAIL macros, FAIL keepouts
     - FAIL macros, FAIL keepouts
   * - 6_eco.odb (``ROUTED_ODB``)
     - not run
     - PASS utilization 52.15% (band 51.66 to 52.34%), every other item
       PASS
   * - 6_eco.odb, remove_cells
     - not run
     - FAIL utilization 51.15%
   * - 6_eco.odb, narrow_core
     - not run
     - FAIL core 1,746.72 x 1,164.24 um

Every other item passed on every input except where listed. The fault
script in a copy of the repository with the old check ended with exit 1
(``did not fail on narrow_core``, ``did not fail on remove_cells``).
``make check-placed-fault`` and ``make check-routed`` passed in a checkout,
where ``build/`` linked to that build's databases.

Not run: ``make check-placed``, which runs the engine's placement first, and
``.ci/run``. Release 1.2's databases no longer exist, so its 48.9% and
50.76% were judged against the bands by their recorded figures only. The
sign-off fault ``placed_design`` in ``signoff/stx_engine.toml`` was not run
again. CI builds no routed engine, so the routed check runs as a verdict of
``make signoff`` (``check-routed``) and in no CI step.
