--- a/tb/attn_tb_pkg.sv
+++ b/tb/attn_tb_pkg.sv
@@ -24,6 +24,7 @@
     localparam int STATUS_BUSY        = 0;
     localparam int STATUS_READY       = 1;
     localparam int STATUS_FRAME_ERROR = 2;
+    localparam int STATUS_EARLY_LAST  = 3;
 
     // AHB encodings
     localparam logic [1:0] HTRANS_IDLE   = 2'b00;
--- a/tb/attn_top_tb.sv
+++ b/tb/attn_top_tb.sv
@@ -90,6 +90,14 @@
     localparam int AHB_WAIT_LIMIT  = 400;
     localparam int STATUS_POLLS    = 400;
     localparam int START_POLLS     = 20000;
+    localparam int STATUS_BURST    = 4;
+    localparam int UNCHECKED_PACKET = -1;
+
+    // A core reset clears the flags 2.5 core cycles after rst_n falls, because the pin is registered
+    // twice. A read may show the old flags until four hclk edges later: one to the first sample, two
+    // synchronizer stages, and one more that either synchronizer may take.
+    localparam real RESET_ACT_CYCLES = 3.0;
+    localparam real SYNC_HCLK_CYCLES = 4.0;
 
     string test_name = "workload";
     int    seed = 1;
@@ -113,6 +121,8 @@
     int  core_reset_at_transfer = -1;
     int  core_reset_after_last = -1;
     int  core_reset_width = 1;
+    real core_reset_fall_ns = -1.0;
+    real core_reset_rise_ns = -1.0;
 
     typedef struct {
         int c;
@@ -161,10 +171,30 @@
     bit           sink_stalled = 1'b0;
     logic [128:0] sink_held_beat;
 
+    // Framing flags {EARLY_LAST, FRAME_ERROR} that the core holds after its last job. Shortly after a
+    // core reset begins, a read may still show each flag as it was before the reset.
+    logic [1:0] flags_expected = 2'b00;
+    logic [1:0] flags_before_reset = 2'b00;
+    real        flags_mixed_until_ns = -1.0;
+    logic [1:0] start_flags = 2'b00;
+
     function automatic int source_total(source_job_t job);
         return job.count + job.extra;
     endfunction
 
+    // Flags that a packet leaves for a job of the given length: early TLAST, exact, or TLAST late
+    function automatic logic [1:0] packet_flags(source_job_t job, int length);
+        int tlast_at;
+        int job_transfers;
+        job_transfers = QUERY_TRANSFERS + 4 * length;
+        tlast_at = job.tlast_index >= 0 && job.tlast_index < job.count ? job.tlast_index : source_total(job) - 1;
+        if (tlast_at < job_transfers - 1)
+            return 2'b11;
+        if (tlast_at > job_transfers - 1)
+            return 2'b01;
+        return 2'b00;
+    endfunction
+
     // Put a job's input packet on the stream, optionally with a misplaced TLAST
     task automatic queue_source(int c, int tlast_index = -2, int count = -1, int extra = 0);
         source_job_t job;
@@ -186,6 +216,12 @@
         cut_until = cycle + RESET_SETTLE;
         expected_packets.delete();
         beat_index = 0;
+
+        // Clear the flags, and allow the old ones until the synchronizers have settled
+        if ($realtime > flags_mixed_until_ns)
+            flags_before_reset = flags_expected;
+        flags_expected = 2'b00;
+        flags_mixed_until_ns = $realtime + RESET_ACT_CYCLES * period_ns + SYNC_HCLK_CYCLES * HCLK_PERIOD_NS;
     endtask
 
     task automatic source_step();
@@ -292,10 +328,12 @@
             return;
         end
         c = expected_packets[0];
-        expected_data = cases.packet_beat(c, beat_index);
-        if (m_axis_tdata !== expected_data)
-            fail($sformatf("case %s beat %0d (tile %0d beat %0d): got %h expected %h", case_name(c), beat_index,
-                           beat_index / RESULT_BEATS, beat_index % RESULT_BEATS, m_axis_tdata, expected_data));
+        if (c != UNCHECKED_PACKET) begin
+            expected_data = cases.packet_beat(c, beat_index);
+            if (m_axis_tdata !== expected_data)
+                fail($sformatf("case %s beat %0d (tile %0d beat %0d): got %h expected %h", case_name(c), beat_index,
+                               beat_index / RESULT_BEATS, beat_index % RESULT_BEATS, m_axis_tdata, expected_data));
+        end
         if (m_axis_tlast !== (beat_index == PACKET_BEATS - 1))
             fail($sformatf("case %s beat %0d: m_axis_tlast is %b", case_name(c), beat_index, m_axis_tlast));
         beat_index++;
@@ -304,7 +342,8 @@
             beat_index = 0;
             packets_done++;
             packet_last_ns = $realtime;
-            $display("packet %0d: case %s, 136 beats, ended at cycle %0d", packets_done, case_name(c), cycle);
+            $display("packet %0d: case %s, 136 beats, ended at cycle %0d", packets_done,
+                     c == UNCHECKED_PACKET ? "not compared" : case_name(c), cycle);
         end
     endtask
 
@@ -336,11 +375,14 @@
         if (core_reset_left > 0) begin
             if (rst_n) begin
                 core_reset_first = cycle;
+                core_reset_fall_ns = $realtime;
                 on_core_reset();
             end
             rst_n = 1'b0;
             core_reset_left--;
         end else begin
+            if (!rst_n)
+                core_reset_rise_ns = $realtime;
             rst_n = 1'b1;
         end
         if (!clk_armed && !rst_n && cycle >= core_reset_first + RESET_SETTLE)
@@ -369,6 +411,7 @@
         bit        error;
         int        waits;
         bit        dropped;
+        real       done_ns;
     } ahb_response_t;
 
     ahb_request_t  ahb_requests[$];
@@ -379,6 +422,7 @@
     int            ahb_reset_left = 0;
     int            ahb_reset_first = 0;
     real           ahb_reset_at_ns = -1.0;
+    real           ahb_reset_rise_ns = -1.0;
     bit            ahb_hold_requests = 1'b0;
 
     bit            address_valid = 1'b0;
@@ -400,6 +444,7 @@
         response.error         = error;
         response.waits         = data_waits;
         response.dropped       = dropped;
+        response.done_ns       = $realtime;
         ahb_results[data_phase.id] = response;
         data_valid = 1'b0;
         if (verbose)
@@ -433,6 +478,35 @@
             if (data_phase.data[0] && !error && data_waits == 0)
                 fail("START answered with no wait state");
         end
+
+        // Check the flags of every STATUS read, and take the flags of a START's job once it is answered
+        if (legal && data_phase.trans[1] && !error) begin
+            if (!data_phase.write && data_phase.addr == ADDR_STATUS)
+                check_status_flags(response.rdata, $realtime - HCLK_PERIOD_NS / 2.0);
+            if (data_phase.write && data_phase.addr == ADDR_CTRL && data_phase.data[0]) begin
+                flags_expected = start_flags;
+                start_flags = 2'b00;
+            end
+        end
+    endtask
+
+    // EARLY_LAST never reads 1 without FRAME_ERROR. While BUSY reads 0, both flags are those of the
+    // last job, or those from before a core reset that has only just begun.
+    task automatic check_status_flags(logic [31:0] status, real sampled_ns);
+        logic [1:0] flags;
+        flags = status[STATUS_EARLY_LAST:STATUS_FRAME_ERROR];
+        early_last_with_frame_error: assert (!(flags[1] === 1'b1 && flags[0] !== 1'b1))
+        else begin
+            errors++;
+            $error("STATUS reads %h: EARLY_LAST 1 with FRAME_ERROR 0", status);
+        end
+        if (status[STATUS_BUSY] !== 1'b0)
+            return;
+        for (int b = 0; b < 2; b++) begin
+            if (flags[b] !== flags_expected[b] && !(sampled_ns < flags_mixed_until_ns && flags[b] === flags_before_reset[b]))
+                fail($sformatf("STATUS reads %h with BUSY 0: %s is %b, expected %b", status,
+                               b == 1 ? "EARLY_LAST" : "FRAME_ERROR", flags[b], flags_expected[b]));
+        end
     endtask
 
     task automatic drive_address_phase();
@@ -534,6 +608,7 @@
                 previous_ready = 1'b1;
                 data_valid = 1'b0;
                 ahb_hold_requests = 1'b0;
+                ahb_reset_rise_ns = $realtime;
             end
             hresetn = 1'b1;
             ahb_step();
@@ -609,8 +684,8 @@
         ahb_read(ADDR_STATUS, status, error);
         if (error)
             fail("STATUS read answered ERROR");
-        if (status[31:3] !== '0)
-            fail($sformatf("STATUS reads %h, bits 31:3 not zero", status));
+        if (status[31:4] !== '0)
+            fail($sformatf("STATUS reads %h, bits 31:4 not zero", status));
     endtask
 
     // Poll STATUS until READY, and report whether it was seen
@@ -632,9 +707,9 @@
             fail($sformatf("%s: STATUS never read idle and ready (last %h)", what, status));
     endtask
 
-    task automatic program_job(int c);
+    task automatic program_job(int c, int length = -1);
         expect_write(ADDR_SCALE, cases.scale[c], 1'b0, "SCALE");
-        expect_write(ADDR_LENGTH, cases.length[c], 1'b0, "LENGTH");
+        expect_write(ADDR_LENGTH, length < 0 ? cases.length[c] : length, 1'b0, "LENGTH");
     endtask
 
     // START, then STATUS in the cycle after the answer
@@ -657,12 +732,17 @@
     int starts_overlapping_output = 0;
     int jobs_started = 0;
 
-    task automatic run_job(int c, bit expect_packet = 1'b1, bit write_registers = 1'b1);
+    task automatic run_job(int c, bit expect_packet = 1'b1, bit write_registers = 1'b1, int length = -1);
         bit          error;
         logic [31:0] status;
         if (write_registers)
-            program_job(c);
+            program_job(c, length);
         require_ready($sformatf("before START of %s", case_name(c)), status);
+
+        // Take the flags from the packet that the source will send for this job
+        if (length < 0)
+            length = cases.length[c];
+        start_flags = source_jobs.size() > 0 ? packet_flags(source_jobs[source_jobs.size() - 1], length) : 2'b00;
         start(error, status);
         if (error) begin
             fail($sformatf("START of %s refused", case_name(c)));
@@ -675,7 +755,7 @@
         if (expect_packet)
             expected_packets.push_back(c);
         source_released++;
-        $display("job %0d: case %s, %0d keys, started at cycle %0d", jobs_started, case_name(c), cases.length[c], cycle);
+        $display("job %0d: case %s, %0d keys, started at cycle %0d", jobs_started, case_name(c), length, cycle);
     endtask
 
     task automatic wait_cycles(int count);
@@ -738,17 +818,20 @@
             fail($sformatf("%s: STATUS reads %h long after a core reset", what, status));
         if (status[STATUS_FRAME_ERROR] !== 1'b0)
             fail($sformatf("%s: FRAME_ERROR survives a core reset", what));
+        if (status[STATUS_EARLY_LAST] !== 1'b0)
+            fail($sformatf("%s: EARLY_LAST survives a core reset", what));
     endtask
 
-    // Wait for BUSY to clear after a job that sends nothing, and check FRAME_ERROR
-    task automatic expect_job_end(bit frame_error, string what);
+    // Wait for BUSY to clear after a job that sends nothing, and check FRAME_ERROR and EARLY_LAST
+    task automatic expect_job_end(bit frame_error, string what, bit early_last = 1'b0);
         logic [31:0] status;
         bit          ready;
         wait_ready(STATUS_POLLS, ready, status);
         if (!ready)
             fail($sformatf("%s: BUSY never cleared (STATUS %h)", what, status));
-        else if (status[STATUS_FRAME_ERROR] !== frame_error)
-            fail($sformatf("%s: FRAME_ERROR is %b, expected %b", what, status[STATUS_FRAME_ERROR], frame_error));
+        else if (status[STATUS_FRAME_ERROR] !== frame_error || status[STATUS_EARLY_LAST] !== early_last)
+            fail($sformatf("%s: FRAME_ERROR is %b and EARLY_LAST %b, expected %b and %b", what,
+                           status[STATUS_FRAME_ERROR], status[STATUS_EARLY_LAST], frame_error, early_last));
         else
             $display("%s: STATUS %h", what, status);
     endtask
@@ -1270,7 +1353,7 @@
         queue_source(c, 0, 1);
         run_job(c, 1'b0);
         wait_source_done(2000);
-        expect_job_end(1'b1, "TLAST on the first transfer");
+        expect_job_end(1'b1, "TLAST on the first transfer", 1'b1);
         packets = packets_done;
         c = cases.find("extremes");
         queue_source(c);
@@ -1284,21 +1367,21 @@
         queue_source(c, QUERY_TRANSFERS + 100, QUERY_TRANSFERS + 101);
         run_job(c, 1'b0);
         wait_source_done(5000);
-        expect_job_end(1'b1, "TLAST among the keys");
+        expect_job_end(1'b1, "TLAST among the keys", 1'b1);
         queue_source(c, QUERY_TRANSFERS + 511, QUERY_TRANSFERS + 512);
         run_job(c, 1'b0);
         wait_source_done(5000);
-        expect_job_end(1'b1, "TLAST on the last value of chunk 0");
+        expect_job_end(1'b1, "TLAST on the last value of chunk 0", 1'b1);
         c = cases.find("len1");
         queue_source(c, 9, 10);
         run_job(c, 1'b0);
         wait_source_done(2000);
-        expect_job_end(1'b1, "TLAST on query transfer 9");
+        expect_job_end(1'b1, "TLAST on query transfer 9", 1'b1);
         c = cases.find("len128");
         queue_source(c, cases.transfers(c) - 2, cases.transfers(c) - 1);
         run_job(c, 1'b0);
         wait_source_done(5000);
-        expect_job_end(1'b1, "TLAST on the transfer before the last");
+        expect_job_end(1'b1, "TLAST on the transfer before the last", 1'b1);
         packets = packets_done;
         c = cases.find("tiny_weights");
         queue_source(c);
@@ -1326,7 +1409,7 @@
         queue_source(c, QUERY_TRANSFERS + 40, QUERY_TRANSFERS + 41);
         run_job(c, 1'b0);
         wait_source_done(5000);
-        expect_job_end(1'b1, "TLAST early before a core reset");
+        expect_job_end(1'b1, "TLAST early before a core reset", 1'b1);
         core_reset_and_recover(1, "core reset after a framing error");
         c = cases.find("scale0");
         queue_source(c);
@@ -1392,7 +1475,7 @@
         expect_write(ADDR_LENGTH, 32'h0055, 1'b0, "LENGTH");
         id = ahb_issue_after_reset(1, 1'b0, ADDR_STATUS);
         ahb_wait(id, response);
-        if (response.rdata[1:0] !== 2'b01 || response.rdata[31:3] !== '0)
+        if (response.rdata[1:0] !== 2'b01 || response.rdata[31:4] !== '0 || response.rdata[3:2] !== 2'b00)
             fail($sformatf("STATUS in the first cycle after hresetn reads %h, expected busy", response.rdata));
         require_ready("after an AHB reset", status);
         expect_read(ADDR_SCALE, 32'h0, "SCALE after an AHB reset");
@@ -1470,6 +1553,273 @@
         wait_packets(packets + 1, 10000);
     endtask
 
+    // Reads of STATUS in consecutive hclk cycles
+
+    task automatic check_back_to_back(real previous_ns, real done_ns, string what);
+        if (previous_ns >= 0.0 && done_ns - previous_ns > 1.01 * HCLK_PERIOD_NS)
+            fail($sformatf("%s: STATUS reads %0.3f ns apart, not in consecutive cycles", what, done_ns - previous_ns));
+    endtask
+
+    // Read STATUS in every hclk cycle until BUSY reads 0, and check both flags in that first read
+    task automatic expect_flags_at_idle(logic [1:0] flags, string what);
+        int            ids[$];
+        int            issued;
+        bit            seen_idle;
+        real           previous_ns;
+        ahb_response_t response;
+        seen_idle = 1'b0;
+        previous_ns = -1.0;
+        issued = 0;
+        repeat (STATUS_BURST) begin
+            ids.push_back(ahb_issue(1'b0, ADDR_STATUS));
+            issued++;
+        end
+        while (ids.size() > 0) begin
+            ahb_wait(ids.pop_front(), response);
+            check_back_to_back(previous_ns, response.done_ns, what);
+            previous_ns = response.done_ns;
+            if (!seen_idle && response.rdata[STATUS_BUSY] === 1'b0) begin
+                seen_idle = 1'b1;
+                if (response.rdata[STATUS_EARLY_LAST:STATUS_FRAME_ERROR] !== flags)
+                    fail($sformatf("%s: first STATUS with BUSY 0 reads %h, expected EARLY_LAST %b and FRAME_ERROR %b",
+                                   what, response.rdata, flags[1], flags[0]));
+                else
+                    $display("%s: first STATUS with BUSY 0 reads %h", what, response.rdata);
+            end
+            if (!seen_idle && issued < START_POLLS) begin
+                ids.push_back(ahb_issue(1'b0, ADDR_STATUS));
+                issued++;
+            end
+        end
+        if (!seen_idle)
+            fail($sformatf("%s: BUSY never read 0", what));
+    endtask
+
+    // Reset the core between STATUS reads in consecutive cycles, with the flags set, and read on until
+    // READY returns. A read before the reset acts shows the old state, a read after the synchronizers
+    // have settled shows not ready with both flags 0, and the fields change within one hclk cycle.
+    task automatic reset_between_reads(int width, logic [1:0] flags, string what);
+        int            ids[$];
+        logic [31:0]   reads[$];
+        real           sampled[$];
+        int            issued;
+        bit            dipped;
+        int            reads_after_ready;
+        int            ready_changes;
+        int            first_zero[3];
+        int            first_after_reset;
+        int            earliest;
+        int            latest;
+        real           previous_ns;
+        real           old_until_ns;
+        real           settled_ns;
+        real           hold_until_ns;
+        real           ready_by_ns;
+        logic [31:0]   old_status;
+        ahb_response_t response;
+
+        old_status = {28'd0, flags, 2'b10};
+        previous_ns = -1.0;
+        dipped = 1'b0;
+        reads_after_ready = 0;
+        issued = 0;
+        repeat (STATUS_BURST) begin
+            ids.push_back(ahb_issue(1'b0, ADDR_STATUS));
+            issued++;
+        end
+        while (ids.size() > 0) begin
+            ahb_wait(ids.pop_front(), response);
+            check_back_to_back(previous_ns, response.done_ns, what);
+            previous_ns = response.done_ns;
+            reads.push_back(response.rdata);
+            sampled.push_back(response.done_ns - HCLK_PERIOD_NS / 2.0);
+
+            // Reset the core after a few reads, and stop a few reads after READY returns
+            if (reads.size() == STATUS_BURST) begin
+                core_reset_width = width;
+                core_reset_left = width;
+            end
+            if (reads.size() > STATUS_BURST && response.rdata[STATUS_READY] !== 1'b1)
+                dipped = 1'b1;
+            if (dipped && response.rdata[STATUS_READY] === 1'b1)
+                reads_after_ready++;
+            if (reads_after_ready < STATUS_BURST && issued < STATUS_POLLS) begin
+                ids.push_back(ahb_issue(1'b0, ADDR_STATUS));
+                issued++;
+            end
+        end
+        if (!dipped || reads_after_ready == 0) begin
+            fail($sformatf("%s: READY did not fall and return within %0d reads", what, issued));
+            return;
+        end
+
+        // Check each read against the window it was sampled in
+        old_until_ns = core_reset_fall_ns + 2.0 * period_ns;
+        settled_ns = core_reset_fall_ns + RESET_ACT_CYCLES * period_ns + SYNC_HCLK_CYCLES * HCLK_PERIOD_NS;
+        hold_until_ns = core_reset_rise_ns + 16.0 * period_ns;
+        ready_by_ns = core_reset_rise_ns + 20.0 * period_ns + SYNC_HCLK_CYCLES * HCLK_PERIOD_NS;
+        first_zero = '{-1, -1, -1};
+        first_after_reset = -1;
+        ready_changes = 0;
+        foreach (reads[n]) begin
+            if (reads[n][STATUS_BUSY] !== 1'b0)
+                fail($sformatf("%s: STATUS reads %h, BUSY around a core reset of an idle core", what, reads[n]));
+            if (sampled[n] < old_until_ns && reads[n] !== old_status)
+                fail($sformatf("%s: STATUS reads %h before the reset acts, expected %h", what, reads[n], old_status));
+            if (sampled[n] >= settled_ns && sampled[n] < hold_until_ns && reads[n] !== 32'h0)
+                fail($sformatf("%s: STATUS reads %h %0.3f ns after rst_n fell, expected 00000000", what, reads[n],
+                               sampled[n] - core_reset_fall_ns));
+            if (sampled[n] >= ready_by_ns && reads[n] !== 32'h2)
+                fail($sformatf("%s: STATUS reads %h after the not-ready time, expected 00000002", what, reads[n]));
+            if (first_after_reset < 0 && sampled[n] > core_reset_rise_ns)
+                first_after_reset = n;
+            if (n > 0 && reads[n][STATUS_READY] !== reads[n - 1][STATUS_READY])
+                ready_changes++;
+
+            // Each field leaves its old value once, and a flag stays cleared
+            for (int f = 0; f < 3; f++) begin
+                if (first_zero[f] < 0 && reads[n][f + 1] === 1'b0)
+                    first_zero[f] = n;
+                else if (f > 0 && first_zero[f] >= 0 && reads[n][f + 1] !== 1'b0)
+                    fail($sformatf("%s: a cleared flag is back in read %0d (%h)", what, n, reads[n]));
+            end
+        end
+        if (ready_changes != 2)
+            fail($sformatf("%s: READY changed %0d times, expected a fall and a rise", what, ready_changes));
+        earliest = first_zero[0];
+        latest = first_zero[0];
+        for (int f = 1; f < 3; f++) begin
+            if (flags[f - 1] !== 1'b1)
+                continue;
+            if (first_zero[f] < 0) begin
+                fail($sformatf("%s: bit %0d of STATUS never cleared", what, f + 1));
+                continue;
+            end
+            earliest = first_zero[f] < earliest ? first_zero[f] : earliest;
+            latest = first_zero[f] > latest ? first_zero[f] : latest;
+        end
+        if (latest - earliest > 1)
+            fail($sformatf("%s: READY and the flags cleared over reads %0d to %0d, more than one hclk cycle apart",
+                           what, earliest, latest));
+        $display("%s: %0d reads, fields cleared in reads %0d to %0d, first read after rst_n rose %h",
+                 what, reads.size(), earliest, latest, reads[first_after_reset]);
+    endtask
+
+    // Reset the AHB side alone while the flags are set. The two reads after it show BUSY from the
+    // synchronizers' reset values, and the third shows the core again.
+    task automatic ahb_reset_with_flags(int width, logic [1:0] flags, string what);
+        int            ids[$];
+        real           previous_ns;
+        logic [31:0]   expected;
+        logic [31:0]   status;
+        ahb_response_t response;
+
+        ids.push_back(ahb_issue_after_reset(width, 1'b0, ADDR_STATUS));
+        repeat (3)
+            ids.push_back(ahb_issue(1'b0, ADDR_STATUS));
+        previous_ns = -1.0;
+        foreach (ids[n]) begin
+            ahb_wait(ids[n], response);
+            if (n == 0 && response.done_ns - ahb_reset_rise_ns > 1.01 * HCLK_PERIOD_NS)
+                fail($sformatf("%s: the first read was not in the first cycle after hresetn", what));
+            check_back_to_back(previous_ns, response.done_ns, what);
+            previous_ns = response.done_ns;
+            expected = n < 2 ? 32'h1 : {28'd0, flags, 2'b10};
+            if (response.rdata !== expected)
+                fail($sformatf("%s: read %0d after hresetn gives %h, expected %h", what, n + 1, response.rdata, expected));
+            else
+                $display("%s: read %0d after hresetn gives %h", what, n + 1, response.rdata);
+        end
+
+        // Refuse a START in the first cycle after hresetn, and keep the flags
+        ahb_wait(ahb_issue_after_reset(1, 1'b1, ADDR_CTRL, 32'h1), response);
+        if (!response.error)
+            fail($sformatf("%s: START in the first cycle after hresetn answered OKAY", what));
+        require_ready(what, status);
+        if (status[STATUS_EARLY_LAST:STATUS_FRAME_ERROR] !== flags)
+            fail($sformatf("%s: STATUS reads %h after a refused START", what, status));
+    endtask
+
+    // Run a job with a well-framed packet, which must clear both flags
+    task automatic clean_job(string name, string what);
+        int c;
+        int packets;
+        c = cases.find(name);
+        packets = packets_done;
+        queue_source(c);
+        run_job(c);
+        expect_flags_at_idle(2'b00, what);
+        wait_source_done(10000);
+        wait_packets(packets + 1, 10000);
+    endtask
+
+    task automatic test_early_last();
+        int c;
+        int packets;
+        int rounds;
+        int last_chunk;
+        int widths[4] = '{20, 1, 2, 3};
+
+        // Early TLAST in the query transfers, then AHB resets with both flags set
+        c = cases.find("len300");
+        queue_source(c, 5, 6);
+        run_job(c, 1'b0);
+        expect_flags_at_idle(2'b11, "TLAST on query transfer 5");
+        ahb_reset_with_flags(1, 2'b11, "one-cycle AHB reset after an early TLAST");
+        ahb_reset_with_flags(3, 2'b11, "three-cycle AHB reset after an early TLAST");
+        clean_job("len1", "clean job after TLAST on a query transfer");
+
+        // Early TLAST among the keys of the middle chunk
+        queue_source(c, QUERY_TRANSFERS + 4 * CHUNK_KEYS + 121, QUERY_TRANSFERS + 4 * CHUNK_KEYS + 122);
+        run_job(c, 1'b0);
+        expect_flags_at_idle(2'b11, "TLAST among the keys of chunk 1 of 3");
+        clean_job("len1", "clean job after TLAST in the middle chunk");
+
+        // Early TLAST among the values of the last chunk, then a packet without its TLAST
+        last_chunk = QUERY_TRANSFERS + 8 * CHUNK_KEYS;
+        queue_source(c, last_chunk + 2 * cases.chunk_keys(c, 2 * CHUNK_KEYS) + 41,
+                     last_chunk + 2 * cases.chunk_keys(c, 2 * CHUNK_KEYS) + 42);
+        run_job(c, 1'b0);
+        expect_flags_at_idle(2'b11, "TLAST among the values of the last chunk");
+        packets = packets_done;
+        c = cases.find("len1");
+        queue_source(c, -1, -1, 5);
+        run_job(c);
+        expect_flags_at_idle(2'b01, "missing TLAST after an early TLAST");
+        wait_source_done(10000);
+        wait_packets(packets + 1, 10000);
+        ahb_reset_with_flags(2, 2'b01, "AHB reset after a missing TLAST");
+        clean_job("len1", "clean job after a missing TLAST");
+
+        // One key more than LENGTH: the packet is sent with values shifted against their keys
+        c = cases.find("len128");
+        packets = packets_done;
+        queue_source(c);
+        run_job(c, 1'b0, 1'b1, cases.length[c] - 1);
+        expected_packets.push_back(UNCHECKED_PACKET);
+        expect_flags_at_idle(2'b01, "LENGTH + 1 keys");
+        wait_source_done(10000);
+        wait_packets(packets + 1, 10000);
+        wait_cycles(200);
+        if (packets_done != packets + 1 || beat_index != 0)
+            fail($sformatf("LENGTH + 1 keys: %0d packets and %0d beats, expected one packet", packets_done - packets,
+                           beat_index));
+        clean_job("len1", "clean job after LENGTH + 1 keys");
+
+        // Core resets with both flags set, between STATUS reads in every hclk cycle
+        rounds = 4;
+        void'($value$plusargs("rounds=%d", rounds));
+        c = cases.find("len1");
+        for (int round = 0; round < rounds; round++) begin
+            queue_source(c, 0, 1);
+            run_job(c, 1'b0);
+            expect_flags_at_idle(2'b11, $sformatf("round %0d: TLAST on the first transfer", round));
+            reset_between_reads(widths[round % 4], 2'b11,
+                                $sformatf("round %0d: %0d-cycle core reset", round, widths[round % 4]));
+        end
+        clean_job("scale0", "clean job after the core resets");
+    endtask
+
     // Watchdog
     initial begin
         #300us;
@@ -1499,6 +1849,7 @@
             "framing":      test_framing();
             "backpressure": test_backpressure();
             "ahb_reset":    test_ahb_reset();
+            "early_last":   test_early_last();
             default:        fail({"unknown test ", test_name});
         endcase
 
--- /dev/null
+++ b/tb/attn_sync_jitter.sv
@@ -0,0 +1,106 @@
+// Synchronizer with a random extra cycle
+
+package attn_sync_jitter_pkg;
+
+    int  extra_cycles = 0;
+    int  framing_changes = 0;
+    int  framing_skews = 0;
+    real error_changed_ns = -1.0;
+    real error_taken_ns = -1.0;
+    real early_changed_ns = -1.0;
+    real early_taken_ns = -1.0;
+
+    // Pair the two framing flags by the time their inputs changed, and count pairs taken apart
+    function automatic void note_framing(bit early, real changed_ns, real taken_ns);
+        real other_changed_ns;
+        real other_taken_ns;
+        if (early) begin
+            early_changed_ns = changed_ns;
+            early_taken_ns = taken_ns;
+            other_changed_ns = error_changed_ns;
+            other_taken_ns = error_taken_ns;
+        end else begin
+            error_changed_ns = changed_ns;
+            error_taken_ns = taken_ns;
+            other_changed_ns = early_changed_ns;
+            other_taken_ns = early_taken_ns;
+        end
+        if (other_changed_ns == changed_ns) begin
+            framing_changes++;
+            if (other_taken_ns != taken_ns)
+                framing_skews++;
+        end
+    endfunction
+
+    function automatic bit ends_with(string text, string tail);
+        if (text.len() < tail.len())
+            return 1'b0;
+        return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
+    endfunction
+
+endpackage
+
+module attn_sync #(
+    parameter logic RESET_VALUE = 1'b0
+) (
+    input  logic clk,
+    input  logic reset_n,
+    input  logic data_in,
+    output logic data_out
+);
+    import attn_sync_jitter_pkg::*;
+
+    logic first_stage;
+    logic held = 1'b0;
+    bit   input_moved = 1'b0;
+    real  moved_ns = -1.0;
+    int   framing = 0;
+    bit   steady = 1'b0;
+
+    // Find the two framing flags by instance name, and keep an instance that +sync_steady names at two cycles
+    initial begin
+        string steady_name;
+        if (ends_with($sformatf("%m"), "u_frame_error_sync"))
+            framing = 1;
+        else if (ends_with($sformatf("%m"), "u_frame_early_sync"))
+            framing = 2;
+        if ($value$plusargs("sync_steady=%s", steady_name) && ends_with($sformatf("%m"), steady_name))
+            steady = 1'b1;
+    end
+
+    // Note a change of the input between two edges
+    always @(data_in) begin
+        input_moved = 1'b1;
+        moved_ns = $realtime;
+    end
+
+    // Let the first stage resolve to the old value at random when the input has just changed, so
+    // that the change is taken one edge later, never two
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            first_stage <= RESET_VALUE;
+            data_out <= RESET_VALUE;
+            held <= 1'b0;
+        end else begin
+            if (input_moved && !held && !steady && data_in !== first_stage && $urandom_range(1) == 1) begin
+                held <= 1'b1;
+                extra_cycles++;
+            end else begin
+                if ((input_moved || held) && data_in !== first_stage && framing != 0)
+                    note_framing(framing == 2, moved_ns, $realtime);
+                first_stage <= data_in;
+                held <= 1'b0;
+            end
+            data_out <= first_stage;
+        end
+        input_moved = 1'b0;
+    end
+
+    // Report the skew once, from one of the two
+    final begin
+        if (framing == 2)
+            $display("sync jitter: %0d extra cycles taken, %0d changes reached both framing synchronizers on one edge, %0d resolved in different cycles",
+                     extra_cycles, framing_changes, framing_skews);
+    end
+
+endmodule
