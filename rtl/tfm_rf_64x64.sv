// ------------------------------------------------------------------
// tfm_rf_64x64.sv
// Feature table on the 64x64 register file
// ------------------------------------------------------------------

module tfm_rf_64x64 (
    input  logic        clk,
    input  logic        read,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data
);

    // Entries are always written whole
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .wclk      (clk),
        .raddr_in  (read_address),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .ren_in    (read),
        .wen_in    (write),
        .rdata_out (read_data)
    );

endmodule
