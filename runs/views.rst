Hand-off views
==============

``make views`` was run on the builds of record, the engine's ``6_eco`` and
the top's ``6_final`` (build v2), with the parasitics of the full sign-off
runs ``engine_full`` and ``top_full`` and the engine abstract in
``build/stx_top/abstract``. The first run read an abstract written before
``make abstract`` gave the engine's pins their antenna areas. Every view was
written, and the check failed on that item alone::

    FAULT build/views/stx_engine/stx_engine.lef: 282 of 282 signal pins without antenna data (first bist_busy)
    VIEWS FAIL: 1 faults

The abstract of record was then written again by the current
``make_abstract.tcl`` on the same engine database. Its LEF gained the antenna
areas and its Liberty views came out byte for byte the same. ``make views``
on it passed::

    lef stx_engine: 282 signal pins, size (1779.84, 1186.92), 282 with antenna data
    note: build/views/stx_top/stx_top.lef: 324 of 324 signal pins without antenna data
    gds stx_top: 3634.56 x 2627.10 um, 444 cells, 39 layers
    sta stx_top_func_slow: setup -0.6111 ns, hold -0.1527 ns (project's SDC -0.6111, -0.1527)
    VIEWS PASS

In both runs the written SDCs gave exactly the worst slacks of the project's
SDCs, which are those of sign-off:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup, written SDC (ns)
     - Hold, written SDC (ns)
     - Sign-off run
   * - engine, func, slow
     - 0.0161
     - 0.1473
     - 0.016103, 0.147305
   * - engine, func, fast
     - 2.1189
     - 0.0542
     - 2.125783, 0.054164
   * - top, func, slow
     - -0.6111
     - -0.1527
     - -0.611111, -0.152735
   * - top, func, typical
     - 1.7158
     - -0.0792
     - 1.717722, -0.079226

The small differences at the typical and fast corners come from the reference
register of the port budgets. Sign-off picks it in a session of one corner,
and the written SDC picks the register nearest the mean at all three corners,
once. The project's engine SDC read in ``sta`` in a session of the fast corner
alone gives 2.1264 ns setup, against 2.1189 ns with the written SDC.

``make views-fault`` on the passing views fails the check three times, each on
its own fault::

    FAULT openroad lef and liberty: [ERROR STA-0164] .../stx_engine/stx_engine_slow.lib line 4088, syntax error
    FAULT sta stx_engine_func_slow: written SDC gives setup -0.6799 hold 0.1473 ns, the project's 0.0161 and 0.1473
    FAULT .../spef/stx_top/stx_top_fast.spef: missing

``make integration-tables`` requires the currents of each rail's taps to add up
to the top run's power within 1%. ``make integration-tables-fault`` gives it a
copy of the report with the power raised to 2,136.9 mW, and it stops::

    VDD: the taps carry 114.09 mA, the run's power gives 1780.76 mA

Not checked: the arcs of the top's Liberty against the timing of its netlist,
and the top's abstract for antenna areas, which ``write_abstract_lef`` does not
write.
