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
    localparam THRESHOLD = 5;

    // ------------------------------------------------------------------
    // Pointers and count
    // ------------------------------------------------------------------

    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;
    reg  [3:0] count;

    wire       push = var_valid;
    wire       pop  = cost_tvalid & cost_tready;
    wire [3:0] count_next = count + {3'd0, push} - {3'd0, pop};

    // The count is never above DEPTH when cost_afull is asserted at
    // THRESHOLD. Up to eight slots can still reach var_* after the
    // cycle in which the flag first shows: six in the registers from
    // tap_* to var_*, and two tap reads, because hold follows cost_afull
    // by one cycle. Slots alternate views, so at most four of the eight
    // are vectors, and 4 + 4 fits in 8 entries.
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
            cost_tvalid   <= 1'b0;
            cost_afull    <= 1'b0;
            vector_sent   <= 1'b0;
            task_done     <= 1'b0;
        end else begin
            if (push)
                write_pointer <= write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer + 3'd1;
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

    // Each entry has its own clock gate. Hold muxes on 1,032 flops would
    // cost more cells than the buffer itself.
    wire [129*DEPTH-1:0] entries;

    genvar e;
    generate
        for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
            wire         entry_clk;
            reg  [128:0] stored;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (push && write_pointer == e),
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

    wire [128:0] head = entries[129*read_pointer +: 129];

    assign cost_tdata = head[127:0];
    assign cost_tlast = head[128];

endmodule
