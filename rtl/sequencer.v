// ------------------------------------------------------------------
// sequencer.v  Tile ownership, task start and slot issue
// ------------------------------------------------------------------

module sequencer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         slot_valid,
    input  wire [50:0]  slot_task,
    output wire         task_take,

    input  wire [3:0]   fill_done,
    output reg  [3:0]   tile_full,

    input  wire         task_done,
    input  wire         hold,
    input  wire         warp_ready,
    output wire         core_idle,

    output reg          task_start,
    output reg  [1:0]   task_stage,
    output reg  [5:0]   task_tx,
    output reg  [4:0]   task_ty,
    output reg  [9:0]   task_sx0,
    output reg  [8:0]   task_sy0,
    output reg  [9:0]   task_sx1,
    output reg  [8:0]   task_sy1,

    output reg          seq_valid,
    output reg          seq_view,
    output reg  [7:0]   seq_pixel,
    output reg  [5:0]   seq_hyp,
    output wire         seq_first,
    output wire         seq_last,
    output wire [1:0]   seq_stage
);

    // ------------------------------------------------------------------
    // Task start
    // ------------------------------------------------------------------

    reg running;

    wire [3:0] slot_needs = {slot_task[1:0] != 2'd0, 3'b111};

    assign task_take = slot_valid & !running & ((tile_full & slot_needs) == slot_needs);
    assign core_idle = !slot_valid & !running;

    always @(posedge clk) begin
        if (!rst_n) begin
            running    <= 1'b0;
            task_start <= 1'b0;
        end else begin
            task_start <= task_take;
            if (task_take)
                running <= 1'b1;
            else if (task_done)
                running <= 1'b0;
        end
    end

    // Stage code 3 is reserved and runs as stage 3
    always @(posedge clk) begin
        if (task_take) begin
            task_stage <= (slot_task[1:0] == 2'd3) ? 2'd2 : slot_task[1:0];
            task_tx    <= slot_task[7:2];
            task_ty    <= slot_task[12:8];
            task_sx0   <= slot_task[22:13];
            task_sy0   <= slot_task[31:23];
            task_sx1   <= slot_task[41:32];
            task_sy1   <= slot_task[50:42];
        end
    end

    // ------------------------------------------------------------------
    // Tile ownership
    // ------------------------------------------------------------------

    wire [3:0] tiles_read = {task_stage != 2'd0, 3'b111};

    always @(posedge clk) begin
        if (!rst_n)
            tile_full <= 4'b0000;
        else
            tile_full <= (tile_full & ~(task_done ? tiles_read : 4'b0000)) | fill_done;
    end

    // ------------------------------------------------------------------
    // Slot issue
    // ------------------------------------------------------------------

    reg issuing;
    reg first_due;

    wire [5:0] hyp_final = (task_stage == 2'd0) ? 6'd47 :
                           (task_stage == 2'd1) ? 6'd15 : 6'd7;

    wire vector_final = (seq_pixel == 8'd255) && (seq_hyp == hyp_final);

    // The warp drops warp_ready only at the edge that ends the task_start
    // cycle, so no slot is issued in that cycle.
    wire issue = issuing & warp_ready & !task_start & !hold;

    always @(posedge clk) begin
        if (!rst_n) begin
            issuing   <= 1'b0;
            first_due <= 1'b0;
            seq_valid <= 1'b0;
        end else begin
            if (task_take) begin
                issuing   <= 1'b1;
                first_due <= 1'b1;
            end else if (issue) begin
                first_due <= 1'b0;
                if (!first_due && !seq_view && vector_final)
                    issuing <= 1'b0;
            end
            if (!hold)
                seq_valid <= issue;
        end
    end

    // Pixel outer, hypothesis inner, view 0 then view 1
    always @(posedge clk) begin
        if (issue) begin
            if (first_due) begin
                seq_view  <= 1'b0;
                seq_pixel <= 8'd0;
                seq_hyp   <= 6'd0;
            end else if (!seq_view) begin
                seq_view  <= 1'b1;
            end else begin
                seq_view  <= 1'b0;
                if (seq_hyp == hyp_final) begin
                    seq_hyp   <= 6'd0;
                    seq_pixel <= seq_pixel + 8'd1;
                end else begin
                    seq_hyp   <= seq_hyp + 6'd1;
                end
            end
        end
    end

    assign seq_first = (seq_pixel == 8'd0) && (seq_hyp == 6'd0);
    assign seq_last  = vector_final;
    assign seq_stage = task_stage;

endmodule
