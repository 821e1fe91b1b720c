`timescale 1ns / 1ps

module stx_engine_tb;

  localparam int ROWS = 256;
  localparam int MAX_COLUMNS = 16;
  localparam int MAX_RECORDS = 2048;
  localparam longint RECORD_TIMEOUT = 40000;
  localparam longint BIST_TIMEOUT = 200000;
  localparam int RELEASE_TIMEOUT = 1000;
  localparam int BIST_CYCLES = 5123;

  // a column taken without a hand-over shows its first record only after a
  // whole forward pass, so every run ends with a quiet time longer than that
  localparam int QUIET_CYCLES = 20000;

  real period_ns;
  string test;
  string case_name;
  int seed;

  logic clk;
  logic rst_n;
  logic ld_wr_valid;
  logic ld_wr_half;
  logic [7:0] ld_wr_row;
  logic [79:0] ld_wr_data;
  logic ld_col_valid;
  logic ld_col_half;
  logic [8:0] ld_col_index;
  logic [89:0] cfg_penalty;
  logic [2:0] cfg_object_shift;
  logic ld_release;
  logic ld_release_half;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready;
  logic bist_start;
  logic scan_mode;
  logic bist_busy;
  logic bist_done;
  logic [4:0] bist_fail;
  logic [3:0] scan_out;

  stx_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .ld_wr_valid(ld_wr_valid),
    .ld_wr_half(ld_wr_half),
    .ld_wr_row(ld_wr_row),
    .ld_wr_data(ld_wr_data),
    .ld_col_valid(ld_col_valid),
    .ld_col_half(ld_col_half),
    .ld_col_index(ld_col_index),
    .cfg_penalty(cfg_penalty),
    .cfg_object_shift(cfg_object_shift),
    .ld_release(ld_release),
    .ld_release_half(ld_release_half),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(4'b0000),
    .scan_out(scan_out)
  );

  // case data
  logic [79:0] prefix_rows [MAX_COLUMNS * ROWS];
  logic [89:0] penalties [MAX_COLUMNS];
  logic [2:0] shifts [MAX_COLUMNS];
  logic [8:0] indices [MAX_COLUMNS];
  logic own [MAX_COLUMNS];
  int own_column [MAX_COLUMNS];
  logic [63:0] expected [MAX_RECORDS];
  logic [31:0] meta [8];
  int columns;
  int records;

  // collector and loader state
  longint cycle;
  longint last_progress;
  longint handover_cycle [MAX_COLUMNS];
  longint end_cycle [MAX_COLUMNS];
  longint column_cycles;
  int received;
  int columns_done;
  int stored;
  bit half_busy [2];
  bit stall;
  bit hold;
  bit checking;
  bit clock_held;
  bit failed = 1'b0;
  bit bus_replay;
  real busy_from_ns;
  real busy_to_ns;
  logic [3:0] ready_history;

  // $finish ends the run only at the end of the time step, so the caller is parked
  task automatic fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
    wait (1'b0);
  endtask

  task automatic read_file(string name, string file);
    string path;
    int handle;
    path = {"tests/cases/", name, "/", file};
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"cannot read ", path});
    $fclose(handle);
  endtask

  task automatic load_case(string name);
    int owned;
    read_file(name, "meta.hex");
    read_file(name, "prefix.hex");
    read_file(name, "penalty.hex");
    read_file(name, "shift.hex");
    read_file(name, "index.hex");
    read_file(name, "own.hex");
    read_file(name, "records.hex");
    $readmemh({"tests/cases/", name, "/meta.hex"}, meta);
    columns = meta[0];
    records = meta[1];
    if (columns < 1 || columns > MAX_COLUMNS || records < columns || records > MAX_RECORDS)
      fail($sformatf("%s: bad meta.hex (%0d columns, %0d records)", name, columns, records));
    $readmemh({"tests/cases/", name, "/prefix.hex"}, prefix_rows, 0, columns * ROWS - 1);
    $readmemh({"tests/cases/", name, "/penalty.hex"}, penalties, 0, columns - 1);
    $readmemh({"tests/cases/", name, "/shift.hex"}, shifts, 0, columns - 1);
    $readmemh({"tests/cases/", name, "/index.hex"}, indices, 0, columns - 1);
    $readmemh({"tests/cases/", name, "/own.hex"}, own, 0, columns - 1);
    $readmemh({"tests/cases/", name, "/records.hex"}, expected, 0, records - 1);

    // columns of other engines pass only on the shared bus of a replay
    owned = 0;
    for (int column = 0; column < columns; column++)
      if (own[column]) begin
        own_column[owned] = column;
        owned = owned + 1;
      end
    if (owned == 0 || (owned < columns && !bus_replay))
      fail($sformatf("%s: %0d of %0d columns are this engine's", name, owned, columns));
  endtask

  function automatic string describe(logic [63:0] record);
    if (record[63:62] == 2'b01)
      return $sformatf("segment column %0d label %0d rows %0d..%0d mean %0d n %0d",
                       record[61:53], record[52:51], record[50:43], record[42:35],
                       record[34:27], record[26:18]);
    if (record[63:62] == 2'b10)
      return $sformatf("end column %0d free %0d height %0d segments %0d cost %0d engine %0d",
                       record[61:53], record[52:44], record[43:35], record[34:26],
                       record[25:10], record[9:8]);
    return "not a record";
  endfunction

  // clock, held low on request
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.696;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = clock_held ? 1'b0 : ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ready_history <= {ready_history[2:0], res_ready};
  end

  // collector
  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      if (res_valid !== 1'b0)
        fail("res_valid high in reset");
      if (ld_release !== 1'b0)
        fail("ld_release high in reset");
    end else if (checking) begin
      if (ld_release === 1'b1) begin
        if (!half_busy[ld_release_half])
          fail($sformatf("release of half %0d, which holds no column", ld_release_half));
        half_busy[ld_release_half] = 1'b0;
        busy_to_ns = $realtime;
      end

      if (res_valid === 1'b1) begin
        if (ready_history[3:1] == 3'b000)
          fail("record more than three cycles after res_ready fell");
        if (received >= records)
          fail($sformatf("record %0d beyond the %0d expected: %h (%s)", received, records,
                         res_data, describe(res_data)));
        if (res_data !== expected[received]) begin
          $display("record %0d of column %0d (ld_col_index %0d)", received, columns_done,
                   indices[own_column[columns_done]]);
          $display("  expected %h %s", expected[received], describe(expected[received]));
          $display("  received %h %s", res_data, describe(res_data));
          fail($sformatf("record %0d differs", received));
        end
        if (res_data[63:62] == 2'b10) begin
          longint start;
          start = handover_cycle[own_column[columns_done]];
          if (columns_done > 0 && end_cycle[columns_done - 1] > start)
            start = end_cycle[columns_done - 1];
          end_cycle[columns_done] = cycle;
          if (cycle - start > column_cycles)
            column_cycles = cycle - start;
          columns_done = columns_done + 1;
        end
        received = received + 1;
        stored = stored + 1;
        last_progress = cycle;
      end
    end

    // stall runs drain the receive buffer at random and hold it full for a while
    if (stored > 0 && !hold && (!stall || $urandom_range(3) == 0))
      stored = stored - 1;
    res_ready = stored < 4 && (!stall || $urandom_range(4) != 0);
  end

  // watchdog
  always @(negedge clk) begin
    if (checking && received < records && cycle - last_progress > RECORD_TIMEOUT)
      fail($sformatf("watchdog: no record for %0d cycles, %0d of %0d received", RECORD_TIMEOUT,
                     received, records));
  end

  task automatic idle_inputs();
    ld_wr_valid = 1'b0;
    ld_wr_half = 1'($urandom);
    ld_wr_row = 8'($urandom);
    ld_wr_data = {16'($urandom), 32'($urandom), 32'($urandom)};
    ld_col_valid = 1'b0;
    ld_col_half = 1'($urandom);
    ld_col_index = 9'($urandom);
    cfg_penalty = {26'($urandom), 32'($urandom), 32'($urandom)};
    cfg_object_shift = 3'($urandom);
  endtask

  task automatic wait_free(bit half);
    longint start;
    start = cycle;
    while (half_busy[half]) begin
      @(negedge clk);
      if (cycle - start > 4 * RECORD_TIMEOUT)
        fail($sformatf("half %0d never released", half));
    end
  endtask

  // rows go in ascending order back to back, or shuffled with gaps in random order runs
  task automatic write_rows(int column, bit half, bit shuffled);
    int order [ROWS];
    for (int row = 0; row < ROWS; row++)
      order[row] = row;
    if (shuffled)
      for (int row = ROWS - 1; row > 0; row--) begin
        int other;
        int kept;
        other = $urandom_range(row);
        kept = order[row];
        order[row] = order[other];
        order[other] = kept;
      end
    for (int slot = 0; slot < ROWS; slot++) begin
      if (shuffled && $urandom_range(7) == 0) begin
        idle_inputs();
        @(negedge clk);
      end
      ld_wr_valid = 1'b1;
      ld_wr_half = half;
      ld_wr_row = 8'(order[slot]);
      ld_wr_data = prefix_rows[column * ROWS + order[slot]];
      @(negedge clk);
    end
  endtask

  // the hand-over comes in the cycle after the last row write, the earliest allowed
  task automatic hand_over(int column, bit half);
    idle_inputs();
    ld_col_valid = 1'b1;
    ld_col_half = half;
    ld_col_index = indices[column];
    cfg_penalty = penalties[column];
    cfg_object_shift = shifts[column];
    handover_cycle[column] = cycle;
    last_progress = cycle;
    @(negedge clk);
    idle_inputs();
  endtask

  task automatic run_columns(int first, int last, bit serial, bit shuffled);
    for (int column = first; column <= last; column++) begin
      bit half;
      half = 1'(column);
      wait_free(half);
      half_busy[half] = 1'b1;
      write_rows(column, half, shuffled);
      if (serial) begin
        idle_inputs();
        while (columns_done < column)
          @(negedge clk);
      end
      hand_over(column, half);
    end
  endtask

  // The top's loader sends one row a cycle to the four engines on a shared
  // bus with no gap between columns, and only ld_wr_valid and ld_col_valid
  // select the engine. The hand-over of a column comes with row 0 of the next,
  // the penalties and shift follow row 1, the column number and half follow
  // row 255, and every shared input holds its value between columns.
  task automatic replay_bus();
    bit half_next [4];
    bit handing;
    int handing_column;
    half_next = '{4{1'b0}};
    handing = 1'b0;
    for (int column = 0; column < columns; column++) begin
      bit half;
      half = half_next[indices[column][1:0]];
      if (own[column] && half_busy[half]) begin
        ld_wr_valid = 1'b0;
        if (handing) begin
          ld_col_valid = 1'b1;
          handover_cycle[handing_column] = cycle;
          last_progress = cycle;
          handing = 1'b0;
          @(negedge clk);
          ld_col_valid = 1'b0;
        end
        wait_free(half);
      end
      if (own[column])
        half_busy[half] = 1'b1;
      for (int row = 0; row < ROWS; row++) begin
        ld_wr_valid = own[column];
        ld_wr_half = half;
        ld_wr_row = 8'(row);
        ld_wr_data = prefix_rows[column * ROWS + row];
        ld_col_valid = row == 0 && handing;
        if (ld_col_valid) begin
          handover_cycle[handing_column] = cycle;
          last_progress = cycle;
          handing = 1'b0;
        end
        if (row == 1) begin
          cfg_penalty = penalties[column];
          cfg_object_shift = shifts[column];
        end
        if (row == ROWS - 1) begin
          ld_col_index = indices[column];
          ld_col_half = half;
        end
        @(negedge clk);
      end
      if (own[column]) begin
        handing = 1'b1;
        handing_column = column;
      end
      half_next[indices[column][1:0]] = !half;
    end
    ld_wr_valid = 1'b0;
    ld_col_valid = handing;
    if (handing) begin
      handover_cycle[handing_column] = cycle;
      last_progress = cycle;
    end
    @(negedge clk);
    ld_col_valid = 1'b0;
  endtask

  task automatic wait_records(int count);
    while (received < count)
      @(negedge clk);
  endtask

  task automatic wait_released();
    repeat (RELEASE_TIMEOUT) begin
      if (!half_busy[0] && !half_busy[1])
        return;
      @(negedge clk);
    end
    fail($sformatf("half %0d not released after its last record", half_busy[0] ? 0 : 1));
  endtask

  function automatic int records_through(int column);
    int count;
    count = 0;
    for (int index = 0; index < records && column >= 0; index++) begin
      count = index + 1;
      if (expected[index][63:62] == 2'b10)
        column = column - 1;
    end
    return count;
  endfunction

  // a later run starts while bist_done still holds the result of the one before
  task automatic run_bist(logic [4:0] expected_fail, bit first);
    longint start;
    int busy_cycles;
    if (first && (bist_busy !== 1'b0 || bist_done !== 1'b0))
      fail("BIST status not clear before the first run");
    if (!first && bist_done !== 1'b1)
      fail("bist_done not held until the next run");
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    start = cycle;
    busy_cycles = 0;
    while (bist_busy !== 1'b1) begin
      if (cycle - start > RELEASE_TIMEOUT)
        fail("BIST did not start");
      @(negedge clk);
    end
    if (bist_done !== 1'b0)
      fail("bist_done not cleared by the start");
    while (bist_done !== 1'b1) begin
      last_progress = cycle;
      if (bist_busy === 1'b1)
        busy_cycles = busy_cycles + 1;
      if (res_valid === 1'b1)
        fail("record during BIST");
      if (cycle - start > BIST_TIMEOUT)
        fail("BIST did not finish");
      @(negedge clk);
    end
    if (busy_cycles != BIST_CYCLES)
      fail($sformatf("bist_busy high for %0d cycles, expected %0d", busy_cycles, BIST_CYCLES));
    if (bist_fail !== expected_fail)
      fail($sformatf("BIST fail %b, expected %b", bist_fail, expected_fail));
    repeat (20) begin
      @(negedge clk);
      if (bist_done !== 1'b1 || bist_busy !== 1'b0)
        fail("bist_done not held after BIST");
    end
    $display("BIST finished after %0d cycles, fail %b", cycle - start, bist_fail);
  endtask

  // fail bit of each macro named in +memory_fault, whose entries may carry a port (prefix_a.b)
  task automatic faulty_macros(string faults, output logic [4:0] bits);
    int start;
    bits = 5'b00000;
    start = 0;
    for (int i = 0; i <= faults.len(); i++)
      if (i == faults.len() || faults[i] == ",") begin
        string entry;
        entry = faults.substr(start, i - 1);
        for (int j = 0; j < entry.len(); j++)
          if (entry[j] == ".")
            entry = entry.substr(0, j - 1);
        case (entry)
          "prefix_a": bits[0] = 1'b1;
          "prefix_b": bits[1] = 1'b1;
          "prefix_c": bits[2] = 1'b1;
          "path_cost": bits[3] = 1'b1;
          "backptr": bits[4] = 1'b1;
          default: fail({"unknown macro in +memory_fault: ", entry});
        endcase
        start = i + 1;
      end
  endtask

  // no clock edge may be needed for the reset to reach the outputs
  task automatic reset_clock_held();
    clock_held = 1'b1;
    #(2.0 * period_ns);
    rst_n = 1'b0;
    #(period_ns / 4.0);
    if (bist_done !== 1'b0 || bist_busy !== 1'b0 || res_valid !== 1'b0 || ld_release !== 1'b0)
      fail("outputs not cleared by rst_n with the clock held");
    #(2.0 * period_ns);
    clock_held = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    if (bist_done !== 1'b0)
      fail("bist_done set after a reset");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "onerow";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    rst_n = 1'b0;
    bist_start = 1'b0;
    scan_mode = 1'b0;
    res_ready = 1'b1;
    idle_inputs();
    cycle = 0;
    received = 0;
    columns_done = 0;
    stored = 0;
    column_cycles = 0;
    half_busy[0] = 1'b0;
    half_busy[1] = 1'b0;
    stall = test == "stall";
    bus_replay = test == "urban";
    hold = 1'b0;
    checking = 1'b0;
    clock_held = 1'b0;
    ready_history = 4'b1111;

    case (test)
      "onerow": case_name = "engine_onerow";
      "urban": case_name = "engine_urban";
      "pair": case_name = "engine_pair";
      "flat": case_name = "engine_flat";
      "wrap": case_name = "engine_wrap";
      "random", "stall", "bist", "bist_fault", "reset": case_name = "engine_random";
      default: fail({"unknown test ", test});
    endcase
    load_case(case_name);
    $display("test %s: case %s, %0d columns, %0d records", test, case_name, columns, records);

    // the loader's registers start from reset
    if (bus_replay) begin
      ld_wr_half = 1'b0;
      ld_wr_row = 8'd0;
      ld_wr_data = 80'd0;
      ld_col_half = 1'b0;
      ld_col_index = 9'd0;
      cfg_penalty = 90'd0;
      cfg_object_shift = 3'd0;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    last_progress = cycle;
    checking = 1'b1;
    busy_from_ns = $realtime;

    case (test)
      "onerow": run_columns(0, columns - 1, 1'b1, 1'b0);
      "urban": replay_bus();
      "pair", "flat", "wrap": run_columns(0, columns - 1, 1'b0, 1'b0);
      "random": run_columns(0, columns - 1, 1'b0, 1'b1);
      "stall": begin
        fork
          run_columns(0, columns - 1, 1'b0, 1'b1);
          begin
            wait (received > 0);
            hold = 1'b1;
            repeat (200) @(negedge clk);
            hold = 1'b0;
          end
        join
      end
      // the second run starts with the read registers that the first left
      // and the backpointer word of the last column at the macro output
      "bist": begin
        run_columns(0, 1, 1'b0, 1'b0);
        wait_records(records_through(1));
        wait_released();
        run_bist(5'b00000, 1'b1);
        run_columns(2, columns - 1, 1'b0, 1'b0);
        wait_records(records);
        wait_released();
        run_bist(5'b00000, 1'b0);
      end
      "bist_fault": begin
        string faults;
        logic [4:0] faulty;
        if (!$value$plusargs("memory_fault=%s", faults))
          fail("bist_fault needs +memory_fault");
        faulty_macros(faults, faulty);
        run_bist(faulty, 1'b1);

        // no column is loaded, so any record fails the quiet time below
        records = 0;
      end
      "reset": begin
        // column 1 is abandoned in its forward pass, so any record of it is a mismatch
        half_busy[0] = 1'b1;
        write_rows(1, 1'b0, 1'b0);
        hand_over(1, 1'b0);
        repeat (3000) @(negedge clk);
        if (received != 0)
          fail("record of a column in its forward pass");
        rst_n = 1'b0;
        @(negedge clk);

        // the hand-over is ignored with the reset synchronizer bypassed as well
        scan_mode = 1'b1;
        hand_over(2, 1'b1);
        scan_mode = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        half_busy[0] = 1'b0;
        repeat (8) @(negedge clk);
        last_progress = cycle;
        run_columns(0, columns - 1, 1'b0, 1'b0);
      end
      default: ;
    endcase

    wait_records(records);
    wait_released();
    repeat (QUIET_CYCLES) @(negedge clk);
    // The power window runs from the first row write to the last release. The
    // replay prints no column time, because the power run's figure would stand
    // in for the one-row run's longer columns.
    if (!stall && columns_done > 0) begin
      if (!bus_replay)
        $display("FIGURE column_cycles %0d", column_cycles);
      $display("FIGURE busy_from_ns %0.3f", busy_from_ns);
      $display("FIGURE busy_to_ns %0.3f", busy_to_ns);
    end

    // bist_done is held until a reset, which must clear it without a clock edge
    if (test == "bist") begin
      if (bist_done !== 1'b1)
        fail("bist_done not held until the reset");
      reset_clock_held();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
