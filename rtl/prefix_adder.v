// ------------------------------------------------------------------
// prefix_adder.v  Sklansky parallel-prefix adder
// ------------------------------------------------------------------

module prefix_adder #(
    parameter WIDTH = 16
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    // The carry tree is written out so that synthesis keeps a log-depth
    // carry instead of a full adder ripple.
    function integer levels_for;
        input integer width;
        integer       span;
        begin
            levels_for = 0;
            for (span = 1; span < width; span = span * 2)
                levels_for = levels_for + 1;
        end
    endfunction

    localparam LEVELS = levels_for(WIDTH);

    // Group terms at level l sit at [WIDTH*l +: WIDTH]. Bit 0 folds in
    // the carry input, so group i covers bits i down to 0 at the end.
    wire [WIDTH*(LEVELS+1)-1:0] group_generate;
    wire [WIDTH*(LEVELS+1)-1:0] group_propagate;
    wire [WIDTH-1:0]            propagate = a ^ b;

    assign group_generate[WIDTH-1:0]  = (a & b) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};
    assign group_propagate[WIDTH-1:0] = propagate;

    genvar level, i;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
                if ((i >> level) % 2 == 1) begin : g_merge
                    localparam LOW = ((i >> level) << level) - 1;
                    assign group_generate[WIDTH*(level+1) + i] =
                        group_generate[WIDTH*level + i]
                        | (group_propagate[WIDTH*level + i] & group_generate[WIDTH*level + LOW]);
                    assign group_propagate[WIDTH*(level+1) + i] =
                        group_propagate[WIDTH*level + i] & group_propagate[WIDTH*level + LOW];
                end else begin : g_pass
                    assign group_generate[WIDTH*(level+1) + i]  = group_generate[WIDTH*level + i];
                    assign group_propagate[WIDTH*(level+1) + i] = group_propagate[WIDTH*level + i];
                end
            end
        end
    endgenerate

    wire [WIDTH-1:0] carry = {group_generate[WIDTH*LEVELS +: WIDTH-1], carry_in};

    assign sum = propagate ^ carry;

endmodule
