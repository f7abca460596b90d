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

    integer i;

    // ------------------------------------------------------------------
    // Offset from the base, (k - centre) * step
    // ------------------------------------------------------------------

    wire        first_stage = seq_stage == 2'd0;
    wire [3:0]  centre      = first_stage ? 4'd0 : (seq_stage == 2'd1) ? 4'd8 : 4'd4;
    wire [15:0] step        = first_stage ? cfg_d1_step :
                              (seq_stage == 2'd1) ? cfg_d2_step : cfg_d3_step;
    wire [6:0]  distance    = {1'b0, seq_hyp} - {3'd0, centre};

    reg  [23:0] offset;

    always @* begin
        offset = distance[6] ? -({8'd0, step} << 6) : 24'd0;
        for (i = 0; i < 6; i = i + 1)
            if (distance[i])
                offset = offset + ({8'd0, step} << i);
    end

    // ------------------------------------------------------------------
    // Prior read
    // ------------------------------------------------------------------

    // A read is issued only on an edge that moves the slot into the read
    // stage, so a held slot never starts a second read. Its data lands in
    // depth_capture one edge later whatever the hold, and the prior stage
    // takes it from the macro output on the next edge or from the capture
    // flop after a hold.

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
    reg [23:0] read_offset;

    always @(posedge clk) begin
        if (!rst_n)
            read_valid <= 1'b0;
        else if (!hold)
            read_valid <= seq_valid;
    end

    always @(posedge clk) begin
        if (!hold) begin
            read_view        <= seq_view;
            read_pixel       <= seq_pixel;
            read_last        <= seq_last;
            read_first_stage <= first_stage;
            read_offset      <= offset;
        end
    end

    // ------------------------------------------------------------------
    // Prior stage
    // ------------------------------------------------------------------

    wire [15:0] prior = read_issued ? depth_rdata[15:0] : depth_capture;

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
            prior_offset <= read_offset;
        end
    end

    // ------------------------------------------------------------------
    // Hypothesis register
    // ------------------------------------------------------------------

    wire [23:0] depth_sum = {8'd0, prior_base} + prior_offset;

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
