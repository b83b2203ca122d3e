// Subaperture sum of the tile's lane products.
// S3 compresses the lanes' products of one phase to two rows and adds them.
// S4 loads that sum at phase 0 and accumulates phases 1 to 3, and S5 rounds
// the complete sample sum half up to bits [21:6] and saturates it to 16 bits.

module tgc_subaperture_sum #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_enable,

    input  wire [20*LANES-1:0]  product,
    input  wire                 stage_s2_valid,
    input  wire                 stage_s3_valid,
    input  wire                 stage_s3_first,
    input  wire                 stage_s4_complete,

    output reg  [15:0]          stage_s5_sum
);

    localparam TREE = 20 + $clog2(LANES);

    wire            s3_clock;
    wire            s4_clock;
    wire            s5_clock;

    reg  [TREE-1:0] stage_s3_sum;
    reg  [23:0]     stage_s4_sum;

    // pipeline clock gates
    tgc_clock_gate u_s3_gate (
        .clock       (clk),
        .enable      (stage_s2_valid),
        .test_enable (scan_enable),
        .gated_clock (s3_clock)
    );

    tgc_clock_gate u_s4_gate (
        .clock       (clk),
        .enable      (stage_s3_valid),
        .test_enable (scan_enable),
        .gated_clock (s4_clock)
    );

    tgc_clock_gate u_s5_gate (
        .clock       (clk),
        .enable      (stage_s4_complete),
        .test_enable (scan_enable),
        .gated_clock (s5_clock)
    );

    // lane products, sign-extended
    wire [TREE-1:0] extended [0:LANES-1];
    wire [TREE-1:0] tree_sum [1:LANES-1];
    wire [TREE-1:0] tree_carry [1:LANES-1];

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : extend
            assign extended[lane] = {{(TREE-20){product[20*lane+19]}}, product[20*lane+19:20*lane]};
        end
    endgenerate

    // carry-save compression, a 4:2 compressor for four lanes
    assign tree_sum[1] = extended[0];
    assign tree_carry[1] = extended[1];

    generate
        for (lane = 2; lane < LANES; lane = lane + 1) begin : compress
            wire [TREE-1:0] a = tree_sum[lane-1];
            wire [TREE-1:0] b = tree_carry[lane-1];
            wire [TREE-1:0] c = extended[lane];

            assign tree_sum[lane] = a ^ b ^ c;
            assign tree_carry[lane] = ((a & b) | (a & c) | (b & c)) << 1;
        end
    endgenerate

    always @(posedge s3_clock) begin
        stage_s3_sum <= tree_sum[LANES-1] + tree_carry[LANES-1];
    end

    // phase accumulator
    wire [23:0] phase_sum = {{(24-TREE){stage_s3_sum[TREE-1]}}, stage_s3_sum};

    always @(posedge s4_clock) begin
        if (stage_s3_first) begin
            stage_s4_sum <= phase_sum;
        end else begin
            stage_s4_sum <= stage_s4_sum + phase_sum;
        end
    end

    // round half up and saturate
    wire [18:0] rounded = {stage_s4_sum[23], stage_s4_sum[23:6]} + {18'd0, stage_s4_sum[5]};
    wire        overflow = (rounded[18:15] != {4{rounded[18]}});
    wire [15:0] saturated = overflow ? {rounded[18], {15{~rounded[18]}}} : rounded[15:0];

    always @(posedge s5_clock or negedge rst_n) begin
        if (!rst_n) begin
            stage_s5_sum <= 16'd0;
        end else begin
            stage_s5_sum <= saturated;
        end
    end

endmodule
