// Weight and sample multiply of one lane.
// W0 selects the element in phase and reduces the 12 x 10 partial products of
// its gain and apodization to three rows, and W1 adds them to the 14-bit
// weight. S1 reduces the radix-4 Booth rows of sample times weight, with the
// rounding constant, to carry-save form, and S2 adds them to the 20-bit product.
// Below the bits that are kept, each multiply registers only the carry.

module tgc_lane (
    input  wire         clk,
    input  wire         scan_enable,

    input  wire [3:0]   control_select,
    input  wire         control_valid,
    input  wire         stage_w0_valid,
    input  wire         stage_w1_valid,
    input  wire         stage_s1_valid,

    input  wire [47:0]  gain,
    input  wire [39:0]  apodization,
    input  wire [11:0]  sample,

    output reg  [19:0]  stage_s2_product
);

    // Sign-extension constants of the six Booth rows (1365 = 1 + 4 + ... + 1024)
    // plus the rounding half of the product at bit 5.
    localparam [25:0] PRODUCT_CONSTANT = 26'd32 - (26'd1365 << 15);

    function [21:0] weight_majority;
        input [21:0] a;
        input [21:0] b;
        input [21:0] c;
        begin
            weight_majority = (a & b) | (a & c) | (b & c);
        end
    endfunction

    function [25:0] product_majority;
        input [25:0] a;
        input [25:0] b;
        input [25:0] c;
        begin
            product_majority = (a & b) | (a & c) | (b & c);
        end
    endfunction

    wire        w0_clock;
    wire        w1_clock;
    wire        s1_clock;
    wire        s2_clock;

    reg  [13:0] stage_w0_sum;
    reg  [13:0] stage_w0_carry;
    reg  [13:0] stage_w0_row;
    reg         stage_w0_low_carry;
    reg  [13:0] stage_w1_weight;
    reg  [11:0] stage_s0_sample;
    reg  [19:0] stage_s1_sum;
    reg  [19:0] stage_s1_carry;

    // pipeline clock gates
    tgc_clock_gate u_w0_gate (
        .clock       (clk),
        .enable      (control_valid),
        .test_enable (scan_enable),
        .gated_clock (w0_clock)
    );

    tgc_clock_gate u_w1_gate (
        .clock       (clk),
        .enable      (stage_w0_valid),
        .test_enable (scan_enable),
        .gated_clock (w1_clock)
    );

    tgc_clock_gate u_s1_gate (
        .clock       (clk),
        .enable      (stage_w1_valid),
        .test_enable (scan_enable),
        .gated_clock (s1_clock)
    );

    tgc_clock_gate u_s2_gate (
        .clock       (clk),
        .enable      (stage_s1_valid),
        .test_enable (scan_enable),
        .gated_clock (s2_clock)
    );

    // element select
    wire [11:0] selected_gain = ({12{control_select[0]}} & gain[11:0])
                              | ({12{control_select[1]}} & gain[23:12])
                              | ({12{control_select[2]}} & gain[35:24])
                              | ({12{control_select[3]}} & gain[47:36]);

    wire [9:0]  selected_apodization = ({10{control_select[0]}} & apodization[9:0])
                                     | ({10{control_select[1]}} & apodization[19:10])
                                     | ({10{control_select[2]}} & apodization[29:20])
                                     | ({10{control_select[3]}} & apodization[39:30]);

    // weight partial products
    wire [21:0] weight_row [0:9];

    genvar i;
    generate
        for (i = 0; i < 10; i = i + 1) begin : weight_partial
            assign weight_row[i] = {10'd0, selected_gain & {12{selected_apodization[i]}}} << i;
        end
    endgenerate

    // weight carry-save levels 1 to 4, row 9 waits for W1
    wire [21:0] weight_sum_1a = weight_row[0] ^ weight_row[1] ^ weight_row[2];
    wire [21:0] weight_carry_1a = weight_majority(weight_row[0], weight_row[1], weight_row[2]) << 1;
    wire [21:0] weight_sum_1b = weight_row[3] ^ weight_row[4] ^ weight_row[5];
    wire [21:0] weight_carry_1b = weight_majority(weight_row[3], weight_row[4], weight_row[5]) << 1;
    wire [21:0] weight_sum_1c = weight_row[6] ^ weight_row[7] ^ weight_row[8];
    wire [21:0] weight_carry_1c = weight_majority(weight_row[6], weight_row[7], weight_row[8]) << 1;

    wire [21:0] weight_sum_2a = weight_sum_1a ^ weight_carry_1a ^ weight_sum_1b;
    wire [21:0] weight_carry_2a = weight_majority(weight_sum_1a, weight_carry_1a, weight_sum_1b) << 1;
    wire [21:0] weight_sum_2b = weight_carry_1b ^ weight_sum_1c ^ weight_carry_1c;
    wire [21:0] weight_carry_2b = weight_majority(weight_carry_1b, weight_sum_1c, weight_carry_1c) << 1;

    wire [21:0] weight_sum_3 = weight_sum_2a ^ weight_carry_2a ^ weight_sum_2b;
    wire [21:0] weight_carry_3 = weight_majority(weight_sum_2a, weight_carry_2a, weight_sum_2b) << 1;

    wire [21:0] weight_sum_4 = weight_sum_3 ^ weight_carry_3 ^ weight_carry_2b;
    wire [21:0] weight_carry_4 = weight_majority(weight_sum_3, weight_carry_3, weight_carry_2b) << 1;

    // Row 9 starts at bit 9, so the truncated low byte holds two rows only.
    // Its carry into bit 8 is all that W1 needs of it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]  weight_low = {1'b0, weight_sum_4[7:0]} + {1'b0, weight_carry_4[7:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge w0_clock) begin
        stage_w0_sum <= weight_sum_4[21:8];
        stage_w0_carry <= weight_carry_4[21:8];
        stage_w0_row <= weight_row[9][21:8];
        stage_w0_low_carry <= weight_low[8];
    end

    // weight carry-save level 5 and add
    wire [13:0] weight_sum_5 = stage_w0_sum ^ stage_w0_carry ^ stage_w0_row;
    wire [13:0] weight_carry_5 = {(stage_w0_sum[12:0] & stage_w0_carry[12:0])
                                | (stage_w0_sum[12:0] & stage_w0_row[12:0])
                                | (stage_w0_carry[12:0] & stage_w0_row[12:0]), stage_w0_low_carry};

    always @(posedge w1_clock) begin
        stage_w1_weight <= weight_sum_5 + weight_carry_5;
        stage_s0_sample <= sample;
    end

    // Booth rows of sample times weight
    wire [12:0] booth_window = {stage_s0_sample, 1'b0};
    wire [5:0]  booth_negative;
    wire [25:0] product_row [0:6];

    generate
        for (i = 0; i < 6; i = i + 1) begin : booth
            wire        high = booth_window[2*i+2];
            wire        middle = booth_window[2*i+1];
            wire        low = booth_window[2*i];
            wire        one = middle ^ low;
            wire        two = (high & ~middle & ~low) | (~high & middle & low);
            wire [14:0] magnitude = ({15{one}} & {1'b0, stage_w1_weight}) | ({15{two}} & {stage_w1_weight, 1'b0});
            wire [14:0] digit = magnitude ^ {15{high}};

            assign booth_negative[i] = high;

            if (i == 0) begin : first_row
                assign product_row[i] = {10'd0, ~high, digit};
            end else begin : next_row
                assign product_row[i] = ({10'd0, ~high, digit} << (2*i)) | ({25'd0, booth_negative[i-1]} << (2*i-2));
            end
        end
    endgenerate

    assign product_row[6] = PRODUCT_CONSTANT | ({25'd0, booth_negative[5]} << 10);

    // product carry-save levels 1 to 3
    wire [25:0] product_sum_1a = product_row[0] ^ product_row[1] ^ product_row[2];
    wire [25:0] product_carry_1a = product_majority(product_row[0], product_row[1], product_row[2]) << 1;
    wire [25:0] product_sum_1b = product_row[3] ^ product_row[4] ^ product_row[5];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [25:0] product_carry_1b = product_majority(product_row[3], product_row[4], product_row[5]) << 1;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [25:0] product_sum_2 = product_sum_1a ^ product_carry_1a ^ product_row[6];
    wire [25:0] product_carry_2 = product_majority(product_sum_1a, product_carry_1a, product_row[6]) << 1;

    wire [25:0] product_sum_3 = product_sum_2 ^ product_carry_2 ^ product_sum_1b;
    wire [25:0] product_carry_3 = product_majority(product_sum_2, product_carry_2, product_sum_1b) << 1;

    // Rows 3 to 5 start at bit 4, so below bit 6 only two rows remain. Their
    // carry into bit 6 takes the free low bit of the level-4 carry row.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0]  product_low = {1'b0, product_sum_3[5:0]} + {1'b0, product_carry_3[5:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    // product carry-save level 4
    wire [19:0] product_sum_4 = product_sum_3[25:6] ^ product_carry_3[25:6] ^ product_carry_1b[25:6];
    wire [19:0] product_carry_4 = {(product_sum_3[24:6] & product_carry_3[24:6])
                                 | (product_sum_3[24:6] & product_carry_1b[24:6])
                                 | (product_carry_3[24:6] & product_carry_1b[24:6]), product_low[6]};

    always @(posedge s1_clock) begin
        stage_s1_sum <= product_sum_4;
        stage_s1_carry <= product_carry_4;
    end

    // product add, rounded to 20 bits
    always @(posedge s2_clock) begin
        stage_s2_product <= stage_s1_sum + stage_s1_carry;
    end

endmodule
