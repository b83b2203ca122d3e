// SRAM pins of the slope fetch against the Slope SRAMs rules
module slope_fetch_rules (
    input logic        core_rst_n,
    input logic        burst_start,
    input logic [3:0]  burst_zone,
    input logic        active_bank,
    input logic        slope_write,
    input logic [10:0] write_address,
    input logic [31:0] write_data
);

    logic core_clk;
    logic core_reset_n;
    logic synchronized_reset_n;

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

    tgc_slope_fetch #(
        .TILE (0)
    ) u_slope_fetch (
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .scan_enable   (1'b0),
        .burst_start   (burst_start),
        .burst_zone    (burst_zone),
        .active_bank   (active_bank),
        .slope_write   (slope_write),
        .write_address (write_address),
        .write_data    (write_data),
        .slope_data    (),
        .slope_element (),
        .slope_valid   ()
    );

    // macro pins
    wire [1:0] memory_enable = {u_slope_fetch.bank_column[1].memory_enable, u_slope_fetch.bank_column[0].memory_enable};
    wire [1:0] read_enable = {u_slope_fetch.bank_column[1].read_enable, u_slope_fetch.bank_column[0].read_enable};
    wire [1:0] write_enable = {u_slope_fetch.bank_column[1].write_enable, u_slope_fetch.bank_column[0].write_enable};

    // Reads at the pins since the last burst request. The request reaches
    // the pins two edges after it is sampled, so the count restarts one edge
    // after the request, when the pins still show the older burst. Neither
    // register is reset: a core reset aborts a burst but grants no reads.
    logic       request_seen;
    logic [4:0] burst_reads;

    always_ff @(posedge core_clk) begin
        request_seen <= burst_start;
        if (request_seen) begin
            burst_reads <= 5'd0;
        end else if (|read_enable && burst_reads != 5'd16) begin
            burst_reads <= burst_reads + 5'd1;
        end
    end

    // A_MEN only for a ring write or one of the 16 reads of a burst
    always_comb begin
        assert (!memory_enable[0] || write_enable[0] || read_enable[0]);
        assert (!memory_enable[1] || write_enable[1] || read_enable[1]);
        assert (!(|read_enable) || burst_reads < 5'd16);
    end

    // induction helpers, left out where a mutant is run against the rules alone
`ifndef RULES_ONLY
    always_comb begin
        if (u_slope_fetch.read_busy && !request_seen) begin
            assert (u_slope_fetch.read_element != 4'd0);
            assert (burst_reads == 5'(u_slope_fetch.read_element) - 5'd1);
        end
    end
`endif

endmodule
