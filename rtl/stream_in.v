// ------------------------------------------------------------------
// stream_in.v  Task slot and fill stream bank writes
// ------------------------------------------------------------------

module stream_in (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [63:0]  task_tdata,
    input  wire         task_tvalid,
    output reg          task_tready,

    input  wire [127:0] fill_tdata,
    input  wire [2:0]   fill_tdest,
    input  wire         fill_tlast,
    input  wire         fill_tvalid,
    output reg          fill_tready,

    input  wire         commit_wait,
    input  wire         task_take,
    output reg          slot_valid,
    output reg  [50:0]  slot_task,

    input  wire [3:0]   tile_full,
    output wire [3:0]   fill_done,

    output wire         write_view0,
    output wire         write_view1,
    output wire         write_ref,
    output wire         write_depth,
    output reg  [7:0]   write_addr,
    output wire [127:0] write_data
);

    // ------------------------------------------------------------------
    // Task slot
    // ------------------------------------------------------------------

    wire task_accept = task_tvalid & task_tready;
    wire slot_next   = (slot_valid & !task_take) | task_accept;

    always @(posedge clk) begin
        if (!rst_n)
            task_tready <= 1'b0;
        else
            task_tready <= !slot_next & !commit_wait;
    end

    always @(posedge clk) begin
        if (!rst_n)
            slot_valid <= 1'b0;
        else
            slot_valid <= slot_next;
    end

    always @(posedge clk) begin
        if (task_accept)
            slot_task <= task_tdata[50:0];
    end

    // ------------------------------------------------------------------
    // Fill beat register
    // ------------------------------------------------------------------

    reg         beat_valid;
    reg [2:0]   beat_dest;
    reg         beat_last;
    reg [127:0] beat_data;

    wire fill_accept = fill_tvalid & fill_tready;

    // No reset needed, because fill_tready is held at 0 through reset
    always @(posedge clk) begin
        beat_valid <= fill_accept;
    end

    always @(posedge clk) begin
        if (fill_accept) begin
            beat_dest <= fill_tdest;
            beat_last <= fill_tlast;
            beat_data <= fill_tdata;
        end
    end

    // ------------------------------------------------------------------
    // Fill ready
    // ------------------------------------------------------------------

    // Ready comes from a flop, so it is decided a cycle before the beat it
    // admits. A beat that is waiting stays on the bus and its tile is known.
    // After a transfer or with no beat offered, the next tile is unknown and
    // ready is given only while every tile is empty. Clears are ignored here,
    // which costs one idle cycle after a task ends.
    wire [3:0] accept_last = (fill_accept & fill_tlast & !fill_tdest[2])
                           ? (4'b0001 << fill_tdest[1:0]) : 4'b0000;
    wire [3:0] full_soon   = tile_full | fill_done | accept_last;

    wire beat_waiting = fill_tvalid & !fill_tready;
    wire ready_next   = beat_waiting ? (fill_tdest[2] | !full_soon[fill_tdest[1:0]])
                                     : (full_soon == 4'b0000);

    always @(posedge clk) begin
        if (!rst_n)
            fill_tready <= 1'b0;
        else
            fill_tready <= ready_next;
    end

    // ------------------------------------------------------------------
    // Beat counters and bank writes
    // ------------------------------------------------------------------

    reg [7:0] count_view0;
    reg [7:0] count_view1;
    reg [7:0] count_ref;
    reg [5:0] count_depth;

    assign write_view0 = beat_valid & (beat_dest == 3'd0);
    assign write_view1 = beat_valid & (beat_dest == 3'd1);
    assign write_ref   = beat_valid & (beat_dest == 3'd2);
    assign write_depth = beat_valid & (beat_dest == 3'd3);
    assign write_data  = beat_data;

    assign fill_done = {write_depth, write_ref, write_view1, write_view0} & {4{beat_last}};

    always @(*) begin
        case (beat_dest[1:0])
            2'd0:    write_addr = count_view0;
            2'd1:    write_addr = count_view1;
            2'd2:    write_addr = count_ref;
            default: write_addr = {2'b00, count_depth};
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count_view0 <= 8'd0;
            count_view1 <= 8'd0;
            count_ref   <= 8'd0;
            count_depth <= 6'd0;
        end else begin
            if (write_view0)
                count_view0 <= beat_last ? 8'd0 : count_view0 + 8'd1;
            if (write_view1)
                count_view1 <= beat_last ? 8'd0 : count_view1 + 8'd1;
            if (write_ref)
                count_ref   <= beat_last ? 8'd0 : count_ref + 8'd1;
            if (write_depth)
                count_depth <= beat_last ? 6'd0 : count_depth + 6'd1;
        end
    end

endmodule
