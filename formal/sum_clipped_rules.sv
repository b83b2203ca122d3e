// Clip flag of the sum output against the Clipped output words rules
module sum_clipped_rules (
    input logic        core_rst_n,
    input logic [63:0] tile_sum_data,
    input logic [3:0]  tile_sum_valid,
    input logic        clear_sum_clipped
);

    logic core_clk;
    logic core_reset_n;
    logic synchronized_reset_n;
    logic [63:0] sum_out_data;
    logic sum_out_valid;
    logic sum_clipped;

    formal_clock u_clock (
        .clock (core_clk)
    );

    tgc_reset_sync u_core_reset_sync (
        .clock       (core_clk),
        .scan_mode   (1'b0),
        .reset_in_n  (core_rst_n),
        .reset_out_n (synchronized_reset_n)
    );

    formal_step_delay u_reset_delay (
        .data_in  (synchronized_reset_n),
        .data_out (core_reset_n)
    );

    tgc_sum_output u_sum_output (
        .core_clk          (core_clk),
        .core_reset_n      (core_reset_n),
        .scan_enable       (1'b0),
        .tile_sum_data     (tile_sum_data),
        .tile_sum_valid    (tile_sum_valid),
        .clear_sum_clipped (clear_sum_clipped),
        .sum_out_data      (sum_out_data),
        .sum_out_valid     (sum_out_valid),
        .sum_clipped       (sum_clipped)
    );

    // clipped word in the output register, from the port values
    function automatic logic at_limit(input logic signed [15:0] sum);
        return sum == -16'sd32768 || sum == 16'sd32767;
    endfunction

    wire any_at_limit = at_limit(sum_out_data[15:0]) | at_limit(sum_out_data[31:16]) | at_limit(sum_out_data[47:32]) | at_limit(sum_out_data[63:48]);
    wire clipped_word = sum_out_valid & any_at_limit;

    // what the last rising edge sampled
    logic edge_seen;
    logic edge_reset_n;
    logic edge_set;
    logic edge_clear;
    logic edge_flag;

    always_ff @(posedge core_clk) begin
        edge_seen <= 1'b1;
        edge_reset_n <= core_reset_n;
        edge_set <= clipped_word;
        edge_clear <= clear_sum_clipped;
        edge_flag <= sum_clipped;
    end

    // The rules are checked in every step, so the flag must also hold its
    // value between edges. After an edge taken in reset the flag stays 0.
    wire after_edge = edge_seen & edge_reset_n & core_reset_n;

    always_comb begin
        if (!core_reset_n) begin
            reset_clears: assert (!sum_clipped);
        end
        if (edge_seen && !edge_reset_n && core_reset_n) begin
            reset_leaves_clear: assert (!sum_clipped);
        end
        if (after_edge && edge_set) begin
            set_wins: assert (sum_clipped);
        end
        if (after_edge && !edge_set && edge_clear) begin
            clear_acts: assert (!sum_clipped);
        end
        if (after_edge && !edge_set && !edge_clear) begin
            flag_holds: assert (sum_clipped == edge_flag);
        end
        if (after_edge && !edge_set && !edge_flag) begin
            only_clipped_sets: assert (!sum_clipped);
        end
    end

endmodule
