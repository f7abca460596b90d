// ------------------------------------------------------------------
// hypothesis_gen.v  Inverse depth of each issue slot
// ------------------------------------------------------------------

module hypothesis_gen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hold,

    input  wire        seq_valid,
    input  wire        seq_view,
    input  wire [7:0]  seq_pixel,
    input  wire [5:0]  seq_hyp,
    input  wire        seq_first,
    input  wire        seq_last,
    input  wire [1:0]  seq_stage,

    input  wire [15:0] cfg_d1_base,
    input  wire [15:0] cfg_d1_step,
    input  wire [15:0] cfg_d2_step,
    input  wire [15:0] cfg_d3_step,

    output wire        depth_ce,
    output wire [7:0]  depth_addr,
    input  wire [31:0] depth_rdata,

    output reg         hyp_valid,
    output reg         hyp_view,
    output reg  [7:0]  hyp_pixel,
    output reg         hyp_last,
    output reg  [15:0] hyp_depth
);

    // ------------------------------------------------------------------
    // Offset from the base, (k - centre) * step
    // ------------------------------------------------------------------

    wire        first_stage = seq_stage == 2'd0;
    wire [3:0]  centre      = first_stage ? 4'd0 : (seq_stage == 2'd1) ? 4'd8 : 4'd4;
    wire [15:0] step        = first_stage ? cfg_d1_step :
                              (seq_stage == 2'd1) ? cfg_d2_step : cfg_d3_step;
    wire [6:0]  distance    = {1'b0, seq_hyp} - {3'd0, centre};
    wire [23:0] offset_tree_sum;
    wire [23:0] offset_tree_carry;

    booth_multiplier #(
        .MULTIPLICAND_WIDTH  (7),
        .MULTIPLICAND_SIGNED (1),
        .PRODUCT_WIDTH       (24)
    ) u_offset_tree (
        .multiplier   ({1'b0, step}),
        .multiplicand (distance),
        .sum          (offset_tree_sum),
        .carry        (offset_tree_carry)
    );

    // ------------------------------------------------------------------
    // Prior read
    // ------------------------------------------------------------------

    // A read is issued only on an edge that moves a slot into the read
    // stage, so a held slot never reads twice. The data is captured on the
    // next edge whatever the hold (read_issued and depth_capture are never
    // held), and the prior stage takes it from the macro output on that edge
    // or from depth_capture once a hold has ended.

    assign depth_ce   = seq_valid & ~first_stage & ~hold;
    assign depth_addr = {2'b00, seq_pixel[7:5], seq_pixel[3:1]};

    reg        read_issued;
    reg [15:0] depth_capture;

    always @(posedge clk) begin
        if (!rst_n)
            read_issued <= 1'b0;
        else
            read_issued <= depth_ce;
    end

    always @(posedge clk) begin
        if (read_issued)
            depth_capture <= depth_rdata[15:0];
    end

    // ------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------

    reg        read_valid;
    reg        read_view;
    reg [7:0]  read_pixel;
    reg        read_last;
    reg        read_first_stage;
    reg [23:0] read_offset_sum;
    reg [23:0] read_offset_carry;

    always @(posedge clk) begin
        if (!rst_n)
            read_valid <= 1'b0;
        else if (!hold)
            read_valid <= seq_valid;
    end

    always @(posedge clk) begin
        if (!hold) begin
            read_view         <= seq_view;
            read_pixel        <= seq_pixel;
            read_last         <= seq_last;
            read_first_stage  <= first_stage;
            read_offset_sum   <= offset_tree_sum;
            read_offset_carry <= offset_tree_carry;
        end
    end

    // ------------------------------------------------------------------
    // Prior stage
    // ------------------------------------------------------------------

    wire [15:0] prior = read_issued ? depth_rdata[15:0] : depth_capture;
    wire [23:0] offset;

    prefix_adder #(.WIDTH(24)) u_offset_adder (
        .a        (read_offset_sum),
        .b        (read_offset_carry),
        .carry_in (1'b0),
        .sum      (offset)
    );

    reg        prior_valid;
    reg        prior_view;
    reg [7:0]  prior_pixel;
    reg        prior_last;
    reg [15:0] prior_base;
    reg [23:0] prior_offset;

    always @(posedge clk) begin
        if (!rst_n)
            prior_valid <= 1'b0;
        else if (!hold)
            prior_valid <= read_valid;
    end

    always @(posedge clk) begin
        if (!hold) begin
            prior_view   <= read_view;
            prior_pixel  <= read_pixel;
            prior_last   <= read_last;
            prior_base   <= read_first_stage ? cfg_d1_base : prior;
            prior_offset <= offset;
        end
    end

    // ------------------------------------------------------------------
    // Hypothesis register
    // ------------------------------------------------------------------

    wire [23:0] depth_sum;

    prefix_adder #(.WIDTH(24)) u_depth_adder (
        .a        ({8'd0, prior_base}),
        .b        (prior_offset),
        .carry_in (1'b0),
        .sum      (depth_sum)
    );

    always @(posedge clk) begin
        if (!rst_n)
            hyp_valid <= 1'b0;
        else if (!hold)
            hyp_valid <= prior_valid;
    end

    always @(posedge clk) begin
        if (!hold) begin
            hyp_view  <= prior_view;
            hyp_pixel <= prior_pixel;
            hyp_last  <= prior_last;
            if (depth_sum[23])
                hyp_depth <= 16'd0;
            else if (|depth_sum[22:16])
                hyp_depth <= 16'hFFFF;
            else
                hyp_depth <= depth_sum[15:0];
        end
    end

endmodule
