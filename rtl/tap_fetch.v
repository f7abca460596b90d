// ------------------------------------------------------------------
// tap_fetch.v  Window lookup, refill and tap read
// ------------------------------------------------------------------

module tap_fetch (
    input  wire        clk,
    input  wire        rst_n,

    // Task and fill events
    input  wire        task_start,
    input  wire        fill_view0_seen,
    input  wire        fill_view1_seen,

    // Warped coordinate
    input  wire        wp_valid,
    input  wire        wp_view,
    input  wire [7:0]  wp_pixel,
    input  wire        wp_last,
    input  wire [5:0]  wp_col,
    input  wire [4:0]  wp_row,
    input  wire        wp_c0_in,
    input  wire        wp_c1_in,
    input  wire        wp_r0_in,
    input  wire        wp_r1_in,
    input  wire [3:0]  wp_fx,
    input  wire [3:0]  wp_fy,

    // Issue hold
    input  wire        cost_afull,
    output reg         hold,

    // Source bank read ports
    output wire        src0e_ce,
    output wire [7:0]  src0e_addr,
    input  wire [63:0] src0e_rdata,
    output wire        src0o_ce,
    output wire [7:0]  src0o_addr,
    input  wire [63:0] src0o_rdata,
    output wire        src1e_ce,
    output wire [7:0]  src1e_addr,
    input  wire [63:0] src1e_rdata,
    output wire        src1o_ce,
    output wire [7:0]  src1o_addr,
    input  wire [63:0] src1o_rdata,

    // Taps to the interpolator
    output reg         tap_valid,
    output reg         tap_view,
    output reg  [7:0]  tap_pixel,
    output reg         tap_last,
    output reg  [63:0] tap_a,
    output reg  [63:0] tap_b,
    output reg  [63:0] tap_g,
    output reg  [63:0] tap_h,
    output reg  [3:0]  tap_fx,
    output reg  [3:0]  tap_fy
);

    // ------------------------------------------------------------------
    // Current slot
    // ------------------------------------------------------------------

    // The skid entry keeps a slot that missed while the warp moves on by
    // one slot and then stops. It reloads from the warp output whenever
    // it is empty, so it needs no separate load enable.
    reg         skid_valid;
    reg  [31:0] skid_slot;

    // Column bit 5 only matters for columns outside the tile, which the
    // inside flags already mark
    wire [31:0] wp_slot = {wp_view, wp_pixel, wp_last, wp_col[4:0], wp_row,
                           wp_c0_in, wp_c1_in, wp_r0_in, wp_r1_in, wp_fx, wp_fy};

    wire        request = skid_valid | (wp_valid & ~hold);
    wire [31:0] current = skid_valid ? skid_slot : wp_slot;

    wire        current_view  = current[31];
    wire [7:0]  current_pixel = current[30:23];
    wire        current_last  = current[22];
    wire [4:0]  current_col   = current[21:17];
    wire [4:0]  current_row   = current[16:12];
    wire        current_c0_in = current[11];
    wire        current_c1_in = current[10];
    wire        current_r0_in = current[9];
    wire        current_r1_in = current[8];
    wire [3:0]  current_fx    = current[7:4];
    wire [3:0]  current_fy    = current[3:0];

    wire        skid_view     = skid_slot[31];
    wire [4:0]  skid_col      = skid_slot[21:17];
    wire [4:0]  skid_row      = skid_slot[16:12];
    wire        skid_r0_in    = skid_slot[9];
    wire        skid_r1_in    = skid_slot[8];

    // ------------------------------------------------------------------
    // Slot tags
    // ------------------------------------------------------------------

    // Tag index is {view, column mod 4}. The tag keeps column bits [4:2]
    // and the upper row of the pair as the low five bits of r, which
    // tells r = -1 apart from every row a pair can start on.
    wire [7:0]  tag_valid;
    wire [23:0] tag_column;
    wire [39:0] tag_row;

    wire [1:0]  slot0        = current_col[1:0];
    wire [1:0]  slot1        = current_col[1:0] + 2'd1;
    wire [2:0]  column_high0 = current_col[4:2];
    wire [2:0]  column_high1 = current_col[4:2] + {2'd0, &current_col[1:0]};
    wire [2:0]  entry0       = {current_view, slot0};
    wire [2:0]  entry1       = {current_view, slot1};

    wire match0 = tag_valid[entry0]
                & (tag_column[3*entry0 +: 3] == column_high0)
                & (tag_row[5*entry0 +: 5] == current_row);
    wire match1 = tag_valid[entry1]
                & (tag_column[3*entry1 +: 3] == column_high1)
                & (tag_row[5*entry1 +: 5] == current_row);

    // A column outside the tile, or a pair with both rows outside, needs
    // no slot
    wire rows_any = current_r0_in | current_r1_in;
    wire present0 = ~(current_c0_in & rows_any) | match0;
    wire present1 = ~(current_c1_in & rows_any) | match1;
    wire hit      = present0 & present1;
    wire miss     = request & ~hit;

    // ------------------------------------------------------------------
    // Hold and skid
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            hold       <= 1'b0;
        end else begin
            skid_valid <= miss;
            hold       <= miss | cost_afull;
        end
    end

    always @(posedge clk)
        skid_slot <= current;

    // ------------------------------------------------------------------
    // Refill sequence
    // ------------------------------------------------------------------

    // A miss found in cycle t addresses the banks for the first missing
    // pair in t+1 and writes it in t+2, while the second pair, if any, is
    // addressed in t+2 and written in t+3. The skid slot then hits.
    //
    // Pairs still to fetch: column c first, then c+1
    reg         pending0;
    reg         pending1;
    reg         fetch_valid;
    reg  [4:0]  fetch_column;
    reg  [3:0]  upper_source;
    reg  [3:0]  lower_source;

    wire refill_busy   = pending0 | pending1 | fetch_valid;
    wire refill_start  = miss & ~refill_busy;

    wire       issue_valid  = pending0 | pending1;
    wire [4:0] issue_column = pending0 ? skid_col : skid_col + 5'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending0    <= 1'b0;
            pending1    <= 1'b0;
            fetch_valid <= 1'b0;
        end else begin
            if (refill_start) begin
                pending0 <= ~present0;
                pending1 <= ~present1;
            end else begin
                pending0 <= 1'b0;
                pending1 <= pending1 & pending0;
            end
            fetch_valid <= issue_valid;
        end
    end

    // Bank address
    wire       row_even    = ~skid_row[0];
    wire       even_inside = row_even ? skid_r0_in : skid_r1_in;
    wire       odd_inside  = row_even ? skid_r1_in : skid_r0_in;
    wire [2:0] even_pair   = skid_row[3:1] + {2'd0, skid_row[0]};
    wire [2:0] odd_pair    = skid_row[3:1];

    wire even_read = issue_valid & even_inside;
    wire odd_read  = issue_valid & odd_inside;

    assign src0e_ce   = even_read & ~skid_view;
    assign src1e_ce   = even_read &  skid_view;
    assign src0o_ce   = odd_read  & ~skid_view;
    assign src1o_ce   = odd_read  &  skid_view;
    assign src0e_addr = {even_pair, issue_column};
    assign src1e_addr = {even_pair, issue_column};
    assign src0o_addr = {odd_pair, issue_column};
    assign src1o_addr = {odd_pair, issue_column};

    // Source order is {src1o, src1e, src0o, src0e}. A row outside the
    // tile has no source and is written as zero.
    always @(posedge clk) begin
        fetch_column <= issue_column;
        upper_source <= {src1o_ce & ~row_even, src1e_ce & row_even,
                         src0o_ce & ~row_even, src0e_ce & row_even};
        lower_source <= {src1o_ce & row_even, src1e_ce & ~row_even,
                         src0o_ce & row_even, src0e_ce & ~row_even};
    end

    // Bank read and write. The window entries capture the read data in
    // the one cycle it is valid, so there is no separate capture register.
    wire [63:0] fetch_upper = (src0e_rdata & {64{upper_source[0]}})
                            | (src0o_rdata & {64{upper_source[1]}})
                            | (src1e_rdata & {64{upper_source[2]}})
                            | (src1o_rdata & {64{upper_source[3]}});
    wire [63:0] fetch_lower = (src0e_rdata & {64{lower_source[0]}})
                            | (src0o_rdata & {64{lower_source[1]}})
                            | (src1e_rdata & {64{lower_source[2]}})
                            | (src1o_rdata & {64{lower_source[3]}});

    wire [2:0]  fetch_entry = {skid_view, fetch_column[1:0]};

    // Each tag is a register of its own, because part-select writes to
    // shared tag vectors in one process were synthesized unlike their
    // simulation by the slang front end. Clearing wins over a refill in the
    // same cycle, so the skid slot will miss again and refetch.
    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_tag
            wire write_tag = fetch_valid & (fetch_entry == t);
            wire clear_tag = (t < 4) ? fill_view0_seen : fill_view1_seen;

            reg       valid;
            reg [2:0] column;
            reg [4:0] row;

            always @(posedge clk) begin
                if (!rst_n || task_start || clear_tag)
                    valid <= 1'b0;
                else if (write_tag)
                    valid <= 1'b1;
            end

            always @(posedge clk) begin
                if (write_tag) begin
                    column <= fetch_column[4:2];
                    row    <= skid_row;
                end
            end

            assign tag_valid[t]         = valid;
            assign tag_column[3*t +: 3] = column;
            assign tag_row[5*t +: 5]    = row;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Register file and tap read
    // ------------------------------------------------------------------

    wire [63:0] read_a;
    wire [63:0] read_b;
    wire [63:0] read_g;
    wire [63:0] read_h;

    window_rf u_window (
        .clk                 (clk),
        .upper_write_enable  (fetch_valid),
        .upper_write_address (fetch_entry),
        .upper_write_data    (fetch_upper),
        .lower_write_enable  (fetch_valid),
        .lower_write_address (fetch_entry),
        .lower_write_data    (fetch_lower),
        .upper_read0_enable  (current_c0_in & current_r0_in),
        .upper_read0_address (entry0),
        .upper_read0_data    (read_a),
        .upper_read1_enable  (current_c1_in & current_r0_in),
        .upper_read1_address (entry1),
        .upper_read1_data    (read_b),
        .lower_read0_enable  (current_c0_in & current_r1_in),
        .lower_read0_address (entry0),
        .lower_read0_data    (read_g),
        .lower_read1_enable  (current_c1_in & current_r1_in),
        .lower_read1_address (entry1),
        .lower_read1_data    (read_h)
    );

    always @(posedge clk) begin
        if (!rst_n)
            tap_valid <= 1'b0;
        else
            tap_valid <= request & hit;
    end

    always @(posedge clk) begin
        tap_view  <= current_view;
        tap_pixel <= current_pixel;
        tap_last  <= current_last;
        tap_a     <= read_a;
        tap_b     <= read_b;
        tap_g     <= read_g;
        tap_h     <= read_h;
        tap_fx    <= current_fx;
        tap_fy    <= current_fy;
    end

endmodule
