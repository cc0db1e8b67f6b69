// ------------------------------------------------------------------
// tfm_scan_tb.v
// Shift test through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tfm_scan_tb;

    localparam CHAINS = 16;
    localparam EXTRA  = 256;

    // Both clocks run at the 10 ns shift period, in phase, so one edge
    // serves the core chains and the register chain alike.
    reg clock = 1'b0;
    always #5.0 clock = ~clock;

    reg  [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;
    wire        bin_ready;
    wire        mask_valid;
    wire [63:0] mask_data;
    wire [2:0]  mask_channel;
    wire        mask_last;
    wire        reg_ack;
    wire [31:0] reg_rdata;

    tfm dut (
        .core_clk     (clock),
        .core_rst_n   (1'b1),
        .bin_valid    (1'b0),
        .bin_data     (64'd0),
        .bin_channel  (3'd0),
        .bin_last     (1'b0),
        .bin_ready    (bin_ready),
        .mask_valid   (mask_valid),
        .mask_data    (mask_data),
        .mask_channel (mask_channel),
        .mask_last    (mask_last),
        .mask_ready   (1'b1),
        .reg_clk      (clock),
        .reg_rst_n    (1'b1),
        .reg_req      (1'b0),
        .reg_write    (1'b0),
        .reg_addr     (12'd0),
        .reg_wdata    (32'd0),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Chain lengths from the stitch report
    integer length [0:CHAINS-1];
    integer given;
    integer longest;
    integer chain;

    // Pattern history, one bit a cycle and chain
    reg [15:0] history [0:8191];
    reg        polarity [0:CHAINS-1];
    reg        polarity_known [0:CHAINS-1];
    integer    compared [0:CHAINS-1];
    integer    errors;
    integer    cycle;
    integer    seed;
    reg        expected;

    initial begin
        errors  = 0;
        longest = 0;
        seed    = 1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
                $display("SCAN FAIL no length given for chain %0d", chain);
                $finish;
            end
            length[chain] = given;
            if (length[chain] < 1 || length[chain] > 8191 - 2 * EXTRA) begin
                $display("SCAN FAIL chain %0d has length %0d", chain, length[chain]);
                $finish;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            polarity_known[chain] = 1'b0;
            compared[chain] = 0;
        end

        // Drive a new pseudo-random bit into every chain on each falling
        // edge, and compare each output just before the next rising edge
        // with the bit driven its chain length earlier.
        for (cycle = 0; cycle < longest + EXTRA; cycle = cycle + 1) begin
            @(negedge clock);
            history[cycle] = $random(seed);
            scan_in = history[cycle];
            #4.0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = history[cycle - length[chain]][chain];
                    if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
                        errors = errors + 1;
                    end else if (!polarity_known[chain]) begin
                        polarity[chain] = scan_out[chain] ^ expected;
                        polarity_known[chain] = 1'b1;
                        compared[chain] = compared[chain] + 1;
                    end else if ((scan_out[chain] ^ expected) !== polarity[chain]) begin
                        errors = errors + 1;
                        if (errors <= 10) begin
                            $display("SCAN mismatch on chain %0d at cycle %0d", chain, cycle);
                        end
                    end else begin
                        compared[chain] = compared[chain] + 1;
                    end
                end
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("SCAN chain %0d length %0d bits %0d %s", chain, length[chain], compared[chain],
                     polarity[chain] ? "inverted" : "true");
            if (compared[chain] < EXTRA) begin
                errors = errors + 1;
            end
        end
        if (errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
