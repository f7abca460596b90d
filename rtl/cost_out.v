// ------------------------------------------------------------------
// cost_out.v  Cost vector buffer and stream master
// ------------------------------------------------------------------

module cost_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // Cost vector
    input  wire         var_valid,
    input  wire         var_last,
    input  wire [127:0] var_cost,

    // Cost stream
    output wire [127:0] cost_tdata,
    output wire         cost_tlast,
    output reg          cost_tvalid,
    input  wire         cost_tready,

    // Flow control and events
    output reg          cost_afull,
    output reg          vector_sent,
    output reg          task_done
);

    localparam DEPTH     = 8;
    localparam THRESHOLD = 4;

    // ------------------------------------------------------------------
    // Pointers and count
    // ------------------------------------------------------------------

    // Pointers are one-hot so that the head select is a flat AND-OR
    reg  [DEPTH-1:0] write_select;
    reg  [DEPTH-1:0] read_select;
    reg  [3:0]       count;

    wire       push = var_valid;
    wire       pop  = cost_tvalid & cost_tready;
    wire [3:0] count_next = count + {3'd0, push} - {3'd0, pop};

    // Threshold arithmetic. After the last cycle with the count below
    // THRESHOLD, at most nine slots can still arrive: seven read in the
    // seven cycles before it (a slot takes seven cycles from its tap read
    // to var_valid), and two more reads, because hold follows cost_afull
    // by one cycle. Slots alternate views, so at most five are vectors,
    // and (THRESHOLD - 1) + 5 = 8 fills the buffer exactly.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_select  <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select   <= {{(DEPTH-1){1'b0}}, 1'b1};
            count         <= 4'd0;
            cost_tvalid   <= 1'b0;
            cost_afull    <= 1'b0;
            vector_sent   <= 1'b0;
            task_done     <= 1'b0;
        end else begin
            if (push)
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            if (pop)
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            count       <= count_next;
            cost_tvalid <= (count_next != 4'd0);
            cost_afull  <= (count_next >= THRESHOLD);
            vector_sent <= pop;
            task_done   <= pop & cost_tlast;
        end
    end

    // ------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------

    // Entries are clock gated rather than held through muxes, which saves
    // about a thousand cells
    wire [129*DEPTH-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire         entry_clk;
            reg  [128:0] stored;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push & write_select[e]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                stored <= {var_last, var_cost};

            assign entries[129*e +: 129] = stored;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------

    function [128:0] select_head;
        input [129*DEPTH-1:0] all;
        input [DEPTH-1:0]     select;
        integer               i;
        begin
            select_head = 129'd0;
            for (i = 0; i < DEPTH; i = i + 1)
                select_head = select_head | (all[129*i +: 129] & {129{select[i]}});
        end
    endfunction

    wire [128:0] head = select_head(entries, read_select);

    // The entries have no reset, so cost_tlast is qualified by cost_tvalid
    // to keep it known from reset on
    assign cost_tdata = head[127:0];
    assign cost_tlast = head[128] & cost_tvalid;

endmodule
