// ------------------------------------------------------------------
// tfm_history.sv
// Symbol assembly and commit into the history banks
// ------------------------------------------------------------------

module tfm_history #(
    parameter  int ENGINES    = 4,
    parameter  int REFRESH    = 2,
    localparam int PER_ENGINE = (8 + ENGINES - 1) / ENGINES
) (
    input  logic                               clk,
    input  logic                               rst,

    // Levels from the statistics
    input  logic                               lv_valid,
    input  logic                               lv_grade,
    input  logic                               lv_end,
    input  logic                               lv_commit,
    input  logic [2:0]                         lv_channel,
    input  logic [7:0]                         lv_index,
    input  logic [1:0]                         lv_level,

    // Channel events from the ingest
    input  logic [7:0]                         active,
    input  logic [7:0]                         clear_pulse,

    // Pass starts
    input  logic [ENGINES-1:0]                 pass_request,
    input  logic [ENGINES-1:0][1:0]            pass_channel,
    output logic [ENGINES-1:0]                 pass_grant,
    output logic [ENGINES-1:0][11:0]           pass_number,
    output logic [ENGINES-1:0][6:0]            pass_count,
    output logic [ENGINES-1:0][6:0]            pass_new,
    output logic [ENGINES-1:0][5:0]            pass_pointer,
    input  logic [ENGINES-1:0][PER_ENGINE-1:0] oldest_pending,

    // History writes
    output logic [ENGINES-1:0]                 wr_valid,
    output logic [ENGINES-1:0][1:0]            wr_bank,
    output logic [ENGINES-1:0][7:0]            wr_address,
    output logic [ENGINES-1:0][127:0]          wr_data,
    input  logic [ENGINES-1:0]                 wr_done,

    // Registers
    output logic [7:0]                         due,
    output logic [7:0][11:0]                   symbol_number,
    output logic [7:0]                         overrun_pulse
);

    // The statistics unit forwards tokens 4 clocks after the ingest sends
    // them. The clear of a channel is delayed as much, so that it stays
    // behind the end token of the burst before it.
    localparam int STATS_LATENCY = 4;

    // ------------------------------------------------------------------
    // Channel map
    // ------------------------------------------------------------------

    logic [7:0][1:0]         local_of;
    logic [7:0][ENGINES-1:0] engine_of;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            local_of[c]  = 2'(c % PER_ENGINE);
            engine_of[c] = ENGINES'(1) << (c / PER_ENGINE);
        end
    end

    // ------------------------------------------------------------------
    // Assembly
    // ------------------------------------------------------------------

    logic [479:0] assembly;
    logic [479:0] assembly_next;

    always_comb begin
        assembly_next = assembly;
        for (int i = 0; i < 240; i++) begin
            if (lv_valid & lv_grade & (lv_index == 8'(i))) begin
                assembly_next[2 * i +: 2] = lv_level;
            end
        end
    end

    always_ff @(posedge clk) begin
        assembly <= assembly_next;
    end

    // ------------------------------------------------------------------
    // Commit sequence
    // ------------------------------------------------------------------

    logic [7:0][11:0] number;
    logic [7:0][6:0]  count;
    logic [7:0][5:0]  pointer;
    logic [7:0][11:0] last;

    logic                  copy;
    logic                  busy;
    logic                  sending;
    logic [1:0]            quarter;
    logic [2:0]            commit_channel;
    logic [ENGINES-1:0]    commit_engine;
    logic                  commit_cleared;
    logic [479:0]          symbol;
    logic [1:0]            write_bank;
    logic [7:0]            write_address;
    logic                  blocked;
    logic                  done;
    logic                  issue;
    logic                  complete;
    logic [1:0]            issue_quarter;
    logic [7:0]            pending_of;
    logic [7:0]            granting_of;
    logic [7:0]            clear_now;

    assign copy          = lv_valid & lv_end & lv_commit;
    assign blocked       = pending_of[commit_channel] | granting_of[commit_channel];
    assign done          = sending & |(wr_done & commit_engine);
    assign issue         = (busy & ~sending & ~blocked) | (done & (quarter != 2'd3));
    assign complete      = done & (quarter == 2'd3);
    assign issue_quarter = sending ? quarter + 2'd1 : 2'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy    <= 1'b0;
            sending <= 1'b0;
        end else begin
            busy    <= copy | (busy & ~complete);
            sending <= issue | (sending & ~done);
        end
    end

    always_ff @(posedge clk) begin
        if (copy) begin
            commit_channel <= lv_channel;
            commit_engine  <= engine_of[lv_channel];
            write_bank     <= local_of[lv_channel];
            quarter        <= 2'd0;
        end else if (done) begin
            quarter <= quarter + 2'd1;
        end
        if (issue) begin
            write_address <= {pointer[commit_channel], issue_quarter};
        end
    end

    // Quarters leave from the low end, so the zeros shifted in from the
    // top fill bits 127:96 of quarter 3.
    always_ff @(posedge clk) begin
        if (copy) begin
            symbol <= assembly_next;
        end else if (done) begin
            symbol <= {128'd0, symbol[479:128]};
        end
    end

    // A clear that meets a commit of its channel applies after it, so the
    // commit moves the pointer but not the number or the count.
    always_ff @(posedge clk) begin
        if (copy) begin
            commit_cleared <= 1'b0;
        end else if (busy & clear_now[commit_channel]) begin
            commit_cleared <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            wr_valid <= '0;
        end else begin
            wr_valid <= issue ? commit_engine : '0;
        end
    end

    always_comb begin
        for (int k = 0; k < ENGINES; k++) begin
            wr_bank[k]    = write_bank;
            wr_address[k] = write_address;
            wr_data[k]    = symbol[127:0];
        end
    end

    // ------------------------------------------------------------------
    // Pass starts
    // ------------------------------------------------------------------

    logic [ENGINES-1:0][1:0]            granted_local;
    logic [7:0][11:0]                   difference;
    logic [7:0][6:0]                    fresh;
    logic [7:0]                         commit_of;
    logic [ENGINES-1:0]                 grant_next;
    logic [7:0]                         overrun_next;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            difference[c] = number[c] - last[c];
            fresh[c]      = |difference[c][11:6] ? 7'd64 : {1'b0, difference[c][5:0]};
            commit_of[c]  = busy & (commit_channel == 3'(c));
        end
    end

    always_comb begin
        pending_of   = '0;
        granting_of  = '0;
        grant_next   = '0;
        overrun_next = '0;
        for (int k = 0; k < ENGINES; k++) begin
            pass_number[k]  = '0;
            pass_count[k]   = '0;
            pass_new[k]     = '0;
            pass_pointer[k] = '0;
            for (int j = 0; j < PER_ENGINE; j++) begin
                if (k * PER_ENGINE + j < 8) begin
                    pending_of[k * PER_ENGINE + j]  = oldest_pending[k][j];
                    granting_of[k * PER_ENGINE + j] = pass_grant[k] & (granted_local[k] == 2'(j));
                    if (pass_channel[k] == 2'(j)) begin
                        grant_next[k] = pass_request[k] & ~pass_grant[k] & ~commit_of[k * PER_ENGINE + j];
                        overrun_next[k * PER_ENGINE + j] = grant_next[k] & (fresh[k * PER_ENGINE + j] >= 7'(2 * REFRESH));
                    end
                    if (granted_local[k] == 2'(j)) begin
                        pass_number[k]  = number[k * PER_ENGINE + j];
                        pass_count[k]   = count[k * PER_ENGINE + j];
                        pass_new[k]     = fresh[k * PER_ENGINE + j];
                        pass_pointer[k] = pointer[k * PER_ENGINE + j];
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pass_grant    <= '0;
            overrun_pulse <= '0;
            due           <= '0;
        end else begin
            pass_grant    <= grant_next;
            overrun_pulse <= overrun_next;
            for (int c = 0; c < 8; c++) begin
                due[c] <= active[c] & (difference[c] >= 12'(REFRESH));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < ENGINES; k++) begin
            if (grant_next[k]) begin
                granted_local[k] <= pass_channel[k];
            end
        end
    end

    // ------------------------------------------------------------------
    // Channel state
    // ------------------------------------------------------------------

    logic [STATS_LATENCY-1:0][7:0] clear_delay;
    logic [11:0]                   number_next;
    logic [6:0]                    count_next;
    logic [5:0]                    pointer_next;

    assign clear_now = clear_delay[STATS_LATENCY-1];

    always_ff @(posedge clk) begin
        if (rst) begin
            clear_delay <= '0;
        end else begin
            clear_delay <= {clear_delay[STATS_LATENCY-2:0], clear_pulse};
        end
    end

    // One commit at a time, so the increments are shared
    assign number_next  = number[commit_channel] + 12'd1;
    assign count_next   = count[commit_channel] == 7'd64 ? 7'd64 : count[commit_channel] + 7'd1;
    assign pointer_next = pointer[commit_channel] + 6'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            number  <= '0;
            count   <= '0;
            pointer <= '0;
            last    <= '0;
        end else begin
            for (int c = 0; c < 8; c++) begin
                if (complete & (commit_channel == 3'(c))) begin
                    pointer[c] <= pointer_next;
                end
                if (clear_now[c]) begin
                    number[c] <= '0;
                    count[c]  <= '0;
                    last[c]   <= '0;
                end else begin
                    if (complete & ~commit_cleared & (commit_channel == 3'(c))) begin
                        number[c] <= number_next;
                        count[c]  <= count_next;
                    end
                    if (granting_of[c]) begin
                        last[c] <= number[c];
                    end
                end
            end
        end
    end

    assign symbol_number = number;

endmodule
