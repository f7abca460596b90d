// ------------------------------------------------------------------
// metal_rev_bit.v  One revision bit, both tie cells kept
// ------------------------------------------------------------------

module metal_rev_bit #(
    parameter VALUE = 1'b0
) (
    output wire value
);

    wire tie_high;
    wire tie_low;

    // Both cells stay in the netlist so that a metal change can move the
    // bit's load from one to the other. Synthesis sees kit cells only as
    // black boxes, so no constant reaches the read mux.
    (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(tie_high));
    (* keep *) TIELOx1_ASAP7_75t_L u_low  (.L(tie_low));

    assign value = VALUE ? tie_high : tie_low;

endmodule
