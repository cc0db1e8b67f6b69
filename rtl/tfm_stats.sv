// ------------------------------------------------------------------
// tfm_stats.sv
// Minislot statistics and levels of eight channels
// ------------------------------------------------------------------

module tfm_stats (
    input  logic       clk,
    input  logic       gated_clk,
    input  logic       rst,
    output logic       clock_enable,

    // Tokens from the ingest
    input  logic       ms_valid,
    input  logic       ms_grade,
    input  logic       ms_init,
    input  logic       ms_end,
    input  logic       ms_commit,
    input  logic [2:0] ms_channel,
    input  logic [7:0] ms_index,
    input  logic [9:0] ms_power_code,
    input  logic [9:0] ms_peak_code,

    // Configuration
    input  logic [7:0] elevated_delta,
    input  logic [7:0] strong_delta,
    input  logic [7:0] crest_delta,
    input  logic [7:0] floor_rise,
    input  logic [7:0] peak_decay,
    input  logic [2:0] mean_shift,
    input  logic [7:0] persist_delta,
    input  logic [7:0] persist_count,

    // Tokens to the history writer
    output logic       lv_valid,
    output logic       lv_grade,
    output logic       lv_end,
    output logic       lv_commit,
    output logic [2:0] lv_channel,
    output logic [7:0] lv_index,
    output logic [1:0] lv_level
);

    // Floor, mean and peak hold stay below 64 * 544 once initialized, and
    // every threshold adds at most 64 * 255 + 255, so the 16-bit sums
    // below never overflow and need no saturation.

    // ------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------

    logic [7:0]  elevated_held;
    logic [7:0]  strong_held;
    logic [7:0]  crest_held;
    logic [7:0]  rise_held;
    logic [7:0]  decay_held;
    logic [2:0]  shift_held;
    logic [7:0]  persist_delta_held;
    logic [7:0]  persist_count_held;
    logic [15:0] rise_persist;

    always_ff @(posedge clk) begin
        elevated_held      <= elevated_delta;
        strong_held        <= strong_delta;
        crest_held         <= crest_delta;
        rise_held          <= floor_rise;
        decay_held         <= peak_decay;
        shift_held         <= mean_shift == 3'd0 ? 3'd1 : mean_shift;
        persist_delta_held <= persist_delta;
        persist_count_held <= persist_count;
        rise_persist       <= {2'd0, persist_delta, 6'd0} + {8'd0, floor_rise};
    end

    // ------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------

    logic        read_valid;
    logic        read_grade;
    logic        read_init;
    logic        read_end;
    logic        read_commit;
    logic [2:0]  read_channel;
    logic [7:0]  read_select;
    logic [7:0]  read_index;
    logic [15:0] read_power;
    logic [15:0] read_peak;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= ms_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        read_grade   <= ms_grade;
        read_init    <= ms_init;
        read_end     <= ms_end;
        read_commit  <= ms_commit;
        read_channel <= ms_channel;
        read_select  <= 8'(1) << ms_channel;
        read_index   <= ms_index;
        read_power   <= {ms_power_code, 6'd0};
        read_peak    <= {ms_peak_code, 6'd0};
    end

    // ------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------

    logic        write_valid;
    logic [2:0]  write_channel;
    logic [7:0]  write_index;
    logic [55:0] write_word;
    logic        read_request;
    logic [7:0]  bank_address;
    logic [63:0] bank_data [8];

    // A read and a write never meet, because grade tokens are at least
    // four clocks apart, so the banks share one address bus.
    assign read_request = ms_valid & ms_grade & ~ms_init;
    assign bank_address = write_valid ? write_index : ms_index;

    for (genvar c = 0; c < 8; c++) begin : g_bank
        logic bank_read;
        logic bank_write;

        assign bank_read  = read_request & (ms_channel == 3'(c));
        assign bank_write = write_valid & (write_channel == 3'(c));

        tfm_sram_256x64 u_bank (
            .clk        (clk),
            .enable     (bank_read | bank_write),
            .write      (bank_write),
            .address    (bank_address),
            .write_data ({8'd0, write_word}),
            .read_data  (bank_data[c])
        );
    end

    // ------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------

    // 2:1 in each pair channel, 4:1 beyond. The selects are decoded a
    // clock ahead into one register a bank, which keeps each select's
    // load to one word of AND gates.
    logic [55:0] pair_data [4];
    logic [55:0] read_word;

    for (genvar p = 0; p < 4; p++) begin : g_pair
        assign pair_data[p] = bank_data[2 * p][55:0] & {56{read_select[2 * p]}}
                            | bank_data[2 * p + 1][55:0] & {56{read_select[2 * p + 1]}};
    end

    assign read_word = pair_data[0] | pair_data[1] | pair_data[2] | pair_data[3];

    // Floor, peak hold, the mean difference, the persistence threshold and
    // the level compares are formed here from the read data, so that the
    // next stage keeps only the mean update and the persistence count.
    logic [15:0] read_floor;
    logic [15:0] read_mean;
    logic [15:0] read_hold;
    logic [15:0] floor_raised;
    logic        floor_follows;
    logic [15:0] hold_decayed;

    assign read_floor = read_word[15:0];
    assign read_mean  = read_word[31:16];
    assign read_hold  = read_word[47:32];

    assign floor_raised  = read_floor + {8'd0, rise_held};
    assign floor_follows = read_power < floor_raised;
    assign hold_decayed  = read_hold > {8'd0, decay_held} ? read_hold - {8'd0, decay_held} : 16'd0;

    logic        data_valid;
    logic        data_grade;
    logic        data_init;
    logic        data_end;
    logic        data_commit;
    logic [2:0]  data_channel;
    logic [7:0]  data_index;
    logic [15:0] data_power;
    logic [15:0] data_peak;
    logic [15:0] mean_old;
    logic [7:0]  count_old;
    logic [15:0] floor_new;
    logic [15:0] hold_kept;
    logic [16:0] mean_difference;
    logic [15:0] persist_threshold;
    logic        level_strong;
    logic        level_elevated;

    always_ff @(posedge clk) begin
        if (rst) begin
            data_valid <= 1'b0;
        end else begin
            data_valid <= read_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        data_grade        <= read_grade;
        data_init         <= read_init;
        data_end          <= read_end;
        data_commit       <= read_commit;
        data_channel      <= read_channel;
        data_index        <= read_index;
        data_power        <= read_power;
        data_peak         <= read_peak;
        mean_old          <= read_mean;
        count_old         <= read_word[55:48];
        floor_new         <= floor_follows ? read_power : floor_raised;
        hold_kept         <= hold_decayed;
        mean_difference   <= {1'b0, read_power} - {1'b0, read_mean};
        persist_threshold <= floor_follows ? read_power + {2'd0, persist_delta_held, 6'd0}
                                           : read_floor + rise_persist;
        level_strong      <= read_power >= read_floor + {2'd0, strong_held, 6'd0}
                           | read_peak >= read_hold + {2'd0, crest_held, 6'd0};
        level_elevated    <= read_power >= read_floor + {2'd0, elevated_held, 6'd0};
    end

    // ------------------------------------------------------------------
    // Update
    // ------------------------------------------------------------------

    logic [15:0] mean_step;
    logic [15:0] mean_new;
    logic        persist;
    logic [7:0]  count_next;
    logic [7:0]  count_new;
    logic        count_reached;

    logic [15:0] hold_new;

    assign hold_new  = data_peak > hold_kept ? data_peak : hold_kept;
    assign mean_step = 16'(signed'(mean_difference) >>> shift_held);
    assign mean_new  = mean_old + mean_step;

    // The persistence threshold uses the new floor, which is either the
    // power or the raised floor, so both were formed ahead of the choice.
    assign persist       = mean_new >= persist_threshold;
    assign count_next    = count_old == 8'd255 ? 8'd255 : count_old + 8'd1;
    assign count_new     = persist ? count_next : 8'd0;
    assign count_reached = persist_count_held != 8'd0 & count_next >= persist_count_held;

    logic       update_valid;
    logic       update_grade;
    logic       update_init;
    logic       update_end;
    logic       update_commit;
    logic [2:0] update_channel;
    logic [7:0] update_index;
    logic       update_persistent;
    logic       update_strong;
    logic       update_elevated;

    always_ff @(posedge clk) begin
        if (rst) begin
            update_valid <= 1'b0;
        end else begin
            update_valid <= data_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        update_grade      <= data_grade;
        update_init       <= data_init;
        update_end        <= data_end;
        update_commit     <= data_commit;
        update_channel    <= data_channel;
        update_index      <= data_index;
        update_persistent <= persist & count_reached;
        update_strong     <= level_strong;
        update_elevated   <= level_elevated;
        if (data_init) begin
            write_word <= {8'd0, data_peak, data_power, data_power};
        end else begin
            write_word <= {count_new, hold_new, mean_new, floor_new};
        end
    end

    // ------------------------------------------------------------------
    // Write back and level
    // ------------------------------------------------------------------

    assign write_valid   = update_valid & update_grade;
    assign write_channel = update_channel;
    assign write_index   = update_index;

    always_ff @(posedge clk) begin
        if (rst) begin
            lv_valid <= 1'b0;
        end else begin
            lv_valid <= update_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        lv_grade   <= update_grade;
        lv_end     <= update_end;
        lv_commit  <= update_commit;
        lv_channel <= update_channel;
        lv_index   <= update_index;
        if (update_init) begin
            lv_level <= 2'd0;
        end else if (update_persistent) begin
            lv_level <= 2'd3;
        end else if (update_strong) begin
            lv_level <= 2'd2;
        end else if (update_elevated) begin
            lv_level <= 2'd1;
        end else begin
            lv_level <= 2'd0;
        end
    end

    // ------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------

    assign clock_enable = rst | ms_valid | read_valid | data_valid | update_valid;

endmodule
