--- a/tb/attn_top_tb.sv
+++ b/tb/attn_top_tb.sv
@@ -99,6 +99,17 @@
     localparam real RESET_ACT_CYCLES = 3.0;
     localparam real SYNC_HCLK_CYCLES = 4.0;
 
+    // Core cycles of not ready after a core reset, and of the 11 state at a commit and at the end of
+    // a job
+    localparam int READY_HOLD_CYCLES = 16;
+    localparam int STATE_DWELL_CYCLES = 16;
+
+    // The shortest job, whose first query transfer carries TLAST, clears core_busy 71 core edges
+    // after that transfer is taken. BUSY then reads 0 from the third hclk edge after the first
+    // synchronizer stage takes the change, because the slave samples busy_sync once more.
+    localparam int SHORTEST_JOB_BUSY_EDGES = 71;
+    localparam real BUSY_FALL_FIRST_HCLK = 3.0;
+
     string test_name = "workload";
     int    seed = 1;
     bit    verbose = 1'b0;
@@ -110,6 +121,16 @@
             $display("ERROR: %0.3f ns: %s", $realtime, message);
     endtask
 
+    // Count failures by check, so that the end of a run can list every check that failed
+    int failed_checks[string];
+
+    task automatic fail_check(string check, string detail);
+        if (!failed_checks.exists(check))
+            failed_checks[check] = 0;
+        failed_checks[check]++;
+        fail({check, detail});
+    endtask
+
     // Core clock domain: reset, stream source and sink
 
     int  cycle = 0;
@@ -170,6 +191,7 @@
     int           cut_continued = 0;
     bit           sink_stalled = 1'b0;
     logic [128:0] sink_held_beat;
+    bit           last_start_refused = 1'b0;
 
     // Framing flags {EARLY_LAST, FRAME_ERROR} that the core holds after its last job. Shortly after a
     // core reset begins, a read may still show each flag as it was before the reset.
@@ -178,6 +200,13 @@
     real        flags_mixed_until_ns = -1.0;
     logic [1:0] start_flags = 2'b00;
 
+    // STATUS may read 00 only from a core reset until READY reads 1 after its hold, and power-up
+    // counts as one
+    bit          not_ready_allowed = 1'b1;
+    logic [31:0] last_status = '0;
+    real         last_status_ns = -1.0;
+    int          resets_in_start_wait = 0;
+
     function automatic int source_total(source_job_t job);
         return job.count + job.extra;
     endfunction
@@ -222,6 +251,11 @@
             flags_before_reset = flags_expected;
         flags_expected = 2'b00;
         flags_mixed_until_ns = $realtime + RESET_ACT_CYCLES * period_ns + SYNC_HCLK_CYCLES * HCLK_PERIOD_NS;
+
+        // Allow not ready until READY returns, and count resets that meet a START in its data phase
+        not_ready_allowed = 1'b1;
+        if (start_in_data_phase())
+            resets_in_start_wait++;
     endtask
 
     task automatic source_step();
@@ -325,6 +359,8 @@
 
         if (expected_packets.size() == 0) begin
             fail($sformatf("unexpected output beat %h, last %b", m_axis_tdata, m_axis_tlast));
+            if (last_start_refused && m_axis_tlast === 1'b1)
+                fail_check("a job ran after a START answered ERROR", ": a packet left with no job started");
             return;
         end
         c = expected_packets[0];
@@ -404,6 +440,8 @@
         bit [1:0]  trans;
         int        id;
         real       not_before_ns;
+        real       address_ns;
+        bit        background;
     } ahb_request_t;
 
     typedef struct {
@@ -412,6 +450,7 @@
         int        waits;
         bit        dropped;
         real       done_ns;
+        real       address_ns;
     } ahb_response_t;
 
     ahb_request_t  ahb_requests[$];
@@ -433,6 +472,10 @@
     bit            previous_ready = 1'b1;
     bit            error_first = 1'b0;
 
+    function automatic bit start_in_data_phase();
+        return data_valid && data_phase.write && data_phase.addr == ADDR_CTRL && data_phase.data[0];
+    endfunction
+
     function automatic bit ahb_legal(ahb_request_t request);
         return request.size == HSIZE_WORD && request.addr[1:0] == 2'b00 && request.addr[11:4] == 8'h00;
     endfunction
@@ -445,7 +488,9 @@
         response.waits         = data_waits;
         response.dropped       = dropped;
         response.done_ns       = $realtime;
-        ahb_results[data_phase.id] = response;
+        response.address_ns    = data_phase.address_ns;
+        if (!data_phase.background)
+            ahb_results[data_phase.id] = response;
         data_valid = 1'b0;
         if (verbose)
             $display("%0.3f ns: AHB %s %h data %h: %s after %0d wait states", $realtime,
@@ -481,8 +526,10 @@
 
         // Check the flags of every STATUS read, and take the flags of a START's job once it is answered
         if (legal && data_phase.trans[1] && !error) begin
-            if (!data_phase.write && data_phase.addr == ADDR_STATUS)
+            if (!data_phase.write && data_phase.addr == ADDR_STATUS) begin
                 check_status_flags(response.rdata, $realtime - HCLK_PERIOD_NS / 2.0);
+                check_status_state(response.rdata, $realtime - HCLK_PERIOD_NS / 2.0);
+            end
             if (data_phase.write && data_phase.addr == ADDR_CTRL && data_phase.data[0]) begin
                 flags_expected = start_flags;
                 start_flags = 2'b00;
@@ -498,6 +545,9 @@
         early_last_with_frame_error: assert (!(flags[1] === 1'b1 && flags[0] !== 1'b1))
         else begin
             errors++;
+            if (!failed_checks.exists("a STATUS read gave EARLY_LAST 1 with FRAME_ERROR 0"))
+                failed_checks["a STATUS read gave EARLY_LAST 1 with FRAME_ERROR 0"] = 0;
+            failed_checks["a STATUS read gave EARLY_LAST 1 with FRAME_ERROR 0"]++;
             $error("STATUS reads %h: EARLY_LAST 1 with FRAME_ERROR 0", status);
         end
         if (status[STATUS_BUSY] !== 1'b0)
@@ -509,10 +559,34 @@
         end
     endtask
 
+    // BUSY and READY never read 1 together, and never 0 together outside a core reset. READY reads 0
+    // from the time the reset has surely reached the synchronizers until the end of the hold.
+    task automatic check_status_state(logic [31:0] status, real sampled_ns);
+        real hold_end_ns;
+        last_status = status;
+        last_status_ns = sampled_ns;
+        hold_end_ns = core_reset_rise_ns + READY_HOLD_CYCLES * period_ns;
+        if (status[1:0] === 2'b11)
+            fail_check("STATUS read BUSY and READY together", $sformatf(" (%h)", status));
+        if (status[1:0] === 2'b00 && !not_ready_allowed)
+            fail_check("STATUS read 00 outside a core reset", $sformatf(" (%h)", status));
+        if (status[STATUS_READY] === 1'b1 && core_reset_fall_ns >= 0.0
+            && sampled_ns >= core_reset_fall_ns + RESET_ACT_CYCLES * period_ns + SYNC_HCLK_CYCLES * HCLK_PERIOD_NS
+            && (core_reset_rise_ns < core_reset_fall_ns || sampled_ns < hold_end_ns))
+            fail_check("READY read 1 before the end of a core reset hold",
+                       $sformatf(" (%h, %0.3f ns after rst_n fell)", status, sampled_ns - core_reset_fall_ns));
+`ifdef ATTN_SYNC_SKEW
+        check_ready_in_hold(status, sampled_ns);
+`endif
+        if (status[STATUS_READY] === 1'b1 && core_reset_rise_ns > core_reset_fall_ns && sampled_ns >= hold_end_ns)
+            not_ready_allowed = 1'b0;
+    endtask
+
     task automatic drive_address_phase();
         ahb_request_t request;
         if (ahb_requests.size() > 0 && !ahb_hold_requests && $realtime >= ahb_requests[0].not_before_ns) begin
             request        = ahb_requests.pop_front();
+            request.address_ns = $realtime + HCLK_PERIOD_NS / 2.0;
             address_valid  = 1'b1;
             address_phase  = request;
             ahb_hsel       = request.select;
@@ -629,6 +703,8 @@
         request.trans         = trans;
         request.id            = ahb_next_id;
         request.not_before_ns = not_before_ns;
+        request.address_ns    = -1.0;
+        request.background    = 1'b0;
         ahb_requests.push_back(request);
         ahb_next_id++;
         return request.id;
@@ -1353,7 +1429,7 @@
         queue_source(c, 0, 1);
         run_job(c, 1'b0);
         wait_source_done(2000);
-        expect_job_end(1'b1, "TLAST on the first transfer", 1'b1);
+        expect_flags_at_idle(2'b11, "TLAST on the first transfer", 1'b1);
         packets = packets_done;
         c = cases.find("extremes");
         queue_source(c);
@@ -1560,8 +1636,10 @@
             fail($sformatf("%s: STATUS reads %0.3f ns apart, not in consecutive cycles", what, done_ns - previous_ns));
     endtask
 
-    // Read STATUS in every hclk cycle until BUSY reads 0, and check both flags in that first read
-    task automatic expect_flags_at_idle(logic [1:0] flags, string what);
+    // Read STATUS in every hclk cycle until BUSY reads 0, and check both flags in that first read. For
+    // the shortest job, check also that the first read with BUSY 0 is the one that the closing dwell
+    // and the second busy sample give.
+    task automatic expect_flags_at_idle(logic [1:0] flags, string what, bit shortest_job = 1'b0);
         int            ids[$];
         int            issued;
         bit            seen_idle;
@@ -1580,6 +1658,8 @@
             previous_ns = response.done_ns;
             if (!seen_idle && response.rdata[STATUS_BUSY] === 1'b0) begin
                 seen_idle = 1'b1;
+                if (shortest_job)
+                    check_busy_fall(response.done_ns - HCLK_PERIOD_NS / 2.0, what);
                 if (response.rdata[STATUS_EARLY_LAST:STATUS_FRAME_ERROR] !== flags)
                     fail($sformatf("%s: first STATUS with BUSY 0 reads %h, expected EARLY_LAST %b and FRAME_ERROR %b",
                                    what, response.rdata, flags[1], flags[0]));
@@ -1595,6 +1675,20 @@
             fail($sformatf("%s: BUSY never read 0", what));
     endtask
 
+    // The first read with BUSY 0 is sampled on the third hclk edge after the one that takes the fall of
+    // core_busy, so it lies more than three and at most four hclk periods after that fall
+    task automatic check_busy_fall(real sampled_ns, string what);
+        real busy_fall_ns;
+        real after;
+        busy_fall_ns = source_last_ns + period_ns / 2.0 + SHORTEST_JOB_BUSY_EDGES * period_ns;
+        after = (sampled_ns - busy_fall_ns) / HCLK_PERIOD_NS;
+        if (after <= BUSY_FALL_FIRST_HCLK - 0.002 || after > BUSY_FALL_FIRST_HCLK + 1.002)
+            fail($sformatf("%s: first STATUS with BUSY 0 sampled %0.3f hclk periods after core_busy falls, expected %0.0f to %0.0f",
+                           what, after, BUSY_FALL_FIRST_HCLK, BUSY_FALL_FIRST_HCLK + 1.0));
+        else
+            $display("%s: BUSY read 0 %0.3f hclk periods after core_busy fell", what, after);
+    endtask
+
     // Reset the core between STATUS reads in consecutive cycles, with the flags set, and read on until
     // READY returns. A read before the reset acts shows the old state, a read after the synchronizers
     // have settled shows not ready with both flags 0, and the fields change within one hclk cycle.
@@ -1705,8 +1799,9 @@
                  what, reads.size(), earliest, latest, reads[first_after_reset]);
     endtask
 
-    // Reset the AHB side alone while the flags are set. The two reads after it show BUSY from the
-    // synchronizers' reset values, and the third shows the core again.
+    // Reset the AHB side alone while the flags are set. The three reads after it show BUSY from the
+    // reset values of the synchronizers and of the second busy sample, the third with the core's
+    // flags, and the fourth shows the idle core again.
     task automatic ahb_reset_with_flags(int width, logic [1:0] flags, string what);
         int            ids[$];
         real           previous_ns;
@@ -1724,7 +1819,11 @@
                 fail($sformatf("%s: the first read was not in the first cycle after hresetn", what));
             check_back_to_back(previous_ns, response.done_ns, what);
             previous_ns = response.done_ns;
-            expected = n < 2 ? 32'h1 : {28'd0, flags, 2'b10};
+            case (n)
+                0, 1:    expected = 32'h1;
+                2:       expected = {28'd0, flags, 2'b01};
+                default: expected = {28'd0, flags, 2'b10};
+            endcase
             if (response.rdata !== expected)
                 fail($sformatf("%s: read %0d after hresetn gives %h, expected %h", what, n + 1, response.rdata, expected));
             else
@@ -1811,24 +1910,596 @@
         void'($value$plusargs("rounds=%d", rounds));
         c = cases.find("len1");
         for (int round = 0; round < rounds; round++) begin
+
+            // Hold the TLAST transfer back by up to three cycles, so that the fall of BUSY meets
+            // other hclk phases
+            pause_at.delete();
+            if (round % 4 != 0)
+                pause_at[0] = round % 4;
             queue_source(c, 0, 1);
             run_job(c, 1'b0);
-            expect_flags_at_idle(2'b11, $sformatf("round %0d: TLAST on the first transfer", round));
+            expect_flags_at_idle(2'b11, $sformatf("round %0d: TLAST on the first transfer", round), 1'b1);
             reset_between_reads(widths[round % 4], 2'b11,
                                 $sformatf("round %0d: %0d-cycle core reset", round, widths[round % 4]));
         end
         clean_job("scale0", "clean job after the core resets");
     endtask
 
+`ifdef ATTN_SYNC_SKEW
+    // Skew run
+    // Every synchronizer is the model in attn_sync_skew.sv, which takes a changed input one edge late
+    // at random and reports the core state level at the inputs of the two state synchronizers.
+
+    localparam int SKEW_KINDS = 9;
+    localparam int SKEW_OFFSET_FIRST = -4;
+    localparam int SKEW_OFFSETS = 33;
+    localparam int SKEW_WAIT_LIMIT = 4000;
+
+    bit skew_polling = 1'b0;
+    bit skew_reset_issued = 1'b0;
+    int skew_seen[string];
+    int skew_commits_expected = 0;
+    int status_reads = 0;
+
+    function automatic void skew_note(string scenario);
+        if (!skew_seen.exists(scenario))
+            skew_seen[scenario] = 0;
+        skew_seen[scenario]++;
+    endfunction
+
+    // READY may read 1 after a core reset only while the slave can still show the idle level from
+    // before it: up to three hclk edges after the level last left 10, counted from the reset itself
+    // when the 11 state before it was too short for busy_sync to be sure to take it
+    task automatic check_ready_in_hold(logic [31:0] status, real sampled_ns);
+        real idle_until_ns;
+        status_reads++;
+        if (status[STATUS_READY] !== 1'b1 || attn_sync_skew_pkg::resets == 0)
+            return;
+        if (sampled_ns < attn_sync_skew_pkg::reset_acted_ns || sampled_ns > attn_sync_skew_pkg::hold_ended_ns)
+            return;
+        idle_until_ns = attn_sync_skew_pkg::reset_idle_left_ns;
+        if (attn_sync_skew_pkg::reset_from == 2'b11 && attn_sync_skew_pkg::reset_dwell_from_idle
+            && attn_sync_skew_pkg::reset_dwell_age_ns < 2.0 * HCLK_PERIOD_NS)
+            idle_until_ns = attn_sync_skew_pkg::reset_acted_ns;
+        if (sampled_ns > idle_until_ns + 3.0 * HCLK_PERIOD_NS + 0.01)
+            fail_check("READY read 1 before the end of a core reset hold",
+                       $sformatf(" (%h, %0.3f ns after the reset cleared level %b%b)", status,
+                                 sampled_ns - attn_sync_skew_pkg::reset_acted_ns, attn_sync_skew_pkg::reset_from[1],
+                                 attn_sync_skew_pkg::reset_from[0]));
+    endtask
+
+    // Keep a STATUS read on the bus in every hclk cycle that the test leaves free
+    task automatic skew_poll();
+        forever begin
+            @(posedge hclk);
+            if (skew_polling && ahb_requests.size() == 0) begin
+                void'(ahb_issue(1'b0, ADDR_STATUS));
+                ahb_requests[ahb_requests.size() - 1].background = 1'b1;
+            end
+        end
+    endtask
+
+    // Put a START on the bus from this hclk edge, ahead of background reads not yet driven. Its idle
+    // check falls two edges later.
+    task automatic skew_start_now(output int id);
+        while (ahb_requests.size() > 0 && ahb_requests[0].background)
+            void'(ahb_requests.pop_front());
+        if (attn_sync_skew_pkg::commits != skew_commits_expected)
+            fail_check("a job was committed with no START answered OKAY", $sformatf(" (%0d commits, %0d expected)",
+                           attn_sync_skew_pkg::commits, skew_commits_expected));
+        skew_commits_expected = attn_sync_skew_pkg::commits;
+        id = ahb_issue(1'b1, ADDR_CTRL, 32'h1);
+    endtask
+
+    // Wait on an hclk edge for a background read that shows idle and ready
+    task automatic skew_wait_ready(string what);
+        real since;
+        since = $realtime;
+        for (int n = 0; n < SKEW_WAIT_LIMIT; n++) begin
+            @(posedge hclk);
+            if (last_status_ns > since && last_status[1:0] === 2'b10)
+                return;
+        end
+        fail($sformatf("%s: STATUS never read idle and ready (last %h)", what, last_status));
+    endtask
+
+    task automatic skew_wait_commit(int commits, int limit);
+        while (attn_sync_skew_pkg::commits == commits && limit > 0) begin
+            @(negedge clk);
+            limit--;
+        end
+    endtask
+
+    task automatic skew_wait_close(int closes, int limit);
+        while (attn_sync_skew_pkg::close_dwells == closes && limit > 0) begin
+            @(negedge clk);
+            limit--;
+        end
+        if (attn_sync_skew_pkg::close_dwells == closes)
+            fail("the job never reached its closing dwell");
+    endtask
+
+    // Program a job and queue its packet, which the source holds back until it is released
+    task automatic skew_prepare(int c, bit early_tlast);
+        program_job(c);
+        if (early_tlast)
+            queue_source(c, 0, 1);
+        else
+            queue_source(c);
+        start_flags = packet_flags(source_jobs[source_jobs.size() - 1], cases.length[c]);
+    endtask
+
+    // Wait until every packet expected has left and the input is idle
+    task automatic skew_finish(string what);
+        int limit;
+        wait_source_done(20000);
+        limit = 20000;
+        while ((expected_packets.size() > 0 || beat_index != 0) && limit > 0) begin
+            @(negedge clk);
+            limit--;
+        end
+        if (expected_packets.size() > 0)
+            fail_check("a START answered OKAY ran no job",
+                       $sformatf(": %s, %0d packets never came", what, expected_packets.size()));
+    endtask
+
+    // Offer the packet of a refused START, which no job may take, then start it at the next READY
+    task automatic skew_refused(int c, bit expect_packet, string what);
+        int            id;
+        ahb_response_t response;
+        last_start_refused = 1'b1;
+        source_released++;
+        wait_cycles(100);
+        if (source_index != 0 || !source_active) begin
+            fail_check("a job ran after a START answered ERROR",
+                       $sformatf(": %s, %0d transfers taken", what, source_index));
+            jobs_started++;
+            if (expect_packet)
+                expected_packets.push_back(c);
+            flags_expected = start_flags;
+            start_flags = 2'b00;
+            skew_commits_expected = attn_sync_skew_pkg::commits;
+            return;
+        end
+        skew_wait_ready(what);
+        skew_start_now(id);
+        ahb_wait(id, response);
+        if (response.error) begin
+            fail_check("a START refused although STATUS read READY", $sformatf(": %s, packet held since", what));
+            core_reset_width = 2;
+            core_reset_left = 2;
+            wait_core_reset_done();
+            wait_source_done(5000);
+            skew_commits_expected = attn_sync_skew_pkg::commits;
+            return;
+        end
+        skew_accepted(c, expect_packet, what, 1'b0);
+    endtask
+
+    // A START answered OKAY commits exactly one job, which takes the packet
+    task automatic skew_accepted(int c, bit expect_packet, string what, bit release_packet = 1'b1);
+        if (attn_sync_skew_pkg::commits != skew_commits_expected + 1)
+            fail_check("a START answered OKAY ran no job", $sformatf(": %s, %0d commits seen", what,
+                           attn_sync_skew_pkg::commits - skew_commits_expected));
+        skew_commits_expected = attn_sync_skew_pkg::commits;
+        last_start_refused = 1'b0;
+        jobs_started++;
+        if (expect_packet)
+            expected_packets.push_back(c);
+        if (release_packet)
+            source_released++;
+    endtask
+
+    // START at the first READY, which must be accepted
+    task automatic skew_job_at_ready(int c, bit early_tlast, string what);
+        int            id;
+        ahb_response_t response;
+        skew_prepare(c, early_tlast);
+        skew_wait_ready(what);
+        skew_start_now(id);
+        ahb_wait(id, response);
+        skew_note("STARTs at the first READY");
+        if (response.error) begin
+            fail_check("a START refused although STATUS read READY", $sformatf(": %s", what));
+            skew_refused(c, !early_tlast, what);
+        end else
+            skew_accepted(c, !early_tlast, what);
+    endtask
+
+    // Name the state in which the last core reset cleared the level
+    task automatic skew_classify_reset(int resets);
+        int limit;
+        real age_cycles;
+        limit = 40;
+        while (attn_sync_skew_pkg::resets == resets && limit > 0) begin
+            @(negedge clk);
+            limit--;
+        end
+        if (attn_sync_skew_pkg::resets == resets) begin
+            skew_note("core resets during the not-ready hold");
+            return;
+        end
+        age_cycles = attn_sync_skew_pkg::reset_dwell_age_ns / period_ns;
+        if (core_reset_fall_ns > attn_sync_skew_pkg::commit_entered_ns
+            && core_reset_fall_ns <= attn_sync_skew_pkg::commit_entered_ns + period_ns)
+            skew_note("core resets in the cycle after a commit");
+        case (attn_sync_skew_pkg::reset_from)
+            2'b11: begin
+                if (attn_sync_skew_pkg::reset_dwell_from_idle) begin
+                    skew_note("core resets in the commit dwell");
+                    if (age_cycles < 1.5)
+                        skew_note("core resets that left 11 for one core cycle");
+                end else
+                    skew_note("core resets in the closing dwell");
+            end
+            2'b10:   skew_note("core resets while idle");
+            default: skew_note("core resets while busy");
+        endcase
+    endtask
+
+    // After a START with a core reset near it: OKAY commits one job that the reset aborts, ERROR
+    // leaves none unless the reset ended it, and the packet is discarded either way
+    task automatic skew_reset_answer(int c, ahb_response_t response, int resets, string what);
+        int commits;
+        commits = skew_commits_expected;
+        if (response.error)
+            skew_note("STARTs near a core reset answered ERROR");
+        else
+            skew_note("STARTs near a core reset answered OKAY");
+        last_start_refused = response.error;
+        if (!response.error) begin
+            if (attn_sync_skew_pkg::commits != commits + 1)
+                fail_check("a START answered OKAY ran no job",
+                           $sformatf(": %s, %0d commits seen", what, attn_sync_skew_pkg::commits - commits));
+            jobs_started++;
+        end
+
+        // The reset leaves the input discarding through TLAST, at full rate
+        source_jobs[source_jobs.size() - 1].framed = 1'b0;
+        source_released++;
+        wait_core_reset_done();
+        skew_classify_reset(resets);
+        wait_source_done(5000);
+        if (response.error && attn_sync_skew_pkg::commits > commits
+            && attn_sync_skew_pkg::reset_acted_ns < attn_sync_skew_pkg::commit_entered_ns)
+            fail_check("a job ran after a START answered ERROR", $sformatf(": %s, committed and not reset", what));
+        skew_commits_expected = attn_sync_skew_pkg::commits;
+        skew_finish(what);
+    endtask
+
+    function automatic bit contains(string text, string part);
+        for (int i = 0; i + part.len() <= text.len(); i++)
+            if (text.substr(i, i + part.len() - 1) == part)
+                return 1'b1;
+        return 1'b0;
+    endfunction
+
+    // Fail on each change of the level that the function forbids
+    task automatic skew_report_problems();
+        string problem;
+        foreach (attn_sync_skew_pkg::problems[n]) begin
+            problem = attn_sync_skew_pkg::problems[n];
+            if (contains(problem, "both bits"))
+                fail_check("the core state level changed both bits at once", {": ", problem});
+            else if (contains(problem, "held 11"))
+                fail_check("the 11 state lasted less than 16 core cycles", {": ", problem});
+            else
+                fail_check("the core state level left reset wrongly", {": ", problem});
+        end
+    endtask
+
+    // Rounds
+
+    task automatic skew_back_to_back(int c, string what);
+        int            id;
+        ahb_response_t response;
+        skew_job_at_ready(c, 1'b0, what);
+        for (int n = 0; n < 2; n++) begin
+            repeat ($urandom_range(6, 1))
+                @(posedge hclk);
+            skew_start_now(id);
+            ahb_wait(id, response);
+            skew_note("STARTs refused during a job");
+            if (!response.error)
+                fail_check("a START during a job answered OKAY", $sformatf(": %s", what));
+        end
+        skew_finish(what);
+    endtask
+
+    // START during the closing dwell, or with its idle check in the first hclk cycle after it
+    task automatic skew_start_at_close(bit after_dwell, string what);
+        int            c;
+        int            id;
+        int            closes;
+        real           entered_ns;
+        real           ended_ns;
+        real           check_ns;
+        bit            during;
+        bit            first_after;
+        ahb_response_t response;
+        c = cases.find("len1");
+        closes = attn_sync_skew_pkg::close_dwells;
+        skew_job_at_ready(c, 1'b0, what);
+        for (int n = 0; n < SKEW_WAIT_LIMIT && attn_sync_skew_pkg::close_dwells == closes; n++)
+            @(posedge hclk);
+        if (attn_sync_skew_pkg::close_dwells == closes)
+            fail("the job never reached its closing dwell");
+        entered_ns = attn_sync_skew_pkg::dwell_entered_ns;
+        if (after_dwell) begin
+            while ($realtime + 2.0 * HCLK_PERIOD_NS <= entered_ns + STATE_DWELL_CYCLES * period_ns)
+                @(posedge hclk);
+        end else
+            repeat ($urandom_range(2))
+                @(posedge hclk);
+        skew_start_now(id);
+        ahb_wait(id, response);
+
+        // Judge the START by where its idle check fell against the dwell the level showed
+        check_ns = response.address_ns + HCLK_PERIOD_NS;
+        ended_ns = attn_sync_skew_pkg::close_dwell_ended_ns;
+        during = ended_ns < entered_ns || check_ns <= ended_ns;
+        first_after = !during && check_ns <= ended_ns + HCLK_PERIOD_NS;
+        if (during)
+            skew_note("STARTs during the closing dwell");
+        if (first_after)
+            skew_note("STARTs in the first hclk cycle after the closing dwell");
+        if ((during || first_after) && !response.error)
+            fail_check("a START during or just after the closing dwell answered OKAY", $sformatf(": %s", what));
+
+        // The next packet waits for a START of its own
+        skew_prepare(c, 1'b0);
+        if (response.error)
+            skew_refused(c, 1'b1, what);
+        else
+            skew_accepted(c, 1'b1, what);
+        skew_finish(what);
+    endtask
+
+    task automatic skew_early_last(bit reset_after, string what);
+        int c;
+        int resets;
+        c = cases.find("len1");
+        skew_job_at_ready(c, 1'b1, what);
+        skew_note("jobs with TLAST on the first query transfer");
+        skew_finish(what);
+        skew_wait_ready(what);
+        if (reset_after) begin
+            repeat ($urandom_range(8))
+                @(negedge hclk);
+            resets = attn_sync_skew_pkg::resets;
+            core_reset_width = $urandom_range(3, 1);
+            core_reset_left = core_reset_width;
+            wait_core_reset_done();
+            skew_classify_reset(resets);
+            skew_note("core resets with both framing flags set");
+        end
+    endtask
+
+    // Core reset at an offset from the START's idle check, from before the request reaches the core to
+    // past the commit
+    task automatic skew_reset_near_commit(int offset, string what);
+        int            c;
+        int            id;
+        int            resets;
+        ahb_response_t response;
+        c = cases.find("len1");
+        skew_prepare(c, 1'b0);
+        skew_wait_ready(what);
+        resets = attn_sync_skew_pkg::resets;
+        skew_start_now(id);
+        core_reset_at_width = $urandom_range(3, 1);
+        core_reset_at_ns = $realtime + 2.0 * HCLK_PERIOD_NS + offset * period_ns;
+        ahb_wait(id, response);
+        skew_reset_answer(c, response, resets, what);
+    endtask
+
+    // Core reset a number of core cycles into the commit dwell
+    task automatic skew_reset_in_commit(string what);
+        int            c;
+        int            id;
+        int            resets;
+        int            delay;
+        ahb_response_t response;
+        c = cases.find("len1");
+        skew_prepare(c, 1'b0);
+        skew_wait_ready(what);
+        resets = attn_sync_skew_pkg::resets;
+        delay = $urandom_range(13);
+        skew_start_now(id);
+        skew_reset_issued = 1'b0;
+        fork
+            begin
+                skew_wait_commit(skew_commits_expected, 400);
+                repeat (delay)
+                    @(negedge clk);
+                core_reset_width = $urandom_range(3, 1);
+                core_reset_left = core_reset_width;
+                skew_reset_issued = 1'b1;
+            end
+        join_none
+        ahb_wait(id, response);
+        while (!skew_reset_issued)
+            @(negedge clk);
+        skew_reset_answer(c, response, resets, what);
+    endtask
+
+    // Core reset a number of core cycles into the closing dwell
+    task automatic skew_reset_in_close(bit early_tlast, string what);
+        int c;
+        int closes;
+        int resets;
+        c = cases.find("len1");
+        closes = attn_sync_skew_pkg::close_dwells;
+        skew_job_at_ready(c, early_tlast, what);
+        skew_wait_close(closes, 20000);
+        repeat ($urandom_range(13))
+            @(negedge clk);
+        resets = attn_sync_skew_pkg::resets;
+        core_reset_width = $urandom_range(3, 1);
+        core_reset_left = core_reset_width;
+        wait_core_reset_done();
+        skew_classify_reset(resets);
+        skew_commits_expected = attn_sync_skew_pkg::commits;
+        skew_finish(what);
+    endtask
+
+    // AHB reset alone a number of hclk cycles into the commit dwell. The core has committed, so the job
+    // runs whether the START was answered or cut.
+    task automatic skew_ahb_reset_in_commit(string what);
+        int            c;
+        int            id;
+        int            commits;
+        ahb_response_t response;
+        c = cases.find("len1");
+        skew_prepare(c, 1'b0);
+        skew_wait_ready(what);
+        skew_start_now(id);
+        commits = skew_commits_expected;
+        skew_wait_commit(commits, 400);
+        repeat ($urandom_range(3))
+            @(negedge hclk);
+        if (attn_sync_skew_pkg::level == 2'b11)
+            skew_note("AHB resets in the commit dwell");
+        ahb_reset_left = $urandom_range(3, 1);
+        ahb_wait(id, response);
+        wait_ahb_reset_done();
+        if (attn_sync_skew_pkg::commits == commits) begin
+            fail($sformatf("%s: the START was never committed", what));
+            void'(source_jobs.pop_back());
+            return;
+        end
+        if (response.error && !response.dropped) begin
+            fail_check("a job ran after a START answered ERROR",
+                       $sformatf(": %s, committed before the AHB reset", what));
+            last_start_refused = 1'b1;
+        end
+        if (response.dropped)
+            skew_note("STARTs cut by an AHB reset after the commit");
+        else
+            skew_note("STARTs answered before an AHB reset");
+
+        // A cut START never reached the bench's own record of the job's flags
+        if (response.dropped) begin
+            flags_expected = start_flags;
+            start_flags = 2'b00;
+        end
+        skew_commits_expected = commits;
+        skew_accepted(c, 1'b1, what);
+        skew_finish(what);
+    endtask
+
+    // AHB reset alone a number of hclk cycles into the closing dwell; the job's packet still leaves
+    task automatic skew_ahb_reset_in_close(bit early_tlast, string what);
+        int c;
+        int closes;
+        c = cases.find("len1");
+        closes = attn_sync_skew_pkg::close_dwells;
+        skew_job_at_ready(c, early_tlast, what);
+        skew_wait_close(closes, 20000);
+        repeat ($urandom_range(3))
+            @(negedge hclk);
+        if (attn_sync_skew_pkg::level == 2'b11)
+            skew_note("AHB resets in the closing dwell");
+        ahb_reset_left = $urandom_range(3, 1);
+        wait_ahb_reset_done();
+        skew_finish(what);
+    endtask
+
+    task automatic test_skew();
+        int    rounds;
+        int    kind;
+        string what;
+        string required[$];
+
+        rounds = SKEW_KINDS * SKEW_OFFSETS;
+        void'($value$plusargs("rounds=%d", rounds));
+        attn_sync_skew_pkg::core_period_ns = period_ns;
+        attn_sync_skew_pkg::dwell_cycles = STATE_DWELL_CYCLES;
+        skew_commits_expected = attn_sync_skew_pkg::commits;
+        fork
+            skew_poll();
+        join_none
+        skew_polling = 1'b1;
+
+        // Run the rounds in turn, each from idle and ready
+        for (int round = 0; round < rounds; round++) begin
+            kind = round % SKEW_KINDS;
+            what = $sformatf("round %0d", round);
+            case (kind)
+                0: skew_back_to_back(cases.find(round % 2 == 0 ? "len1" : "scale0"), what);
+                1: skew_start_at_close(1'b0, what);
+                2: skew_start_at_close(1'b1, what);
+                3: skew_early_last(round % 2 == 1, what);
+                4: skew_reset_near_commit(SKEW_OFFSET_FIRST + (round / SKEW_KINDS) % SKEW_OFFSETS, what);
+                5: skew_reset_in_commit(what);
+                6: skew_reset_in_close(round % 2 == 1, what);
+                7: skew_ahb_reset_in_commit(what);
+                default: skew_ahb_reset_in_close(round % 2 == 1, what);
+            endcase
+            if (round % 50 == 49)
+                $display("skew: %0d rounds, %0d jobs, %0d packets, %0d errors", round + 1, jobs_started, packets_done,
+                         errors);
+        end
+        skew_wait_ready("after the last round");
+        skew_polling = 1'b0;
+
+        skew_report_problems();
+
+        // Report what the model and the rounds reached
+        $display("skew: ready and busy changed on one core edge %0d times, taken in different hclk cycles %0d times",
+                 attn_sync_skew_pkg::pair_changes[0], attn_sync_skew_pkg::pair_skews[0]);
+        $display("skew: frame_error and frame_early changed on one core edge %0d times, taken in different hclk cycles %0d times",
+                 attn_sync_skew_pkg::pair_changes[1], attn_sync_skew_pkg::pair_skews[1]);
+        $display("skew: extra cycles taken: ready %0d, busy %0d, frame_error %0d, frame_early %0d, request %0d",
+                 attn_sync_skew_pkg::extra_cycles[0], attn_sync_skew_pkg::extra_cycles[1],
+                 attn_sync_skew_pkg::extra_cycles[2], attn_sync_skew_pkg::extra_cycles[3],
+                 attn_sync_skew_pkg::extra_cycles[4]);
+        $display("skew: model instances: ready %0d, busy %0d, frame_error %0d, frame_early %0d, request %0d, other %0d",
+                 attn_sync_skew_pkg::instances[0], attn_sync_skew_pkg::instances[1], attn_sync_skew_pkg::instances[2],
+                 attn_sync_skew_pkg::instances[3], attn_sync_skew_pkg::instances[4], attn_sync_skew_pkg::instances[5]);
+        $display("skew: 11 held %0d times at a commit (shortest %0.2f core cycles), %0d at the end of a job (%0.2f)",
+                 attn_sync_skew_pkg::commit_dwells, attn_sync_skew_pkg::shortest_commit_dwell_ns / period_ns,
+                 attn_sync_skew_pkg::close_dwells, attn_sync_skew_pkg::shortest_close_dwell_ns / period_ns);
+        $display("skew: %0d STATUS reads, %0d core resets cleared the level", status_reads, attn_sync_skew_pkg::resets);
+        if (resets_in_start_wait > 0)
+            skew_seen["core resets during a START's wait state"] = resets_in_start_wait;
+        foreach (skew_seen[name])
+            $display("skew scenario: %s: %0d", name, skew_seen[name]);
+
+        // Fail on a case that the rounds never reached
+        required = '{"STARTs at the first READY", "STARTs refused during a job",
+                     "STARTs during the closing dwell", "STARTs in the first hclk cycle after the closing dwell",
+                     "jobs with TLAST on the first query transfer", "core resets in the commit dwell",
+                     "core resets in the cycle after a commit", "core resets in the closing dwell",
+                     "core resets during a START's wait state", "core resets with both framing flags set",
+                     "AHB resets in the commit dwell", "AHB resets in the closing dwell"};
+        foreach (required[n])
+            if (!skew_seen.exists(required[n]))
+                fail_check("skew scenario never reached", $sformatf(": %s", required[n]));
+        if (attn_sync_skew_pkg::pair_skews[0] == 0)
+            fail_check("skew scenario never reached", ": ready and busy taken in different hclk cycles");
+        if (attn_sync_skew_pkg::pair_skews[1] == 0)
+            fail_check("skew scenario never reached", ": frame_error and frame_early taken in different hclk cycles");
+        for (int role = 0; role < 5; role++)
+            if (attn_sync_skew_pkg::instances[role] != 1 || attn_sync_skew_pkg::extra_cycles[role] == 0)
+                fail_check("skew scenario never reached", $sformatf(": synchronizer %0d skewed", role));
+    endtask
+
+`endif
+
     // Watchdog
     initial begin
-        #300us;
+        int watchdog_us;
+        watchdog_us = 300;
+        void'($value$plusargs("watchdog_us=%d", watchdog_us));
+        #(watchdog_us * 1000.0);
         $display("ERROR: watchdog expired at cycle %0d", cycle);
         $fatal(1, "BENCH FAIL: watchdog");
     end
 
     // Main sequence
     initial begin
+        int failed;
         void'($value$plusargs("test=%s", test_name));
         void'($value$plusargs("seed=%d", seed));
         void'($urandom(seed));
@@ -1850,6 +2521,9 @@
             "backpressure": test_backpressure();
             "ahb_reset":    test_ahb_reset();
             "early_last":   test_early_last();
+`ifdef ATTN_SYNC_SKEW
+            "skew":         test_skew();
+`endif
             default:        fail({"unknown test ", test_name});
         endcase
 
@@ -1863,6 +2537,13 @@
             fail("test vectors missing or misnamed");
         $display("attn_top_tb: %0d jobs, %0d packets, %0d cycles, %0d errors",
                  jobs_started, packets_done, cycle, errors);
+        failed = 0;
+        foreach (failed_checks[name]) begin
+            $display("check failed: %s: %0d times", name, failed_checks[name]);
+            failed += failed_checks[name];
+        end
+        if (errors > failed)
+            $display("check failed: other errors: %0d times", errors - failed);
         if (errors != 0)
             $fatal(1, "BENCH FAIL: %0d errors", errors);
         $display("BENCH PASS");
--- /dev/null
+++ b/tb/attn_sync_skew.sv
@@ -0,0 +1,231 @@
+// Synchronizer with a random extra cycle on every instance
+
+package attn_sync_skew_pkg;
+
+    localparam int ROLE_READY       = 0;
+    localparam int ROLE_BUSY        = 1;
+    localparam int ROLE_FRAME_ERROR = 2;
+    localparam int ROLE_FRAME_EARLY = 3;
+    localparam int ROLE_REQUEST     = 4;
+    localparam int ROLE_OTHER       = 5;
+    localparam int ROLES            = 6;
+
+    localparam real NEVER_NS = 1.0e12;
+
+    // Set by the bench before the first job
+    real core_period_ns = 0.7407;
+    int  dwell_cycles = 16;
+
+    int  instances[ROLES];
+    int  extra_cycles[ROLES];
+    int  changes_taken[ROLES];
+    real changed_ns[ROLES];
+    real taken_ns[ROLES];
+    int  pair_changes[2];
+    int  pair_skews[2];
+
+    // Core state level {ready, busy} at the inputs of the two synchronizers, and its history
+    logic [1:0] level_in = 2'b00;
+    logic [1:0] level = 2'b00;
+    real        level_changed_ns = 0.0;
+    real        idle_left_ns = 0.0;
+    real        dwell_entered_ns = -1.0;
+    bit         dwell_from_idle = 1'b0;
+    int         commits = 0;
+    real        commit_entered_ns = -1.0;
+    int         commit_dwells = 0;
+    int         close_dwells = 0;
+    real        dwell_ended_ns = -1.0;
+    real        close_dwell_ended_ns = -1.0;
+    real        shortest_commit_dwell_ns = NEVER_NS;
+    real        shortest_close_dwell_ns = NEVER_NS;
+
+    // The last core reset as the level shows it: when it cleared the level, from which state, and
+    // when the hold ended
+    int         resets = 0;
+    real        reset_acted_ns = -1.0;
+    logic [1:0] reset_from = 2'b00;
+    real        reset_dwell_age_ns = -1.0;
+    bit         reset_dwell_from_idle = 1'b0;
+    real        reset_idle_left_ns = 0.0;
+    real        hold_ended_ns = 0.0;
+
+    string      problems[$];
+
+    function automatic bit ends_with(string text, string tail);
+        if (text.len() < tail.len())
+            return 1'b0;
+        return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
+    endfunction
+
+    function automatic int role_of(string name);
+        if (ends_with(name, "u_ready_sync"))
+            return ROLE_READY;
+        if (ends_with(name, "u_busy_sync"))
+            return ROLE_BUSY;
+        if (ends_with(name, "u_frame_error_sync"))
+            return ROLE_FRAME_ERROR;
+        if (ends_with(name, "u_frame_early_sync"))
+            return ROLE_FRAME_EARLY;
+        if (ends_with(name, "u_request_sync"))
+            return ROLE_REQUEST;
+        return ROLE_OTHER;
+    endfunction
+
+    function automatic string level_text(logic [1:0] value);
+        return $sformatf("%b%b", value[1], value[0]);
+    endfunction
+
+    // Follow the level once both of its bits have settled after a core edge
+    function automatic void note_level(real now_ns);
+        logic [1:0] from;
+        real        held_ns;
+        from = level;
+        if ($isunknown(level_in) || level_in === from)
+            return;
+
+        // A core reset clears both bits on one edge, and nothing else may
+        if (level_in == 2'b00) begin
+            resets++;
+            reset_acted_ns = now_ns;
+            reset_from = from;
+            reset_dwell_age_ns = from == 2'b11 ? now_ns - dwell_entered_ns : -1.0;
+            reset_dwell_from_idle = dwell_from_idle;
+            reset_idle_left_ns = from == 2'b10 ? now_ns : idle_left_ns;
+            hold_ended_ns = NEVER_NS;
+        end else if (from == 2'b00) begin
+            if (level_in == 2'b10)
+                hold_ended_ns = now_ns;
+            else
+                problems.push_back($sformatf("%0.3f ns: the level left 00 for %s", now_ns, level_text(level_in)));
+        end else if ((from ^ level_in) == 2'b11) begin
+            problems.push_back($sformatf("%0.3f ns: the level changed both bits at once, %s to %s", now_ns,
+                                         level_text(from), level_text(level_in)));
+        end
+
+        // Time each dwell in 11 that ends other than by a reset
+        if (level_in == 2'b11) begin
+            dwell_entered_ns = now_ns;
+            dwell_from_idle = from == 2'b10;
+            if (dwell_from_idle) begin
+                commit_dwells++;
+            end else begin
+                close_dwells++;
+            end
+        end else if (from == 2'b11 && level_in != 2'b00) begin
+            held_ns = now_ns - dwell_entered_ns;
+            dwell_ended_ns = now_ns;
+            if (dwell_from_idle) begin
+                if (held_ns < shortest_commit_dwell_ns)
+                    shortest_commit_dwell_ns = held_ns;
+            end else begin
+                close_dwell_ended_ns = now_ns;
+                if (held_ns < shortest_close_dwell_ns)
+                    shortest_close_dwell_ns = held_ns;
+            end
+            if (held_ns < (dwell_cycles - 0.5) * core_period_ns)
+                problems.push_back($sformatf("%0.3f ns: the level held 11 for %0.2f core cycles, from %s to %s",
+                                             now_ns, held_ns / core_period_ns, dwell_from_idle ? "10" : "01",
+                                             level_text(level_in)));
+        end
+        // A commit sets busy from idle, with or without the 11 state
+        if (from == 2'b10 && level_in[0]) begin
+            commits++;
+            commit_entered_ns = now_ns;
+        end
+        if (from == 2'b10)
+            idle_left_ns = now_ns;
+        level = level_in;
+        level_changed_ns = now_ns;
+    endfunction
+
+    // Pair the changes of two synchronizers that moved together, and count pairs taken apart
+    function automatic void note_taken(int role, real moved_ns, real now_ns);
+        int pair;
+        int other;
+        changes_taken[role]++;
+        changed_ns[role] = moved_ns;
+        taken_ns[role] = now_ns;
+        case (role)
+            ROLE_READY:       begin pair = 0; other = ROLE_BUSY; end
+            ROLE_BUSY:        begin pair = 0; other = ROLE_READY; end
+            ROLE_FRAME_ERROR: begin pair = 1; other = ROLE_FRAME_EARLY; end
+            ROLE_FRAME_EARLY: begin pair = 1; other = ROLE_FRAME_ERROR; end
+            default:          return;
+        endcase
+        if (changed_ns[other] == moved_ns) begin
+            pair_changes[pair]++;
+            if (taken_ns[other] != now_ns)
+                pair_skews[pair]++;
+        end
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
+    import attn_sync_skew_pkg::*;
+
+    logic first_stage;
+    bit   held = 1'b0;
+    bit   input_moved = 1'b0;
+    real  moved_ns = -1.0;
+    int   role;
+    int   draw_state;
+
+    // Seed each instance from its name, so that the instances draw independently
+    initial begin
+        string name;
+        int    seed;
+        name = $sformatf("%m");
+        seed = 1;
+        void'($value$plusargs("seed=%d", seed));
+        draw_state = seed;
+        for (int n = 0; n < name.len(); n++)
+            draw_state = draw_state * 31 + name[n];
+        role = role_of(name);
+        instances[role]++;
+        changed_ns[role] = -1.0;
+        taken_ns[role] = -1.0;
+    end
+
+    // Note each change of the input, and follow the level from the two state synchronizers
+    always @(data_in) begin
+        input_moved = 1'b1;
+        moved_ns = $realtime;
+        if (role == ROLE_READY || role == ROLE_BUSY) begin
+            level_in[role == ROLE_READY ? 1 : 0] = data_in;
+            #0.001;
+            note_level($realtime - 0.001);
+        end
+    end
+
+    // Let the first stage keep its old value at random for one edge when the input changed since
+    // the last edge, so that the change is shown one edge later, never two
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            first_stage <= RESET_VALUE;
+            data_out <= RESET_VALUE;
+            held = 1'b0;
+        end else begin
+            if (input_moved && !held && data_in !== first_stage && (($random(draw_state) >>> 16) & 1) == 1) begin
+                held = 1'b1;
+                extra_cycles[role]++;
+            end else begin
+                if ((input_moved || held) && data_in !== first_stage)
+                    note_taken(role, moved_ns, $realtime);
+                first_stage <= data_in;
+                held = 1'b0;
+            end
+            data_out <= first_stage;
+        end
+        input_moved = 1'b0;
+    end
+
+endmodule
