// ------------------------------------------------------------------
// reciprocal.v  Depth normalization, seed and Newton-Raphson step
// ------------------------------------------------------------------

module reciprocal #(
    parameter TAG_WIDTH = 10
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 hold,
    input  wire                 scan_en,

    input  wire                 in_valid,
    input  wire [TAG_WIDTH-1:0] in_tag,
    input  wire [35:0]          in_x,
    input  wire [35:0]          in_y,
    input  wire [35:0]          in_z,

    output reg                  out_valid,
    output reg  [TAG_WIDTH-1:0] out_tag,
    output reg                  out_outside,
    output reg  [26:0]          out_xt,
    output reg  [26:0]          out_yt,
    output reg  [16:0]          out_r1
);

    genvar i;
    integer k;

    // ------------------------------------------------------------------
    // Stage 1: leading one and range check
    // ------------------------------------------------------------------

    // smear[i] is set when Z has a one at or above bit i. Xt fits in 27
    // bits exactly when X fits in 12 + p signed bits, so a magnitude bit
    // 11 + k of X overflows when smear[k+1] is clear.

    wire [35:0] smear;
    wire [34:0] leading_one;
    reg  [5:0]  lead_position;

    assign smear[35] = 1'b0;

    generate
        for (i = 0; i < 35; i = i + 1) begin : smear_bit
            assign smear[i]       = |in_z[34:i];
            assign leading_one[i] = smear[i] & ~smear[i+1];
        end
    endgenerate

    always @* begin
        lead_position = 6'd0;
        for (k = 0; k < 35; k = k + 1)
            lead_position = lead_position | ({6{leading_one[k]}} & k[5:0]);
    end

    wire [24:0] x_magnitude = in_x[35:11] ^ {25{in_x[35]}};
    wire [24:0] y_magnitude = in_y[35:11] ^ {25{in_y[35]}};
    wire        x_overflow  = |(x_magnitude & ~smear[25:1]);
    wire        y_overflow  = |(y_magnitude & ~smear[25:1]);
    wire        z_positive  = ~in_z[35] & smear[0];

    wire lead_clk;
    reg                 lead_valid;
    reg [TAG_WIDTH-1:0] lead_tag;
    reg                 lead_outside;
    reg [5:0]           lead_shift;
    reg [35:0]          lead_x;
    reg [35:0]          lead_y;
    reg [34:0]          lead_z;

    clock_gate u_lead_gate (
        .clk         (clk),
        .enable      (!rst_n | (!hold & (in_valid | lead_valid))),
        .test_enable (scan_en),
        .gated_clk   (lead_clk)
    );

    always @(posedge lead_clk) begin
        if (!rst_n)
            lead_valid <= 1'b0;
        else
            lead_valid <= in_valid;
    end

    always @(posedge lead_clk) begin
        lead_tag     <= in_tag;
        lead_outside <= ~z_positive | x_overflow | y_overflow;
        lead_shift   <= lead_position;
        lead_x       <= in_x;
        lead_y       <= in_y;
        lead_z       <= in_z[34:0];
    end

    // ------------------------------------------------------------------
    // Stage 2: normalization and seed
    // ------------------------------------------------------------------

    wire signed [50:0] x_scaled = $signed({lead_x, 15'd0}) >>> lead_shift;
    wire signed [50:0] y_scaled = $signed({lead_y, 15'd0}) >>> lead_shift;
    wire        [49:0] z_scaled = {lead_z, 15'd0} >> lead_shift;
    wire        [15:0] mantissa = z_scaled[15:0];

    // Seed table, floor(2^24 / (257 + 2i))
    wire [16*128-1:0] seed_table;
    wire [15:0]       seed = seed_table[16*mantissa[14:8] +: 16];

    generate
        for (i = 0; i < 128; i = i + 1) begin : seed_entry
            localparam [15:0] ENTRY = (1 << 24) / (257 + 2 * i);
            assign seed_table[16*i +: 16] = ENTRY;
        end
    endgenerate

    wire norm_clk;
    reg                 norm_valid;
    reg [TAG_WIDTH-1:0] norm_tag;
    reg                 norm_outside;
    reg [15:0]          norm_mantissa;
    reg [15:0]          norm_seed;
    reg [26:0]          norm_xt;
    reg [26:0]          norm_yt;

    clock_gate u_norm_gate (
        .clk         (clk),
        .enable      (!rst_n | (!hold & (lead_valid | norm_valid))),
        .test_enable (scan_en),
        .gated_clk   (norm_clk)
    );

    always @(posedge norm_clk) begin
        if (!rst_n)
            norm_valid <= 1'b0;
        else
            norm_valid <= lead_valid;
    end

    always @(posedge norm_clk) begin
        norm_tag      <= lead_tag;
        norm_outside  <= lead_outside;
        norm_mantissa <= mantissa;
        norm_seed     <= seed;
        norm_xt       <= x_scaled[26:0];
        norm_yt       <= y_scaled[26:0];
    end

    // ------------------------------------------------------------------
    // Stage 3: estimate tree, m times r0
    // ------------------------------------------------------------------

    wire [31:0] estimate_tree_sum;
    wire [31:0] estimate_tree_carry;

    booth_multiplier #(
        .MULTIPLICAND_WIDTH  (16),
        .MULTIPLICAND_SIGNED (0),
        .PRODUCT_WIDTH       (32)
    ) u_estimate_tree (
        .multiplier   ({1'b0, norm_mantissa}),
        .multiplicand (norm_seed),
        .sum          (estimate_tree_sum),
        .carry        (estimate_tree_carry)
    );

    wire estimate_clk;
    reg                 estimate_valid;
    reg [TAG_WIDTH-1:0] estimate_tag;
    reg                 estimate_outside;
    reg [31:0]          estimate_sum;
    reg [31:0]          estimate_carry;
    reg [15:0]          estimate_seed;
    reg [26:0]          estimate_xt;
    reg [26:0]          estimate_yt;

    clock_gate u_estimate_gate (
        .clk         (clk),
        .enable      (!rst_n | (!hold & (norm_valid | estimate_valid))),
        .test_enable (scan_en),
        .gated_clk   (estimate_clk)
    );

    always @(posedge estimate_clk) begin
        if (!rst_n)
            estimate_valid <= 1'b0;
        else
            estimate_valid <= norm_valid;
    end

    always @(posedge estimate_clk) begin
        estimate_tag     <= norm_tag;
        estimate_outside <= norm_outside;
        estimate_sum     <= estimate_tree_sum;
        estimate_carry   <= estimate_tree_carry;
        estimate_seed    <= norm_seed;
        estimate_xt      <= norm_xt;
        estimate_yt      <= norm_yt;
    end

    // ------------------------------------------------------------------
    // Stage 4: error term f = (2^32 - t) >> 15
    // ------------------------------------------------------------------

    // 2^32 - t is formed as ~sum + ~carry + 2, which is exact because
    // 0 < t < 2^32 for every seed entry.

    wire [31:0] negate_sum;
    wire [31:0] negate_carry;
    wire [31:0] error_full;

    carry_save_adder #(.WIDTH(32)) u_negate (
        .in_a  (~estimate_sum),
        .in_b  (~estimate_carry),
        .in_c  (32'd2),
        .sum   (negate_sum),
        .carry (negate_carry)
    );

    prefix_adder #(.WIDTH(32)) u_error_adder (
        .a        (negate_sum),
        .b        (negate_carry),
        .carry_in (1'b0),
        .sum      (error_full)
    );

    wire error_clk;
    reg                 error_valid;
    reg [TAG_WIDTH-1:0] error_tag;
    reg                 error_outside;
    reg [16:0]          error_term;
    reg [15:0]          error_seed;
    reg [26:0]          error_xt;
    reg [26:0]          error_yt;

    clock_gate u_error_gate (
        .clk         (clk),
        .enable      (!rst_n | (!hold & (estimate_valid | error_valid))),
        .test_enable (scan_en),
        .gated_clk   (error_clk)
    );

    always @(posedge error_clk) begin
        if (!rst_n)
            error_valid <= 1'b0;
        else
            error_valid <= estimate_valid;
    end

    always @(posedge error_clk) begin
        error_tag     <= estimate_tag;
        error_outside <= estimate_outside;
        error_term    <= error_full[31:15];
        error_seed    <= estimate_seed;
        error_xt      <= estimate_xt;
        error_yt      <= estimate_yt;
    end

    // ------------------------------------------------------------------
    // Stage 5: refine tree, r0 times f
    // ------------------------------------------------------------------

    wire [32:0] refine_tree_sum;
    wire [32:0] refine_tree_carry;

    booth_multiplier #(
        .MULTIPLICAND_WIDTH  (16),
        .MULTIPLICAND_SIGNED (0),
        .PRODUCT_WIDTH       (33)
    ) u_refine_tree (
        .multiplier   (error_term),
        .multiplicand (error_seed),
        .sum          (refine_tree_sum),
        .carry        (refine_tree_carry)
    );

    wire refine_clk;
    reg                 refine_valid;
    reg [TAG_WIDTH-1:0] refine_tag;
    reg                 refine_outside;
    reg [32:0]          refine_sum;
    reg [32:0]          refine_carry;
    reg [26:0]          refine_xt;
    reg [26:0]          refine_yt;

    clock_gate u_refine_gate (
        .clk         (clk),
        .enable      (!rst_n | (!hold & (error_valid | refine_valid))),
        .test_enable (scan_en),
        .gated_clk   (refine_clk)
    );

    always @(posedge refine_clk) begin
        if (!rst_n)
            refine_valid <= 1'b0;
        else
            refine_valid <= error_valid;
    end

    always @(posedge refine_clk) begin
        refine_tag     <= error_tag;
        refine_outside <= error_outside;
        refine_sum     <= refine_tree_sum;
        refine_carry   <= refine_tree_carry;
        refine_xt      <= error_xt;
        refine_yt      <= error_yt;
    end

    // ------------------------------------------------------------------
    // Stage 6: r1 = (r0 * f) >> 16
    // ------------------------------------------------------------------

    wire [32:0] refined;

    prefix_adder #(.WIDTH(33)) u_refine_adder (
        .a        (refine_sum),
        .b        (refine_carry),
        .carry_in (1'b0),
        .sum      (refined)
    );

    wire out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (!rst_n | (!hold & (refine_valid | out_valid))),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= refine_valid;
    end

    always @(posedge out_clk) begin
        out_tag     <= refine_tag;
        out_outside <= refine_outside;
        out_r1      <= refined[32:16];
        out_xt      <= refine_xt;
        out_yt      <= refine_yt;
    end

endmodule
