// ------------------------------------------------------------------
// fakeram7_64x28.sv
// Behavioral model of the 64x28 SRAM macro
// ------------------------------------------------------------------

module fakeram7_64x28 (
    input  logic          clk,
    input  logic          ce_in,
    input  logic          we_in,
    input  logic [5:0]    addr_in,
    input  logic [27:0]   wd_in,
    output logic [27:0]   rd_out
);

    logic [27:0] memory [64];

    // Write replaces the word
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // Every enabled edge reads, so a write returns the old word. An edge
    // without ce_in leaves the output unknown, which exposes read data
    // used at the wrong time.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
