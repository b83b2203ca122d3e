// Geyserite-TGC tile: four lanes weighting sixteen elements per sample period

module tgc_tile #(
    parameter LANES = 4
) (
    input  wire                 core_clk,
    input  wire                 core_rst_n,
    input  wire                 clock_enable,

    input  wire [12*LANES-1:0]  sample_data,
    input  wire                 sample_valid,
    input  wire [1:0]           sample_phase,
    input  wire                 zone_clear,
    input  wire                 zone_strobe,

    input  wire [31:0]          slope_data,
    input  wire [3:0]           slope_element,
    input  wire                 slope_valid,

    output wire [15:0]          sum_data,
    output wire                 sum_valid,

    input  wire                 scan_enable,
    // Chains are stitched by scan insertion, so scan_in is unread here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]           scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]           scan_out
);

    localparam ELEMENTS = 4 * LANES;

    wire                    tile_clock;

    wire [ELEMENTS-1:0]     control_select;
    wire [LANES-1:0]        control_clear;
    wire                    control_strobe;
    wire                    control_valid;
    wire                    stage_w0_valid;
    wire                    stage_w1_valid;
    wire                    stage_s1_valid;
    wire                    stage_s2_valid;
    wire                    stage_s3_valid;
    wire                    stage_s3_first;
    wire                    stage_s4_complete;

    wire [12*ELEMENTS-1:0]  gain;
    wire [10*ELEMENTS-1:0]  apodization;
    wire [20*LANES-1:0]     product;

    assign scan_out = 4'b0000;

    // root clock gate
    tgc_clock_gate u_root_gate (
        .clock       (core_clk),
        .enable      (clock_enable),
        .test_enable (scan_enable),
        .gated_clock (tile_clock)
    );

    tgc_tile_control #(
        .LANES (LANES)
    ) u_control (
        .clk               (tile_clock),
        .rst_n             (core_rst_n),
        .sample_valid      (sample_valid),
        .sample_phase      (sample_phase),
        .zone_clear        (zone_clear),
        .zone_strobe       (zone_strobe),
        .control_select    (control_select),
        .control_clear     (control_clear),
        .control_strobe    (control_strobe),
        .control_valid     (control_valid),
        .stage_w0_valid    (stage_w0_valid),
        .stage_w1_valid    (stage_w1_valid),
        .stage_s1_valid    (stage_s1_valid),
        .stage_s2_valid    (stage_s2_valid),
        .stage_s3_valid    (stage_s3_valid),
        .stage_s3_first    (stage_s3_first),
        .stage_s4_complete (stage_s4_complete),
        .stage_s5_valid    (sum_valid)
    );

    tgc_element_bank #(
        .ELEMENTS (ELEMENTS)
    ) u_element_bank (
        .clk            (tile_clock),
        .rst_n          (core_rst_n),
        .scan_enable    (scan_enable),
        .control_select (control_select),
        .control_clear  (control_clear),
        .control_strobe (control_strobe),
        .slope_data     (slope_data),
        .slope_element  (slope_element),
        .slope_valid    (slope_valid),
        .gain           (gain),
        .apodization    (apodization)
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_slice
            tgc_lane u_lane (
                .clk              (tile_clock),
                .scan_enable      (scan_enable),
                .control_select   (control_select[4*lane+3:4*lane]),
                .control_valid    (control_valid),
                .stage_w0_valid   (stage_w0_valid),
                .stage_w1_valid   (stage_w1_valid),
                .stage_s1_valid   (stage_s1_valid),
                .gain             (gain[48*lane+47:48*lane]),
                .apodization      (apodization[40*lane+39:40*lane]),
                .sample           (sample_data[12*lane+11:12*lane]),
                .stage_s2_product (product[20*lane+19:20*lane])
            );
        end
    endgenerate

    tgc_subaperture_sum #(
        .LANES (LANES)
    ) u_subaperture_sum (
        .clk               (tile_clock),
        .rst_n             (core_rst_n),
        .scan_enable       (scan_enable),
        .product           (product),
        .stage_s2_valid    (stage_s2_valid),
        .stage_s3_valid    (stage_s3_valid),
        .stage_s3_first    (stage_s3_first),
        .stage_s4_complete (stage_s4_complete),
        .stage_s5_sum      (sum_data)
    );

endmodule
