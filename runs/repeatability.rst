Repeatable top builds
=====================

Three builds of the release 1.3 top from one design and flow gave three
results (build x2 setup +0.732 ns, rel14 +0.726 ns, a clean build of 9f89ce5
+0.714 ns), while the engine repeated exactly. Reading the top's clock scripts
gave one cause: ``flow/stx_top/trunk.tcl`` sorted the port leaves' buffers
with ``lsort -unique`` on their object handles, whose text carries a memory
address. The order in which the port groups take free leaves, and which
leaves are destroyed, could therefore change from run to run.
``restore_clock_sinks`` in ``flow/common/eco.tcl`` returned its list the same
way, which names the engine ECO's drive buffers. Both lists are now sorted by
instance name (commit ba4d905).

Check
-----

Two builds of the top from commit ba4d905 ran side by side, each with
``NUM_CORES = 8`` as the flow pins it: one in the working checkout (build
s13a) and one in a fresh clone of the same commit with an empty build folder
(build s13b). The engine was built once, in s13a, with ``make
engine-eco-timing`` and its abstract written there; s13b took copies of the
engine's results, its abstract and its timing run, so the engine itself was not
built twice here (it repeated to the last digit in earlier builds, and its
sign-off figures in s13a equal rel14's: setup +0.237804 ns, hold
+0.058102 ns). ``scripts/stage_diff.sh`` then wrote every stage database of
both tops as DEF and compared them without the header lines::

    stage 2_1_floorplan: equal (25806 lines)
    stage 2_floorplan: equal (50691 lines)
    stage 3_3_place_gp: equal (58285 lines)
    stage 3_place: equal (60843 lines)
    stage 4_1_cts: equal (65258 lines)
    stage 4_cts: equal (65258 lines)
    stage 5_1_grt: equal (65813 lines)
    stage 5_2_route: equal (382614 lines)
    stage 5_route: equal (426891 lines)
    stage 6_final: equal (422835 lines)
    stage diff: 10 stages equal

The top's sign-off run on s13a (top_full) gave SIGNOFF PASS with setup
+0.684141 ns, hold +0.110576 ns, 158.676 mW and 422,514 um2 of cells. These
differ again from rel14 (+0.726 ns, +0.115 ns, 158.67 mW, 422,416 um2), as
expected from a flow whose leaf order was not fixed before.

Release build of release 1.4
----------------------------

The release build of release 1.4 (build rel15, a clean ``make -j2
signoff`` in a fresh clone, runs/signoff_build.rst) built the engine and
the top again from an empty ``build/``, engine included. Its engine gave
sign-off setup +0.237804 ns and hold +0.058102 ns, as s13a and rel14, and
its top's ``6_final.odb`` was equal to s13a's by written DEF
(``scripts/stage_diff.sh ... 6_final``: ``stage 6_final: equal (422835
lines)``). Only the final stage was compared.

Not run
-------

Two builds of the unfixed flow were not compared stage by stage, so the first
stage at which the old flow diverged was not measured; the cause above comes
from reading the scripts, and the fix is shown only by the fixed flow
repeating. The full sign-off of s13b was not run.

The comparison fails as it must on a bad input: with the other build's
``5_route.odb`` standing in for its ``6_final.odb`` it printed ``stage
6_final: differs (4456 lines)`` and ``STAGE DIFF FAIL: first difference at
6_final`` (exit 1), and with a missing database ``STAGE DIFF FAIL: ...
6_final.odb is missing`` (exit 1).
