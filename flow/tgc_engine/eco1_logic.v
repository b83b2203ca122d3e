// Release 1.1 logic, written against the 1.0 engine's nets: the clip check
// on the sum output register, the sticky flag and its clear, its ring-side
// synchronizer, and STATUS bit 13 in the station's read data and output.
// The ECO maps it to cells and connects each port to the 1.0 net named in
// eco1.tcl. Registers are scan flip-flops with the names that synthesis of
// the patched RTL gives them.

module tgc_engine_eco1_logic (
    // core domain
    input  wire        core_clock,
    input  wire        core_reset_n,
    input  wire        core_scan_enable,
    input  wire        core_scan_in,
    input  wire [63:0] sum_out_data,
    input  wire        sum_out_valid,
    input  wire        transfer_valid,
    input  wire [1:0]  transfer_kind,
    input  wire        transfer_data_13,
    output wire        sum_clipped,

    // ring domain, each register on a clock leaf of its own choosing
    input  wire        ring_clock_first_stage,
    input  wire        ring_clock_data_out,
    input  wire        ring_clock_read_data,
    input  wire        ring_reset_n,
    input  wire        ring_scan_enable,
    input  wire        ring_scan_in,
    input  wire        listening,
    input  wire        frame_open,
    input  wire [1:0]  frame_beat,
    input  wire        frame_read,
    input  wire [15:0] frame_address,
    input  wire        ring_in_valid,
    input  wire        ring_in_start,
    input  wire        ring_out_data_13_base,
    output wire        ring_out_data_13_next,
    output wire        read_data_low_13
);

    // clip check, one per tile's sum
    wire [3:0] sum_at_limit;

    genvar tile;
    generate
        for (tile = 0; tile < 4; tile = tile + 1) begin : limit_check
            tgc_engine_eco1_limit u_limit (
                .sum      (sum_out_data[16*tile+15:16*tile]),
                .at_limit (sum_at_limit[tile])
            );
        end
    endgenerate

    // sticky flag and its clear by a STATUS write
    wire clear_sum_clipped = transfer_valid & (transfer_kind == 2'd3) & transfer_data_13;
    wire flag_next = (sum_out_valid & (|sum_at_limit)) | (sum_clipped & ~clear_sum_clipped);

    sg13g2_sdfrbpq_1 sum_clipped_reg (
        .CLK     (core_clock),
        .RESET_B (core_reset_n),
        .D       (flag_next),
        .SCD     (core_scan_in),
        .SCE     (core_scan_enable),
        .Q       (sum_clipped)
    );

    // two-stage synchronizer into the ring domain
    wire status_first_stage;
    wire status_synced;

    sg13g2_sdfrbpq_1 first_stage_reg (
        .CLK     (ring_clock_first_stage),
        .RESET_B (ring_reset_n),
        .D       (sum_clipped),
        .SCD     (ring_scan_in),
        .SCE     (ring_scan_enable),
        .Q       (status_first_stage)
    );

    sg13g2_sdfrbpq_1 data_out_reg (
        .CLK     (ring_clock_data_out),
        .RESET_B (ring_reset_n),
        .D       (status_first_stage),
        .SCD     (status_first_stage),
        .SCE     (ring_scan_enable),
        .Q       (status_synced)
    );

    // STATUS bit 13, loaded with the read data's low half at beat 2
    wire next_beat = frame_open & ring_in_valid & ~ring_in_start;
    wire read_high_beat = next_beat & (frame_beat == 2'd1) & frame_read;
    wire read_low_beat = next_beat & (frame_beat == 2'd2) & frame_read;
    wire status_address = (frame_address == 16'h8030);
    wire read_low_next = read_high_beat ? (status_address & status_synced) : read_data_low_13;
    wire no_reset;

    sg13g2_tiehi read_data_low_tie (
        .L_HI (no_reset)
    );

    sg13g2_sdfrbpq_1 read_data_low_reg (
        .CLK     (ring_clock_read_data),
        .RESET_B (no_reset),
        .D       (read_low_next),
        .SCD     (status_synced),
        .SCE     (ring_scan_enable),
        .Q       (read_data_low_13)
    );

    // Beat 3 of a read carries the low half. In 1.0 bit 13 of it was always
    // zero, so the 1.0 next state of ring_out_data[13] only gains this term.
    // A beat counted as beat 3 has ring_in_start low, so the station is
    // forwarding exactly when it is listening.
    assign ring_out_data_13_next = ring_out_data_13_base | (listening & read_low_beat & read_data_low_13);

endmodule
