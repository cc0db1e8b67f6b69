// ------------------------------------------------------------------
// tfm_engine.sv
// Raster labeling of one window
// ------------------------------------------------------------------

module tfm_engine #(
    parameter int ENGINES  = 4,
    parameter int INDEX    = 0,
    parameter int CHANNELS = 2
) (
    input  logic                clk,
    input  logic                gated_clk,
    input  logic                map_clk,
    input  logic                rst,
    output logic                clock_enable,

    // Configuration
    input  logic                strong_only,

    // Pass request
    input  logic [CHANNELS-1:0] due,
    output logic                pass_request,
    output logic [1:0]          pass_channel,
    input  logic                pass_grant,
    input  logic [11:0]         pass_number,
    input  logic [6:0]          pass_count,
    input  logic [6:0]          pass_new,
    input  logic [5:0]          pass_pointer,
    output logic [CHANNELS-1:0] oldest_pending,

    // History writes
    input  logic                wr_valid,
    input  logic [1:0]          wr_bank,
    input  logic [7:0]          wr_address,
    input  logic [127:0]        wr_data,
    output logic                wr_done,

    // Readout
    output logic                rd_valid,
    input  logic                rd_ready,
    output logic [1:0]          rd_kind,
    output logic [2:0]          rd_channel,
    output logic [11:0]         rd_number,
    output logic [6:0]          rd_new,
    output logic [5:0]          rd_row_min,
    output logic [5:0]          rd_row_max,
    output logic [7:0]          rd_col_min,
    output logic [7:0]          rd_col_max,
    output logic [13:0]         rd_cells,
    output logic [13:0]         rd_strong,
    output logic [239:0]        rd_persist_map,
    output logic [239:0]        rd_overflow_map,

    output logic [CHANNELS-1:0] overflow_pulse
);

    localparam int         SPAN          = (8 + ENGINES - 1) / ENGINES;
    localparam logic [2:0] FIRST_CHANNEL = 3'(INDEX * SPAN);

    // A row takes 242 clocks, two lead-in clocks and then columns 0 to 239
    localparam logic [7:0] LAST_STEP  = 8'd241;
    localparam logic [5:0] LAST_ROW   = 6'd63;

    localparam logic [1:0] KIND_HEADER = 2'd0;
    localparam logic [1:0] KIND_REGION = 2'd1;
    localparam logic [1:0] KIND_END    = 2'd2;

    typedef enum logic [3:0] {
        IDLE,
        REQUEST,
        SCAN,
        DRAIN,
        LOOK,
        CHILD,
        PARENT,
        SETTLE,
        HEADER,
        SEEK,
        CHECK,
        LOAD,
        HOLD,
        FINISH
    } state_type;

    // Feature entry, bits 55:0 of a feature table word
    typedef struct packed {
        logic [13:0] strong_cells;
        logic [13:0] cells;
        logic [7:0]  col_max;
        logic [7:0]  col_min;
        logic [5:0]  row_max;
        logic [5:0]  row_min;
    } features_type;

    function automatic features_type combine(input features_type base, input features_type part);
        features_type result;
        result.row_min      = (part.row_min < base.row_min) ? part.row_min : base.row_min;
        result.row_max      = (part.row_max > base.row_max) ? part.row_max : base.row_max;
        result.col_min      = (part.col_min < base.col_min) ? part.col_min : base.col_min;
        result.col_max      = (part.col_max > base.col_max) ? part.col_max : base.col_max;
        result.cells        = base.cells + part.cells;
        result.strong_cells = base.strong_cells + part.strong_cells;
        return result;
    endfunction

    state_type state;

    logic [7:0] step;
    logic [5:0] row;
    logic [5:0] entry;

    // Readout looks up the root of an entry in one clock and acts on it
    // in the next, which keeps the root lookup out of the state logic
    logic [5:0] allocated;
    logic [5:0] root_label;
    logic [5:0] parent_label;
    logic       entry_root;
    logic       entry_done;

    assign entry_done = entry >= allocated;
    assign entry_root = parent_label == entry;

    always_ff @(posedge gated_clk) begin
        parent_label <= root_label;
    end

    // ------------------------------------------------------------------
    // Pass request
    // ------------------------------------------------------------------

    logic [1:0] last_served;
    logic [1:0] choice;

    // Round robin, starting after the channel served last
    always_comb begin
        choice = last_served;
        for (int offset = CHANNELS; offset >= 1; offset--) begin
            int candidate;
            candidate = int'(last_served) + offset;
            if (candidate >= CHANNELS) begin
                candidate = candidate - CHANNELS;
            end
            for (int j = 0; j < CHANNELS; j++) begin
                if (candidate == j && due[j]) begin
                    choice = 2'(j);
                end
            end
        end
    end

    logic pass_start;

    assign pass_start = state == REQUEST && pass_grant;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            pass_request <= 1'b0;
            pass_channel <= '0;
            last_served  <= 2'(CHANNELS - 1);
        end else if (state == IDLE && |due) begin
            pass_request <= 1'b1;
            pass_channel <= choice;
        end else if (pass_start) begin
            pass_request <= 1'b0;
            last_served  <= pass_channel;
        end
    end

    // Values of the pass
    logic [6:0] pass_symbols;
    logic [5:0] slot;
    logic       row_full;
    logic       above_full;
    logic       row_new;
    logic       strong_rule;

    always_ff @(posedge gated_clk) begin
        if (pass_start) begin
            rd_channel   <= FIRST_CHANNEL + 3'(pass_channel);
            rd_number    <= pass_number;
            rd_new       <= pass_new;
            pass_symbols <= pass_count;
            strong_rule  <= strong_only;
        end
    end

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    logic scan_end;
    logic count_end;
    logic row_end;

    // Copy of state == SCAN for the many scan decodes and the lookup
    // select, so that none of them hangs on the state decode
    logic scanning;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            scanning <= 1'b0;
        end else if (pass_start) begin
            scanning <= 1'b1;
        end else if (scan_end) begin
            scanning <= 1'b0;
        end
    end

    assign row_end   = scanning && step == LAST_STEP;
    assign scan_end  = row_end && row == LAST_ROW;
    assign count_end = step == 8'd2;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (|due) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (pass_grant) begin
                        state <= SCAN;
                    end
                end
                SCAN: begin
                    if (scan_end) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (count_end) begin
                        state <= LOOK;
                    end
                end
                LOOK: begin
                    if (entry_done) begin
                        state <= SETTLE;
                    end else begin
                        state <= CHILD;
                    end
                end
                CHILD: begin
                    if (entry_root) begin
                        state <= LOOK;
                    end else begin
                        state <= PARENT;
                    end
                end
                PARENT: begin
                    state <= LOOK;
                end
                SETTLE: begin
                    if (count_end) begin
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    if (rd_ready) begin
                        state <= SEEK;
                    end
                end
                SEEK: begin
                    if (entry_done) begin
                        state <= FINISH;
                    end else begin
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    if (entry_root) begin
                        state <= LOAD;
                    end else begin
                        state <= SEEK;
                    end
                end
                LOAD: begin
                    state <= HOLD;
                end
                HOLD: begin
                    if (rd_ready) begin
                        state <= SEEK;
                    end
                end
                FINISH: begin
                    if (rd_ready) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Step counts the clocks of a row in the scan, and the wait in the
    // drain and settle states
    always_ff @(posedge gated_clk) begin
        if (pass_start || row_end) begin
            step <= '0;
        end else if (scanning || state == DRAIN || state == SETTLE) begin
            step <= step + 8'd1;
        end else begin
            step <= '0;
        end
    end

    // A row is full when it holds a symbol and new when its symbol is new
    // in this pass
    logic [7:0] next_row;

    assign next_row = 8'(row) + 8'd1;

    always_ff @(posedge gated_clk) begin
        if (pass_start) begin
            row        <= '0;
            slot       <= pass_pointer;
            row_full   <= pass_count[6];
            above_full <= 1'b0;
            row_new    <= pass_new[6];
        end else if (row_end) begin
            row        <= row + 6'd1;
            slot       <= slot + 6'd1;
            row_full   <= next_row + 8'(pass_symbols) >= 8'd64;
            above_full <= row_full;
            row_new    <= next_row + 8'(rd_new) >= 8'd64;
        end
    end

    // ------------------------------------------------------------------
    // History banks
    // ------------------------------------------------------------------

    // Quarter q of a row is read at step 64q, two clocks before its first
    // column is labeled
    logic         history_read;
    logic         history_loaded;
    logic [7:0]   history_address;
    logic [127:0] history_data;

    assign history_read    = scanning && step[5:0] == 6'd0 && row_full;
    assign history_address = {slot, step[7:6]};

    // Write from the history writer, held at the tile
    logic         tile_valid;
    logic [1:0]   tile_bank;
    logic [7:0]   tile_address;
    logic [127:0] tile_data;
    logic         tile_perform;
    logic         tile_take;

    // A held write is taken once, also when wr_valid stays high until
    // wr_done
    assign tile_take    = wr_valid && !tile_valid && !wr_done;
    assign tile_perform = tile_valid && !(history_read && tile_bank == pass_channel);

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            tile_valid <= 1'b0;
            wr_done    <= 1'b0;
        end else begin
            tile_valid <= tile_take || (tile_valid && !tile_perform);
            wr_done    <= tile_perform;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (tile_take) begin
            tile_bank    <= wr_bank;
            tile_address <= wr_address;
            tile_data    <= wr_data;
        end
    end

    logic [CHANNELS-1:0][127:0] bank_data;

    for (genvar j = 0; j < CHANNELS; j++) begin : g_bank
        logic bank_read;
        logic bank_write;

        assign bank_read  = history_read && pass_channel == 2'(j);
        assign bank_write = tile_valid && tile_bank == 2'(j) && !bank_read;

        tfm_sram_256x128 u_history (
            .clk        (clk),
            .enable     (bank_read || bank_write),
            .write      (bank_write),
            .address    (bank_read ? history_address : tile_address),
            .write_data (tile_data),
            .read_data  (bank_data[j])
        );
    end

    always_comb begin
        history_data = '0;
        for (int j = 0; j < CHANNELS; j++) begin
            if (pass_channel == 2'(j)) begin
                history_data = bank_data[j];
            end
        end
    end

    // Row 0 is read when quarter 3 is read at step 192
    always_ff @(posedge gated_clk) begin
        for (int j = 0; j < CHANNELS; j++) begin
            if (rst) begin
                oldest_pending[j] <= 1'b0;
            end else if (pass_start && pass_channel == 2'(j)) begin
                oldest_pending[j] <= 1'b1;
            end else if (scanning && row == 6'd0 && step == 8'd192) begin
                oldest_pending[j] <= 1'b0;
            end
        end
    end

    // Levels of the row, two bits a cell, taken from the bank output in
    // the clock after the read
    logic [127:0] levels;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            history_loaded <= 1'b0;
        end else begin
            history_loaded <= history_read;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (history_loaded) begin
            levels <= history_data;
        end else begin
            levels <= levels >> 2;
        end
    end

    // ------------------------------------------------------------------
    // Cell
    // ------------------------------------------------------------------

    logic       cell_enable;
    logic [1:0] level;
    logic       cell_foreground;

    assign cell_enable     = scanning && step >= 8'd2 && row_full;
    assign level           = levels[1:0];
    assign cell_foreground = cell_enable && (strong_rule ? level == 2'd2 : level[0] ^ level[1]);

    // Cell of the last decision
    logic       cell_valid;
    logic [7:0] cell_column;
    logic [5:0] cell_row;
    logic       cell_strong;
    logic       cell_persistent;
    logic       cell_new;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            cell_valid <= 1'b0;
        end else begin
            cell_valid <= cell_enable;
        end
    end

    always_ff @(posedge gated_clk) begin
        cell_column     <= step - 8'd2;
        cell_row        <= row;
        cell_strong     <= cell_enable && level == 2'd2;
        cell_persistent <= cell_enable && level == 2'd3;
        cell_new        <= row_new;
    end

    // ------------------------------------------------------------------
    // Row buffer
    // ------------------------------------------------------------------

    // Word w of the row above is read at step 4w-3 and is shifted out
    // one label a clock from step 4w-1, one column ahead of the lookup.
    // Word 0 of the current row is read at step 239 for the next row.
    logic        above_read;
    logic        above_loaded;
    logic [5:0]  above_address;
    logic [27:0] above_word;
    logic [27:0] row_buffer_data;
    logic        lookup_valid;

    assign above_read    = scanning
                        && ((step[1:0] == 2'd1 && step <= 8'd233 && above_full)
                         || (step == 8'd239 && row_full && row != LAST_ROW));
    assign above_address = (step == 8'd239) ? 6'd0 : step[7:2] + 6'd1;
    assign lookup_valid  = scanning
                        && ((step <= 8'd238 && above_full) || (step == LAST_STEP && row_full));

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            above_loaded <= 1'b0;
        end else begin
            above_loaded <= above_read;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (above_loaded) begin
            above_word <= row_buffer_data;
        end else begin
            above_word <= above_word >> 7;
        end
    end

    // Labels of the current row, four to a word
    logic [5:0]  label;
    logic        label_real;
    logic        label_overflow;
    logic        label_new;
    logic [6:0]  label_entry;
    logic [20:0] row_word;
    logic        row_write;

    assign label_entry = {label_real || label_overflow, label};
    assign row_write   = cell_valid && cell_column[1:0] == 2'd3;

    always_ff @(posedge gated_clk) begin
        if (cell_valid) begin
            row_word <= {label_entry, row_word[20:7]};
        end
    end

    // Reads fall on steps 1 mod 4 and 239, writes on steps 2 mod 4, so
    // the single port never sees both in one clock
    tfm_sram_64x28 u_row_buffer (
        .clk        (clk),
        .enable     (above_read || row_write),
        .write      (row_write),
        .address    (row_write ? cell_column[7:2] : above_address),
        .write_data ({label_entry, row_word}),
        .read_data  (row_buffer_data)
    );

    // ------------------------------------------------------------------
    // Labels
    // ------------------------------------------------------------------

    logic overflowed;

    // The readout shares the lookup of the scan
    logic [6:0] lookup_entry;

    assign lookup_entry = scanning ? above_word[6:0] : {1'b0, entry};

    tfm_engine_label u_label (
        .clk             (gated_clk),
        .rst             (rst),
        .pass_start      (pass_start),
        .cell_foreground (cell_foreground),
        .lookup_valid    (lookup_valid),
        .lookup_entry    (lookup_entry),
        .lookup_root     (root_label),
        .label           (label),
        .label_real      (label_real),
        .label_overflow  (label_overflow),
        .label_new       (label_new),
        .allocated       (allocated),
        .overflowed      (overflowed)
    );

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            overflow_pulse <= '0;
        end else begin
            for (int j = 0; j < CHANNELS; j++) begin
                overflow_pulse[j] <= state == DRAIN && count_end && overflowed && pass_channel == 2'(j);
            end
        end
    end

    // ------------------------------------------------------------------
    // Column maps
    // ------------------------------------------------------------------

    // Both maps shift once per labeled column. The overflow map turns
    // around once per row, so bit c is back at column c after each row.
    // The persistence map keeps the last row, which is row 63.
    always_ff @(posedge map_clk) begin
        if (pass_start) begin
            rd_persist_map  <= '0;
            rd_overflow_map <= '0;
        end else if (cell_valid) begin
            rd_persist_map  <= {cell_persistent, rd_persist_map[239:1]};
            rd_overflow_map <= {rd_overflow_map[0] || (label_overflow && cell_new), rd_overflow_map[239:1]};
        end
    end

    // ------------------------------------------------------------------
    // Feature table
    // ------------------------------------------------------------------

    // Read stage. A cell reads its label's entry in the clock after its
    // decision, unless the label is new. That clock is marked by
    // cell_valid, not by the scan state: the last cell of a pass reads in
    // the first drain clock. Readout reads a child, then its root, which
    // rides the pipeline like a cell with the child's features as its
    // part.
    logic        combine_root;
    logic        readout_read;
    logic        feature_read;
    logic [5:0]  feature_read_address;
    // Bits 63:56 of an entry are written 0 and never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] feature_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign combine_root = state == PARENT;
    assign readout_read = (state == CHILD && !entry_root) || state == PARENT || (state == CHECK && entry_root);
    assign feature_read = (label_real && !label_new) || readout_read;

    always_comb begin
        if (combine_root) begin
            feature_read_address = parent_label;
        end else if (cell_valid) begin
            feature_read_address = label;
        end else begin
            feature_read_address = entry;
        end
    end

    // Data stage
    logic       feature_loaded;
    logic       data_update;
    logic       data_new;
    logic       data_combine;
    logic [5:0] data_label;
    logic [5:0] data_row;
    logic [7:0] data_column;
    logic       data_strong;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            feature_loaded <= 1'b0;
            data_update    <= 1'b0;
        end else begin
            feature_loaded <= feature_read;
            data_update    <= label_real || combine_root;
        end
    end

    always_ff @(posedge gated_clk) begin
        data_new     <= label_new;
        data_combine <= combine_root;
        data_label   <= combine_root ? parent_label : label;
        data_row     <= cell_row;
        data_column  <= cell_column;
        data_strong  <= cell_strong;
    end

    // Write stage
    logic         write_update;
    logic         write_new;
    logic [5:0]   write_label;
    logic         last_update;
    logic [5:0]   last_label;
    features_type write_part;
    features_type read_entry;
    features_type cell_part;

    assign cell_part.row_min      = data_row;
    assign cell_part.row_max      = data_row;
    assign cell_part.col_min      = data_column;
    assign cell_part.col_max      = data_column;
    assign cell_part.cells        = 14'd1;
    assign cell_part.strong_cells = 14'(data_strong);

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            write_update <= 1'b0;
        end else begin
            write_update <= data_update;
        end
    end

    always_ff @(posedge gated_clk) begin
        write_new   <= data_new;
        write_label <= data_label;
        write_part  <= data_combine ? read_entry : cell_part;
        if (feature_loaded) begin
            read_entry <= feature_read_data[55:0];
        end
    end

    // A read misses the writes of its own edge and of the next one, so
    // those two are forwarded. The hits are found one stage early, where
    // the two writes are still in the write stage and the last register.
    logic         last_hit;
    logic         older_hit;
    features_type last_entry;
    features_type older_entry;
    features_type base_entry;
    features_type feature_entry;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            last_hit  <= 1'b0;
            older_hit <= 1'b0;
        end else begin
            last_hit  <= write_update && write_label == data_label;
            older_hit <= last_update && last_label == data_label;
        end
    end

    always_comb begin
        if (last_hit) begin
            base_entry = last_entry;
        end else if (older_hit) begin
            base_entry = older_entry;
        end else begin
            base_entry = read_entry;
        end
        if (write_new) begin
            feature_entry = write_part;
        end else begin
            feature_entry = combine(base_entry, write_part);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            last_update <= 1'b0;
        end else begin
            last_update <= write_update;
        end
    end

    always_ff @(posedge gated_clk) begin
        last_label  <= write_label;
        last_entry  <= feature_entry;
        older_entry <= last_entry;
    end

    tfm_rf_64x64 u_features (
        .clk           (clk),
        .read          (feature_read),
        .read_address  (feature_read_address),
        .read_data     (feature_read_data),
        .write         (write_update),
        .write_address (write_label),
        .write_data    ({8'd0, feature_entry})
    );

    // ------------------------------------------------------------------
    // Readout
    // ------------------------------------------------------------------

    // Every allocated child is combined into its root, then the roots are
    // sent in label order
    always_ff @(posedge gated_clk) begin
        if (state == DRAIN || state == HEADER) begin
            entry <= '0;
        end else if (state == PARENT || state == LOAD) begin
            entry <= entry + 6'd1;
        end else if (state == CHILD && entry_root) begin
            entry <= entry + 6'd1;
        end else if (state == CHECK && !entry_root) begin
            entry <= entry + 6'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            rd_valid <= 1'b0;
            rd_kind  <= KIND_HEADER;
        end else if (state == SETTLE && count_end) begin
            rd_valid <= 1'b1;
            rd_kind  <= KIND_HEADER;
        end else if (state == SEEK && entry_done) begin
            rd_valid <= 1'b1;
            rd_kind  <= KIND_END;
        end else if (state == LOAD) begin
            rd_valid <= 1'b1;
            rd_kind  <= KIND_REGION;
        end else if (rd_ready) begin
            rd_valid <= 1'b0;
        end
    end

    // A region item is the root entry read in CHECK, held in read_entry
    // because no other read is made until the item is taken
    assign rd_row_min = read_entry.row_min;
    assign rd_row_max = read_entry.row_max;
    assign rd_col_min = read_entry.col_min;
    assign rd_col_max = read_entry.col_max;
    assign rd_cells   = read_entry.cells;
    assign rd_strong  = read_entry.strong_cells;

    // ------------------------------------------------------------------
    // Clock enable
    // ------------------------------------------------------------------

    assign clock_enable = rst || state != IDLE || |due || wr_valid || tile_valid || wr_done;

endmodule
