// ------------------------------------------------------------------
// ahb_regs.v  AHB-Lite slave and held configuration registers
// ------------------------------------------------------------------

module ahb_regs (
    input  wire         hclk,
    input  wire         hresetn,

    input  wire         ahb_sel,
    input  wire [11:0]  ahb_addr,
    input  wire [1:0]   ahb_trans,
    input  wire         ahb_write,
    input  wire [2:0]   ahb_size,
    input  wire [31:0]  ahb_wdata,
    input  wire         ahb_ready,
    output reg          ahb_readyout,
    output reg  [31:0]  ahb_rdata,
    output reg          ahb_resp,

    output wire         commit_write,
    input  wire         commit_pending,
    input  wire         status_busy,
    input  wire [7:0]   status_tasks,

    output reg  [15:0]  held_d1_base,
    output reg  [15:0]  held_d1_step,
    output reg  [15:0]  held_d2_step,
    output reg  [15:0]  held_d3_step,
    output reg  [2:0]   held_shift1,
    output reg  [2:0]   held_shift2,
    output reg  [2:0]   held_shift3,
    output reg  [287:0] held_terms0,
    output reg  [287:0] held_terms1
);

    // ------------------------------------------------------------------
    // Word addresses
    // ------------------------------------------------------------------

    localparam [6:0] WORD_CTRL   = 7'h00;
    localparam [6:0] WORD_STATUS = 7'h01;
    localparam [6:0] WORD_ID     = 7'h02;
    localparam [6:0] WORD_D1     = 7'h04;
    localparam [6:0] WORD_D2     = 7'h05;
    localparam [6:0] WORD_D3     = 7'h06;
    localparam [6:0] WORD_SHIFT  = 7'h07;

    // The low byte of the ID is the metal revision, 0x00 in the base layers
    localparam [23:0] ID_BASE    = 24'h4E57_01;

    wire [7:0] metal_revision;

    metal_rev u_rev (.revision(metal_revision));

    // ------------------------------------------------------------------
    // Address phase decode
    // ------------------------------------------------------------------

    wire [9:0] word = ahb_addr[11:2];

    wire select_ctrl   = (word == 10'h000);
    wire select_status = (word == 10'h001);
    wire select_id     = (word == 10'h002);
    wire select_param  = (word[9:2] == 8'h01);
    wire select_term   = (word[9:5] == 5'b00010) && (word[3:0] < 4'd12);

    wire mapped = select_ctrl | select_status | select_id | select_param | select_term;
    wire held   = select_param | select_term;

    reg        phase_read;
    reg        phase_write;
    reg [6:0]  phase_word;

    // A data phase that ends at an edge sampling hresetn low is abandoned:
    // neither a held register nor the commit request takes its data.
    wire write_done = phase_write & ahb_ready & hresetn;

    // A COMMIT in its data phase counts as pending already, so a held
    // register write pipelined right behind it is refused.
    assign commit_write = write_done && (phase_word == WORD_CTRL) && ahb_wdata[0];

    wire pending_now = commit_pending | commit_write;

    wire request = ahb_sel & ahb_trans[1];

    wire refuse = !mapped
                | (ahb_size != 3'd2)
                | (ahb_addr[1:0] != 2'b00)
                | (ahb_write & (select_status | select_id))
                | (ahb_write & (held | select_ctrl) & pending_now);

    // ------------------------------------------------------------------
    // Transfer state
    // ------------------------------------------------------------------

    // An error holds HREADY low for one cycle, during which no address
    // phase is sampled, then completes with HREADY high.
    always @(posedge hclk) begin
        if (!hresetn) begin
            phase_read   <= 1'b0;
            phase_write  <= 1'b0;
            ahb_readyout <= 1'b1;
            ahb_resp     <= 1'b0;
        end else if (!ahb_readyout) begin
            ahb_readyout <= 1'b1;
        end else if (ahb_ready) begin
            phase_read   <= request & !ahb_write & !refuse;
            phase_write  <= request &  ahb_write & !refuse;
            ahb_readyout <= !(request & refuse);
            ahb_resp     <=   request & refuse;
        end
    end

    always @(posedge hclk) begin
        if (ahb_readyout && ahb_ready && request)
            phase_word <= word[6:0];
    end

    // ------------------------------------------------------------------
    // Held registers
    // ------------------------------------------------------------------

    wire write_term = write_done & (phase_word[6:5] == 2'b10);

    integer t;

    always @(posedge hclk) begin
        if (write_done && phase_word == WORD_D1) begin
            held_d1_base <= ahb_wdata[15:0];
            held_d1_step <= ahb_wdata[31:16];
        end
        if (write_done && phase_word == WORD_D2)
            held_d2_step <= ahb_wdata[15:0];
        if (write_done && phase_word == WORD_D3)
            held_d3_step <= ahb_wdata[15:0];
        if (write_done && phase_word == WORD_SHIFT) begin
            held_shift1 <= ahb_wdata[2:0];
            held_shift2 <= ahb_wdata[6:4];
            held_shift3 <= ahb_wdata[10:8];
        end
        for (t = 0; t < 12; t = t + 1) begin
            if (write_term && !phase_word[4] && phase_word[3:0] == t[3:0])
                held_terms0[24*t +: 24] <= ahb_wdata[23:0];
            if (write_term &&  phase_word[4] && phase_word[3:0] == t[3:0])
                held_terms1[24*t +: 24] <= ahb_wdata[23:0];
        end
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    reg [23:0] term_read;

    integer k;

    always @(*) begin
        term_read = 24'd0;
        for (k = 0; k < 12; k = k + 1) begin
            if (phase_word[3:0] == k[3:0])
                term_read = phase_word[4] ? held_terms1[24*k +: 24] : held_terms0[24*k +: 24];
        end
    end

    // Read data comes from the registered address and the live registers,
    // so a read right behind a write returns the new value.
    always @(*) begin
        ahb_rdata = 32'd0;
        if (phase_read) begin
            case (phase_word)
                WORD_STATUS: ahb_rdata = {16'd0, status_tasks, 6'd0, status_busy, commit_pending};
                WORD_ID:     ahb_rdata = {ID_BASE, metal_revision};
                WORD_D1:     ahb_rdata = {held_d1_step, held_d1_base};
                WORD_D2:     ahb_rdata = {16'd0, held_d2_step};
                WORD_D3:     ahb_rdata = {16'd0, held_d3_step};
                WORD_SHIFT:  ahb_rdata = {21'd0, held_shift3, 1'b0, held_shift2, 1'b0, held_shift1};
                default:     ahb_rdata = (phase_word[6:5] == 2'b10) ? {{8{term_read[23]}}, term_read} : 32'd0;
            endcase
        end
    end

endmodule
