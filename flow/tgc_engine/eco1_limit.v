// Clip check of one tile's output sum, mapped on its own so that its cells
// stay beside that tile's output register.
(* keep_hierarchy *)
module tgc_engine_eco1_limit (
    input  wire [15:0] sum,
    output wire        at_limit
);

    assign at_limit = (sum == 16'h8000) | (sum == 16'h7fff);

endmodule
