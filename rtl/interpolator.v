// ------------------------------------------------------------------
// interpolator.v  Bilinear sample of eight INT8 channels
// ------------------------------------------------------------------

module interpolator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // Taps
    input  wire        tap_valid,
    input  wire        tap_view,
    input  wire [7:0]  tap_pixel,
    input  wire        tap_last,
    input  wire [63:0] tap_a,
    input  wire [63:0] tap_b,
    input  wire [63:0] tap_g,
    input  wire [63:0] tap_h,
    input  wire [3:0]  tap_fx,
    input  wire [3:0]  tap_fy,

    // Samples
    output reg         int_valid,
    output reg         int_view,
    output reg  [7:0]  int_pixel,
    output reg         int_last,
    output reg  [79:0] int_q
);

    // ------------------------------------------------------------------
    // Blend rows
    // ------------------------------------------------------------------

    // (16-w)*near + w*far is near plus one row per weight bit, each row
    // being near or far. Operands carry an offset that makes them
    // unsigned, so no row needs sign extension and no step is subtracted.
    function [59:0] narrow_rows;
        input [7:0] near;
        input [7:0] far;
        input [3:0] weight;
        integer     i;
        begin
            narrow_rows[11:0] = {4'd0, near};
            for (i = 0; i < 4; i = i + 1)
                narrow_rows[12*(i+1) +: 12] = {4'd0, weight[i] ? far : near} << i;
        end
    endfunction

    function [79:0] wide_rows;
        input [11:0] near;
        input [11:0] far;
        input [3:0]  weight;
        integer      i;
        begin
            wide_rows[15:0] = {4'd0, near};
            for (i = 0; i < 4; i = i + 1)
                wide_rows[16*(i+1) +: 16] = {4'd0, weight[i] ? far : near} << i;
        end
    endfunction

    // ------------------------------------------------------------------
    // Stage 1: horizontal blend
    // ------------------------------------------------------------------

    wire stage1_clk;

    clock_gate u_gate_stage1 (
        .clk         (clk),
        .enable      (tap_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    reg         stage1_valid;
    reg         stage1_view;
    reg  [7:0]  stage1_pixel;
    reg         stage1_last;
    reg  [3:0]  stage1_fy;
    reg  [95:0] stage1_top;
    reg  [95:0] stage1_bottom;

    // Flipping the sign bit adds 128 to a tap, so the blend holds the
    // value plus 16*128, which is kept as the stage 1 result.
    wire [95:0] top;
    wire [95:0] bottom;

    genvar j, side;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_horizontal
            for (side = 0; side < 2; side = side + 1) begin : g_side
                wire [7:0]  left  = (side ? tap_g[8*j +: 8] : tap_a[8*j +: 8]) ^ 8'h80;
                wire [7:0]  right = (side ? tap_h[8*j +: 8] : tap_b[8*j +: 8]) ^ 8'h80;
                wire [11:0] partial_sum;
                wire [11:0] partial_carry;
                wire [11:0] blend;

                carry_save_tree #(.WIDTH(12), .ROWS(5)) u_tree (
                    .rows  (narrow_rows(left, right, tap_fx)),
                    .sum   (partial_sum),
                    .carry (partial_carry)
                );

                prefix_adder #(.WIDTH(12)) u_adder (
                    .a        (partial_sum),
                    .b        (partial_carry),
                    .carry_in (1'b0),
                    .sum      (blend)
                );

                if (side == 0) begin : g_top
                    assign top[12*j +: 12] = blend;
                end else begin : g_bottom
                    assign bottom[12*j +: 12] = blend;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            stage1_valid <= 1'b0;
        else
            stage1_valid <= tap_valid;
    end

    always @(posedge stage1_clk) begin
        stage1_view   <= tap_view;
        stage1_pixel  <= tap_pixel;
        stage1_last   <= tap_last;
        stage1_fy     <= tap_fy;
        stage1_top    <= top;
        stage1_bottom <= bottom;
    end

    // ------------------------------------------------------------------
    // Stage 2: vertical blend and rounding
    // ------------------------------------------------------------------

    wire stage2_clk;

    clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    wire [79:0] q;

    // The blend carries 16*2048 from the stage 1 offsets. The constant row
    // adds 0x8000, which cancels it modulo 2^16, and 32, which makes
    // floor(sum/64) round half up. On an exact tie that result is odd
    // exactly when it overshoots the even neighbour, so clearing bit 0
    // gives round half to even.
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_vertical
            wire [15:0] partial_sum;
            wire [15:0] partial_carry;
            wire [15:0] sum;

            carry_save_tree #(.WIDTH(16), .ROWS(6)) u_tree (
                .rows  ({16'h8020, wide_rows(stage1_top[12*j +: 12], stage1_bottom[12*j +: 12], stage1_fy)}),
                .sum   (partial_sum),
                .carry (partial_carry)
            );

            prefix_adder #(.WIDTH(16)) u_adder (
                .a        (partial_sum),
                .b        (partial_carry),
                .carry_in (1'b0),
                .sum      (sum)
            );

            wire tie = (sum[5:0] == 6'd0);

            assign q[10*j +: 10] = {sum[15:7], sum[6] & ~tie};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            int_valid <= 1'b0;
        else
            int_valid <= stage1_valid;
    end

    always @(posedge stage2_clk) begin
        int_view  <= stage1_view;
        int_pixel <= stage1_pixel;
        int_last  <= stage1_last;
        int_q     <= q;
    end

endmodule
