// ------------------------------------------------------------------
// tfm_ingest.sv
// Bin power, minislot power and peak, framing
// ------------------------------------------------------------------

module tfm_ingest (
    input  logic        clk,
    input  logic        gated_clk,
    input  logic        rst,
    input  logic        port_rst,
    output logic        clock_enable,

    // Bin link
    input  logic        bin_valid,
    input  logic [63:0] bin_data,
    input  logic [2:0]  bin_channel,
    input  logic        bin_last,
    output logic        bin_ready,

    // Configuration
    input  logic [7:0]  enable,

    // Tokens to the statistics
    output logic        ms_valid,
    output logic        ms_grade,
    output logic        ms_init,
    output logic        ms_end,
    output logic        ms_commit,
    output logic [2:0]  ms_channel,
    output logic [7:0]  ms_index,
    output logic [9:0]  ms_power_code,
    output logic [9:0]  ms_peak_code,

    // Channel events
    output logic [7:0]  active,
    output logic [7:0]  clear_pulse,
    output logic [7:0]  framing_pulse
);

    localparam logic [9:0] LAST_BEAT = 10'd959;

    // ------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------

    logic        ready;
    logic        beat_valid;
    logic [63:0] beat_data;
    logic [2:0]  beat_channel;
    logic        beat_last;

    assign bin_ready = ready & ~port_rst;

    always_ff @(posedge clk) begin
        if (rst) begin
            ready      <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            ready      <= 1'b1;
            beat_valid <= bin_valid & ready;
        end
    end

    always_ff @(posedge clk) begin
        beat_data    <= bin_data;
        beat_channel <= bin_channel;
        beat_last    <= bin_last;
    end

    // ------------------------------------------------------------------
    // Partial squares
    // ------------------------------------------------------------------

    // Each 16-bit value v = 256 * high + low (high signed, low unsigned),
    // so v * v = (high * high) << 16 + (high * low) << 9 + low * low. The
    // two squares do not overlap and are kept side by side.
    logic        [30:0] outer [4];
    logic signed [15:0] middle [4];
    logic               valid1;
    logic [2:0]         channel1;
    logic               last1;

    for (genvar v = 0; v < 4; v++) begin : g_value
        logic signed [7:0]  high;
        logic        [7:0]  low;
        logic        [14:0] high_square;
        logic        [15:0] low_square;

        assign high        = beat_data[16 * v + 8 +: 8];
        assign low         = beat_data[16 * v +: 8];
        assign high_square = 15'(high * high);
        assign low_square  = low * low;

        always_ff @(posedge gated_clk) begin
            outer[v] <= {high_square, low_square};
            middle[v] <= high * signed'({1'b0, low});
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
        end else begin
            valid1 <= beat_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        channel1 <= beat_channel;
        last1    <= beat_last;
    end

    // ------------------------------------------------------------------
    // Bin powers
    // ------------------------------------------------------------------

    // Value 0 and 1 are I and Q of the even bin, 2 and 3 of the odd bin
    logic [31:0] power [2];
    logic        valid2;
    logic [2:0]  channel2;
    logic        last2;

    for (genvar b = 0; b < 2; b++) begin : g_bin
        logic signed [16:0] middle_sum;

        assign middle_sum = middle[2 * b] + middle[2 * b + 1];

        always_ff @(posedge gated_clk) begin
            power[b] <= {1'b0, outer[2 * b]} + {1'b0, outer[2 * b + 1]}
                      + 32'(signed'({middle_sum, 9'd0}));
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            valid2 <= 1'b0;
        end else begin
            valid2 <= valid1;
        end
    end

    always_ff @(posedge gated_clk) begin
        channel2 <= channel1;
        last2    <= last1;
    end

    // ------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------

    logic [7:0] enable_held;
    logic       discard;
    logic       in_burst;
    logic [9:0] beat_count;
    logic [2:0] burst_channel;
    logic       burst_enabled;
    logic       burst_error;
    logic [7:0] primed;
    logic [7:0] disabled_seen;

    logic       first;
    logic       taken;
    logic [2:0] channel;
    logic       channel_enabled;
    logic [9:0] position;
    logic       tracking;
    logic       changed;
    logic       early;
    logic       long;
    logic       error;
    logic       grade;
    logic       finish;
    logic       commit;
    logic       restart;
    logic       rearm;

    assign first           = ~in_burst;
    assign taken           = valid2 & ~discard;
    assign channel         = first ? channel2 : burst_channel;
    assign channel_enabled = first ? enable_held[channel2] : burst_enabled;
    assign position        = first ? 10'd0 : beat_count;
    assign restart         = position[1:0] == 2'd0;
    assign rearm           = taken & first & enable_held[channel2] & disabled_seen[channel2];

    // Error kinds of the beat
    assign changed = ~first & (channel2 != burst_channel);
    assign early   = last2 & (position != LAST_BEAT);
    assign long    = ~last2 & (position == LAST_BEAT);

    // A long burst is judged on beat 959 but still grades minislot 239
    assign tracking = taken & channel_enabled & ~(~first & burst_error);
    assign error    = tracking & (changed | early | long);
    assign grade    = tracking & ~changed & ~early & (position[1:0] == 2'd3);
    assign commit   = tracking & ~changed & last2 & (position == LAST_BEAT);
    assign finish   = taken & channel_enabled & last2;

    always_ff @(posedge clk) begin
        enable_held <= enable;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            discard  <= 1'b1;
            in_burst <= 1'b0;
        end else if (valid2) begin
            if (discard) begin
                discard <= ~last2;
            end else begin
                in_burst <= ~last2;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (taken) begin
            beat_count <= position + 10'd1;
        end
        if (taken & first) begin
            burst_channel <= channel2;
            burst_enabled <= enable_held[channel2];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            burst_error <= 1'b0;
        end else if (taken) begin
            burst_error <= (~first & burst_error) | error;
        end
    end

    // Channel state
    always_ff @(posedge clk) begin
        if (rst) begin
            active        <= 8'd0;
            primed        <= 8'd0;
            disabled_seen <= 8'hFF;
        end else begin
            disabled_seen <= disabled_seen | ~enable_held;
            if (taken & first) begin
                active[channel2] <= enable_held[channel2];
            end
            if (rearm) begin
                primed[channel2]        <= 1'b0;
                disabled_seen[channel2] <= 1'b0;
            end
            if (grade & (position == LAST_BEAT)) begin
                primed[channel] <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Minislot power and peak
    // ------------------------------------------------------------------

    logic [34:0] sum;
    logic [31:0] peak;
    logic [31:0] bin_peak;
    logic [31:0] peak_base;

    assign bin_peak  = power[0] > power[1] ? power[0] : power[1];
    assign peak_base = restart ? 32'd0 : peak;

    always_ff @(posedge gated_clk) begin
        if (valid2) begin
            sum  <= (restart ? 35'd0 : sum) + 35'(power[0]) + 35'(power[1]);
            peak <= bin_peak > peak_base ? bin_peak : peak_base;
        end
    end

    // ------------------------------------------------------------------
    // Tokens
    // ------------------------------------------------------------------

    logic       token_valid;
    logic       token_grade;
    logic       token_init;
    logic       token_end;
    logic       token_commit;
    logic [2:0] token_channel;
    logic [7:0] token_index;
    logic [7:0] clear_stage;

    always_ff @(posedge clk) begin
        if (rst) begin
            token_valid   <= 1'b0;
            clear_stage   <= 8'd0;
            framing_pulse <= 8'd0;
        end else begin
            token_valid   <= grade | finish;
            clear_stage   <= rearm ? 8'(1) << channel2 : 8'd0;
            framing_pulse <= error ? 8'(1) << channel : 8'd0;
        end
    end

    always_ff @(posedge gated_clk) begin
        token_grade   <= grade;
        token_init    <= ~primed[channel];
        token_end     <= finish;
        token_commit  <= commit;
        token_channel <= channel;
        token_index   <= position[9:2];
    end

    // The clear leaves in step with the tokens, so that it never overtakes
    // the end token of the burst before it.
    always_ff @(posedge clk) begin
        if (rst) begin
            ms_valid    <= 1'b0;
            clear_pulse <= 8'd0;
        end else begin
            ms_valid    <= token_valid;
            clear_pulse <= clear_stage;
        end
    end

    always_ff @(posedge gated_clk) begin
        ms_grade      <= token_grade;
        ms_init       <= token_init;
        ms_end        <= token_end;
        ms_commit     <= token_commit;
        ms_channel    <= token_channel;
        ms_index      <= token_index;
        ms_power_code <= log_code(sum);
        ms_peak_code  <= log_code({3'd0, peak});
    end

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    assign clock_enable = rst | beat_valid | valid1 | valid2 | token_valid;

    // ------------------------------------------------------------------
    // Log code
    // ------------------------------------------------------------------

    // 16 * e + f, with e the top set bit and f the four bits below it
    function automatic logic [9:0] log_code(input logic [34:0] value);
        logic [34:0] above;
        logic [38:0] padded;
        logic [5:0]  exponent;
        logic [3:0]  fraction;

        above[34] = 1'b0;
        for (int i = 33; i >= 0; i--) begin
            above[i] = above[i + 1] | value[i + 1];
        end

        padded   = {value, 4'd0};
        exponent = 6'd0;
        fraction = 4'd0;
        for (int i = 0; i < 35; i++) begin
            if (value[i] & ~above[i]) begin
                exponent = exponent | 6'(i);
                fraction = fraction | padded[i +: 4];
            end
        end

        return {exponent, fraction};
    endfunction

endmodule
