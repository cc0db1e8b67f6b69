// ------------------------------------------------------------------
// tfm_tb.sv
// Self-checking testbench of the mapper
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tfm_tb;

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  localparam int      COMMAND_WORDS  = 1 << 20;
  localparam int      EXPECTED_WORDS = 1 << 20;
  localparam int      BEATS          = 960;
  localparam int      MINISLOTS      = 240;
  localparam int      MASK_BEATS     = 15;
  localparam int      CORE_RESET_MIN = 64;
  localparam int      REG_RESET_MIN  = 4;
  localparam int      DRAIN_QUIET    = 20000;
  localparam int      DRAIN_STEP     = 256;
  localparam int      ACCESS_LIMIT   = 500;
  localparam longint  REG_PERIOD_PS  = 10000;
  localparam longint  REG_OFFSET_PS  = 3217;
  localparam longint  EDGE_GUARD_PS  = 20;

  localparam logic [7:0] OP_BURST      = 8'h01;
  localparam logic [7:0] OP_WRITE      = 8'h02;
  localparam logic [7:0] OP_READ       = 8'h03;
  localparam logic [7:0] OP_IDLE       = 8'h04;
  localparam logic [7:0] OP_CORE_RESET = 8'h05;
  localparam logic [7:0] OP_REG_RESET  = 8'h06;
  localparam logic [7:0] OP_READY      = 8'h07;
  localparam logic [7:0] OP_DRAIN      = 8'h08;
  localparam logic [7:0] OP_EXPECT     = 8'h09;
  localparam logic [7:0] OP_PACE       = 8'h0A;
  localparam logic [7:0] OP_SWEEP      = 8'h0B;
  localparam logic [7:0] OP_SCAN       = 8'h0C;
  localparam logic [7:0] OP_CUT        = 8'h0D;
  localparam logic [7:0] OP_END        = 8'h0F;

  localparam logic [7:0] TAG_KEY       = 8'hE5;
  localparam logic [7:0] TAG_END       = 8'hFF;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_ENABLE  = 12'h001;

  // Registers checked after a core reset
  localparam int RESET_REGISTERS = 7;
  localparam logic [11:0] RESET_ADDRESS [RESET_REGISTERS] = '{
    12'h001, 12'h002, 12'h003, 12'h004, 12'h005, 12'h006, 12'h008
  };
  localparam logic [31:0] RESET_VALUE [RESET_REGISTERS] = '{
    32'h0000_0000, 32'h0040_5020, 32'h2003_4004, 32'h0000_0010,
    32'h0408_1802, 32'h0007_0002, 32'h0000_0000
  };

  // ------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------

  logic        core_clk     = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        bin_valid    = 1'b0;
  logic [63:0] bin_data     = '0;
  logic [2:0]  bin_channel  = '0;
  logic        bin_last     = 1'b0;
  logic        bin_ready;
  logic        mask_valid;
  logic [63:0] mask_data;
  logic [2:0]  mask_channel;
  logic        mask_last;
  logic        mask_ready   = 1'b1;
  logic        reg_clk      = 1'b0;
  logic        reg_rst_n    = 1'b0;
  logic        reg_req      = 1'b0;
  logic        reg_write    = 1'b0;
  logic [11:0] reg_addr     = '0;
  logic [31:0] reg_wdata    = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [15:0] scan_in      = '0;
  logic [15:0] scan_out;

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

  // ------------------------------------------------------------------
  // Bench state
  // ------------------------------------------------------------------

  // Every variable that a clocked process reads before the main block
  // has run carries an initializer, because the random start state also
  // fills the bench's own variables.
  bit          bench_running   = 1'b0;
  bit          failed          = 1'b0;
  string       test_name       = "";
  string       case_folder     = "tests/cases";
  real         period_ns       = 0.941;
  longint      period_ps       = 941;
  longint      core_low_ps     = 470;
  longint      timeout_cycles  = 3000000;
  int          bin_gap_percent = 0;
  bit          bin_noise       = 1'b0;
  bit          trace           = 1'b0;

  logic [63:0] command_mem  [COMMAND_WORDS];
  logic [63:0] expected_mem [EXPECTED_WORDS];
  int          expected_group [longint];
  int          expected_keys = 0;

  // Counters
  longint      cycle         = 0;
  int          masks_checked = 0;
  int          masks_dropped = 0;
  int          masks_cut     = 0;
  int          cut_beats     = 0;
  int          accesses      = 0;
  int          core_resets   = 0;
  int          reg_resets    = 0;
  int          masks_of_channel [8];

  // Reset pulse requests
  longint      core_reset_delay_ps = 0;
  int          core_reset_cycles   = 0;
  longint      reg_reset_delay_ps  = 0;
  int          reg_reset_cycles    = 0;

  // Core domain reset tracking
  int          core_low_edges    = 0;
  int          core_high_edges   = 0;
  bit          core_domain_reset = 1'b0;
  bit          core_blocked      = 1'b0;
  bit          core_checks_on    = 1'b0;
  bit          core_started      = 1'b0;
  int          core_free_edges   = 0;

  // Register domain reset tracking
  int          reg_low_edges     = 0;
  int          reg_high_edges    = 0;
  bit          reg_domain_reset  = 1'b0;
  bit          reg_blocked       = 1'b0;
  bit          reg_checks_on     = 1'b0;
  bit          reg_started       = 1'b0;

  // Output samples taken at the falling edge
  logic        sample_bin_ready    = 1'b0;
  logic        sample_mask_valid   = 1'b0;
  logic [63:0] sample_mask_data    = '0;
  logic [2:0]  sample_mask_channel = '0;
  logic        sample_mask_last    = 1'b0;
  logic [15:0] sample_scan_out     = '0;
  logic        sample_ack          = 1'b0;
  logic [31:0] sample_rdata        = '0;

  // Bin driver
  logic [15:0] slot_scene          [2][MINISLOTS];
  logic [2:0]  slot_channel        [2];
  logic [3:0]  slot_variant        [2];
  logic [2:0]  slot_change         [2];
  int          slot_beat_j         [2];
  int          slot_idle           [2];
  int          slot_pace           [2];
  int          slot_reset_cycles   [2];
  bit          slot_committed      [2];
  int          bursts_queued       = 0;
  int          bursts_sent         = 0;
  bit          driver_active       = 1'b0;
  bit          driver_started      = 1'b0;
  int          driver_beat         = 0;
  int          driver_total        = 0;
  longint      driver_start_cycle  = 0;
  longint      last_first_beat     = -(longint'(1) << 40);
  bit          bin_accepted        = 1'b0;
  bit          presented_final     = 1'b0;
  bit          presented_committed = 1'b0;
  logic [2:0]  presented_channel   = '0;
  int          pace_cycles         = 0;

  // Mask ready pattern
  int          ready_percent = 100;
  int          ready_stretch = 0;
  int          ready_left    = 0;
  bit          ready_counted = 1'b0;
  int          ready_beats   = 0;

  // Scan shift, with the port checks off
  bit          scan_active   = 1'b0;

  // Mask receiver
  bit          hold_pending     = 1'b0;
  logic [63:0] held_data        = '0;
  logic [2:0]  held_channel     = '0;
  logic        held_last        = 1'b0;
  int          mask_position     = 0;
  logic [2:0]  mask_channel_now  = '0;
  logic [11:0] mask_sequence_now = '0;
  logic [6:0]  mask_new_rows     = '0;
  int          mask_group        = 0;
  longint      last_mask_seen    = 0;

  // Enable segments, sequence numbers and commit times by channel
  logic [7:0]  enable_shadow = '0;
  int          segment        [8];
  logic [11:0] sequence_prev  [8];
  int          commit_count   [8];
  longint      commit_time    [8][4096];
  bit          commit_valid   [8][4096];
  longint      refresh_max    [16];

  // Register master
  typedef enum int {MASTER_IDLE, MASTER_REQUEST, MASTER_HOLD, MASTER_RELEASE} master_state_t;
  bit          access_pending = 1'b0;
  bit          access_write   = 1'b0;
  logic [11:0] access_address = '0;
  logic [31:0] access_wdata   = '0;
  logic [31:0] access_rdata   = '0;
  master_state_t master_state = MASTER_IDLE;
  int          master_wait    = 0;
  int          master_hold    = 0;
  bit          previous_ack   = 1'b0;
  bit          previous_req   = 1'b0;
  logic [31:0] previous_rdata = '0;

  // ------------------------------------------------------------------
  // Common tasks and functions
  // ------------------------------------------------------------------

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic longint expected_key(input logic [2:0] channel, input int seg,
                                          input logic [11:0] sequence_number,
                                          input logic [6:0] new_rows);
    return (longint'(channel) << 35) | (longint'(seg[15:0]) << 19) |
           (longint'(sequence_number) << 7) | longint'(new_rows);
  endfunction

  function automatic logic [6:0] rows_since(input logic [11:0] sequence_number,
                                            input logic [11:0] previous);
    logic [11:0] difference;
    difference = sequence_number - previous;
    return (difference > 12'd64) ? 7'd64 : difference[6:0];
  endfunction

  // Bins 2j and 2j+1 of a beat from the scene values
  function automatic logic [63:0] beat_data(input int slot, input int beat);
    int          j;
    int          k;
    logic [15:0] scene;
    logic [7:0]  amplitude;
    logic [7:0]  peak;
    logic [7:0]  odd_amplitude;
    logic [15:0] even_i;
    logic [15:0] even_q;
    logic [15:0] odd_i;
    logic [15:0] odd_q;
    j = (beat > BEATS - 1) ? BEATS - 1 : beat;
    k = 2 * (j % 4);
    scene = slot_scene[slot][j / 4];
    amplitude = scene[7:0];
    peak = scene[15:8];
    odd_amplitude = (k + 1 == 3 && peak > amplitude) ? peak : amplitude;
    even_i = 16'(64 * int'(amplitude));
    even_q = 16'(32 * int'(amplitude));
    odd_i = 16'(64 * int'(odd_amplitude));
    odd_q = 16'(-32 * int'(odd_amplitude));
    return {odd_q, odd_i, even_q, even_i};
  endfunction

  function automatic longint clear_of_edges(input longint at_ps);
    longint core_phase;
    longint reg_phase;
    for (int attempt = 0; attempt < 16; attempt++) begin
      core_phase = (at_ps - core_low_ps) % period_ps;
      reg_phase = (at_ps - REG_OFFSET_PS) % REG_PERIOD_PS;
      if (core_phase >= EDGE_GUARD_PS && core_phase <= period_ps - EDGE_GUARD_PS &&
          reg_phase >= EDGE_GUARD_PS && reg_phase <= REG_PERIOD_PS - EDGE_GUARD_PS) begin
        return at_ps;
      end
      at_ps = at_ps + 2 * EDGE_GUARD_PS + 5;
    end
    return at_ps;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic core_cycles(input longint count);
    if (count > 0) begin
      #(real'(count * period_ps) / 1000.0);
    end
  endtask

  task automatic clear_commits(input int channel);
    commit_count[channel] = 0;
    for (int s = 0; s < 4096; s++) begin
      commit_valid[channel][s] = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // Reset pulses
  // ------------------------------------------------------------------

  // A request names a delay from now and a low time. The low time is an
  // exact number of periods, so the release falls at the same phase of the
  // domain's clock as the assertion, which is kept clear of its edges.
  task automatic core_reset_service();
    forever begin
      wait (core_reset_cycles != 0);
      if (core_reset_delay_ps > 0) begin
        #(real'(core_reset_delay_ps) / 1000.0);
      end
      core_rst_n = 1'b0;
      core_resets++;
      if (trace) begin
        $display("trace %0d: core reset for %0d cycles", cycle, core_reset_cycles);
      end
      core_cycles(core_reset_cycles);
      core_rst_n = 1'b1;
      core_reset_cycles = 0;
    end
  endtask

  task automatic reg_reset_service();
    forever begin
      wait (reg_reset_cycles != 0);
      if (reg_reset_delay_ps > 0) begin
        #(real'(reg_reset_delay_ps) / 1000.0);
      end
      reg_rst_n = 1'b0;
      reg_resets++;
      if (trace) begin
        $display("trace %0d: shell reset for %0d cycles", cycle, reg_reset_cycles);
      end
      #(real'(reg_reset_cycles * REG_PERIOD_PS) / 1000.0);
      reg_rst_n = 1'b1;
      reg_reset_cycles = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // Core domain: edge bookkeeping and checks
  // ------------------------------------------------------------------

  // Samples were taken at the falling edge before this rising edge, so
  // they are the values that this edge sees.
  always @(posedge core_clk) begin
    if (bench_running && !failed) begin
      cycle++;
      if (cycle > timeout_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d core cycles", timeout_cycles));
      end

      // Reset window
      core_blocked = core_domain_reset;
      if (!core_rst_n) begin
        core_low_edges++;
        core_high_edges = 0;
        if (core_low_edges == 1) begin
          enable_shadow = '0;
          for (int c = 0; c < 8; c++) begin
            clear_commits(c);
          end
        end
        if (core_low_edges == 2) begin
          core_domain_reset = 1'b1;
        end
      end else begin
        core_low_edges = 0;
        if (core_domain_reset) begin
          core_high_edges++;
          if (core_high_edges == 2) begin
            core_domain_reset = 1'b0;
            core_started = 1'b1;
          end
        end
      end
      core_free_edges = core_blocked ? 0 : core_free_edges + 1;

      if (core_blocked && !core_checks_on) begin
        core_checks_on = 1'b1;
      end

      // A mask cut by a core reset is dropped
      if (core_blocked) begin
        if (mask_position != 0) begin
          masks_dropped++;
          masks_cut++;
          cut_beats = mask_position;
        end
        mask_position = 0;
        hold_pending = 1'b0;
        for (int c = 0; c < 8; c++) begin
          sequence_prev[c] = '0;
        end
      end

      if (core_checks_on && !scan_active) begin
        check_core_ports();
      end

      // Bin link transfer
      bin_accepted = bin_valid && sample_bin_ready;
      if (trace && bin_accepted && presented_final) begin
        $display("trace %0d: burst of channel %0d ends, committed %0d as symbol %0d", cycle,
                 presented_channel, presented_committed, commit_count[presented_channel]);
      end
      if (bin_accepted && presented_final && presented_committed) begin
        commit_time[presented_channel][commit_count[presented_channel] % 4096] = cycle;
        commit_valid[presented_channel][commit_count[presented_channel] % 4096] = 1'b1;
        commit_count[presented_channel]++;
      end

      // Mask link transfer
      if (core_checks_on && !scan_active) begin
        hold_pending = sample_mask_valid && !mask_ready;
        held_data = sample_mask_data;
        held_channel = sample_mask_channel;
        held_last = sample_mask_last;
        if (sample_mask_valid) begin
          last_mask_seen = cycle;
        end
        if (sample_mask_valid && mask_ready) begin
          receive_mask_beat(sample_mask_data, sample_mask_channel, sample_mask_last);
          if (ready_counted && ready_beats > 0) begin
            ready_beats--;
          end
        end
      end
    end
  end

  task automatic check_core_ports();
    if (core_blocked && sample_bin_ready) begin
      fail("reset blocking: bin_ready high while the core is in reset");
    end
    if (core_blocked && sample_mask_valid) begin
      fail("reset blocking: mask_valid high while the core is in reset");
    end
    if (core_started && core_free_edges >= 3 && !sample_bin_ready) begin
      fail("bin_ready low while the core is out of reset");
    end
    if (!sample_mask_valid &&
        (sample_mask_data != '0 || sample_mask_channel != '0 || sample_mask_last)) begin
      fail($sformatf("mask idle: mask_valid low with mask_data %h mask_channel %0d mask_last %0d",
                     sample_mask_data, sample_mask_channel, sample_mask_last));
    end
    if (hold_pending && !core_blocked) begin
      if (!sample_mask_valid) begin
        fail("mask hold: mask_valid dropped while mask_ready was low");
      end else if (sample_mask_data != held_data || sample_mask_channel != held_channel ||
                   sample_mask_last != held_last) begin
        fail($sformatf("mask hold: beat changed while mask_ready was low, channel %0d to %0d, data %h to %h",
                       held_channel, sample_mask_channel, held_data, sample_mask_data));
      end
    end
    if (!test_mode && sample_scan_out != '0) begin
      fail($sformatf("scan_out %h while test_mode is 0", sample_scan_out));
    end
  endtask

  // ------------------------------------------------------------------
  // Mask receiver
  // ------------------------------------------------------------------

  task automatic receive_mask_beat(input logic [63:0] data, input logic [2:0] channel,
                                   input logic last);
    logic [3:0]  index;
    logic [11:0] sequence_number;
    longint      key;
    logic [63:0] expected;
    logic [11:0] due;
    index = data[51:48];
    sequence_number = data[63:52];

    // Header
    if (int'(index) != mask_position) begin
      fail($sformatf("mask order: beat index %0d where beat %0d was due, channel %0d n %0d",
                     index, mask_position, channel, sequence_number));
    end
    if (trace && mask_position == 0) begin
      $display("trace %0d: mask of channel %0d n %0d after n %0d, segment %0d", cycle, channel,
               sequence_number, sequence_prev[channel], segment[channel]);
    end
    if (mask_position == 0) begin
      mask_channel_now = channel;
      mask_sequence_now = sequence_number;
      mask_new_rows = rows_since(sequence_number, sequence_prev[channel]);
      key = expected_key(channel, segment[channel], sequence_number, mask_new_rows);
      if (!expected_group.exists(key)) begin
        fail($sformatf("unexpected mask: channel %0d segment %0d n %0d u %0d has no expected entry",
                       channel, segment[channel], sequence_number, mask_new_rows));
      end
      mask_group = expected_group[key];
    end else begin
      if (channel != mask_channel_now) begin
        fail($sformatf("mask channel changed from %0d to %0d on beat %0d",
                       mask_channel_now, channel, mask_position));
      end
      if (sequence_number != mask_sequence_now) begin
        fail($sformatf("mask sequence number changed from %0d to %0d on beat %0d, channel %0d",
                       mask_sequence_now, sequence_number, mask_position, channel));
      end
    end
    if (last != (mask_position == MASK_BEATS - 1)) begin
      fail($sformatf("mask_last %0d on beat %0d, channel %0d n %0d",
                     last, mask_position, channel, sequence_number));
    end

    // Content
    expected = expected_mem[mask_group + 1 + mask_position];
    if (data != expected) begin
      fail($sformatf("mask mismatch: channel %0d n %0d u %0d beat %0d expected %h seen %h",
                     channel, sequence_number, mask_new_rows, mask_position, expected, data));
    end

    mask_position++;
    if (mask_position == MASK_BEATS) begin
      for (int symbols = 1; symbols < 16; symbols++) begin
        due = sequence_prev[channel] + 12'(symbols - 1);
        if (commit_valid[channel][due] && commit_count[channel] > int'(due)) begin
          if (cycle - commit_time[channel][due] > refresh_max[symbols]) begin
            refresh_max[symbols] = cycle - commit_time[channel][due];
          end
        end
      end
      sequence_prev[channel] = sequence_number;
      masks_checked++;
      masks_of_channel[channel]++;
      mask_position = 0;
    end
  endtask

  // ------------------------------------------------------------------
  // Core domain: sampling and drivers
  // ------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (bench_running && !failed) begin
      sample_bin_ready = bin_ready;
      sample_mask_valid = mask_valid;
      sample_mask_data = mask_data;
      sample_mask_channel = mask_channel;
      sample_mask_last = mask_last;
      sample_scan_out = scan_out;
      drive_mask_ready();
      drive_bins();
    end
  end

  task automatic drive_mask_ready();
    int high_mean;
    if (ready_counted) begin
      mask_ready = (ready_beats > 0);
    end else if (ready_percent >= 100) begin
      mask_ready = 1'b1;
    end else if (ready_percent <= 0) begin
      mask_ready = 1'b0;
    end else if (ready_stretch == 0) begin
      mask_ready = ($urandom_range(99) < ready_percent);
    end else if (ready_left > 0) begin
      ready_left--;
    end else if (mask_ready) begin
      mask_ready = 1'b0;
      ready_left = ready_stretch - 1;
    end else begin
      high_mean = (ready_stretch * ready_percent) / (100 - ready_percent);
      mask_ready = 1'b1;
      ready_left = (high_mean > 0) ? $urandom_range(2 * high_mean - 1) : 0;
    end
  endtask

  task automatic drive_bins();
    int  slot;
    bit  holding;
    bit  gap;
    slot = bursts_sent % 2;
    holding = bin_valid && !bin_accepted;

    // Beat taken at the last edge
    if (bin_valid && bin_accepted) begin
      if (slot_variant[slot] == 4 && driver_beat == slot_beat_j[slot]) begin
        core_reset_delay_ps = 0;
        core_reset_cycles = slot_reset_cycles[slot];
      end
      driver_beat++;
      if (driver_beat == driver_total) begin
        driver_active = 1'b0;
        bursts_sent++;
        slot = bursts_sent % 2;
      end
    end

    if (!holding) begin
      // Next burst
      if (!driver_active && bursts_queued != bursts_sent) begin
        driver_active = 1'b1;
        driver_started = 1'b0;
        driver_beat = 0;
        case (slot_variant[slot])
          4'd1:    driver_total = slot_beat_j[slot] + 1;
          4'd2:    driver_total = BEATS + slot_beat_j[slot];
          default: driver_total = BEATS;
        endcase
        driver_start_cycle = cycle + 1 + slot_idle[slot];
        if (slot_pace[slot] > 0 && last_first_beat + slot_pace[slot] > driver_start_cycle) begin
          driver_start_cycle = last_first_beat + slot_pace[slot];
        end
      end

      gap = driver_started && bin_gap_percent > 0 && ($urandom_range(99) < bin_gap_percent);
      if (driver_active && !gap && (driver_started || cycle + 1 >= driver_start_cycle)) begin
        present_beat(slot);
      end else begin
        bin_valid = 1'b0;
        presented_final = 1'b0;
        if (bin_noise) begin
          bin_data = {$urandom, $urandom};
          bin_channel = 3'($urandom);
          bin_last = 1'($urandom);
        end
      end
    end
  endtask

  task automatic present_beat(input int slot);
    bin_valid = 1'b1;
    bin_data = beat_data(slot, driver_beat);
    bin_channel = (slot_variant[slot] == 3 && driver_beat >= slot_beat_j[slot]) ?
                  slot_change[slot] : slot_channel[slot];
    if (slot_variant[slot] == 1) begin
      bin_last = (driver_beat == slot_beat_j[slot]);
    end else begin
      bin_last = (driver_beat == driver_total - 1);
    end
    presented_final = (driver_beat == driver_total - 1);
    presented_committed = slot_committed[slot];
    presented_channel = slot_channel[slot];
    if (!driver_started) begin
      driver_started = 1'b1;
      last_first_beat = cycle + 1;
    end
  endtask

  // ------------------------------------------------------------------
  // Register domain: edge bookkeeping and checks
  // ------------------------------------------------------------------

  always @(posedge reg_clk) begin
    if (bench_running && !failed) begin
      // Reset window
      reg_blocked = reg_domain_reset;
      if (!reg_rst_n) begin
        reg_low_edges++;
        reg_high_edges = 0;
        if (reg_low_edges == 2) begin
          reg_domain_reset = 1'b1;
        end
      end else begin
        reg_low_edges = 0;
        if (reg_domain_reset) begin
          reg_high_edges++;
          if (reg_high_edges == 2) begin
            reg_domain_reset = 1'b0;
            reg_started = 1'b1;
          end
        end
      end
      if (reg_blocked && !reg_checks_on) begin
        reg_checks_on = 1'b1;
      end

      // Handshake
      if (reg_checks_on && !scan_active) begin
        if (reg_blocked && sample_ack) begin
          fail("shell reset: reg_ack high while the shell is in reset");
        end
        if (!sample_ack && sample_rdata != '0) begin
          fail($sformatf("reg_rdata %h while reg_ack is low", sample_rdata));
        end
        if (sample_ack && reg_write && sample_rdata != '0) begin
          fail($sformatf("reg_rdata %h on the acknowledge of a write to %h", sample_rdata, reg_addr));
        end
        if (!previous_ack && sample_ack && !previous_req) begin
          fail($sformatf("register handshake: reg_ack rose while reg_req was low, address %h", reg_addr));
        end
        if (previous_ack && !sample_ack && previous_req && !reg_blocked) begin
          fail($sformatf("register handshake: reg_ack fell while reg_req was high, address %h", reg_addr));
        end
        if (previous_ack && sample_ack && sample_rdata != previous_rdata) begin
          fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high, address %h",
                         previous_rdata, sample_rdata, reg_addr));
        end
      end
      previous_ack = sample_ack;
      previous_req = reg_req;
      previous_rdata = sample_rdata;
    end
  end

  // ------------------------------------------------------------------
  // Register domain: sampling and master
  // ------------------------------------------------------------------

  always @(negedge reg_clk) begin
    if (bench_running && !failed) begin
      sample_ack = reg_ack;
      sample_rdata = reg_rdata;
      case (master_state)
        MASTER_IDLE: begin
          if (master_wait > 0) begin
            master_wait--;
          end else if (access_pending && !sample_ack) begin
            reg_req = 1'b1;
            reg_write = access_write;
            reg_addr = access_address;
            reg_wdata = access_wdata;
            master_state = MASTER_REQUEST;
          end
        end
        MASTER_REQUEST: begin
          if (sample_ack) begin
            access_rdata = sample_rdata;
            master_hold = $urandom_range(2);
            master_state = MASTER_HOLD;
            master_wait = 0;
          end else if (++master_wait > ACCESS_LIMIT) begin
            fail($sformatf("register access to %h got no acknowledge in %0d reg_clk cycles",
                           access_address, ACCESS_LIMIT));
          end
        end
        MASTER_HOLD: begin
          if (master_hold > 0) begin
            master_hold--;
          end else begin
            reg_req = 1'b0;
            master_state = MASTER_RELEASE;
          end
        end
        default: begin
          if (!sample_ack) begin
            master_state = MASTER_IDLE;
            master_wait = $urandom_range(1);
            accesses++;
            access_pending = 1'b0;
          end else if (++master_wait > ACCESS_LIMIT) begin
            fail($sformatf("register access to %h: reg_ack stayed high for %0d reg_clk cycles",
                           access_address, ACCESS_LIMIT));
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Register access and waits
  // ------------------------------------------------------------------

  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    access_write = write;
    access_address = address;
    access_wdata = data;
    access_pending = 1'b1;
    wait (access_pending == 1'b0);
    read_data = access_rdata;
    if (trace) begin
      $display("trace %0d: %s %h data %h", cycle, write ? "write" : "read", address,
               write ? data : read_data);
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
    if (address == ADDR_ENABLE) begin
      for (int c = 0; c < 8; c++) begin
        if (!enable_shadow[c] && data[c]) begin
          segment[c]++;
          sequence_prev[c] = '0;
          clear_commits(c);
        end
      end
      enable_shadow = data[7:0];
    end
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] expected,
                                input string context_name);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("%s: read of %h returned %h, expected %h", context_name, address, value, expected));
    end
  endtask

  task automatic wait_bins_done();
    wait (bursts_sent == bursts_queued);
  endtask

  task automatic wait_out_of_reset();
    wait (core_reset_cycles == 0 && reg_reset_cycles == 0 && core_rst_n && reg_rst_n);
    wait (!core_domain_reset && !reg_domain_reset);
  endtask

  // ------------------------------------------------------------------
  // Files
  // ------------------------------------------------------------------

  task automatic load_files();
    string       command_file;
    string       expected_file;
    int          word;
    longint      key;
    bit          same;
    command_file = {case_folder, "/", test_name, ".cmd"};
    expected_file = {case_folder, "/", test_name, ".exp"};

    // A word of zeros is no command and no tag, so it marks words that the
    // file did not fill.
    for (int w = 0; w < COMMAND_WORDS; w++) begin
      command_mem[w] = '0;
    end
    for (int w = 0; w < EXPECTED_WORDS; w++) begin
      expected_mem[w] = '0;
    end
    $readmemh(command_file, command_mem);
    $readmemh(expected_file, expected_mem);
    if (command_mem[0] == '0) begin
      fail($sformatf("command file %s is missing or empty", command_file));
      return;
    end
    if (expected_mem[0] == '0) begin
      fail($sformatf("expected file %s is missing or empty", expected_file));
      return;
    end

    // Expected table
    word = 0;
    forever begin
      if (word + MASK_BEATS >= EXPECTED_WORDS) begin
        fail($sformatf("expected file %s has no end word", expected_file));
        return;
      end
      if (expected_mem[word][63:56] == TAG_END) begin
        break;
      end
      if (expected_mem[word][63:56] != TAG_KEY) begin
        fail($sformatf("expected file %s: word %0d is %h, not a key", expected_file, word,
                       expected_mem[word]));
        return;
      end
      key = expected_key(expected_mem[word][50:48], int'(expected_mem[word][47:32]),
                         expected_mem[word][27:16], expected_mem[word][6:0]);
      if (expected_group.exists(key)) begin
        same = 1'b1;
        for (int b = 1; b <= MASK_BEATS; b++) begin
          same &= (expected_mem[expected_group[key] + b] == expected_mem[word + b]);
        end
        if (!same) begin
          fail($sformatf("expected file %s holds key %h twice with different masks",
                         expected_file, expected_mem[word]));
        end
      end else begin
        expected_group[key] = word;
        expected_keys++;
      end
      word += MASK_BEATS + 1;
    end
  endtask

  // ------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------

  task automatic command_burst(input logic [63:0] command, inout int pointer);
    int slot;
    logic [3:0] variant;
    int beat_j;
    int reset_length;
    variant = command[43:40];
    beat_j = int'(command[31:16]);
    reset_length = 0;
    if (variant > 4) begin
      fail($sformatf("BURST at word %0d has unknown variant %0d", pointer - 1, variant));
    end
    if ((variant == 1 && beat_j >= BEATS - 1) || (variant == 2 && beat_j == 0) ||
        (variant == 3 && (beat_j == 0 || beat_j >= BEATS)) || (variant == 4 && beat_j >= BEATS)) begin
      fail($sformatf("BURST at word %0d: beat %0d does not suit variant %0d", pointer - 1, beat_j, variant));
    end
    if (variant == 4) begin
      reset_length = int'(command_mem[pointer][31:0]);
      pointer++;
      if (reset_length < CORE_RESET_MIN) begin
        fail($sformatf("BURST at word %0d: core reset of %0d cycles is below the minimum",
                       pointer - 2, reset_length));
      end
    end

    wait (bursts_queued - bursts_sent < 2);
    slot = bursts_queued % 2;
    slot_channel[slot] = command[50:48];
    slot_variant[slot] = variant;
    slot_change[slot] = command[38:36];
    slot_beat_j[slot] = beat_j;
    slot_idle[slot] = int'(command[15:0]);
    slot_pace[slot] = pace_cycles;
    slot_reset_cycles[slot] = reset_length;
    slot_committed[slot] = command[52];
    for (int w = 0; w < MINISLOTS / 4; w++) begin
      for (int i = 0; i < 4; i++) begin
        slot_scene[slot][4 * w + i] = command_mem[pointer][16 * i +: 16];
      end
      pointer++;
    end
    bursts_queued++;
  endtask

  task automatic command_sweep(input logic [63:0] command);
    int          kind;
    int          offsets;
    logic [31:0] expected_id;
    longint      at_ps;
    longint      phase_ps;
    logic [31:0] value;
    int          rotation;
    kind = int'(command[49:48]);
    offsets = int'(command[47:40]);
    expected_id = command[31:0];
    rotation = 0;
    if (kind > 2) begin
      fail($sformatf("SWEEP with unknown reset kind %0d", kind));
    end

    for (int i = 0; i < offsets; i++) begin
      wait_out_of_reset();
      @(negedge core_clk);

      // Read of ID with a reset i core cycles after reg_req rises
      access_write = 1'b0;
      access_address = ADDR_ID;
      access_wdata = '0;
      access_pending = 1'b1;
      wait (reg_req == 1'b1);
      phase_ps = (longint'((i * 618) % 1000) * period_ps) / 1000;
      at_ps = clear_of_edges(now_ps() + longint'(i) * period_ps + phase_ps);
      if (kind != 1) begin
        core_reset_delay_ps = at_ps - now_ps();
        core_reset_cycles = CORE_RESET_MIN;
      end
      if (kind != 0) begin
        reg_reset_delay_ps = at_ps - now_ps();
        reg_reset_cycles = REG_RESET_MIN;
      end
      wait (access_pending == 1'b0);
      value = access_rdata;
      if (value !== expected_id) begin
        fail($sformatf("SWEEP offset %0d: read of ID returned %h, expected %h", i, value, expected_id));
      end
      wait_out_of_reset();

      // One register in rotation after each core reset
      if (kind != 1) begin
        register_check(RESET_ADDRESS[rotation], RESET_VALUE[rotation],
                       $sformatf("SWEEP offset %0d, reset value", i));
        rotation = (rotation + 1) % RESET_REGISTERS;
      end
    end

    if (kind != 1) begin
      for (int r = 0; r < RESET_REGISTERS; r++) begin
        register_check(RESET_ADDRESS[r], RESET_VALUE[r], "SWEEP, reset value");
      end
    end
  endtask

  // Chains may invert, so each scan_out bit is only required to differ
  // between the ends of the two windows. The port checks stay off until
  // both resets have cleared the state that the shift left.
  task automatic command_scan(input int window);
    logic [15:0] first_end;
    if (window == 0) begin
      fail("SCAN with a window of 0 cycles");
    end
    wait_out_of_reset();
    @(negedge reg_clk);
    scan_active = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    repeat (window) @(negedge reg_clk);
    first_end = scan_out;
    scan_in = '1;
    repeat (window) @(negedge reg_clk);
    if ((first_end ^ scan_out) != 16'hFFFF) begin
      fail($sformatf("SCAN: scan_out %h after %0d cycles of 0 and %h after %0d cycles of 1",
                     first_end, window, scan_out, window));
    end
    if (trace) begin
      $display("trace %0d: scan_out %h, then %h", cycle, first_end, scan_out);
    end
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;

    // Both resets at their minimum lengths
    @(negedge core_clk);
    core_reset_delay_ps = 0;
    core_reset_cycles = CORE_RESET_MIN;
    @(negedge reg_clk);
    reg_reset_delay_ps = 0;
    reg_reset_cycles = REG_RESET_MIN;
    wait (core_reset_cycles == 0 && reg_reset_cycles == 0);
    wait_out_of_reset();
    @(negedge core_clk);
    scan_active = 1'b0;
  endtask

  task automatic command_drain(input longint limit);
    longint start;
    start = cycle;

    // The quiet time counts from the start of the drain, so that a pass that
    // is still running when the drain begins delivers its mask first.
    forever begin
      core_cycles(DRAIN_STEP);
      if (cycle - last_mask_seen >= DRAIN_QUIET && cycle - start >= DRAIN_QUIET) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("DRAIN: mask beats still seen after %0d cycles", limit));
      end
    end
  endtask

  task automatic run_commands();
    int          pointer;
    logic [63:0] command;
    logic [31:0] value;
    int          channel;
    int          least;
    pointer = 0;
    forever begin
      if (pointer >= COMMAND_WORDS) begin
        fail("command file has no END");
      end
      command = command_mem[pointer];
      pointer++;
      if (command[63:56] != OP_BURST && command[63:56] != OP_PACE) begin
        wait_bins_done();
      end
      case (command[63:56])
        OP_BURST: begin
          command_burst(command, pointer);
        end
        OP_WRITE: begin
          register_write(command[43:32], command[31:0]);
        end
        OP_READ: begin
          register_access(1'b0, command[43:32], '0, value);
          if (value !== command[31:0]) begin
            fail($sformatf("READ at word %0d: register %h returned %h, expected %h",
                           pointer - 1, command[43:32], value, command[31:0]));
          end
        end
        OP_IDLE: begin
          core_cycles(longint'(command[31:0]));
        end
        OP_CORE_RESET: begin
          if (command[31:0] < CORE_RESET_MIN) begin
            fail($sformatf("CORE_RESET of %0d cycles is below the minimum", command[31:0]));
          end
          @(negedge core_clk);
          core_reset_delay_ps = 0;
          core_reset_cycles = int'(command[31:0]);
          wait (core_reset_cycles == 0);
        end
        OP_REG_RESET: begin
          if (command[31:0] < REG_RESET_MIN) begin
            fail($sformatf("REG_RESET of %0d cycles is below the minimum", command[31:0]));
          end
          @(negedge reg_clk);
          reg_reset_delay_ps = 0;
          reg_reset_cycles = int'(command[31:0]);
          wait (reg_reset_cycles == 0);
        end
        OP_READY: begin
          ready_percent = int'(command[7:0]);
          ready_beats = int'(command[15:8]);
          ready_counted = (ready_beats != 0);
          ready_stretch = int'(command[31:16]);
          ready_left = 0;
        end
        OP_DRAIN: begin
          command_drain(longint'(command[31:0]));
        end
        OP_EXPECT: begin
          channel = int'(command[2:0]);
          least = int'(command[31:16]);
          if (masks_of_channel[channel] < least) begin
            fail($sformatf("EXPECT: channel %0d has %0d masks checked, at least %0d required",
                           channel, masks_of_channel[channel], least));
          end
        end
        OP_PACE: begin
          pace_cycles = int'(command[31:0]);
        end
        OP_SWEEP: begin
          command_sweep(command);
        end
        OP_SCAN: begin
          command_scan(int'(command[15:0]));
        end
        OP_CUT: begin
          if (!command[32] && (masks_cut != int'(command[31:16]) ||
                               (masks_cut != 0 && cut_beats != int'(command[3:0])))) begin
            fail($sformatf("CUT: %0d masks cut by core resets, the last after %0d beats; expected %0d after %0d",
                           masks_cut, cut_beats, command[31:16], command[3:0]));
          end
          masks_cut = 0;
          cut_beats = 0;
        end
        OP_END: begin
          break;
        end
        default: begin
          fail($sformatf("unknown command %h at word %0d", command, pointer - 1));
        end
      endcase
    end
  endtask

  task automatic finish_run();
    logic [31:0] id;
    int          symbols;
    if (test_name == "workload") begin
      register_access(1'b0, ADDR_ID, '0, id);
      symbols = int'(id[3:0]);
      if (symbols == 0) begin
        fail($sformatf("ID reads %h, refresh symbols 0", id));
      end
      if (refresh_max[symbols] < 0) begin
        fail("no mask of the workload could be timed for refresh_cycles");
      end
      $display("FIGURE refresh_cycles %0d", refresh_max[symbols]);
      $display("FIGURE refresh_symbols %0d", symbols);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("summary: test %s, %0d masks checked, %0d masks cut by reset, %0d register accesses, %0d core resets, %0d shell resets, %0d bursts",
             test_name, masks_checked, masks_dropped, accesses, core_resets, reg_resets, bursts_sent);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    // Inputs from time 0
    core_clk = 1'b0;
    reg_clk = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    bin_valid = 1'b0;
    bin_data = '0;
    bin_channel = '0;
    bin_last = 1'b0;
    mask_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Bench variables without initializers
    for (int c = 0; c < 8; c++) begin
      masks_of_channel[c] = 0;
      segment[c] = 0;
      sequence_prev[c] = '0;
      clear_commits(c);
    end
    for (int s = 0; s < 16; s++) begin
      refresh_max[s] = -1;
    end
    for (int slot = 0; slot < 2; slot++) begin
      slot_variant[slot] = '0;
      slot_beat_j[slot] = 0;
    end

    // Options
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      wait (!failed);
    end
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    void'($value$plusargs("bin_gap=%d", bin_gap_percent));
    bin_noise = $test$plusargs("bin_noise");
    trace = $test$plusargs("trace");
    period_ps = longint'(period_ns * 1000.0);
    core_low_ps = period_ps / 2;

    // Both resets at their minimum lengths from time 0
    core_reset_delay_ps = 0;
    core_reset_cycles = CORE_RESET_MIN;
    reg_reset_delay_ps = 0;
    reg_reset_cycles = REG_RESET_MIN;
    fork
      core_reset_service();
      reg_reset_service();
      forever begin
        #(real'(core_low_ps) / 1000.0) core_clk = 1'b1;
        #(real'(period_ps - core_low_ps) / 1000.0) core_clk = 1'b0;
      end
      begin
        #(real'(REG_OFFSET_PS) / 1000.0) reg_clk = 1'b1;
        forever begin
          #(real'(REG_PERIOD_PS / 2) / 1000.0) reg_clk = 1'b0;
          #(real'(REG_PERIOD_PS / 2) / 1000.0) reg_clk = 1'b1;
        end
      end
    join_none
    bench_running = 1'b1;

    load_files();
    wait (!failed);
    $display("test %s: %0d masks in the table, core period %0d ps", test_name, expected_keys, period_ps);

    wait (core_started && reg_started);
    @(negedge core_clk);
    run_commands();
    wait_bins_done();
    finish_run();
  end

endmodule
