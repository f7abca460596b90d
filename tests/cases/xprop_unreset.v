// ------------------------------------------------------------------
// xprop_unreset.v  Netlist whose task_tready flop has no reset
// ------------------------------------------------------------------

module nacrite (clk, rst_n, hclk, hresetn, task_tdata, task_tvalid, task_tready,
    fill_tdata, fill_tdest, fill_tlast, fill_tvalid, fill_tready,
    cost_tdata, cost_tlast, cost_tvalid, cost_tready,
    ahb_sel, ahb_addr, ahb_trans, ahb_write, ahb_size, ahb_burst, ahb_prot, ahb_wdata,
    ahb_ready, ahb_readyout, ahb_rdata, ahb_resp, scan_en, test_mode, scan_in, scan_out);
 input clk;
 input rst_n;
 input hclk;
 input hresetn;
 input [63:0] task_tdata;
 input task_tvalid;
 output task_tready;
 input [127:0] fill_tdata;
 input [2:0] fill_tdest;
 input fill_tlast;
 input fill_tvalid;
 output fill_tready;
 output [127:0] cost_tdata;
 output cost_tlast;
 output cost_tvalid;
 input cost_tready;
 input ahb_sel;
 input [11:0] ahb_addr;
 input [1:0] ahb_trans;
 input ahb_write;
 input [2:0] ahb_size;
 input [2:0] ahb_burst;
 input [3:0] ahb_prot;
 input [31:0] ahb_wdata;
 input ahb_ready;
 output ahb_readyout;
 output [31:0] ahb_rdata;
 output ahb_resp;
 input scan_en;
 input test_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire low;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 DFFHQNx1_ASAP7_75t_L ready_reg (.QN(task_tready), .D(task_tready), .CLK(clk));
 BUFx2_ASAP7_75t_L fill_buffer (.A(low), .Y(fill_tready));
 BUFx2_ASAP7_75t_L valid_buffer (.A(low), .Y(cost_tvalid));
 BUFx2_ASAP7_75t_L last_buffer (.A(low), .Y(cost_tlast));
 BUFx2_ASAP7_75t_L readyout_buffer (.A(low), .Y(ahb_readyout));
 BUFx2_ASAP7_75t_L resp_buffer (.A(low), .Y(ahb_resp));
endmodule
