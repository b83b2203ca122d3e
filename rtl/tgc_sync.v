// Two-flop synchronizer, one independent chain per bit
module tgc_sync #(
    parameter WIDTH = 1
) (
    input  wire             clock,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] data_in,
    output reg  [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] first_stage;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= {WIDTH{1'b0}};
            data_out <= {WIDTH{1'b0}};
        end else begin
            first_stage <= data_in;
            data_out <= first_stage;
        end
    end

endmodule
