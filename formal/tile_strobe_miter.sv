// Line control with a tile's control and element bank, design against a mutant
module tile_strobe_miter (
    input logic        core_rst_n,
    input logic        sample_in_valid,
    input logic        sample_in_line_start,
    input logic        transfer_valid,
    input logic [1:0]  transfer_kind,
    input logic [10:0] transfer_address,
    input logic [15:0] transfer_data,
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

    // top units that drive the tile pins, one copy
    logic        u_sample_in_valid;
    logic        u_sample_in_line_start;
    logic        sample_valid;
    logic [1:0]  sample_phase;
    logic        zone_clear;
    logic        zone_strobe;
    logic        clock_enable;
    logic [10:0] core_status;

    tgc_sample_input u_sample_input (
        .core_clk               (core_clk),
        .core_reset_n           (core_reset_n),
        .scan_enable            (1'b0),
        .sample_in_data         (192'd0),
        .sample_in_valid        (sample_in_valid),
        .sample_in_line_start   (sample_in_line_start),
        .u_sample_in_valid      (u_sample_in_valid),
        .u_sample_in_line_start (u_sample_in_line_start),
        .feeder_data            ()
    );

    tgc_line_control u_line_control (
        .core_clk               (core_clk),
        .core_reset_n           (core_reset_n),
        .scan_enable            (1'b0),
        .u_sample_in_valid      (u_sample_in_valid),
        .u_sample_in_line_start (u_sample_in_line_start),
        .transfer_valid         (transfer_valid),
        .transfer_kind          (transfer_kind),
        .transfer_address       (transfer_address),
        .transfer_data          (transfer_data),
        .tile_sample_valid      (sample_valid),
        .tile_sample_phase      (sample_phase),
        .tile_zone_clear        (zone_clear),
        .tile_zone_strobe       (zone_strobe),
        .tile_clock_enable      (clock_enable),
        .burst_start            (),
        .burst_zone             (),
        .slope_write            (),
        .has_patch              (core_status[0]),
        .active_bank            (core_status[1]),
        .commit_pending         (core_status[2]),
        .pending_bank           (core_status[3]),
        .line_active            (core_status[4]),
        .arming                 (core_status[5]),
        .arm_overlap            (core_status[6]),
        .write_dropped          (core_status[7]),
        .commit_ignored         (core_status[8]),
        .commit_rejected        (core_status[9]),
        .frame_error            (core_status[10])
    );

    logic tile_clock;

    tgc_clock_gate u_root_gate (
        .clock       (core_clk),
        .enable      (clock_enable),
        .test_enable (1'b0),
        .gated_clock (tile_clock)
    );

    // design
    logic [15:0]  original_select;
    logic [3:0]   original_clear;
    logic         original_strobe;
    logic [7:0]   original_valids;
    logic [191:0] original_gain;
    logic [159:0] original_apodization;

    tgc_tile_control original_control (
        .clk               (tile_clock),
        .rst_n             (core_reset_n),
        .sample_valid      (sample_valid),
        .sample_phase      (sample_phase),
        .zone_clear        (zone_clear),
        .zone_strobe       (zone_strobe),
        .control_select    (original_select),
        .control_clear     (original_clear),
        .control_strobe    (original_strobe),
        .control_valid     (original_valids[0]),
        .stage_w0_valid    (original_valids[1]),
        .stage_w1_valid    (original_valids[2]),
        .stage_s1_valid    (original_valids[3]),
        .stage_s2_valid    (original_valids[4]),
        .stage_s3_valid    (original_valids[5]),
        .stage_s3_first    (original_valids[6]),
        .stage_s4_complete (original_valids[7]),
        .stage_s5_valid    ()
    );

    tgc_element_bank original_bank (
        .clk            (tile_clock),
        .rst_n          (core_reset_n),
        .scan_enable    (1'b0),
        .control_select (original_select),
        .control_clear  (original_clear),
        .control_strobe (original_strobe),
        .slope_data     (slope_data),
        .slope_element  (slope_element),
        .slope_valid    (slope_valid),
        .gain           (original_gain),
        .apodization    (original_apodization)
    );

    // mutant
    logic [15:0]  mutant_select;
    logic [3:0]   mutant_clear;
    logic         mutant_strobe;
    logic [7:0]   mutant_valids;
    logic [191:0] mutant_gain;
    logic [159:0] mutant_apodization;

    mutant_tgc_tile_control mutant_control (
        .clk               (tile_clock),
        .rst_n             (core_reset_n),
        .sample_valid      (sample_valid),
        .sample_phase      (sample_phase),
        .zone_clear        (zone_clear),
        .zone_strobe       (zone_strobe),
        .control_select    (mutant_select),
        .control_clear     (mutant_clear),
        .control_strobe    (mutant_strobe),
        .control_valid     (mutant_valids[0]),
        .stage_w0_valid    (mutant_valids[1]),
        .stage_w1_valid    (mutant_valids[2]),
        .stage_s1_valid    (mutant_valids[3]),
        .stage_s2_valid    (mutant_valids[4]),
        .stage_s3_valid    (mutant_valids[5]),
        .stage_s3_first    (mutant_valids[6]),
        .stage_s4_complete (mutant_valids[7]),
        .stage_s5_valid    ()
    );

    mutant_tgc_element_bank mutant_bank (
        .clk            (tile_clock),
        .rst_n          (core_reset_n),
        .scan_enable    (1'b0),
        .control_select (mutant_select),
        .control_clear  (mutant_clear),
        .control_strobe (mutant_strobe),
        .slope_data     (slope_data),
        .slope_element  (slope_element),
        .slope_valid    (slope_valid),
        .gain           (mutant_gain),
        .apodization    (mutant_apodization)
    );

    // what the lanes and the subaperture sum see
    always_comb begin
        assert (original_select == mutant_select);
        assert (original_clear == mutant_clear);
        assert (original_valids == mutant_valids);
        assert (original_control.stage_s5_valid == mutant_control.stage_s5_valid);
        assert (original_gain == mutant_gain);
        assert (original_apodization == mutant_apodization);
    end

    // The strobe and the active pairs may differ only until the arming
    // strobe has reached the active pairs: while the engine holds no patch,
    // or in the first 22 cycles of arming. Every word then comes with a
    // clear, so no accumulator steps with an active pair.
    wire has_patch = core_status[0];
    wire arming = core_status[5];
    wire before_arming_strobe = !has_patch || (arming && u_line_control.arm_count <= 6'd22);

    always_comb begin
        if (core_reset_n) begin
            assert (original_strobe == mutant_strobe || before_arming_strobe);
            assert (!before_arming_strobe || !(u_line_control.line_active && u_line_control.line_weighted));
        end
    end

    // arming counts, from its zone 0 request to the strobe at the tile
    always_comb begin
        if (core_reset_n) begin
            assert (!arming || has_patch);
            assert (!arming || u_line_control.arm_count <= 6'd42);
            assert (u_line_control.arm_strobe == (arming && u_line_control.arm_count == 6'd21));
            assert (!(arming && u_line_control.arm_count == 6'd22) || original_strobe);
            assert (!(arming && u_line_control.arm_count != 6'd0) || original_strobe == mutant_strobe);
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_check
            always_comb begin
                if (core_reset_n && before_arming_strobe) begin
                    assert (original_select[4*lane+3:4*lane] == 4'd0 || original_clear[lane]);
                end
            end
        end
    endgenerate

    genvar element;
    generate
        for (element = 0; element < 16; element = element + 1) begin : element_check
            always_comb begin
                assert (original_bank.element[element].stage_a_gain == mutant_bank.element[element].stage_a_gain);
                assert (original_bank.element[element].stage_a_apodization == mutant_bank.element[element].stage_a_apodization);
                assert (original_bank.element[element].shadow_pair == mutant_bank.element[element].shadow_pair);
                assert (original_bank.element[element].accumulator_clock == mutant_bank.element[element].accumulator_clock);
                assert (original_bank.element[element].shadow_clock == mutant_bank.element[element].shadow_clock);
                if (core_reset_n) begin
                    assert (original_bank.element[element].active_pair == mutant_bank.element[element].active_pair || before_arming_strobe);
                end
            end
        end
    endgenerate

    always_comb begin
        assert (original_bank.slope_input_valid == mutant_bank.slope_input_valid);
        assert (original_bank.slope_input_data == mutant_bank.slope_input_data);
        assert (original_bank.slope_input_element == mutant_bank.slope_input_element);
        assert (original_control.control_phase == mutant_control.control_phase);
        assert (original_control.stage_w0_phase == mutant_control.stage_w0_phase);
        assert (original_control.stage_w1_phase == mutant_control.stage_w1_phase);
        assert (original_control.stage_s1_phase == mutant_control.stage_s1_phase);
        assert (original_control.stage_s2_phase == mutant_control.stage_s2_phase);
        assert (original_control.stage_s3_phase == mutant_control.stage_s3_phase);
    end

endmodule
