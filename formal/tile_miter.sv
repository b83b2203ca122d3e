// Whole tile, design against a mutant of its valid pipeline, at the tile pins
module tile_miter (
    input logic        core_rst_n,
    input logic        clock_enable,
    input logic [47:0] sample_data,
    input logic        sample_valid,
    input logic [1:0]  sample_phase,
    input logic        zone_clear,
    input logic        zone_strobe,
    input logic [31:0] slope_data,
    input logic [3:0]  slope_element,
    input logic        slope_valid
);

    logic core_clk;
    logic core_reset_n;
    logic synchronized_reset_n;

    formal_clock u_clock (
        .clock (core_clk)
    );

    tgc_reset_sync u_core_reset_sync (
        .clock       (core_clk),
        .scan_mode   (1'b0),
        .reset_in_n  (core_rst_n),
        .reset_out_n (synchronized_reset_n)
    );

    formal_step_delay u_reset_delay (
        .data_in  (synchronized_reset_n),
        .data_out (core_reset_n)
    );

    // Tile pin rules: a line starts at phase 0 and its phases follow 0, 1,
    // 2, 3, 0 while valid stays high, and the clock runs with every valid word.
    logic       last_valid;
    logic [1:0] last_phase;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            last_valid <= 1'b0;
            last_phase <= 2'd0;
        end else begin
            last_valid <= sample_valid;
            last_phase <= sample_phase;
        end
    end

    always_comb begin
        if (sample_valid) begin
            assume (sample_phase == (last_valid ? last_phase + 2'd1 : 2'd0));
            assume (clock_enable);
        end
    end

    logic [15:0] original_sum;
    logic        original_valid;
    logic [15:0] mutant_sum;
    logic        mutant_valid;

    tgc_tile original (
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .clock_enable  (clock_enable),
        .sample_data   (sample_data),
        .sample_valid  (sample_valid),
        .sample_phase  (sample_phase),
        .zone_clear    (zone_clear),
        .zone_strobe   (zone_strobe),
        .slope_data    (slope_data),
        .slope_element (slope_element),
        .slope_valid   (slope_valid),
        .sum_data      (original_sum),
        .sum_valid     (original_valid),
        .scan_enable   (1'b0),
        .scan_in       (4'd0),
        .scan_out      ()
    );

    mutant_tgc_tile mutant (
        .core_clk      (core_clk),
        .core_rst_n    (core_reset_n),
        .clock_enable  (clock_enable),
        .sample_data   (sample_data),
        .sample_valid  (sample_valid),
        .sample_phase  (sample_phase),
        .zone_clear    (zone_clear),
        .zone_strobe   (zone_strobe),
        .slope_data    (slope_data),
        .slope_element (slope_element),
        .slope_valid   (slope_valid),
        .sum_data      (mutant_sum),
        .sum_valid     (mutant_valid),
        .scan_enable   (1'b0),
        .scan_in       (4'd0),
        .scan_out      ()
    );

    // tile outputs
    always_comb begin
        assert (original_valid == mutant_valid);
        assert (original_sum == mutant_sum);
    end

`ifndef PORTS_ONLY
    // The element bank and the control word are the same in both copies.
    always_comb begin
        assert (original.u_control.control_select == mutant.u_control.control_select);
        assert (original.u_control.control_clear == mutant.u_control.control_clear);
        assert (original.u_control.control_strobe == mutant.u_control.control_strobe);
        assert (original.u_control.control_phase == mutant.u_control.control_phase);
        assert (original.u_control.stage_w0_phase == mutant.u_control.stage_w0_phase);
        assert (original.u_control.stage_w1_phase == mutant.u_control.stage_w1_phase);
        assert (original.u_control.stage_s1_phase == mutant.u_control.stage_s1_phase);
        assert (original.u_control.stage_s2_phase == mutant.u_control.stage_s2_phase);
        assert (original.u_control.stage_s3_phase == mutant.u_control.stage_s3_phase);
        assert (original.u_control.stage_s4_complete == mutant.u_control.stage_s4_complete);
        assert (original.u_element_bank.slope_input_valid == mutant.u_element_bank.slope_input_valid);
        assert (original.u_element_bank.slope_input_data == mutant.u_element_bank.slope_input_data);
        assert (original.u_element_bank.slope_input_element == mutant.u_element_bank.slope_input_element);
        assert (original.u_element_bank.gain == mutant.u_element_bank.gain);
        assert (original.u_element_bank.apodization == mutant.u_element_bank.apodization);
    end

    genvar element;
    generate
        for (element = 0; element < 16; element = element + 1) begin : element_check
            always_comb begin
                assert (original.u_element_bank.element[element].stage_a_gain == mutant.u_element_bank.element[element].stage_a_gain);
                assert (original.u_element_bank.element[element].stage_a_apodization == mutant.u_element_bank.element[element].stage_a_apodization);
                assert (original.u_element_bank.element[element].active_pair == mutant.u_element_bank.element[element].active_pair);
                assert (original.u_element_bank.element[element].shadow_pair == mutant.u_element_bank.element[element].shadow_pair);
            end
        end
    endgenerate

    // Pipeline stages: a word that is valid in the design is valid in the
    // mutant with the same data. A word valid only in the mutant is a
    // bubble left by a lost reset, and carries phase 0.
    wire [1:0] control_phase = original.u_control.control_phase;
    wire [1:0] w0_phase = original.u_control.stage_w0_phase;
    wire [1:0] w1_phase = original.u_control.stage_w1_phase;
    wire [1:0] s1_phase = original.u_control.stage_s1_phase;
    wire [1:0] s2_phase = original.u_control.stage_s2_phase;
    wire [1:0] s3_phase = original.u_control.stage_s3_phase;

    wire original_control_valid = original.u_control.control_valid;
    wire original_w0_valid = original.u_control.stage_w0_valid;
    wire original_w1_valid = original.u_control.stage_w1_valid;
    wire original_s1_valid = original.u_control.stage_s1_valid;
    wire original_s2_valid = original.u_control.stage_s2_valid;
    wire original_s3_valid = original.u_control.stage_s3_valid;
    wire mutant_control_valid = mutant.u_control.control_valid;
    wire mutant_w0_valid = mutant.u_control.stage_w0_valid;
    wire mutant_w1_valid = mutant.u_control.stage_w1_valid;
    wire mutant_s1_valid = mutant.u_control.stage_s1_valid;
    wire mutant_s2_valid = mutant.u_control.stage_s2_valid;
    wire mutant_s3_valid = mutant.u_control.stage_s3_valid;

    always_comb begin
        assert (!original_control_valid || mutant_control_valid);
        assert (!original_w0_valid || mutant_w0_valid);
        assert (!original_w1_valid || mutant_w1_valid);
        assert (!original_s1_valid || mutant_s1_valid);
        assert (!original_s2_valid || mutant_s2_valid);
        assert (!original_s3_valid || mutant_s3_valid);
        assert (original_control_valid || !mutant_control_valid || control_phase == 2'd0);
        assert (original_w0_valid || !mutant_w0_valid || w0_phase == 2'd0);
        assert (original_w1_valid || !mutant_w1_valid || w1_phase == 2'd0);
        assert (original_s1_valid || !mutant_s1_valid || s1_phase == 2'd0);
        assert (original_s2_valid || !mutant_s2_valid || s2_phase == 2'd0);
        assert (original_s3_valid || !mutant_s3_valid || s3_phase == 2'd0);
        assert (!original_s3_valid || original.u_subaperture_sum.stage_s3_sum == mutant.u_subaperture_sum.stage_s3_sum);
    end

    // Stages ahead of the mutated valid see no bubble, so their valids and
    // data are equal outright. Saying so spares the solver the multipliers.
`ifdef EQUAL_TO_W1
    always_comb begin
        assert (original_control_valid == mutant_control_valid);
        assert (original_w0_valid == mutant_w0_valid);
    end
`endif
`ifdef EQUAL_TO_S1
    always_comb begin
        assert (original_w1_valid == mutant_w1_valid);
    end
`endif
`endif

    // The lanes' weight and product trees are cut to free values in both
    // copies (cutpoint in the SBY script). Equal tree inputs give equal tree
    // outputs, which is all the proof may use of a tree.
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_check
            always_comb begin
                if (original.lane_slice[lane].u_lane.selected_gain == mutant.lane_slice[lane].u_lane.selected_gain &&
                    original.lane_slice[lane].u_lane.selected_apodization == mutant.lane_slice[lane].u_lane.selected_apodization) begin
                    assume (original.lane_slice[lane].u_lane.weight_row[9] == mutant.lane_slice[lane].u_lane.weight_row[9]);
                    assume (original.lane_slice[lane].u_lane.weight_sum_4 == mutant.lane_slice[lane].u_lane.weight_sum_4);
                    assume (original.lane_slice[lane].u_lane.weight_carry_4 == mutant.lane_slice[lane].u_lane.weight_carry_4);
                    assume (original.lane_slice[lane].u_lane.weight_low == mutant.lane_slice[lane].u_lane.weight_low);
                end
                if (original.lane_slice[lane].u_lane.stage_w1_weight == mutant.lane_slice[lane].u_lane.stage_w1_weight &&
                    original.lane_slice[lane].u_lane.stage_s0_sample == mutant.lane_slice[lane].u_lane.stage_s0_sample) begin
                    assume (original.lane_slice[lane].u_lane.product_sum_4 == mutant.lane_slice[lane].u_lane.product_sum_4);
                    assume (original.lane_slice[lane].u_lane.product_carry_4 == mutant.lane_slice[lane].u_lane.product_carry_4);
                end
            end

`ifndef PORTS_ONLY
`ifdef EQUAL_TO_W1
            always_comb begin
                assert (original.lane_slice[lane].u_lane.stage_w0_sum == mutant.lane_slice[lane].u_lane.stage_w0_sum);
                assert (original.lane_slice[lane].u_lane.stage_w0_carry == mutant.lane_slice[lane].u_lane.stage_w0_carry);
                assert (original.lane_slice[lane].u_lane.stage_w0_row == mutant.lane_slice[lane].u_lane.stage_w0_row);
                assert (original.lane_slice[lane].u_lane.stage_w0_low_carry == mutant.lane_slice[lane].u_lane.stage_w0_low_carry);
                assert (original.lane_slice[lane].u_lane.stage_w1_weight == mutant.lane_slice[lane].u_lane.stage_w1_weight);
                assert (original.lane_slice[lane].u_lane.stage_s0_sample == mutant.lane_slice[lane].u_lane.stage_s0_sample);
            end
`endif
`ifdef EQUAL_TO_S1
            always_comb begin
                assert (original.lane_slice[lane].u_lane.stage_s1_sum == mutant.lane_slice[lane].u_lane.stage_s1_sum);
                assert (original.lane_slice[lane].u_lane.stage_s1_carry == mutant.lane_slice[lane].u_lane.stage_s1_carry);
            end
`endif
            always_comb begin
                assert (!original_w0_valid ||
                        (original.lane_slice[lane].u_lane.stage_w0_sum == mutant.lane_slice[lane].u_lane.stage_w0_sum &&
                         original.lane_slice[lane].u_lane.stage_w0_carry == mutant.lane_slice[lane].u_lane.stage_w0_carry &&
                         original.lane_slice[lane].u_lane.stage_w0_row == mutant.lane_slice[lane].u_lane.stage_w0_row &&
                         original.lane_slice[lane].u_lane.stage_w0_low_carry == mutant.lane_slice[lane].u_lane.stage_w0_low_carry));
                assert (!original_w1_valid ||
                        (original.lane_slice[lane].u_lane.stage_w1_weight == mutant.lane_slice[lane].u_lane.stage_w1_weight &&
                         original.lane_slice[lane].u_lane.stage_s0_sample == mutant.lane_slice[lane].u_lane.stage_s0_sample));
                assert (!original_s1_valid ||
                        (original.lane_slice[lane].u_lane.stage_s1_sum == mutant.lane_slice[lane].u_lane.stage_s1_sum &&
                         original.lane_slice[lane].u_lane.stage_s1_carry == mutant.lane_slice[lane].u_lane.stage_s1_carry));
                assert (!original_s2_valid ||
                        original.lane_slice[lane].u_lane.stage_s2_product == mutant.lane_slice[lane].u_lane.stage_s2_product);
            end
`endif
        end
    endgenerate

`ifndef PORTS_ONLY
    // In the design, a word of phase 1 to 3 follows its line's previous
    // word one stage ahead.
    always_comb begin
        assert (!last_valid || (original_control_valid && control_phase == last_phase));
        assert (!original_control_valid || control_phase == 2'd0 || (original_w0_valid && w0_phase == control_phase - 2'd1));
        assert (!original_w0_valid || w0_phase == 2'd0 || (original_w1_valid && w1_phase == w0_phase - 2'd1));
        assert (!original_w1_valid || w1_phase == 2'd0 || (original_s1_valid && s1_phase == w1_phase - 2'd1));
        assert (!original_s1_valid || s1_phase == 2'd0 || (original_s2_valid && s2_phase == s1_phase - 2'd1));
        assert (!original_s2_valid || s2_phase == 2'd0 || (original_s3_valid && s3_phase == s2_phase - 2'd1));
    end

    // The phase accumulator may differ only until a phase-0 word reloads
    // it: the oldest word in the design's pipeline, or else the next word
    // at the pins, has phase 0.
    wire next_first =
        original_s3_valid ? s3_phase == 2'd0 :
        original_s2_valid ? s2_phase == 2'd0 :
        original_s1_valid ? s1_phase == 2'd0 :
        original_w1_valid ? w1_phase == 2'd0 :
        original_w0_valid ? w0_phase == 2'd0 :
        original_control_valid ? control_phase == 2'd0 :
        (!last_valid || last_phase == 2'd3);

    always_comb begin
        assert (original.u_subaperture_sum.stage_s4_sum == mutant.u_subaperture_sum.stage_s4_sum || next_first);
        assert (original.u_subaperture_sum.stage_s4_sum == mutant.u_subaperture_sum.stage_s4_sum || !original.u_control.stage_s4_complete);
    end
`endif

endmodule
