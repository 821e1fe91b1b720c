Top register copies
===================

Two findings of the top's sign-off run top_full were answered in the RTL
(R20 and R21 in doc/design_review.rst). The setup miss of -0.611 ns at the
slow corner ran from ``u_prefix.square_first`` to ``u_prefix.sum_sky[15]``
through four levels of ``sg13g2_buf_1`` on the flag that selects all 80 bits
of the running sums. The capacitance misses were on the load registers that
drove all four engines along the spine::

    u_load.ld_wr_data[31]$_DFF_PN0_/Q     300.000000  385.327118  -85.327118 (VIOLATED)
    u_load.ld_wr_data[28]$_DFF_PN0_/Q     300.000000  383.692474  -83.692467 (VIOLATED)
    u_load.ld_col_index[2]$_DFFE_PN0P_/Q  300.000000  326.638794  -26.638765 (VIOLATED)

The prefix builder now holds the row-0 flag in six flops, one for each sum
field and two for ``PQ``. The loader has a bank of load and settings
registers for each engine, ``u_load.engine_load[0]`` to ``[3]``, whose row
and column registers load only for their own engine. Both sets of copies
carry ``keep`` on their always blocks. Without it, Yosys merged five of the
six flag copies and the four settings banks into one (first synthesis of
the change).

The top was synthesized (``make -C flow/stx_top synth``) before and after the
change, and floorplanned after it, in a working build with the committed
``flow/stx_top/config.mk``, the engine views of record and at most 4 threads.
The synthesis before the change gives the same 11,253 cells as the build of
record, whose floorplan log gives the figures at 901508e after the
floorplan. Loads are counted through the synthesis buffers in
``1_2_yosys.v``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 901508e
     - This change
   * - cells after synthesis
     - 11,253
     - 11,836
   * - own cells after floorplan (synthesis buffers removed)
     - 10,674 (250,607 um2)
     - 11,246 (279,247 um2)
   * - flip-flops
     - 3,766
     - 4,349
   * - clock gates
     - 47
     - 50
   * - loads of the row-0 flag, worst copy
     - 111
     - 23
   * - flops of ``u_load``
     - 236
     - 814

Of the 583 added flops, 5 are flag copies, 267 and 30 are the row and
column registers of three more banks, 2 hold the engine of the column handed
over, and 279 are three more settings banks.

Function is unchanged. ``signoff run signoff/stx_top.toml --only
lock,design,bench`` (function_top) passes with the same column figures as
before (16,734, 32,421 and 17,973 cycles). The mutant run (mutants_top)
catches 27 of 30 and 14 of 20 in control against 28 and 14 in top_full,
from the same draw. Mutant 2 (``u_engine1.u_mbist.state[1]`` inverted, in
engine RTL that did not change) was proved equivalent in top_full. Here its
proof ended without a result under the check's 20 s CPU limit (its log is
empty), so it counts as a survivor. Mutant 25 (``u_load.grant_enable`` stuck
at 1) was set aside by rule instead of proved. The coverage run (cov_top) reaches 100% of
1,372 lines and 99.35% of branches (615 of 619, the same four missed).
``make four-state`` passes with 400 checks.

Not run: the top's placement, route and full sign-off with the copies, so
the effect on setup and capacitance is not measured. The row data now runs
from the sum registers in ``u_prefix`` to four banks at the engines, so the
long wire is on the banks' inputs, which have a whole cycle. Whether it meets
the capacitance limit there depends on the placement of the banks.
