// ------------------------------------------------------------------
// config_sync.v  Commit handshake, core configuration copy, status
// ------------------------------------------------------------------

module config_sync (
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         clk,
    input  wire         rst_n,

    input  wire         commit_write,
    output wire         commit_pending,
    output wire         status_busy,
    output reg  [7:0]   status_tasks,

    input  wire [15:0]  held_d1_base,
    input  wire [15:0]  held_d1_step,
    input  wire [15:0]  held_d2_step,
    input  wire [15:0]  held_d3_step,
    input  wire [2:0]   held_shift1,
    input  wire [2:0]   held_shift2,
    input  wire [2:0]   held_shift3,
    input  wire [287:0] held_terms0,
    input  wire [287:0] held_terms1,

    input  wire         core_idle,
    input  wire         task_done,
    output wire         commit_wait,

    output reg  [15:0]  cfg_d1_base,
    output reg  [15:0]  cfg_d1_step,
    output reg  [15:0]  cfg_d2_step,
    output reg  [15:0]  cfg_d3_step,
    output reg  [2:0]   cfg_shift1,
    output reg  [2:0]   cfg_shift2,
    output reg  [2:0]   cfg_shift3,
    output reg  [287:0] cfg_terms0,
    output reg  [287:0] cfg_terms1
);

    function [7:0] gray_to_binary;
        input [7:0] gray;
        integer i;
        begin
            gray_to_binary[7] = gray[7];
            for (i = 6; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

    // ------------------------------------------------------------------
    // Commit request, fabric side
    // ------------------------------------------------------------------

    reg  commit_request;
    reg  commit_ack;
    wire ack_seen;

    sync_2ff u_ack_sync (
        .clk      (hclk),
        .async_in (commit_ack),
        .sync_out (ack_seen)
    );

    always @(posedge hclk) begin
        if (!hresetn)
            commit_request <= 1'b0;
        else if (commit_write)
            commit_request <= 1'b1;
        else if (ack_seen)
            commit_request <= 1'b0;
    end

    assign commit_pending = commit_request | ack_seen;

    // ------------------------------------------------------------------
    // Commit acknowledge and copy, core side
    // ------------------------------------------------------------------

    wire request_seen;

    sync_2ff u_request_sync (
        .clk      (clk),
        .async_in (commit_request),
        .sync_out (request_seen)
    );

    assign commit_wait = request_seen & !commit_ack;

    wire copy = rst_n & commit_wait & core_idle;

    always @(posedge clk) begin
        if (!rst_n)
            commit_ack <= 1'b0;
        else if (copy)
            commit_ack <= 1'b1;
        else if (!request_seen)
            commit_ack <= 1'b0;
    end

    // The held registers are static while the request is up, because the
    // fabric side refuses every write to them until the pair is idle.
    always @(posedge clk) begin
        if (copy) begin
            cfg_d1_base <= held_d1_base;
            cfg_d1_step <= held_d1_step;
            cfg_d2_step <= held_d2_step;
            cfg_d3_step <= held_d3_step;
            cfg_shift1  <= held_shift1;
            cfg_shift2  <= held_shift2;
            cfg_shift3  <= held_shift3;
            cfg_terms0  <= held_terms0;
            cfg_terms1  <= held_terms1;
        end
    end

    // ------------------------------------------------------------------
    // Busy flag
    // ------------------------------------------------------------------

    reg core_busy;

    always @(posedge clk) begin
        if (!rst_n)
            core_busy <= 1'b0;
        else
            core_busy <= !core_idle;
    end

    sync_2ff u_busy_sync (
        .clk      (hclk),
        .async_in (core_busy),
        .sync_out (status_busy)
    );

    // ------------------------------------------------------------------
    // Completed task count
    // ------------------------------------------------------------------

    reg  [7:0] task_count_gray;
    wire [7:0] task_count_next = gray_to_binary(task_count_gray) + 8'd1;

    always @(posedge clk) begin
        if (!rst_n)
            task_count_gray <= 8'd0;
        else if (task_done)
            task_count_gray <= task_count_next ^ (task_count_next >> 1);
    end

    wire [7:0] count_seen;
    reg  [7:0] count_previous;

    sync_2ff #(.WIDTH(8)) u_count_sync (
        .clk      (hclk),
        .async_in (task_count_gray),
        .sync_out (count_seen)
    );

    // A core reset changes several bits at once, so a sample is taken
    // only once it has been seen twice.
    always @(posedge hclk) begin
        count_previous <= count_seen;
        if (count_seen == count_previous)
            status_tasks <= gray_to_binary(count_seen);
    end

endmodule
