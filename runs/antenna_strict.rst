Antennas across the engine's edge
=================================

The probes below ran before release 1.7. Since then the same rule is the
project's own check (``make antenna-strict-engine``, ``make
antenna-strict-top``); its runs on release 1.7 are in runs/antennas_1_7.rst.

Release 1.4 (the ECO)
---------------------

The stricter copy of the kit's antenna deck ran on the ECO'd top's
``6_final.gds`` of the release build 1.4 (build rel15, ECO script of commit
39c046d, runs/signoff_build.rst), whose merge holds the engines'
``6_eco.gds`` (``klayout -b -r strict.drc -rd threads=3``, 16 minutes), and
``scripts/antenna_trace.py`` traced its report against that build's ECO
``6_final.odb`` and the engine's ``6_eco.odb``::

    18 marked gates, 0 untraced

The same probe on the ECO'd top of build s13a (ECO script of commit
1e27bf7, 21 minutes) gave the same 18 markers on the same gates.

Each gate is marked twice, so the 18 markers are 9 gates:

.. list-table::
   :header-rows: 1

   * - Gate and pin
     - Net
     - Ratio
   * - engine 0 ``input867/A`` (``sg13g2_buf_1``)
     - ``ld_wr_row[6]``
     - 237.9
   * - engine 0 ``hold4238/A`` (``sg13g2_dlygate4sd3_1``)
     - ``ld_col_index[4]``
     - 204.6
   * - engine 0 ``hold4149/A`` (``sg13g2_dlygate4sd3_1``)
     - ``cfg_penalty[50]``
     - 220.8
   * - engine 1 ``input713/A`` (``sg13g2_buf_1``)
     - ``cfg_penalty[130]`` (the engine's ``cfg_penalty[40]``)
     - 203.6
   * - ``u_collect.record_data[39]/D``
     - ``u_collect.record[29]``
     - 200.7
   * - SRAM ``B_ADDR[6]`` and ``[7]`` of ``u_prefix_b``, ``B_ADDR[6]`` of
       ``u_prefix_c``, inside the engine
     - ``net1060``, ``net1063``, ``net1064``
     - 240.9 to 263.4
   * - ``bist_done`` clock pin inside the engine
     - ``clknet_3_1__leaf_clk_regs``
     - 200.2

In both builds none of the five marked top nets is among the 622 nets that
the ECO routed (``net ... rerouted`` in ``6_eco.log``), and each has the
same connections and wires in the ECO's ``6_final.def`` as in the same
build's release 1.3 top, compared net by net. The engine's nets are release 1.3's GDS. So no marker
lies on a net that the ECO touched. The ECO's start, release 1.3's top of
the same build, was not probed itself; the release 1.3 top of build rel14
(below), a different build of the same design, had 26 markers on 13 gates.

Release build 1.3
-----------------

The stricter copy of the kit's antenna deck ran on the top's
``6_final.gds`` of the release build 1.3 (build rel14, commit 6935d72,
runs/signoff_build.rst), whose merge holds the engines' ``6_eco.gds``
(``klayout -b -r strict.drc -rd threads=3``, 14 minutes beside the top's
release run), and ``scripts/antenna_trace.py`` traced its report against
that build's ``6_final.odb`` and ``6_eco.odb``::

    26 marked gates, 0 untraced

Each gate is marked twice, so the 26 markers are 13 gates:

.. list-table::
   :header-rows: 1

   * - Group
     - Markers
     - Gates and nets
     - Worst ratio
     - Markers over 220
   * - engine input nets (the engine's hold cells, ``sg13g2_dlygate4sd3_1``,
       on five ``ld_col_index`` inputs, and its input buffers on
       ``cfg_penalty[21]``, ``cfg_penalty[26]`` and ``ld_wr_row[6]``,
       driven by the top's load banks)
     - 16
     - 8
     - 264.5 (engine 2, ``ld_wr_row[6]``)
     - 4
   * - SRAM address pins inside the engine (``u_prefix_b`` ``B_ADDR[6]``
       and ``B_ADDR[7]``, ``u_prefix_c`` ``B_ADDR[6]``, driven by the
       engine's ``wire`` buffers)
     - 6
     - 3
     - 263.4
     - 6
   * - the clock pin of ``bist_done`` inside the engine
     - 2
     - 1
     - 200.2
     - 0
   * - a net of the top (``fanout1219``, an ``sg13g2_buf_1``)
     - 2
     - 1
     - 200.2
     - 0

The same probe on build x1's top (runs/outline52.rst) marked 12 gates. A
diode beside every gate on the engine's inputs, placed by the engine's
post-route ECO before its detailed route (build eco3 in
runs/outline52.rst), would cover the first group, but it cost the engine
setup (+0.187 against +0.238 ns), hold (+0.046 ns) and one SRAM output's
capacitance (64.88 fF against 64), so it was left out, and the row stays
open. Sign-off's antenna check passes at both levels.

Release build 1.1
-----------------

The stricter copy of the kit's antenna deck ran on the top's
``6_final.gds`` of the release build 1.1 (runs/signoff_build.rst), with the
engines' ``6_eco.gds`` merged in (``klayout -b -r /tmp/strict.drc -rd
threads=4``, 26 minutes), and ``scripts/antenna_trace.py`` traced its report
against that build's ``6_final.odb`` and ``6_eco.odb``::

    40 marked gates, 0 untraced

Build r16's GDS gave the same 40 marker rows in the same groups. Each gate is
marked twice, so the 40 markers are 18 gates:

.. list-table::
   :header-rows: 1

   * - Group
     - Markers
     - Gates and nets
     - Worst ratio
     - Markers over 220
   * - engine input nets (the engine's own hold cells,
       ``sg13g2_dlygate4sd3_1``, on ``cfg_penalty``, ``ld_col_index``,
       ``ld_col_valid`` and ``ld_wr_data`` inputs, driven by the top's load
       banks), 7 of the 12 in engine 2
     - 24
     - 12
     - 262.6 (engine 2, ``ld_col_index[0]``)
     - 12
   * - SRAM address pins inside the engine (``u_prefix_b`` and
       ``u_prefix_c``, driven by the engine's ``wire`` buffers)
     - 10
     - 5
     - 238.2
     - 8
   * - a net of the top (``wire3316``, an ``sg13g2_buf_8`` on
       ``bist_fail[15]``, which engine 3 drives)
     - 6
     - 1
     - 205.4
     - 0

Against the release build 1.0, the engine input group grew from 7 gates
(worst 257.3) to 12, and the top's own net is new. The top's routing changed
between the two builds (the trunk widening, the moved trunk cells and 250
fewer hold buffers, 213 against 463), and the flow's antenna repair, like
the kit's deck, counts the net's driver as protection at every layer, so it
does not see these gates. The SRAM group
is the engine's and did not change. Sign-off's antenna check passes at
both levels; this deck stays a probe.

Release build 1.0
-----------------

The same stricter copy of the kit's antenna deck ran on the release build's
``6_final.gds`` of the top (the engines' ``6_eco.gds`` merged in;
``klayout -b -r /tmp/strict.drc -rd threads=6``, 16 minutes) and
``scripts/antenna_trace.py`` traced its report against the release build's
``6_final.odb`` and the engine's ``6_eco.odb``::

    24 marked gates, 0 untraced

The probe counts each marker row, and the deck marks each gate twice, so
the 24 markers are 12 gates:

.. list-table::
   :header-rows: 1

   * - Group
     - Markers
     - Gates and nets
     - Worst ratio
     - Markers over 220
   * - engine input nets (gate inside an engine: the engine's own hold
       cells on ``cfg_penalty`` and ``ld_col_index`` inputs, driven by the
       top's load banks)
     - 14
     - 7
     - 257.3
     - 10
   * - SRAM address pins inside the engine (``u_prefix_b`` and
       ``u_prefix_c``, driven by the engine's ``wire`` buffers)
     - 10
     - 5
     - 238.2
     - 8

No marker is on a net that an engine drives, and none on a net of the top
alone. Build v2 had 214 markers on 48 gates (below); the difference is the
engine abstract's pin antenna data, which lets the top's repair see the
gates behind the engine's inputs, and the top's changed routing. The deck
stays a probe, not a project check; the markers are listed in
signoff/pending.

Build v2
--------

The kit's antenna deck counts a diode or driver on a net as protection at
every layer, even one that only an upper metal joins to the gate. The
stricter copy of the deck (``signoff help closing``) counts a layer's metal
against a gate as long as no diffusion over 0.16 um2 is joined to it through
the layers made so far. That copy was run once on the top's ``6_final.gds``
of the top_full layout with the engine's ``6_eco.gds`` merged
(``klayout -b``, 15 threads, 13 minutes). Its report
(``antenna_strict/antenna.lyrdb`` in the build cache) was complete and was
read again here, not rerun.

Tracing the markers
-------------------

``scripts/antenna_trace.py`` is a probe, not a project check. It takes each
marker's gate, finds the cell instance that holds it in the top's
``6_final.odb`` (or, through the engine instance, in the engine's
``6_eco.odb``), follows the gate through the cell's own GDS (GatPoly, Cont
and Metal1 to Metal4) to the input pin it belongs to, and names the net::

    TRACE_REPORT=.../antenna_strict/antenna.lyrdb \
    TRACE_TOP=.../stx_top/results/ihp-sg13g2/stx_top/base/6_final.odb \
    TRACE_ENGINE=.../stx_engine/results/ihp-sg13g2/stx_engine/base/6_eco.odb \
    TRACE_OUT=trace.tsv openroad -python -no_init -exit scripts/antenna_trace.py
    48 marked gates, 0 untraced

With the engine's ``5_1_grt.odb`` in place of ``6_eco.odb`` four gates found
no pin and the probe stopped with an error, as it should.

The deck marks a gate once for each layer from the first one over the limit
up to TopMetal2, so the 214 markers are 48 gates (two per input pin). A gate
on a net that crosses the engine's edge is reported in the top's cell even
when it lies inside an engine. The ratio below is the report's cumulative
value at each marker's own layer. Read that way, 146 of the top cell's 162
markers and 44 of the engine cell's 52 are over 220, the worst 375.6 and
238.2. The earlier count in top_route.rst (74 and 24 over 220, worst 370 and
227) was made another way and was not reproduced.

.. list-table::
   :header-rows: 1

   * - Group
     - Markers
     - Gates
     - Pins
     - Nets
     - Worst ratio
     - Markers over 220
   * - engine input nets (gate inside an engine)
     - 154
     - 36
     - 18
     - 14
     - 375.6
     - 138
   * - nets driven by an engine (gate in the top)
     - 8
     - 2
     - 1
     - 1
     - 223.8
     - 8
   * - inside the engine (SRAM address inputs)
     - 52
     - 10
     - 5
     - 5
     - 238.2
     - 44
   * - the top's own nets
     - 0
     -
     -
     -
     -
     -
   * - clock trunk
     - 0
     -
     -
     -
     -
     -

Engine input nets. The gates are the engine's input buffers and hold delay
cells next to its pins (``sg13g2_buf_1`` with 0.18 um2 of gate,
``sg13g2_dlygate4sd3_1`` with 0.11 um2) on 14 nets of the configuration,
load and scan broadcasts (``cfg_penalty``, ``ld_wr_data``, ``ld_wr_row``,
``ld_col_index``, ``scan_in``). Every one of these nets had a diode beside
each engine pin it reaches, but the router joined those diodes, and the
top's driver, only through Metal4 or above. Up to Metal3 (Metal4 on ten of
the nets) the gate saw the top's wiring and the engine's own with no
diffusion. The
engine's share, from its abstract, is a ratio of 17 to 94 (175 on
``ld_col_index[0]``), and the rest is the top's. The old abstract gave these
pins no gate area, so the top's checker had no gate to judge. With the new
abstract, ``check_antennas`` on the same layout flags 11 of the 14 nets
(table below), so the top's own repair will act on them. The other three
(``ld_wr_row[5]``, ``ld_wr_row[2]``, ``ld_col_index[8]``, at 237.2, 202.2 and
223.4) go over only with the engine's own metal, which OpenROAD's checker
does not add: it reads no ``ANTENNAPARTIALMETALAREA``.

Nets driven by an engine. One flop input of the top
(``u_control.engine_fail[4]$_DFF_PN0_/D``) on ``bist_fail[4]`` from
``u_engine0``. The engine's driver joins that pin only at Metal5, and the
diode beside the flop was not joined below Metal5 either, so Metal2 to
Metal4 charged the gate unprotected. OpenROAD's checker reads the driver's
diffusion without its layer, so the new data does not show this net to the
top's repair either. It stays open.

Inside the engine. Five address inputs of two SRAMs (``u_prefix_c``
``B_ADDR[0]`` and ``B_ADDR[5]``, ``u_prefix_b`` ``A_ADDR[4]``, ``B_ADDR[4]``
and ``B_ADDR[6]``), each driven by a buffer that joins the net above Metal2.
The engine's own check counts the SRAM pin's 0.20 um2 gate but not the
SRAM's Metal2 behind the pin (``ANTENNAPARTIALMETALAREA 8.7685`` on
``B_ADDR[0]``, a ratio of 44 by itself): ``check_antennas -net net1114`` on
``6_eco.odb`` reads 182.8 at Metal2 where the deck reads 227.7. Neither the
abstract nor the top's repair reaches these. A ratio margin in the engine's
antenna repair would, but the engine is signed off and was not rerun.

Antenna areas in the engine's abstract
--------------------------------------

``write_abstract_lef`` writes no antenna data. ``make_abstract.tcl`` now
runs ``flow/stx_top/pin_antennas.py`` after it, which reads the engine's
routed database and adds to every signal pin the metal and cut areas of the
pin's net inside the engine, layer by layer, and the gate and diffusion
areas of the cells on that net from the standard cells' and SRAMs' LEFs. A
cell's areas are written at the lowest metal at which the engine's wiring
joins it to the pin, found layer by layer as the deck does it. From the
signed-off ``6_eco.odb`` every one of the 204 inputs has a gate area, 50
inputs have the engine's own diodes, and 64 of the 78 outputs have a driver
that joins the pin only above Metal2. OpenROAD's LEF reader takes the file
without a warning. The Liberty views, latencies and chain lengths are equal
to those in the build cache's ``stx_top/abstract``. Two pins of the new file::

    PIN ld_wr_data[23]
      DIRECTION INPUT ;
      USE SIGNAL ;
      ANTENNAPARTIALMETALAREA 0.0609 LAYER Metal1 ;
      ANTENNAPARTIALMETALAREA 1.8568 LAYER Metal2 ;
      ANTENNAPARTIALMETALAREA 1.3060 LAYER Metal3 ;
      ANTENNAPARTIALCUTAREA 0.0361 LAYER Via1 ;
      ANTENNAPARTIALCUTAREA 0.0722 LAYER Via2 ;
      ANTENNAMODEL OXIDE1 ;
        ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PIN bist_fail[4]
      DIRECTION OUTPUT ;
      ...
      ANTENNAPARTIALMETALAREA 33.3858 LAYER Metal4 ;
      ANTENNAPARTIALMETALAREA 41.6260 LAYER Metal5 ;
      ...
      ANTENNADIFFAREA 0.7086 LAYER Metal5 ;

OpenROAD's checker uses the largest gate and diffusion figure of a pin
whatever its layer, and none of the partial areas. For inputs that is
enough to judge the top's wiring against the engine's gate. For an output
whose driver joins late it takes the top's gates as protected from Metal2
up, so ``flow/stx_top/antennas.tcl`` still puts a diode beside each gate
that such an output drives (248 diodes on the top_full netlist, against
1,084 before) and no longer any beside the engine inputs. It stops with an
error if the engine's LEF carries no antenna areas, or if the database's
engine master has none (seen once each, with the old abstract and on the
top_full ``4_cts.odb``). The top reads the engine's LEF only at synthesis
(``1_synth.log``), so the new data reaches its checker only in a run from the
start.

The top's check was repeated in scratch sessions that read the platform's
technology, standard-cell and SRAM LEFs, one engine LEF, and the top_full
``6_final.def``, removed ``engine_diode_*`` instances as listed, and ran
``check_antennas`` on the detailed wiring (the removed diodes' wire stubs
stay).

.. list-table::
   :header-rows: 1

   * - Engine LEF
     - Engine diodes kept
     - Nets over
     - Pins over
     - Worst ratio
   * - old
     - all 1,084
     - 0
     - 0
     -
   * - old
     - none
     - 160
     - 160
     - 849.2
   * - new
     - all 1,084
     - 13
     - 14
     - 375.3
   * - new
     - 248 (late outputs, as antennas.tcl places them)
     - 55
     - 81
     - 668.0
   * - new
     - none
     - 68
     - 94
     - 668.0

With the old LEF and no diodes every pin over is a top gate driven by an
engine. With the new LEF and all diodes in place the 14 pins over are engine
inputs, the 11 nets shared with the deck's list above and ``cfg_penalty[85]``
and ``ld_col_index[7]``.

The repair was tried at global route. A DEF written from top_full's
``5_1_grt.odb`` was read with the new LEF and the flow's ``route.guide``,
with the 248 diodes kept. ``check_antennas`` on the guides found 12 nets, and
one round of ``repair_antennas`` inserted 148 diodes on 9 nets, 46 of them on
``cfg_penalty[61]``, because a cumulative-ratio miss gets a diode beside every
gate of its net. In the same state the original run had found 55 violations
and inserted 42 diodes in its own repair (``5_1_grt.log``). The flow's
further rounds, detailed routing and its repair after routing were not run,
and neither was the deck on a new layout. ``repair_antennas`` on the
detailed wiring of ``6_final.def`` without guides stopped with a
segmentation fault in ``makeNetWiresFromGuides``.
