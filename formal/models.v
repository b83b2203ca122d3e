// Formal models of the kit's clock gate, the proofs' clock and a one-step delay

// sg13g2_slgcp_1: the enable latch is open while CLK is low
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire CLK,
    input  wire GATE,
    input  wire SCE
);

    (* gclk *) wire global_clock;
    reg enable_latched;

    always @(posedge global_clock) begin
        if (!CLK) begin
            enable_latched <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

// one clock phase per solver step
module formal_clock (
    output reg clock
);

    (* gclk *) wire global_clock;

    always @(posedge global_clock) begin
        clock <= !clock;
    end

endmodule

// A reset released by a synchronizer reaches its flip-flops after the
// clock edge that released it, so the proofs present it one step later.
module formal_step_delay (
    input  wire data_in,
    output reg  data_out
);

    (* gclk *) wire global_clock;

    always @(posedge global_clock) begin
        data_out <= data_in;
    end

endmodule
