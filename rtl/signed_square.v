// ------------------------------------------------------------------
// signed_square.v  Folded square of a two's complement value
// ------------------------------------------------------------------

module signed_square #(
    parameter WIDTH = 11
) (
    input  wire [WIDTH-1:0]   value,
    output wire [2*WIDTH-3:0] square
);

    // |x| = y + s with y = x ^ s, so x^2 = y^2 + 2*s*y + s. The value
    // -2^(WIDTH-1) is excluded, which keeps the result in 2*WIDTH-2 bits.
    localparam N   = WIDTH - 1;
    localparam OUT = 2 * WIDTH - 2;

    wire         sign = value[WIDTH-1];
    wire [N-1:0] y    = value[N-1:0] ^ {N{sign}};

    // ------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------

    // Row i holds y_i at bit 2i and y_i*y_j at bit i+j+1 for j > i
    wire [OUT*(N+1)-1:0] rows;

    genvar i;
    generate
        for (i = 0; i < N; i = i + 1) begin : g_row
            wire [OUT-1:0] products = ({{(OUT-N){1'b0}}, y} >> (i + 1)) << (2 * i + 2);
            assign rows[OUT*i +: OUT] = {OUT{y[i]}} & (products | ({{(OUT-1){1'b0}}, 1'b1} << (2 * i)));
        end
    endgenerate

    assign rows[OUT*N +: OUT] = {OUT{sign}} & {{(OUT-N-1){1'b0}}, y, 1'b1};

    // ------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------

    function [OUT-1:0] add_rows;
        input [OUT*(N+1)-1:0] all;
        integer               k;
        begin
            add_rows = {OUT{1'b0}};
            for (k = 0; k <= N; k = k + 1)
                add_rows = add_rows + all[OUT*k +: OUT];
        end
    endfunction

    assign square = add_rows(rows);

endmodule
