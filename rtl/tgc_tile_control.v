// Tile control register, element enables and the valid pipeline.
// The control word of a phase is registered at edge 1 and acts on the element
// bank and the weight stage at edge 2. The phase select and the clear are
// registered once per lane, so that no copy drives more than 24 loads. A valid
// phase-3 word always closes a complete sample period, because lines start at
// phase 0 and end at the first word without valid.

module tgc_tile_control #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 sample_valid,
    input  wire [1:0]           sample_phase,
    input  wire                 zone_clear,
    input  wire                 zone_strobe,

    output reg  [4*LANES-1:0]   control_select,
    output reg  [LANES-1:0]     control_clear,
    output reg                  control_strobe,
    output reg                  control_valid,

    output reg                  stage_w0_valid,
    output reg                  stage_w1_valid,
    output reg                  stage_s1_valid,
    output reg                  stage_s2_valid,
    output reg                  stage_s3_valid,
    output wire                 stage_s3_first,
    output reg                  stage_s4_complete,
    output reg                  stage_s5_valid
);

    reg  [3:0] phase_select;
    reg  [1:0] control_phase;
    reg  [1:0] stage_w0_phase;
    reg  [1:0] stage_w1_phase;
    reg  [1:0] stage_s1_phase;
    reg  [1:0] stage_s2_phase;
    reg  [1:0] stage_s3_phase;

    // phase decode
    always @(*) begin
        phase_select = 4'b0000;
        phase_select[sample_phase] = sample_valid;
    end

    // tile control register, one select and clear copy per lane
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_copy
            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    control_select[4*lane+3:4*lane] <= 4'b0000;
                end else begin
                    control_select[4*lane+3:4*lane] <= phase_select;
                end
            end

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    control_clear[lane] <= 1'b0;
                end else begin
                    control_clear[lane] <= zone_clear;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_strobe <= 1'b0;
            control_valid <= 1'b0;
            control_phase <= 2'd0;
        end else begin
            control_strobe <= zone_strobe;
            control_valid <= sample_valid;
            control_phase <= sample_phase;
        end
    end

    // valid pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_w0_valid <= 1'b0;
            stage_w1_valid <= 1'b0;
            stage_s1_valid <= 1'b0;
            stage_s2_valid <= 1'b0;
            stage_s3_valid <= 1'b0;
            stage_w0_phase <= 2'd0;
            stage_w1_phase <= 2'd0;
            stage_s1_phase <= 2'd0;
            stage_s2_phase <= 2'd0;
            stage_s3_phase <= 2'd0;
        end else begin
            stage_w0_valid <= control_valid;
            stage_w1_valid <= stage_w0_valid;
            stage_s1_valid <= stage_w1_valid;
            stage_s2_valid <= stage_s1_valid;
            stage_s3_valid <= stage_s2_valid;
            stage_w0_phase <= control_phase;
            stage_w1_phase <= stage_w0_phase;
            stage_s1_phase <= stage_w1_phase;
            stage_s2_phase <= stage_s1_phase;
            stage_s3_phase <= stage_s2_phase;
        end
    end

    assign stage_s3_first = (stage_s3_phase == 2'd0);

    // complete sample period at the phase accumulator
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_s4_complete <= 1'b0;
            stage_s5_valid <= 1'b0;
        end else begin
            stage_s4_complete <= stage_s3_valid & (stage_s3_phase == 2'd3);
            stage_s5_valid <= stage_s4_complete;
        end
    end

endmodule
