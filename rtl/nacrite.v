// ------------------------------------------------------------------
// nacrite.v  Nacrite-WVU warp and variance block
// ------------------------------------------------------------------

module nacrite #(
    parameter LANES = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    input  wire [63:0]  task_tdata,
    input  wire         task_tvalid,
    output wire         task_tready,

    input  wire [127:0] fill_tdata,
    input  wire [2:0]   fill_tdest,
    input  wire         fill_tlast,
    input  wire         fill_tvalid,
    output wire         fill_tready,

    output wire [127:0] cost_tdata,
    output wire         cost_tlast,
    output wire         cost_tvalid,
    input  wire         cost_tready,

    input  wire         ahb_sel,
    input  wire [11:0]  ahb_addr,
    input  wire [1:0]   ahb_trans,
    input  wire         ahb_write,
    input  wire [2:0]   ahb_size,
    input  wire [2:0]   ahb_burst,
    input  wire [3:0]   ahb_prot,
    input  wire [31:0]  ahb_wdata,
    input  wire         ahb_ready,
    output wire         ahb_readyout,
    output wire [31:0]  ahb_rdata,
    output wire         ahb_resp,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Only the single-lane build exists
    generate
        if (LANES != 1) begin : lanes_check
            nacrite_lanes_must_be_1 u_lanes_must_be_1 ();
        end
    endgenerate

    // Chains are stitched in the back end
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------

    wire core_rst_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // ------------------------------------------------------------------
    // Registers and configuration
    // ------------------------------------------------------------------

    wire         commit_write;
    wire         commit_pending;
    wire         status_busy;
    wire [7:0]   status_tasks;

    wire [15:0]  held_d1_base;
    wire [15:0]  held_d1_step;
    wire [15:0]  held_d2_step;
    wire [15:0]  held_d3_step;
    wire [2:0]   held_shift1;
    wire [2:0]   held_shift2;
    wire [2:0]   held_shift3;
    wire [287:0] held_terms0;
    wire [287:0] held_terms1;

    wire [15:0]  cfg_d1_base;
    wire [15:0]  cfg_d1_step;
    wire [15:0]  cfg_d2_step;
    wire [15:0]  cfg_d3_step;
    wire [2:0]   cfg_shift1;
    wire [2:0]   cfg_shift2;
    wire [2:0]   cfg_shift3;
    wire [287:0] cfg_terms0;
    wire [287:0] cfg_terms1;

    wire         core_idle;
    wire         commit_wait;
    wire         task_done;

    ahb_regs u_ahb (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .ahb_sel        (ahb_sel),
        .ahb_addr       (ahb_addr),
        .ahb_trans      (ahb_trans),
        .ahb_write      (ahb_write),
        .ahb_size       (ahb_size),
        .ahb_wdata      (ahb_wdata),
        .ahb_ready      (ahb_ready),
        .ahb_readyout   (ahb_readyout),
        .ahb_rdata      (ahb_rdata),
        .ahb_resp       (ahb_resp),
        .commit_write   (commit_write),
        .commit_pending (commit_pending),
        .status_busy    (status_busy),
        .status_tasks   (status_tasks),
        .held_d1_base   (held_d1_base),
        .held_d1_step   (held_d1_step),
        .held_d2_step   (held_d2_step),
        .held_d3_step   (held_d3_step),
        .held_shift1    (held_shift1),
        .held_shift2    (held_shift2),
        .held_shift3    (held_shift3),
        .held_terms0    (held_terms0),
        .held_terms1    (held_terms1)
    );

    config_sync u_config (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .commit_write   (commit_write),
        .commit_pending (commit_pending),
        .status_busy    (status_busy),
        .status_tasks   (status_tasks),
        .held_d1_base   (held_d1_base),
        .held_d1_step   (held_d1_step),
        .held_d2_step   (held_d2_step),
        .held_d3_step   (held_d3_step),
        .held_shift1    (held_shift1),
        .held_shift2    (held_shift2),
        .held_shift3    (held_shift3),
        .held_terms0    (held_terms0),
        .held_terms1    (held_terms1),
        .core_idle      (core_idle),
        .task_done      (task_done),
        .commit_wait    (commit_wait),
        .cfg_d1_base    (cfg_d1_base),
        .cfg_d1_step    (cfg_d1_step),
        .cfg_d2_step    (cfg_d2_step),
        .cfg_d3_step    (cfg_d3_step),
        .cfg_shift1     (cfg_shift1),
        .cfg_shift2     (cfg_shift2),
        .cfg_shift3     (cfg_shift3),
        .cfg_terms0     (cfg_terms0),
        .cfg_terms1     (cfg_terms1)
    );

    // ------------------------------------------------------------------
    // Task and fill streams
    // ------------------------------------------------------------------

    wire         task_take;
    wire         slot_valid;
    wire [50:0]  slot_task;
    wire [3:0]   tile_full;
    wire [3:0]   fill_done;

    wire         write_view0;
    wire         write_view1;
    wire         write_ref;
    wire         write_depth;
    wire [7:0]   write_addr;
    wire [127:0] write_data;

    stream_in u_stream (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .task_tdata      (task_tdata),
        .task_tvalid     (task_tvalid),
        .task_tready     (task_tready),
        .fill_tdata      (fill_tdata),
        .fill_tdest      (fill_tdest),
        .fill_tlast      (fill_tlast),
        .fill_tvalid     (fill_tvalid),
        .fill_tready     (fill_tready),
        .commit_wait     (commit_wait),
        .task_take       (task_take),
        .slot_valid      (slot_valid),
        .slot_task       (slot_task),
        .tile_full       (tile_full),
        .fill_done       (fill_done),
        .write_view0     (write_view0),
        .write_view1     (write_view1),
        .write_ref       (write_ref),
        .write_depth     (write_depth),
        .write_addr      (write_addr),
        .write_data      (write_data)
    );

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------

    wire         hold;
    wire         warp_ready;

    wire         task_start;
    wire [1:0]   task_stage;
    wire [5:0]   task_tx;
    wire [4:0]   task_ty;
    wire [9:0]   task_sx0;
    wire [8:0]   task_sy0;
    wire [9:0]   task_sx1;
    wire [8:0]   task_sy1;

    wire         seq_valid;
    wire         seq_view;
    wire [7:0]   seq_pixel;
    wire [5:0]   seq_hyp;
    wire         seq_first;
    wire         seq_last;
    wire [1:0]   seq_stage;

    sequencer u_seq (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .slot_valid (slot_valid),
        .slot_task  (slot_task),
        .task_take  (task_take),
        .fill_done  (fill_done),
        .tile_full  (tile_full),
        .task_done  (task_done),
        .hold       (hold),
        .warp_ready (warp_ready),
        .core_idle  (core_idle),
        .task_start (task_start),
        .task_stage (task_stage),
        .task_tx    (task_tx),
        .task_ty    (task_ty),
        .task_sx0   (task_sx0),
        .task_sy0   (task_sy0),
        .task_sx1   (task_sx1),
        .task_sy1   (task_sy1),
        .seq_valid  (seq_valid),
        .seq_view   (seq_view),
        .seq_pixel  (seq_pixel),
        .seq_hyp    (seq_hyp),
        .seq_first  (seq_first),
        .seq_last   (seq_last),
        .seq_stage  (seq_stage)
    );

    // ------------------------------------------------------------------
    // Hypotheses and warp
    // ------------------------------------------------------------------

    wire         depth_ce;
    wire [7:0]   depth_addr;
    wire [31:0]  depth_rdata;

    wire         hyp_valid;
    wire         hyp_view;
    wire [7:0]   hyp_pixel;
    wire         hyp_last;
    wire [15:0]  hyp_depth;

    hypothesis_gen u_hyp (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .hold        (hold),
        .seq_valid   (seq_valid),
        .seq_view    (seq_view),
        .seq_pixel   (seq_pixel),
        .seq_hyp     (seq_hyp),
        .seq_first   (seq_first),
        .seq_last    (seq_last),
        .seq_stage   (seq_stage),
        .cfg_d1_base (cfg_d1_base),
        .cfg_d1_step (cfg_d1_step),
        .cfg_d2_step (cfg_d2_step),
        .cfg_d3_step (cfg_d3_step),
        .depth_ce    (depth_ce),
        .depth_addr  (depth_addr),
        .depth_rdata (depth_rdata),
        .hyp_valid   (hyp_valid),
        .hyp_view    (hyp_view),
        .hyp_pixel   (hyp_pixel),
        .hyp_last    (hyp_last),
        .hyp_depth   (hyp_depth)
    );

    wire         wp_valid;
    wire         wp_view;
    wire [7:0]   wp_pixel;
    wire         wp_last;
    wire [5:0]   wp_col;
    wire [4:0]   wp_row;
    wire         wp_c0_in;
    wire         wp_c1_in;
    wire         wp_r0_in;
    wire         wp_r1_in;
    wire [3:0]   wp_fx;
    wire [3:0]   wp_fy;

    warp u_warp (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .hold       (hold),
        .scan_en    (scan_en),
        .task_start (task_start),
        .task_tx    (task_tx),
        .task_ty    (task_ty),
        .task_sx0   (task_sx0),
        .task_sy0   (task_sy0),
        .task_sx1   (task_sx1),
        .task_sy1   (task_sy1),
        .cfg_terms0 (cfg_terms0),
        .cfg_terms1 (cfg_terms1),
        .warp_ready (warp_ready),
        .hyp_valid  (hyp_valid),
        .hyp_view   (hyp_view),
        .hyp_pixel  (hyp_pixel),
        .hyp_last   (hyp_last),
        .hyp_depth  (hyp_depth),
        .wp_valid   (wp_valid),
        .wp_view    (wp_view),
        .wp_pixel   (wp_pixel),
        .wp_last    (wp_last),
        .wp_col     (wp_col),
        .wp_row     (wp_row),
        .wp_c0_in   (wp_c0_in),
        .wp_c1_in   (wp_c1_in),
        .wp_r0_in   (wp_r0_in),
        .wp_r1_in   (wp_r1_in),
        .wp_fx      (wp_fx),
        .wp_fy      (wp_fy)
    );

    // ------------------------------------------------------------------
    // Taps, sampling, variance and cost stream
    // ------------------------------------------------------------------

    wire         cost_afull;

    wire         src0e_ce;
    wire [7:0]   src0e_addr;
    wire [63:0]  src0e_rdata;
    wire         src0o_ce;
    wire [7:0]   src0o_addr;
    wire [63:0]  src0o_rdata;
    wire         src1e_ce;
    wire [7:0]   src1e_addr;
    wire [63:0]  src1e_rdata;
    wire         src1o_ce;
    wire [7:0]   src1o_addr;
    wire [63:0]  src1o_rdata;

    wire         tap_valid;
    wire         tap_view;
    wire [7:0]   tap_pixel;
    wire         tap_last;
    wire [63:0]  tap_a;
    wire [63:0]  tap_b;
    wire [63:0]  tap_g;
    wire [63:0]  tap_h;
    wire [3:0]   tap_fx;
    wire [3:0]   tap_fy;

    tap_fetch u_tap (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .task_start      (task_start),
        .fill_view0_seen (write_view0),
        .fill_view1_seen (write_view1),
        .wp_valid        (wp_valid),
        .wp_view         (wp_view),
        .wp_pixel        (wp_pixel),
        .wp_last         (wp_last),
        .wp_col          (wp_col),
        .wp_row          (wp_row),
        .wp_c0_in        (wp_c0_in),
        .wp_c1_in        (wp_c1_in),
        .wp_r0_in        (wp_r0_in),
        .wp_r1_in        (wp_r1_in),
        .wp_fx           (wp_fx),
        .wp_fy           (wp_fy),
        .cost_afull      (cost_afull),
        .hold            (hold),
        .src0e_ce        (src0e_ce),
        .src0e_addr      (src0e_addr),
        .src0e_rdata     (src0e_rdata),
        .src0o_ce        (src0o_ce),
        .src0o_addr      (src0o_addr),
        .src0o_rdata     (src0o_rdata),
        .src1e_ce        (src1e_ce),
        .src1e_addr      (src1e_addr),
        .src1e_rdata     (src1e_rdata),
        .src1o_ce        (src1o_ce),
        .src1o_addr      (src1o_addr),
        .src1o_rdata     (src1o_rdata),
        .tap_valid       (tap_valid),
        .tap_view        (tap_view),
        .tap_pixel       (tap_pixel),
        .tap_last        (tap_last),
        .tap_a           (tap_a),
        .tap_b           (tap_b),
        .tap_g           (tap_g),
        .tap_h           (tap_h),
        .tap_fx          (tap_fx),
        .tap_fy          (tap_fy)
    );

    wire         int_valid;
    wire         int_view;
    wire [7:0]   int_pixel;
    wire         int_last;
    wire [79:0]  int_q;

    interpolator u_interp (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .tap_valid (tap_valid),
        .tap_view  (tap_view),
        .tap_pixel (tap_pixel),
        .tap_last  (tap_last),
        .tap_a     (tap_a),
        .tap_b     (tap_b),
        .tap_g     (tap_g),
        .tap_h     (tap_h),
        .tap_fx    (tap_fx),
        .tap_fy    (tap_fy),
        .int_valid (int_valid),
        .int_view  (int_view),
        .int_pixel (int_pixel),
        .int_last  (int_last),
        .int_q     (int_q)
    );

    wire         ref_ce;
    wire [7:0]   ref_addr;
    wire [63:0]  ref_rdata;

    wire         var_valid;
    wire         var_last;
    wire [127:0] var_cost;

    variance u_var (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (scan_en),
        .int_valid  (int_valid),
        .int_view   (int_view),
        .int_pixel  (int_pixel),
        .int_last   (int_last),
        .int_q      (int_q),
        .ref_ce     (ref_ce),
        .ref_addr   (ref_addr),
        .ref_rdata  (ref_rdata),
        .cfg_shift1 (cfg_shift1),
        .cfg_shift2 (cfg_shift2),
        .cfg_shift3 (cfg_shift3),
        .task_stage (task_stage),
        .var_valid  (var_valid),
        .var_last   (var_last),
        .var_cost   (var_cost)
    );

    cost_out u_cost (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .var_valid   (var_valid),
        .var_last    (var_last),
        .var_cost    (var_cost),
        .cost_tdata  (cost_tdata),
        .cost_tlast  (cost_tlast),
        .cost_tvalid (cost_tvalid),
        .cost_tready (cost_tready),
        .cost_afull  (cost_afull),
        .vector_sent (),
        .task_done   (task_done)
    );

    // ------------------------------------------------------------------
    // Tile banks
    // ------------------------------------------------------------------

    // Each bank is written by the fill stream and read by the core. Tile
    // ownership keeps the two apart, so the write simply takes the port.
    sram_256x64 u_src0_even (
        .clk   (clk),
        .ce    (write_view0 | src0e_ce),
        .we    (write_view0),
        .addr  (write_view0 ? write_addr : src0e_addr),
        .wdata (write_data[63:0]),
        .rdata (src0e_rdata)
    );

    sram_256x64 u_src0_odd (
        .clk   (clk),
        .ce    (write_view0 | src0o_ce),
        .we    (write_view0),
        .addr  (write_view0 ? write_addr : src0o_addr),
        .wdata (write_data[127:64]),
        .rdata (src0o_rdata)
    );

    sram_256x64 u_src1_even (
        .clk   (clk),
        .ce    (write_view1 | src1e_ce),
        .we    (write_view1),
        .addr  (write_view1 ? write_addr : src1e_addr),
        .wdata (write_data[63:0]),
        .rdata (src1e_rdata)
    );

    sram_256x64 u_src1_odd (
        .clk   (clk),
        .ce    (write_view1 | src1o_ce),
        .we    (write_view1),
        .addr  (write_view1 ? write_addr : src1o_addr),
        .wdata (write_data[127:64]),
        .rdata (src1o_rdata)
    );

    sram_256x64 u_ref (
        .clk   (clk),
        .ce    (write_ref | ref_ce),
        .we    (write_ref),
        .addr  (write_ref ? write_addr : ref_addr),
        .wdata (write_data[63:0]),
        .rdata (ref_rdata)
    );

    sram_256x32 u_depth (
        .clk   (clk),
        .ce    (write_depth | depth_ce),
        .we    (write_depth),
        .addr  (write_depth ? write_addr : depth_addr),
        .wdata (write_data[31:0]),
        .rdata (depth_rdata)
    );

endmodule
