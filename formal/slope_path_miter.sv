// Slope fetch and element bank of one column, design against a mutant
module slope_path_miter #(
    parameter TILE = 1
) (
    input logic        core_rst_n,
    input logic        clock_enable,
    input logic        burst_start,
    input logic [3:0]  burst_zone,
    input logic        active_bank,
    input logic        slope_write,
    input logic [10:0] write_address,
    input logic [31:0] write_data,
    input logic [15:0] control_select,
    input logic [3:0]  control_clear,
    input logic        control_strobe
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

    // the tile's root clock gate
    logic tile_clock;

    tgc_clock_gate u_root_gate (
        .clock       (core_clk),
        .enable      (clock_enable),
        .test_enable (1'b0),
        .gated_clock (tile_clock)
    );

    // design
    logic [31:0]  original_slope_data;
    logic [3:0]   original_slope_element;
    logic         original_slope_valid;
    logic [191:0] original_gain;
    logic [159:0] original_apodization;

    tgc_slope_fetch #(
        .TILE (TILE)
    ) original (
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .scan_enable   (1'b0),
        .burst_start   (burst_start),
        .burst_zone    (burst_zone),
        .active_bank   (active_bank),
        .slope_write   (slope_write),
        .write_address (write_address),
        .write_data    (write_data),
        .slope_data    (original_slope_data),
        .slope_element (original_slope_element),
        .slope_valid   (original_slope_valid)
    );

    tgc_element_bank original_bank (
        .clk            (tile_clock),
        .rst_n          (core_reset_n),
        .scan_enable    (1'b0),
        .control_select (control_select),
        .control_clear  (control_clear),
        .control_strobe (control_strobe),
        .slope_data     (original_slope_data),
        .slope_element  (original_slope_element),
        .slope_valid    (original_slope_valid),
        .gain           (original_gain),
        .apodization    (original_apodization)
    );

    // mutant
    logic [31:0]  mutant_slope_data;
    logic [3:0]   mutant_slope_element;
    logic         mutant_slope_valid;
    logic [191:0] mutant_gain;
    logic [159:0] mutant_apodization;

    mutant_tgc_slope_fetch #(
        .TILE (TILE)
    ) mutant (
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .scan_enable   (1'b0),
        .burst_start   (burst_start),
        .burst_zone    (burst_zone),
        .active_bank   (active_bank),
        .slope_write   (slope_write),
        .write_address (write_address),
        .write_data    (write_data),
        .slope_data    (mutant_slope_data),
        .slope_element (mutant_slope_element),
        .slope_valid   (mutant_slope_valid)
    );

    mutant_tgc_element_bank mutant_bank (
        .clk            (tile_clock),
        .rst_n          (core_reset_n),
        .scan_enable    (1'b0),
        .control_select (control_select),
        .control_clear  (control_clear),
        .control_strobe (control_strobe),
        .slope_data     (mutant_slope_data),
        .slope_element  (mutant_slope_element),
        .slope_valid    (mutant_slope_valid),
        .gain           (mutant_gain),
        .apodization    (mutant_apodization)
    );

    // Both copies' SRAMs see the same inputs in every cycle (asserted
    // below), so they return the same read data.
    always_comb begin
        assume (original.bank_column[0].u_sram.u_macro.A_DOUT == mutant.bank_column[0].u_sram.u_macro.A_DOUT);
        assume (original.bank_column[1].u_sram.u_macro.A_DOUT == mutant.bank_column[1].u_sram.u_macro.A_DOUT);
    end

    // what the rest of the tile and the engine see
    wire sram_inputs_equal =
        original.bank_column[0].memory_enable == mutant.bank_column[0].memory_enable &&
        original.bank_column[0].write_enable == mutant.bank_column[0].write_enable &&
        original.bank_column[0].read_enable == mutant.bank_column[0].read_enable &&
        original.bank_column[0].address == mutant.bank_column[0].address &&
        original.bank_column[0].data_in == mutant.bank_column[0].data_in &&
        original.bank_column[1].memory_enable == mutant.bank_column[1].memory_enable &&
        original.bank_column[1].write_enable == mutant.bank_column[1].write_enable &&
        original.bank_column[1].read_enable == mutant.bank_column[1].read_enable &&
        original.bank_column[1].address == mutant.bank_column[1].address &&
        original.bank_column[1].data_in == mutant.bank_column[1].data_in;

    always_comb begin
        assert (original_gain == mutant_gain);
        assert (original_apodization == mutant_apodization);
        assert (sram_inputs_equal);
        assert (original_slope_valid == mutant_slope_valid);
    end

    // Slope data and element may differ only while no slope word is valid,
    // in the slope feeder and in the tile's slope input register.
    always_comb begin
        assert (original_slope_valid == 1'b0 || (original_slope_data == mutant_slope_data && original_slope_element == mutant_slope_element));
        assert (original_bank.slope_input_valid == mutant_bank.slope_input_valid);
        assert (original_bank.slope_input_valid == 1'b0 ||
                (original_bank.slope_input_data == mutant_bank.slope_input_data &&
                 original_bank.slope_input_element == mutant_bank.slope_input_element));
    end

    // every other register and gated clock is equal, apart from the
    // mutated register
    wire fetch_equal =
        original.read_busy == mutant.read_busy &&
        original.read_element == mutant.read_element &&
        original.read_zone == mutant.read_zone &&
        original.read_bank == mutant.read_bank &&
        original.address_valid == mutant.address_valid &&
        original.address_bank == mutant.address_bank &&
        original.address_element == mutant.address_element &&
        original.access_valid == mutant.access_valid &&
        original.access_bank == mutant.access_bank &&
        original.access_element == mutant.access_element &&
        original.capture_bank == mutant.capture_bank &&
        original.capture_element == mutant.capture_element &&
        original.bank_column[0].captured == mutant.bank_column[0].captured &&
        original.bank_column[1].captured == mutant.bank_column[1].captured &&
        original.bank_column[0].access_clock == mutant.bank_column[0].access_clock &&
        original.bank_column[0].capture_clock == mutant.bank_column[0].capture_clock &&
        original.bank_column[1].access_clock == mutant.bank_column[1].access_clock &&
        original.bank_column[1].capture_clock == mutant.bank_column[1].capture_clock;

    always_comb begin
        assert (fetch_equal);
        assert (original.capture_valid == mutant.capture_valid || !core_reset_n);
        assert (original.feeder_clock == mutant.feeder_clock || !core_reset_n);
    end

    genvar element;
    generate
        for (element = 0; element < 16; element = element + 1) begin : element_check
            always_comb begin
                assert (original_bank.element[element].stage_a_gain == mutant_bank.element[element].stage_a_gain);
                assert (original_bank.element[element].stage_a_apodization == mutant_bank.element[element].stage_a_apodization);
                assert (original_bank.element[element].active_pair == mutant_bank.element[element].active_pair);
                assert (original_bank.element[element].shadow_pair == mutant_bank.element[element].shadow_pair);
                assert (original_bank.element[element].accumulator_clock == mutant_bank.element[element].accumulator_clock);
                assert (original_bank.element[element].active_clock == mutant_bank.element[element].active_clock);
                assert (original_bank.element[element].shadow_clock == mutant_bank.element[element].shadow_clock);
            end
        end
    endgenerate

endmodule
