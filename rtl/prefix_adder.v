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

    // Group terms after level l sit at [WIDTH*l +: WIDTH], with bit 0
    // folding in the carry input, so group i covers bits i down to 0 at
    // the end
    wire [WIDTH-1:0] propagate    = a ^ b;
    wire [WIDTH-1:0] bit_generate = (a & b) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};

    wire [WIDTH*LEVELS-1:0] group_generate;
    wire [WIDTH*LEVELS-1:0] group_propagate;

    // From 24 bits up the merged levels are kept, because logic
    // optimization would otherwise trade the log-depth tree for a smaller,
    // slower one. Narrower adders meet timing either way and are left free.
    generate
        if (WIDTH >= 24) begin : g_keep
            (* keep *) wire [WIDTH*LEVELS-1:0] kept_generate  = group_generate;
            (* keep *) wire [WIDTH*LEVELS-1:0] kept_propagate = group_propagate;
        end
    endgenerate

    genvar level, i;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : g_level
            wire [WIDTH-1:0] generate_in;
            wire [WIDTH-1:0] propagate_in;

            if (level == 0) begin : g_first
                assign generate_in  = bit_generate;
                assign propagate_in = propagate;
            end else begin : g_next
                assign generate_in  = group_generate[WIDTH*(level-1) +: WIDTH];
                assign propagate_in = group_propagate[WIDTH*(level-1) +: WIDTH];
            end

            for (i = 0; i < WIDTH; i = i + 1) begin : g_bit
                if ((i >> level) % 2 == 1) begin : g_merge
                    localparam LOW = ((i >> level) << level) - 1;
                    assign group_generate[WIDTH*level + i]  = generate_in[i] | (propagate_in[i] & generate_in[LOW]);
                    assign group_propagate[WIDTH*level + i] = propagate_in[i] & propagate_in[LOW];
                end else begin : g_pass
                    assign group_generate[WIDTH*level + i]  = generate_in[i];
                    assign group_propagate[WIDTH*level + i] = propagate_in[i];
                end
            end
        end
    endgenerate

    wire [WIDTH-1:0] carry = {group_generate[WIDTH*(LEVELS-1) +: WIDTH-1], carry_in};

    assign sum = propagate ^ carry;

endmodule
