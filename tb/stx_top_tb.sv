`timescale 1ns / 1ps

module stx_top_tb;

    localparam int ROWS = 256;
    localparam int ENGINES = 4;
    localparam int MAX_BEATS = 65536;
    localparam int MAX_RECORDS = 65536;
    localparam int MAX_COLUMNS = MAX_BEATS / ROWS;
    localparam int MAX_SETTINGS = 64;
    localparam longint COLUMN_LIMIT = 18000;
    localparam longint PROGRESS_LIMIT = 40000;
    localparam int BIST_CYCLES = 5123;
    // middle of the last march element from the start of a run, less the
    // usual delay of a two-bit status scan
    localparam int LAST_ELEMENT_OFFSET = 1 + 9 * 512 + 256 - 60;

    localparam logic [11:0] ADDRESS_ID = 12'h000;
    localparam logic [11:0] ADDRESS_CTRL = 12'h004;
    localparam logic [11:0] ADDRESS_STATUS = 12'h008;
    localparam logic [11:0] ADDRESS_GROUND = 12'h010;
    localparam logic [11:0] ADDRESS_UNMAPPED = 12'h0fc;

    localparam logic [31:0] ID_VALUE = 32'h5354_5801;
    localparam logic [31:0] IDCODE_VALUE = 32'h1057_1001;
    localparam logic [31:0] CTRL_COMMIT = 32'h1;
    localparam logic [31:0] CTRL_RESTART = 32'h2;

    localparam int STATUS_CFG_PENDING = 0;
    localparam int STATUS_RESTART_BUSY = 1;
    localparam int STATUS_CORE_RESET = 2;

    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_BIST_START = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
    localparam logic [3:0] IR_BYPASS = 4'b1111;

    localparam int BIST_WAITING = 0;
    localparam int BIST_RUNNING = 1;
    localparam int BIST_DONE = 2;
    localparam int BIST_REFUSED = 3;

    // settings registers, used bits and reset values
    localparam int SETTING_REGISTERS = 5;
    localparam logic [11:0] SETTING_ADDRESS [SETTING_REGISTERS] = '{
        12'h010, 12'h014, 12'h020, 12'h024, 12'h028
    };
    localparam logic [31:0] SETTING_MASK [SETTING_REGISTERS] = '{
        32'h00ff_01ff, 32'h1f07_ffff, 32'h3fff_ffff, 32'h3fff_ffff, 32'h3fff_ffff
    };
    localparam logic [31:0] SETTING_RESET [SETTING_REGISTERS] = '{
        {8'd0, 8'h10, 7'd0, 9'd160},
        {3'd0, 5'd8, 5'd0, 3'd3, 8'd0, 8'd32},
        {2'd0, 10'd60, 10'd40, 10'd200},
        {2'd0, 10'd40, 10'd80, 10'd600},
        {2'd0, 10'd200, 10'd1023, 10'd1023}
    };

    localparam int READY_HIGH = 0;
    localparam int READY_LOW = 1;
    localparam int READY_RANDOM = 2;

    logic clk;
    logic rst_n;
    logic disp_valid;
    logic disp_ready;
    logic [127:0] disp_data;
    logic stx_valid;
    logic stx_ready;
    logic [63:0] stx_data;
    logic pclk;
    logic presetn;
    logic [11:0] apb_paddr;
    logic apb_psel;
    logic apb_penable;
    logic apb_pwrite;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic apb_pready;
    logic apb_pslverr;
    logic tck;
    logic trst_n;
    logic jtag_tms;
    logic jtag_tdi;
    logic jtag_tdo;
    logic scan_en;
    logic scan_mode;
    logic [17:0] scan_in;
    logic [17:0] scan_out;

    stx_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .disp_valid(disp_valid),
        .disp_ready(disp_ready),
        .disp_data(disp_data),
        .stx_valid(stx_valid),
        .stx_ready(stx_ready),
        .stx_data(stx_data),
        .pclk(pclk),
        .presetn(presetn),
        .apb_paddr(apb_paddr),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .tck(tck),
        .trst_n(trst_n),
        .jtag_tms(jtag_tms),
        .jtag_tdi(jtag_tdi),
        .jtag_tdo(jtag_tdo),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clocks, the core clock held low on request
    real period_ns;
    bit core_clock_held;

    initial begin
        period_ns = 8.696;
        void'($value$plusargs("period_ns=%f", period_ns));
        core_clock_held = 1'b0;
        clk = 1'b0;
        forever #(period_ns / 2.0) clk = core_clock_held ? 1'b0 : ~clk;
    end

    initial begin
        pclk = 1'b0;
        #3.1;
        forever #10.0 pclk = ~pclk;
    end

    initial begin
        tck = 1'b0;
        #7.3;
        forever #25.0 tck = ~tck;
    end

    // case files
    logic [127:0] case_beats [0:MAX_BEATS-1];
    logic [63:0] case_records [0:MAX_RECORDS-1];
    logic [43:0] case_settings [0:MAX_SETTINGS-1];
    logic [43:0] case_settings_late [0:MAX_SETTINGS-1];
    logic [31:0] case_meta [0:7];

    // stream under test
    logic [127:0] stream_beats [0:MAX_BEATS-1];
    logic [63:0] expected_records [0:MAX_RECORDS-1];
    int stream_length;
    int expected_count;

    // bench state
    longint cycle;
    longint watchdog_cycles;
    longint progress_cycle;
    bit failed;
    int beat_index;
    int beat_limit;
    bit feed_enable;
    bit feed_gaps;
    longint column_start [0:MAX_COLUMNS-1];
    longint last_beat_cycle [0:MAX_COLUMNS-1];
    longint last_record_cycle [0:MAX_COLUMNS-1];
    bit check_enable;
    int record_index;
    int columns_done;
    bit stalled_before;
    logic [63:0] stalled_data;
    int ready_mode;
    bit ready_level;
    int ready_run;
    int apb_completed;
    logic [31:0] apb_read_data;
    bit apb_error;
    logic [31:0] shadow [SETTING_REGISTERS];

    task automatic fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL %s", reason);
        end
        $finish;
    endtask

    function automatic string progress();
        return $sformatf("at cycle %0d: beats %0d of %0d, records %0d of %0d",
                         cycle, beat_index, stream_length, record_index, expected_count);
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > watchdog_cycles)
            fail({"watchdog ", progress()});
        if (cycle > progress_cycle + PROGRESS_LIMIT)
            fail($sformatf("no beat or record for %0d cycles %s", PROGRESS_LIMIT, progress()));
    end

    // disparity link driver
    always @(posedge clk) begin
        if (disp_valid && disp_ready) begin
            progress_cycle = cycle;
            if (beat_index % ROWS == ROWS - 1)
                last_beat_cycle[beat_index / ROWS] = cycle;
            beat_index = beat_index + 1;
        end
        if (!feed_enable) begin
            disp_valid <= 1'b0;
        end else if (!disp_valid || disp_ready) begin
            if (beat_index < beat_limit
                && cycle >= column_start[beat_index / ROWS]
                && !(feed_gaps && $urandom_range(7) == 0)) begin
                disp_valid <= 1'b1;
                disp_data <= stream_beats[beat_index];
            end else begin
                disp_valid <= 1'b0;
            end
        end
    end

    // stixel stream checker
    always @(posedge clk) begin
        if (rst_n && stalled_before && (!stx_valid || stx_data != stalled_data))
            fail($sformatf("stx_valid or stx_data changed while stx_ready was low, %s", progress()));
        stalled_before = rst_n && stx_valid && !stx_ready;
        stalled_data = stx_data;

        if (check_enable && rst_n && stx_valid && stx_ready) begin
            if (record_index >= expected_count)
                fail($sformatf("extra record %016h %s", stx_data, progress()));
            if (stx_data[63:62] == 2'b10 && stx_data[9:8] != stx_data[54:53])
                fail($sformatf("record %0d: end of column %0d carries engine %0d, %s",
                               record_index, stx_data[61:53], stx_data[9:8], progress()));
            if (stx_data != expected_records[record_index])
                fail($sformatf("record %0d (column %0d of the stream) is %016h, expected %016h, %s",
                               record_index, columns_done, stx_data,
                               expected_records[record_index], progress()));
            progress_cycle = cycle;
            if (stx_data[63:62] == 2'b10) begin
                last_record_cycle[columns_done] = cycle;
                columns_done = columns_done + 1;
            end
            record_index = record_index + 1;
        end
    end

    // stixel stream ready
    always @(posedge clk) begin
        case (ready_mode)
            READY_LOW: begin
                stx_ready <= 1'b0;
            end
            READY_RANDOM: begin
                if (ready_run == 0) begin
                    ready_level = !ready_level;
                    if (ready_level)
                        ready_run = $urandom_range(12, 1);
                    else if ($urandom_range(9) == 0)
                        ready_run = $urandom_range(80, 20);
                    else
                        ready_run = $urandom_range(6, 1);
                end else begin
                    ready_run = ready_run - 1;
                end
                stx_ready <= ready_level;
            end
            default: begin
                stx_ready <= 1'b1;
            end
        endcase
    end

    // ports held in core reset
    always @(posedge clk) begin
        if (!rst_n) begin
            if (disp_ready)
                fail($sformatf("disp_ready high during core reset at cycle %0d", cycle));
            if (stx_valid)
                fail($sformatf("stx_valid high during core reset at cycle %0d", cycle));
        end
    end

    // case loading
    task automatic load_case(input string name);
        string folder;
        int end_records;

        folder = {"tests/cases/", name, "/"};
        for (int i = 0; i < 8; i++)
            case_meta[i] = 32'd0;
        $readmemh({folder, "meta.hex"}, case_meta);
        if (case_meta[5] == 0 || case_meta[5] > MAX_COLUMNS || case_meta[1] > MAX_RECORDS
            || case_meta[2] > MAX_SETTINGS || case_meta[3] > MAX_SETTINGS)
            fail($sformatf("case %s is missing or its meta.hex is out of range", name));
        if (case_meta[0] != case_meta[5] * ROWS)
            fail($sformatf("case %s has %0d beats for %0d columns", name, case_meta[0], case_meta[5]));

        $readmemh({folder, "beats.hex"}, case_beats);
        $readmemh({folder, "records.hex"}, case_records);
        $readmemh({folder, "settings.hex"}, case_settings);
        if (case_meta[3] != 0)
            $readmemh({folder, "settings_late.hex"}, case_settings_late);

        watchdog_cycles = cycle + 100000 + 20000 * case_meta[5];

        end_records = 0;
        for (int i = 0; i < int'(case_meta[1]); i++)
            if (case_records[i][63:62] == 2'b10)
                end_records++;
        if (end_records != int'(case_meta[5]) || case_records[case_meta[1] - 1][63:62] != 2'b10)
            fail($sformatf("case %s has %0d end-of-column records for %0d columns",
                           name, end_records, case_meta[5]));
    endtask

    task automatic use_case_stream();
        stream_length = case_meta[0];
        for (int i = 0; i < stream_length; i++)
            stream_beats[i] = case_beats[i];
        expected_count = case_meta[1];
        for (int i = 0; i < expected_count; i++)
            expected_records[i] = case_records[i];
    endtask

    function automatic int records_through_column(input int column);
        int ends;

        ends = 0;
        for (int i = 0; i < int'(case_meta[1]); i++) begin
            if (case_records[i][63:62] == 2'b10) begin
                if (ends == column)
                    return i + 1;
                ends++;
            end
        end
        return case_meta[1];
    endfunction

    // stream control
    task automatic restart_stream(input int limit);
        @(negedge clk);
        beat_index = 0;
        beat_limit = limit;
        record_index = 0;
        columns_done = 0;
        check_enable = 1'b1;
        feed_enable = 1'b1;
    endtask

    task automatic wait_beats(input int count);
        while (beat_index < count)
            @(negedge clk);
    endtask

    task automatic wait_columns_done(input int count);
        while (columns_done < count)
            @(negedge clk);
    endtask

    task automatic wait_stream_end();
        while (beat_index < stream_length || record_index < expected_count)
            @(negedge clk);
        repeat (400)
            @(negedge clk);
    endtask

    // apb master
    always @(posedge pclk) begin
        if (apb_psel && apb_penable && apb_pready) begin
            apb_completed = apb_completed + 1;
            apb_read_data = apb_prdata;
            apb_error = apb_pslverr;
        end
    end

    // Inputs change on the falling edge, so a task never races the rising edge
    // that the slave samples on.
    task automatic apb_phases(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
        int completed;
        int waits;

        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? data : 32'h0;
        @(negedge pclk);
        apb_penable = 1'b1;
        completed = apb_completed;
        waits = 0;
        while (apb_completed == completed) begin
            @(negedge pclk);
            waits++;
            if (waits > 16)
                fail($sformatf("apb_pready low for 16 cycles at address %03h", address));
        end
        read_data = apb_read_data;
        error = apb_error;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error);
        @(negedge pclk);
        apb_phases(write, address, data, read_data, error);
    endtask

    function automatic int setting_slot(input logic [11:0] address);
        for (int i = 0; i < SETTING_REGISTERS; i++)
            if (SETTING_ADDRESS[i] == {address[11:2], 2'b00})
                return i;
        return -1;
    endfunction

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        bit error;
        int slot;

        apb_transfer(1'b1, address, data, read_data, error);
        if (error)
            fail($sformatf("apb_pslverr on a write to %03h", address));
        slot = setting_slot(address);
        if (slot >= 0)
            shadow[slot] = data & SETTING_MASK[slot];
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        bit error;

        apb_transfer(1'b0, address, 32'h0, data, error);
        if (error)
            fail($sformatf("apb_pslverr on a read of %03h", address));
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string when);
        logic [31:0] data;

        apb_read(address, data);
        if (data != value)
            fail($sformatf("register %03h reads %08h %s, expected %08h", address, data, when, value));
    endtask

    task automatic reset_shadow();
        for (int i = 0; i < SETTING_REGISTERS; i++)
            shadow[i] = SETTING_RESET[i];
    endtask

    task automatic check_registers(input string when);
        apb_expect(ADDRESS_ID, ID_VALUE, when);
        apb_expect(ADDRESS_CTRL, 32'h0, when);
        for (int i = 0; i < SETTING_REGISTERS; i++)
            apb_expect(SETTING_ADDRESS[i], shadow[i], when);
    endtask

    task automatic wait_status(input int bit_index, input logic value, input string what);
        logic [31:0] status;
        int reads;

        reads = 0;
        do begin
            apb_read(ADDRESS_STATUS, status);
            reads++;
            if (reads > 6000)
                fail($sformatf("STATUS bit %0d (%s) stuck at %0d, %s", bit_index, what, !value, progress()));
        end while (status[bit_index] != value);
    endtask

    task automatic write_settings(input bit late, input int first, input int last);
        logic [43:0] entry;

        for (int i = first; i < last; i++) begin
            entry = late ? case_settings_late[i] : case_settings[i];
            apb_write(entry[43:32], entry[31:0]);
        end
    endtask

    task automatic expect_case_settings(input string name);
        int slot;

        for (int i = 0; i < int'(case_meta[2]); i++) begin
            slot = setting_slot(case_settings[i][43:32]);
            if (slot >= 0 && (case_settings[i][31:0] & SETTING_MASK[slot]) != shadow[slot])
                fail({"case ", name, " assumes other settings than those programmed"});
        end
    endtask

    task automatic program_settings();
        write_settings(1'b0, 0, case_meta[2]);
        apb_write(ADDRESS_CTRL, CTRL_COMMIT);
        wait_status(STATUS_CFG_PENDING, 1'b0, "CFG_PENDING");
    endtask

    // jtag driver, inputs changed on the falling edge of tck
    `include "stx_jtag_tasks.svh"

    task automatic jtag_pause();
        jtag_move(1'b0);
        jtag_move(1'b0);
        jtag_move(1'b1);
    endtask

    // a scan that leaves Capture with no bit shifted and pauses before, inside and after the shift
    task automatic jtag_paused_scan(input bit instruction, input int width, input logic [31:0] data,
                                    output logic [31:0] captured);
        logic [31:0] low;
        logic [31:0] high;
        int split;

        split = width / 2;
        jtag_move(1'b1);
        if (instruction)
            jtag_move(1'b1);
        jtag_move(1'b0);
        jtag_move(1'b1);
        jtag_pause();
        jtag_move(1'b0);
        jtag_shift(split, data, low);
        jtag_pause();
        jtag_move(1'b0);
        jtag_shift(width - split, data >> split, high);
        jtag_pause();
        jtag_move(1'b1);
        jtag_move(1'b0);
        captured = low | (high << split);
    endtask

    task automatic bist_status(output logic [23:0] status);
        logic [31:0] captured;

        jtag_dr_scan(24, 32'h0, captured);
        status = captured[23:0];
    endtask

    task automatic bist_request();
        logic [31:0] captured;

        jtag_dr_scan(1, 32'h1, captured);
    endtask

    // The resets start released so that the reset synchronizers fill with ones.
    // From a random start their outputs may already be low, and a flop behind a
    // closed clock gate is then cleared only by the falling edge made here.
    task automatic start_up(input bit hold_core_reset);
        repeat (12)
            @(negedge clk);
        rst_n = 1'b0;
        presetn = 1'b0;
        trst_n = 1'b0;
        repeat (6)
            @(negedge pclk);
        presetn = 1'b1;
        @(negedge tck);
        trst_n = 1'b1;
        jtag_move(1'b0);
        if (!hold_core_reset) begin
            @(negedge clk);
            rst_n = 1'b1;
        end
        repeat (4)
            @(negedge pclk);
    endtask

    task automatic standard_start(input string name);
        load_case(name);
        use_case_stream();
        start_up(1'b0);
        apb_expect(ADDRESS_ID, ID_VALUE, "after reset");
        program_settings();
    endtask

    // figures
    task automatic column_figures(input int columns, output longint worst_cycles, output longint worst_latency);
        longint start;

        worst_cycles = 0;
        worst_latency = 0;
        for (int c = 0; c < columns; c++) begin
            start = last_beat_cycle[c];
            if (c >= ENGINES && last_record_cycle[c - ENGINES] > start)
                start = last_record_cycle[c - ENGINES];
            if (last_record_cycle[c] - start > worst_cycles)
                worst_cycles = last_record_cycle[c] - start;
            if (last_record_cycle[c] - last_beat_cycle[c] > worst_latency)
                worst_latency = last_record_cycle[c] - last_beat_cycle[c];
        end
    endtask

    // runs
    task automatic run_workload();
        longint worst_cycles;
        longint worst_latency;
        logic [31:0] data;
        bit error;

        standard_start("workload");
        check_registers("after the settings");
        apb_transfer(1'b0, ADDRESS_UNMAPPED, 32'h0, data, error);
        if (!error || data != 32'h0)
            fail($sformatf("unmapped read gives %08h with pslverr %0d", data, error));

        restart_stream(stream_length);
        wait_stream_end();

        column_figures(case_meta[5], worst_cycles, worst_latency);
        $display("FIGURE column_cycles %0d", worst_cycles);
        $display("FIGURE column_latency %0d", worst_latency);
        // The latency includes the wait for column c - 4 in the same engine, so
        // only the column time is held to the limit.
        if (worst_cycles > COLUMN_LIMIT)
            fail($sformatf("column time %0d, limit %0d", worst_cycles, COLUMN_LIMIT));
    endtask

    task automatic run_backpressure();
        standard_start("burst");
        feed_gaps = 1'b1;
        restart_stream(stream_length);

        while (record_index < expected_count / 4)
            @(negedge clk);
        ready_mode = READY_LOW;
        repeat (200)
            @(negedge clk);
        ready_mode = READY_RANDOM;

        wait_stream_end();
    endtask

    task automatic core_reset_assert(input string when);
        @(negedge clk);
        rst_n = 1'b0;
        feed_enable = 1'b0;
        wait_status(STATUS_CORE_RESET, 1'b1, "CORE_RESET");
        check_registers({"during core reset ", when});
    endtask

    task automatic core_reset_release(input string when);
        expect_case_settings("reset");

        // row 0 of column 0 waits at the link through the release
        @(negedge clk);
        beat_index = 0;
        record_index = 0;
        columns_done = 0;
        feed_enable = 1'b1;
        repeat (4)
            @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        if (!disp_valid || beat_index != 0)
            fail($sformatf("first beat after core reset %s not waiting: disp_valid %0d, beats %0d",
                           when, disp_valid, beat_index));

        check_registers({"after core reset ", when});
        wait_status(STATUS_CORE_RESET, 1'b0, "CORE_RESET");
    endtask

    task automatic run_reset_core();
        bit differs;

        standard_start("workload");
        differs = 1'b0;
        for (int i = 0; i < SETTING_REGISTERS; i++)
            differs |= shadow[i] != SETTING_RESET[i];
        if (!differs)
            fail("the programmed settings equal the reset values, so the copy after a core reset is not seen");

        // first reset while workload beats arrive, after one commit
        restart_stream(stream_length);
        wait_beats(300);
        core_reset_assert("during input");
        load_case("reset");
        use_case_stream();
        core_reset_release("during input");

        // second reset while records leave, after two commits
        wait_beats(ROWS + 40);
        apb_write(ADDRESS_CTRL, CTRL_COMMIT);
        wait_columns_done(1);
        core_reset_assert("during output");

        // the reset holds with the synchronizers bypassed as well
        scan_mode = 1'b1;
        repeat (8)
            @(negedge clk);
        scan_mode = 1'b0;
        core_reset_release("during output");

        wait_stream_end();
    endtask

    task automatic run_reset_apb();
        logic [31:0] data;
        logic [31:0] first_write;
        bit error;

        standard_start("workload");
        restart_stream(3 * ROWS);

        // An unchanged commit is still waiting for the boundary when the reset
        // comes, so a copy taken whole or not at all both leave the case settings.
        wait_beats(ROWS + ROWS / 4);
        apb_write(ADDRESS_CTRL, CTRL_COMMIT);

        // apb reset from column 1 into column 2
        @(negedge pclk);
        presetn = 1'b0;
        reset_shadow();
        apb_transfer(1'b0, ADDRESS_ID, 32'h0, data, error);
        if (data != 32'h0)
            fail($sformatf("ID reads %08h during apb reset", data));
        apb_transfer(1'b1, ADDRESS_GROUND, 32'h0055_0123, data, error);
        wait_beats(2 * ROWS + ROWS / 4);

        // The first write after release may meet the synchronizer still in reset,
        // so either outcome is accepted as long as it is whole.
        first_write = 32'h0033_0077;
        @(negedge pclk);
        presetn = 1'b1;
        apb_phases(1'b1, ADDRESS_GROUND, first_write, data, error);
        if (error)
            fail("apb_pslverr on the first write after apb reset");
        apb_read(ADDRESS_GROUND, data);
        if (data == first_write)
            shadow[0] = first_write;
        else if (data != SETTING_RESET[0])
            fail($sformatf("GROUND reads %08h after apb reset, neither reset value nor first write", data));
        $display("first write after apb reset %s", data == first_write ? "taken" : "ignored");
        check_registers("after apb reset");

        // The reset values reach the core at the boundary after column 2, so the
        // stream waits there until the case settings are committed again.
        wait_beats(3 * ROWS);
        wait_status(STATUS_CFG_PENDING, 1'b0, "CFG_PENDING");
        program_settings();
        check_registers("after the settings");
        @(negedge clk);
        beat_limit = stream_length;

        wait_stream_end();
    endtask

    task automatic run_reset_tap();
        logic [31:0] captured;
        logic [23:0] status;
        bit tdo;

        standard_start("workload");
        restart_stream(stream_length);

        // bypass and a tap left away from reset
        jtag_ir_scan(IR_BYPASS);
        jtag_dr_scan(8, 32'ha5, captured);
        if (captured[7:0] != 8'h4a)
            fail($sformatf("bypass returns %02h for a5, expected 4a", captured[7:0]));
        jtag_move(1'b1);
        jtag_move(1'b0);
        jtag_move(1'b0);
        wait_beats(700);
        repeat (3)
            jtag_step(1'b0, 1'b1, tdo);

        // tap reset, tms used on the first edge after release
        #13;
        trst_n = 1'b0;
        repeat (3)
            @(negedge tck);
        trst_n = 1'b1;
        jtag_tms = 1'b0;
        @(posedge tck);
        jtag_move(1'b1);
        jtag_move(1'b0);
        jtag_move(1'b0);
        jtag_shift(32, 32'h0, captured);
        jtag_move(1'b1);
        jtag_move(1'b0);
        if (captured != IDCODE_VALUE)
            fail($sformatf("IDCODE after tap reset reads %08h", captured));
        jtag_ir_scan(IR_IDCODE);
        jtag_dr_scan(32, 32'h0, captured);
        if (captured != IDCODE_VALUE)
            fail($sformatf("IDCODE reads %08h", captured));

        // the same through the pause states
        jtag_paused_scan(1'b1, 4, {28'h0, IR_IDCODE}, captured);
        if (captured[3:0] != 4'b0001)
            fail($sformatf("instruction register captured %04b through Pause-IR", captured[3:0]));
        jtag_paused_scan(1'b0, 32, 32'h0, captured);
        if (captured != IDCODE_VALUE)
            fail($sformatf("IDCODE reads %08h through Pause-DR", captured));

        jtag_ir_scan(IR_BIST_STATUS);
        bist_status(status);
        if (status != 24'h0)
            fail($sformatf("BIST_STATUS %06h after tap reset without a request", status));

        wait_stream_end();
        bist_status(status);
        if (status != 24'h0)
            fail($sformatf("BIST_STATUS %06h at the end of traffic", status));
    endtask

    task automatic run_bist();
        logic [23:0] status;
        int request_beats;
        int closed_beats;
        int polls;
        bit seen_waiting;
        bit seen_running;

        load_case("bist");
        use_case_stream();
        watchdog_cycles = watchdog_cycles + 200000;

        // refused while the core is in reset
        start_up(1'b1);
        jtag_ir_scan(IR_BIST_START);
        bist_request();
        jtag_ir_scan(IR_BIST_STATUS);
        bist_status(status);
        if (status[3:0] != 4'b1000)
            fail($sformatf("BIST request in core reset gives status %06h, expected refused", status));
        @(negedge clk);
        rst_n = 1'b1;
        program_settings();
        bist_status(status);
        if (status[2:0] != 3'b000)
            fail($sformatf("BIST_STATUS %06h after a refused request", status));

        // request in column 3
        jtag_ir_scan(IR_BIST_START);
        restart_stream(stream_length);
        wait_beats(3 * ROWS + 16);
        request_beats = beat_index;
        bist_request();
        closed_beats = (request_beats / ROWS + 1) * ROWS;

        jtag_ir_scan(IR_BIST_STATUS);
        seen_waiting = 1'b0;
        seen_running = 1'b0;
        polls = 0;
        do begin
            bist_status(status);
            polls++;
            if (polls > 2000)
                fail($sformatf("BIST not done, status %06h, %s", status, progress()));
            if (status[BIST_REFUSED])
                fail($sformatf("BIST refused in traffic, status %06h", status));
            if (status[BIST_WAITING] && !seen_waiting) begin
                seen_waiting = 1'b1;
                if (beat_index > closed_beats)
                    fail($sformatf("BIST waiting with %0d beats in, input not closed at %0d", beat_index, closed_beats));
            end
            if (status[BIST_RUNNING] && !seen_running) begin
                seen_running = 1'b1;
                if (beat_index != closed_beats || columns_done != closed_beats / ROWS)
                    fail($sformatf("BIST running with %0d beats in and %0d columns out, expected %0d and %0d",
                                   beat_index, columns_done, closed_beats, closed_beats / ROWS));

                // tap reset while the run goes on
                @(negedge tck);
                trst_n = 1'b0;
                @(negedge tck);
                trst_n = 1'b1;
                jtag_move(1'b0);
                jtag_ir_scan(IR_BIST_STATUS);
            end
        end while (!status[BIST_DONE]);

        if (!seen_waiting || !seen_running)
            fail($sformatf("BIST status never showed waiting (%0d) or running (%0d)", seen_waiting, seen_running));
        if (status[23:4] != 20'h0 || status[1:0] != 2'b00)
            fail($sformatf("BIST done with status %06h", status));
        $display("BIST done after %0d status reads, input closed at column %0d", polls, closed_beats / ROWS);

        wait_stream_end();
        bist_again();
        bist_request_withdrawn();
        bist_reset_in_last_element();
    endtask

    // The engines still hold done from the first run when the second starts,
    // and the old done must not show before the new run.
    task automatic bist_again();
        logic [23:0] status;
        int polls;
        bit seen_running;

        jtag_ir_scan(IR_BIST_START);
        bist_request();
        jtag_ir_scan(IR_BIST_STATUS);
        seen_running = 1'b0;
        polls = 0;
        do begin
            bist_status(status);
            polls++;
            if (polls > 2000)
                fail($sformatf("second BIST not done, status %06h", status));
            if (status[BIST_RUNNING])
                seen_running = 1'b1;
            if (status[BIST_DONE] && !seen_running)
                fail($sformatf("second BIST shows done %06h before running", status));
        end while (!status[BIST_DONE]);
        if (status != 24'h4)
            fail($sformatf("second BIST done with status %06h", status));
    endtask

    // The request is made with the core clock held, so the core first sees it
    // in reset. trst_n withdraws it after the second core edge that follows
    // the release of rst_n, before the request synchronizer may pass it on.
    task automatic bist_request_withdrawn();
        logic [23:0] status;

        jtag_ir_scan(IR_BIST_START);
        @(negedge clk);
        core_clock_held = 1'b1;
        bist_request();
        jtag_move(1'b0);
        jtag_move(1'b0);
        rst_n = 1'b0;
        #(2.0 * period_ns);
        core_clock_held = 1'b0;
        repeat (4)
            @(negedge clk);
        rst_n = 1'b1;
        repeat (2)
            @(posedge clk);
        @(negedge clk);
        trst_n = 1'b0;

        @(negedge tck);
        trst_n = 1'b1;
        jtag_move(1'b0);
        repeat (BIST_CYCLES + 100)
            @(negedge clk);
        jtag_ir_scan(IR_BIST_STATUS);
        bist_status(status);
        if (status != 24'h0)
            fail($sformatf("BIST_STATUS %06h after a request withdrawn as the core reset ended", status));
    endtask

    // A core reset in the last march element stops the run while every read
    // enable is set. One column then passes through each engine, so each
    // port B holds a prefix row that is not zero, and a second run must pass.
    task automatic bist_reset_in_last_element();
        logic [31:0] captured;
        logic [23:0] status;
        longint running_cycle;
        int polls;

        jtag_ir_scan(IR_BIST_START);
        bist_request();
        jtag_ir_scan(IR_BIST_STATUS);
        polls = 0;
        do begin
            jtag_dr_scan(2, 32'h0, captured);
            polls++;
            if (polls > 4000)
                fail($sformatf("BIST not running after %0d status reads", polls));
        end while (!captured[BIST_RUNNING]);

        // A two-bit scan takes seven TCK cycles, so running is seen 30 to 90
        // core cycles after the start, well inside the element's 512 cycles.
        running_cycle = cycle;
        while (cycle < running_cycle + LAST_ELEMENT_OFFSET)
            @(negedge clk);
        rst_n = 1'b0;
        repeat (20)
            @(negedge clk);
        bist_status(status);
        if (status != 24'h0)
            fail($sformatf("BIST_STATUS %06h in a core reset that stopped the run", status));
        @(negedge clk);
        rst_n = 1'b1;
        bist_status(status);
        if (status != 24'h0)
            fail($sformatf("BIST_STATUS %06h after a core reset that stopped the run", status));

        stream_length = ENGINES * ROWS;
        expected_count = records_through_column(ENGINES - 1);
        restart_stream(stream_length);
        wait_stream_end();
        bist_again();
    endtask

    // fail bit of each macro named in +memory_fault, whose entries may carry a port (prefix_a.b)
    task automatic faulty_macros(input string faults, output logic [4:0] bits);
        string entry;
        int start;

        bits = 5'b00000;
        start = 0;
        for (int i = 0; i <= faults.len(); i++) begin
            if (i == faults.len() || faults[i] == ",") begin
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
        end
    endtask

    // The macro models hold bit 0 of each listed port at 0, so every engine
    // must flag exactly those macros. No column is sent, because a faulty
    // port B or single-port macro corrupts the records.
    task automatic run_bist_fault();
        string faults;
        logic [4:0] faulty;
        logic [23:0] status;
        logic [23:0] expected;
        int polls;

        if (!$value$plusargs("memory_fault=%s", faults))
            fail("bist_fault needs +memory_fault");
        faulty_macros(faults, faulty);
        expected = {{ENGINES{faulty}}, 4'b0100};

        start_up(1'b0);
        jtag_ir_scan(IR_BIST_START);
        bist_request();
        jtag_ir_scan(IR_BIST_STATUS);
        polls = 0;
        do begin
            bist_status(status);
            polls++;
            if (polls > 2000)
                fail($sformatf("BIST with faults not done, status %06h", status));
        end while (!status[BIST_DONE]);
        if (status != expected)
            fail($sformatf("BIST with faults in %s done with status %06h, expected %06h", faults, status, expected));
    endtask

    task automatic run_burst();
        longint worst_cycles;
        longint worst_latency;

        standard_start("burst");
        restart_stream(stream_length);
        wait_stream_end();

        column_figures(case_meta[5], worst_cycles, worst_latency);
        $display("FIGURE burst_column_cycles %0d", worst_cycles);
        if (worst_cycles > COLUMN_LIMIT)
            fail($sformatf("burst column time %0d, limit %0d", worst_cycles, COLUMN_LIMIT));
    endtask

    task automatic run_spacing();
        standard_start("spacing");
        for (int c = 0; c < int'(case_meta[5]); c++)
            column_start[c] = cycle + 10 + 4300 * c;
        restart_stream(stream_length);
        wait_stream_end();
    endtask

    task automatic run_flat();
        standard_start("flat");
        restart_stream(stream_length);
        wait_stream_end();
    endtask

    task automatic run_apb_write();
        int late_column;

        standard_start("apb_write");
        late_column = case_meta[4];
        if (case_meta[3] == 0 || late_column == 0 || late_column >= int'(case_meta[5]))
            fail("case apb_write has no late settings");

        restart_stream(late_column * ROWS);
        // The second commit comes while the first copy still waits for the boundary.
        wait_beats((late_column - 1) * ROWS + 8);
        write_settings(1'b1, 0, case_meta[3] / 2);
        apb_write(ADDRESS_CTRL, CTRL_COMMIT);
        write_settings(1'b1, case_meta[3] / 2, case_meta[3]);
        apb_write(ADDRESS_CTRL, CTRL_COMMIT);
        if (beat_index >= late_column * ROWS)
            fail($sformatf("late commit landed after column %0d was complete", late_column - 1));

        wait_beats(late_column * ROWS);
        wait_status(STATUS_CFG_PENDING, 1'b0, "CFG_PENDING");
        @(negedge clk);
        beat_limit = stream_length;
        wait_stream_end();
    endtask

    task automatic run_restart();
        int kept_columns;
        int kept_records;
        logic [23:0] status;

        kept_columns = 2;
        standard_start("workload");
        kept_records = records_through_column(kept_columns - 1);
        expected_count = kept_records;
        restart_stream(kept_columns * ROWS + 100);
        wait_beats(kept_columns * ROWS + 100);

        apb_write(ADDRESS_CTRL, CTRL_RESTART);
        wait_status(STATUS_RESTART_BUSY, 1'b1, "RESTART_BUSY");

        // BIST requested while the kept columns drain runs after the restart
        jtag_ir_scan(IR_BIST_START);
        bist_request();

        // restart case offered while the kept columns drain
        load_case("restart");
        expect_case_settings("restart");
        @(negedge clk);
        stream_length = case_meta[0];
        for (int i = 0; i < stream_length; i++)
            stream_beats[i] = case_beats[i];
        for (int i = 0; i < int'(case_meta[1]); i++)
            expected_records[kept_records + i] = case_records[i];
        expected_count = kept_records + case_meta[1];
        beat_index = 0;
        beat_limit = stream_length;

        while (beat_index == 0)
            @(negedge clk);
        if (columns_done < kept_columns)
            fail($sformatf("input reopened with %0d of %0d complete columns out", columns_done, kept_columns));
        wait_status(STATUS_RESTART_BUSY, 1'b0, "RESTART_BUSY");
        wait_stream_end();

        jtag_ir_scan(IR_BIST_STATUS);
        bist_status(status);
        if (status != 24'h4)
            fail($sformatf("BIST requested in a restart ends with status %06h", status));
    endtask

    initial begin
        string test_name;
        int seed;

        cycle = 0;
        watchdog_cycles = 400000;
        progress_cycle = 0;
        failed = 1'b0;
        rst_n = 1'b1;
        presetn = 1'b1;
        trst_n = 1'b1;
        disp_valid = 1'b0;
        disp_data = 128'h0;
        stx_ready = 1'b1;
        apb_paddr = 12'h0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pwdata = 32'h0;
        jtag_tms = 1'b1;
        jtag_tdi = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 18'h0;
        beat_index = 0;
        beat_limit = 0;
        feed_enable = 1'b0;
        feed_gaps = 1'b0;
        check_enable = 1'b0;
        record_index = 0;
        columns_done = 0;
        stalled_before = 1'b0;
        stalled_data = 64'h0;
        ready_mode = READY_HIGH;
        ready_level = 1'b1;
        ready_run = 0;
        apb_completed = 0;
        apb_read_data = 32'h0;
        apb_error = 1'b0;
        stream_length = 0;
        expected_count = 0;
        for (int c = 0; c < MAX_COLUMNS; c++) begin
            column_start[c] = 0;
            last_beat_cycle[c] = 0;
            last_record_cycle[c] = 0;
        end
        reset_shadow();

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));

        case (test_name)
            "workload": run_workload();
            "backpressure": run_backpressure();
            "reset_core": run_reset_core();
            "reset_apb": run_reset_apb();
            "reset_tap": run_reset_tap();
            "bist": run_bist();
            "burst": run_burst();
            "spacing": run_spacing();
            "flat": run_flat();
            "apb_write": run_apb_write();
            "restart": run_restart();
            "bist_fault": run_bist_fault();
            default: fail({"unknown test ", test_name});
        endcase

        if (beat_index != stream_length || record_index != expected_count)
            fail({"stream incomplete ", progress()});
        if (!failed)
            $display("BENCH PASS");
        $finish;
    end

endmodule
