// ------------------------------------------------------------------
// carry_save_tree.v  Wallace reduction of rows to two
// ------------------------------------------------------------------

module carry_save_tree #(
    parameter WIDTH = 16,
    parameter ROWS  = 5
) (
    input  wire [WIDTH*ROWS-1:0] rows,
    output wire [WIDTH-1:0]      sum,
    output wire [WIDTH-1:0]      carry
);

    // Rows left after one layer of 3:2 compressors
    function integer reduced;
        input integer count;
        begin
            reduced = 2 * (count / 3) + count % 3;
        end
    endfunction

    function integer rows_after;
        input integer count;
        input integer layers;
        integer       k;
        begin
            rows_after = count;
            for (k = 0; k < layers; k = k + 1)
                rows_after = reduced(rows_after);
        end
    endfunction

    function integer layers_for;
        input integer count;
        integer       k;
        begin
            layers_for = 0;
            for (k = 0; k < 32; k = k + 1)
                if (rows_after(count, k) > 2)
                    layers_for = k + 1;
        end
    endfunction

    localparam LAYERS = layers_for(ROWS);

    // Layer l holds its rows at [WIDTH*ROWS*l +: WIDTH*ROWS]; slots past
    // the live row count are zero
    wire [WIDTH*ROWS*(LAYERS+1)-1:0] layer_rows;

    assign layer_rows[WIDTH*ROWS-1:0] = rows;

    genvar layer, k;
    generate
        for (layer = 0; layer < LAYERS; layer = layer + 1) begin : g_layer
            localparam LIVE   = rows_after(ROWS, layer);
            localparam GROUPS = LIVE / 3;
            localparam NEXT   = rows_after(ROWS, layer + 1);
            localparam BASE   = WIDTH * ROWS * layer;
            localparam OUT    = WIDTH * ROWS * (layer + 1);

            for (k = 0; k < GROUPS; k = k + 1) begin : g_compress
                wire [WIDTH-1:0] x = layer_rows[BASE + WIDTH*(3*k)     +: WIDTH];
                wire [WIDTH-1:0] y = layer_rows[BASE + WIDTH*(3*k + 1) +: WIDTH];
                wire [WIDTH-1:0] z = layer_rows[BASE + WIDTH*(3*k + 2) +: WIDTH];
                wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

                assign layer_rows[OUT + WIDTH*(2*k)     +: WIDTH] = x ^ y ^ z;
                assign layer_rows[OUT + WIDTH*(2*k + 1) +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            for (k = 3 * GROUPS; k < LIVE; k = k + 1) begin : g_pass
                assign layer_rows[OUT + WIDTH*(2*GROUPS + k - 3*GROUPS) +: WIDTH] =
                    layer_rows[BASE + WIDTH*k +: WIDTH];
            end

            for (k = NEXT; k < ROWS; k = k + 1) begin : g_empty
                assign layer_rows[OUT + WIDTH*k +: WIDTH] = {WIDTH{1'b0}};
            end
        end
    endgenerate

    assign sum   = layer_rows[WIDTH*ROWS*LAYERS +: WIDTH];
    assign carry = layer_rows[WIDTH*ROWS*LAYERS + WIDTH +: WIDTH];

endmodule
