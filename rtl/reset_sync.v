// ------------------------------------------------------------------
// reset_sync.v  Reset synchronizer, both edges
// ------------------------------------------------------------------

module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    // Assertion is synchronized too, so that stream handshakes never
    // change between clock edges when the reset pin falls.
    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // Tester drives the reset directly
    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
