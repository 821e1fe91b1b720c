Integration notes
=================

Rubirizi-STX is delivered as one hardened block, ``stx_top``, which contains
four copies of the hardened engine ``stx_engine``. The chip places
``stx_top`` as a macro, connects its pins on the four edges, lands its core
ring on the supply taps and drives its three clocks. The engines are inside
the block and need no connection of their own, but their views are delivered
too, because the block's netlist, parasitics and GDS refer to them.

The tables marked as generated are written by ``make integration-tables``
(``scripts/integration_tables.py``) from the top's final database, the views
below and the top's sign-off run. They must be written again on the final
build, after ``make views``, so that they match the delivered views.

Views
-----

``make views`` writes the views of both levels into ``build/views/stx_top``
and ``build/views/stx_engine``, and ``make views-check`` then reads each one
back. ``make views`` runs among the sign-off scripts of ``make signoff`` and
fails when any view is missing, empty or unreadable.

.. list-table::
   :header-rows: 1

   * - View
     - Files (``LEVEL`` is ``stx_top`` or ``stx_engine``)
     - Source
   * - GDS
     - ``LEVEL.gds``
     - the engine's ``6_eco.gds`` and the top's ``6_final.gds``, which
       contains the engine's cell
   * - LEF
     - ``LEVEL.lef``
     - the engine's abstract from ``make abstract``, with pins,
       obstructions and antenna areas, and a hole in its Metal2 obstruction
       over its own clock wiring at the ``clk`` pin, which is part of that
       pin (Specification, Clocking); the top's abstract written by
       ``write_abstract_lef`` from its final database
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` in one openroad session for each corner, on the
       final database with sign-off's parasitics of that corner and the
       ``func`` constraints
   * - netlist
     - ``LEVEL.v``, ``LEVEL_physical.v``
     - ``write_verilog`` on the final database, the first without fill,
       decap, tap, end-cap and antenna cells, the second with every cell
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - the parasitics folder of the level's full sign-off run
       (``engine_full``, ``top_full``)
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - ``write_sdc`` after reading ``constraints/LEVEL/MODE.sdc`` on the
       final database and the parasitics of all three corners

The check requires antenna areas on every signal pin of the engine's
abstract. The top's abstract carries no antenna areas, because ``write_abstract_lef`` writes none, so an antenna check of
the chip must read the block's GDS.

Inside the engine an antenna diode (``sg13g2_antennanp``) stands beside
every input port and every SRAM input, and within 5 um of the input pin of
every gate that an input port drives (flow/common/block_diodes.tcl, checked by
``make block-diodes-engine``), so that a wire of the chip on an engine input
charges no gate that only a higher metal would protect. The abstract's
``ANTENNADIFFAREA`` on each engine input is its port diode's. At the top,
every gate that an engine output drives through a driver joined above the
pin's layer has a diode within 5 um of its input pin
(flow/stx_top/antennas.tcl, checked by ``make block-diodes-top``). The rule
that counts a diode or driver only from the metal that joins it is measured
on the GDS by ``make antenna-strict-engine`` and ``make antenna-strict-top``;
a chip check of the same rule reads the engine's GDS inside the top's.

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The SRAMs inside the engines are timed from the kit's
Liberty at 1.32 V and -55 C for the fast corner.

The written SDC stands alone. It sources no file, defines no procedure or
variable, and gives every delay as a number. The project's constraints count
port delays from the mean clock arrival at the port registers, and the
written file keeps that as a ``-reference_pin`` on the register nearest the
mean at every corner. It is therefore valid with the block's own netlist, and
the reason for each exception is given in the project's file. The check times
each level with the written SDC in ``sta`` and requires the worst setup and
hold slack and the ``check_setup`` report of the project's SDC.

The Liberty views of the top include the engines through their own Liberty
views, and both levels' views are written with no driving cell on the clock
ports, because ``write_timing_model`` would otherwise add that cell's delay
to every arc.

Placement and pins
------------------

The block is 3,609.60 x 2,657.34 um (LEF ``SIZE``), with its origin at the
lower left corner and no orientation of its own. It uses Metal1 to Metal5 for
signals and TopMetal1 and TopMetal2 for its grid. The abstract obstructs every
layer that the block uses over the whole outline, so the chip routes no wire
across it. Every signal pin lies on the die edge, 0.72 um deep (``clk``
1.0 um). Positions run along the edge, y on the west and east edges and x on
the north and south edges.

.. include:: generated/top_pins.rst

The link and the stream sit at the ends of the spine, between the engines,
and the APB, test and clock pins at the mouths of the north and south
channels. ``clk`` is placed alone at the middle of the south channel, where
the clock trunk starts.

Supply
------

The block has one supply, VDD and VSS, at 1.2 V. Its pins are the TopMetal2
straps that cross the die. The chip's core ring must land on the six taps of
each rail, three on the north edge and three on the south edge. Each tap
lies on the strap pair 36 um inside its edge, which crosses every engine's
TopMetal1 straps. The narrower straps between that pair and the die edge
are not meant for the ring. The straps of a pair are 10 um wide and 5 um
apart, and the edge strips hold a pair 4.8 um wide and 3 um apart, since
TopMetal2 lines wider than 5 um that run side by side for more than 50 um
must stand 5 um apart (TM2.bR); a ring or bump wire on TopMetal2 must keep
the same distance.

.. include:: generated/top_supply.rst

The grid was sized for 150 mW; the peak workload draws 157.16 mW in
release 1.2 (all four engines busy on two columns each, each engine at
36.999 mW; release 1.1: 219.22 mW with each engine at 52.19 mW). Each level
holds its static drop to 0.8% at the workload (1% at 1.25 times its power),
so that the two levels together stay within the chip's 2% at 1.25 times.
The top's sign-off run ``top_full`` of the release build 1.2 measured
0.587% (7.05 mV) on VDD and 0.575% on VSS (release build 1.1: 0.779% and
0.761%), and the engine's run ``engine_full`` measured 0.066%.

Clocks
------

The three clocks are asynchronous to each other and need no phase
relation, but ``clk`` must be faster than ``pclk``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Function mode
     - Memory BIST
     - Scan shift
   * - ``clk``
     - ``clk_core``
     - 115 MHz
     - 115 MHz
     - 25 MHz
   * - ``pclk``
     - ``clk_apb``
     - 50 MHz
     - 50 MHz
     - 25 MHz
   * - ``tck``
     - ``clk_tck``
     - 20 MHz
     - 20 MHz
     - 25 MHz

Each clock pin drives a ``sg13g2_buf_16`` in the edge strip beside it, whose
net runs up the channel to a second buffer at the middle of the spine. The
core clock's spine buffer feeds the top's tree and one buffer beside each
engine's ``clk`` pin. The insertion delay below runs from the pin, driven by
the constraints' ``sg13g2_buf_4``, to the register clock pins. It was measured
in ``sta`` on both levels' netlists, flat, with the sign-off parasitics of each
corner and the written ``func`` SDC, one corner a session
(``scripts/clock_insertion.tcl``). Each pin's delay is taken midway between
its early and late arrival, which carry the 5% derates.

.. include:: generated/top_clocks.rst

The SRAM clock pins are fed from an earlier point of each engine's tree, which
puts them about 0.5 ns ahead of the engine's registers at the slow corner.

Port timing
-----------

The port budgets are counted from the mean clock arrival at the port
registers, which is the top's mean in the clock table above. An outside
register whose clock arrives together with the block's port registers (the
block's clock pin plus that insertion delay) therefore has the whole outside
budget.
Port delays are relative to the clock of the port's own interface
(``clk_core`` for ``disp_*`` and ``stx_*``, ``clk_apb`` for ``apb_*``,
``clk_tck`` for the JTAG pins, and the shift clock of the chain for
``scan_*``).

.. include:: generated/top_budgets.rst

``jtag_tms``, ``jtag_tdi`` and ``trst_n`` are launched by the host on the
falling edge of ``tck``, and ``jtag_tdo`` is driven from a flop on the
falling edge. ``rst_n`` and ``presetn`` have no input delay in the function
modes. Each reaches only its reset synchronizers, and its wire is bounded to
one period of its clock (8.696 ns and 20 ns).

Resets and start-up
-------------------

``rst_n`` (core) and ``presetn`` (APB) are asserted asynchronously and
released through a two-flop synchronizer in each domain they reset.
``trst_n`` resets the TAP directly, and its release is timed for recovery
and removal against the rising edge of ``tck``. The resets may be released
in any order, and each may be asserted alone. The specification gives the
effect of each reset alone.

.. list-table:: Start-up
   :header-rows: 1

   * - Step
     - Action
     - The block
   * - 1
     - Run ``clk``, ``pclk`` and ``tck``, with ``scan_mode``, ``scan_en``
       and every ``scan_in`` held low. Hold ``rst_n``, ``presetn`` and
       ``trst_n`` low.
     - ``disp_ready`` and ``stx_valid`` are low.
   * - 2
     - Release ``presetn`` and, after the second rising edge of ``pclk``,
       program the settings over APB and write ``CTRL.COMMIT``.
     - The registers hold the settings. The copy to the core waits until
       the core leaves reset.
   * - 3
     - Release ``rst_n``.
     - The core leaves reset through its synchronizer, the APB side copies
       the settings, and ``disp_ready`` rises once the copy is applied.
   * - 4
     - Start the matcher.
     - The link holds the matcher until ``disp_ready`` rises, so the first
       column is processed with the programmed settings.
   * - 5
     - Release ``trst_n`` when JTAG is needed.
     - The TAP is in Test-Logic-Reset with IDCODE selected.

If ``rst_n`` is released before the settings are programmed, the block copies
the reset values and opens the link. Settings written later take effect at a
column boundary. A frame restart (``CTRL.RESTART``) realigns the column count
with the matcher.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Use
   * - function (``func``)
     - 0
     - 0
     - functional
     - normal operation
   * - memory BIST (``mbist``)
     - 0
     - 0
     - functional
     - March C- on every SRAM, started over JTAG
   * - scan shift (``shift``)
     - 1
     - 1
     - 25 MHz on each clock pin
     - shift every chain
   * - scan capture
     - 1
     - 0
     - from the tester
     - not timed by the project's constraints

With ``scan_mode`` high the reset synchronizers are bypassed, so ``rst_n`` and
``presetn`` reach their flops directly and are driven by the tester like any
input. ``scan_en`` is also the test enable of every clock gate.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Shift clock
     - Flops a chain
     - Path
   * - 0 to 15
     - ``clk``
     - 1,252 or 1,253, except 1,266 in chain 7 and 1,297 in chain 15
     - ``scan_in[4e+j]``, chain ``j`` of engine ``e``, the top's
       core-domain flops on that engine's side, then ``scan_out[4e+j]``
   * - 16
     - ``pclk``
     - 308
     - the APB domain
   * - 17
     - ``tck``
     - 98
     - the TAP, ending on the falling-edge ``tdo`` flop

The 18 chains hold 20,510 flops, and ``make scan-shift-final`` shifts a
pattern through every chain of the routed netlists of both levels.

Memory BIST over JTAG
---------------------

The TAP has a 4-bit instruction register, which captures ``0001``, and
IDCODE 0x1057_1001. BIST is started and read through two instructions.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``1000``
     - BIST_START
     - 1 bit, a 1 shifted in and updated requests a run
   * - ``1001``
     - BIST_STATUS
     - 24 bits: waiting (0), running (1), done (2), refused (3), and the
       fail bits ``[23:4]``, engine ``e`` macro ``m`` at bit ``4 + 5e + m``

.. list-table:: BIST sequence
   :header-rows: 1

   * - Step
     - JTAG
     - The block
   * - 1
     - Load BIST_START in Shift-IR and Update-IR.
     -
   * - 2
     - Shift a 1 through the data register and pass Update-DR.
     - The request goes to the core. It is refused, and refused is set,
       while the core is in reset.
   * - 3
     - Load BIST_STATUS, then capture and shift it until done reads 1.
     - The input closes at the next column boundary, the columns in flight
       leave at ``stx_data``, and the status reads waiting, then running.
   * - 4
     - Read the fail bits with done set.
     - The engines have run March C- on their five macros and the link has
       reopened at the next column.

A run takes 5,123 core cycles (44.55 us at 115 MHz) plus the time that the
columns in flight need to leave, so the stream output must keep draining
while a run waits. BIST leaves the SRAM contents undefined, and every column
after it is processed normally.

Open items
----------

Both levels give SIGNOFF PASS in the full and release runs of the release
build 1.1, and the project's own checks pass (runs/signoff_build.rst). The
items that remain open, with their figures, are kept in ``signoff/pending``.
The table below is generated from it.

.. include:: generated/pending.rst
