// ------------------------------------------------------------------
// carry_save_adder.v  Row of full adders, three operands to two
// ------------------------------------------------------------------

module carry_save_adder #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] in_a,
    input  wire [WIDTH-1:0] in_b,
    input  wire [WIDTH-1:0] in_c,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] majority = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);

    assign sum   = in_a ^ in_b ^ in_c;
    assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
