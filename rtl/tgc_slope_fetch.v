// Slope SRAM pair of one tile with its read sequencer and slope feeder.
// A burst request reads the 16 words of one zone from the active bank, one a
// cycle and element 0 first, and a new request restarts the sequencer, which
// aborts a burst in flight. Read data goes straight from each macro into a
// capture register, the bank is selected after capture, and the slope feeder
// drives the tile's slope input register. Ring writes go to the bank that
// the line control has judged writable.

module tgc_slope_fetch #(
    parameter TILE = 0
) (
    input  wire        core_clk,
    input  wire        core_reset_n,
    input  wire        scan_enable,

    // burst requests
    input  wire        burst_start,
    input  wire [3:0]  burst_zone,
    input  wire        active_bank,

    // ring writes
    input  wire        slope_write,
    input  wire [10:0] write_address,
    input  wire [31:0] write_data,

    // slope feeder to the tile
    output reg  [31:0] slope_data,
    output reg  [3:0]  slope_element,
    output reg         slope_valid
);

    reg        read_busy;
    reg  [3:0] read_element;
    reg  [3:0] read_zone;
    reg        read_bank;
    reg        address_valid;
    reg        address_bank;
    reg  [3:0] address_element;
    reg        access_valid;
    reg        access_bank;
    reg  [3:0] access_element;
    reg        capture_valid;
    reg        capture_bank;
    reg  [3:0] capture_element;
    wire [63:0] capture_data;

    // read sequencer
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_busy <= 1'b0;
            read_element <= 4'd0;
            read_zone <= 4'd0;
            read_bank <= 1'b0;
        end else if (burst_start) begin
            read_busy <= 1'b1;
            read_element <= 4'd0;
            read_zone <= burst_zone;
            read_bank <= active_bank;
        end else if (read_busy) begin
            read_element <= read_element + 4'd1;
            if (read_element == 4'd15) begin
                read_busy <= 1'b0;
            end
        end
    end

    // read tracking: SRAM input register, macro access, capture
    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            address_valid <= 1'b0;
            address_bank <= 1'b0;
            address_element <= 4'd0;
            access_valid <= 1'b0;
            access_bank <= 1'b0;
            access_element <= 4'd0;
            capture_valid <= 1'b0;
            capture_bank <= 1'b0;
            capture_element <= 4'd0;
        end else begin
            address_valid <= read_busy;
            address_bank <= read_bank;
            address_element <= read_element;
            access_valid <= address_valid;
            access_bank <= address_bank;
            access_element <= address_element;
            capture_valid <= access_valid;
            capture_bank <= access_bank;
            capture_element <= access_element;
        end
    end

    wire write_here = slope_write & (write_address[9:8] == TILE);

    // bank 0 and bank 1
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : bank_column
            wire        read_issue = read_busy & (read_bank == bank);
            wire        write_issue = write_here & (write_address[10] == bank);
            wire        access_clock;
            wire        capture_clock;
            wire [31:0] read_data;
            reg         memory_enable;
            reg         write_enable;
            reg         read_enable;
            reg  [7:0]  address;
            reg  [31:0] data_in;
            reg  [31:0] captured;

            // SRAM input registers have no reset, so that a reset never
            // changes them between clock edges. Their enables come from
            // registers that the synchronized reset clears.
            always @(posedge core_clk) begin
                memory_enable <= read_issue | write_issue;
                write_enable <= write_issue;
                read_enable <= read_issue;
            end

            tgc_clock_gate u_access_gate (
                .clock       (core_clk),
                .enable      (read_issue | write_issue),
                .test_enable (scan_enable),
                .gated_clock (access_clock)
            );

            always @(posedge access_clock) begin
                address <= read_issue ? {read_zone, read_element} : write_address[7:0];
                data_in <= write_data;
            end

            tgc_sram_256x32 u_sram (
                .clock         (core_clk),
                .memory_enable (memory_enable),
                .write_enable  (write_enable),
                .read_enable   (read_enable),
                .address       (address),
                .write_data    (data_in),
                .read_data     (read_data)
            );

            // capture register at the macro, with no logic on its D
            tgc_clock_gate u_capture_gate (
                .clock       (core_clk),
                .enable      (access_valid & (access_bank == bank)),
                .test_enable (scan_enable),
                .gated_clock (capture_clock)
            );

            always @(posedge capture_clock) begin
                captured <= read_data;
            end

            assign capture_data[32*bank+31:32*bank] = captured;
        end
    endgenerate

    // slope feeder, bank selected after capture
    wire feeder_clock;

    tgc_clock_gate u_feeder_gate (
        .clock       (core_clk),
        .enable      (capture_valid),
        .test_enable (scan_enable),
        .gated_clock (feeder_clock)
    );

    always @(posedge feeder_clock) begin
        slope_data <= capture_bank ? capture_data[63:32] : capture_data[31:0];
        slope_element <= capture_element;
    end

    always @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            slope_valid <= 1'b0;
        end else begin
            slope_valid <= capture_valid;
        end
    end

endmodule
