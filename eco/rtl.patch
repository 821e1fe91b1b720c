--- a/rtl/stx_apb_regs.v
+++ b/rtl/stx_apb_regs.v
@@ -27,7 +27,7 @@
     localparam [9:0] ADDRESS_PENALTY_OBJECT = 10'h009;
     localparam [9:0] ADDRESS_PENALTY_SKY    = 10'h00A;
 
-    localparam [31:0] IDENTIFIER = 32'h5354_5801;
+    localparam [31:0] IDENTIFIER = 32'h5354_5802;
 
     reg  [8:0]  horizon;
     reg  [7:0]  slope;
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
