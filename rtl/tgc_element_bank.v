// Gain and apodization accumulators of the tile's elements, with their
// active and shadow slope pairs. An element steps at edge 2 of a valid word of
// its phase, adding its active pair with saturation at zero and at all ones,
// and a zone clear at the same edge wins over the step. A zone strobe copies
// every shadow pair into its active pair, and a slope word is written into its
// element's shadow pair one edge after the slope input register.

module tgc_element_bank #(
    parameter ELEMENTS = 16
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     scan_enable,

    input  wire [ELEMENTS-1:0]      control_select,
    input  wire [ELEMENTS/4-1:0]    control_clear,
    input  wire                     control_strobe,

    input  wire [31:0]              slope_data,
    input  wire [3:0]               slope_element,
    input  wire                     slope_valid,

    output wire [12*ELEMENTS-1:0]   gain,
    output wire [10*ELEMENTS-1:0]   apodization
);

    reg  [31:0] slope_input_data;
    reg  [3:0]  slope_input_element;
    reg         slope_input_valid;

    // slope input register
    always @(posedge clk) begin
        slope_input_data <= slope_data;
        slope_input_element <= slope_element;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slope_input_valid <= 1'b0;
        end else begin
            slope_input_valid <= slope_valid;
        end
    end

    genvar e;
    generate
        for (e = 0; e < ELEMENTS; e = e + 1) begin : element
            localparam [3:0] INDEX = e;
            reg  [23:0] stage_a_gain;
            reg  [17:0] stage_a_apodization;
            reg  [31:0] active_pair;
            reg  [31:0] shadow_pair;
            wire        accumulator_clock;
            wire        active_clock;
            wire        shadow_clock;
            wire        clear = control_clear[e/4];
            wire        shadow_write = slope_input_valid & (slope_input_element == INDEX);

            // element clock gates
            tgc_clock_gate u_accumulator_gate (
                .clock       (clk),
                .enable      (clear | control_select[e]),
                .test_enable (scan_enable),
                .gated_clock (accumulator_clock)
            );

            tgc_clock_gate u_active_gate (
                .clock       (clk),
                .enable      (control_strobe),
                .test_enable (scan_enable),
                .gated_clock (active_clock)
            );

            tgc_clock_gate u_shadow_gate (
                .clock       (clk),
                .enable      (shadow_write),
                .test_enable (scan_enable),
                .gated_clock (shadow_clock)
            );

            // slope pairs
            always @(posedge shadow_clock) begin
                shadow_pair <= slope_input_data;
            end

            always @(posedge active_clock) begin
                active_pair <= shadow_pair;
            end

            // gain step
            wire [15:0] gain_slope = active_pair[31:16];
            wire [24:0] gain_sum = {1'b0, stage_a_gain} + {{9{gain_slope[15]}}, gain_slope};
            wire        gain_zero = clear | (gain_sum[24] & gain_slope[15]);
            wire        gain_full = gain_sum[24] & ~gain_slope[15];

            always @(posedge accumulator_clock or negedge rst_n) begin
                if (!rst_n) begin
                    stage_a_gain <= 24'd0;
                end else if (gain_zero) begin
                    stage_a_gain <= 24'd0;
                end else if (gain_full) begin
                    stage_a_gain <= 24'hffffff;
                end else begin
                    stage_a_gain <= gain_sum[23:0];
                end
            end

            // apodization step
            wire [15:0] apodization_slope = active_pair[15:0];
            wire [18:0] apodization_sum = {1'b0, stage_a_apodization} + {{3{apodization_slope[15]}}, apodization_slope};
            wire        apodization_zero = clear | (apodization_sum[18] & apodization_slope[15]);
            wire        apodization_full = apodization_sum[18] & ~apodization_slope[15];

            always @(posedge accumulator_clock or negedge rst_n) begin
                if (!rst_n) begin
                    stage_a_apodization <= 18'd0;
                end else if (apodization_zero) begin
                    stage_a_apodization <= 18'd0;
                end else if (apodization_full) begin
                    stage_a_apodization <= 18'h3ffff;
                end else begin
                    stage_a_apodization <= apodization_sum[17:0];
                end
            end

            assign gain[12*e+11:12*e] = stage_a_gain[23:12];
            assign apodization[10*e+9:10*e] = stage_a_apodization[17:8];
        end
    endgenerate

endmodule
