// ------------------------------------------------------------------
// p1_saturation.sv
// Distance counter of the tracking step
// ------------------------------------------------------------------

module p1_saturation (
    input  logic              clk,
    input  logic              rst,
    input  logic              port_rst,
    input  logic              test_enable,

    input  logic [1:0]        rd_valid,
    input  logic [1:0][1:0]   rd_kind,
    input  logic [1:0][2:0]   rd_channel,
    input  logic [1:0][11:0]  rd_number,
    input  logic [1:0][6:0]   rd_new,
    input  logic [1:0][5:0]   rd_row_min,
    input  logic [1:0][5:0]   rd_row_max,
    input  logic [1:0][7:0]   rd_col_min,
    input  logic [1:0][7:0]   rd_col_max,
    input  logic [1:0][13:0]  rd_cells,
    input  logic [1:0][13:0]  rd_strong,
    input  logic [1:0][239:0] rd_persist_map,
    input  logic [1:0][239:0] rd_overflow_map,

    input  logic [1:0]        pass_grant,
    input  logic [1:0][1:0]   start_channel,
    input  logic [7:0]        channel_clear,

    input  logic [7:0]        impulse_max_rows,
    input  logic [7:0]        impulse_min_width,
    input  logic [7:0]        ingress_min_rows,
    input  logic [7:0]        ingress_max_width,
    input  logic [7:0]        min_cells,
    input  logic [7:0]        min_strong,
    input  logic [2:0]        erase_enable,
    input  logic              predict_enable,
    input  logic              mask_ready
);

    // ------------------------------------------------------------------
    // Classifier
    // ------------------------------------------------------------------

    logic             clock_enable;
    logic [1:0]       rd_ready;
    logic [7:0]       track_valid;
    logic [7:0][11:0] track_last;
    logic [7:0][5:0]  track_spacing;
    logic [7:0][1:0]  track_matches;
    logic [7:0][15:0] track_span;
    logic             track_write;
    logic [2:0]       track_channel;
    logic [6:0]       track_hits;
    logic [6:0]       track_misses;
    logic             mask_valid;
    logic [63:0]      mask_data;
    logic [2:0]       mask_channel;
    logic             mask_last;
    logic [7:0]       mask_pulse;

    tfm_classify #(
        .ENGINES (2),
        .REFRESH (4)
    ) classifier (
        .gated_clk         (clk),
        .rst               (rst),
        .port_rst          (port_rst),
        .test_enable       (test_enable),
        .clock_enable      (clock_enable),
        .rd_valid          (rd_valid),
        .rd_ready          (rd_ready),
        .rd_kind           (rd_kind),
        .rd_channel        (rd_channel),
        .rd_number         (rd_number),
        .rd_new            (rd_new),
        .rd_row_min        (rd_row_min),
        .rd_row_max        (rd_row_max),
        .rd_col_min        (rd_col_min),
        .rd_col_max        (rd_col_max),
        .rd_cells          (rd_cells),
        .rd_strong         (rd_strong),
        .rd_persist_map    (rd_persist_map),
        .rd_overflow_map   (rd_overflow_map),
        .pass_grant        (pass_grant),
        .start_channel     (start_channel),
        .channel_clear     (channel_clear),
        .impulse_max_rows  (impulse_max_rows),
        .impulse_min_width (impulse_min_width),
        .ingress_min_rows  (ingress_min_rows),
        .ingress_max_width (ingress_max_width),
        .min_cells         (min_cells),
        .min_strong        (min_strong),
        .erase_enable      (erase_enable),
        .predict_enable    (predict_enable),
        .track_valid       (track_valid),
        .track_last        (track_last),
        .track_spacing     (track_spacing),
        .track_matches     (track_matches),
        .track_span        (track_span),
        .track_write       (track_write),
        .track_channel     (track_channel),
        .track_hits        (track_hits),
        .track_misses      (track_misses),
        .mask_valid        (mask_valid),
        .mask_data         (mask_data),
        .mask_channel      (mask_channel),
        .mask_last         (mask_last),
        .mask_ready        (mask_ready),
        .mask_pulse        (mask_pulse)
    );

    // ------------------------------------------------------------------
    // Reset protocol
    // ------------------------------------------------------------------

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (rst);
        end
    end

    // ------------------------------------------------------------------
    // True distance
    // ------------------------------------------------------------------

    // Encoding of the classifier's state_type, whose order derive_p1.sh
    // checks, since an enum constant can't be named through the instance.
    localparam logic [2:0] DISTANCE = 3'd3;
    localparam logic [2:0] STEP     = 3'd4;
    localparam logic [2:0] CHECK    = 3'd5;

    logic ticks;
    logic loading;
    logic stepping;
    logic checking;
    logic row_event;

    assign ticks     = clock_enable || test_enable;
    assign loading   = classifier.state == DISTANCE;
    assign stepping  = classifier.state == STEP;
    assign checking  = classifier.state == CHECK;
    assign row_event = stepping && classifier.row_event;

    // Symbols from the last event to the row being stepped, loaded from
    // (n - u - E) mod 4096 and then counted without a wrap. It stops at
    // its top value only so that the induction has no overflow to refute.
    logic [11:0] load_distance;
    logic [12:0] true_distance;

    assign load_distance = classifier.first_symbol - classifier.work_last;

    always_ff @(posedge clk) begin
        if (ticks && loading) begin
            true_distance <= {1'b0, load_distance};
        end else if (ticks && row_event) begin
            true_distance <= 13'd1;
        end else if (ticks && stepping && true_distance != '1) begin
            true_distance <= true_distance + 13'd1;
        end
    end

    logic [6:0] saturated_distance;

    assign saturated_distance = (true_distance >= 13'd64) ? 7'd64 : 7'(true_distance);

    // ------------------------------------------------------------------
    // Event rule
    // ------------------------------------------------------------------

    // Spacing, match count, hits and misses that an event must leave,
    // from the true distance
    logic       far;
    logic       equal;
    logic       armed;
    logic [5:0] expected_spacing;
    logic [1:0] expected_matches;

    assign far   = !classifier.work_valid || true_distance >= 13'd64;
    assign equal = true_distance == 13'(classifier.work_spacing);
    assign armed = classifier.work_matches == 2'd3;

    always_comb begin
        if (far) begin
            expected_spacing = '0;
            expected_matches = '0;
        end else if (classifier.work_matches != 2'd0 && equal) begin
            expected_spacing = classifier.work_spacing;
            expected_matches = armed ? 2'd3 : classifier.work_matches + 2'd1;
        end else begin
            expected_spacing = 6'(true_distance);
            expected_matches = 2'd1;
        end
    end

    logic       event_taken = 1'b0;
    logic [5:0] event_spacing;
    logic [1:0] event_matches;
    logic [6:0] event_hits;
    logic [6:0] event_misses;

    always_ff @(posedge clk) begin
        event_taken   <= started && ticks && row_event;
        event_spacing <= expected_spacing;
        event_matches <= expected_matches;
        event_hits    <= classifier.work_hits + 7'(armed && equal);
        event_misses  <= classifier.work_misses + 7'(armed && !equal);
    end

    // ------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------

    always_comb begin
        if (started && (stepping || checking)) begin
            distance_held: assert (classifier.distance == saturated_distance);
        end
        if (event_taken) begin
            event_rule: assert (classifier.work_spacing == event_spacing &&
                                classifier.work_matches == event_matches &&
                                classifier.work_hits == event_hits &&
                                classifier.work_misses == event_misses);
        end
    end

    // The case of the finding: a load from 138 on a run, and an event 30
    // rows later, which the unsaturated copy reads as a distance of 40
    logic [11:0] load_value;

    always_ff @(posedge clk) begin
        if (ticks && loading) begin
            load_value <= load_distance;
        end
    end

    always_comb begin
        cover (started && row_event && load_value == 12'd138 && true_distance == 13'd168 &&
               classifier.work_valid && classifier.work_matches != 2'd0);
    end

endmodule
