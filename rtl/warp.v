// ------------------------------------------------------------------
// warp.v  Projection of a pixel hypothesis into one source view
// ------------------------------------------------------------------

module warp (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hold,
    input  wire         scan_en,

    input  wire         task_start,
    input  wire [5:0]   task_tx,
    input  wire [4:0]   task_ty,
    input  wire [9:0]   task_sx0,
    input  wire [8:0]   task_sy0,
    input  wire [9:0]   task_sx1,
    input  wire [8:0]   task_sy1,
    input  wire [287:0] cfg_terms0,
    input  wire [287:0] cfg_terms1,
    output reg          warp_ready,

    input  wire         hyp_valid,
    input  wire         hyp_view,
    input  wire [7:0]   hyp_pixel,
    input  wire         hyp_last,
    input  wire [15:0]  hyp_depth,

    output reg          wp_valid,
    output reg          wp_view,
    output reg  [7:0]   wp_pixel,
    output reg          wp_last,
    output reg  [5:0]   wp_col,
    output reg  [4:0]   wp_row,
    output reg          wp_c0_in,
    output reg          wp_c1_in,
    output reg          wp_r0_in,
    output reg          wp_r1_in,
    output reg  [3:0]   wp_fx,
    output reg  [3:0]   wp_fy
);

    localparam TAG_WIDTH = 10;
    localparam LAST_STEP = 4'd12;

    genvar k;

    // ------------------------------------------------------------------
    // Start of task
    // ------------------------------------------------------------------

    // Pixel 0 starts from 16*tx*h0 + 16*ty*h1 + h2 in each row of H, built
    // by Horner's rule through the forward difference adders in 13 steps.
    // Even steps double the sum and add a bit of tx times h0, odd steps add
    // a bit of ty times h1, and the last step scales by 16 and adds h2. The
    // init ignores the hold, because no slot is in flight between tasks.

    reg       init_busy;
    reg [3:0] init_step;
    reg       init_first;
    reg       init_odd;
    reg       init_last;
    reg [5:0] init_tx;
    reg [5:0] init_ty;

    // Step flags and the tx, ty bits come straight from flops, to keep the
    // init decode off the slot path through the operand selects
    always @(posedge clk) begin
        if (!rst_n) begin
            init_busy  <= 1'b0;
            init_step  <= 4'd0;
            init_first <= 1'b0;
            init_odd   <= 1'b0;
            init_last  <= 1'b0;
            init_tx    <= 6'd0;
            init_ty    <= 6'd0;
            warp_ready <= 1'b0;
        end else if (task_start) begin
            init_busy  <= 1'b1;
            init_step  <= 4'd0;
            init_first <= 1'b1;
            init_odd   <= 1'b0;
            init_last  <= 1'b0;
            init_tx    <= task_tx;
            init_ty    <= {1'b0, task_ty};
            warp_ready <= 1'b0;
        end else if (init_busy) begin
            init_step  <= init_step + 4'd1;
            init_first <= 1'b0;
            init_odd   <= ~init_odd;
            init_last  <= init_step == LAST_STEP - 4'd1;
            if (init_odd) begin
                init_tx <= {init_tx[4:0], 1'b0};
                init_ty <= {init_ty[4:0], 1'b0};
            end
            if (init_last) begin
                init_busy  <= 1'b0;
                warp_ready <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Forward differences
    // ------------------------------------------------------------------

    // Each view has its own adders, so that no view select sits ahead of
    // them on the slot path. The pixel index of a view moves by at most one
    // from slot to slot, so its lowest bit tells a new pixel.

    wire         slot_new_row = hyp_pixel[3:0] == 4'd0;
    wire [215:0] current_both;

    genvar v;

    generate
        for (v = 0; v < 2; v = v + 1) begin : view
            wire [215:0] view_terms = (v == 0) ? cfg_terms0[215:0] : cfg_terms1[215:0];
            wire         slot_view  = (v == 0) ? ~hyp_view : hyp_view;
            wire [107:0] next;
            wire         gated_clk;

            reg  [107:0] current;
            reg  [107:0] start;
            reg          pixel_odd;

            wire slot_step = hyp_pixel[0] ^ pixel_odd;
            wire row_step  = slot_step & slot_new_row;

            for (k = 0; k < 3; k = k + 1) begin : component
                wire [23:0] column_raw  = view_terms[24*(3*k) +: 24];
                wire [23:0] row_raw     = view_terms[24*(3*k+1) +: 24];
                wire [23:0] offset_raw  = view_terms[24*(3*k+2) +: 24];
                wire [35:0] column_term = {{12{column_raw[23]}}, column_raw};
                wire [35:0] row_term    = {{12{row_raw[23]}}, row_raw};
                wire [35:0] offset_term = {{12{offset_raw[23]}}, offset_raw};
                wire [35:0] sum_now     = current[36*k +: 36];
                wire [35:0] row_start   = start[36*k +: 36];

                reg  [35:0] operand_a;
                reg  [35:0] operand_b;

                always @* begin
                    if (init_busy) begin
                        if (init_last) begin
                            operand_a = {sum_now[31:0], 4'd0};
                            operand_b = offset_term;
                        end else if (init_odd) begin
                            operand_a = sum_now;
                            operand_b = init_ty[5] ? row_term : 36'd0;
                        end else begin
                            operand_a = init_first ? 36'd0 : {sum_now[34:0], 1'b0};
                            operand_b = init_tx[5] ? column_term : 36'd0;
                        end
                    end else if (row_step) begin
                        operand_a = row_start;
                        operand_b = row_term;
                    end else begin
                        operand_a = sum_now;
                        operand_b = slot_step ? column_term : 36'd0;
                    end
                end

                prefix_adder #(.WIDTH(36)) u_step_adder (
                    .a        (operand_a),
                    .b        (operand_b),
                    .carry_in (1'b0),
                    .sum      (next[36*k +: 36])
                );
            end

            clock_gate u_view_gate (
                .clk         (clk),
                .enable      (init_busy | (!hold & hyp_valid & slot_view)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                current <= next;
                if (init_busy | row_step)
                    start <= next;
                pixel_odd <= ~init_busy & hyp_pixel[0];
            end

            assign current_both[108*v +: 108] = current;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Stage 1: depth product trees
    // ------------------------------------------------------------------

    wire [71:0]     depth_terms = hyp_view ? cfg_terms1[287:216] : cfg_terms0[287:216];
    wire [3*52-1:0] depth_tree_sum;
    wire [3*52-1:0] depth_tree_carry;

    generate
        for (k = 0; k < 3; k = k + 1) begin : depth_product
            booth_multiplier #(
                .MULTIPLICAND_WIDTH  (24),
                .MULTIPLICAND_SIGNED (1),
                .PRODUCT_WIDTH       (52)
            ) u_depth_tree (
                .multiplier   ({1'b0, hyp_depth}),
                .multiplicand (depth_terms[24*k +: 24]),
                .sum          (depth_tree_sum[52*k +: 52]),
                .carry        (depth_tree_carry[52*k +: 52])
            );
        end
    endgenerate

    wire diff_clk;
    reg                 diff_valid;
    reg [TAG_WIDTH-1:0] diff_tag;
    reg [3*52-1:0]      diff_sum;
    reg [3*52-1:0]      diff_carry;

    clock_gate u_diff_gate (
        .clk         (clk),
        .enable      (!rst_n | (!hold & (hyp_valid | diff_valid))),
        .test_enable (scan_en),
        .gated_clk   (diff_clk)
    );

    always @(posedge diff_clk) begin
        if (!rst_n)
            diff_valid <= 1'b0;
        else
            diff_valid <= hyp_valid;
    end

    always @(posedge diff_clk) begin
        diff_tag   <= {hyp_view, hyp_pixel, hyp_last};
        diff_sum   <= depth_tree_sum;
        diff_carry <= depth_tree_carry;
    end

    // ------------------------------------------------------------------
    // Stage 2: X, Y and Z
    // ------------------------------------------------------------------

    // H enters at bit 16, so the floor of d*e/2^16 falls out of one add.
    // H is read from the accumulator of the slot's view, which keeps this
    // slot's value until the next slot of that view is taken. The views
    // alternate slot by slot, so that slot is always at least a stage behind.

    wire [107:0] diff_h = diff_tag[TAG_WIDTH-1] ? current_both[215:108] : current_both[107:0];

    wire [107:0] homogeneous;

    generate
        for (k = 0; k < 3; k = k + 1) begin : merge
            wire [51:0] merge_sum;
            wire [51:0] merge_carry;
            wire [51:0] total;

            carry_save_adder #(.WIDTH(52)) u_merge (
                .in_a  (diff_sum[52*k +: 52]),
                .in_b  (diff_carry[52*k +: 52]),
                .in_c  ({diff_h[36*k +: 36], 16'd0}),
                .sum   (merge_sum),
                .carry (merge_carry)
            );

            prefix_adder #(.WIDTH(52)) u_merge_adder (
                .a        (merge_sum),
                .b        (merge_carry),
                .carry_in (1'b0),
                .sum      (total)
            );

            assign homogeneous[36*k +: 36] = total[51:16];
        end
    endgenerate

    wire home_clk;
    reg                 home_valid;
    reg [TAG_WIDTH-1:0] home_tag;
    reg [107:0]         home_xyz;

    clock_gate u_home_gate (
        .clk         (clk),
        .enable      (!rst_n | (!hold & (diff_valid | home_valid))),
        .test_enable (scan_en),
        .gated_clk   (home_clk)
    );

    always @(posedge home_clk) begin
        if (!rst_n)
            home_valid <= 1'b0;
        else
            home_valid <= diff_valid;
    end

    always @(posedge home_clk) begin
        home_tag <= diff_tag;
        home_xyz <= homogeneous;
    end

    // ------------------------------------------------------------------
    // Stages 3 to 8: reciprocal of Z
    // ------------------------------------------------------------------

    wire                 recip_valid;
    wire [TAG_WIDTH-1:0] recip_tag;
    wire                 recip_outside;
    wire [26:0]          recip_xt;
    wire [26:0]          recip_yt;
    wire [16:0]          recip_r1;

    reciprocal #(
        .TAG_WIDTH (TAG_WIDTH)
    ) u_reciprocal (
        .clk         (clk),
        .rst_n       (rst_n),
        .hold        (hold),
        .scan_en     (scan_en),
        .in_valid    (home_valid),
        .in_tag      (home_tag),
        .in_x        (home_xyz[35:0]),
        .in_y        (home_xyz[71:36]),
        .in_z        (home_xyz[107:72]),
        .out_valid   (recip_valid),
        .out_tag     (recip_tag),
        .out_outside (recip_outside),
        .out_xt      (recip_xt),
        .out_yt      (recip_yt),
        .out_r1      (recip_r1)
    );

    // ------------------------------------------------------------------
    // Stage 9: projection trees, Xt and Yt times r1
    // ------------------------------------------------------------------

    wire [44:0] project_tree_sum_x;
    wire [44:0] project_tree_carry_x;
    wire [44:0] project_tree_sum_y;
    wire [44:0] project_tree_carry_y;

    booth_multiplier #(
        .MULTIPLICAND_WIDTH  (27),
        .MULTIPLICAND_SIGNED (1),
        .PRODUCT_WIDTH       (45)
    ) u_project_tree_x (
        .multiplier   (recip_r1),
        .multiplicand (recip_xt),
        .sum          (project_tree_sum_x),
        .carry        (project_tree_carry_x)
    );

    booth_multiplier #(
        .MULTIPLICAND_WIDTH  (27),
        .MULTIPLICAND_SIGNED (1),
        .PRODUCT_WIDTH       (45)
    ) u_project_tree_y (
        .multiplier   (recip_r1),
        .multiplicand (recip_yt),
        .sum          (project_tree_sum_y),
        .carry        (project_tree_carry_y)
    );

    wire        recip_view = recip_tag[TAG_WIDTH-1];
    wire [10:0] origin_x   = {1'b0, recip_view ? task_sx1 : task_sx0};
    wire [9:0]  origin_y   = {1'b0, recip_view ? task_sy1 : task_sy0};

    wire project_clk;
    reg                 project_valid;
    reg [TAG_WIDTH-1:0] project_tag;
    reg                 project_outside;
    reg [44:0]          project_sum_x;
    reg [44:0]          project_carry_x;
    reg [44:0]          project_sum_y;
    reg [44:0]          project_carry_y;
    reg [10:0]          project_offset_x;
    reg [9:0]           project_offset_y;

    clock_gate u_project_gate (
        .clk         (clk),
        .enable      (!rst_n | (!hold & (recip_valid | project_valid))),
        .test_enable (scan_en),
        .gated_clk   (project_clk)
    );

    always @(posedge project_clk) begin
        if (!rst_n)
            project_valid <= 1'b0;
        else
            project_valid <= recip_valid;
    end

    always @(posedge project_clk) begin
        project_tag      <= recip_tag;
        project_outside  <= recip_outside;
        project_sum_x    <= project_tree_sum_x;
        project_carry_x  <= project_tree_carry_x;
        project_sum_y    <= project_tree_sum_y;
        project_carry_y  <= project_tree_carry_y;
        project_offset_x <= -origin_x;
        project_offset_y <= -origin_y;
    end

    // ------------------------------------------------------------------
    // Stage 10: tile position, fractions and inside flags
    // ------------------------------------------------------------------

    // The origin enters at bit 31, so one add gives c = (xs >> 4) - sx in
    // bits 44:31 and the fraction in bits 30:27.

    wire [44:0] place_sum_x;
    wire [44:0] place_carry_x;
    wire [44:0] place_sum_y;
    wire [44:0] place_carry_y;

    carry_save_adder #(.WIDTH(45)) u_place_x (
        .in_a  (project_sum_x),
        .in_b  (project_carry_x),
        .in_c  ({{3{project_offset_x[10]}}, project_offset_x, 31'd0}),
        .sum   (place_sum_x),
        .carry (place_carry_x)
    );

    carry_save_adder #(.WIDTH(45)) u_place_y (
        .in_a  (project_sum_y),
        .in_b  (project_carry_y),
        .in_c  ({{4{project_offset_y[9]}}, project_offset_y, 31'd0}),
        .sum   (place_sum_y),
        .carry (place_carry_y)
    );

    wire [44:0] place_x;
    wire [44:0] place_y;

    prefix_adder #(.WIDTH(45)) u_place_adder_x (
        .a        (place_sum_x),
        .b        (place_carry_x),
        .carry_in (1'b0),
        .sum      (place_x)
    );

    prefix_adder #(.WIDTH(45)) u_place_adder_y (
        .a        (place_sum_y),
        .b        (place_carry_y),
        .carry_in (1'b0),
        .sum      (place_y)
    );

    wire [13:0] column = place_x[44:31];
    wire [13:0] row    = place_y[44:31];

    wire column_low = column[13:5] == 9'd0;
    wire row_low    = row[13:4] == 10'd0;
    wire column_in0 = column_low;
    wire column_in1 = (&column) | (column_low & ~&column[4:0]);
    wire row_in0    = row_low;
    wire row_in1    = (&row) | (row_low & ~&row[3:0]);
    wire visible    = ~project_outside;

    wire out_clk;

    clock_gate u_out_gate (
        .clk         (clk),
        .enable      (!rst_n | (!hold & (project_valid | wp_valid))),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        if (!rst_n)
            wp_valid <= 1'b0;
        else
            wp_valid <= project_valid;
    end

    // An outside point leaves with zero position, flags and fractions
    always @(posedge out_clk) begin
        wp_view  <= project_tag[9];
        wp_pixel <= project_tag[8:1];
        wp_last  <= project_tag[0];
        wp_col   <= column[5:0] & {6{visible}};
        wp_row   <= row[4:0] & {5{visible}};
        wp_c0_in <= column_in0 & visible;
        wp_c1_in <= column_in1 & visible;
        wp_r0_in <= row_in0 & visible;
        wp_r1_in <= row_in1 & visible;
        wp_fx    <= place_x[30:27] & {4{visible}};
        wp_fy    <= place_y[30:27] & {4{visible}};
    end

endmodule
