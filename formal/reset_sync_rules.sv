// Reset synchronizer in functional mode against the Clocks, resets and modes rules
module reset_sync_rules (
    input logic reset_in_n
);

    logic clock;
    logic reset_out_n;

    formal_clock u_clock (
        .clock (clock)
    );

    tgc_reset_sync u_reset_sync (
        .clock       (clock),
        .scan_mode   (1'b0),
        .reset_in_n  (reset_in_n),
        .reset_out_n (reset_out_n)
    );

    // the pin as the last two rising edges sampled it
    logic pin_first;
    logic pin_second;

    always_ff @(posedge clock) begin
        pin_first <= reset_in_n;
        pin_second <= pin_first;
    end

    // Asserted and released on clock edges, at the second rising edge after
    // the pin changes.
    always_comb begin
        assert (reset_out_n == pin_second);
    end

endmodule
