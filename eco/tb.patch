--- a/tb/stx_top_tb.sv
+++ b/tb/stx_top_tb.sv
@@ -4,16 +4,23 @@
 
     localparam int ROWS = 256;
     localparam int ENGINES = 4;
-    localparam int MAX_BEATS = 65536;
+    localparam int MAX_BEATS = 131072;
     localparam int MAX_RECORDS = 65536;
     localparam int MAX_COLUMNS = MAX_BEATS / ROWS;
     localparam int MAX_SETTINGS = 64;
     localparam longint COLUMN_LIMIT = 18000;
     localparam longint PROGRESS_LIMIT = 40000;
     localparam int BIST_CYCLES = 5123;
+    localparam int FRAME_COLUMNS = 480;
+    localparam int TCK_PERIOD_NS = 50;
     // middle of the last march element from the start of a run, less the
     // usual delay of a two-bit status scan
     localparam int LAST_ELEMENT_OFFSET = 1 + 9 * 512 + 256 - 60;
+    // leads of rst_n ahead of a BIST_STATUS capture, up to and past two tck periods
+    localparam int RESET_LEADS = 11;
+    localparam int RESET_LEAD_NS [RESET_LEADS] = '{1, 5, 25, 45, 65, 85, 95, 105, 125, 150, 250};
+    // columns, and so runs, at most in bist_start_capture
+    localparam int START_RUNS = 10;
 
     localparam logic [11:0] ADDRESS_ID = 12'h000;
     localparam logic [11:0] ADDRESS_CTRL = 12'h004;
@@ -21,7 +28,7 @@
     localparam logic [11:0] ADDRESS_GROUND = 12'h010;
     localparam logic [11:0] ADDRESS_UNMAPPED = 12'h0fc;
 
-    localparam logic [31:0] ID_VALUE = 32'h5354_5801;
+    localparam logic [31:0] ID_VALUE = 32'h5354_5802;
     localparam logic [31:0] IDCODE_VALUE = 32'h1057_1001;
     localparam logic [31:0] CTRL_COMMIT = 32'h1;
     localparam logic [31:0] CTRL_RESTART = 32'h2;
@@ -139,7 +146,7 @@
     initial begin
         tck = 1'b0;
         #7.3;
-        forever #25.0 tck = ~tck;
+        forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
     end
 
     // case files
@@ -172,6 +179,13 @@
     int columns_done;
     bit stalled_before;
     logic [63:0] stalled_data;
+    int frame_starts;
+    logic [7:0] last_frame;
+    int hold_record;
+    int hold_cycles;
+    int hold_left;
+    int hold_seen;
+    bit hold_armed;
     int ready_mode;
     bit ready_level;
     int ready_run;
@@ -230,18 +244,34 @@
         stalled_before = rst_n && stx_valid && !stx_ready;
         stalled_data = stx_data;
 
+        // frame number from the column-0 records since the core reset
+        if (!rst_n)
+            frame_starts = 0;
+        else if (stx_valid && stx_ready && stx_data[63:62] == 2'b10 && stx_data[61:53] == 9'd0)
+            frame_starts = frame_starts + 1;
+
         if (check_enable && rst_n && stx_valid && stx_ready) begin
             if (record_index >= expected_count)
                 fail($sformatf("extra record %016h %s", stx_data, progress()));
             if (stx_data[63:62] == 2'b10 && stx_data[9:8] != stx_data[54:53])
                 fail($sformatf("record %0d: end of column %0d carries engine %0d, %s",
                                record_index, stx_data[61:53], stx_data[9:8], progress()));
-            if (stx_data != expected_records[record_index])
-                fail($sformatf("record %0d (column %0d of the stream) is %016h, expected %016h, %s",
+            // The case files hold 0 in bits 7 to 0, so those bits are checked
+            // against the frame count instead.
+            if (stx_data[63:8] != expected_records[record_index][63:8])
+                fail($sformatf("record %0d (column %0d of the stream) is %016h, expected %014hxx, %s",
                                record_index, columns_done, stx_data,
-                               expected_records[record_index], progress()));
+                               expected_records[record_index][63:8], progress()));
+            if (stx_data[63:62] == 2'b10 && stx_data[7:0] != 8'(frame_starts - 1))
+                fail($sformatf("record %0d: end of column %0d carries frame %0d, expected %0d, %s",
+                               record_index, stx_data[61:53], stx_data[7:0], 8'(frame_starts - 1),
+                               progress()));
+            if (stx_data[63:62] != 2'b10 && stx_data[7:0] != 8'h0)
+                fail($sformatf("record %0d: segment record of column %0d carries %02h in bits 7 to 0, %s",
+                               record_index, stx_data[61:53], stx_data[7:0], progress()));
             progress_cycle = cycle;
             if (stx_data[63:62] == 2'b10) begin
+                last_frame = stx_data[7:0];
                 last_record_cycle[columns_done] = cycle;
                 columns_done = columns_done + 1;
             end
@@ -249,9 +279,26 @@
         end
     end
 
+    // The record before hold_record is known at the falling edge, so ready can
+    // fall with its acceptance and the held record never meets a high ready.
+    always @(negedge clk)
+        hold_armed = hold_record > 0 && record_index + 1 == hold_record;
+
     // stixel stream ready
     always @(posedge clk) begin
-        case (ready_mode)
+        if (hold_left > 0) begin
+            stx_ready <= 1'b0;
+            hold_left = hold_left - 1;
+            if (stx_valid && stx_data[63:8] == expected_records[hold_record][63:8])
+                hold_seen = hold_seen + 1;
+            if (hold_left == 0)
+                hold_record = -1;
+        end else if (hold_armed && stx_valid && stx_ready) begin
+            stx_ready <= 1'b0;
+            hold_left = hold_cycles;
+            hold_seen = 0;
+            hold_armed = 1'b0;
+        end else case (ready_mode)
             READY_LOW: begin
                 stx_ready <= 1'b0;
             end
@@ -1046,6 +1093,380 @@
             fail($sformatf("BIST with faults in %s done with status %06h, expected %06h", faults, status, expected));
     endtask
 
+    // rst_n asserted lead_ns before the rising tck edge that leaves Capture-DR
+    task automatic bist_status_in_reset(input int lead_ns, output logic [23:0] status);
+        int idle;
+
+        // Idle cycles ahead of the scan make room for leads over three tck periods.
+        idle = (lead_ns + TCK_PERIOD_NS - 1) / TCK_PERIOD_NS - 3;
+        if (idle < 0)
+            idle = 0;
+        @(posedge tck);
+        fork
+            begin
+                #((idle + 3) * TCK_PERIOD_NS - lead_ns);
+                rst_n = 1'b0;
+            end
+            begin
+                repeat (idle)
+                    jtag_move(1'b0);
+                bist_status(status);
+            end
+        join
+    endtask
+
+    // A core reset just ahead of Capture-DR may hide the run or leave its
+    // status whole, but done must never come with other fail bits.
+    task automatic run_bist_reset_capture();
+        string faults;
+        logic [4:0] faulty;
+        logic [23:0] status;
+        logic [23:0] expected;
+        int polls;
+        int whole;
+
+        if (!$value$plusargs("memory_fault=%s", faults))
+            fail("bist_reset_capture needs +memory_fault");
+        faulty_macros(faults, faulty);
+        expected = {{ENGINES{faulty}}, 4'b0100};
+
+        start_up(1'b0);
+        whole = 0;
+        for (int i = 0; i < RESET_LEADS; i++) begin
+            jtag_ir_scan(IR_BIST_START);
+            bist_request();
+            jtag_ir_scan(IR_BIST_STATUS);
+            polls = 0;
+            do begin
+                bist_status(status);
+                polls++;
+                if (polls > 2000)
+                    fail($sformatf("BIST with faults not done, status %06h", status));
+            end while (!status[BIST_DONE]);
+            if (status != expected)
+                fail($sformatf("BIST with faults in %s done with status %06h, expected %06h",
+                               faults, status, expected));
+            // no beat moves in these runs, so each one counts as progress
+            progress_cycle = cycle;
+
+            bist_status_in_reset(RESET_LEAD_NS[i], status);
+            if (status != expected && status != 24'h0)
+                fail($sformatf("BIST_STATUS %06h in a core reset %0d ns before the capture, expected %06h or 000000",
+                               status, RESET_LEAD_NS[i], expected));
+            if (status == expected)
+                whole++;
+
+            repeat (4)
+                @(negedge clk);
+            rst_n = 1'b1;
+            bist_status(status);
+            if (status != 24'h0)
+                fail($sformatf("BIST_STATUS %06h after a core reset %0d ns before a capture",
+                               status, RESET_LEAD_NS[i]));
+        end
+        $display("BIST_STATUS in a core reset: %0d of %0d captures whole, the rest not done", whole, RESET_LEADS);
+    endtask
+
+    // BIST_START with a 1 through Update-DR, then BIST_STATUS loaded, which ends in
+    // Run-Test/Idle ten tck cycles after the edge that leaves Update-DR
+    task automatic bist_start_for_status();
+        jtag_ir_scan(IR_BIST_START);
+        bist_request();
+        jtag_ir_scan(IR_BIST_STATUS);
+    endtask
+
+    task automatic expect_end_status(input logic [23:0] status, input logic [23:0] expected, input string when);
+        if (status != 24'h000002 && status != expected)
+            fail($sformatf("bist_end_capture %s: BIST_STATUS %06h, expected 000002 or %06h", when, status, expected));
+    endtask
+
+    // A capture at the end of a run must read running or done with the run's fail
+    // bits. Each run takes a single capture, one tck cycle later than in the run
+    // before, so the captures step across the end edge by edge.
+    task automatic run_bist_end_capture();
+        string faults;
+        logic [4:0] faulty;
+        logic [23:0] expected;
+        logic [23:0] status;
+        logic [31:0] captured;
+        int polls;
+        int first_cycle;
+        int capture_cycle;
+        int spacing;
+        int runs;
+        int done_in_row;
+        bit seen_running;
+        bit seen_done;
+        real drift;
+        real least_drift;
+        realtime first_start;
+        realtime run_start;
+
+        faulty = 5'b00000;
+        if ($value$plusargs("memory_fault=%s", faults))
+            faulty_macros(faults, faulty);
+        expected = {{ENGINES{faulty}}, 4'b0100};
+        start_up(1'b0);
+
+        // first run polled with three-bit scans, eight tck cycles each
+        bist_start_for_status();
+        polls = 0;
+        do begin
+            jtag_dr_scan(3, 32'h0, captured);
+            polls++;
+            if (polls > 2000)
+                fail($sformatf("bist_end_capture: BIST not done, status bits %03b", captured[2:0]));
+            if (captured[2:0] == 3'b000)
+                fail($sformatf("bist_end_capture poll %0d: BIST_STATUS bits 2 to 0 read 000 after the request", polls));
+        end while (!captured[BIST_DONE]);
+        bist_status(status);
+        if (status != expected)
+            fail($sformatf("bist_end_capture: first run done with status %06h, expected %06h", status, expected));
+        progress_cycle = cycle;
+
+        // Poll p captures 13 + 8 * p tck cycles after Update-DR. The sweep starts a
+        // cycle ahead of the last poll without done, as the end moves by up to a core
+        // cycle between the first run and the others.
+        first_cycle = 13 + 8 * (polls - 2) - 1;
+
+        // The runs of the sweep start a whole number of tck cycles apart, chosen so that
+        // clk comes back to nearly the same phase. Every run then ends at the same point
+        // of the tck cycle, and a step of one tck cycle can't pass over the capture edge
+        // that follows the end.
+        least_drift = period_ns;
+        spacing = 0;
+        for (int cycles = first_cycle + 120; cycles < first_cycle + 184; cycles++) begin
+            drift = cycles * TCK_PERIOD_NS / period_ns;
+            drift = (drift - $floor(drift + 0.5)) * period_ns;
+            if (drift < 0.0)
+                drift = -drift;
+            if (drift < least_drift) begin
+                least_drift = drift;
+                spacing = cycles;
+            end
+        end
+
+        first_start = $realtime;
+        capture_cycle = first_cycle;
+        runs = 0;
+        done_in_row = 0;
+        seen_running = 1'b0;
+        seen_done = 1'b0;
+        while (done_in_row < 2) begin
+            if (runs == 16)
+                fail($sformatf("bist_end_capture: no two captures in a row read done in %0d runs", runs));
+            run_start = first_start + runs * spacing * TCK_PERIOD_NS;
+            while ($realtime < run_start - TCK_PERIOD_NS / 2.0)
+                jtag_move(1'b0);
+            if ($realtime > run_start + TCK_PERIOD_NS / 2.0)
+                fail($sformatf("bist_end_capture step %0d: the run before took more than %0d tck cycles",
+                               runs + 1, spacing));
+
+            bist_start_for_status();
+            repeat (capture_cycle - 13)
+                jtag_move(1'b0);
+            bist_status(status);
+            runs++;
+            expect_end_status(status, expected,
+                              $sformatf("step %0d, capture %0d tck cycles after Update-DR", runs, capture_cycle));
+            if (status[BIST_DONE]) begin
+                seen_done = 1'b1;
+                done_in_row++;
+            end else begin
+                seen_running = 1'b1;
+                done_in_row = 0;
+            end
+
+            // the run ends before the next request
+            polls = 0;
+            while (!status[BIST_DONE]) begin
+                bist_status(status);
+                polls++;
+                if (polls > 4)
+                    fail($sformatf("bist_end_capture step %0d: BIST not done, status %06h", runs, status));
+                expect_end_status(status, expected, $sformatf("step %0d, poll %0d after the capture", runs, polls));
+            end
+            progress_cycle = cycle;
+            capture_cycle++;
+        end
+
+        if (!seen_running || !seen_done)
+            fail($sformatf("bist_end_capture: captures from %0d to %0d tck cycles after Update-DR saw running %0d, done %0d",
+                           first_cycle, capture_cycle - 1, seen_running, seen_done));
+        $display("BIST_STATUS at the end of a run: captures %0d to %0d tck cycles after Update-DR, %0d runs %s",
+                 first_cycle, capture_cycle - 1, runs,
+                 $sformatf("%0d tck cycles apart, clk drift %.3f ns a run", spacing, least_drift));
+    endtask
+
+    // A run whose input must drain shows waiting for as long as the drain takes,
+    // and the change to running must never show waiting and running together.
+    // Each run holds one column at a low stx_ready, so the drain and the start of
+    // running follow the rise of stx_ready by a fixed number of core cycles. One
+    // capture is taken a run, one tck cycle later than in the run before.
+    task automatic run_bist_start_capture();
+        logic [63:0] record;
+        logic [31:0] captured;
+        logic [23:0] status;
+        int column_records;
+        int raise_cycle;
+        int run_cycles;
+        int spacing;
+        int runs;
+        int polls;
+        int first_cycle;
+        int capture_cycle;
+        bit seen_waiting;
+        bit seen_running;
+        real drift;
+        real least_drift;
+        realtime first_start;
+        realtime run_start;
+
+        standard_start("workload");
+        begin_phases();
+        ready_mode = READY_LOW;
+
+        // every column is column 0 of workload, so each run drains the same records
+        column_records = records_through_column(0);
+        for (int c = 0; c < START_RUNS; c++) begin
+            for (int i = 0; i < ROWS; i++)
+                stream_beats[c * ROWS + i] = case_beats[i];
+            for (int i = 0; i < column_records; i++) begin
+                record = case_records[i];
+                record[61:53] = 9'(c);
+                if (record[63:62] == 2'b10)
+                    record[9:8] = 2'(c % ENGINES);
+                expected_records[c * column_records + i] = record;
+            end
+        end
+        watchdog_cycles = cycle + 40000 * START_RUNS;
+
+        // stx_ready rises once the column has had the column time limit from its last
+        // beat, so the engine has finished and only the held records are left to drain
+        raise_cycle = $rtoi($ceil((ROWS + 400 + COLUMN_LIMIT) * period_ns / TCK_PERIOD_NS));
+        run_cycles = raise_cycle + 160 + $rtoi($ceil(BIST_CYCLES * period_ns / TCK_PERIOD_NS));
+
+        // run starts a whole number of tck cycles apart, clk back near its phase
+        least_drift = period_ns;
+        spacing = 0;
+        for (int cycles = run_cycles; cycles < run_cycles + 64; cycles++) begin
+            drift = cycles * TCK_PERIOD_NS / period_ns;
+            drift = (drift - $floor(drift + 0.5)) * period_ns;
+            if (drift < 0.0)
+                drift = -drift;
+            if (drift < least_drift) begin
+                least_drift = drift;
+                spacing = cycles;
+            end
+        end
+
+        jtag_move(1'b0);
+        first_start = $realtime;
+        runs = 0;
+        first_cycle = 0;
+        capture_cycle = 0;
+        seen_waiting = 1'b0;
+        seen_running = 1'b0;
+        while (!seen_running) begin
+            if (runs == START_RUNS)
+                fail($sformatf("bist_start_capture: no capture read running in %0d runs", runs));
+            run_start = first_start + runs * spacing * TCK_PERIOD_NS;
+            while ($realtime < run_start - TCK_PERIOD_NS / 2.0)
+                jtag_move(1'b0);
+            if ($realtime > run_start + TCK_PERIOD_NS / 2.0)
+                fail($sformatf("bist_start_capture step %0d: the run before took more than %0d tck cycles",
+                               runs + 1, spacing));
+
+            // one more column, held, then the request once it is in
+            @(negedge clk);
+            ready_mode = READY_LOW;
+            stream_length = (runs + 1) * ROWS;
+            beat_limit = stream_length;
+            feed_enable = 1'b1;
+            expected_count = (runs + 1) * column_records;
+            jtag_ir_scan(IR_BIST_START);
+            while (beat_index < stream_length)
+                jtag_move(1'b0);
+            bist_request();
+            jtag_ir_scan(IR_BIST_STATUS);
+
+            // waiting, long after the request was taken
+            while ($realtime < run_start + (raise_cycle - 40) * TCK_PERIOD_NS - TCK_PERIOD_NS / 2.0)
+                jtag_move(1'b0);
+            bist_status(status);
+            if (status != 24'h000001)
+                fail($sformatf("bist_start_capture step %0d: BIST_STATUS %06h with the column held, expected 000001",
+                               runs + 1, status));
+            if (record_index != runs * column_records)
+                fail($sformatf("bist_start_capture step %0d: a record left while stx_ready was low, %s",
+                               runs + 1, progress()));
+            while ($realtime < run_start + raise_cycle * TCK_PERIOD_NS - TCK_PERIOD_NS / 2.0)
+                jtag_move(1'b0);
+            if (cycle < last_beat_cycle[runs] + COLUMN_LIMIT)
+                fail($sformatf("bist_start_capture step %0d: stx_ready rises %0d cycles after the last beat",
+                               runs + 1, cycle - last_beat_cycle[runs]));
+            ready_mode = READY_HIGH;
+            runs++;
+
+            // first run polled with two-bit scans, seven tck cycles each
+            if (runs == 1) begin
+                polls = 0;
+                do begin
+                    jtag_dr_scan(2, 32'h0, captured);
+                    polls++;
+                    if (captured[1:0] != 2'b01 && captured[1:0] != 2'b10)
+                        fail($sformatf("bist_start_capture poll %0d, capture %0d tck cycles after stx_ready rose: BIST_STATUS bits 1 to 0 read %02b",
+                                       polls, 7 * polls - 4, captured[1:0]));
+                    if (polls > 40)
+                        fail($sformatf("bist_start_capture: not running %0d tck cycles after stx_ready rose",
+                                       7 * polls - 4));
+                end while (captured[1:0] != 2'b10);
+                if (polls == 1)
+                    fail("bist_start_capture: running at the first poll after stx_ready rose");
+
+                // the sweep starts at the last poll that read waiting
+                first_cycle = 7 * polls - 11;
+                capture_cycle = first_cycle;
+                status = 24'h000002;
+            end else begin
+                repeat (capture_cycle - 3)
+                    jtag_move(1'b0);
+                bist_status(status);
+                if (status != 24'h000001 && status != 24'h000002)
+                    fail($sformatf("bist_start_capture step %0d, capture %0d tck cycles after stx_ready rose: BIST_STATUS %06h, expected 000001 or 000002",
+                                   runs, capture_cycle, status));
+                if (status == 24'h000002) begin
+                    if (!seen_waiting)
+                        fail($sformatf("bist_start_capture: running from the first capture of the sweep, %0d tck cycles after stx_ready rose",
+                                       capture_cycle));
+                    seen_running = 1'b1;
+                end else begin
+                    seen_waiting = 1'b1;
+                    capture_cycle++;
+                end
+            end
+
+            // the run ends before the next column
+            polls = 0;
+            while (!status[BIST_DONE]) begin
+                bist_status(status);
+                polls++;
+                if (polls > 100)
+                    fail($sformatf("bist_start_capture step %0d: BIST not done, status %06h", runs, status));
+                if (status != 24'h000002 && status != 24'h000004)
+                    fail($sformatf("bist_start_capture step %0d, poll %0d after the capture: BIST_STATUS %06h, expected 000002 or 000004",
+                                   runs, polls, status));
+            end
+            if (record_index != expected_count)
+                fail($sformatf("bist_start_capture step %0d: BIST done before the held column left, %s",
+                               runs, progress()));
+        end
+
+        $display("BIST_STATUS at the start of a run: captures %0d to %0d tck cycles after stx_ready rose, %0d runs %s",
+                 first_cycle, capture_cycle, runs,
+                 $sformatf("%0d tck cycles apart, clk drift %.3f ns a run", spacing, least_drift));
+    endtask
+
     task automatic run_burst();
         longint worst_cycles;
         longint worst_latency;
@@ -1144,6 +1565,520 @@
             fail($sformatf("BIST requested in a restart ends with status %06h", status));
     endtask
 
+    // bench state as at the start, for a further run in the same simulation
+    // reset_core leaves beat_limit at the first case's length, so the feed may
+    // run past the stream after the last record has been checked
+    task automatic next_run();
+        if (beat_index < stream_length || record_index != expected_count)
+            fail({"stream incomplete ", progress()});
+        @(negedge clk);
+        feed_enable = 1'b0;
+        feed_gaps = 1'b0;
+        check_enable = 1'b0;
+        ready_mode = READY_HIGH;
+        ready_level = 1'b1;
+        ready_run = 0;
+        scan_mode = 1'b0;
+        beat_index = 0;
+        beat_limit = 0;
+        record_index = 0;
+        columns_done = 0;
+        stream_length = 0;
+        expected_count = 0;
+        watchdog_cycles = cycle + 400000;
+        for (int c = 0; c < MAX_COLUMNS; c++)
+            column_start[c] = 0;
+        reset_shadow();
+    endtask
+
+    // frame number runs
+    // Each phase offers beats of the loaded case from row 0 of column 0 and
+    // appends the records of its columns, so records are checked across phases.
+    task automatic begin_phases();
+        @(negedge clk);
+        record_index = 0;
+        columns_done = 0;
+        expected_count = 0;
+        stream_length = 0;
+        check_enable = 1'b1;
+    endtask
+
+    task automatic expect_columns(input int first, input int last);
+        int start;
+
+        start = first == 0 ? 0 : records_through_column(first - 1);
+        for (int i = start; i < records_through_column(last); i++) begin
+            expected_records[expected_count] = case_records[i];
+            expected_count++;
+        end
+    endtask
+
+    task automatic offer_beats(input int limit);
+        @(negedge clk);
+        for (int i = 0; i < limit; i++)
+            stream_beats[i] = case_beats[i];
+        stream_length = limit;
+        beat_index = 0;
+        beat_limit = limit;
+        feed_enable = 1'b1;
+    endtask
+
+    task automatic raise_limit(input int limit);
+        @(negedge clk);
+        for (int i = beat_limit; i < limit; i++)
+            stream_beats[i] = case_beats[i];
+        stream_length = limit;
+        beat_limit = limit;
+    endtask
+
+    task automatic wait_records();
+        while (record_index < expected_count)
+            @(negedge clk);
+    endtask
+
+    task automatic wait_record_count(input int count);
+        while (record_index < count)
+            @(negedge clk);
+    endtask
+
+    // The core may finish a restart with nothing in flight before STATUS shows
+    // it busy, so the wait covers the request's crossing instead.
+    task automatic request_restart();
+        apb_write(ADDRESS_CTRL, CTRL_RESTART);
+        repeat (200)
+            @(negedge clk);
+    endtask
+
+    task automatic expect_frame(input logic [7:0] value, input string when);
+        if (last_frame !== value)
+            fail($sformatf("last end-of-column record carries frame %0d %s, expected %0d",
+                           last_frame, when, value));
+    endtask
+
+    // column 0 of the restart case and half of column 1, then a restart
+    task automatic short_frame();
+        load_case("restart");
+        expect_case_settings("restart");
+        expect_columns(0, 0);
+        offer_beats(ROWS + ROWS / 2);
+        wait_beats(ROWS + ROWS / 2);
+        request_restart();
+        wait_status(STATUS_RESTART_BUSY, 1'b0, "RESTART_BUSY");
+        wait_records();
+    endtask
+
+    task automatic bist_in_traffic(input int request_beat);
+        logic [23:0] status;
+        int polls;
+
+        jtag_ir_scan(IR_BIST_START);
+        wait_beats(request_beat);
+        bist_request();
+        jtag_ir_scan(IR_BIST_STATUS);
+        polls = 0;
+        do begin
+            bist_status(status);
+            polls++;
+            if (polls > 2000)
+                fail($sformatf("BIST not done, status %06h, %s", status, progress()));
+        end while (!status[BIST_DONE]);
+        if (status != 24'h4)
+            fail($sformatf("BIST in traffic done with status %06h", status));
+    endtask
+
+    task automatic run_frame_restart();
+        int kept_records;
+
+        standard_start("workload");
+        begin_phases();
+        short_frame();
+        expect_frame(8'd0, "after the short frame");
+
+        // column 0 leaves alone, then columns 1 to 3 are in flight at the restart
+        load_case("workload");
+        kept_records = expected_count + records_through_column(0);
+        expect_columns(0, 3);
+        offer_beats(ROWS);
+        wait_record_count(kept_records);
+        expect_frame(8'd1, "after column 0 of the second frame");
+        raise_limit(4 * ROWS + 100);
+        wait_beats(4 * ROWS + 100);
+        if (record_index != kept_records)
+            fail($sformatf("columns 1 to 3 not in flight at the restart, %s", progress()));
+        request_restart();
+        wait_status(STATUS_RESTART_BUSY, 1'b1, "RESTART_BUSY");
+
+        // third frame offered while the three columns drain
+        load_case("reset");
+        expect_columns(0, 3);
+        offer_beats(4 * ROWS);
+        while (beat_index == 0)
+            @(negedge clk);
+        if (columns_done < 5)
+            fail($sformatf("input reopened with %0d of 5 columns out", columns_done));
+        expect_frame(8'd1, "on the columns in flight at the restart");
+        wait_stream_end();
+        expect_frame(8'd2, "in the frame after the restart");
+    endtask
+
+    task automatic run_frame_restart_twice();
+        standard_start("workload");
+        begin_phases();
+
+        // column 0 leaves, then a restart with columns 1 to 3 in flight
+        expect_columns(0, 3);
+        offer_beats(ROWS);
+        wait_record_count(records_through_column(0));
+        raise_limit(4 * ROWS + 100);
+        wait_beats(4 * ROWS + 100);
+        request_restart();
+        wait_status(STATUS_RESTART_BUSY, 1'b1, "RESTART_BUSY");
+
+        // half of column 0 is accepted after the drain, then the second restart
+        offer_beats(ROWS / 2);
+        wait_beats(ROWS / 2);
+        if (record_index != expected_count)
+            fail($sformatf("columns 1 to 3 not out before the second restart, %s", progress()));
+        expect_frame(8'd0, "before the second restart");
+        request_restart();
+        wait_status(STATUS_RESTART_BUSY, 1'b0, "RESTART_BUSY");
+
+        load_case("restart");
+        expect_columns(0, 3);
+        offer_beats(4 * ROWS);
+        wait_stream_end();
+        expect_frame(8'd1, "after two restarts");
+    endtask
+
+    task automatic run_frame_bist();
+        standard_start("workload");
+        begin_phases();
+        short_frame();
+
+        // request in column 3, input closed after it
+        load_case("bist");
+        expect_case_settings("bist");
+        expect_columns(0, 7);
+        offer_beats(8 * ROWS);
+        watchdog_cycles = watchdog_cycles + 200000;
+        bist_in_traffic(3 * ROWS + 16);
+        if (columns_done != 5)
+            fail($sformatf("BIST done with %0d columns out, expected 5", columns_done));
+        expect_frame(8'd1, "before BIST");
+
+        // tap reset while column 5 leaves
+        wait_columns_done(6);
+        @(negedge tck);
+        trst_n = 1'b0;
+        @(negedge tck);
+        trst_n = 1'b1;
+        jtag_move(1'b0);
+        wait_stream_end();
+        expect_frame(8'd1, "after BIST and a tap reset");
+
+        load_case("reset");
+        request_restart();
+        wait_status(STATUS_RESTART_BUSY, 1'b0, "RESTART_BUSY");
+        expect_columns(0, 0);
+        offer_beats(ROWS);
+        wait_stream_end();
+        expect_frame(8'd2, "after BIST and a restart");
+    endtask
+
+    task automatic run_frame_reset_core();
+        standard_start("workload");
+        begin_phases();
+        short_frame();
+
+        // core reset while column 1 of the second frame leaves
+        load_case("workload");
+        expect_columns(0, 7);
+        offer_beats(8 * ROWS);
+        wait_columns_done(2);
+        wait_record_count(record_index + 1);
+        expect_frame(8'd1, "before the core reset");
+        core_reset_assert("in the second frame");
+        load_case("reset");
+        use_case_stream();
+        core_reset_release("in the second frame");
+        wait_columns_done(1);
+        expect_frame(8'd0, "on column 0 after the core reset");
+        wait_stream_end();
+        expect_frame(8'd0, "after the core reset");
+    endtask
+
+    task automatic run_frame_reset_apb();
+        logic [31:0] data;
+        bit error;
+        int first_record;
+
+        standard_start("workload");
+        begin_phases();
+        short_frame();
+
+        // apb reset from column 1 of the second frame until column 1 has left
+        load_case("workload");
+        first_record = expected_count;
+        expect_columns(0, 7);
+        offer_beats(3 * ROWS);
+        wait_beats(ROWS + ROWS / 4);
+        @(negedge pclk);
+        presetn = 1'b0;
+        reset_shadow();
+        wait_record_count(first_record + records_through_column(1));
+        apb_transfer(1'b0, ADDRESS_ID, 32'h0, data, error);
+        if (data != 32'h0)
+            fail($sformatf("ID reads %08h during apb reset", data));
+
+        // The first read after release may meet the synchronizer still in reset.
+        @(negedge pclk);
+        presetn = 1'b1;
+        apb_phases(1'b0, ADDRESS_ID, 32'h0, data, error);
+        if (data != 32'h0 && data != ID_VALUE)
+            fail($sformatf("ID reads %08h in the first access after apb reset", data));
+        check_registers("after apb reset");
+        expect_frame(8'd1, "after apb reset");
+
+        // reset values applied at the boundary after column 2, case settings again
+        wait_beats(3 * ROWS);
+        wait_status(STATUS_CFG_PENDING, 1'b0, "CFG_PENDING");
+        program_settings();
+        raise_limit(8 * ROWS);
+        wait_stream_end();
+        expect_frame(8'd1, "at the end of the second frame");
+
+        load_case("reset");
+        request_restart();
+        wait_status(STATUS_RESTART_BUSY, 1'b0, "RESTART_BUSY");
+        expect_columns(0, 0);
+        offer_beats(ROWS);
+        wait_stream_end();
+        expect_frame(8'd2, "after apb reset and a restart");
+    endtask
+
+    task automatic run_frame_hold();
+        standard_start("workload");
+        begin_phases();
+        hold_cycles = 3000;
+
+        // column-0 record of the first frame held
+        hold_record = expected_count + records_through_column(0) - 1;
+        expect_columns(0, 7);
+        offer_beats(8 * ROWS);
+        wait_stream_end();
+        if (hold_record >= 0 || hold_seen < hold_cycles / 2)
+            fail($sformatf("column-0 record waited %0d of %0d held cycles", hold_seen, hold_cycles));
+        expect_frame(8'd0, "after the held record");
+
+        // and that of the second
+        load_case("restart");
+        request_restart();
+        wait_status(STATUS_RESTART_BUSY, 1'b0, "RESTART_BUSY");
+        hold_record = expected_count + records_through_column(0) - 1;
+        expect_columns(0, 3);
+        offer_beats(4 * ROWS);
+        wait_stream_end();
+        if (hold_record >= 0 || hold_seen < hold_cycles / 2)
+            fail($sformatf("second column-0 record waited %0d of %0d held cycles", hold_seen, hold_cycles));
+        expect_frame(8'd1, "after the second held record");
+    endtask
+
+    task automatic run_frame_id();
+        logic [31:0] data;
+        bit error;
+
+        // first access after each reset
+        start_up(1'b1);
+        apb_expect(ADDRESS_ID, ID_VALUE, "in core reset");
+        @(negedge clk);
+        rst_n = 1'b1;
+        apb_expect(ADDRESS_ID, ID_VALUE, "after core reset");
+        @(negedge pclk);
+        presetn = 1'b0;
+        apb_transfer(1'b0, ADDRESS_ID, 32'h0, data, error);
+        if (data != 32'h0)
+            fail($sformatf("ID reads %08h during apb reset", data));
+        @(negedge pclk);
+        presetn = 1'b1;
+        apb_phases(1'b0, ADDRESS_ID, 32'h0, data, error);
+        if (data != 32'h0 && data != ID_VALUE)
+            fail($sformatf("ID reads %08h in the first access after apb reset", data));
+        apb_expect(ADDRESS_ID, ID_VALUE, "after apb reset");
+
+        // read only
+        apb_transfer(1'b1, ADDRESS_ID, ~ID_VALUE, data, error);
+        apb_expect(ADDRESS_ID, ID_VALUE, "after a write");
+    endtask
+
+    // Column c of the frame is column c mod 8 of workload, whose records
+    // differ only in the column number.
+    task automatic run_frame_wrap(input bit bist_middle);
+        int columns;
+        int column_first [0:7];
+        logic [63:0] record;
+        logic [23:0] status;
+        int polls;
+        bit seen_running;
+
+        standard_start("workload");
+        columns = FRAME_COLUMNS + ENGINES;
+        for (int c = 0; c < 8; c++)
+            column_first[c] = c == 0 ? 0 : records_through_column(c - 1);
+        stream_length = columns * ROWS;
+        expected_count = 0;
+        for (int c = 0; c < columns; c++) begin
+            for (int i = 0; i < ROWS; i++)
+                stream_beats[c * ROWS + i] = case_beats[(c % 8) * ROWS + i];
+            for (int i = column_first[c % 8]; i < records_through_column(c % 8); i++) begin
+                record = case_records[i];
+                record[61:53] = 9'(c % FRAME_COLUMNS);
+                expected_records[expected_count] = record;
+                expected_count++;
+            end
+        end
+        watchdog_cycles = cycle + 500000 + 20000 * columns / ENGINES;
+
+        // BIST in the middle of the frame keeps the count
+        restart_stream(FRAME_COLUMNS * ROWS);
+        if (bist_middle)
+            bist_in_traffic(FRAME_COLUMNS / 2 * ROWS + 16);
+
+        // The feed stops after column 479 until the input has closed, so the
+        // request meets the wrap and not a partly received column 0.
+        jtag_ir_scan(IR_BIST_START);
+        wait_beats(FRAME_COLUMNS * ROWS);
+        bist_request();
+        jtag_ir_scan(IR_BIST_STATUS);
+        polls = 0;
+        do begin
+            bist_status(status);
+            polls++;
+            if (polls > 2000 || status[BIST_DONE] || status[BIST_REFUSED])
+                fail($sformatf("BIST after column 479 shows status %06h before it waits or runs, %s",
+                               status, progress()));
+        end while (!status[BIST_WAITING] && !status[BIST_RUNNING]);
+        @(negedge clk);
+        beat_limit = stream_length;
+
+        // next frame held back until the run is over
+        seen_running = 1'b0;
+        do begin
+            if (status[BIST_RUNNING] && !seen_running) begin
+                seen_running = 1'b1;
+                if (beat_index != FRAME_COLUMNS * ROWS || columns_done != FRAME_COLUMNS)
+                    fail($sformatf("BIST after column 479 running with %0d beats in and %0d columns out",
+                                   beat_index, columns_done));
+                expect_frame(8'd0, "on column 479");
+            end
+            bist_status(status);
+            polls++;
+            if (polls > 2000)
+                fail($sformatf("BIST after column 479 not done, status %06h, %s", status, progress()));
+        end while (!status[BIST_DONE]);
+        if (!seen_running || status != 24'h4)
+            fail($sformatf("BIST after column 479 done with status %06h, running seen %0d",
+                           status, seen_running));
+
+        wait_stream_end();
+        expect_frame(8'd1, "after the wrap from 479 to 0 and BIST");
+    endtask
+
+    // columns 0 to 2 in flight at the restart, with column 0 still in its engine
+    task automatic run_frame_restart_column_zero();
+        int column_zero_records;
+
+        standard_start("workload");
+        begin_phases();
+        short_frame();
+        expect_frame(8'd0, "after the short frame");
+
+        load_case("workload");
+        column_zero_records = expected_count + records_through_column(0);
+        expect_columns(0, 2);
+        offer_beats(3 * ROWS + 100);
+        wait_beats(3 * ROWS + 100);
+        request_restart();
+        wait_status(STATUS_RESTART_BUSY, 1'b1, "RESTART_BUSY");
+        if (record_index >= column_zero_records)
+            fail($sformatf("column 0 out before the restart, %s", progress()));
+
+        // next frame offered while the three columns drain
+        load_case("reset");
+        expect_columns(0, 3);
+        offer_beats(4 * ROWS);
+        wait_record_count(column_zero_records);
+        expect_frame(8'd1, "on column 0 in flight at the restart");
+        while (beat_index == 0)
+            @(negedge clk);
+        if (columns_done < 4)
+            fail($sformatf("input reopened with %0d of 4 columns out", columns_done));
+        expect_frame(8'd1, "on the columns in flight at the restart");
+        wait_stream_end();
+        expect_frame(8'd2, "in the frame after the restart");
+    endtask
+
+    // Columns 0 to 7 are held in the engines by stx_ready, a restart cuts off
+    // column 8, and RESTART is written again while the first drains. The next
+    // frame is offered from then on and must be taken from row 0 of column 0.
+    task automatic run_restart_in_restart();
+        logic [31:0] status;
+
+        standard_start("workload");
+        begin_phases();
+        ready_mode = READY_LOW;
+
+        // columns 0 to 7 handed over, then 100 beats of column 8 (column 0 again)
+        expect_columns(0, 7);
+        offer_beats(8 * ROWS);
+        @(negedge clk);
+        for (int i = 0; i < 100; i++)
+            stream_beats[8 * ROWS + i] = case_beats[i];
+        stream_length = 8 * ROWS + 100;
+        beat_limit = stream_length;
+        wait_beats(stream_length);
+
+        // second RESTART about 200 cycles into the first
+        request_restart();
+        apb_read(ADDRESS_STATUS, status);
+        if (!status[STATUS_RESTART_BUSY] || record_index != 0)
+            fail($sformatf("restart not waiting for the held columns, STATUS %08h, %s", status, progress()));
+        apb_write(ADDRESS_CTRL, CTRL_RESTART);
+        apb_read(ADDRESS_STATUS, status);
+        if (!status[STATUS_RESTART_BUSY])
+            fail($sformatf("RESTART_BUSY low after the second RESTART, %s", progress()));
+
+        // next frame offered before the held columns are released
+        load_case("restart");
+        expect_case_settings("restart");
+        expect_columns(0, 3);
+        offer_beats(4 * ROWS);
+        ready_mode = READY_HIGH;
+        while (beat_index == 0)
+            @(negedge clk);
+        if (columns_done < 8)
+            fail($sformatf("input reopened with %0d of 8 columns out", columns_done));
+        wait_status(STATUS_RESTART_BUSY, 1'b0, "RESTART_BUSY");
+        wait_stream_end();
+        apb_expect(ADDRESS_STATUS, 32'h0, "after a RESTART written during a restart");
+        expect_frame(8'd1, "after a RESTART written during a restart");
+    endtask
+
+    // one-column frames until the number passes 255 and starts again at 0
+    task automatic run_frame_modulo();
+        standard_start("workload");
+        begin_phases();
+        load_case("restart");
+        watchdog_cycles = cycle + 400000 + 20000 * 257;
+        for (int frame = 0; frame <= 256; frame++) begin
+            expect_columns(0, 0);
+            offer_beats(ROWS);
+            wait_records();
+            expect_frame(8'(frame), "in a one-column frame");
+            request_restart();
+            wait_status(STATUS_RESTART_BUSY, 1'b0, "RESTART_BUSY");
+        end
+    endtask
+
     initial begin
         string test_name;
         int seed;
@@ -1177,6 +2112,13 @@
         columns_done = 0;
         stalled_before = 1'b0;
         stalled_data = 64'h0;
+        frame_starts = 0;
+        last_frame = 8'h0;
+        hold_record = -1;
+        hold_cycles = 0;
+        hold_left = 0;
+        hold_seen = 0;
+        hold_armed = 1'b0;
         ready_mode = READY_HIGH;
         ready_level = 1'b1;
         ready_run = 0;
@@ -1198,19 +2140,78 @@
             seed = 1;
         void'($urandom(seed));
 
+        // Sign-off takes twelve runs at most, so each frame number run also
+        // follows the release 1.3 run of its subject in the same simulation.
         case (test_name)
             "workload": run_workload();
-            "backpressure": run_backpressure();
-            "reset_core": run_reset_core();
-            "reset_apb": run_reset_apb();
+            "backpressure": begin
+                run_backpressure();
+                next_run();
+                run_frame_hold();
+            end
+            "reset_core": begin
+                run_reset_core();
+                next_run();
+                run_frame_reset_core();
+            end
+            "reset_apb": begin
+                run_reset_apb();
+                next_run();
+                run_frame_reset_apb();
+            end
             "reset_tap": run_reset_tap();
-            "bist": run_bist();
+            "bist": begin
+                run_bist();
+                next_run();
+                run_frame_bist();
+                next_run();
+                run_bist_start_capture();
+            end
             "burst": run_burst();
-            "spacing": run_spacing();
+            "spacing": begin
+                run_spacing();
+                next_run();
+                run_frame_wrap(1'b1);
+            end
             "flat": run_flat();
-            "apb_write": run_apb_write();
-            "restart": run_restart();
-            "bist_fault": run_bist_fault();
+            "apb_write": begin
+                run_apb_write();
+                next_run();
+                run_frame_id();
+            end
+            "restart": begin
+                run_restart();
+                next_run();
+                run_frame_restart();
+                next_run();
+                run_frame_restart_twice();
+                next_run();
+                run_frame_restart_column_zero();
+                next_run();
+                run_restart_in_restart();
+            end
+            "bist_fault": begin
+                run_bist_fault();
+                next_run();
+                run_bist_reset_capture();
+                next_run();
+                run_bist_end_capture();
+            end
+            "frame_restart": run_frame_restart();
+            "frame_restart_twice": run_frame_restart_twice();
+            "frame_bist": run_frame_bist();
+            "frame_reset_core": run_frame_reset_core();
+            "frame_reset_apb": run_frame_reset_apb();
+            "frame_hold": run_frame_hold();
+            "frame_id": run_frame_id();
+            "frame_wrap": run_frame_wrap(1'b1);
+            "frame_wrap_bist": run_frame_wrap(1'b0);
+            "frame_restart_column_zero": run_frame_restart_column_zero();
+            "frame_modulo": run_frame_modulo();
+            "restart_in_restart": run_restart_in_restart();
+            "bist_reset_capture": run_bist_reset_capture();
+            "bist_end_capture": run_bist_end_capture();
+            "bist_start_capture": run_bist_start_capture();
             default: fail({"unknown test ", test_name});
         endcase
 
