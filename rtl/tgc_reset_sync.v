// Reset synchronizer that asserts and releases on clock edges, bypassed in scan mode
module tgc_reset_sync (
    input  wire clock,
    input  wire scan_mode,
    input  wire reset_in_n,
    output wire reset_out_n
);

    // The raw pin goes to the first stage's D, not to a reset pin, so the
    // domain's reset changes only at clock edges and never inside the SRAM
    // or bridge hold windows.
    reg first_stage;
    reg second_stage;

    always @(posedge clock) begin
        first_stage <= reset_in_n;
        second_stage <= first_stage;
    end

    assign reset_out_n = scan_mode ? reset_in_n : second_stage;

endmodule
