Engine workload power
=====================

The engine's sign-off power comes from the engine bench's run ``urban``,
which replays engine 0's share of the top's workload. Its case
``engine_urban`` is written by ``model/make_cases.py`` from the columns of the
top's ``workload`` case (columns 1 to 8 of the urban scene, seed 7, with
``OBJECT_INVALID_SHIFT`` 2). All eight columns pass on the shared load bus at
one row a cycle with no gap, and ``ld_wr_valid`` and ``ld_col_valid`` are high
only for columns 0 and 4, which the engine loads. The bench checks the 14
records of those two columns against the model.

Replay against the top
----------------------

The top's ``workload`` run was simulated on RTL with Verilator and a monitor
(not kept in the repository) that printed engine 0's ports every cycle. The
same monitor on the engine bench's ``urban`` run gave equal ``ld_*``,
``cfg_*``, ``res_ready``, ``res_valid`` and ``ld_release`` in every cycle
from 100 cycles before the first row write to 10 cycles after the last
release. Only the reset differs: the top's bench releases it 143 cycles
before the first row write, while the settings are written over APB, and the
engine bench 8 cycles before. The engine is idle in that time. Both release their halves 16,971 and 33,680 cycles after the
first row write.

The fault runs of the replay, each on a copy of the cases:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - one bit of the first expected record changed
     - ``BENCH FAIL record 0 differs``
   * - column 1 marked as the engine's own in ``own.hex``
     - ``BENCH FAIL record 8 differs`` (column 1's records arrive)
   * - column 1 of ``engine_onerow`` marked as another engine's
     - ``BENCH FAIL engine_onerow: 1 of 2 columns are this engine's``

Power
-----

Each figure is ``signoff run signoff/stx_engine.toml --only
lock,design,bench,power`` on the signed-off database ``6_eco.odb`` with
parasitics extracted by the run, at the typical corner and 8.696 ns. Every run
annotated 100% of 107,975 pins (``power/unannotated.txt`` is empty).

.. list-table::
   :header-rows: 1

   * - Run
     - Counted
     - Cycles
     - Power (mW)
     - Clock (mW)
     - Macros (mW)
     - Run folder
   * - ``onerow``
     - whole run
     - 54,698
     - 31.72
     - 12.88
     - 6.75
     - engine_power_base
   * - ``urban``
     - whole run
     - 53,694
     - 32.66
     - 13.00
     - 6.84
     - engine_power_urban_whole
   * - ``onerow``
     - first row write to last release
     - 34,684
     - 50.19
     - 17.89
     - 14.17
     - engine_power_onerow
   * - ``urban``
     - first row write to last release
     - 33,680
     - 52.19
     - 18.23
     - 14.64
     - engine_power

Every run ends with 20,000 quiet cycles that check for late records, which
is 37% of the ``onerow`` run. The engine draws next to nothing while idle:
the check gives 15,137 nJ for the window of ``onerow`` and 15,087 nJ for the
whole run. The
earlier figure of 31.72 mW was therefore averaged over a third of idle time,
while in the top's ``workload`` run each engine is busy for 96% of the run.

The power check takes one run, so ``[power]`` in ``signoff/stx_engine.toml``
takes ``urban``, the larger, from its FIGURE ``busy_from_ns`` to
``busy_to_ns``. ``-D power_run=test=onerow`` measures ``onerow`` over the same
window. The two whole-run figures were measured with copies of the
configuration without the window, kept only in the build folder. The sign-off
figure is 52.19 mW, and ``runs/signoff.csv`` was renewed with ``--record``
(``power_mw`` 52.1872, ``bench_busy_from_ns`` and ``bench_busy_to_ns``).
``bench_column_cycles`` stays with ``onerow`` (17,214), because the replay
prints no column time.

``signoff/stx_top.toml`` now takes each engine at 52.19 mW.

The top's workload
------------------

The same trace of the top's ``workload`` run covered all four engines. The
link accepted the 2,048 beats of the eight columns in 2,048 consecutive
cycles, with ``disp_ready`` and ``disp_valid`` high throughout and
``stx_ready`` never low. Each engine loaded two columns (512 row writes,
engine ``e`` columns ``e`` and ``e + 4``) and was busy for 33,678 to 33,682
of the run's 35,039 cycles. The four are busy together from cycle 952 to
cycle 33,864. The run is therefore the specification's peak workload: four
engines on two columns each of the dense urban scene at full input rate.
The top's power check counts the whole run, including the 172 cycles of
reset and settings before the first beat and 407 cycles after the last
engine's last release.

The top at the new engine power
-------------------------------

``signoff run signoff/stx_top.toml --only lock,design,bench,power,ir`` on the
top's ``6_final.odb`` (run folder top_power), then ``make supply-em
LEVEL=stx_top LEVEL_RUN=build/signoff/top_power`` and ``scripts/ir_check.py``
on its report::

    PASS  power        5 of 5 items passed, 65 s
    PASS  ir           2 of 2 items passed, 101 s
    VDD          0.7933     0.9917     1.00  pass
    332020 rows read, 269446 wire rows and 49728 via rows judged, 0 over the bar, 0 not matched to a shape or via

.. list-table::
   :header-rows: 1

   * - Figure
     - Engines at 31.72 mW (top_full)
     - Engines at 52.19 mW (top_power)
   * - top power (mW)
     - 136.9
     - 218.8
   * - static drop, VDD and VSS (limit 0.8%)
     - 0.559%, 0.533%
     - 0.793%, 0.762%
   * - ``ir_check.py``, drop at 1.25 times the power (share 1.00%)
     - 0.699%
     - 0.992%
   * - supply EM, worst row against the bar
     - 0.874 (VDD Metal1 in the spine), TopMetal2 0.29, engine straps 0.17
     - 0.873 (the same row), TopMetal2 0.46, engine straps 0.27

Both drop checks still pass, with 0.007% and 0.008% to spare, and the top's
power is now above the 150 mW for which the grid was sized. The engine's
power reaches the top only through ``macro_mw``, so the top's power and drop
remain estimates, as the check notes.

Not run
-------

The engine's full sign-off run was not repeated with the new bench run, so
``make supply-em-engine`` and ``make ir-check-engine`` still read the run at
31.72 mW, and the top's full run still reads the engine's report of that run.
Coverage (100% of lines and branches) and mutants (26 of 30, and 19 of 20 in
control) were run again with ``urban`` in the bench (run folder
engine_function) and did not change. The gate simulation check passed every
run, ``urban`` included, on the synthesized and final netlists (24 of 24
items, run folder engine_gatesim).
