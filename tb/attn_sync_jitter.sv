// Synchronizer with a random extra cycle

package attn_sync_jitter_pkg;

    int  extra_cycles = 0;
    int  framing_changes = 0;
    int  framing_skews = 0;
    real error_changed_ns = -1.0;
    real error_taken_ns = -1.0;
    real early_changed_ns = -1.0;
    real early_taken_ns = -1.0;

    // Pair the two framing flags by the time their inputs changed, and count pairs taken apart
    function automatic void note_framing(bit early, real changed_ns, real taken_ns);
        real other_changed_ns;
        real other_taken_ns;
        if (early) begin
            early_changed_ns = changed_ns;
            early_taken_ns = taken_ns;
            other_changed_ns = error_changed_ns;
            other_taken_ns = error_taken_ns;
        end else begin
            error_changed_ns = changed_ns;
            error_taken_ns = taken_ns;
            other_changed_ns = early_changed_ns;
            other_taken_ns = early_taken_ns;
        end
        if (other_changed_ns == changed_ns) begin
            framing_changes++;
            if (other_taken_ns != taken_ns)
                framing_skews++;
        end
    endfunction

    function automatic bit ends_with(string text, string tail);
        if (text.len() < tail.len())
            return 1'b0;
        return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
    endfunction

endpackage

module attn_sync #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic reset_n,
    input  logic data_in,
    output logic data_out
);
    import attn_sync_jitter_pkg::*;

    logic first_stage;
    logic held = 1'b0;
    bit   input_moved = 1'b0;
    real  moved_ns = -1.0;
    int   framing = 0;
    bit   steady = 1'b0;

    // Find the two framing flags by instance name, and keep an instance that +sync_steady names at two cycles
    initial begin
        string steady_name;
        if (ends_with($sformatf("%m"), "u_frame_error_sync"))
            framing = 1;
        else if (ends_with($sformatf("%m"), "u_frame_early_sync"))
            framing = 2;
        if ($value$plusargs("sync_steady=%s", steady_name) && ends_with($sformatf("%m"), steady_name))
            steady = 1'b1;
    end

    // Note a change of the input between two edges
    always @(data_in) begin
        input_moved = 1'b1;
        moved_ns = $realtime;
    end

    // Let the first stage resolve to the old value at random when the input has just changed, so
    // that the change is taken one edge later, never two
    always @(posedge clk) begin
        if (!reset_n) begin
            first_stage <= RESET_VALUE;
            data_out <= RESET_VALUE;
            held <= 1'b0;
        end else begin
            if (input_moved && !held && !steady && data_in !== first_stage && $urandom_range(1) == 1) begin
                held <= 1'b1;
                extra_cycles++;
            end else begin
                if ((input_moved || held) && data_in !== first_stage && framing != 0)
                    note_framing(framing == 2, moved_ns, $realtime);
                first_stage <= data_in;
                held <= 1'b0;
            end
            data_out <= first_stage;
        end
        input_moved = 1'b0;
    end

    // Report the skew once, from one of the two
    final begin
        if (framing == 2)
            $display("sync jitter: %0d extra cycles taken, %0d changes reached both framing synchronizers on one edge, %0d resolved in different cycles",
                     extra_cycles, framing_changes, framing_skews);
    end

endmodule
