// ------------------------------------------------------------------
// signed_square.v  Folded square in carry-save form
// ------------------------------------------------------------------

module signed_square #(
    parameter WIDTH = 11
) (
    input  wire [WIDTH-2:0]   folded,
    input  wire               sign,
    output wire [2*WIDTH-3:0] square_sum,
    output wire [2*WIDTH-3:0] square_carry
);

    // The value x arrives as its sign s and y = x ^ s, so |x| = y + s and
    // x^2 = y^2 + 2*s*y + s. The value -2^(WIDTH-1) is excluded, which
    // keeps the result in 2*WIDTH-2 bits.
    localparam N    = WIDTH - 1;
    localparam OUT  = 2 * WIDTH - 2;
    localparam HALF = N / 2 + 1;

    // ------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------

    // Row i holds y_i at bit 2i and y_i*y_j at bit i+j+1 for j > i, so it
    // spans bits 2i to i+N. Row i+HALF starts above the end of row i, and
    // the two share one packed row, which cuts a layer from the tree.
    wire [OUT*N-1:0] triangle;

    genvar i;
    generate
        for (i = 0; i < N; i = i + 1) begin : g_row
            wire [OUT-1:0] diagonal = {{(OUT-1){1'b0}}, 1'b1} << (2 * i);
            wire [OUT-1:0] products;

            if (i < N - 1) begin : g_products
                assign products = ({{(OUT-N){1'b0}}, folded} >> (i + 1)) << (2 * i + 2);
            end else begin : g_none
                assign products = {OUT{1'b0}};
            end

            assign triangle[OUT*i +: OUT] = {OUT{folded[i]}} & (products | diagonal);
        end
    endgenerate

    wire [OUT*(HALF+1)-1:0] rows;

    generate
        for (i = 0; i < HALF; i = i + 1) begin : g_pack
            if (i + HALF < N) begin : g_pair
                assign rows[OUT*i +: OUT] = triangle[OUT*i +: OUT] | triangle[OUT*(i+HALF) +: OUT];
            end else begin : g_single
                assign rows[OUT*i +: OUT] = triangle[OUT*i +: OUT];
            end
        end
    endgenerate

    assign rows[OUT*HALF +: OUT] = {OUT{sign}} & {{(OUT-N-1){1'b0}}, folded, 1'b1};

    // ------------------------------------------------------------------
    // Reduction
    // ------------------------------------------------------------------

    carry_save_tree #(.WIDTH(OUT), .ROWS(HALF + 1)) u_tree (
        .rows  (rows),
        .sum   (square_sum),
        .carry (square_carry)
    );

endmodule
