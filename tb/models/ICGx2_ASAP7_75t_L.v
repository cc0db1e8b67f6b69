// ------------------------------------------------------------------
// ICGx2_ASAP7_75t_L.v
// Behavioral clock-gate cell for Icarus runs
// ------------------------------------------------------------------

// The kit ships no Verilog model of this flavour of the cell. This model
// follows its Liberty function: a latch open while CLK is low, then AND.
module ICGx2_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg open;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            open = ENA | SE;
        end
    end

    assign GCLK = CLK & open;

endmodule
