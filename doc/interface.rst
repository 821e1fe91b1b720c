Rubirizi-STX interface
======================

This document gives every port of ``stx_top`` and ``stx_engine``, the APB
registers, the TAP instructions and the record formats, with the outcome
wherever two requests can meet on one address or resource. Times are in
core cycles (8.696 ns) unless a clock is named.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``disp_valid``
     - in
     - 1
     - ``clk``
     - west
     - a cell is offered; it may be withdrawn before it is accepted
   * - ``disp_ready``
     - out
     - 1
     - ``clk``
     - west
     - the cell is accepted in a cycle with both high
   * - ``disp_data``
     - in
     - 128
     - ``clk``
     - west
     - 16 disparities, pixel ``p`` in ``[8p+7:8p]``
   * - ``stx_valid``
     - out
     - 1
     - ``clk``
     - east
     - a record is offered; ``stx_valid`` and ``stx_data`` hold until it is
       taken
   * - ``stx_ready``
     - in
     - 1
     - ``clk``
     - east
     - the record is taken in a cycle with both high
   * - ``stx_data``
     - out
     - 64
     - ``clk``
     - east
     - record
   * - ``pclk``
     - in
     - 1
     - 
     - north
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
     - byte address, bits ``[1:0]`` ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - north
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - north
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - north
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - north
     - always high (no wait states)
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - high in the access phase of an unmapped address
   * - ``tck``
     - in
     - 1
     - 
     - south
     - JTAG clock, 20 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - south
     - TAP reset, active low
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1 each
     - ``tck`` rising
     - south
     - TAP inputs
   * - ``jtag_tdo``
     - out
     - 1
     - ``tck`` falling
     - south
     - TAP output
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - 
     - south
     - held high in scan modes: bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 18
     - 
     - south
     - chain inputs: 0 to 15 ``clk_core``, 16 ``clk_apb``, 17 ``clk_tck``
   * - ``scan_out``
     - out
     - 18
     - 
     - south
     - chain outputs, numbered as ``scan_in``

Chains 0 to 15 each run through one engine chain (chain ``4e + j`` through
chain ``j`` of engine ``e``). The scan ports are declared in the RTL with
``scan_out`` tied low; the chains are stitched in the flow.

Engine ports
------------

All engine ports are on ``clk``. Every input is registered next to its pin
and every output comes from a flop. ``ld_wr_valid`` and ``ld_col_valid`` also
open the clock gates of the row and column registers in the same cycle, so
they meet the clock gates' setup within the same 40% of the period.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - clock; reset, asserted asynchronously, released through the engine's
       own synchronizer; the engine leaves reset at the second rising edge of
       ``clk`` after ``rst_n`` rises and takes ``ld_*`` from the next edge
   * - ``ld_wr_valid``
     - in
     - 1
     - a prefix row is written this cycle
   * - ``ld_wr_half``, ``ld_wr_row``
     - in
     - 1, 8
     - address of the row
   * - ``ld_wr_data``
     - in
     - 80
     - ``[15:0]`` PG, ``[31:16]`` PS, ``[55:32]`` PQ, ``[63:56]`` PN,
       ``[79:64]`` PD
   * - ``ld_col_valid``
     - in
     - 1
     - hand-over pulse: the half holds a complete column
   * - ``ld_col_half``, ``ld_col_index``
     - in
     - 1, 9
     - the half and the column number, with ``ld_col_valid``
   * - ``cfg_penalty``
     - in
     - 90
     - the column's penalties with ``ld_col_valid``: ``T(a, b)`` in bits
       ``[10(3a+b)+9 : 10(3a+b)]``
   * - ``cfg_object_shift``
     - in
     - 3
     - the column's ``OBJECT_INVALID_SHIFT`` with ``ld_col_valid``
   * - ``ld_release``, ``ld_release_half``
     - out
     - 1, 1
     - pulse: the half's backtrace has ended and the half may be refilled
   * - ``res_valid``, ``res_data``
     - out
     - 1, 64
     - record output
   * - ``res_ready``
     - in
     - 1
     - the collector can take records (see Engine record interface)
   * - ``bist_start``
     - in
     - 1
     - pulse: run March C- on every macro
   * - ``bist_busy``, ``bist_done``
     - out
     - 1, 1
     - BIST running; BIST finished (held until the next start or reset)
   * - ``bist_fail``
     - out
     - 5
     - per macro: ``prefix_a``, ``prefix_b``, ``prefix_c``, ``path_cost``,
       ``backptr`` (bit 0 to 4), valid with ``bist_done``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - engine chains

Engine load interface
~~~~~~~~~~~~~~~~~~~~~

The loader writes a half only while its own busy flag for that half is set
and the engine has not released it, so every write is accepted; there is no
backpressure on ``ld_*``. Rows may be written in any order and at any rate.
The hand-over must follow the last row write by at least one cycle. The
engine takes columns in hand-over order, which is alternately half 0 and
half 1. After a reset or BIST the first hand-over may use either half. A
hand-over for a half that already holds a column is a loader error
and is ignored.

Engine record interface
~~~~~~~~~~~~~~~~~~~~~~~

``res_ready`` is registered at the engine's input and ``res_valid`` comes
from a flop, so a record may still arrive up to three cycles after
``res_ready`` falls. The collector's receive buffer for each engine holds
eight records and drops ``res_ready`` while four or more are stored, so no
record is lost or repeated whatever ``res_ready`` does.

Record formats
--------------

Records are 64 bits. A column gives its segment records from the top of the
column downwards, then one end-of-column record. Columns leave in column
order. The frame number and its behaviour at a reset, a frame restart and
memory BIST are defined in the specification (Frame number).

.. list-table:: Segment record
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - type, ``01``
   * - ``[61:53]``
     - column number
   * - ``[52:51]``
     - label: 0 ground, 1 object, 2 sky
   * - ``[50:43]``
     - ``vb``, lowest row of the segment
   * - ``[42:35]``
     - ``vt``, highest row of the segment
   * - ``[34:27]``
     - mean disparity ``floor(SD / n)``, 0 where ``n = 0``
   * - ``[26:18]``
     - ``n``, valid rows in the segment (0 to 256)
   * - ``[17:0]``
     - 0

.. list-table:: End-of-column record
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - type, ``10``
   * - ``[61:53]``
     - column number
   * - ``[52:44]``
     - free space in rows (0 to 256)
   * - ``[43:35]``
     - object height in rows (0 to 256)
   * - ``[34:26]``
     - number of segments (1 to 256)
   * - ``[25:10]``
     - path cost ``C(255, l*)``
   * - ``[9:8]``
     - engine number, set by the collector (0 inside the engine)
   * - ``[7:0]``
     - frame number modulo 256, set by the collector (0 inside the engine)

APB registers
-------------

Accesses take two ``pclk`` cycles (no wait states). Read data and the
error flag are registered at the end of the setup phase and driven from flops
in the access phase. Settings registers take
effect only when copied to the core, by ``CTRL.COMMIT`` or after a reset of
either domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x5354_5802
   * - 0x004
     - ``CTRL``
     - WO
     - ``[0]`` COMMIT: copy the settings to the core; ``[1]`` RESTART: frame
       restart. Reads as 0.
   * - 0x008
     - ``STATUS``
     - RO
     - ``[0]`` CFG_PENDING; ``[1]`` RESTART_BUSY (set by a RESTART write,
       cleared after the input has reopened); ``[2]`` CORE_RESET (the core
       is in reset)
   * - 0x010
     - ``GROUND``
     - RW
     - ``[8:0]`` HORIZON (160); ``[23:16]`` SLOPE, 4 fraction bits (0x10)
   * - 0x014
     - ``INVALID``
     - RW
     - ``[7:0]`` GROUND_INVALID (32); ``[15:8]`` SKY_INVALID (0);
       ``[18:16]`` OBJECT_INVALID_SHIFT (3); ``[28:24]`` MIN_VALID (8)
   * - 0x020
     - ``PENALTY_GROUND``
     - RW
     - ``[9:0]`` T(0,0) (200); ``[19:10]`` T(0,1) (40); ``[29:20]`` T(0,2)
       (60)
   * - 0x024
     - ``PENALTY_OBJECT``
     - RW
     - ``[9:0]`` T(1,0) (600); ``[19:10]`` T(1,1) (80); ``[29:20]`` T(1,2)
       (40)
   * - 0x028
     - ``PENALTY_SKY``
     - RW
     - ``[9:0]`` T(2,0) (1023); ``[19:10]`` T(2,1) (1023); ``[29:20]``
       T(2,2) (200)

Unused bits read as 0. An access to any other address returns ``PRDATA`` 0
with ``PSLVERR`` high and has no effect. ``MIN_VALID`` values above 16 make
every row invalid.

TAP
---

The instruction register is 4 bits and captures ``0001``. IDCODE is
selected in Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0001``
     - IDCODE
     - 32 bits, 0x1057_1001
   * - ``1000``
     - BIST_START
     - 1 bit; Update-DR with 1 requests BIST
   * - ``1001``
     - BIST_STATUS
     - 24 bits, captured in Capture-DR (below)
   * - ``1111`` and every other code
     - BYPASS
     - 1 bit

.. list-table:: BIST status
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - waiting: the input is closed and accepted columns are draining
   * - 1
     - running
   * - 2
     - done: the last run finished (cleared by the next request)
   * - 3
     - refused: the last request came while the core was in reset
   * - ``[23:4]``
     - fail, engine ``e`` macro ``m`` at bit ``4 + 5e + m`` (macro order as
       ``bist_fail``), valid with done

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - prefix macros, port A
     - loader writes
     - the only user; the backtrace reads on port B
   * - prefix macros, port B
     - pass reads, backtrace reads
     - never together: the backtrace follows its column's pass
   * - ``path_cost`` port
     - pass read, write of a finished row
     - the write waits in a bypass register for a slot without a read; it
       never delays issue
   * - ``backptr`` port
     - pass write, backtrace read
     - never together, as for port B
   * - core settings
     - APB commit during a column
     - applied at the next column boundary; the column in progress and
       every column already accepted keep their own settings
   * - APB transfer register
     - commit while CFG_PENDING is high
     - one further copy follows the current one; further commits merge
       into it
   * - APB ``CTRL``
     - COMMIT and RESTART in one write
     - both are taken; the order of their completion is free
   * - APB ``CTRL``
     - RESTART while RESTART_BUSY is high
     - merged into the restart in progress; the input reopens once, at row
       0 of column 0, and no beat accepted after that is dropped
   * - input
     - BIST request and frame restart
     - the restart is carried out first; BIST then starts from the
       drained state
   * - input
     - BIST request while the core is in reset
     - refused, status bit 3
   * - engine output
     - ``stx_ready`` low
     - records wait in the engines; the engines stall when their record
       FIFOs fill; nothing is lost or repeated
