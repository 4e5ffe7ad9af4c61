--- a/rtl/top/attn_ahb_regs.sv
+++ b/rtl/top/attn_ahb_regs.sv
@@ -20,7 +20,8 @@
     output logic        start_request,
     input  logic        core_ready,
     input  logic        core_busy,
-    input  logic        frame_error
+    input  logic        frame_error,
+    input  logic        frame_early
 );
 
     localparam logic [1:0] REGISTER_SCALE = 2'd0;
@@ -36,6 +37,8 @@
     logic        ready_sync;
     logic        busy_sync;
     logic        frame_error_sync;
+    logic        frame_early_sync;
+    logic        early_last_view;
     logic        idle_view;
     logic        not_ready_view;
 
@@ -76,9 +79,21 @@
         .data_out (frame_error_sync)
     );
 
+    attn_sync #(
+        .RESET_VALUE (1'b0)
+    ) u_frame_early_sync (
+        .clk      (hclk),
+        .reset_n  (hresetn),
+        .data_in  (frame_early),
+        .data_out (frame_early_sync)
+    );
+
     assign idle_view = ready_sync & ~busy_sync;
     assign not_ready_view = ~ready_sync & ~busy_sync;
 
+    // The two flags may resolve a cycle apart, so the cause reads only beside its flag
+    assign early_last_view = frame_early_sync & frame_error_sync;
+
     // Decode the address phase from the pins
     assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & (bus_state == BUS_READY);
     assign illegal = (ahb_haddr[11:4] != 8'd0) | (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'd0);
@@ -102,7 +117,7 @@
                     read_value = {19'd0, length};
                 end
             end
-            REGISTER_STATUS: read_value = {29'd0, frame_error_sync, idle_view, busy_sync};
+            REGISTER_STATUS: read_value = {28'd0, early_last_view, frame_error_sync, idle_view, busy_sync};
             default: read_value = 32'd0;
         endcase
     end
--- a/rtl/top/attn_job_ctrl.sv
+++ b/rtl/top/attn_job_ctrl.sv
@@ -16,6 +16,7 @@
     output logic             core_ready,
     output logic             core_busy,
     output logic             frame_error,
+    output logic             frame_early,
 
     output logic             job_start,
     output logic [15:0]      job_scale,
@@ -217,6 +218,15 @@
         end
     end
 
+    // Flag an early TLAST, cleared with the framing flag
+    always_ff @(posedge clk) begin
+        if (!reset_n || commit) begin
+            frame_early <= 1'b0;
+        end else if (input_abort) begin
+            frame_early <= 1'b1;
+        end
+    end
+
     // Start the input side and the feeder in the cycle after the commit
     assign job_start = commit_shift[0];
 
--- a/rtl/top/attn_top.sv
+++ b/rtl/top/attn_top.sv
@@ -57,6 +57,7 @@
     logic                       core_ready;
     logic                       core_busy;
     logic                       frame_error;
+    logic                       frame_early;
 
     logic                       job_start;
     logic [15:0]                job_scale;
@@ -183,7 +184,8 @@
         .start_request (start_request),
         .core_ready    (core_ready),
         .core_busy     (core_busy),
-        .frame_error   (frame_error)
+        .frame_error   (frame_error),
+        .frame_early   (frame_early)
     );
 
     // Job control
@@ -196,6 +198,7 @@
         .core_ready         (core_ready),
         .core_busy          (core_busy),
         .frame_error        (frame_error),
+        .frame_early        (frame_early),
         .job_start          (job_start),
         .job_scale          (job_scale),
         .job_length         (job_length),
