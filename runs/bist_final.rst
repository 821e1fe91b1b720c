Memory BIST on the final netlists
=================================

``make bist-final`` at commit 17d99c2 ran memory BIST through the TAP on the
routed top of build v2 (``6_final.v``) with the signed-off engine netlist
(``6_eco.v``) in all four engine instances, in mbist mode with the core clock
at 8.696 ns, at the typical, slow and fast corners. Every run gave its
expected result and the target passed. Icarus Verilog 13.0 and OpenSTA 3.1.0
were used, with at most four simulations at a time.

Bench and runs
--------------

The testbench (tb/stx_top_bist_final_tb.sv) releases the three resets, holds
the input link idle and waits 400 core cycles. It then reads IDCODE from
Test-Logic-Reset, checks that BIST_STATUS reads 0, shifts a 1 through
BIST_START and polls BIST_STATUS (``tck`` at 20 MHz) until done is set. The
bench fails unless running was seen during the polls, waiting, running and
refused are clear at done, no status bit is unknown, and the 20 fail bits
equal the plusarg ``+expect_fail``. A run takes about 47 us of simulated
time, of which BIST itself is 5,123 core cycles.

The faults are those of the SRAM models in tests/models/, which hold bit 0
of the named port's output at 0 when ``+memory_fault`` names the instance.
Every SRAM type has one fault run, each in another engine.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault (``+memory_fault``)
     - Macro
     - Fail bits expected
   * - ``clean``
     - none
     - 
     - ``00000``
   * - ``2P_512x32``
     - ``engine0.u_prefix_b.b``
     - engine 0 ``prefix_b``, port B
     - ``00002``
   * - ``2P_512x16``
     - ``engine1.u_prefix_c.a``
     - engine 1 ``prefix_c``, port A
     - ``00080``
   * - ``1P_256x48``
     - ``engine2.u_path_cost.a``
     - engine 2 ``path_cost``
     - ``02000``
   * - ``1P_512x32``
     - ``engine3.u_backptr.a``
     - engine 3 ``backptr``
     - ``80000``
   * - ``unexpected``
     - ``engine0.u_prefix_a.a``
     - engine 0 ``prefix_a``, expected to pass
     - ``00000``
   * - ``late_read``
     - none, engine 2 ``path_cost`` read one period late
     - engine 2 ``path_cost``
     - ``02000``

``unexpected`` passes only if the bench fails with fail bits ``00001``, so
the target is seen to fail on a wrong result. ``late_read`` adds 8.696 ns to
the read delay of one macro by a ``defparam`` and must fail that macro alone,
which shows that the delays written into the netlists are applied. The
target also fails when a netlist or parasitics file is missing, when
``sta``, ``iverilog`` or ``vvp`` fails, and when a run exceeds its time limit
(3,600 s by default). Runs are stopped with SIGKILL, since ``vvp`` did not
end on SIGTERM in a trial.

Delays
------

For each corner scripts/bist_final_sdf.tcl links both netlists in OpenSTA with
the kit's liberty files of that corner, reads sign-off's parasitics of both
levels (``signoff/top_full/parasitics`` and ``signoff/engine_full/parasitics``,
the engine's SPEF once per instance), applies ``mbist.sdc`` with propagated
clocks and writes an SDF. Its typical column, the mean of the early and late
delays, is used throughout.

Icarus's ``$sdf_annotate`` could not be used on this design, for three
reasons found in trial runs:

* it splits hierarchical names at every dot, so none of the instances with
  escaped names (``\u_apb_regs.apb_prdata[0]$_DFF_PN0_``, the macros) were
  found,
* it cannot place a wire delay across a module port, so wires between the
  top and the engines and to the top's outputs were refused,
* it finds each instance by a linear search of its scope. With the names
  made plain and the wires folded into the cells' arcs, the annotation still
  read only about 1 MB of the 48 MB SDF every 30 s, over 20 minutes before
  the first clock edge of every run.

scripts/bist_final_prepare.py therefore writes the delays into copies of the
netlists under build/. Every cell is placed in a wrapper around the kit's own
model. For combinational cells each input is delayed by its wire and by the
cell's arc from that pin. Flops and clock gates delay their inputs by the
wires alone and their output by the clock-to-output arc, so they sample at
their clock pin's arrival. Each SRAM model is wrapped with its read port
delayed by the largest clock-to-output delay of its type. The engine module
is written once for each engine instance, since the instances differ at their
ports.

.. list-table:: SRAM read delays applied (ns)
   :header-rows: 1

   * - Type, port
     - Typical
     - Slow
     - Fast
   * - ``2P_512x32``, A and B
     - 3.940
     - 6.622
     - 2.411
   * - ``2P_512x16``, A / B
     - 3.788 / 3.825
     - 6.352 / 6.418
     - 2.325 / 2.346
   * - ``1P_256x48``, A
     - 3.164
     - 5.336
     - 1.946
   * - ``1P_512x32``, A
     - 3.829
     - 6.417
     - 2.354

141,809 cells carry delays. The fill and antenna cells of the engine netlist
(73,215 fill and 118 antenna diodes per engine) are removed from the copies,
since they have no function and no timing. The top's final netlist holds no
physical-only cells. The 2,693 tie cells keep the kit's model without a delay.

Results
-------

Seconds are wall-clock time of each run, with four runs at a time on a shared
machine.

.. list-table::
   :header-rows: 1

   * - Run
     - BIST_STATUS, typical
     - Typical (s)
     - Slow (s)
     - Fast (s)
   * - ``clean``
     - ``000004``
     - 56
     - 97
     - 63
   * - ``2P_512x32``
     - ``000024``
     - 58
     - 103
     - 63
   * - ``2P_512x16``
     - ``000804``
     - 59
     - 100
     - 60
   * - ``1P_256x48``
     - ``020004``
     - 57
     - 94
     - 61
   * - ``1P_512x32``
     - ``800004``
     - 46
     - 86
     - 61
   * - ``unexpected``
     - ``000014`` (bench fails, as it must)
     - 47
     - 86
     - 54
   * - ``late_read``
     - ``020004``
     - 50
     - 83
     - 52

The slow and fast corners read the same BIST_STATUS in every run. Each
corner took 56 to 78 s to write the SDF and the netlists, 34 to 52 s to
build and 108 to 183 s for the seven runs. The whole target took 12 minutes
22 s, with 30 minutes of processor time.

An earlier run at commit baa1c4b gave the same results, but its script took
the ``sg13g2_dlygate`` hold buffers for flops and left out their delay. The
script now fails when a cell's class and its clock arc disagree.

The same bench without delays (``BIST_FINAL_DELAYS=zero`` at commit 1727dae,
the netlists as written by the flow) passed all six of its runs
(``late_read`` needs delays), in 11 s of build and 20 to 45 s a run. Without
delays a flop's output changes in the same time step as its clock, which in
Icarus can let a bit pass a flop behind a deeper clock branch. With delays
every flop has its clock-to-output delay, so the target runs with delays
only.

Not checked
-----------

* Icarus makes no timing checks, so a setup, hold, recovery or pulse-width
  violation shows only if it changes a result. The run is a functional
  check with sign-off's delays, not a timing sign-off.
* Delays are fixed per arc (the SDF's), with rising and falling delays
  averaged, no dependence on the actual slew, and inertial filtering of
  pulses shorter than a delay.
* Wires to macro inputs (at most 51 ps, slow corner) and to the top's
  outputs (at most 53 ps) are left out. The SRAM models have no setup or
  hold of their own.
* Only BIST mode is simulated. The TAP clock is ideal and runs at 20 MHz.
