// Formal models of the kit's clock gate, the proofs' clocks, a one-step delay and the reset length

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

// Ring clock at free phase: each phase lasts at least five solver steps, so a
// ring cycle spans at least five core cycles (the specification has 5.5).
module formal_ring_clock (
    input  wire toggle,
    output reg  clock
);

    (* gclk *) wire global_clock;
    reg [2:0] phase_steps;

    always @(posedge global_clock) begin
        if (toggle && phase_steps >= 3'd4) begin
            clock <= !clock;
            phase_steps <= 3'd0;
        end else if (phase_steps != 3'd7) begin
            phase_steps <= phase_steps + 3'd1;
        end
    end

endmodule

// A reset pin stays low for at least four ring clock periods
module formal_reset_length (
    input wire pin,
    input wire ring_clock
);

    (* gclk *) wire global_clock;
    reg       last_pin;
    reg       last_ring_clock;
    reg [2:0] ring_edges;

    always @(posedge global_clock) begin
        last_pin <= pin;
        last_ring_clock <= ring_clock;
        if (pin) begin
            ring_edges <= 3'd0;
        end else if (ring_clock && !last_ring_clock && ring_edges != 3'd4) begin
            ring_edges <= ring_edges + 3'd1;
        end
    end

    always @(*) begin
        if (pin && !last_pin) begin
            assume (ring_edges == 3'd4);
        end
    end

endmodule
