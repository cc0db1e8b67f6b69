// ------------------------------------------------------------------
// tfm_reset_sync.sv
// Two-stage reset synchronizer with test bypass
// ------------------------------------------------------------------

module tfm_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst
);

    // Both edges of the pin are synchronized, so the flops carry no
    // reset of their own. They stay out of the scan chains.
    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    // Shift mode takes the reset straight from the pin
    assign rst = test_mode ? ~rst_n : ~stage2;

endmodule
