// Tile control pins of the line control against the Tile interface rules
module line_control_rules (
    input logic        core_rst_n,
    input logic        sample_in_valid,
    input logic        sample_in_line_start,
    input logic        transfer_valid,
    input logic [1:0]  transfer_kind,
    input logic [10:0] transfer_address,
    input logic [15:0] transfer_data
);

    logic core_clk;
    logic core_reset_n;
    logic synchronized_reset_n;
    logic u_sample_in_valid;
    logic u_sample_in_line_start;
    logic tile_sample_valid;
    logic [1:0] tile_sample_phase;
    logic tile_zone_clear;
    logic tile_zone_strobe;
    logic tile_clock_enable;
    logic burst_start;
    logic [3:0] burst_zone;
    logic slope_write;
    logic [10:0] core_status;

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

    tgc_sample_input u_sample_input (
        .core_clk               (core_clk),
        .core_reset_n           (core_reset_n),
        .scan_enable            (1'b0),
        .sample_in_data         (192'd0),
        .sample_in_valid        (sample_in_valid),
        .sample_in_line_start   (sample_in_line_start),
        .u_sample_in_valid      (u_sample_in_valid),
        .u_sample_in_line_start (u_sample_in_line_start),
        .feeder_data            ()
    );

    tgc_line_control u_line_control (
        .core_clk               (core_clk),
        .core_reset_n           (core_reset_n),
        .scan_enable            (1'b0),
        .u_sample_in_valid      (u_sample_in_valid),
        .u_sample_in_line_start (u_sample_in_line_start),
        .transfer_valid         (transfer_valid),
        .transfer_kind          (transfer_kind),
        .transfer_address       (transfer_address),
        .transfer_data          (transfer_data),
        .tile_sample_valid      (tile_sample_valid),
        .tile_sample_phase      (tile_sample_phase),
        .tile_zone_clear        (tile_zone_clear),
        .tile_zone_strobe       (tile_zone_strobe),
        .tile_clock_enable      (tile_clock_enable),
        .burst_start            (burst_start),
        .burst_zone             (burst_zone),
        .slope_write            (slope_write),
        .has_patch              (core_status[0]),
        .active_bank            (core_status[1]),
        .commit_pending         (core_status[2]),
        .pending_bank           (core_status[3]),
        .line_active            (core_status[4]),
        .arming                 (core_status[5]),
        .arm_overlap            (core_status[6]),
        .write_dropped          (core_status[7]),
        .commit_ignored         (core_status[8]),
        .commit_rejected        (core_status[9]),
        .frame_error            (core_status[10])
    );

    wire has_patch = core_status[0];
    wire arming = core_status[5];

    // lines as the specification defines them, from the input register
    logic in_line;
    logic line_zero;
    wire  start_word = u_sample_in_valid & u_sample_in_line_start & ~in_line;
    wire  start_zero = ~has_patch | arming;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            in_line <= 1'b0;
            line_zero <= 1'b0;
        end else if (start_word) begin
            in_line <= 1'b1;
            line_zero <= start_zero;
        end else if (!u_sample_in_valid) begin
            in_line <= 1'b0;
        end
    end

    wire line_word = u_sample_in_valid & (in_line | start_word);
    wire zero_word = start_word ? start_zero : (line_word & line_zero);

    // cycles since the last line word and since the last burst request
    logic [5:0] since_word;
    logic [5:0] since_burst;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            since_word <= 6'd63;
            since_burst <= 6'd63;
        end else begin
            since_word <= line_word ? 6'd1 : (since_word == 6'd63 ? 6'd63 : since_word + 6'd1);
            since_burst <= burst_start ? 6'd1 : (since_burst == 6'd63 ? 6'd63 : since_burst + 6'd1);
        end
    end

    // The clock enable is high from a line word until 16 cycles after the
    // last one and while arming, and low otherwise. Bursts all lie inside
    // those windows, so a burst only allows the enable, for 22 cycles from
    // its request.
    wire enable_needed = line_word | (since_word <= 6'd16) | arming;
    wire enable_allowed = enable_needed | (since_burst <= 6'd22);

    always_comb begin
        if (core_reset_n) begin
            assert (tile_sample_valid == line_word);
            assert (!enable_needed || tile_clock_enable);
            assert (enable_allowed || !tile_clock_enable);
            assert (!zero_word || tile_zone_clear);
        end
    end

    // induction helpers, left out where a mutant is run against the rules alone
`ifndef RULES_ONLY
    always_comb begin
        if (core_reset_n) begin
            assert (in_line == u_line_control.line_active);
            assert (!in_line || line_zero == !u_line_control.line_weighted);
            assert (u_line_control.tail_count == (since_word <= 6'd16 ? 5'(6'd17 - since_word) : 5'd0));
        end
    end
`endif

endmodule
