// ------------------------------------------------------------------
// variance.v  Three-sample variance cost per channel
// ------------------------------------------------------------------

module variance (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Samples
    input  wire         int_valid,
    input  wire         int_view,
    input  wire [7:0]   int_pixel,
    input  wire         int_last,
    input  wire [79:0]  int_q,

    // Reference tile read port
    output wire         ref_ce,
    output wire [7:0]   ref_addr,
    input  wire [63:0]  ref_rdata,

    // Configuration
    input  wire [2:0]   cfg_shift1,
    input  wire [2:0]   cfg_shift2,
    input  wire [2:0]   cfg_shift3,
    input  wire [1:0]   task_stage,

    // Cost vector
    output reg          var_valid,
    output reg          var_last,
    output reg  [127:0] var_cost
);

    // With a0 = 4*ref, D = q1 - q0 and E = 2*a0 - q0 - q1 the cost is
    // V = (3*D^2 + E^2) / 2, which equals 3*(a0^2+q0^2+q1^2) - (a0+q0+q1)^2
    // and needs two squares instead of four.

    // ------------------------------------------------------------------
    // Stage 1: view 0 kept, view 1 differenced
    // ------------------------------------------------------------------

    // The reference word of every vector is read while its view 0 slot
    // sits at the input, and arrives while that slot is in stage 1
    assign ref_ce   = int_valid & ~int_view;
    assign ref_addr = int_pixel;

    wire view0_clk;
    wire stage1_clk;

    clock_gate u_gate_view0 (
        .clk         (clk),
        .enable      (int_valid & ~int_view),
        .test_enable (scan_en),
        .gated_clk   (view0_clk)
    );

    clock_gate u_gate_stage1 (
        .clk         (clk),
        .enable      (int_valid & int_view),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    reg  [79:0] view0_q;
    reg         stage1_valid;
    reg         stage1_view;
    reg         stage1_last;
    reg  [87:0] stage1_difference;
    reg  [87:0] stage1_sum;

    wire [87:0] difference;
    wire [87:0] sum;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_stage1
            wire signed [9:0] q0 = view0_q[10*j +: 10];
            wire signed [9:0] q1 = int_q[10*j +: 10];

            assign difference[11*j +: 11] = q1 - q0;
            assign sum[11*j +: 11]        = q0 + q1;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_view  <= 1'b0;
        end else begin
            stage1_valid <= int_valid;
            stage1_view  <= int_view;
        end
    end

    always @(posedge view0_clk)
        view0_q <= int_q;

    always @(posedge stage1_clk) begin
        stage1_last       <= int_last;
        stage1_difference <= difference;
        stage1_sum        <= sum;
    end

    // ------------------------------------------------------------------
    // Stage 2: squares
    // ------------------------------------------------------------------

    // The reference word is captured in the one cycle it is valid
    wire reference_clk;
    wire stage2_clk;

    clock_gate u_gate_reference (
        .clk         (clk),
        .enable      (stage1_valid & ~stage1_view),
        .test_enable (scan_en),
        .gated_clk   (reference_clk)
    );

    clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (stage1_valid & stage1_view),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    reg  [63:0]  reference;
    reg          stage2_valid;
    reg          stage2_last;
    reg  [159:0] stage2_difference_square;
    reg  [175:0] stage2_spread_square;

    wire [159:0] difference_square;
    wire [175:0] spread_square;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_stage2
            wire signed [7:0]  value  = reference[8*j +: 8];
            wire signed [10:0] total  = stage1_sum[11*j +: 11];
            wire        [11:0] spread = $signed({value, 3'd0}) - total;

            signed_square #(.WIDTH(11)) u_difference (
                .value  (stage1_difference[11*j +: 11]),
                .square (difference_square[20*j +: 20])
            );

            signed_square #(.WIDTH(12)) u_spread (
                .value  (spread),
                .square (spread_square[22*j +: 22])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            stage2_valid <= 1'b0;
        else
            stage2_valid <= stage1_valid & stage1_view;
    end

    always @(posedge reference_clk)
        reference <= ref_rdata;

    always @(posedge stage2_clk) begin
        stage2_last              <= stage1_last;
        stage2_difference_square <= difference_square;
        stage2_spread_square     <= spread_square;
    end

    // ------------------------------------------------------------------
    // Stage 3: combine, shift and saturate
    // ------------------------------------------------------------------

    wire stage3_clk;

    clock_gate u_gate_stage3 (
        .clk         (clk),
        .enable      (stage2_valid),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    // Stage code 3 is reserved and runs as stage 3
    wire [2:0] shift = (task_stage == 2'd0) ? cfg_shift1 :
                       (task_stage == 2'd1) ? cfg_shift2 : cfg_shift3;

    wire [127:0] cost;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_stage3
            wire [19:0] difference_part = stage2_difference_square[20*j +: 20];
            wire [21:0] spread_part     = stage2_spread_square[22*j +: 22];

            wire [21:0] twice  = {1'b0, difference_part, 1'b0} + {2'd0, difference_part} + spread_part;
            wire [20:0] full   = twice[21:1];
            wire [20:0] scaled = full >> shift;

            assign cost[16*j +: 16] = (|scaled[20:16]) ? 16'hFFFF : scaled[15:0];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            var_valid <= 1'b0;
        else
            var_valid <= stage2_valid;
    end

    always @(posedge stage3_clk) begin
        var_last <= stage2_last;
        var_cost <= cost;
    end

endmodule
