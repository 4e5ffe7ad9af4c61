--- a/rtl/top/attn_ahb_regs.sv
+++ b/rtl/top/attn_ahb_regs.sv
@@ -36,6 +36,8 @@
 
     logic        ready_sync;
     logic        busy_sync;
+    logic        busy_previous;
+    logic        busy_view;
     logic        frame_error_sync;
     logic        frame_early_sync;
     logic        early_last_view;
@@ -88,7 +90,20 @@
         .data_out (frame_early_sync)
     );
 
-    assign idle_view = ready_sync & ~busy_sync;
+    // Keep the synchronized busy bit one more cycle, so that BUSY reads 1 until busy_sync has been low
+    // on two edges in a row. READY and the idle check need the same, so that BUSY and READY change
+    // together at the end of a job, and a core reset that clears both bits on one edge never reads
+    // READY when the two synchronizers take it a cycle apart.
+    always_ff @(posedge hclk) begin
+        if (!hresetn) begin
+            busy_previous <= 1'b1;
+        end else begin
+            busy_previous <= busy_sync;
+        end
+    end
+
+    assign busy_view = busy_sync | busy_previous;
+    assign idle_view = ready_sync & ~busy_view;
     assign not_ready_view = ~ready_sync & ~busy_sync;
 
     // The two flags may resolve a cycle apart, so the cause reads only beside its flag
@@ -117,7 +132,7 @@
                     read_value = {19'd0, length};
                 end
             end
-            REGISTER_STATUS: read_value = {28'd0, early_last_view, frame_error_sync, idle_view, busy_sync};
+            REGISTER_STATUS: read_value = {28'd0, early_last_view, frame_error_sync, idle_view, busy_view};
             default: read_value = 32'd0;
         endcase
     end
--- a/rtl/top/attn_job_ctrl.sv
+++ b/rtl/top/attn_job_ctrl.sv
@@ -3,6 +3,7 @@
 module attn_job_ctrl #(
     parameter int TILES = 8,
     parameter int READY_HOLD = 16,
+    parameter int STATE_DWELL = 16,
     parameter int END_CYCLES = 52,
     parameter int DRAIN_WINDOW = 24,
     parameter int DRAIN_START_AT = 2
@@ -47,6 +48,11 @@
     localparam logic [2:0] PHASE_DRAIN = 3'd6;
     localparam logic [2:0] PHASE_CLOSE = 3'd7;
 
+    // The dwell counter reuses ready_count, which holds READY_HOLD once the core leaves reset, so
+    // STATE_DWELL lies from 3 to READY_HOLD. The two shift registers take the dwell's first two cycles.
+    localparam logic [4:0] DWELL_LOAD = 5'd2;
+    localparam logic [4:0] DWELL_LAST = 5'(STATE_DWELL - 1);
+
     localparam logic [4:0] WINDOW_LAST = 5'(DRAIN_WINDOW - 1);
     localparam logic [4:0] WINDOW_START = 5'(DRAIN_START_AT);
 
@@ -66,6 +72,8 @@
     logic [5:0] end_count;
     logic [4:0] window_count;
     logic       bank_free;
+    logic       dwell_end;
+    logic       close_end;
 
     // Synchronize the start request
     attn_sync #(
@@ -104,6 +112,10 @@
     assign commit = (phase == PHASE_CAPTURE) & (capture_count == 2'd2) & request_sync;
     assign bank_free = ~result_full[drain_bank];
 
+    // The last cycle of a dwell in the 11 state, at a commit or at the close
+    assign dwell_end = (phase != PHASE_RESET) & (ready_count == DWELL_LAST);
+    assign close_end = dwell_end & (phase == PHASE_CLOSE);
+
     always_ff @(posedge clk) begin
         if (!reset_n) begin
             phase <= PHASE_RESET;
@@ -176,15 +188,25 @@
                     end
                 end
                 default: begin
-                    if (close_shift[1]) begin
+                    if (close_end) begin
                         phase <= PHASE_IDLE;
                     end
                 end
             endcase
+
+            // Count the dwell of the 11 state from the second cycle of the shift that starts it
+            if (phase != PHASE_RESET) begin
+                if (commit_shift[1] || close_shift[1]) begin
+                    ready_count <= DWELL_LOAD;
+                end else if (ready_count < 5'(STATE_DWELL)) begin
+                    ready_count <= ready_count + 5'd1;
+                end
+            end
         end
     end
 
-    // Drive the state level, passing through 11 on every change of both bits
+    // Drive the state level, passing through 11 on every change of both bits, and holding 11 for
+    // STATE_DWELL cycles so that the hclk side sees the second bit change after the first
     always_ff @(posedge clk) begin
         if (!reset_n) begin
             core_ready <= 1'b0;
@@ -196,14 +218,14 @@
             close_shift <= {close_shift[0], phase == PHASE_CLOSE && !request_sync && !core_ready};
             if (phase == PHASE_RESET && ready_count == 5'(READY_HOLD - 1)) begin
                 core_ready <= 1'b1;
-            end else if (commit_shift[1]) begin
+            end else if (dwell_end && phase != PHASE_CLOSE) begin
                 core_ready <= 1'b0;
             end else if (phase == PHASE_CLOSE && !request_sync) begin
                 core_ready <= 1'b1;
             end
             if (commit) begin
                 core_busy <= 1'b1;
-            end else if (close_shift[1]) begin
+            end else if (close_end) begin
                 core_busy <= 1'b0;
             end
         end
