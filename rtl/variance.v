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
    output wire [127:0] var_cost
);

    // With a0 = 4*ref, D = q1 - q0 and E = 2*a0 - q0 - q1 the cost is
    // V = (3*D^2 + E^2) / 2, which equals 3*(a0^2+q0^2+q1^2) - (a0+q0+q1)^2
    // and needs two squares instead of four.
    //
    // A vector is worked on in two halves, channels 0-3 in the cycle view 1
    // is at the input and channels 4-7 in the next. Every slot has a tap
    // read cycle of its own and views alternate, so view 1 slots are at
    // least two cycles apart and the halves never collide. One set of
    // arithmetic then serves all eight channels.

    // ------------------------------------------------------------------
    // Reference read and view 0 capture
    // ------------------------------------------------------------------

    // The reference word of every vector is read while its view 0 slot
    // is at the input and is valid in the following cycle only
    assign ref_ce   = int_valid & ~int_view;
    assign ref_addr = int_pixel;

    reg         reference_pending;
    reg  [79:0] view0_q;
    reg  [63:0] reference;

    always @(posedge clk) begin
        if (!rst_n)
            reference_pending <= 1'b0;
        else
            reference_pending <= int_valid & ~int_view;
    end

    wire view0_clk;
    wire reference_clk;

    clock_gate u_gate_view0 (
        .clk         (clk),
        .enable      (int_valid & ~int_view),
        .test_enable (scan_en),
        .gated_clk   (view0_clk)
    );

    clock_gate u_gate_reference (
        .clk         (clk),
        .enable      (reference_pending),
        .test_enable (scan_en),
        .gated_clk   (reference_clk)
    );

    always @(posedge view0_clk)
        view0_q <= int_q;

    always @(posedge reference_clk)
        reference <= ref_rdata;

    // ------------------------------------------------------------------
    // Stage 1: differences
    // ------------------------------------------------------------------

    wire first_half = int_valid & int_view;
    reg  second_half;

    reg  [39:0] view1_upper;
    reg         stage1_valid;
    reg         stage1_second;
    reg         stage1_last;
    reg  [43:0] stage1_difference;
    reg  [47:0] stage1_spread;

    // When view 1 directly follows view 0 the reference word is still on
    // the read port
    wire [31:0] reference_now = reference_pending ? ref_rdata[31:0] : reference[31:0];

    wire [39:0] q1_half  = second_half ? view1_upper      : int_q[39:0];
    wire [39:0] q0_half  = second_half ? view0_q[79:40]   : view0_q[39:0];
    wire [31:0] ref_half = second_half ? reference[63:32] : reference_now[31:0];

    // D and E are registered as sign and x ^ sign, ready for squaring
    wire [43:0] difference;
    wire [47:0] spread;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_stage1
            wire [9:0]  q0    = q0_half[10*k +: 10];
            wire [9:0]  q1    = q1_half[10*k +: 10];
            wire [7:0]  value = ref_half[8*k +: 8];
            wire [11:0] spread_sum;
            wire [11:0] spread_carry;
            wire [10:0] difference_value;
            wire [11:0] spread_value;

            // D = q1 + ~q0 + 1
            prefix_adder #(.WIDTH(11)) u_difference (
                .a        ({q1[9], q1}),
                .b        (~{q0[9], q0}),
                .carry_in (1'b1),
                .sum      (difference_value)
            );

            // E = 8*ref + ~q0 + ~q1 + 2. One of the two ones goes into the
            // empty bit 0 of the carry row, the other into the carry input.
            carry_save_tree #(.WIDTH(12), .ROWS(3)) u_spread_tree (
                .rows  ({{value[7], value, 3'd0}, ~{{2{q0[9]}}, q0}, ~{{2{q1[9]}}, q1}}),
                .sum   (spread_sum),
                .carry (spread_carry)
            );

            prefix_adder #(.WIDTH(12)) u_spread (
                .a        (spread_sum),
                .b        ({spread_carry[11:1], 1'b1}),
                .carry_in (1'b1),
                .sum      (spread_value)
            );

            assign difference[11*k +: 11] = {difference_value[10], difference_value[9:0] ^ {10{difference_value[10]}}};
            assign spread[12*k +: 12]     = {spread_value[11], spread_value[10:0] ^ {11{spread_value[11]}}};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            second_half   <= 1'b0;
            stage1_valid  <= 1'b0;
            stage1_second <= 1'b0;
        end else begin
            second_half   <= first_half;
            stage1_valid  <= first_half | second_half;
            stage1_second <= second_half;
        end
    end

    wire stage1_clk;

    clock_gate u_gate_stage1 (
        .clk         (clk),
        .enable      (first_half | second_half),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    // The upper half of view 1 is only needed in the cycle after it was
    // taken, so loading it again in the second half does no harm
    always @(posedge stage1_clk) begin
        view1_upper       <= int_q[79:40];
        stage1_last       <= second_half ? stage1_last : int_last;
        stage1_difference <= difference;
        stage1_spread     <= spread;
    end

    // ------------------------------------------------------------------
    // Stage 2: squares
    // ------------------------------------------------------------------

    reg          stage2_valid;
    reg          stage2_second;
    reg          stage2_last;
    reg  [263:0] stage2_rows;

    wire [263:0] merged_rows;

    // 3*D^2 + E^2 is left as three rows. The last 3:2 layer runs in stage 3,
    // which has the slack for it.
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_stage2
            wire [19:0] difference_sum;
            wire [19:0] difference_carry;
            wire [21:0] spread_sum;
            wire [21:0] spread_carry;

            signed_square #(.WIDTH(11)) u_difference (
                .folded       (stage1_difference[11*k +: 10]),
                .sign         (stage1_difference[11*k + 10]),
                .square_sum   (difference_sum),
                .square_carry (difference_carry)
            );

            signed_square #(.WIDTH(12)) u_spread (
                .folded       (stage1_spread[12*k +: 11]),
                .sign         (stage1_spread[12*k + 11]),
                .square_sum   (spread_sum),
                .square_carry (spread_carry)
            );

            wire [21:0] first_sum;
            wire [21:0] first_carry;
            wire [21:0] second_sum;
            wire [21:0] second_carry;

            carry_save_tree #(.WIDTH(22), .ROWS(3)) u_merge_first (
                .rows  ({{2'd0, difference_sum}, {2'd0, difference_carry}, {1'b0, difference_sum, 1'b0}}),
                .sum   (first_sum),
                .carry (first_carry)
            );

            carry_save_tree #(.WIDTH(22), .ROWS(3)) u_merge_second (
                .rows  ({{1'b0, difference_carry, 1'b0}, spread_sum, spread_carry}),
                .sum   (second_sum),
                .carry (second_carry)
            );

            carry_save_tree #(.WIDTH(22), .ROWS(3)) u_merge_third (
                .rows  ({first_sum, first_carry, second_sum}),
                .sum   (merged_rows[66*k +: 22]),
                .carry (merged_rows[66*k + 22 +: 22])
            );

            assign merged_rows[66*k + 44 +: 22] = second_carry;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid  <= 1'b0;
            stage2_second <= 1'b0;
        end else begin
            stage2_valid  <= stage1_valid;
            stage2_second <= stage1_second;
        end
    end

    wire stage2_clk;

    clock_gate u_gate_stage2 (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always @(posedge stage2_clk) begin
        stage2_last <= stage1_last;
        stage2_rows <= merged_rows;
    end

    // ------------------------------------------------------------------
    // Stage 3: add, shift and saturate
    // ------------------------------------------------------------------

    // Stage code 3 is reserved and runs as stage 3
    wire [2:0] shift = (task_stage == 2'd0) ? cfg_shift1 :
                       (task_stage == 2'd1) ? cfg_shift2 : cfg_shift3;

    wire [63:0] cost;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_stage3
            wire [21:0] final_sum;
            wire [21:0] final_carry;
            wire [21:0] twice;

            carry_save_tree #(.WIDTH(22), .ROWS(3)) u_tree (
                .rows  (stage2_rows[66*k +: 66]),
                .sum   (final_sum),
                .carry (final_carry)
            );

            prefix_adder #(.WIDTH(22)) u_adder (
                .a        (final_sum),
                .b        (final_carry),
                .carry_in (1'b0),
                .sum      (twice)
            );

            wire [20:0] full   = twice[21:1];
            wire [20:0] scaled = full >> shift;

            assign cost[16*k +: 16] = (|scaled[20:16]) ? 16'hFFFF : scaled[15:0];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            var_valid <= 1'b0;
        else
            var_valid <= stage2_valid & stage2_second;
    end

    wire lower_clk;
    wire upper_clk;

    clock_gate u_gate_lower (
        .clk         (clk),
        .enable      (stage2_valid & ~stage2_second),
        .test_enable (scan_en),
        .gated_clk   (lower_clk)
    );

    clock_gate u_gate_upper (
        .clk         (clk),
        .enable      (stage2_valid & stage2_second),
        .test_enable (scan_en),
        .gated_clk   (upper_clk)
    );

    reg  [63:0] cost_lower;
    reg  [63:0] cost_upper;

    always @(posedge lower_clk)
        cost_lower <= cost;

    always @(posedge upper_clk) begin
        cost_upper <= cost;
        var_last   <= stage2_last;
    end

    assign var_cost = {cost_upper, cost_lower};

endmodule
