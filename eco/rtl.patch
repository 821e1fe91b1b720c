--- a/rtl/stx_apb_regs.v
+++ b/rtl/stx_apb_regs.v
@@ -27,7 +27,7 @@
     localparam [9:0] ADDRESS_PENALTY_OBJECT = 10'h009;
     localparam [9:0] ADDRESS_PENALTY_SKY    = 10'h00A;
 
-    localparam [31:0] IDENTIFIER = 32'h5354_5801;
+    localparam [31:0] IDENTIFIER = 32'h5354_5802;
 
     reg  [8:0]  horizon;
     reg  [7:0]  slope;
@@ -153,12 +153,18 @@
     end
 
     // frame restart request
+    // A restart is open from the RESTART write until the core's busy flag has
+    // fallen and crossed back, which is after the input has reopened. A RESTART
+    // written while one is open joins it: the input reopens once, at row 0 of
+    // column 0, and no beat taken after that is dropped.
+    wire restart_open = restart_pending || restart_request || restart_busy;
+
     always @(posedge pclk or negedge rst_n) begin
         if (!rst_n) begin
             restart_pending <= 1'b0;
             restart_request <= 1'b0;
         end else begin
-            if (restart)
+            if (restart && !restart_open)
                 restart_pending <= 1'b1;
             else if (!restart_request && !restart_busy)
                 restart_pending <= 1'b0;
@@ -173,7 +179,7 @@
     // PRDATA and PSLVERR are loaded at the end of the setup phase and come from
     // flops in the access phase, which keeps the address decode out of a
     // pin-to-pin path.
-    wire [31:0] status = {29'd0, !core_running, restart_pending || restart_request || restart_busy, copy_pending || !request_n};
+    wire [31:0] status = {29'd0, !core_running, restart_open, copy_pending || !request_n};
     reg  [31:0] read_value;
 
     always @(*) begin
--- a/rtl/stx_collect.v
+++ b/rtl/stx_collect.v
@@ -15,7 +15,7 @@
 
     // Only bits [63:10] of a record carry information: the segment record is
     // zero below bit 18 and the end-of-column record below bit 10 until the
-    // engine number is inserted here.
+    // engine and frame numbers are inserted here.
     localparam WIDTH = 54;
 
     // The engine of the current column is held one-hot, so every buffer decides
@@ -26,6 +26,9 @@
     wire [3:0]       pop;
     wire [3:0]       last;
     wire [WIDTH-1:0] head [0:3];
+    reg  [7:0]       frame_number;
+    reg              frame_started;
+    wire             frame_start;
 
     // take from the engine of the current column
     wire             credit_available = (credits != 3'd0);
@@ -117,6 +120,19 @@
             assign head[g] = entry[read_pointer];
             assign last[g] = ends[read_pointer];
             assign res_ready[g] = ready;
+
+            // Column 0 always comes from engine 0. Its end record is decoded in
+            // every entry ahead of the read multiplexer, as the column end is, to
+            // keep the 9-bit compare off the record path.
+            if (g == 0) begin : first_column
+                wire [7:0] starts;
+
+                for (slot = 0; slot < 8; slot = slot + 1) begin : decode
+                    assign starts[slot] = ends[slot] && (entry[slot][WIDTH-3:WIDTH-11] == 9'd0);
+                end
+
+                assign frame_start = current[0] && starts[read_pointer];
+            end
         end
     endgenerate
 
@@ -138,7 +154,7 @@
             credits <= credits + {2'd0, credit_return} - {2'd0, take};
     end
 
-    // record to the stream, engine number in end-of-column records
+    // record to the stream, engine and frame number in end-of-column records
     wire record_clk;
 
     stx_clock_gate u_record_clock_gate (
@@ -155,11 +171,25 @@
             record_valid <= take;
     end
 
+    // frame number of the last column 0 taken
+    wire [7:0] frame_next = frame_number + {7'd0, frame_started};
+    wire [7:0] frame_stamp = frame_start ? frame_next : frame_number;
+
+    always @(posedge record_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_number <= 8'd0;
+            frame_started <= 1'b0;
+        end else if (frame_start) begin
+            frame_number <= frame_next;
+            frame_started <= 1'b1;
+        end
+    end
+
     always @(posedge record_clk or negedge rst_n) begin
         if (!rst_n)
             record_data <= 64'd0;
         else
-            record_data <= {record, end_of_column ? engine : 2'b00, 8'd0};
+            record_data <= {record, end_of_column ? engine : 2'b00, end_of_column ? frame_stamp : 8'd0};
     end
 
 endmodule
--- a/rtl/stx_tap.v
+++ b/rtl/stx_tap.v
@@ -5,6 +5,7 @@
     input  wire        tdi,
     output reg         tdo,
     input  wire        core_reset_async,
+    input  wire        core_rst_n,
     output reg         bist_request,
     input  wire        bist_ack_async,
     input  wire        bist_waiting_async,
@@ -108,18 +109,55 @@
         .sync_out({core_reset, bist_ack, bist_waiting, bist_running, bist_done})
     );
 
+    // run state as captured
+    // Each bit of u_status_sync may take a change one tck edge later than another. The sequencer
+    // moves from waiting to running and from running to done in one core edge, so waiting is held
+    // until running is seen, and running for two tck edges after it falls unless done_held is set
+    // first, and no capture falls between two states. Running lasts a whole march and cannot be
+    // missed, but done lasts a single core cycle when a request waits, so nothing waits for done.
+    // fail_held loads in the cycle after the synchronized done rises, from flags that the sequencer
+    // loaded a core cycle before its done rose. The core reset clears the held state and hides the
+    // synchronized state at once, as it clears the sequencer's. core_rst_n is released four tck
+    // edges after rst_n, by which time the status synchronizer no longer carries a state from
+    // before the reset.
+    wire        status_rst_n = trst_n && core_rst_n;
+    reg         waiting_held;
+    reg         running_last;
+    reg         running_held;
+    reg         done_held;
+    reg  [19:0] fail_held;
+
+    always @(posedge tck or negedge status_rst_n) begin
+        if (!status_rst_n) begin
+            waiting_held <= 1'b0;
+            running_last <= 1'b0;
+            running_held <= 1'b0;
+            done_held <= 1'b0;
+            fail_held <= 20'd0;
+        end else begin
+            waiting_held <= bist_waiting || (waiting_held && !bist_running);
+            running_last <= bist_running;
+            running_held <= running_last;
+            done_held <= bist_done;
+            if (!bist_done)
+                fail_held <= 20'd0;
+            else if (!done_held)
+                fail_held <= bist_fail_async;
+        end
+    end
+
     // done from the previous run is hidden until the new request has been taken
     wire        request_open = request_pending || bist_request;
-    wire        status_done = bist_done && !request_open;
+    wire        status_waiting = core_rst_n && (bist_waiting || waiting_held) && !bist_running;
+    wire        status_running = core_rst_n && (bist_running || running_last || running_held) && !done_held;
+    wire        status_done = done_held && !request_open;
     wire [23:0] status;
 
-    assign status[0] = bist_waiting || request_open;
-    assign status[1] = bist_running;
+    assign status[0] = status_waiting || request_open;
+    assign status[1] = status_running;
     assign status[2] = status_done;
     assign status[3] = refused;
-
-    // fail is held in the core from before done rises, so it is sampled without a synchronizer
-    assign status[23:4] = status_done ? bist_fail_async : 20'd0;
+    assign status[23:4] = status_done ? fail_held : 20'd0;
 
     // data registers
     always @(posedge tck or negedge trst_n) begin
--- a/rtl/stx_top.v
+++ b/rtl/stx_top.v
@@ -59,6 +59,28 @@
         .rst_n_out(core_rst_apb_n)
     );
 
+    // The core reset is also taken into the TAP domain, where it clears the
+    // BIST status at once, as it clears the sequencer's. Its release passes a
+    // second synchronizer, so that the TAP's status synchronizer has carried
+    // the cleared state before the TAP takes it again, even after a reset
+    // shorter than the path from rst_n to the sequencer's flags.
+    wire core_rst_tck_early_n;
+    wire core_rst_tck_n;
+
+    stx_reset_sync u_core_reset_tck_sync (
+        .clk(tck),
+        .rst_n_in(rst_n),
+        .scan_mode(scan_mode),
+        .rst_n_out(core_rst_tck_early_n)
+    );
+
+    stx_reset_sync u_core_reset_tck_hold (
+        .clk(tck),
+        .rst_n_in(core_rst_tck_early_n),
+        .scan_mode(scan_mode),
+        .rst_n_out(core_rst_tck_n)
+    );
+
     // apb registers
     wire         request_n;
     wire [130:0] transfer;
@@ -471,6 +493,7 @@
         .tdi(jtag_tdi),
         .tdo(jtag_tdo),
         .core_reset_async(!core_rst_n),
+        .core_rst_n(core_rst_tck_n),
         .bist_request(bist_request),
         .bist_ack_async(bist_ack),
         .bist_waiting_async(bist_waiting),
