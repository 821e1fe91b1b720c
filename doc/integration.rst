Integration notes
=================

Rubirizi-STX is delivered as one hardened top, ``stx_top``, which contains
four copies of the hardened engine ``stx_engine``. The chip places the top
as a macro with its pins on the edges given in the interface document.

Views
-----

The hand-off views of each level are written from its final database. The
README says how far the flows have been run.

.. list-table::
   :header-rows: 1

   * - View
     - Source
   * - GDS
     - ``6_final.gds`` of each level's flow
   * - LEF
     - ``write_abstract_lef`` on the final database
   * - Liberty
     - one file per corner (slow 1.08 V 125 C, typical 1.20 V 25 C, fast
       1.32 V -40 C), each written in its own session from the final
       database and its parasitics
   * - netlist
     - the final Verilog netlist of each level
   * - SPEF
     - extracted from the final database at each corner
   * - SDC
     - ``constraints/stx_top/func.sdc``, ``shift.sdc`` and ``mbist.sdc``

Clocks and resets
-----------------

The three clocks (``clk`` 115 MHz, ``pclk`` 50 MHz, ``tck`` 20 MHz) are
asynchronous to each other and need no phase relation. ``clk`` enters at the
south edge at the mouth of the south channel. ``rst_n`` and ``presetn`` may
be asserted asynchronously, and each is released through the block's own
synchronizer. ``trst_n`` goes to the TAP directly and must meet recovery and
removal against ``tck``. The behaviour after each reset alone is given in
the specification (Resets).

Port timing
-----------

The port budgets are counted from the mean clock arrival at the port
registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block (input and output)
   * - ``disp_*`` (west)
     - 5.65 ns of 8.696 ns
   * - ``stx_*`` (east)
     - 3.9 ns of 8.696 ns
   * - ``apb_*`` (north)
     - 8 ns of 20 ns
   * - ``jtag_*``, ``trst_n`` (south)
     - 10 ns of 50 ns
   * - ``scan_*`` (south)
     - 3 ns of 40 ns in scan shift

Start-up
--------

After ``rst_n`` and ``presetn`` are released, the block copies the APB
settings to the core on its own and opens the disparity link when the copy
has been applied. A host that programs the settings writes the registers,
writes ``CTRL.COMMIT`` and waits for ``STATUS.CFG_PENDING`` to read 0 before
the matcher starts the frame. Settings written later take effect at a column
boundary, as the specification describes. A frame restart
(``CTRL.RESTART``) realigns the column count with the matcher.

Memory BIST and scan
--------------------

Memory BIST is started over JTAG (instruction BIST_START) and reported by
BIST_STATUS. It waits for the columns in flight to leave the block, so the
stream output must keep draining during a BIST request. Scan uses
``scan_mode`` held high, ``scan_en`` for shift, chains 0 to 15 on ``clk``,
chain 16 on ``pclk`` and chain 17 on ``tck``, each shifted at 25 MHz.

Supply
------

The top's grid ends on TopMetal2, with three taps for each rail on the north
edge and three on the south edge, where the chip's core ring lands. The
grid is sized for 150 mW, and the static drop is limited to 2% at 1.25 times
the peak workload's power, 1% for each level.

.. list-table::
   :header-rows: 1

   * - Rail
     - TopMetal2 strap (10 um wide), centre y
     - Tap x
   * - VSS, south
     - 39.78 um
     - 605.76, 1,817.28 and 3,028.80 um
   * - VDD, south
     - 53.78 um
     - as above
   * - VSS, north
     - 2,573.46 um
     - as above
   * - VDD, north
     - 2,587.46 um
     - as above

Each tap strap lies 36 um inside its edge, over the engines, so that it
crosses every engine's TopMetal1 straps along that edge. The core ring must
therefore reach these straps with its own TopMetal2 fingers; the narrower
straps between them and the die edge are not meant for the ring.
