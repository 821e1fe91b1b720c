Rubirizi-STX specification
==========================

Rubirizi-STX turns a stream of stereo disparity cells into stixels. The
stereo matcher sends one 4x4-pixel cell of 8-bit disparities per beat, column
by column, over a 128-bit valid/ready link. The top level reduces and scores
each cell, builds per-row prefix sums for one image column at a time and loads
them into one of four identical engines. Each engine runs the
ground/object/sky segmentation over the 256 reduced rows of a column and
backtraces the result into 64-bit records, which the top returns in column
order on a valid/ready stream.

The design is built in IHP SG13G2 with the kit's SRAM macros. The core clock
runs at 115 MHz (8.696 ns). The ports, registers and record formats are
defined in the interface document (doc/interface.rst).

The RTL was frozen at commit 901508e, after both levels were routed and run
through sign-off with it. The engine RTL has since changed only for power
(commits 7c96c5f and 6e7c5e1, see Clock gating), with the same output at every
port in every cycle (findings R28 to R34 in doc/design_review.rst). The top's
prefix builder and loader were changed afterwards without a change of
function, because the top's sign-off run (top_full) showed a setup miss on
the select of the running sums and capacitance misses on the load data (see
Load registers, and findings R20 and R21 in doc/design_review.rst). A later
change to the function goes in as an ECO: a script on the routed database,
with any RTL or test change as a patch in ``eco/`` that ``make`` applies to
a copy, so that the frozen RTL still rebuilds its own database.

Release 1.4 is such an ECO on the routed top of release 1.3. The collector
stamps a frame number into bits ``[7:0]`` of every end-of-column record (see
Frame number), and the ``ID`` register reads 0x5354_5802. Ports, pins,
clocks, settings, column times and the engines are those of release 1.3. In
release 1.3, bits ``[7:0]`` of the end-of-column record were 0 and ``ID`` read
0x5354_5801.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cell estimate
   * - Engine (hardened partition)
     - ``stx_engine``
     - ``u_engine0`` to ``u_engine3``
     - 14,000
   * - Top
     - ``stx_top``
     - 1
     - 12,000 of its own

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - ``func``
     - ``mbist``
     - ``shift``
   * - ``clk_core``
     - ``clk``
     - 8.696 ns
     - 8.696 ns
     - 40 ns
   * - ``clk_apb``
     - ``pclk``
     - 20 ns
     - 20 ns
     - 40 ns
   * - ``clk_tck``
     - ``tck``
     - 50 ns
     - 50 ns
     - 40 ns

The three clocks are mutually asynchronous, but ``clk_core`` must be faster
than ``clk_apb``. Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns
in every mode. The engine has ``clk_core`` only, in the same three modes.

Image geometry
--------------

A frame is 480 columns of 256 cells (1,920 x 1,024 pixels). Within a column
the beats run from the bottom of the image upwards, so reduced row 0 is the
lowest row and row 255 the highest. A cell carries 16 disparities, pixel
``p`` in bits ``[8p+7:8p]`` of ``disp_data``. Disparity 0 marks an invalid
pixel.

The link carries no sideband. The top counts accepted beats (256 a column,
480 columns a frame) from the end of a core reset, and the column number
wraps from 479 to 0. The APB restart bit sets the count back to row 0 of
column 0 (see Frame restart). A stream that stops in mid-column simply waits,
because nothing times out. A stream that is shifted against the count is not
detected, so its records carry the counted row and column numbers until the
host restarts the frame.

Reduction and scoring
---------------------

Each beat is reduced to one row value. With ``count`` the number of non-zero
disparities among the 16 and ``sum`` their sum, the row is valid when
``count >= max(1, MIN_VALID)`` and its reduced disparity is
``d = floor(sum / count)``. An invalid row has ``d = 0``.

The ground model gives the expected ground disparity of row ``v``::

    g(v) = min(255, floor(max(0, HORIZON - v) * SLOPE / 16))

``HORIZON`` is 9 bits and ``SLOPE`` is 8 bits with four fraction bits. Each
row then gets two 8-bit costs:

.. list-table::
   :header-rows: 1

   * - Cost
     - Valid row
     - Invalid row
   * - ground ``cg(v)``
     - ``min(255, |d - g(v)|)``
     - ``GROUND_INVALID``
   * - sky ``cs(v)``
     - ``min(255, d)``
     - ``SKY_INVALID``

Prefix sums
-----------

For each column the prefix builder stores, for every row ``v``, the sums over
rows 0 to ``v``, each kept modulo its field width:

.. list-table::
   :header-rows: 1

   * - Field
     - Sum of
     - Width
     - Macro and bits
   * - ``PG``
     - ``cg``
     - 16
     - ``prefix_a[15:0]``
   * - ``PS``
     - ``cs``
     - 16
     - ``prefix_a[31:16]``
   * - ``PQ``
     - ``d * d``
     - 24
     - ``prefix_b[23:0]``
   * - ``PN``
     - 1 for a valid row
     - 8
     - ``prefix_b[31:24]``
   * - ``PD``
     - ``d``
     - 16
     - ``prefix_c[15:0]``

The widths hold the largest 256-row segment, so a segment's sum is the
difference of two entries taken modulo the same width. Row ``-1`` reads as
zero in every field. A count difference of 0 with a non-zero disparity
difference is read as 256, because a full column of valid rows wraps the
8-bit count.

Segment costs
-------------

A segment covers rows ``vb`` to ``vt`` (``vb <= vt``) and has
``rows = vt - vb + 1``. Its sums are ``SG``, ``SS``, ``SQ``, ``n`` and ``SD``
(the differences of the prefix entries at ``vt`` and ``vb - 1``). The three
segment costs, each saturated to 16 bits, are::

    D_ground = min(65535, SG)
    D_sky    = min(65535, SS)
    X        = n * SQ - SD * SD                     (exact, 0 <= X < 2^32)
    V        = 65535                                 if X >= 2^24
             = min(65535, floor(X * R(n) / 65536))   otherwise
    D_object = min(65535, V + (rows - n) * 2^OBJECT_INVALID_SHIFT)

The invalid row count ``rows - n`` is taken modulo 512. This changes
nothing for prefix rows built from a column, where ``n <= rows``, and defines
the cost for prefix rows that no column can produce.

``R(n) = floor(65536 / n)`` for ``n >= 2`` and ``R(n) = 0`` for ``n <= 1``
(``X`` is 0 there). ``X`` is the exact integer ``n * sum((d - mean)^2)``,
which is never negative, so a flat segment costs exactly 0 before the invalid
term. The reciprocal is applied only after the subtraction. For ``n <= 256``,
``R(n) >= 256``, so ``X >= 2^24`` always saturates.

Segmentation
------------

Labels are 0 (ground), 1 (object) and 2 (sky). ``T(a, b)`` is the 10-bit
penalty for a segment of label ``b`` directly above one of label ``a``. All
additions below saturate at 65,535. The path cost of a segmentation of rows 0
to ``vt`` whose top segment has label ``l`` is::

    P(vb, l)      = 0                                          if vb = 0
                  = min over a of (C(vb - 1, a) + T(a, l))     otherwise
    C(vt, l)      = min over vb in 0..vt of (P(vb, l) + D_l(vb, vt))

Ties are broken towards the smaller label ``a`` in ``P`` and towards the
smaller ``vb`` in ``C``. For every ``(vt, l)`` the engine stores the
backpointer ``(vb, a)``, with ``a = 0`` where ``vb = 0``.

The column result starts from ``l* = argmin over l of C(255, l)`` (smallest
label on ties) at ``vt = 255``. The backtrace reads the backpointer at
``(vt, l)``, emits the segment ``vb`` to ``vt`` with label ``l``, and
continues at ``(vb - 1, a)`` until ``vb = 0``. Segments are therefore
emitted from the top of the column downwards.

Each segment record carries the mean disparity ``floor(SD / n)`` (0 where
``n = 0``) and ``n``. The end-of-column record carries:

* free space: ``vt + 1`` of the lowest segment if its label is ground, else 0;
* object height: ``vt - vb + 1`` of the segment directly above that ground
  segment (of the lowest segment itself where that segment is not ground) if
  its label is object, else 0;
* the number of segments and ``C(255, l*)``.

Record formats and their order are given in the interface document. The
reference model (model/stx_model.py) implements exactly these definitions.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``stx_link_rx``
     - top, west end
     - registered ``disp_ready``, skid buffer for the ready round trip
   * - ``stx_reduce``
     - top
     - 16 disparities to ``d`` and a valid flag
   * - ``stx_score``
     - top
     - ground and sky costs against the column's settings
   * - ``stx_prefix``
     - top
     - running sums, restarted at each column's row 0
   * - ``stx_load``
     - top, spine centre
     - column ``c`` to engine ``c mod 4``, half reservation, hand-over
   * - ``stx_engine``
     - partition
     - segmentation, backtrace, records, memory BIST
   * - ``stx_collect``
     - top, spine centre
     - records of engine ``c mod 4`` for column ``c``, in column order
   * - ``stx_stream_tx``
     - top, east end
     - registered ``stx_valid`` and ``stx_data``
   * - ``stx_apb_regs``
     - top, ``clk_apb``
     - registers and the configuration copy to ``clk_core``
   * - ``stx_tap``, ``stx_mbist_seq``
     - top, ``clk_tck`` and ``clk_core``
     - IEEE 1149.1 TAP, memory BIST start and status

Column ``c`` always goes to engine ``c mod 4``, so the collector knows where
the next column is and a later column cannot overtake an earlier one. Each
engine holds two columns in its prefix and backpointer macros (halves 0 and
1). The loader keeps a busy flag for each half of each engine. It waits
until the next half of engine ``c mod 4`` is free, marks it busy when it
writes row 0, writes 256 rows, and then hands over the column number with the
column's penalties. Halves of one engine are used alternately. The engine
releases a half when the backtrace of its column has pushed its last record,
and the loader clears its flag on that release.

Frame number
------------

The collector stamps the frame number into bits ``[7:0]`` of each
end-of-column record when it takes the record from the engine's receive
buffer. Segment records keep bits ``[17:0]`` at 0. The number is a count of
the end-of-column records of column 0, modulo 256, from the end of the last
core reset:

.. list-table::
   :header-rows: 1

   * - End-of-column record
     - Frame number
   * - the first of column 0 after a core reset
     - 0
   * - every later one of column 0
     - one more than the last record of column 0 before it, modulo 256
   * - of any other column
     - that of the last record of column 0 before it

A frame of 480 columns therefore carries one number, and the column 0 that
follows the wrap from 479 to 0 starts the next. Put another way, the number
in a record equals the count of column-0 end-of-column records that have
left at ``stx_data`` since the core reset, this one included, less 1, modulo
256. Column 0 always comes from engine 0. The count is made when the
collector takes the record, so a record of column 0 that waits at
``stx_data`` while ``stx_ready`` is low keeps its number and is counted once.
Only a core reset sets the count back (see Resets). Frame restart and memory
BIST leave it as it is (see Frame restart and Memory BIST).

Load registers
--------------

The loader drives each engine's load and settings inputs from a bank of
registers of its own, ``u_load.engine_load[e]`` for engine ``e``, which is
placed in a region beside that engine's load pins (Floorplan). A single bank
at the spine centre drove the inputs of all four engines, whose load pins span
about 610 um of the spine round its centre, and in the top's sign-off run (top_full) 20 of its outputs exceeded the 300 fF capacitance
limit at the slow corner (385 fF on ``ld_wr_data[31]``). With a bank for each
engine the long wire runs from the prefix builder's sum registers to the four
banks, and each bank's outputs stay local.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Loaded
     - Engine port
   * - ``wr_half``
     - 1
     - with every row written to this engine
     - ``ld_wr_half``
   * - ``wr_row``
     - 8
     - with every row written to this engine
     - ``ld_wr_row``
   * - ``wr_data``
     - 80
     - with every row written to this engine
     - ``ld_wr_data``
   * - ``col_half``
     - 1
     - at the last row of a column for this engine
     - ``ld_col_half``
   * - ``col_index``
     - 9
     - at the last row of a column for this engine
     - ``ld_col_index``
   * - ``settings_penalty``
     - 90
     - at row 1 of every column, in all four banks
     - ``cfg_penalty``
   * - ``settings_object_shift``
     - 3
     - at row 1 of every column, in all four banks
     - ``cfg_object_shift``

The row and column registers load only for their own engine, so a row write
toggles no more flops than it did in the single bank. Whenever
``ld_wr_valid`` or ``ld_col_valid`` of an engine is asserted, its ports carry
the same values as with the single bank. In other cycles a bank holds the
last values written to its engine, which the engine does not sample. The
settings registers load in all four banks at once, as the single bank did,
so their values are the same in every cycle. Synthesis would merge these
four equal copies into one, so their always block carries the ``keep``
attribute. ``ld_wr_valid`` and ``ld_col_valid`` stay in the loader, one flop
for each engine.

The prefix builder restarts its running sums at row 0 with a registered
row-0 flag, held in six equal flops so that each selects fewer of the sum
bits. With one flop, the flag fed 111 inputs of the sum logic in the
synthesized netlist and missed setup by 0.611 ns at the slow corner in
top_full behind four levels of buffers. Each copy now feeds at most 23
(synthesis of the top at this change, ``1_2_yosys.v``). These flops also carry
``keep``.

.. list-table::
   :header-rows: 1

   * - Register
     - Selects
   * - ``square_first_ground``
     - ``PG``
   * - ``square_first_sky``
     - ``PS``
   * - ``square_first_square_low``
     - ``PQ`` bits 11 to 0
   * - ``square_first_square_high``
     - ``PQ`` bits 23 to 12
   * - ``square_first_count``
     - ``PN``
   * - ``square_first_disparity``
     - ``PD``

Settings and their application
------------------------------

The ground model, the invalid costs, ``MIN_VALID`` and the penalties are
written over APB and copied to the core domain whole, by a level request and
acknowledge (see Clock-domain crossings). The core applies a copy only while
the input is between columns (no beat of a column accepted yet), so every
column is processed with exactly one set of settings. The set that applies to
a column is the core's set when its row 0 is accepted. Reduction and scoring
use it for all 256 rows, and the loader hands its penalties and ``OBJECT_INVALID_SHIFT`` to the
engine with the column, where they are stored with the column's half. Columns that
wait in an engine's second half therefore keep their own penalties, whatever
is written later.

After ``rst_n`` the core holds ``disp_ready`` low until the first copy has
been applied, so the first column already uses the programmed settings. If
``presetn`` is also asserted, the copy follows its release.

Frame restart
-------------

Writing 1 to ``CTRL.RESTART`` closes the input at once. A partly received
column is discarded: its beats inside the input pipeline are dropped and its
reserved half is freed without a hand-over. A column whose row 255 was
accepted before the input closed is handed over and finishes. Every column
already handed over finishes and leaves at ``stx_data``. The input then
reopens at row 0 of column 0, and ``STATUS.RESTART_BUSY`` falls. A beat
presented while the restart is in progress is not accepted, and the first
beat accepted after it is row 0 of column 0.

The restart does not change the frame number. Every column already handed
over leaves with the number that it would have carried without the restart,
and a column 0 among them counts as usual. The partly received column leaves
no record and is not counted. The first column 0 accepted after the restart
therefore carries one more than the last record of column 0 before it (0 if
none has left since the core reset), and the columns after it carry the same
number. Two restarts with no record of column 0 leaving between them add
only 1.

Memory BIST
-----------

Every engine contains its own march controller (``stx_mbist``) beside its
five macros, so the whole test runs at the core clock of 115 MHz. The
controller drives the macros through their own BIST pins only, and every
macro of the engine runs the same operation in the same cycle. The
sequencer ``stx_mbist_seq`` at the spine centre starts the four controllers
together and collects their results for the TAP.

The TAP requests BIST. The request is refused, and flagged in the TAP status,
while the core is in reset. Otherwise the input closes at the next column
boundary (after row 255 of the column being received), every column already
accepted finishes and leaves at ``stx_data``, and only then do the engines
switch their macros to the BIST pins and run a March C- test on every macro.
The TAP status shows the wait, the run and the result. BIST leaves the
macros' contents undefined, so the engines clear their half flags when BIST
ends, and the loader frees every half. The input reopens at the column that
follows the last one accepted: the column count is kept, and only a core
reset or a frame restart sets it to 0. The frame number is kept in the same
way, so the columns after BIST carry the same number as the columns before
it, and the next column 0 (after column 479) carries one more.

March C- is run with solid backgrounds (every bit of a word 0 or every bit
1) over addresses 0 to 511:

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - M0
     - ascending
     - write 0
   * - M1
     - ascending
     - read 0, write 1
   * - M2
     - ascending
     - read 1, write 0
   * - M3
     - descending
     - read 0, write 1
   * - M4
     - descending
     - read 1, write 0
   * - M5
     - ascending
     - read 0

Writes and port A reads reach every macro. Port B of the three prefix macros
is read at the same address as port A in every read operation, including
the final element, because a port B checked only by M5 would see zeros alone
and a stuck-at-0 bit there would pass. The 256-word ``path_cost`` macro is
enabled only for addresses below 256, so it sees a complete March C- of its
own in the same sweep and is not written through address aliasing.

Each operation takes one cycle. Read data goes from ``DOUT`` straight into a
register, is compared with the expected word in the next cycle, and sets a
sticky fail bit for the macro in the cycle after. A read therefore reaches
its fail bit three cycles after it is issued. The controller's register
bank, including the read registers, is clocked through ``stx_clock_gate``
only while a run starts or is in progress.

.. list-table:: Cycles of one run in ``stx_mbist``
   :header-rows: 1

   * - Step
     - Cycles
   * - switch to the BIST pins (``bist_en`` ahead of the first write)
     - 1
   * - M0 to M5, 10 operations on each of 512 addresses
     - 5,120
   * - last read through its data and compare registers
     - 2
   * - total, from the clock edge that takes ``start`` to ``done``
     - 5,123 (44.55 us)

``busy`` is high for exactly these 5,123 cycles. ``done`` then stays high,
and ``fail`` holds its value, until the next start or a reset. The engine's
own port registers add their latency on top.

Sequencer
~~~~~~~~~

``stx_mbist_seq`` runs on ``clk_core`` and takes the TAP's request through a
two-flop synchronizer. A request is carried out in this order:

#. ``done`` and ``fail`` are cleared and, one cycle later, ``bist_ack``
   rises.
#. A frame restart in progress (``restart_busy``) is allowed to finish.
#. ``close_input`` rises, and the sequencer waits for ``drained`` with no
   restart in progress.
#. ``engine_start`` pulses for one cycle.
#. The sequencer waits until all four ``engine_done`` have fallen and then
   until all four are high.
#. ``fail`` is loaded from ``engine_fail``.
#. ``done`` rises while ``close_input`` falls and ``bist_ended`` pulses for
   one cycle.

``bist_ack`` falls when the synchronized request is seen low, independently
of the run. A further request is taken only after the run has ended and
``bist_ack`` has fallen. ``fail`` is loaded one cycle before ``done`` rises,
so it is stable whenever ``done`` is high. A core reset stops a run and
clears the status, and the TAP then reads it as not done.

.. list-table:: Sequencer status
   :header-rows: 1

   * - Signal
     - High while
   * - ``waiting``
     - the request has been taken and the input is closing or draining
   * - ``running``
     - from ``engine_start`` until the run has ended
   * - ``done``
     - from the end of a run until the next request is taken
   * - ``fail[5e+m]``
     - macro ``m`` of engine ``e`` failed, valid with ``done``

TAP
~~~

``stx_tap`` is an IEEE 1149.1 TAP on ``tck`` with the 16-state controller, a
4-bit instruction register that captures ``0001``, and a single shift
register shared by all data registers. IDCODE is selected in
Test-Logic-Reset. Every TAP flop samples on the rising edge of ``tck``, and
``jtag_tdo`` is driven from a flop on the falling edge. A new instruction
takes effect at the rising edge that leaves Update-IR. ``jtag_tdo`` is low
outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Length
     - Capture-DR
     - Update-DR
   * - ``0001``
     - IDCODE
     - 32
     - 0x1057_1001
     - none
   * - ``1000``
     - BIST_START
     - 1
     - 0
     - 1 requests a run
   * - ``1001``
     - BIST_STATUS
     - 24
     - status (below)
     - none
   * - ``1111`` and every other code
     - BYPASS
     - 1
     - 0
     - none

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - waiting
     - a request is on its way to the core, or the input is closing or
       draining
   * - 1
     - running
     - the engines are testing their macros
   * - 2
     - done
     - the last run has finished (cleared by the next request)
   * - 3
     - refused
     - the last request came while the core was in reset (cleared by the
       next request)
   * - ``[23:4]``
     - fail
     - engine ``e`` macro ``m`` at bit ``4 + 5e + m``, 0 unless done is set

A request made during a run sets waiting while running is still set.

A typical session loads BIST_START, shifts a 1 through Update-DR, loads
BIST_STATUS and polls it until done is set. After the request the status
reads waiting, then running, then done with the fail bits. A run takes
5,123 core cycles plus the time the input needs to drain, which depends on
the traffic in flight.

The status inputs from the core (core in reset, acknowledge, waiting,
running, done) pass through ``stx_sync`` on ``tck``. The sequencer changes
from waiting to running, and from running to done, in one core edge, and
each bit of the synchronizer may show such a change one ``tck`` edge later
than another. The TAP therefore holds the run's state in registers of its
own. Waiting is held until the synchronized running is seen. Running is
held for two ``tck`` edges after the synchronized running falls and is
hidden as soon as done has been loaded. When a request waits at the end of
a run, the sequencer raises done for a single core cycle, which the
synchronizer can miss, so no held bit waits for done. In the cycle after
the synchronized done rises, done and the fail bits are loaded together. BIST_STATUS is captured from
these registers, so that each change of state reaches every bit it touches
in the same ``tck`` cycle and a capture never falls between two states.
The sequencer holds its fail bits stable from before ``done`` rises until
the next request. The core reset reaches the TAP through two reset
synchronizers in a row on ``tck``. It clears the held state and hides the
synchronized state at once, as it clears the sequencer, and is released on
the fourth ``tck`` edge after ``rst_n`` rises. By then the status
synchronizer no longer carries a state from before the reset, even after a
reset shorter than the path from ``rst_n`` to the sequencer's flags. A
capture therefore reads either not done or done with that run's fail bits. Done from an
earlier run is masked from the moment of Update-DR until the sequencer has
taken the new request, and the sequencer clears done before it raises
``bist_ack``, so a status read never combines an old done with a new run.

The request to the core is a level. It rises once the previous
acknowledge has fallen, and falls when the synchronized ``bist_ack`` is seen
high. A request made while the synchronized core reset is high sets refused
and is not passed on.

TAP reset
^^^^^^^^^

``trst_n`` resets every TAP flop directly, without a synchronizer, both when
it is asserted and when it is released. Its release is a recovery and
removal check against the rising edge of ``tck``, so the host may drive TMS
from the first rising edge after the release. After the release the
controller is in Test-Logic-Reset with IDCODE selected, and the status
needs at most three ``tck`` edges before it shows the core's state, which is less
than the shortest path to a BIST_STATUS capture. ``trst_n``
alone clears a pending request and the refused bit. A run already taken by
the core completes, and its result is read again through BIST_STATUS.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are asserted asynchronously and
released through a two-flop synchronizer in their own domain. ``trst_n``
resets the TAP directly, as IEEE 1149.1 expects, with recovery and removal
timed against ``tck``, so that the TAP sees the host's first TCK edge after
release. In scan mode the synchronizers are bypassed so that the reset pins
control every flop directly.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Every column in flight and every record not yet accepted at
       ``stx_data`` is lost. The column count restarts at row 0 of column 0,
       and the frame count restarts, so the first end-of-column record after
       the reset (that of column 0) carries frame number 0.
       ``disp_ready`` and ``stx_valid`` are low during the reset and
       ``disp_ready`` stays low after it until the settings copy has been
       applied. APB registers keep their values, and the APB side repeats
       the whole copy when it sees the core leave reset. A BIST run stops
       and the TAP status shows it as not done.
   * - ``presetn``
     - APB registers return to their reset values and APB returns
       ``PREADY`` high with ``PRDATA`` 0 for an access during the reset.
       The core keeps running with its last complete set of settings, and
       the copy of the reset values is made when the APB side leaves reset.
       The transfer register is not cleared by ``presetn``, so a copy being
       taken by the core is either wholly old or wholly new.
       The frame number is not affected, and records go on counting as
       without the reset. The APB logic leaves reset at the second rising
       edge of ``pclk`` after ``presetn`` rises, and the first access may
       begin after that edge.
   * - ``trst_n``
     - The TAP returns to Test-Logic-Reset with IDCODE selected. A BIST run
       in progress completes, and its result is held in the core until the
       TAP reads it again. The frame number is not affected.

No port accepts a transfer while the logic behind it is in reset:
``disp_ready`` is low while ``rst_n`` is asserted, the engine ports ignore
``ld_*`` and drive ``res_valid`` low in reset, and an APB access during
``presetn`` has no effect.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - ``clk_apb``
     - ``clk_core``
     - settings (held data, about 140 bits), restart request
     - level request and acknowledge with two-flop synchronizers; data held
       stable while the request is high
   * - ``clk_core``
     - ``clk_apb``
     - core-in-reset, restart busy
     - two-flop synchronizer on each single-bit level
   * - ``clk_tck``
     - ``clk_core``
     - BIST request
     - two-flop synchronizer on a level
   * - ``clk_core``
     - ``clk_tck``
     - core-in-reset, BIST acknowledge, waiting, running and done
     - two-flop synchronizer on each level, then waiting, running and done
       held in ``tck`` registers so that each change of state reaches every
       status bit in one ``tck`` cycle
   * - ``clk_core``
     - ``clk_tck``
     - 20 fail bits
     - held data, loaded into ``tck`` registers in the cycle after the
       synchronized done rises

The settings handshake is a four-phase level protocol. The APB side loads
the transfer register only when its request and the synchronized acknowledge
are both low, then raises the request. The core applies the held data at the
next column boundary and raises the acknowledge. The APB side drops the
request when it sees the acknowledge, and the core drops the acknowledge when
it sees the request low. ``STATUS.CFG_PENDING`` is high from a commit until
the acknowledge has been seen.

Engine
------

An engine processes one column at a time: the forward pass, then the
backtrace. Its macros are:

.. list-table::
   :header-rows: 1

   * - Macro
     - Kit cell
     - Size (um)
     - Use
   * - ``prefix_a`` (ground, sky)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.5 x 219.8
     - port A: loader writes; port B: pass and backtrace reads
   * - ``prefix_b`` (squared disparity, count)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.5 x 219.8
     - as ``prefix_a``
   * - ``prefix_c`` (disparity)
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 402.6 x 219.8
     - as ``prefix_a``
   * - ``path_cost`` (3 labels x 16 bits)
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.5 x 118.8
     - read each cycle, written once a row
   * - ``backptr`` (3 x (8-bit ``vb``, 2-bit label), two halves)
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.6 x 191.3
     - pass writes, backtrace reads

Prefix and backpointer addresses are ``{half, row}``. The backtrace runs
after the forward pass of its own column, while port B is otherwise idle, so
it reads segment sums through port B and port A belongs to the loader alone.
The loader and the backtrace therefore never meet on one port, whatever the
column spacing.

Forward pass
~~~~~~~~~~~~

A pass evaluates ``P`` upper boundaries together (``UPPER_BOUNDS``, 2 or 3).
Pass ``k`` covers ``vt = Pk`` to ``Pk + P - 1`` and issues lower boundaries
``vb = 0`` to ``Pk + P - 1`` in ascending order, one a cycle. Each issue
reads prefix row ``vb - 1`` from the three prefix macros and ``C(vb - 1)``
from ``path_cost``, four macro reads in one cycle. Each macro's read data
goes straight into a register row with no logic in front of it. The
candidates for every label and every ``vt >= vb`` of the pass update
``3P`` running minima, one per ``(vt, l)``. The running minimum is a
one-cycle loop, so its compare and select fit one period with its register.

A candidate with ``vb > Pk`` needs ``C(vb - 1)`` from the same pass. Its
segment cost is computed when it is issued and held, and it is merged when
``C(vb - 1)`` is final, while the next pass has already started. The next
pass must not wait for the pipeline to drain. Because the newest rows of
``C`` are not yet in the single-port ``path_cost`` macro when the next pass
reads them, they are held in bypass registers, and a scoreboard holds issue
while a needed row is neither written nor bypassed. A finished row is written in a slot in which ``path_cost`` is not read,
so writes take no issue slot (see Cycle model).

Backtrace
~~~~~~~~~

The backtrace takes two cycles a segment, because each backpointer read
gives the next address. It reads the segment's sums of ``prefix_b`` and ``prefix_c`` through
port B in the shadow of that chain and computes the mean disparity in a pipeline behind it. Records
go into a record FIFO that feeds ``res_*``.

Clock gating
~~~~~~~~~~~~

Registers that hold their value in most cycles are clocked through a clock
gate (``stx_clock_gate``, an ``sg13g2_slgcp_1`` with ``scan_en`` as its test
enable) that opens only in the cycles that load them. A gate shuts no
register that a later cycle reads before its next load, so every output is
the same in every cycle as with free-running registers.

.. list-table::
   :header-rows: 1

   * - Registers
     - Clocked in the cycles of
   * - load row registers (``write_half``, ``write_row``, ``write_data``)
     - ``ld_wr_valid``
   * - column registers (``column_half``, ``column_index``,
       ``column_penalty``, ``column_object_shift``)
     - ``ld_col_valid``
   * - settings of each half
     - a hand-over to that half
   * - forward pass
     - its start and its run
   * - top-row sums of each segment-cost unit (square, count, disparity)
     - a top-row load from the early read
   * - top-row ground and sky of each segment-cost unit
     - a top-row load from the late read
   * - each bypass entry
     - an emitted row whose index selects the entry
   * - top-row cost for the backtrace
     - the emit of row 255
   * - deferred-boundary unit (its minima, transition and candidates)
     - a capture and the rounds that follow it
   * - each kept deferred cost
     - its deferred load
   * - macro read registers
     - the cycle after a read of their macro
   * - backtrace, record FIFO entries, output register
     - their own run, push or pop
   * - memory BIST bank
     - a BIST start and run

Every gate takes the free clock. A gate inside the forward pass has the
pass's own enable ANDed into its enable rather than sitting behind the pass's
gate, so each register is one gate from the clock pin and the tree builder
has no chain of gates to balance. The pass and the deferred-boundary unit hold their pipelines' stale values
while shut. The deferred-boundary unit's transition and candidate registers
feed only its merges, which come three cycles after the emit of the same
round, and the gate is open from the capture to the last round.

Cycle model
~~~~~~~~~~~

The engine's column time runs from the hand-over to the last record with
``res_ready`` high. The counts below are for the chosen ``UPPER_BOUNDS`` and
the worst case of 256 one-row segments. The engine testbench prints the
measured figure as ``FIGURE column_cycles N``.

Slot schedule
^^^^^^^^^^^^^

The pass issues one slot a cycle. A slot reads one row through port B of
the three prefix macros, and a slot of a regular lower boundary also reads
one row of ``path_cost``. Pass ``k`` issues its slots in this order:

.. list-table::
   :header-rows: 1

   * - Slot
     - Count
     - Prefix row read
     - ``path_cost``
   * - prologue
     - ``P - 1``
     - upper row ``Pk + j`` for ``j = 1`` to ``P - 1``
     - free
   * - ``vb = 0``
     - 1
     - upper row ``Pk`` (row ``-1`` is zero, so port B is free)
     - free
   * - regular, ``vb = 1`` to ``Pk``
     - ``Pk``
     - ``vb - 1``
     - read ``C(vb - 1)``, or bypass
   * - deferred, ``vb = Pk + 1`` to ``Pk + P - 1``
     - ``P - 1``
     - ``vb - 1``
     - free

Rows above 255 are not issued, so the last pass of ``P = 3`` (``Pk = 255``)
has no deferred slot. Over a column the slots number:

.. list-table::
   :header-rows: 1

   * - ``P``
     - Passes
     - Lower boundaries
     - Prologue slots
     - Slots
   * - 2
     - 128
     - 16,512
     - 128
     - 16,640
   * - 3
     - 86
     - 11,221
     - 172
     - 11,393

A regular slot reaches the running minima 10 cycles after issue. The last
regular slot of a pass moves the minima of the pass into the merge unit,
which makes ``C(Pk)`` final in the next cycle and then merges one deferred
lower boundary every four cycles. ``C(Pk + r)`` is therefore final
``11 + 4r`` cycles after the last regular slot of pass ``k`` was issued, and
becomes visible to the scoreboard one cycle later.

Scoreboard stalls
^^^^^^^^^^^^^^^^^

A regular slot is held while ``C(vb - 1)`` is not final. Only the first
passes are short enough to meet a row before it is final, and the stalls are
the same for every column:

.. list-table::
   :header-rows: 1

   * - ``P``
     - Stalls in passes 1, 2, 3, ...
     - Total
   * - 2
     - 11, 9, 7, 5, 3, 1
     - 36
   * - 3
     - 12, 9, 6, 3
     - 30

Path cost writes
^^^^^^^^^^^^^^^^

Each final row of ``C`` is kept in one of four bypass registers (indexed by
the row's two low bits) until it is written. A row is written in the first
slot whose ``path_cost`` port is free: a prologue, ``vb = 0``, deferred or
stalled slot, or a regular slot whose row is served by the bypass. Because
pass ``k + 1`` reads every row of pass ``k`` before any row of pass ``k + 1``
becomes final, at most ``P`` rows wait at any time and no slot is ever taken
for a write. A row is read from the macro only after this column has
written it, so the contents left by BIST or by the previous column are never
used.

Pass end and backtrace
^^^^^^^^^^^^^^^^^^^^^^

The pass ends when ``C(255)`` is final: 15 cycles after the last slot for
``P = 2`` (whose last slot is the deferred ``vb = 255``) and 12 cycles for
``P = 3``. The backtrace then takes two cycles a segment, because each
backpointer read gives the next address. The prefix row read with each
backpointer is the upper row of that segment and the lower row of the
segment before it, so one read serves both. The mean disparity is divided
out in four pipeline stages, and the end-of-column record follows the last
segment record, so the backtrace takes ``7 + 2 * segments`` cycles from its
start to the push of the end-of-column record.

Every record reserves an entry of the six-entry record FIFO when its segment
is decided. With ``res_ready`` high the FIFO holds at most one record, so the
backtrace never waits. A record reaches the collector two cycles after it is
pushed.

Column time
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Step
     - ``P = 2``
     - ``P = 3``
   * - port register, half flag and start to the first slot
     - 3
     - 3
   * - first slot to last slot (slots - 1 + stalls)
     - 16,675
     - 11,422
   * - ``path_cost`` write stalls
     - 0
     - 0
   * - last slot to pass end
     - 15
     - 12
   * - backtrace of 256 segments
     - 519
     - 519
   * - record FIFO and ``res_valid`` register
     - 2
     - 2
   * - column time
     - 17,214
     - 11,958
   * - margin to 18,000 cycles
     - 786 (4.4%)
     - 6,042 (33.6%)

A column of ``s`` segments takes ``2 (256 - s)`` cycles less. The engine
testbench measures 17,214 cycles for ``P = 2`` on 256 one-row segments.

The top's figure runs from the later of column ``c``'s last accepted beat
and column ``c - 4``'s last record at ``stx_data`` to column ``c``'s last
record at ``stx_data``. The later start removes the wait for the engine's
previous column, which the double buffering causes and which is not the
engine's own time. The full latency from the last accepted beat is printed
as ``FIGURE column_latency N``. Both the engine figure and the top figure
are held to 18,000 cycles.

Scan
----

Every flop is a scan flop, and each clock domain has chains of its own,
shifted at 25 MHz with ``scan_mode`` high. The engine's 4,019 flops form four
chains of 1,004 or 1,005, stitched by location at engine level. At the top,
chain ``4e + j`` (0 to 15) runs from its ``scan_in`` pin through chain ``j``
of engine ``e`` and then through the top's core-domain flops on that
engine's side of the die. Within a chain's top segment the flops behind one
clock gate follow each other, so that a shift path crosses between gated
branches once for each gate. Chain 16 holds the flops of the APB domain and
chain 17 those of the TAP. No chain ends on the first stage of a
synchronizer. ``scan_en`` is also the test enable of every clock gate. The
length of each chain is given in the integration notes (Test modes).

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - engine column time, 256 one-row segments
     - 17,214 cycles
     - cycle model above; 786 cycles (4.4%) inside 18,000
   * - top column time, four such columns back to back
     - 17,973 cycles
     - the backtraces of later columns stall behind the collector's column
       order, at two cycles a record
   * - frame time
     - about 18.0 ms
     - 480 columns over four engines at 17,214 cycles, 8.696 ns a cycle,
       inside the 33 ms frame
   * - record buffer at the collector
     - 8 records an engine
     - ready falls at 4 stored; at most 3 records follow a falling ready
   * - SRAM read path
     - 1.3 ns of logic-free margin
     - 8.696 ns less 0.26 ns uncertainty less 6.6 ns clock to ``DOUT``
       with 5% derate; read data goes straight into a register
   * - link input
     - about 2.8 ns from pin to flop
     - 8.696 ns less 5.65 ns outside less uncertainty and setup
   * - engine boundary
     - 60% of the period outside, 40% inside
     - every engine input and output is a flop at its pin, and the two
       load valids also reach a clock gate's enable
   * - engine core
     - 1,757.76 x 1,171.80 um
     - 540,352 um2 of macros and 527,696 um2 of routed cells, antenna
       diodes included (the engine of release 1.7), at 52% and 1.5:1, the
       height rounded up to the row and the width to the site
   * - static IR drop
     - 0.8% a level
     - 2% at 1.25 times the workload power, shared equally between the
       levels, divided by 1.25
   * - grid current
     - 150 mW
     - SRAM reads about 60 mW and clock pins about 30 mW at the typical
       corner

Floorplan and clocking
----------------------

The floorplan and the clock structure are built by the flow scripts in
``flow/stx_engine`` and ``flow/stx_top``, which find the macros, engines and
ports by query and derive every place from the sizes below. The tables in
this section are generated by ``make integration-tables`` from the final
databases (``6_eco.odb`` of the engine, ``6_final.odb`` of the top), so that
they follow any change to the floorplan. The script stops when the top's die
no longer follows from the settings that its table names.

Engine
~~~~~~

The engine's die is fixed in its configuration at 1,767.36 x 1,179.36 um, and
the core lies ten sites (4.80 um) inside the sides and one row (3.78 um)
inside the top and bottom. The core was sized at 1.5:1 for 540,352 um2 of
macros and the 527,696 um2 of cells that the routed engine of release 1.7
holds, clock tree, hold repair and antenna diodes included, so that the two
fill 52% of it: 2,053,938 um2, 1,170.2 um high, rounded up to 310 rows
(1,171.80 um), and 1.5 times that rounded to 3,662 sites (1,757.76 um). The
cells that the flow adds after placement, the antenna diodes among them, are
counted in that area.

In the engine's own frame the spine edge is north and the inner end east.
The far row, flush with the south edge of the core, holds ``prefix_a``,
``prefix_c`` and ``backptr`` with their pins facing north (MX). The width that
these macros leave is split into two equal gaps, rounded to the site, and the
last macro is flush with the east edge. The near row hangs from the north edge
of the core and holds ``prefix_b`` and ``path_cost`` with their pins facing
south (R0), at the same spacing. It leaves the east end of the north edge
free, and that gap, less the 40 um keep-out of the near row, holds every port
with ``clk`` at its middle, the scan, BIST, load and reset ports west of
``clk`` and the settings and record ports east of it, each interface on a
stretch of edge in proportion to its port count. The channel between the rows
holds the read registers, the cost pipeline, the minima and the backtrace.
Every macro has a 40 um keep-out.

.. include:: generated/engine_floorplan.rst

The engine's grid has Metal1 rails and 4.4 um TopMetal1 straps at a 75.6 um
pitch, which are its supply pins. Over the SRAMs, whose supply pins are on
Metal4 only, 2 um Metal5 straps at a 20 um pitch join the macros to TopMetal1.

Top
~~~

The top is built round the engine's outline. With ``m`` the edge margin,
``c`` the channel and ``s`` the spine height (``STX_EDGE_MARGIN``,
``STX_CHANNEL_WIDTH`` and ``STX_SPINE_HEIGHT`` in ``flow/stx_top/config.mk``)
and an engine of ``W x H``, the die is ``2m + 2W + c`` wide, rounded up to the
site, and ``2m + 2H + s`` high, rounded up to the row. The engines are placed
2x2 with the margin rounded inwards to the site and the row, so the built
channel is slightly narrower than ``c`` and the built spine slightly taller
than ``s``. The core is inset like the engine's. The spine is 245 um where
165 um was planned, because at 200 um the global route with every unit in
its region overflowed where the west load banks meet the APB registers. The
die is 3,609.60 x 2,657.34 um (9.59 mm2 against the goal of 9.73 mm2).

Orientations are SW R0, SE MY, NW MX and NE R180, so every engine's spine
edge faces the spine and its inner end the centre. Rows exist only in the
spine and in the strips between the core's north and south edges and the
engines, each stopping a 5 um halo short of the engines. The strips beside the
engines and the channels have no rows, so their Metal2 and Metal4 tracks stay
free of rails and via stacks.

Each unit is given a region of the spine for global placement
(``flow/stx_top/regions.tcl``). The script finds the units by their
registers' names, gives every gate the unit whose registers its output cone
reaches, and leaves gates that feed several units, the loader's control and
the settings registers to the placer. The regions follow the data flow:

.. list-table::
   :header-rows: 1

   * - Unit
     - Region
   * - link receiver, reduction, scoring, prefix sums
     - from the west end eastwards, full spine height, each as long as its
       cell area needs at 60% density
   * - load bank of engine ``e``
     - beside that engine's load pins, in the half of the spine facing the
       engine, reaching away from the centre
   * - APB registers
     - north half of the spine between the two load pin fields
   * - TAP and BIST sequencer
     - south half of the spine between the two load pin fields
   * - collector
     - from the east load banks to the stream output
   * - stream output
     - at the east end, full spine height

The regions are released before legalisation, because the legaliser would
keep every cell that joins no group (repair, tree and hold buffers, diodes)
out of them. Global placement works to a density of 0.55.

The link pins lie on the west edge and the stream pins on the east edge,
each within the spine's span. The APB pins, ``pclk`` and ``presetn`` lie on
the north edge within 100 um of the channel's mouth, and the reset, JTAG and
scan pins on the south edge within 100 um of the south mouth, with ``clk``
alone at the middle of the mouth.

.. include:: generated/top_floorplan.rst

The top's grid has Metal1 rails in its rows, 4.4 um TopMetal1 straps at a
75.6 um pitch in the spine, and a pair of 6.5 um TopMetal1 straps filling
each channel and edge strip, which are the only vertical path from the taps
to the spine. Over the engines their own TopMetal1 straps serve instead, joined
to TopMetal2 at every crossing. The 10 um TopMetal2 straps run across the
whole die in pairs, the first 36 um inside the south edge of the core, at a
pitch stretched from 75.6 um so that the last pair lies as far inside the
north edge. The six supply taps of each rail sit on the outermost pairs
(Integration notes, Supply).

Clocking
~~~~~~~~

Each clock pin of the top drives a ``sg13g2_buf_16`` in the edge strip
beside it. Its net runs unbuffered up the channel, which has no rows, to a
second ``sg13g2_buf_16`` at the middle of the spine. For ``clk`` that buffer
drives one ``sg13g2_buf_16`` beside each engine's ``clk`` pin and the tree
that the tree builder made for the top's own registers (clusters of 8, a
buffer every 100 um). The engines' clk pins are kept out of the builder's
tree and joined to the trunk afterwards, because the builder would balance
the top's registers against the insertion delay that the engine's views give
at that pin. Delay stages (a gate cell driving an ``sg13g2_buf_16``) then go
into whichever branch is early until the engines' registers, which sit the
abstract's latency behind their clk pin, arrive within 0.1 ns of the top's
mean at the slow corner; a stage goes in only where it leaves a smaller
difference than none. In the release build 1.1 the top's registers were
0.223 ns early at the slow corner, and one stage in the top's branch (an
``sg13g2_buf_16`` as its gate) left them 0.003 ns early (flow estimate,
runs/signoff_build.rst). Before that balance, a
tree buffer with more than 8 loads (the first level of the ``tck`` tree and of
the load banks' write gates) has its loads split into groups of 8 behind
buffers of their own. Clock sinks more than 500 um from their tree driver
(the APB port registers in the north strip) get a buffer of their own at
their centre.

Inside the engine the tree runs from the ``clk`` pin, and each SRAM's clock
pins get a buffer fed from the tree net whose arrival comes closest to 0.5 ns
ahead of the registers' mean at the slow corner. The early SRAM clock helps
the read path and the input hold.

Every net from a clock port to the engines' ``clk`` pins and to the first
buffers of the top's tree, and inside the engine from ``clk`` to its first
buffer level, is routed at twice the width and twice the spacing. The
detailed router narrows such a net to the layer's own width within three
routing pitches of every cell pin that it reaches, so after routing the top's
flow redraws every trunk wire and patch above Metal1 at the rule's width
along the same centre line, fixes the trunk nets, and lets the router move
whatever neighbour the wider shapes crowd (``flow/stx_top/trunk_widen.tcl``).
Metal1 stays as drawn, inside the cells' pins. The engine's abstract covers
each occupied layer with one obstruction, which would also cover the ``clk``
pin; on the pin's layer (Metal2) it has a hole over the engine's own clock
wiring at the pin, reaching twice the layer spacing beyond it, and that
wiring is part of the pin, so a trunk wire lands on it with double spacing
to the obstruction (``flow/stx_top/clock_pin_keepout.py``, which fails when
the hole would hold anything else of the engine). Clock gates
are ``sg13g2_slgcp_1`` cells behind ``stx_clock_gate``, with ``scan_en`` as
their test enable. The insertion delay of each clock at each corner is given
in the integration notes (Clocks).
