// ------------------------------------------------------------------
// tfm_engine_label.sv
// Label decision, merge table and up-row resolution
// ------------------------------------------------------------------

module tfm_engine_label (
    input  logic       clk,
    input  logic       rst,
    input  logic       pass_start,

    // Cell of this clock and raw label of the row above, which is also
    // the label whose root the readout asks for
    input  logic       cell_foreground,
    input  logic       lookup_valid,
    input  logic [6:0] lookup_entry,
    output logic [5:0] lookup_root,

    // Decision of the last clock
    output logic [5:0] label,
    output logic       label_real,
    output logic       label_overflow,
    output logic       label_new,
    output logic [5:0] allocated,
    output logic       overflowed
);

    localparam logic [5:0] OVERFLOW = 6'd63;

    function automatic logic [5:0] forward(
        input logic [5:0] value,
        input logic       valid,
        input logic [5:0] loser,
        input logic [5:0] winner
    );
        return (valid && value == loser) ? winner : value;
    endfunction

    // ------------------------------------------------------------------
    // Merge table
    // ------------------------------------------------------------------

    // Every entry holds the root of its label. Entry 63 is not stored,
    // because the overflow label never merges.
    logic [62:0][5:0] parent;
    logic [63:0][5:0] root_of;

    // Table update decided in the last clock
    logic       merge_valid;
    logic [5:0] merge_loser;
    logic [5:0] update_label;

    // A merge rewrites every entry that points at the loser, which keeps
    // the table flat. An allocation writes the new label's own entry.
    always_ff @(posedge clk) begin
        for (int i = 0; i < 63; i++) begin
            if (label_new && update_label == 6'(i)) begin
                parent[i] <= 6'(i);
            end else if (merge_valid && parent[i] == merge_loser) begin
                parent[i] <= update_label;
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 63; i++) begin
            root_of[i] = parent[i];
        end
        root_of[63] = OVERFLOW;
    end

    // ------------------------------------------------------------------
    // Row above
    // ------------------------------------------------------------------

    // Roots of the up-left, up and up-right cells of the next decision.
    // Each register takes the table update of the last clock on its way,
    // so only the merge decided in this clock is missing at the decision.
    logic [2:0][5:0] above_label;
    logic [2:0]      above_foreground;

    assign lookup_root = forward(root_of[lookup_entry[5:0]], merge_valid, merge_loser, update_label);

    logic [5:0] left_root;
    logic [5:0] middle_root;
    logic [5:0] right_root;
    logic       left_real;
    logic       middle_real;
    logic       right_real_next;

    assign left_root   = forward(above_label[0], merge_valid, merge_loser, update_label);
    assign middle_root = forward(above_label[1], merge_valid, merge_loser, update_label);
    assign right_root  = forward(above_label[2], merge_valid, merge_loser, update_label);

    assign left_real       = above_foreground[0] && left_root != OVERFLOW;
    assign middle_real     = above_foreground[1] && middle_root != OVERFLOW;
    assign right_real_next = above_foreground[2] && right_root != OVERFLOW;

    always_ff @(posedge clk) begin
        above_label[0] <= middle_root;
        above_label[1] <= right_root;
        above_label[2] <= lookup_root;
    end

    always_ff @(posedge clk) begin
        if (rst || pass_start) begin
            above_foreground <= '0;
        end else begin
            above_foreground <= {lookup_valid && lookup_entry[6], above_foreground[2:1]};
        end
    end

    // Adjacent real cells of one row always share a root, so the up cell
    // stands for both of its neighbors when it is real, and the up-left
    // and up-right cells can only differ when the up cell is not real.
    logic       left_below_right;
    logic [5:0] outer_min;
    logic [5:0] outer_max;

    assign left_below_right = left_root < right_root;
    assign outer_min        = left_below_right ? left_root : right_root;
    assign outer_max        = left_below_right ? right_root : left_root;

    // Up-row summary for the next decision
    logic       up_real;
    logic [5:0] up_min;
    logic       up_merge;
    logic [5:0] up_loser;
    logic [5:0] right_label;
    logic       right_real;

    always_ff @(posedge clk) begin
        up_real     <= left_real || middle_real || right_real_next;
        up_merge    <= left_real && right_real_next && left_root != right_root;
        up_loser    <= outer_max;
        right_label <= right_root;
        right_real  <= right_real_next;
        if (middle_real) begin
            up_min <= middle_root;
        end else if (left_real && right_real_next) begin
            up_min <= outer_min;
        end else if (left_real) begin
            up_min <= left_root;
        end else begin
            up_min <= right_root;
        end
    end

    // ------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------

    // The left neighbor is the label of the last clock. When it is real,
    // the up-left and up cells already share its root, so only the
    // up-right cell can bring a second root. The merge decided in the
    // last clock is not yet in right_label, but its winner is the left
    // label. A stale loser there therefore loses to the left label again,
    // and the repeated merge finds no entry to rewrite.
    //
    // Label 63 is only given once the free labels have run out, and they
    // stay out for the pass. A cell without a real neighbor therefore
    // takes next_free, which is 63 from then on, whether or not it
    // touches an overflow cell.
    logic [5:0] next_free;
    logic       spare;
    logic       right_below_left;
    logic [5:0] join_label;
    logic       join_merge;
    logic [5:0] join_loser;
    logic [5:0] start_label;
    logic [5:0] decided_label;
    logic       decided_real;
    logic       decided_new;
    logic       decided_merge;
    logic [5:0] decided_loser;
    logic       ran_out;

    assign spare            = next_free != OVERFLOW;
    assign right_below_left = right_label < label;
    assign join_label       = (right_real && right_below_left) ? right_label : label;
    assign join_merge       = right_real && right_label != label;
    assign join_loser       = right_below_left ? label : right_label;
    assign start_label      = up_real ? up_min : next_free;

    assign decided_label = label_real ? join_label : start_label;
    assign decided_real  = cell_foreground && (label_real || up_real || spare);
    assign decided_new   = cell_foreground && !label_real && !up_real && spare;
    assign decided_merge = cell_foreground && (label_real ? join_merge : up_merge);
    assign decided_loser = label_real ? join_loser : up_loser;
    assign ran_out       = cell_foreground && !label_real && !up_real && !spare;

    always_ff @(posedge clk) begin
        label       <= decided_label;
        merge_loser <= decided_loser;
        if (decided_merge || decided_new) begin
            update_label <= decided_label;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            label_real     <= 1'b0;
            label_overflow <= 1'b0;
            label_new      <= 1'b0;
            merge_valid    <= 1'b0;
        end else begin
            label_real     <= decided_real;
            label_overflow <= cell_foreground && !decided_real;
            label_new      <= decided_new;
            merge_valid    <= decided_merge;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || pass_start) begin
            next_free  <= '0;
            overflowed <= 1'b0;
        end else begin
            next_free  <= next_free + 6'(decided_new);
            overflowed <= overflowed || ran_out;
        end
    end

    assign allocated = next_free;

endmodule
