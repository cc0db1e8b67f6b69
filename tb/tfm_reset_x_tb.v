// ------------------------------------------------------------------
// tfm_reset_x_tb.v
// Four-state check of control outputs after reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tfm_reset_x_tb;

    reg         core_clk = 1'b0;
    reg         reg_clk  = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         reg_rst_n  = 1'b0;
    reg         bin_valid = 1'b0;
    reg  [63:0] bin_data = 64'd0;
    reg  [2:0]  bin_channel = 3'd0;
    reg         bin_last = 1'b0;
    reg         mask_ready = 1'b1;
    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [11:0] reg_addr = 12'd0;
    reg  [31:0] reg_wdata = 32'd0;
    reg         test_mode = 1'b0;
    reg         scan_en = 1'b0;
    reg  [15:0] scan_in = 16'd0;

    wire        bin_ready;
    wire        mask_valid;
    wire [63:0] mask_data;
    wire [2:0]  mask_channel;
    wire        mask_last;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [15:0] scan_out;

    tfm dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .bin_valid    (bin_valid),
        .bin_data     (bin_data),
        .bin_channel  (bin_channel),
        .bin_last     (bin_last),
        .bin_ready    (bin_ready),
        .mask_valid   (mask_valid),
        .mask_data    (mask_data),
        .mask_channel (mask_channel),
        .mask_last    (mask_last),
        .mask_ready   (mask_ready),
        .reg_clk      (reg_clk),
        .reg_rst_n    (reg_rst_n),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Clocks
    always #0.4705 core_clk = ~core_clk;
    always #5.0    reg_clk  = ~reg_clk;

    // Control outputs
    wire [120:0] watched = {bin_ready, mask_valid, mask_last, mask_channel, mask_data,
                            reg_ack, reg_rdata, scan_out};

    integer cycle;
    integer core_cycle = 0;
    integer failures;
    reg     checking;

    always @(posedge core_clk) begin
        core_cycle = core_cycle + 1;
        if (checking && ^watched === 1'bx) begin
            failures = failures + 1;
            if (failures <= 5) begin
                $display("FOUR-STATE unknown output at core cycle %0d: bin_ready %b mask_valid %b mask_last %b reg_ack %b scan_out %h",
                         core_cycle, bin_ready, mask_valid, mask_last, reg_ack, scan_out);
            end
        end
    end

    initial begin
        failures = 0;
        checking = 1'b0;

        // A shell whose reset is never asserted is the bad input of the self-test
        if ($test$plusargs("skip_reg_reset")) begin
            reg_rst_n = 1'b1;
        end

        // Both resets at their minimum lengths from an unknown state
        repeat (64) @(posedge core_clk);
        core_rst_n = 1'b1;
        @(posedge reg_clk);
        repeat (4) @(posedge reg_clk);
        reg_rst_n = 1'b1;

        // Outputs are judged from the third edge after the releases
        repeat (4) @(posedge reg_clk);
        checking = 1'b1;

        // One register read with idle links
        @(negedge reg_clk);
        reg_addr = 12'h000;
        reg_req  = 1'b1;
        for (cycle = 0; cycle < 40 && reg_ack !== 1'b1; cycle = cycle + 1) begin
            @(negedge reg_clk);
        end
        reg_req = 1'b0;
        repeat (2000) @(posedge core_clk);

        if (failures == 0) begin
            $display("FOUR-STATE PASS");
        end else begin
            $display("FOUR-STATE FAIL %0d cycles with an unknown control output", failures);
        end
        $finish;
    end

endmodule
