Layout ECO
==========

Releases 1.4 to 1.6 are functional ECOs on release 1.3's routed top.
Release 1.4 adds the frame number to the end-of-column record and reads
0x5354_5802 in ``ID`` (Specification, Frame number). Release 1.5 merges a
``RESTART`` written during a restart into it and makes the TAP read done and
the fail bits together (Specification, Frame restart and TAP). Release 1.6
ends the TAP's hold of running two ``tck`` edges after the run, so that a
request made during a run reads waiting once the run has ended
(Specification, TAP). Both keep the ``ID`` value. One ECO from release 1.3
carries all three. The RTL, model,
testbench and flow scripts of release 1.3 are left as they are, so ``make``
still rebuilds release 1.3's top, which is the start of the ECO. The
engines, their GDS, abstract and Liberty views, the ports, the pin positions
and the outline are release 1.3's.

Sources
-------

The changes to the RTL, the reference model and the testbench are patches in
``eco/``. ``make eco-source`` copies ``rtl/``, ``model/`` and ``tb/`` to
``build/eco/source``, applies the patches there and writes a design file for
the copy, whose bench runs are those of ``design.json`` followed by the lines
of ``eco/bench_plusargs``.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - Result
   * - synthesis of the patched RTL with the top's own settings
     - ``make eco-synth``
     - ``build/stx_top/results/ihp-sg13g2/stx_top/eco/1_2_yosys.v``
   * - change set: registers and outputs whose fan-in cones differ from
       release 1.3's synthesis, and the cells of those cones
     - ``make eco-plan`` (scripts/eco_plan.py)
     - ``build/eco/plan.tsv``
   * - the cones on the routed top, placement, clock, scan, routing, fill
     - ``make eco-layout`` (flow/stx_top_eco/eco.tcl, then
       flow/stx_top_eco/eco_finish.tcl from its saved ``6_eco_route.odb``)
     - ``6_1_fill.odb``, then the flow's final report and GDS as
       ``6_final.*`` of the flow variant ``eco``
   * - sign-off of the ECO'd top
     - ``make signoff-eco`` (signoff/stx_top_eco.toml)
     - ``build/signoff/eco_full``

Change set
----------

Both netlists come from the same synthesis script, so registers, ports,
clock gates and engine instances keep their names. Where the structure of a
register's input cones differs, traced back to registers, ports, clock gates
and engines, z3 compares each input bit of the two netlists on an SMT-LIB
miter over the shared boundary sources, and the register is changed where
the two can differ. Output ports are compared the same way. Registers that
are new in the patched netlist, the changed ones and every output port
whose cone differs form the change set. The plan lists the new registers,
the combinational cells of the patched netlist that feed the change set,
each pin's net, and the input pins of changed release 1.3 registers that
take a new cone. Logic that the base already holds is reused where random
samples of the sources match a base net and z3 proves the two equal. A
register of release 1.3 that the patched netlist lacks, or a register whose
cell type changed, stops the plan.

The plan's logic cells are then mapped again by ABC for area, with the
reused nets, registers and ports as the cone's inputs, and the plan takes
the new cells only once ``sat`` in Yosys has proved the two cones equal on
a miter. The patched synthesis mapped the cones for the timing of the whole
block, and the ECO's goal is on cells. Most of the cones end on ``tck`` and
``pclk`` registers. The core-domain paths through them end at
``stx_data[7:0]`` and the collector's new registers, and in release 1.5
the worst of them, from ``stx_ready`` to ``u_stream_tx.stx_data[4]``, is
also the block's worst setup path (runs/eco_1_5.rst).

Layout edit
-----------

The edit runs on release 1.3's ``6_final.odb`` with the parasitics of the
top's sign-off run at the slow and fast corners.

* Fill cells are removed and the incremental global route is started.
* New registers take the scan flop of their kind (``sg13g2_sdfrbpq_1`` for
  ``sg13g2_dfrbpq_1``) under their synthesized names. Logic cells are named
  ``eco_`` and the synthesized name, and their nets ``eco_net_``.
* A new register of a bus whose other bits exist is placed between the two
  bits nearest in index. The logic is placed by relaxation between the
  registers and ports that it connects.
* A source with buffers behind it (reset, scan enable, an input port) is
  taken from the nearest repeat within 200 um that has fewer than eight
  loads. Where none has room, the load goes behind a new ``eco_fanout``
  buffer (``sg13g2_buf_4``) fed from the nearest repeat, and a full repeat
  hands its two loads nearest to the new buffer over to it.
* A new register's clock pin goes onto a leaf of its bus's other bits, or
  onto the nearest leaf net of its own clock or clock gate with fewer than
  eight sinks within 300 um. Where those are full, it gets a new leaf buffer
  (``eco_leaf``) on the parent net of its bits' leaves, of the same kind and
  beside their buffer, so the stub on the shared parent net stays short.
  Failing that, the leaf (``sg13g2_buf_8``) goes on the clock gate's own
  output. New leaves on a gate's output share one tap buffer (``eco_tap``,
  ``sg13g2_buf_4``) placed at the gate, so the gate's load grows by one input
  pin and the tap carries the long wires, and each such leaf stands at the
  centre of its registers. In the first layout run the two new leaves of
  ``u_collect.record_clk`` hung on the gate directly, each beside its
  registers: the gate's load rose to 71.5 fF, its delay at the fast corner
  to 0.193 ns, and a shift path into ``u_collect.record_data[26]`` kept 0.0375
  ns of hold (eco_full of build s13a, runs/eco_1_4.rst). No buffer or wire of
  the tree is changed or moved.
* Changed registers of release 1.3 take their new cones on the listed pins.
  An output of the change set takes its new driver behind its port buffer.
  The constant bits ``stx_data[7:0]`` had only a tie cell at the pin, so the
  tie is removed and a buffer of the kind that drives ``stx_data[8]`` is
  placed at the pin.
* Cells are removed only where they fall dead: from each net that lost a
  load, a driver that now drives nothing is removed, and its input nets are
  followed in turn. A sweep over the whole block would also remove the tree
  builder's dummy clock loads and the buffers that drive only them.
* Each new register goes into a scan chain in front of the nearest release
  1.3 register on its own clock leaf, or else in front of the nearest one
  behind the same clock gate or clock port. Scan ports and chain ends stay.
* The new cells are legalized with every start cell locked, and the script
  stops if a start cell moved. During each legalization, placement
  blockages cover the clock trunk's Metal1 and Metal2 wires, widened by one
  Metal2 pitch each side: those wires are fixed at the trunk rule's width,
  so a pin under them has no access from Metal2. The script stops if a new
  cell overlaps them.
* Long new nets are buffered by ``repair_design`` (wires over 400 um) while
  every start net is held. Start cells are not held, because no buffer can go
  in front of a held load pin, and the legalization after it stops if a start
  cell changed.
* Every output port keeps a buffer at its pin; ``stx_data[7:0]`` had only
  tie cells there, so each gets a buffer of the kind that drives its
  neighbours.
* Every net whose pins changed loses its wires, and the incremental global
  route ends. An incremental route can take a changed start net far round
  the new cells, so each changed net's slew is estimated on its global
  route. Where a driver's slew lies within 20% of the limit (the margin of
  ``repair_design``), an ``eco_slew`` buffer (``sg13g2_buf_4``) beside the
  driver takes every load, the buffers are legalized as above, and the
  global route runs again. The script stops if a net is still over the
  margin. The detailed router then routes the changed nets, for at most 24
  passes, and the database is saved as ``6_eco_route.odb``.
* eco_finish.tcl continues from that database in a session of its own. If
  the router's report has violations, the signal nets that it names, the
  trunk's excepted, lose their wires and are routed again from a new
  incremental global route, until the router counts none, at most three
  rounds. Antennas are then repaired and the nets rerouted until
  ``check_antennas`` counts none, at most three rounds; the clock trunks are
  widened again (flow/stx_top/trunk_widen.tcl), and fill is placed. The
  script stops if a violation is left.

Sign-off
--------

signoff/stx_top_eco.toml has the top's locked limits. Its ``[frozen]`` table
starts from release 1.3's rebuilt top and keeps ports, pins, pin order,
outline, placement and the clock tree, with the new registers listed as added
clock sinks and the removed cells listed with their reason. ``equiv`` proves
the final netlist against the patched synthesis, and the bench, coverage and
mutants run on the patched sources. Its goals are the ECO's own targets: no
start cell moved, at most twice the cells that the patched synthesis adds,
setup at least +0.30 ns and hold at least +0.05 ns at every corner, power
within 1% of release 1.3's, and release 1.3's column times.
