// ------------------------------------------------------------------
// metal_rev.v  Metal revision byte from tie-cell pairs
// ------------------------------------------------------------------

module metal_rev #(
    parameter [7:0] REVISION = 8'h00
) (
    output wire [7:0] revision
);

    metal_rev_bit #(.VALUE(REVISION[0])) u_bit0 (.value(revision[0]));
    metal_rev_bit #(.VALUE(REVISION[1])) u_bit1 (.value(revision[1]));
    metal_rev_bit #(.VALUE(REVISION[2])) u_bit2 (.value(revision[2]));
    metal_rev_bit #(.VALUE(REVISION[3])) u_bit3 (.value(revision[3]));
    metal_rev_bit #(.VALUE(REVISION[4])) u_bit4 (.value(revision[4]));
    metal_rev_bit #(.VALUE(REVISION[5])) u_bit5 (.value(revision[5]));
    metal_rev_bit #(.VALUE(REVISION[6])) u_bit6 (.value(revision[6]));
    metal_rev_bit #(.VALUE(REVISION[7])) u_bit7 (.value(revision[7]));

endmodule
