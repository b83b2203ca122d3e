// Slope fetch of the design against a mutant, with the core reset synchronizer in front
module slope_fetch_miter #(
    parameter TILE = 0
) (
    input logic        core_rst_n,
    input logic        burst_start,
    input logic [3:0]  burst_zone,
    input logic        active_bank,
    input logic        slope_write,
    input logic [10:0] write_address,
    input logic [31:0] write_data
);

    logic        core_clk;
    logic        core_reset_n;
    logic        synchronized_reset_n;
    logic [31:0] original_slope_data;
    logic [3:0]  original_slope_element;
    logic        original_slope_valid;
    logic [31:0] mutant_slope_data;
    logic [3:0]  mutant_slope_element;
    logic        mutant_slope_valid;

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

    // The SRAMs of both copies see the same inputs in every cycle (asserted
    // below), so they return the same read data.
    always_comb begin
        assume (original.bank_column[0].u_sram.u_macro.A_DOUT == mutant.bank_column[0].u_sram.u_macro.A_DOUT);
        assume (original.bank_column[1].u_sram.u_macro.A_DOUT == mutant.bank_column[1].u_sram.u_macro.A_DOUT);
    end

    // outputs, and the SRAM inputs of both banks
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
        assert (original_slope_valid == mutant_slope_valid);
        assert (original_slope_data == mutant_slope_data);
        assert (original_slope_element == mutant_slope_element);
        assert (sram_inputs_equal);
    end

    // Every other register is equal too. The one that lost its reset may
    // differ only while the core reset holds the next stage.
    wire sequencer_equal =
        original.read_busy == mutant.read_busy &&
        original.read_element == mutant.read_element &&
        original.read_zone == mutant.read_zone &&
        original.read_bank == mutant.read_bank;
    wire tracking_equal =
        original.address_bank == mutant.address_bank &&
        original.address_element == mutant.address_element &&
        original.access_valid == mutant.access_valid &&
        original.access_bank == mutant.access_bank &&
        original.access_element == mutant.access_element &&
        original.capture_valid == mutant.capture_valid &&
        original.capture_bank == mutant.capture_bank &&
        original.capture_element == mutant.capture_element &&
        original.bank_column[0].captured == mutant.bank_column[0].captured &&
        original.bank_column[1].captured == mutant.bank_column[1].captured;
    wire clocks_equal =
        original.bank_column[0].access_clock == mutant.bank_column[0].access_clock &&
        original.bank_column[0].capture_clock == mutant.bank_column[0].capture_clock &&
        original.bank_column[1].access_clock == mutant.bank_column[1].access_clock &&
        original.bank_column[1].capture_clock == mutant.bank_column[1].capture_clock &&
        original.feeder_clock == mutant.feeder_clock;

    always_comb begin
        assert (sequencer_equal);
        assert (tracking_equal);
        assert (clocks_equal);
        assert (original.address_valid == mutant.address_valid || !core_reset_n);
    end

endmodule
