// ------------------------------------------------------------------
// window_rf.v  Sample window register file, 16 x 64
// ------------------------------------------------------------------

module window_rf (
    input  wire        clk,

    // Write ports, one per row bank
    input  wire        upper_write_enable,
    input  wire [2:0]  upper_write_address,
    input  wire [63:0] upper_write_data,
    input  wire        lower_write_enable,
    input  wire [2:0]  lower_write_address,
    input  wire [63:0] lower_write_data,

    // Read ports, two per row bank
    input  wire        upper_read0_enable,
    input  wire [2:0]  upper_read0_address,
    output wire [63:0] upper_read0_data,
    input  wire        upper_read1_enable,
    input  wire [2:0]  upper_read1_address,
    output wire [63:0] upper_read1_data,
    input  wire        lower_read0_enable,
    input  wire [2:0]  lower_read0_address,
    output wire [63:0] lower_read0_data,
    input  wire        lower_read1_enable,
    input  wire [2:0]  lower_read1_address,
    output wire [63:0] lower_read1_data
);

    // Entry e of either bank sits at [64*e +: 64]
    wire [511:0] upper_rows;
    wire [511:0] lower_rows;

    // ------------------------------------------------------------------
    // Write
    // ------------------------------------------------------------------

    // Each entry is a register of its own. One vector written from eight
    // processes has eight drivers in synthesis, although simulation accepts it.
    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            reg [63:0] upper_row;
            reg [63:0] lower_row;

            always @(posedge clk) begin
                if (upper_write_enable && upper_write_address == e)
                    upper_row <= upper_write_data;
                if (lower_write_enable && lower_write_address == e)
                    lower_row <= lower_write_data;
            end

            assign upper_rows[64*e +: 64] = upper_row;
            assign lower_rows[64*e +: 64] = lower_row;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------

    // A disabled port reads zero. The select is one-hot so that each
    // port is a flat AND-OR rather than a three-level mux tree.
    function [7:0] decode;
        input       enable;
        input [2:0] address;
        begin
            decode = {8{enable}} & (8'd1 << address);
        end
    endfunction

    function [63:0] select_entry;
        input [511:0] rows;
        input [7:0]   select;
        integer       i;
        begin
            select_entry = 64'd0;
            for (i = 0; i < 8; i = i + 1)
                select_entry = select_entry | (rows[64*i +: 64] & {64{select[i]}});
        end
    endfunction

    assign upper_read0_data = select_entry(upper_rows, decode(upper_read0_enable, upper_read0_address));
    assign upper_read1_data = select_entry(upper_rows, decode(upper_read1_enable, upper_read1_address));
    assign lower_read0_data = select_entry(lower_rows, decode(lower_read0_enable, lower_read0_address));
    assign lower_read1_data = select_entry(lower_rows, decode(lower_read1_enable, lower_read1_address));

endmodule
