// ------------------------------------------------------------------
// classify_miter.sv
// Original against engine_part reset mutant
// ------------------------------------------------------------------

module classify_miter (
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
    // Copies
    // ------------------------------------------------------------------

    typedef struct packed {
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
    } outputs_type;

    outputs_type original_out;
    outputs_type mutant_out;

    tfm_classify_original #(
        .ENGINES (2),
        .REFRESH (4)
    ) original (
        .gated_clk         (clk),
        .rst               (rst),
        .port_rst          (port_rst),
        .test_enable       (test_enable),
        .clock_enable      (original_out.clock_enable),
        .rd_valid          (rd_valid),
        .rd_ready          (original_out.rd_ready),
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
        .track_valid       (original_out.track_valid),
        .track_last        (original_out.track_last),
        .track_spacing     (original_out.track_spacing),
        .track_matches     (original_out.track_matches),
        .track_span        (original_out.track_span),
        .track_write       (original_out.track_write),
        .track_channel     (original_out.track_channel),
        .track_hits        (original_out.track_hits),
        .track_misses      (original_out.track_misses),
        .mask_valid        (original_out.mask_valid),
        .mask_data         (original_out.mask_data),
        .mask_channel      (original_out.mask_channel),
        .mask_last         (original_out.mask_last),
        .mask_ready        (mask_ready),
        .mask_pulse        (original_out.mask_pulse)
    );

    tfm_classify_mutant #(
        .ENGINES (2),
        .REFRESH (4)
    ) mutant (
        .gated_clk         (clk),
        .rst               (rst),
        .port_rst          (port_rst),
        .test_enable       (test_enable),
        .clock_enable      (mutant_out.clock_enable),
        .rd_valid          (rd_valid),
        .rd_ready          (mutant_out.rd_ready),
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
        .track_valid       (mutant_out.track_valid),
        .track_last        (mutant_out.track_last),
        .track_spacing     (mutant_out.track_spacing),
        .track_matches     (mutant_out.track_matches),
        .track_span        (mutant_out.track_span),
        .track_write       (mutant_out.track_write),
        .track_channel     (mutant_out.track_channel),
        .track_hits        (mutant_out.track_hits),
        .track_misses      (mutant_out.track_misses),
        .mask_valid        (mutant_out.mask_valid),
        .mask_data         (mutant_out.mask_data),
        .mask_channel      (mutant_out.mask_channel),
        .mask_last         (mutant_out.mask_last),
        .mask_ready        (mask_ready),
        .mask_pulse        (mutant_out.mask_pulse)
    );

    // ------------------------------------------------------------------
    // Reset protocol
    // ------------------------------------------------------------------

    logic started = 1'b0;
    logic past_rst = 1'b0;

    always_ff @(posedge clk) begin
        started  <= 1'b1;
        past_rst <= rst;
    end

    always_comb begin
        if (!started) begin
            assume (rst);
        end
    end

    // predict_enable is a core register of the shell with the same
    // reset, so it is 0 in the first clock after every reset clock.
`ifdef BLOCK_RESET
    always_comb begin
        if (past_rst) begin
            assume (!predict_enable);
        end
    end
`endif

`ifdef FUNC_MODE
    always_comb begin
        assume (!test_enable);
    end
`endif

    // ------------------------------------------------------------------
    // State of the copies
    // ------------------------------------------------------------------

    logic state_equal;
    logic part_equal;
    logic part_reset;

    assign state_equal =
        original.state                  == mutant.state                  &&
        original.last_engine            == mutant.last_engine            &&
        original.ready                  == mutant.ready                  &&
        original.pass_channel           == mutant.pass_channel           &&
        original.pass_number            == mutant.pass_number            &&
        original.first_new_row          == mutant.first_new_row          &&
        original.first_symbol           == mutant.first_symbol           &&
        original.rule_impulse_max_rows  == mutant.rule_impulse_max_rows  &&
        original.rule_impulse_min_width == mutant.rule_impulse_min_width &&
        original.rule_ingress_min_rows  == mutant.rule_ingress_min_rows  &&
        original.rule_ingress_max_width == mutant.rule_ingress_max_width &&
        original.rule_min_cells         == mutant.rule_min_cells         &&
        original.rule_min_strong        == mutant.rule_min_strong        &&
        original.rule_erase_enable      == mutant.rule_erase_enable      &&
        original.region_valid           == mutant.region_valid           &&
        original.end_valid              == mutant.end_valid              &&
        original.region_row_min         == mutant.region_row_min         &&
        original.region_row_max         == mutant.region_row_max         &&
        original.region_col_min         == mutant.region_col_min         &&
        original.region_col_max         == mutant.region_col_max         &&
        original.region_cells           == mutant.region_cells           &&
        original.region_strong          == mutant.region_strong          &&
        original.end_persist            == mutant.end_persist            &&
        original.end_overflow           == mutant.end_overflow           &&
        original.event_valid            == mutant.event_valid            &&
        original.event_row              == mutant.event_row              &&
        original.event_map              == mutant.event_map              &&
        original.newest_valid           == mutant.newest_valid           &&
        original.newest_row             == mutant.newest_row             &&
        original.newest_first           == mutant.newest_first           &&
        original.newest_last            == mutant.newest_last            &&
        original.pass_part              == mutant.pass_part              &&
        original.distance               == mutant.distance               &&
        original.row_index              == mutant.row_index              &&
        original.work_valid             == mutant.work_valid             &&
        original.work_last              == mutant.work_last              &&
        original.work_spacing           == mutant.work_spacing           &&
        original.work_matches           == mutant.work_matches           &&
        original.work_span              == mutant.work_span              &&
        original.work_hits              == mutant.work_hits              &&
        original.work_misses            == mutant.work_misses            &&
        original.predict_paint          == mutant.predict_paint          &&
        original.track_valid            == mutant.track_valid            &&
        original.track_last             == mutant.track_last             &&
        original.track_spacing          == mutant.track_spacing          &&
        original.track_matches          == mutant.track_matches          &&
        original.track_span             == mutant.track_span             &&
        original.paint_valid            == mutant.paint_valid            &&
        original.paint_code             == mutant.paint_code             &&
        original.paint_first            == mutant.paint_first            &&
        original.paint_last             == mutant.paint_last             &&
        original.paint_map              == mutant.paint_map              &&
        original.beat_valid             == mutant.beat_valid             &&
        original.beat_data              == mutant.beat_data              &&
        original.beat_channel           == mutant.beat_channel           &&
        original.beat_last              == mutant.beat_last              &&
        original.beat_index             == mutant.beat_index             &&
        original.mask_pulse             == mutant.mask_pulse            ;

    assign part_equal = original.engine_part == mutant.engine_part;
    assign part_reset = original.engine_part == 2'b00 && mutant.engine_part == 2'b01;

    // Both copies power up in the same arbitrary state
    always_comb begin
        if (!started) begin
            assume (state_equal && part_equal);
        end
    end

    // ------------------------------------------------------------------
    // Properties
    // ------------------------------------------------------------------

    logic outputs_equal;

    assign outputs_equal = original_out[$bits(outputs_type)-2:0] == mutant_out[$bits(outputs_type)-2:0];

    always_comb begin
        assert (outputs_equal);
    end

`ifdef HELPERS
    // An engine number past the last engine reads rd_valid out of range,
    // and the copies would then pick different engines.
    always_comb begin
        assert (!started || original.last_engine < 2'd2);
        assert (state_equal);
        assert (past_rst || part_equal);
        assert (!past_rst || part_reset);
    end
`endif

    always_comb begin
        cover (original_out.clock_enable != mutant_out.clock_enable);
        cover (!part_equal);
        cover (started && original_out.track_write);
    end

endmodule
