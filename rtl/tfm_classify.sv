// ------------------------------------------------------------------
// tfm_classify.sv
// Region classes, mask painting and the mask link
// ------------------------------------------------------------------

module tfm_classify #(
    parameter int ENGINES = 4
) (
    input  logic                      gated_clk,
    input  logic                      rst,
    input  logic                      port_rst,
    output logic                      clock_enable,

    // Readout of the engines
    input  logic [ENGINES-1:0]        rd_valid,
    output logic [ENGINES-1:0]        rd_ready,
    input  logic [ENGINES-1:0][1:0]   rd_kind,
    input  logic [ENGINES-1:0][2:0]   rd_channel,
    input  logic [ENGINES-1:0][11:0]  rd_number,
    input  logic [ENGINES-1:0][6:0]   rd_new,
    input  logic [ENGINES-1:0][5:0]   rd_row_min,
    input  logic [ENGINES-1:0][5:0]   rd_row_max,
    input  logic [ENGINES-1:0][7:0]   rd_col_min,
    input  logic [ENGINES-1:0][7:0]   rd_col_max,
    input  logic [ENGINES-1:0][13:0]  rd_cells,
    input  logic [ENGINES-1:0][13:0]  rd_strong,
    input  logic [ENGINES-1:0][239:0] rd_persist_map,
    input  logic [ENGINES-1:0][239:0] rd_overflow_map,

    // Class rules
    input  logic [7:0]                impulse_max_rows,
    input  logic [7:0]                impulse_min_width,
    input  logic [7:0]                ingress_min_rows,
    input  logic [7:0]                ingress_max_width,
    input  logic [7:0]                min_cells,
    input  logic [7:0]                min_strong,
    input  logic [2:0]                erase_enable,

    // Mask link
    output logic                      mask_valid,
    output logic [63:0]               mask_data,
    output logic [2:0]                mask_channel,
    output logic                      mask_last,
    input  logic                      mask_ready,
    output logic [7:0]                mask_pulse
);

    localparam logic [1:0] KIND_HEADER = 2'd0;
    localparam logic [1:0] KIND_REGION = 2'd1;
    localparam logic [1:0] KIND_END    = 2'd2;

    localparam logic [1:0] CODE_INGRESS = 2'd1;
    localparam logic [1:0] CODE_IMPULSE = 2'd2;
    localparam logic [1:0] CODE_BURST   = 2'd3;

    localparam logic [3:0] LAST_BEAT = 4'd14;

    typedef enum logic [1:0] {
        IDLE,
        READOUT,
        FINISH,
        SEND
    } state_type;

    state_type state;

    // ------------------------------------------------------------------
    // Engine arbitration
    // ------------------------------------------------------------------

    logic [1:0] last_engine;
    logic [1:0] pick;
    logic       found;

    // Round robin, starting after the engine served last
    always_comb begin
        pick  = last_engine;
        found = 1'b0;
        for (int step = 1; step <= ENGINES; step++) begin
            int candidate;
            candidate = int'(last_engine) + step;
            if (candidate >= ENGINES) begin
                candidate = candidate - ENGINES;
            end
            if (!found && rd_valid[candidate]) begin
                found = 1'b1;
                pick  = 2'(candidate);
            end
        end
    end

    // The ready of the selected engine is a register, set for one whole
    // readout and dropped with the end item.
    logic [ENGINES-1:0] ready;
    logic               accept;

    assign rd_ready = ready;
    assign accept   = |(rd_valid & ready);

    // Item of the selected engine
    logic [1:0]   kind_in;
    logic [2:0]   channel_in;
    logic [11:0]  number_in;
    logic [6:0]   new_in;
    logic [5:0]   row_min_in;
    logic [5:0]   row_max_in;
    logic [7:0]   col_min_in;
    logic [7:0]   col_max_in;
    logic [13:0]  cells_in;
    logic [13:0]  strong_in;
    logic [239:0] persist_in;
    logic [239:0] overflow_in;

    always_comb begin
        kind_in     = '0;
        channel_in  = '0;
        number_in   = '0;
        new_in      = '0;
        row_min_in  = '0;
        row_max_in  = '0;
        col_min_in  = '0;
        col_max_in  = '0;
        cells_in    = '0;
        strong_in   = '0;
        persist_in  = '0;
        overflow_in = '0;
        for (int k = 0; k < ENGINES; k++) begin
            if (ready[k]) begin
                kind_in     = kind_in | rd_kind[k];
                channel_in  = channel_in | rd_channel[k];
                number_in   = number_in | rd_number[k];
                new_in      = new_in | rd_new[k];
                row_min_in  = row_min_in | rd_row_min[k];
                row_max_in  = row_max_in | rd_row_max[k];
                col_min_in  = col_min_in | rd_col_min[k];
                col_max_in  = col_max_in | rd_col_max[k];
                cells_in    = cells_in | rd_cells[k];
                strong_in   = strong_in | rd_strong[k];
                persist_in  = persist_in | rd_persist_map[k];
                overflow_in = overflow_in | rd_overflow_map[k];
            end
        end
    end

    logic header_accept;
    logic region_accept;
    logic end_accept;

    assign header_accept = accept && kind_in == KIND_HEADER;
    assign region_accept = accept && kind_in == KIND_REGION;
    assign end_accept    = accept && kind_in == KIND_END;

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    logic       region_valid;
    logic       end_valid;
    logic       paint_valid;
    logic       load;
    logic [3:0] beat_index;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            state       <= IDLE;
            ready       <= '0;
            last_engine <= 2'(ENGINES - 1);
        end else begin
            case (state)
                IDLE: begin
                    if (found) begin
                        state       <= READOUT;
                        last_engine <= pick;
                        for (int k = 0; k < ENGINES; k++) begin
                            ready[k] <= pick == 2'(k);
                        end
                    end
                end
                READOUT: begin
                    if (end_accept) begin
                        state <= FINISH;
                        ready <= '0;
                    end
                end
                FINISH: begin
                    if (!region_valid && !end_valid && !paint_valid) begin
                        state <= SEND;
                    end
                end
                SEND: begin
                    if (load && beat_index == LAST_BEAT) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Pass header and class rules
    // ------------------------------------------------------------------

    // The rules are taken once per pass, at its header
    logic [2:0]  pass_channel;
    logic [11:0] pass_number;
    logic [6:0]  first_new_row;
    logic [7:0]  rule_impulse_max_rows;
    logic [7:0]  rule_impulse_min_width;
    logic [7:0]  rule_ingress_min_rows;
    logic [7:0]  rule_ingress_max_width;
    logic [7:0]  rule_min_cells;
    logic [7:0]  rule_min_strong;
    logic [2:0]  rule_erase_enable;

    always_ff @(posedge gated_clk) begin
        if (header_accept) begin
            pass_channel           <= channel_in;
            pass_number            <= number_in;
            first_new_row          <= 7'd64 - new_in;
            rule_impulse_max_rows  <= impulse_max_rows;
            rule_impulse_min_width <= impulse_min_width;
            rule_ingress_min_rows  <= ingress_min_rows;
            rule_ingress_max_width <= ingress_max_width;
            rule_min_cells         <= min_cells;
            rule_min_strong        <= min_strong;
            rule_erase_enable      <= erase_enable;
        end
    end

    // ------------------------------------------------------------------
    // Item registers
    // ------------------------------------------------------------------

    logic [5:0]   region_row_min;
    logic [5:0]   region_row_max;
    logic [7:0]   region_col_min;
    logic [7:0]   region_col_max;
    logic [13:0]  region_cells;
    logic [13:0]  region_strong;
    logic [239:0] end_persist;
    logic [239:0] end_overflow;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            region_valid <= 1'b0;
            end_valid    <= 1'b0;
        end else begin
            region_valid <= region_accept;
            end_valid    <= end_accept;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (region_accept) begin
            region_row_min <= row_min_in;
            region_row_max <= row_max_in;
            region_col_min <= col_min_in;
            region_col_max <= col_max_in;
            region_cells   <= cells_in;
            region_strong  <= strong_in;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (end_accept) begin
            end_persist  <= persist_in;
            end_overflow <= overflow_in;
        end
    end

    // ------------------------------------------------------------------
    // Region class
    // ------------------------------------------------------------------

    logic [8:0] height;
    logic [8:0] width;
    logic       too_small;
    logic       not_new;
    logic       impulse;
    logic       ingress;
    logic       keep;
    logic [1:0] region_code;

    assign height    = 9'(region_row_max) - 9'(region_row_min) + 9'd1;
    assign width     = 9'(region_col_max) - 9'(region_col_min) + 9'd1;
    assign too_small = region_cells < 14'(rule_min_cells) || region_strong < 14'(rule_min_strong);
    assign not_new   = 7'(region_row_max) < first_new_row;
    assign impulse   = height <= 9'(rule_impulse_max_rows) && width >= 9'(rule_impulse_min_width);
    assign ingress   = height >= 9'(rule_ingress_min_rows) && width <= 9'(rule_ingress_max_width);
    assign keep      = region_valid && !too_small && !not_new;

    always_comb begin
        if (impulse) begin
            region_code = CODE_IMPULSE;
        end else if (ingress) begin
            region_code = CODE_INGRESS;
        end else begin
            region_code = CODE_BURST;
        end
    end

    // Paint request of one region
    logic [1:0] paint_code;
    logic [7:0] paint_first;
    logic [7:0] paint_last;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            paint_valid <= 1'b0;
        end else begin
            paint_valid <= keep;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (keep) begin
            paint_code  <= region_code;
            paint_first <= region_col_min;
            paint_last  <= region_col_max;
        end
    end

    // ------------------------------------------------------------------
    // Painting
    // ------------------------------------------------------------------

    // The column range is decoded in two 4-bit halves, so each column
    // needs one gate per bound instead of its own comparator.
    logic [15:0]  high_above;
    logic [15:0]  high_first;
    logic [15:0]  low_from;
    logic [15:0]  high_below;
    logic [15:0]  high_last;
    logic [15:0]  low_to;
    logic [239:0] in_range;

    always_comb begin
        for (int h = 0; h < 16; h++) begin
            high_above[h] = 4'(h) > paint_first[7:4];
            high_first[h] = 4'(h) == paint_first[7:4];
            high_below[h] = 4'(h) < paint_last[7:4];
            high_last[h]  = 4'(h) == paint_last[7:4];
        end
        for (int l = 0; l < 16; l++) begin
            low_from[l] = 4'(l) >= paint_first[3:0];
            low_to[l]   = 4'(l) <= paint_last[3:0];
        end
        for (int c = 0; c < 240; c++) begin
            in_range[c] = (high_above[c / 16] | (high_first[c / 16] & low_from[c % 16]))
                        & (high_below[c / 16] | (high_last[c / 16] & low_to[c % 16]));
        end
    end

    function automatic logic [1:0] stronger(input logic [1:0] first, input logic [1:0] second);
        return (first > second) ? first : second;
    endfunction

    // The largest code wins, so regions and maps paint in any order
    logic [239:0][1:0] paint_map;
    logic [239:0][1:0] painted;

    always_comb begin
        for (int c = 0; c < 240; c++) begin
            logic [1:0] region_paint;
            logic [1:0] map_paint;
            region_paint = (paint_valid && in_range[c]) ? paint_code : 2'd0;
            if (end_valid && end_overflow[c]) begin
                map_paint = CODE_BURST;
            end else if (end_valid && end_persist[c]) begin
                map_paint = CODE_INGRESS;
            end else begin
                map_paint = 2'd0;
            end
            painted[c] = stronger(paint_map[c], stronger(region_paint, map_paint));
        end
    end

    always_ff @(posedge gated_clk) begin
        if (header_accept) begin
            paint_map <= '0;
        end else begin
            paint_map <= painted;
        end
    end

    // ------------------------------------------------------------------
    // Mask beats
    // ------------------------------------------------------------------

    logic [15:0][1:0] beat_codes;
    logic [63:0]      beat_format;

    always_comb begin
        beat_codes = '0;
        for (int b = 0; b < 15; b++) begin
            if (beat_index == 4'(b)) begin
                beat_codes = paint_map[16 * b +: 16];
            end
        end
    end

    function automatic logic erased(input logic [1:0] code, input logic [2:0] rule);
        return (code == CODE_INGRESS && rule[0]) || (code == CODE_IMPULSE && rule[1]) || (code == CODE_BURST && rule[2]);
    endfunction

    always_comb begin
        beat_format = '0;
        for (int i = 0; i < 16; i++) begin
            beat_format[3 * i +: 2] = beat_codes[i];
            beat_format[3 * i + 2]  = erased(beat_codes[i], rule_erase_enable);
        end
        beat_format[51:48] = beat_index;
        beat_format[63:52] = pass_number;
    end

    // Output registers
    logic        beat_valid;
    logic [63:0] beat_data;
    logic [2:0]  beat_channel;
    logic        beat_last;
    logic        taken;

    assign taken = mask_valid && mask_ready;
    assign load  = state == SEND && (!beat_valid || taken);

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            beat_valid   <= 1'b0;
            beat_data    <= '0;
            beat_channel <= '0;
            beat_last    <= 1'b0;
        end else if (load) begin
            beat_valid   <= 1'b1;
            beat_data    <= beat_format;
            beat_channel <= pass_channel;
            beat_last    <= beat_index == LAST_BEAT;
        end else if (taken) begin
            beat_valid   <= 1'b0;
            beat_data    <= '0;
            beat_channel <= '0;
            beat_last    <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            beat_index <= '0;
        end else if (load) begin
            beat_index <= (beat_index == LAST_BEAT) ? 4'd0 : beat_index + 4'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            mask_pulse <= '0;
        end else begin
            mask_pulse <= (taken && beat_last) ? 8'(1) << beat_channel : 8'd0;
        end
    end

    // The reset term clears the link in the first clock of a reset,
    // before the registers themselves are reset.
    assign mask_valid   = beat_valid & ~port_rst;
    assign mask_data    = beat_data & {64{~port_rst}};
    assign mask_channel = beat_channel & {3{~port_rst}};
    assign mask_last    = beat_last & ~port_rst;

    // ------------------------------------------------------------------
    // Clock enable
    // ------------------------------------------------------------------

    assign clock_enable = rst | (|rd_valid) | (state != IDLE) | beat_valid | (|mask_pulse);

endmodule
