// Integrated clock gate of the kit, with test enable for scan shift

module tgc_clock_gate (
    input  wire clock,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clock
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clock),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clock)
    );

endmodule
