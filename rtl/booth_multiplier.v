// ------------------------------------------------------------------
// booth_multiplier.v  Radix-4 Booth array to carry-save form
// ------------------------------------------------------------------

module booth_multiplier #(
    parameter MULTIPLICAND_WIDTH  = 24,
    parameter MULTIPLICAND_SIGNED = 1,
    parameter PRODUCT_WIDTH       = 52
) (
    input  wire [16:0]                   multiplier,
    input  wire [MULTIPLICAND_WIDTH-1:0] multiplicand,
    output wire [PRODUCT_WIDTH-1:0]      sum,
    output wire [PRODUCT_WIDTH-1:0]      carry
);

    // Sum and carry add to the product modulo 2^PRODUCT_WIDTH. The multiplier
    // is unsigned, so the top digit is never negative and nine rows suffice.

    localparam DIGITS   = 9;
    localparam EXTENDED = MULTIPLICAND_SIGNED ? MULTIPLICAND_WIDTH : MULTIPLICAND_WIDTH + 1;
    localparam ROW      = EXTENDED + 1;
    localparam P        = PRODUCT_WIDTH;
    localparam WIDE     = PRODUCT_WIDTH + ROW + 2 * DIGITS + 4;

    localparam [WIDE-1:0] UPPER_ONES = {WIDE{1'b1}} << (ROW + 2 * DIGITS - 1);

    genvar j;

    // ------------------------------------------------------------------
    // Multiplicand, once and twice
    // ------------------------------------------------------------------

    wire           sign_bit = MULTIPLICAND_SIGNED ? multiplicand[MULTIPLICAND_WIDTH-1] : 1'b0;
    wire [ROW-1:0] single   = {{(ROW - MULTIPLICAND_WIDTH){sign_bit}}, multiplicand};
    wire [ROW-1:0] double   = {single[ROW-2:0], 1'b0};

    // ------------------------------------------------------------------
    // Booth digits and partial product rows
    // ------------------------------------------------------------------

    // Each row has its sign bit inverted and the sign extension constant
    // folded into fixed ones, so that no column is higher than nine bits.
    // The negate bit of digit j sits in the gap at the bottom of row j+1.

    wire [18:0]          window_bits = {1'b0, multiplier, 1'b0};
    wire [DIGITS-1:0]    negative;
    wire [DIGITS*P-1:0]  rows;

    generate
        for (j = 0; j < DIGITS; j = j + 1) begin : digit
            wire [2:0]     window = window_bits[2*j+2:2*j];
            wire           one    = window[1] ^ window[0];
            wire           two    = (window[2] & ~window[1] & ~window[0]) |
                                    (~window[2] & window[1] & window[0]);
            wire [ROW-1:0] partial = (({ROW{one}} & single) | ({ROW{two}} & double)) ^
                                     {ROW{window[2]}};
            wire [WIDE-1:0] placed;

            assign negative[j] = window[2];

            if (j == 0) begin : first
                assign placed = {{(WIDE - ROW - 2){1'b0}}, ~partial[ROW-1], partial[ROW-1],
                                 partial[ROW-1], partial[ROW-2:0]} | UPPER_ONES;
            end else begin : other
                assign placed = ({{(WIDE - ROW - 1){1'b0}}, 1'b1, ~partial[ROW-1],
                                  partial[ROW-2:0]} << (2 * j)) |
                                ({{(WIDE - 1){1'b0}}, negative[j-1]} << (2 * j - 2));
            end

            assign rows[j*P +: P] = placed[P-1:0];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Compressor tree, nine rows in four levels
    // ------------------------------------------------------------------

    wire [P-1:0] level1_sum_a, level1_carry_a;
    wire [P-1:0] level1_sum_b, level1_carry_b;
    wire [P-1:0] level1_sum_c, level1_carry_c;
    wire [P-1:0] level2_sum_a, level2_carry_a;
    wire [P-1:0] level2_sum_b, level2_carry_b;
    wire [P-1:0] level3_sum,   level3_carry;

    carry_save_adder #(.WIDTH(P)) u_level1_a (
        .in_a  (rows[0*P +: P]),
        .in_b  (rows[1*P +: P]),
        .in_c  (rows[2*P +: P]),
        .sum   (level1_sum_a),
        .carry (level1_carry_a)
    );

    carry_save_adder #(.WIDTH(P)) u_level1_b (
        .in_a  (rows[3*P +: P]),
        .in_b  (rows[4*P +: P]),
        .in_c  (rows[5*P +: P]),
        .sum   (level1_sum_b),
        .carry (level1_carry_b)
    );

    carry_save_adder #(.WIDTH(P)) u_level1_c (
        .in_a  (rows[6*P +: P]),
        .in_b  (rows[7*P +: P]),
        .in_c  (rows[8*P +: P]),
        .sum   (level1_sum_c),
        .carry (level1_carry_c)
    );

    carry_save_adder #(.WIDTH(P)) u_level2_a (
        .in_a  (level1_sum_a),
        .in_b  (level1_carry_a),
        .in_c  (level1_sum_b),
        .sum   (level2_sum_a),
        .carry (level2_carry_a)
    );

    carry_save_adder #(.WIDTH(P)) u_level2_b (
        .in_a  (level1_carry_b),
        .in_b  (level1_sum_c),
        .in_c  (level1_carry_c),
        .sum   (level2_sum_b),
        .carry (level2_carry_b)
    );

    carry_save_adder #(.WIDTH(P)) u_level3 (
        .in_a  (level2_sum_a),
        .in_b  (level2_carry_a),
        .in_c  (level2_sum_b),
        .sum   (level3_sum),
        .carry (level3_carry)
    );

    carry_save_adder #(.WIDTH(P)) u_level4 (
        .in_a  (level3_sum),
        .in_b  (level3_carry),
        .in_c  (level2_carry_b),
        .sum   (sum),
        .carry (carry)
    );

endmodule
