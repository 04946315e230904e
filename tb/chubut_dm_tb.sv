// ============================================================================
// chubut_dm_tb.sv
// Self-checking top-level testbench of Chubut-DM
// ============================================================================

module chubut_dm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dm_model_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] CTRL          = 8'h00;
  localparam logic [7:0] STATUS        = 8'h04;
  localparam logic [7:0] COMPOSITION   = 8'h08;
  localparam logic [7:0] ROOT          = 8'h0C;
  localparam logic [7:0] WEIGHT01      = 8'h10;
  localparam logic [7:0] WEIGHT23      = 8'h14;
  localparam logic [7:0] TABLE_DATA_LO = 8'h18;
  localparam logic [7:0] TABLE_DATA_HI = 8'h1C;
  localparam logic [7:0] TABLE_WRITE   = 8'h20;
  localparam logic [7:0] ERROR_COUNT   = 8'h24;
  localparam logic [7:0] ID            = 8'h28;

  localparam logic [1:0] OKAY          = 2'd0;
  localparam logic [1:0] SLVERR        = 2'd2;

  localparam logic [31:0] STATUS_ACTIVE     = 32'h1;
  localparam logic [31:0] STATUS_BUSY       = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_TABLE_BUSY = 32'h8;

  // Reset values and writable bits
  localparam logic [31:0] RESET_COMPOSITION = 32'h0204_0608;
  localparam logic [31:0] RESET_ROOT        = 32'h0000_03B0;
  localparam logic [31:0] RESET_WEIGHT01    = 32'h000F_0069;
  localparam logic [31:0] RESET_WEIGHT23    = 32'h0001_0003;
  localparam logic [31:0] RESET_ID          = 32'h444D_0102;

  localparam logic [31:0] MASK_CTRL         = 32'h0000_0001;
  localparam logic [31:0] MASK_COMPOSITION  = 32'h1F1F_1F1F;
  localparam logic [31:0] MASK_ROOT         = 32'h0000_03FF;
  localparam logic [31:0] MASK_WEIGHT       = 32'h03FF_03FF;
  localparam logic [31:0] MASK_DATA_LO      = 32'hFFFF_FFFF;
  localparam logic [31:0] MASK_DATA_HI      = 32'h7FFF_FFFF;

  // Reset timing, in edges of each domain
  localparam int CORE_CLOSED_EDGES = 5;
  localparam int AXI_CLOSED_EDGES  = 4;
  localparam int SYNC_EDGES        = 2;
  localparam int CORE_RESET_CYCLES = 2;
  localparam int AXI_RESET_CYCLES  = 4;

  // Throughput window, in amplitude words
  localparam int WINDOW_START = 60;
  localparam int WINDOW_WORDS = 320;

  // --------------------------------------------------------------------------
  // Ports of the design
  // --------------------------------------------------------------------------

  logic        clk           = 1'b0;
  logic        axi_clk_en    = 1'b0;
  logic        core_rst_n    = 1'b1;
  logic        axi_rst_n     = 1'b1;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [15:0] scan_in       = '0;
  logic [15:0] scan_out;

  logic        pl_in_valid   = 1'b0;
  logic        pl_in_ready;
  logic [31:0] pl_in_data    = '0;
  logic        pl_out_valid;
  logic        pl_out_ready  = 1'b0;
  logic [31:0] pl_out_data;
  logic        amp_out_valid;
  logic        amp_out_ready = 1'b0;
  logic [31:0] amp_out_data;
  logic        amp_in_valid  = 1'b0;
  logic        amp_in_ready;
  logic [31:0] amp_in_data   = '0;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  chubut_dm dut (.*);

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string           test_name       = "workload";
  longint unsigned seed            = 1;
  longint unsigned random_state    = 0;
  int              composition_run = 1;
  real             period_ns       = 1.25;
  real             drive_delay_ns  = 0.25;
  real             sample_ahead_ns  = 0.125;
  int              watchdog_cycles = 400000;

  int              mismatches      = 0;
  longint          cycle_count     = 0;
  longint          axi_cycle_count = 0;
  bit              judging         = 1'b0;
  real             last_edge_time  = 0.0;
  real             last_axi_edge_time = 0.0;

  event            drive_point;
  event            sample_point;
  event            write_taken;
  event            cycle_done;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  // The simulator stops at the first $error unless told otherwise, so the
  // verdict line goes out before it.
  function automatic void fail(input string message);
    mismatches++;
    $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle_count, message);
    if (mismatches == 1) begin
      $display("BENCH FAIL");
    end
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns, cycle %0d: %s", $realtime, cycle_count, message);
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle_count);
    $display("test %s: %0d mismatches", test_name, mismatches);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  function automatic longint unsigned next_random();
    longint unsigned mixed;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    mixed        = random_state;
    mixed        = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed        = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic logic [31:0] random_word();
    return 32'(next_random());
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % longint'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Clock and timing points
  // --------------------------------------------------------------------------

  // Inputs change at drive_point, a fifth of a period after the rising edge,
  // and outputs are read at sample_point, a tenth of a period before it. The
  // first rising edge is at one period.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay_ns = 0.2 * period_ns;
    sample_ahead_ns = 0.1 * period_ns;
    forever begin
      #(drive_delay_ns);
      -> drive_point;
      #(period_ns / 2.0 - drive_delay_ns);
      clk = 1'b0;
      #(period_ns / 2.0 - sample_ahead_ns);
      -> sample_point;
      #(sample_ahead_ns);
      clk = 1'b1;
    end
  end

  // Test code runs after the agents
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(cycle_done);
  endtask

  // --------------------------------------------------------------------------
  // Model configuration
  // --------------------------------------------------------------------------

  dm_composition_t first_composition;
  dm_composition_t second_composition;
  dm_table_t       first_table;
  dm_table_t       second_table;

  // Table copies as answered
  dm_table_t       copy_table;

  // Engine configuration
  dm_table_t       engine_table;
  dm_composition_t engine_composition;

  logic [31:0]     data_lo_register = '0;
  logic [31:0]     data_hi_register = '0;

  function automatic logic [31:0] composition_word(input dm_composition_t composition);
    return {3'b000, composition[3], 3'b000, composition[2], 3'b000, composition[1],
            3'b000, composition[0]};
  endfunction

  function automatic logic [31:0] root_word(input dm_composition_t composition);
    return {22'd0, root_address(composition)};
  endfunction

  function automatic logic [31:0] weight_word(input dm_composition_t composition, input int low_level);
    logic [9:0] low_weight  = 10'(weight(composition, low_level));
    logic [9:0] high_weight = 10'(weight(composition, low_level + 1));
    return {6'd0, high_weight, 6'd0, low_weight};
  endfunction

  // Root row with C2 bit 12 inverted
  function automatic dm_row_t altered_root_row(input dm_table_t rows, input dm_composition_t composition);
    dm_row_t row = rows[root_address(composition)];
    row[21 + 12] = ~row[21 + 12];
    return row;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboards
  // --------------------------------------------------------------------------

  logic [31:0] match_inputs[$];
  logic [31:0] match_expected[$];
  logic [31:0] match_early[$];
  logic [31:0] dematch_inputs[$];
  logic [31:0] dematch_expected[$];
  logic [31:0] dematch_early[$];

  int          match_words_checked   = 0;
  int          dematch_words_checked = 0;
  int          match_words_lost      = 0;
  int          dematch_words_lost    = 0;
  longint      expected_errors       = 0;

  // Last payload word of amplitude word
  function automatic int match_needs(input int word);
    int last_sequence = (32 * word + 31) / 40;
    return (30 * last_sequence + 29) / 32;
  endfunction

  // Last amplitude word of payload word
  function automatic int dematch_needs(input int word);
    int last_index = (32 * word + 31) / 30;
    return (40 * last_index + 39) / 32;
  endfunction

  function automatic void match_compare(input logic [31:0] actual, input logic [31:0] expected);
    match_words_checked++;
    if (actual !== expected) begin
      fail($sformatf("amp_out word %0d is %h, expected %h", match_words_checked - 1,
                     actual, expected));
    end
  endfunction

  function automatic void dematch_compare(input logic [31:0] actual, input logic [31:0] expected);
    dematch_words_checked++;
    if (actual !== expected) begin
      fail($sformatf("pl_out word %0d is %h, expected %h", dematch_words_checked - 1,
                     actual, expected));
    end
  endfunction

  function automatic void match_take_input(input logic [31:0] word);
    dm_payload_frame_t   payload;
    dm_amplitude_frame_t amplitudes;
    match_inputs.push_back(word);
    if (match_inputs.size() == FRAME_PAYLOAD_WORDS) begin
      for (int index = 0; index < FRAME_PAYLOAD_WORDS; index++) begin
        payload[index] = match_inputs[index];
      end
      amplitudes = match_frame(engine_table, engine_composition, payload);
      for (int index = 0; index < FRAME_AMPLITUDE_WORDS; index++) begin
        match_expected.push_back(amplitudes[index]);
      end
      match_inputs.delete();
      while (match_early.size() > 0) begin
        match_compare(match_early.pop_front(), match_expected.pop_front());
      end
    end
  endfunction

  function automatic void match_take_output(input logic [31:0] word);
    if (match_expected.size() > 0) begin
      match_compare(word, match_expected.pop_front());
    end else begin
      match_early.push_back(word);
      if (match_early.size() > match_needs_count(match_inputs.size())) begin
        fail($sformatf("amp_out word %0d of a frame left with %0d payload words in",
                       match_early.size() - 1, match_inputs.size()));
      end
    end
  endfunction

  // Words an open frame can give
  function automatic int match_needs_count(input int inputs);
    int count = 0;
    while (count < FRAME_AMPLITUDE_WORDS && match_needs(count) < inputs) begin
      count++;
    end
    return count;
  endfunction

  function automatic int dematch_needs_count(input int inputs);
    int count = 0;
    while (count < FRAME_PAYLOAD_WORDS && dematch_needs(count) < inputs) begin
      count++;
    end
    return count;
  endfunction

  function automatic void dematch_take_input(input logic [31:0] word);
    dm_amplitude_frame_t amplitudes;
    dm_dematch_result_t  result;
    dematch_inputs.push_back(word);
    if (dematch_inputs.size() == FRAME_AMPLITUDE_WORDS) begin
      for (int index = 0; index < FRAME_AMPLITUDE_WORDS; index++) begin
        amplitudes[index] = dematch_inputs[index];
      end
      result = dematch_frame(engine_table, engine_composition, amplitudes);
      for (int index = 0; index < FRAME_PAYLOAD_WORDS; index++) begin
        dematch_expected.push_back(result.payload[index]);
      end
      expected_errors = expected_errors + longint'(result.error_count);
      dematch_inputs.delete();
      while (dematch_early.size() > 0) begin
        dematch_compare(dematch_early.pop_front(), dematch_expected.pop_front());
      end
    end
  endfunction

  function automatic void dematch_take_output(input logic [31:0] word);
    if (dematch_expected.size() > 0) begin
      dematch_compare(word, dematch_expected.pop_front());
    end else begin
      dematch_early.push_back(word);
      if (dematch_early.size() > dematch_needs_count(dematch_inputs.size())) begin
        fail($sformatf("pl_out word %0d of a frame left with %0d amplitude words in",
                       dematch_early.size() - 1, dematch_inputs.size()));
      end
    end
  endfunction

  // A core reset discards the open frames. Words that already left for them
  // are checked against the model with the missing input words as zeros.
  function automatic void flush_scoreboards();
    dm_payload_frame_t   payload   = '0;
    dm_amplitude_frame_t amplitude = '0;
    dm_amplitude_frame_t matched;
    dm_dematch_result_t  dematched;

    if (match_early.size() > 0) begin
      for (int index = 0; index < match_inputs.size(); index++) begin
        payload[index] = match_inputs[index];
      end
      matched = match_frame(engine_table, engine_composition, payload);
      for (int index = 0; index < match_early.size(); index++) begin
        match_compare(match_early[index], matched[index]);
      end
    end

    if (dematch_early.size() > 0) begin
      for (int index = 0; index < dematch_inputs.size(); index++) begin
        amplitude[index] = dematch_inputs[index];
      end
      dematched = dematch_frame(engine_table, engine_composition, amplitude);
      for (int index = 0; index < dematch_early.size(); index++) begin
        dematch_compare(dematch_early[index], dematched.payload[index]);
      end
    end

    match_words_lost   += match_expected.size() + match_inputs.size();
    dematch_words_lost += dematch_expected.size() + dematch_inputs.size();
    match_inputs.delete();
    match_expected.delete();
    match_early.delete();
    dematch_inputs.delete();
    dematch_expected.delete();
    dematch_early.delete();
    expected_errors = 0;
  endfunction

  function automatic bit scoreboards_empty();
    return match_inputs.size() == 0 && match_expected.size() == 0 && match_early.size() == 0
        && dematch_inputs.size() == 0 && dematch_expected.size() == 0
        && dematch_early.size() == 0;
  endfunction

  // --------------------------------------------------------------------------
  // Amplitude frames for amp_in
  // --------------------------------------------------------------------------

  typedef enum int {
    SEQUENCE_VALID,
    SEQUENCE_EXTRA_LEVEL,
    SEQUENCE_HIGH_RANK
  } sequence_kind_t;

  function automatic dm_sequence_t valid_sequence();
    dm_unrank_result_t result;
    result = unrank(engine_table, engine_composition, {2'b00, 30'(next_random())});
    return result.amplitudes;
  endfunction

  // One amplitude too many of a level
  function automatic dm_sequence_t extra_level_sequence(input logic [1:0] level);
    dm_sequence_t amplitudes = valid_sequence();
    int           step;
    do begin
      step = random_range(0, SEQUENCE_LENGTH - 1);
    end while (amplitudes[step] == level);
    amplitudes[step] = level;
    return amplitudes;
  endfunction

  // Valid sequence of rank 2^30 or more
  function automatic dm_sequence_t high_rank_sequence();
    dm_unrank_result_t result;
    longint unsigned   count = root_count(engine_table, engine_composition);
    longint unsigned   value = 64'(INDEX_LIMIT) + next_random() % (count - 64'(INDEX_LIMIT));
    result = unrank(engine_table, engine_composition, 32'(value));
    return result.amplitudes;
  endfunction

  function automatic dm_sequence_t value_sequence(input logic [31:0] value);
    dm_unrank_result_t result;
    result = unrank(engine_table, engine_composition, value);
    return result.amplitudes;
  endfunction

  dm_sequence_t planned_sequences[$];
  logic [31:0]  amp_in_words[$];

  // Planned sequences first, then valid ones
  function automatic dm_amplitude_frame_t build_amplitude_frame(input int invalid_percent);
    dm_sequence_frame_t sequences;
    for (int index = 0; index < FRAME_SEQUENCES; index++) begin
      if (planned_sequences.size() > 0) begin
        sequences[index] = planned_sequences.pop_front();
      end else if (chance(invalid_percent)) begin
        sequences[index] = extra_level_sequence(2'(random_range(0, 3)));
      end else begin
        sequences[index] = valid_sequence();
      end
    end
    return sequences_to_amplitudes(sequences);
  endfunction

  function automatic void queue_amplitude_frame(input int invalid_percent);
    dm_amplitude_frame_t words = build_amplitude_frame(invalid_percent);
    for (int index = 0; index < FRAME_AMPLITUDE_WORDS; index++) begin
      amp_in_words.push_back(words[index]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stream agents
  // --------------------------------------------------------------------------

  // Gaps and stalls are chances per cycle in percent, long ones in tenths
  // of a percent.
  int     pl_in_pending        = 0;
  int     pl_in_gap            = 0;
  int     amp_in_gap           = 0;
  int     amp_in_frames_auto   = 0;
  int     amp_in_invalid       = 0;
  int     pl_out_stall         = 0;
  int     amp_out_stall        = 0;
  int     source_long_gap      = 0;
  int     sink_long_stall      = 0;
  int     long_stall_cycles    = 300;
  int     pl_in_gap_left       = 0;
  int     amp_in_gap_left      = 0;
  int     pl_out_stall_left    = 0;
  int     amp_out_stall_left   = 0;
  bit     full_rate            = 1'b0;

  bit     pl_in_fire           = 1'b0;
  bit     amp_in_fire          = 1'b0;
  bit     pl_out_fire          = 1'b0;
  bit     amp_out_fire         = 1'b0;
  logic [31:0] pl_out_sampled  = '0;
  logic [31:0] amp_out_sampled = '0;

  longint pl_in_taken          = 0;
  longint amp_in_taken         = 0;
  longint pl_out_taken         = 0;
  longint amp_out_taken        = 0;

  longint match_window_first   = -1;
  longint match_window_last    = -1;
  longint dematch_window_first = -1;
  longint dematch_window_last  = -1;

  bit     pl_out_held          = 1'b0;
  bit     amp_out_held         = 1'b0;
  logic [31:0] pl_out_last     = '0;
  logic [31:0] amp_out_last    = '0;

  function automatic void drive_sources();
    if (pl_in_fire) begin
      pl_in_valid = 1'b0;
    end
    if (!pl_in_valid) begin
      if (pl_in_gap_left > 0) begin
        pl_in_gap_left--;
      end else if (!full_rate && source_long_gap > 0 && int'(next_random() % 1000) < source_long_gap) begin
        pl_in_gap_left = random_range(1, long_stall_cycles);
      end else if (pl_in_pending > 0 && (full_rate || !chance(pl_in_gap))) begin
        pl_in_valid = 1'b1;
        pl_in_data  = random_word();
        pl_in_pending--;
      end
      if (!pl_in_valid) begin
        pl_in_data = random_word();
      end
    end

    if (amp_in_fire) begin
      amp_in_valid = 1'b0;
    end
    if (amp_in_words.size() < FRAME_AMPLITUDE_WORDS && amp_in_frames_auto > 0) begin
      queue_amplitude_frame(amp_in_invalid);
      amp_in_frames_auto--;
    end
    if (!amp_in_valid) begin
      if (amp_in_gap_left > 0) begin
        amp_in_gap_left--;
      end else if (!full_rate && source_long_gap > 0 && int'(next_random() % 1000) < source_long_gap) begin
        amp_in_gap_left = random_range(1, long_stall_cycles);
      end else if (amp_in_words.size() > 0 && (full_rate || !chance(amp_in_gap))) begin
        amp_in_valid = 1'b1;
        amp_in_data  = amp_in_words.pop_front();
      end
      if (!amp_in_valid) begin
        amp_in_data = random_word();
      end
    end
  endfunction

  function automatic void drive_sinks();
    if (pl_out_stall_left > 0) begin
      pl_out_stall_left--;
      pl_out_ready = 1'b0;
    end else if (!full_rate && sink_long_stall > 0 && int'(next_random() % 1000) < sink_long_stall) begin
      pl_out_stall_left = random_range(1, long_stall_cycles);
      pl_out_ready      = 1'b0;
    end else begin
      pl_out_ready = full_rate || !chance(pl_out_stall);
    end

    if (amp_out_stall_left > 0) begin
      amp_out_stall_left--;
      amp_out_ready = 1'b0;
    end else if (!full_rate && sink_long_stall > 0 && int'(next_random() % 1000) < sink_long_stall) begin
      amp_out_stall_left = random_range(1, long_stall_cycles);
      amp_out_ready      = 1'b0;
    end else begin
      amp_out_ready = full_rate || !chance(amp_out_stall);
    end
  endfunction

  function automatic void stop_stalls();
    pl_in_gap_left     = 0;
    amp_in_gap_left    = 0;
    pl_out_stall_left  = 0;
    amp_out_stall_left = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Reset tracking
  // --------------------------------------------------------------------------

  // Edges counted while a reset is low, and since it was last low. The port
  // gates close after the first low edge and stay closed for the first
  // CORE_CLOSED_EDGES or AXI_CLOSED_EDGES edges after the release. In test
  // mode the synchronizers pass their port, which saves SYNC_EDGES of these.
  int  core_low_edges    = 0;
  int  core_high_edges   = 1000;
  int  axi_low_edges     = 0;
  int  axi_high_edges    = 1000;
  int  core_reset_serial = 0;
  int  axi_reset_serial  = 0;
  bit  core_closed       = 1'b0;
  int  first_input_edge  = -1;
  bit  axi_closed        = 1'b0;
  bit  axi_edge_next     = 1'b0;
  real core_reset_time   = -1.0;
  real axi_reset_time    = -1.0;

  function automatic bit core_must_be_closed();
    if (!core_rst_n && core_low_edges > 0) begin
      return 1'b1;
    end
    return core_high_edges < CORE_CLOSED_EDGES - (test_mode ? SYNC_EDGES : 0);
  endfunction

  function automatic bit axi_must_be_closed();
    if (!axi_rst_n && axi_low_edges > 0) begin
      return 1'b1;
    end
    return axi_high_edges < AXI_CLOSED_EDGES - (test_mode ? SYNC_EDGES : 0);
  endfunction

  always @(negedge core_rst_n) begin
    core_reset_time = $realtime;
  end

  always @(negedge axi_rst_n) begin
    axi_reset_time = $realtime;
  end

  // --------------------------------------------------------------------------
  // Port monitors
  // --------------------------------------------------------------------------

  logic        bvalid_before   = 1'b0;
  logic [1:0]  bresp_before    = '0;
  logic        rvalid_before   = 1'b0;
  logic [1:0]  rresp_before    = '0;
  logic [31:0] rdata_before    = '0;
  bit          b_taken         = 1'b0;
  bit          r_taken         = 1'b0;
  bit          aw_taken        = 1'b0;
  bit          ar_taken        = 1'b0;
  int          writes_open     = 0;
  int          reads_open      = 0;
  real         bvalid_rise_time = -1.0;

  always @(posedge s_axi_bvalid) begin
    bvalid_rise_time = $realtime;
  end

  // test_mode opens the AXI clock gate, so axi_clk then has every clk edge
  function automatic bit axi_edge_coming();
    return axi_clk_en || test_mode;
  endfunction

  always @(posedge clk) begin
    last_edge_time = $realtime;
    if (axi_edge_coming()) begin
      last_axi_edge_time = $realtime;
    end
  end

  // Handshakes change at edges only
  always @(pl_in_ready or amp_in_ready or pl_out_valid or amp_out_valid) begin
    if (judging && $realtime != last_edge_time) begin
      fail("a core handshake output changed between clk edges");
    end
  end

  always @(s_axi_awready or s_axi_wready or s_axi_arready) begin
    if (judging && $realtime != last_axi_edge_time) begin
      fail("an AXI ready output changed between axi_clk edges");
    end
  end

  // A valid may also fall between edges when axi_rst_n falls, since a slave
  // drives RVALID and BVALID low during reset (AMBA AXI protocol
  // specification, Section A3.1.2).
  always @(s_axi_bvalid or s_axi_rvalid) begin
    if (judging && $realtime != last_axi_edge_time && !(!axi_rst_n && !s_axi_bvalid && !s_axi_rvalid)) begin
      fail("an AXI valid output changed between axi_clk edges outside an AXI reset's assertion");
    end
  end

  function automatic void sample_ports();
    pl_in_fire      = pl_in_valid && pl_in_ready;
    amp_in_fire     = amp_in_valid && amp_in_ready;
    pl_out_fire     = pl_out_valid && pl_out_ready;
    amp_out_fire    = amp_out_valid && amp_out_ready;
    pl_out_sampled  = pl_out_data;
    amp_out_sampled = amp_out_data;
    axi_edge_next   = axi_edge_coming();
    core_closed     = core_must_be_closed();
    axi_closed      = axi_must_be_closed();

    if (!judging) begin
      return;
    end

    if ($isunknown({pl_in_ready, amp_in_ready, pl_out_valid, amp_out_valid,
                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      fail("a handshake output is unknown");
    end
    if (pl_out_valid && $isunknown(pl_out_data)) begin
      fail("pl_out_data is unknown while valid");
    end
    if (amp_out_valid && $isunknown(amp_out_data)) begin
      fail("amp_out_data is unknown while valid");
    end

    // Gates of the core ports
    if (core_closed && (pl_in_ready || amp_in_ready || pl_out_valid || amp_out_valid)) begin
      fail($sformatf("core port open in reset: pl_in_ready %b amp_in_ready %b pl_out_valid %b amp_out_valid %b, %0d edges after release",
                     pl_in_ready, amp_in_ready, pl_out_valid, amp_out_valid, core_high_edges));
    end

    // Outputs hold until taken
    if (!core_closed && pl_out_held && (!pl_out_valid || pl_out_data !== pl_out_last)) begin
      fail("pl_out dropped or changed a word before it was taken");
    end
    if (!core_closed && amp_out_held && (!amp_out_valid || amp_out_data !== amp_out_last)) begin
      fail("amp_out dropped or changed a word before it was taken");
    end

    if (axi_edge_next) begin
      sample_axi();
    end
  endfunction

  function automatic void sample_axi();
    if (axi_closed && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready
                       || s_axi_rvalid)) begin
      fail($sformatf("AXI port open in reset, %0d axi_clk edges after release", axi_high_edges));
    end
    if (s_axi_awready !== s_axi_wready) begin
      fail("s_axi_awready and s_axi_wready differ");
    end
    if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) begin
      fail("s_axi_awready without both address and data valid");
    end
    if (s_axi_awready && s_axi_bvalid) begin
      fail("s_axi_awready while a write response is pending");
    end
    if (s_axi_arready && !s_axi_arvalid) begin
      fail("s_axi_arready without s_axi_arvalid");
    end
    if (s_axi_arready && s_axi_rvalid) begin
      fail("s_axi_arready while read data is pending");
    end
    // A response waiting for its ready is dropped by an AXI reset.
    if (!axi_closed && axi_rst_n && bvalid_before && !b_taken
        && (!s_axi_bvalid || s_axi_bresp !== bresp_before)) begin
      fail("write response dropped or changed before it was taken");
    end
    if (!axi_closed && axi_rst_n && rvalid_before && !r_taken
        && (!s_axi_rvalid || s_axi_rdata !== rdata_before || s_axi_rresp !== rresp_before)) begin
      fail("read data dropped or changed before it was taken");
    end
    if (s_axi_bvalid && !(s_axi_bresp inside {OKAY, SLVERR})) begin
      fail($sformatf("write response %0d", s_axi_bresp));
    end
    if (s_axi_rvalid && !(s_axi_rresp inside {OKAY, SLVERR})) begin
      fail($sformatf("read response %0d", s_axi_rresp));
    end
    if (s_axi_bvalid && writes_open == 0) begin
      fail("write response without a write");
    end
    if (s_axi_rvalid && reads_open == 0) begin
      fail("read data without a read");
    end
    bvalid_before = s_axi_bvalid;
    bresp_before  = s_axi_bresp;
    rvalid_before = s_axi_rvalid;
    rresp_before  = s_axi_rresp;
    rdata_before  = s_axi_rdata;
    b_taken       = s_axi_bvalid && s_axi_bready;
    r_taken       = s_axi_rvalid && s_axi_rready;
    aw_taken      = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
    ar_taken      = s_axi_arvalid && s_axi_arready;
  endfunction

  // Transfers and resets at an edge
  function automatic void take_edge();
    cycle_count++;

    if ((pl_in_fire || amp_in_fire) && first_input_edge < 0) begin
      first_input_edge = core_high_edges + 1;
    end
    if (pl_in_fire) begin
      pl_in_taken++;
      match_take_input(pl_in_data);
    end
    if (amp_in_fire) begin
      amp_in_taken++;
      dematch_take_input(amp_in_data);
      if (amp_in_taken == WINDOW_START) begin
        dematch_window_first = cycle_count;
      end
      if (amp_in_taken == WINDOW_START + WINDOW_WORDS) begin
        dematch_window_last = cycle_count;
      end
    end
    if (amp_out_fire) begin
      amp_out_taken++;
      match_take_output(amp_out_sampled);
      if (amp_out_taken == WINDOW_START) begin
        match_window_first = cycle_count;
      end
      if (amp_out_taken == WINDOW_START + WINDOW_WORDS) begin
        match_window_last = cycle_count;
      end
    end
    if (pl_out_fire) begin
      pl_out_taken++;
      dematch_take_output(pl_out_sampled);
    end

    pl_out_held  = pl_out_valid && !pl_out_fire;
    amp_out_held = amp_out_valid && !amp_out_fire;
    pl_out_last  = pl_out_sampled;
    amp_out_last = amp_out_sampled;

    if (!core_rst_n) begin
      if (core_low_edges == 0) begin
        core_reset_serial++;
      end
      core_low_edges++;
      core_high_edges  = 0;
      first_input_edge = -1;
      flush_scoreboards();
    end else begin
      core_low_edges = 0;
      if (core_high_edges < 1000) begin
        core_high_edges++;
      end
    end

    if (axi_edge_next) begin
      axi_cycle_count++;
      writes_open = writes_open + int'(aw_taken) - int'(b_taken);
      reads_open  = reads_open + int'(ar_taken) - int'(r_taken);
      if (!axi_rst_n) begin
        writes_open = 0;
        reads_open  = 0;
        if (axi_low_edges == 0) begin
          axi_reset_serial++;
        end
        axi_low_edges++;
        axi_high_edges   = 0;
        data_lo_register = '0;
        data_hi_register = '0;
      end else begin
        axi_low_edges = 0;
        if (axi_high_edges < 1000) begin
          axi_high_edges++;
        end
      end
    end

    // Outputs mean nothing before both resets have met an edge of their own
    // clock, since gate-level runs start from random register values.
    if (core_low_edges > 0 && axi_low_edges > 0) begin
      judging = 1'b1;
    end

    if (cycle_count > longint'(watchdog_cycles)) begin
      fail($sformatf("watchdog: %0d cycles", watchdog_cycles));
      finish_run();
    end
  endfunction

  initial begin
    forever begin
      @(sample_point);
      sample_ports();
      @(posedge clk);
      take_edge();
      @(drive_point);
      axi_clk_en = ~axi_clk_en;
      drive_sources();
      drive_sinks();
      -> cycle_done;
    end
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  localparam int AXI_TIMEOUT = 400;

  bit  abandoned_write  = 1'b0;
  bit  abandoned_read   = 1'b0;
  real write_taken_time = -1.0;
  real read_taken_time  = -1.0;
  longint write_taken_edge = -1;
  longint read_taken_edge  = -1;

  // Drive point after an axi_clk edge
  task automatic axi_align();
    bit coming;
    do begin
      @(sample_point);
      coming = axi_edge_coming();
      @(drive_point);
    end while (!coming);
  endtask

  function automatic void track_data_registers(input logic [7:0] address, input logic [31:0] data,
                                                input logic [3:0] strobe);
    if (address[7:2] == TABLE_DATA_LO[7:2]) begin
      data_lo_register = strobe_merge(data_lo_register, data, strobe);
    end
    if (address[7:2] == TABLE_DATA_HI[7:2]) begin
      data_hi_register = strobe_merge(data_hi_register, data, strobe) & MASK_DATA_HI;
    end
  endfunction

  function automatic logic [31:0] strobe_merge(input logic [31:0] old_value,
                                               input logic [31:0] new_value,
                                               input logic [3:0] strobe);
    logic [31:0] merged = old_value;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        merged[8 * lane +: 8] = new_value[8 * lane +: 8];
      end
    end
    return merged;
  endfunction

  // One process each for writes and reads keeps the build small. A response
  // that an AXI reset overtakes never comes, so the request returns with
  // its abandoned flag set.
  logic [7:0]  write_address  = '0;
  logic [31:0] write_data     = '0;
  logic [3:0]  write_strobe   = '0;
  logic [1:0]  write_response = '0;
  int          writes_asked   = 0;
  int          writes_served  = 0;
  logic [7:0]  read_address   = '0;
  logic [31:0] read_data      = '0;
  logic [1:0]  read_response  = '0;
  int          reads_asked    = 0;
  int          reads_served   = 0;

  initial begin : write_master
    int  serial;
    int  waited;
    int  edges;
    bit  taken;
    bit  coming;
    forever begin
      wait (writes_asked != writes_served);
      serial          = 0;
      waited          = 0;
      edges           = 0;
      taken           = 1'b0;
      abandoned_write = 1'b0;
      write_response  = 2'bxx;
      axi_align();
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = write_address;
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = write_data;
      s_axi_wstrb   = write_strobe;
      s_axi_bready  = 1'b1;

      while (!taken && waited <= AXI_TIMEOUT) begin
        @(sample_point);
        coming = axi_edge_coming();
        taken  = coming && s_axi_awready && s_axi_wready;
        serial = axi_reset_serial;
        if (taken) begin
          write_taken_time = $realtime + sample_ahead_ns;
          write_taken_edge = axi_cycle_count + 1;
        end
        @(drive_point);
        waited++;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_awaddr  = 8'(next_random());
      s_axi_wdata   = random_word();
      s_axi_wstrb   = 4'(next_random());
      if (!taken) begin
        fail($sformatf("write to %h not taken", write_address));
      end else begin
        -> write_taken;
        waited = 0;
        while (1) begin
          if (axi_reset_serial != serial) begin
            abandoned_write = 1'b1;
            break;
          end
          @(sample_point);
          coming = axi_edge_coming();
          edges  = edges + int'(coming);
          if (coming && s_axi_bvalid) begin
            write_response = s_axi_bresp;
            @(drive_point);
            break;
          end
          @(drive_point);
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("no response to the write to %h", write_address));
            break;
          end
        end
      end
      s_axi_bready = 1'b0;
      if (taken && !abandoned_write && edges > 2 && write_address[7:2] != TABLE_WRITE[7:2]) begin
        fail($sformatf("write to %h answered %0d axi_clk edges after it was taken",
                       write_address, edges));
      end

      // An answer on the second edge would mean that axi_clk is still divided
      if (test_mode && taken && !abandoned_write && edges != 1
          && write_address[7:2] != TABLE_WRITE[7:2]) begin
        fail($sformatf("write to %h answered %0d clk edges after it was taken in test mode",
                       write_address, edges));
      end
      if (write_response === OKAY) begin
        track_data_registers(write_address, write_data, write_strobe);
      end
      writes_served++;
    end
  end

  initial begin : read_master
    int  serial;
    int  waited;
    int  edges;
    bit  taken;
    bit  coming;
    forever begin
      wait (reads_asked != reads_served);
      serial         = 0;
      waited         = 0;
      edges          = 0;
      taken          = 1'b0;
      abandoned_read = 1'b0;
      read_response  = 2'bxx;
      read_data      = 'x;
      axi_align();
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = read_address;
      s_axi_rready  = 1'b1;

      while (!taken && waited <= AXI_TIMEOUT) begin
        @(sample_point);
        coming = axi_edge_coming();
        taken  = coming && s_axi_arready;
        serial = axi_reset_serial;
        if (taken) begin
          read_taken_time = $realtime + sample_ahead_ns;
          read_taken_edge = axi_cycle_count + 1;
        end
        @(drive_point);
        waited++;
      end
      s_axi_arvalid = 1'b0;
      s_axi_araddr  = 8'(next_random());
      if (!taken) begin
        fail($sformatf("read of %h not taken", read_address));
      end else begin
        waited = 0;
        while (1) begin
          if (axi_reset_serial != serial) begin
            abandoned_read = 1'b1;
            break;
          end
          @(sample_point);
          coming = axi_edge_coming();
          edges  = edges + int'(coming);
          if (coming && s_axi_rvalid) begin
            read_data     = s_axi_rdata;
            read_response = s_axi_rresp;
            @(drive_point);
            break;
          end
          @(drive_point);
          waited++;
          if (waited > AXI_TIMEOUT) begin
            fail($sformatf("no data for the read of %h", read_address));
            break;
          end
        end
      end
      s_axi_rready = 1'b0;
      if (taken && !abandoned_read && edges > 2) begin
        fail($sformatf("read of %h answered %0d axi_clk edges after it was taken",
                       read_address, edges));
      end
      if (test_mode && taken && !abandoned_read && edges != 1) begin
        fail($sformatf("read of %h answered %0d clk edges after it was taken in test mode",
                       read_address, edges));
      end
      reads_served++;
    end
  end

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    writes_asked++;
    wait (writes_served == writes_asked);
    response = write_response;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    read_address = address;
    reads_asked++;
    wait (reads_served == reads_asked);
    data     = read_data;
    response = read_response;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %h answered %0d", address, response));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(STATUS, status);
  endtask

  // --------------------------------------------------------------------------
  // Configuration through AXI
  // --------------------------------------------------------------------------

  task automatic set_row_data(input dm_row_t row);
    if (row[31:0] !== data_lo_register) begin
      write_register(TABLE_DATA_LO, row[31:0]);
    end
    if ({1'b0, row[62:32]} !== data_hi_register) begin
      write_register(TABLE_DATA_HI, {1'b0, row[62:32]});
    end
  endtask

  // Copies hold the row only on OKAY
  task automatic write_row(input int address, input dm_row_t row, output logic [1:0] response);
    set_row_data(row);
    axi_write(TABLE_WRITE, 32'(address), 4'hF, response);
    if (response === OKAY) begin
      copy_table[address] = {1'b0, row[62:0]};
    end
  endtask

  task automatic load_table(input dm_table_t rows);
    logic [1:0] response;
    for (int address = 0; address < TABLE_DEPTH; address++) begin
      write_row(address, rows[address], response);
      if (response !== OKAY) begin
        fail($sformatf("table write of row %0d answered %0d", address, response));
      end
    end
  endtask

  task automatic program_composition(input dm_composition_t composition);
    write_register(COMPOSITION, composition_word(composition));
    write_register(ROOT,        root_word(composition));
    write_register(WEIGHT01,    weight_word(composition, 0));
    write_register(WEIGHT23,    weight_word(composition, 2));
  endtask

  function automatic void use_engine_configuration(input dm_table_t rows,
                                                   input dm_composition_t composition);
    engine_table       = rows;
    engine_composition = composition;
  endfunction

  task automatic set_enable(input bit enable);
    write_register(CTRL, {31'd0, enable});
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Pulse edges at a fraction of the period
  task automatic core_reset_pulse(input real fraction, input int cycles);
    @(posedge clk);
    #(fraction * period_ns);
    core_rst_n = 1'b0;
    #(real'(cycles) * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input real fraction, input int cycles);
    @(posedge clk);
    #(fraction * period_ns);
    axi_rst_n = 1'b0;
    #(real'(cycles) * period_ns);
    axi_rst_n = 1'b1;
  endtask

  function automatic real first_edge_after(input real time_ns);
    return ($floor(time_ns / period_ns) + 1.0) * period_ns;
  endfunction

  function automatic real random_fraction();
    return real'(random_range(5, 95)) / 100.0;
  endfunction

  task automatic wait_core_open();
    int waited = 0;
    while (core_must_be_closed() || !core_rst_n) begin
      wait_cycles(1);
      waited++;
      if (waited > 1000) begin
        fail("core reset does not end");
        return;
      end
    end
  endtask

  task automatic wait_axi_open();
    int waited = 0;
    while (axi_must_be_closed() || !axi_rst_n) begin
      wait_cycles(1);
      waited++;
      if (waited > 1000) begin
        fail("AXI reset does not end");
        return;
      end
    end
    axi_align();
  endtask

  // Power-up resets
  task automatic bring_up(input int core_cycles, input int axi_cycles);
    #(0.3 * period_ns);
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    fork
      begin
        #(real'(core_cycles) * period_ns);
        core_rst_n = 1'b1;
      end
      begin
        #(real'(axi_cycles) * period_ns);
        axi_rst_n = 1'b1;
      end
    join
    wait_core_open();
    wait_axi_open();
    wait_cycles(4);
  endtask

  // --------------------------------------------------------------------------
  // Traffic helpers
  // --------------------------------------------------------------------------

  function automatic void set_rates(input int source_gap, input int sink_stall);
    pl_in_gap     = source_gap;
    amp_in_gap    = source_gap;
    pl_out_stall  = sink_stall;
    amp_out_stall = sink_stall;
  endfunction

  function automatic void offer_frames(input int payload_frames, input int amplitude_frames);
    pl_in_pending      += payload_frames * FRAME_PAYLOAD_WORDS;
    amp_in_frames_auto += amplitude_frames;
  endfunction

  function automatic bit sources_empty();
    return pl_in_pending == 0 && !pl_in_valid && amp_in_words.size() == 0
        && amp_in_frames_auto == 0 && !amp_in_valid;
  endfunction

  // Wait until nothing is left
  task automatic wait_drained(input int limit, input string what);
    int waited = 0;
    while (!(sources_empty() && scoreboards_empty())) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles, %0d payload and %0d amplitude words to offer, %0d and %0d words expected, %0d and %0d words in open frames",
                       what, limit, pl_in_pending, amp_in_words.size(),
                       match_expected.size(), dematch_expected.size(),
                       match_inputs.size(), dematch_inputs.size()));
        return;
      end
    end
  endtask

  // Wait for complete frames
  task automatic wait_outputs(input int limit, input string what);
    int waited = 0;
    while (match_expected.size() > 0 || dematch_expected.size() > 0
           || match_early.size() > 0 || dematch_early.size() > 0) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d amplitude and %0d payload words still expected after %0d cycles",
                       what, match_expected.size(), dematch_expected.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input int limit, input string what);
    logic [31:0] status;
    int          tries = 0;
    do begin
      read_status(status);
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s: STATUS stays %h", what, status));
        return;
      end
    end while ((status & mask) !== value);
  endtask

  // Frames offered while stopped
  task automatic expect_ports_closed(input int cycles, input string what);
    longint payload_before   = pl_in_taken;
    longint amplitude_before = amp_in_taken;
    offer_frames(1, 1);
    wait_cycles(cycles);
    if (pl_in_taken != payload_before || amp_in_taken != amplitude_before) begin
      fail($sformatf("%s: %0d payload and %0d amplitude words taken while stopped", what,
                     pl_in_taken - payload_before, amp_in_taken - amplitude_before));
    end
  endtask

  // Sources are cut back to the words that complete the open frames, as
  // the design counts them, so a run can end on a frame boundary.
  task automatic finish_frames(input int limit, input string what);
    int position;
    int keep;
    wait_cycles(1);
    position      = match_inputs.size() + int'(pl_in_valid);
    pl_in_pending = (FRAME_PAYLOAD_WORDS - position % FRAME_PAYLOAD_WORDS) % FRAME_PAYLOAD_WORDS;
    amp_in_frames_auto = 0;
    position = dematch_inputs.size() + int'(amp_in_valid);
    keep     = (FRAME_AMPLITUDE_WORDS - position % FRAME_AMPLITUDE_WORDS) % FRAME_AMPLITUDE_WORDS;
    while (amp_in_words.size() < keep) begin
      queue_amplitude_frame(0);
    end
    while (amp_in_words.size() > keep) begin
      void'(amp_in_words.pop_back());
    end
    wait_drained(limit, what);
  endtask

  // Table load and start
  task automatic start_block(input dm_table_t rows, input dm_composition_t composition);
    load_table(rows);
    if (composition != first_composition) begin
      program_composition(composition);
    end
    use_engine_configuration(rows, composition);
    set_enable(1'b1);
  endtask

  task automatic stop_block(input string what);
    set_enable(1'b0);
    wait_drained(20000, what);
    wait_status(STATUS_ACTIVE | STATUS_BUSY, 32'h0, 50, what);
  endtask

  task automatic check_error_count(input string what);
    longint expected = (expected_errors > 64'hFFFF) ? 64'hFFFF : expected_errors;
    expect_register(ERROR_COUNT, 32'(expected), what);
  endtask

  // One frame each way
  task automatic check_with_traffic(input dm_table_t rows, input dm_composition_t composition,
                                    input string what);
    use_engine_configuration(rows, composition);
    set_enable(1'b1);
    offer_frames(1, 1);
    wait_drained(4000, what);
    set_enable(1'b0);
    wait_status(STATUS_ACTIVE | STATUS_BUSY, 32'h0, 50, what);
  endtask

  // --------------------------------------------------------------------------
  // Run: workload
  // --------------------------------------------------------------------------

  localparam int WORKLOAD_FRAMES = 24;

  task automatic run_workload();
    real match_gamps;
    real dematch_gamps;

    bring_up(8, 8);
    start_block(first_table, first_composition);

    full_rate = 1'b1;
    for (int frame = 0; frame < WORKLOAD_FRAMES; frame++) begin
      queue_amplitude_frame(0);
    end
    pl_in_pending = WORKLOAD_FRAMES * FRAME_PAYLOAD_WORDS;
    wait_drained(20000, "workload");

    if (match_window_last < 0 || dematch_window_last < 0) begin
      fail("workload too short for the throughput window");
      return;
    end
    match_gamps   = real'(WINDOW_WORDS) / real'(match_window_last - match_window_first)
                    * 16.0 / period_ns;
    dematch_gamps = real'(WINDOW_WORDS) / real'(dematch_window_last - dematch_window_first)
                    * 16.0 / period_ns;
    $display("FIGURE match_gamps %0.3f", match_gamps);
    $display("FIGURE dematch_gamps %0.3f", dematch_gamps);
    $display("FIGURE window_from_ns %0.3f", real'(match_window_first) * period_ns);
    $display("FIGURE window_to_ns %0.3f", real'(match_window_last) * period_ns);
    if (match_gamps < 12.8 - 1.0e-6) begin
      fail($sformatf("match throughput %0.3f G amplitudes/s", match_gamps));
    end
    if (dematch_gamps < 12.8 - 1.0e-6) begin
      fail($sformatf("dematch throughput %0.3f G amplitudes/s", dematch_gamps));
    end

    check_error_count("workload error count");
    expect_register(STATUS, STATUS_ACTIVE, "workload idle status");
  endtask

  // --------------------------------------------------------------------------
  // Run: stalls
  // --------------------------------------------------------------------------

  task automatic run_stalls();
    dm_table_t       rows        = (composition_run == 2) ? second_table : first_table;
    dm_composition_t composition = (composition_run == 2) ? second_composition : first_composition;

    bring_up(8, 8);
    start_block(rows, composition);

    // Saturating and wrapping ranks in the mix
    if (composition_run == 2) begin
      planned_sequences.push_back('1);
      planned_sequences.push_back(high_rank_sequence());
      amp_in_invalid = 3;
    end

    set_rates(30, 40);
    source_long_gap = 3;
    sink_long_stall = 6;
    offer_frames(12, 12);
    wait_drained(60000, "random stalls");

    // Long output stalls
    set_rates(0, 0);
    source_long_gap = 0;
    sink_long_stall = 0;
    offer_frames(8, 8);
    repeat (4) begin
      amp_out_stall_left = random_range(100, 400);
      pl_out_stall_left  = random_range(50, 400);
      wait_cycles(random_range(100, 300));
    end
    wait_drained(20000, "long output stalls");

    check_error_count("error count after stalls");
    note($sformatf("%0d amplitude and %0d payload words checked", match_words_checked,
                   dematch_words_checked));
  endtask

  // --------------------------------------------------------------------------
  // Run: core reset
  // --------------------------------------------------------------------------

  task automatic run_core_reset();
    logic [31:0] status;
    logic [1:0]  response;
    dm_row_t     original_root;
    dm_row_t     altered_root;
    dm_row_t     row;
    int          root = int'(root_address(first_composition));
    bit          must_refuse;

    bring_up(8, 8);
    start_block(first_table, first_composition);

    // ERROR_COUNT cleared by a core reset
    planned_sequences.push_back(extra_level_sequence(2'd0));
    planned_sequences.push_back(extra_level_sequence(2'd3));
    offer_frames(0, 1);
    wait_drained(4000, "error frame");
    check_error_count("error count before a core reset");
    core_reset_pulse(random_fraction(), CORE_RESET_CYCLES);
    wait_core_open();
    check_error_count("error count after a core reset");

    // Minimum resets in mid-traffic. The ports run at full rate around each
    // reset, so a word waits at every port when the gates open.
    set_rates(10, 10);
    offer_frames(1000, 1000);
    for (int pulse = 0; pulse < 6; pulse++) begin
      wait_cycles(random_range(60, 300));
      full_rate = 1'b1;
      stop_stalls();
      core_reset_pulse(random_fraction(), CORE_RESET_CYCLES);
      wait_core_open();
      wait_cycles(40);
      full_rate = 1'b0;
      note($sformatf("first input word after core reset %0d taken at edge %0d after the release",
                     pulse, first_input_edge));
    end

    // Long reset seen in STATUS
    wait_cycles(100);
    altered_root = altered_root_row(first_table, first_composition);
    set_row_data(altered_root);
    fork
      core_reset_pulse(0.5, 40);
      begin
        wait_cycles(20);
        read_status(status);
        if ((status & (STATUS_CORE_RESET | STATUS_ACTIVE)) !== STATUS_CORE_RESET) begin
          fail($sformatf("STATUS %h in a core reset", status));
        end
        axi_write(TABLE_WRITE, 32'(root), 4'hF, response);
        if (response !== SLVERR) begin
          fail($sformatf("table write in a core reset answered %0d", response));
        end
      end
    join
    wait_core_open();
    wait_status(STATUS_CORE_RESET | STATUS_ACTIVE, STATUS_ACTIVE, 50, "after the long reset");
    wait_cycles(200);
    finish_frames(4000, "traffic after core resets");
    note($sformatf("%0d amplitude and %0d payload words checked, %0d and %0d discarded by resets",
                   match_words_checked, dematch_words_checked, match_words_lost,
                   dematch_words_lost));
    if (match_words_checked < 500 || dematch_words_checked < 500) begin
      fail("too little traffic got through the core resets");
    end
    check_error_count("error count after traffic with core resets");
    stop_block("stop after core resets");

    // A core reset in each cycle of an ENABLE write
    for (int offset = 0; offset < 8; offset++) begin
      fork
        set_enable(1'b1);
        begin
          wait_cycles(offset);
          core_reset_pulse(random_fraction(), CORE_RESET_CYCLES);
        end
      join
      wait_core_open();
      expect_register(CTRL, 32'h1, "ENABLE across a core reset");
      check_with_traffic(first_table, first_composition,
                         $sformatf("traffic after a core reset %0d cycles into an ENABLE write",
                                   offset));
    end

    // A core reset in each cycle of a table write. It must give SLVERR once
    // the first edge after the assertion falls before the response. An OKAY
    // must leave the row in every copy. A refused row is written again.
    original_root = first_table[root];
    for (int offset = 0; offset < 12; offset++) begin
      row = (offset % 2 == 0) ? altered_root : original_root;
      set_row_data(row);
      fork
        axi_write(TABLE_WRITE, 32'(root), 4'hF, response);
        begin
          @(write_taken);
          #(real'(offset) * period_ns + 0.3 * period_ns);
          core_rst_n = 1'b0;
          #(real'(CORE_RESET_CYCLES) * period_ns);
          core_rst_n = 1'b1;
        end
      join
      must_refuse = core_reset_time > write_taken_time
                    && first_edge_after(core_reset_time) < bvalid_rise_time;
      if (must_refuse && response !== SLVERR) begin
        fail($sformatf("table write cut %0d cycles after acceptance answered %0d", offset,
                       response));
      end
      if (!must_refuse && response !== OKAY) begin
        fail($sformatf("table write answered %0d before a core reset %0d cycles after acceptance",
                       response, offset));
      end
      note($sformatf("table write with a core reset %0d cycles after acceptance answered %0d",
                     offset, response));
      wait_core_open();
      if (response !== OKAY) begin
        write_row(root, row, response);
        if (response !== OKAY) begin
          fail("table write after a core reset refused");
        end
      end
      copy_table[root] = row;
      check_with_traffic(copy_table, first_composition,
                         $sformatf("table write with a core reset %0d cycles in", offset));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: AXI reset
  // --------------------------------------------------------------------------

  task automatic expect_reset_values(input string what);
    expect_register(CTRL,          32'h0,             what);
    expect_register(COMPOSITION,   RESET_COMPOSITION, what);
    expect_register(ROOT,          RESET_ROOT,        what);
    expect_register(WEIGHT01,      RESET_WEIGHT01,    what);
    expect_register(WEIGHT23,      RESET_WEIGHT23,    what);
    expect_register(TABLE_DATA_LO, 32'h0,             what);
    expect_register(TABLE_DATA_HI, 32'h0,             what);
    expect_register(TABLE_WRITE,   32'h0,             what);
    expect_register(ID,            RESET_ID,          what);
  endtask

  // A response waits for its ready at 0 when axi_rst_n falls between two
  // axi_clk edges. RVALID and BVALID must be 0 from the assertion until the
  // release (AMBA AXI protocol specification, Section A3.1.2). The request is
  // a read of ID or a write of TABLE_DATA_LO, driven here so that the ready
  // stays at 0.
  task automatic axi_valid_reset(input bit write);
    string what = write ? "write response" : "read response";
    bit    taken = 1'b0;
    int    waited = 0;
    real   fraction;
    real   low_ns;
    axi_align();
    if (write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = TABLE_DATA_LO;
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = random_word();
      s_axi_wstrb   = 4'hF;
      s_axi_bready  = 1'b0;
    end else begin
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = ID;
      s_axi_rready  = 1'b0;
    end
    while (!taken) begin
      @(sample_point);
      taken = axi_edge_coming() && (write ? s_axi_awready : s_axi_arready);
      @(drive_point);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("%s: request not taken", what));
        return;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;

    // Held for two more axi_clk edges, then the reset between two edges
    axi_align();
    axi_align();
    if (!(write ? s_axi_bvalid : s_axi_rvalid)) begin
      fail($sformatf("%s: no response waiting before the AXI reset", what));
    end
    @(posedge clk);
    fraction = random_fraction();
    #(fraction * period_ns);
    axi_rst_n = 1'b0;
    low_ns    = 0.0;
    #0.001;
    while (low_ns < real'(AXI_RESET_CYCLES) * period_ns) begin
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
        fail($sformatf("%s: bvalid %b rvalid %b %.3f ns into an AXI reset asserted %.0f%% into a clk cycle",
                       what, s_axi_bvalid, s_axi_rvalid, low_ns + 0.001, 100.0 * fraction));
        break;
      end
      #(0.1 * period_ns);
      low_ns += 0.1 * period_ns;
    end
    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
      fail($sformatf("%s: bvalid %b rvalid %b at the end of an AXI reset", what, s_axi_bvalid, s_axi_rvalid));
    end
    axi_rst_n = 1'b1;
    note($sformatf("%s held by its ready: bvalid and rvalid 0 through an AXI reset asserted %.0f%% into a clk cycle",
                   what, 100.0 * fraction));
    wait_axi_open();
  endtask

  task automatic run_axi_reset();
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    logic [31:0] marker;
    longint      release_edge;
    dm_row_t     original_root;
    dm_row_t     altered_root;
    dm_row_t     row;
    int          root = int'(root_address(second_composition));

    bring_up(8, 8);

    // Valids through an AXI reset asserted between edges, block idle
    axi_valid_reset(1'b0);
    axi_valid_reset(1'b1);

    start_block(second_table, second_composition);

    // AXI reset one word into a frame
    full_rate = 1'b1;
    offer_frames(1000, 1000);
    while (pl_in_taken < 3 * FRAME_PAYLOAD_WORDS || match_inputs.size() != 1) begin
      wait_cycles(1);
    end
    marker = random_word();
    fork
      axi_reset_pulse(random_fraction(), AXI_RESET_CYCLES);
      begin
        // Presented inside the reset
        wait_cycles(2);
        fork
          axi_read(COMPOSITION, data, read_response);
          axi_write(TABLE_DATA_LO, marker, 4'hF, write_response);
        join
      end
    join
    release_edge = axi_cycle_count - axi_high_edges;
    if (read_response !== OKAY || data !== RESET_COMPOSITION) begin
      fail($sformatf("first read after an AXI reset gives %h, answer %0d", data, read_response));
    end
    if (write_response !== OKAY) begin
      fail($sformatf("first write after an AXI reset answered %0d", write_response));
    end
    note($sformatf("first read and write after the AXI reset taken at axi_clk edges %0d and %0d after the release",
                   read_taken_edge - release_edge, write_taken_edge - release_edge));
    expect_register(TABLE_DATA_LO, marker, "write in the first cycle after an AXI reset");
    write_register(TABLE_DATA_LO, 32'h0);

    // Frames in flight finish
    wait_cycles(300);
    if (pl_in_taken % FRAME_PAYLOAD_WORDS != 0 || amp_in_taken % FRAME_AMPLITUDE_WORDS != 0) begin
      fail($sformatf("stopped after %0d payload and %0d amplitude words, not at a frame boundary",
                     pl_in_taken, amp_in_taken));
    end
    wait_outputs(2000, "frames in flight at an AXI reset");
    if (!scoreboards_empty()) begin
      fail("open frames left after an AXI reset");
    end
    wait_status(STATUS_ACTIVE | STATUS_BUSY | STATUS_TABLE_BUSY, 32'h0, 50, "after an AXI reset");
    expect_reset_values("registers after an AXI reset");
    expect_ports_closed(100, "after an AXI reset");

    // Restart
    program_composition(second_composition);
    set_enable(1'b1);
    full_rate = 1'b0;
    set_rates(5, 5);
    wait_cycles(150);
    finish_frames(4000, "restart after an AXI reset");
    stop_block("stop after an AXI reset");

    // AXI reset in each cycle of a table write
    original_root = second_table[root];
    altered_root  = altered_root_row(second_table, second_composition);
    for (int offset = 0; offset < 8; offset++) begin
      row = (offset % 2 == 0) ? altered_root : original_root;
      set_row_data(row);
      fork
        axi_write(TABLE_WRITE, 32'(root), 4'hF, write_response);
        begin
          @(write_taken);
          #(real'(offset) * period_ns + 0.3 * period_ns);
          axi_rst_n = 1'b0;
          #(real'(AXI_RESET_CYCLES) * period_ns);
          axi_rst_n = 1'b1;
        end
      join
      if (!abandoned_write && write_response !== OKAY) begin
        fail($sformatf("table write answered %0d before an AXI reset", write_response));
      end
      note($sformatf("table write with an AXI reset %0d cycles after acceptance %s", offset,
                     abandoned_write ? "abandoned" : "answered"));
      wait_axi_open();
      copy_table[root] = row;
      program_composition(second_composition);
      check_with_traffic(copy_table, second_composition,
                         $sformatf("table write with an AXI reset %0d cycles in", offset));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run: both resets
  // --------------------------------------------------------------------------

  task automatic run_joint_reset();
    logic [31:0] data;
    logic [1:0]  response;
    real         core_fraction;
    real         axi_fraction;
    int          skew;

    // Power-up at the minimum lengths
    bring_up(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    expect_reset_values("registers after power-up");
    start_block(first_table, first_composition);
    set_rates(20, 20);
    offer_frames(1000, 1000);

    for (int pulse = 0; pulse < 4; pulse++) begin
      wait_cycles(random_range(50, 400));
      core_fraction = random_fraction();
      axi_fraction  = random_fraction();
      skew          = random_range(0, 2);

      // AXI access in flight
      fork
        begin
          if (pulse % 2 == 0) begin
            axi_read(STATUS, data, response);
          end else begin
            axi_write(CTRL, 32'h0, 4'hF, response);
          end
        end
        begin
          wait_cycles(random_range(0, 3));
          fork
            core_reset_pulse(core_fraction, CORE_RESET_CYCLES);
            begin
              wait_cycles(skew);
              axi_reset_pulse(axi_fraction, AXI_RESET_CYCLES);
            end
          join
        end
      join
      wait_core_open();
      wait_axi_open();
      expect_reset_values($sformatf("registers after joint reset %0d", pulse));
      check_error_count("error count after a joint reset");
      set_enable(1'b1);
    end

    wait_cycles(200);
    finish_frames(6000, "traffic after joint resets");
    if (match_words_checked < 500 || dematch_words_checked < 500) begin
      fail("too little traffic got through the joint resets");
    end
    note($sformatf("%0d amplitude and %0d payload words checked, %0d and %0d discarded by resets",
                   match_words_checked, dematch_words_checked, match_words_lost,
                   dematch_words_lost));
    check_error_count("error count after joint resets");
  endtask

  // --------------------------------------------------------------------------
  // Run: registers
  // --------------------------------------------------------------------------

  logic [31:0] pattern_list [4] = '{32'hFFFF_FFFF, 32'h0, 32'h1, 32'h1};
  logic [7:0]  writable [6]     = '{COMPOSITION, ROOT, WEIGHT01, WEIGHT23, TABLE_DATA_LO,
                                    TABLE_DATA_HI};

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address)
      CTRL:          return MASK_CTRL;
      COMPOSITION:   return MASK_COMPOSITION;
      ROOT:          return MASK_ROOT;
      WEIGHT01:      return MASK_WEIGHT;
      WEIGHT23:      return MASK_WEIGHT;
      TABLE_DATA_LO: return MASK_DATA_LO;
      TABLE_DATA_HI: return MASK_DATA_HI;
      default:       return 32'h0;
    endcase
  endfunction

  task automatic run_registers();
    logic [31:0] values [6];
    logic [31:0] data;
    logic [31:0] pattern;
    logic [31:0] status;
    logic [3:0]  strobe;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [7:0]  address;
    int          busy_seen;
    int          root = int'(root_address(first_composition));

    bring_up(8, 8);

    // Reset values
    expect_reset_values("reset value");
    expect_register(STATUS,      32'h0, "reset value");
    expect_register(ERROR_COUNT, 32'h0, "reset value");

    // Writable bits and strobes
    for (int index = 0; index < 6; index++) begin
      address = writable[index];
      for (int trial = 0; trial < 4; trial++) begin
        pattern = (pattern_list[trial] == 32'h1) ? random_word() : pattern_list[trial];
        write_register(address, pattern);
        expect_register(address, pattern & register_mask(address), "write and read back");
      end
      values[index] = random_word() & register_mask(address);
      write_register(address, values[index]);
      for (int trial = 0; trial < 6; trial++) begin
        strobe  = (trial < 4) ? 4'(1 << trial) : 4'(next_random());
        pattern = random_word();
        axi_write(address, pattern, strobe, response);
        if (response !== OKAY) begin
          fail($sformatf("strobed write to %h answered %0d", address, response));
        end
        values[index] = strobe_merge(values[index], pattern, strobe) & register_mask(address);
        expect_register(address, values[index], $sformatf("write with strobes %b", strobe));
      end
    end
    axi_write(CTRL, 32'hFFFF_FFFE, 4'hF, response);
    expect_register(CTRL, 32'h0, "CTRL bits above ENABLE");
    axi_write(CTRL, 32'h1, 4'hE, response);
    expect_register(CTRL, 32'h0, "ENABLE with its byte strobe off");

    // Address bits 1:0 are ignored
    write_register(ROOT | 8'h3, 32'h155);
    for (int low = 0; low < 4; low++) begin
      expect_register(ROOT | 8'(low), 32'h155, "ROOT at an unaligned address");
    end

    // Unmapped and read-only offsets
    for (int offset = 8'h2C; offset <= 8'hFC; offset += 4) begin
      axi_read(8'(offset), data, response);
      if (response !== SLVERR || data !== 32'h0) begin
        fail($sformatf("read of unmapped %h gives %h, answer %0d", offset, data, response));
      end
      axi_write(8'(offset), random_word(), 4'hF, response);
      if (response !== SLVERR) begin
        fail($sformatf("write to unmapped %h answered %0d", offset, response));
      end
    end
    axi_write(STATUS, 32'hFFFF_FFFF, 4'hF, response);
    if (response !== SLVERR) begin
      fail($sformatf("write to STATUS answered %0d", response));
    end
    axi_write(ID, 32'h0, 4'hF, response);
    if (response !== SLVERR) begin
      fail($sformatf("write to ID answered %0d", response));
    end
    expect_register(STATUS, 32'h0, "STATUS after a write");
    expect_register(ID, RESET_ID, "ID after a write");
    expect_register(TABLE_WRITE, 32'h0, "TABLE_WRITE read");

    // Read and write on one edge
    for (int index = 0; index < 6; index++) begin
      address = writable[index];
      read_register(address, values[index]);
      pattern = random_word() & register_mask(address);
      while (pattern == values[index]) begin
        pattern = random_word() & register_mask(address);
      end
      fork
        axi_write(address, pattern, 4'hF, response);
        axi_read(address, data, read_response);
      join
      if (write_taken_edge != read_taken_edge) begin
        fail($sformatf("read and write of %h taken on axi_clk edges %0d and %0d", address,
                       read_taken_edge, write_taken_edge));
      end else if (data !== values[index]) begin
        fail($sformatf("read on the edge of a write to %h gives %h, expected the old %h",
                       address, data, values[index]));
      end
      expect_register(address, pattern, "write beside a read");
    end
    program_composition(first_composition);

    // Table writes while stopped
    load_table(first_table);
    use_engine_configuration(first_table, first_composition);
    set_row_data(first_table[root]);
    busy_seen = 0;
    for (int delay = 0; delay < 4; delay++) begin
      fork
        axi_write(TABLE_WRITE, 32'(root), 4'hF, response);
        begin
          repeat (delay) axi_align();
          axi_read(STATUS, status, read_response);
        end
      join
      if (response !== OKAY) begin
        fail($sformatf("table write while stopped answered %0d", response));
      end
      if (read_taken_time > write_taken_time && read_taken_time < bvalid_rise_time) begin
        busy_seen++;
        if ((status & STATUS_TABLE_BUSY) == 0) begin
          fail($sformatf("STATUS %h while a table write waits for its answer", status));
        end
      end
    end
    note($sformatf("%0d STATUS reads taken while a table write waited for its answer", busy_seen));
    if (busy_seen == 0) begin
      fail("no STATUS read fell between a table write and its answer");
    end
    expect_register(STATUS, 32'h0, "STATUS after a table write");

    // Table writes while running
    set_enable(1'b1);
    write_row(root, altered_root_row(first_table, first_composition), response);
    if (response !== SLVERR) begin
      fail($sformatf("table write with ENABLE set answered %0d", response));
    end
    set_rates(10, 10);
    offer_frames(4, 4);
    wait_cycles(60);
    read_status(status);
    if ((status & (STATUS_ACTIVE | STATUS_BUSY)) !== (STATUS_ACTIVE | STATUS_BUSY)) begin
      fail($sformatf("STATUS %h in traffic", status));
    end
    write_row(root, altered_root_row(first_table, first_composition), response);
    if (response !== SLVERR) begin
      fail($sformatf("table write in traffic answered %0d", response));
    end
    copy_table = first_table;

    // Configuration held while running
    program_composition(second_composition);
    offer_frames(2, 2);
    wait_drained(6000, "traffic after refused table writes");
    set_enable(1'b0);
    wait_status(STATUS_ACTIVE | STATUS_BUSY, 32'h0, 50, "stop after the configuration change");
    program_composition(first_composition);
    check_with_traffic(first_table, first_composition, "after the configuration change");

    // ERROR_COUNT cleared by any write
    planned_sequences.push_back(extra_level_sequence(2'd1));
    check_with_traffic(first_table, first_composition, "frame with an error");
    check_error_count("error count");
    axi_write(ERROR_COUNT, random_word(), 4'h0, response);
    if (response !== OKAY) begin
      fail($sformatf("write to ERROR_COUNT answered %0d", response));
    end
    expected_errors = 0;
    check_error_count("error count after a write");
  endtask

  // --------------------------------------------------------------------------
  // Run: enable
  // --------------------------------------------------------------------------

  dm_amplitude_frame_t held_frame;

  function automatic void offer_amplitude_words(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      amp_in_words.push_back(held_frame[index]);
    end
  endfunction

  function automatic void make_held_frame();
    held_frame = build_amplitude_frame(0);
  endfunction

  task automatic run_enable();
    logic [31:0] status;
    logic [1:0]  response;
    int          root = int'(root_address(first_composition));

    bring_up(8, 8);
    load_table(first_table);
    use_engine_configuration(first_table, first_composition);

    // Nothing taken before ENABLE
    expect_ports_closed(100, "before ENABLE");
    set_enable(1'b1);
    wait_drained(4000, "words held before ENABLE");
    set_enable(1'b0);
    wait_status(STATUS_ACTIVE | STATUS_BUSY, 32'h0, 50, "stop after the held words");

    // Single payload word, then disable
    set_enable(1'b1);
    pl_in_pending = 1;
    while (match_inputs.size() == 0) begin
      wait_cycles(1);
    end
    set_enable(1'b0);
    wait_cycles(100);
    read_status(status);
    if ((status & STATUS_BUSY) == 0) begin
      fail($sformatf("STATUS %h with one payload word in a frame", status));
    end
    pl_in_pending = FRAME_PAYLOAD_WORDS - 1 + 5;
    wait_cycles(200);
    wait_outputs(2000, "frame after a single payload word");
    if (pl_in_taken % FRAME_PAYLOAD_WORDS != 0 || pl_in_pending + int'(pl_in_valid) != 5) begin
      fail($sformatf("%0d payload words taken after a single word and a disable", pl_in_taken));
    end
    wait_status(STATUS_ACTIVE | STATUS_BUSY, 32'h0, 50, "stop after a single payload word");
    write_row(root, first_table[root], response);
    if (response !== OKAY) begin
      fail($sformatf("table write after the frame of a single word answered %0d", response));
    end
    set_enable(1'b1);
    pl_in_pending = pl_in_pending + FRAME_PAYLOAD_WORDS - 5;
    wait_drained(4000, "restart after a single payload word");
    set_enable(1'b0);
    wait_status(STATUS_ACTIVE | STATUS_BUSY, 32'h0, 50, "stop after the restart");

    // Single amplitude word
    set_enable(1'b1);
    make_held_frame();
    offer_amplitude_words(0, 0);
    while (dematch_inputs.size() == 0) begin
      wait_cycles(1);
    end
    set_enable(1'b0);
    wait_cycles(100);
    read_status(status);
    if ((status & STATUS_BUSY) == 0) begin
      fail($sformatf("STATUS %h with one amplitude word in a frame", status));
    end
    offer_amplitude_words(1, FRAME_AMPLITUDE_WORDS - 1);
    make_held_frame();
    offer_amplitude_words(0, 4);
    wait_cycles(200);
    wait_outputs(2000, "frame after a single amplitude word");
    if (amp_in_taken % FRAME_AMPLITUDE_WORDS != 0
        || amp_in_words.size() + int'(amp_in_valid) != 5) begin
      fail($sformatf("%0d amplitude words taken after a single word and a disable",
                     amp_in_taken));
    end
    wait_status(STATUS_ACTIVE | STATUS_BUSY, 32'h0, 50, "stop after a single amplitude word");
    write_row(root, first_table[root], response);
    if (response !== OKAY) begin
      fail($sformatf("table write after the frame of a single word answered %0d", response));
    end
    set_enable(1'b1);
    offer_amplitude_words(5, FRAME_AMPLITUDE_WORDS - 1);
    wait_drained(4000, "restart after a single amplitude word");
    set_enable(1'b0);
    wait_status(STATUS_ACTIVE | STATUS_BUSY, 32'h0, 50, "stop after the second restart");

    // Disable in mid-frame
    set_enable(1'b1);
    full_rate = 1'b1;
    offer_frames(1000, 1000);
    for (int trial = 0; trial < 3; trial++) begin
      while (match_inputs.size() != 7 - 3 * trial) begin
        wait_cycles(1);
      end
      set_enable(1'b0);
      wait_cycles(300);
      if (pl_in_taken % FRAME_PAYLOAD_WORDS != 0 || amp_in_taken % FRAME_AMPLITUDE_WORDS != 0) begin
        fail($sformatf("disable in mid-frame stopped after %0d payload and %0d amplitude words",
                       pl_in_taken, amp_in_taken));
      end
      wait_outputs(2000, "frames after a disable in mid-frame");
      wait_status(STATUS_ACTIVE | STATUS_BUSY, 32'h0, 50, "stop in mid-frame");
      expect_ports_closed(50, "after a disable in mid-frame");
      set_enable(1'b1);
    end

    // Quick toggles of ENABLE
    for (int trial = 0; trial < 3; trial++) begin
      wait_cycles(random_range(20, 60));
      set_enable(1'b0);
      wait_cycles(random_range(0, 6));
      set_enable(1'b1);
    end
    wait_cycles(100);
    full_rate = 1'b0;
    finish_frames(4000, "traffic after quick toggles of ENABLE");
    stop_block("stop after quick toggles of ENABLE");
  endtask

  // --------------------------------------------------------------------------
  // Run: invalid sequences
  // --------------------------------------------------------------------------

  task automatic run_invalid();
    int              root = int'(root_address(first_composition));
    logic [1:0]      response;
    dm_sequence_t    sequence_value;
    dm_rank_result_t ranked;
    longint unsigned count;

    bring_up(8, 8);
    start_block(first_table, first_composition);
    count = root_count(first_table, first_composition);

    // Extra levels and extreme walks
    for (int level = 0; level < 4; level++) begin
      planned_sequences.push_back(extra_level_sequence(2'(level)));
      planned_sequences.push_back(extra_level_sequence(2'(level)));
    end
    planned_sequences.push_back('0);
    planned_sequences.push_back('1);
    planned_sequences.push_back({20{2'd1}});
    planned_sequences.push_back({20{2'd2}});
    for (int step = 0; step < SEQUENCE_LENGTH; step++) begin
      sequence_value[step] = (step < 9) ? 2'd0 : 2'd1;
    end
    planned_sequences.push_back(sequence_value);

    // Ranks around 2^30
    planned_sequences.push_back(value_sequence(INDEX_LIMIT - 32'd1));
    planned_sequences.push_back(value_sequence(INDEX_LIMIT));
    planned_sequences.push_back(value_sequence(32'(count - 1)));
    for (int index = 0; index < 6; index++) begin
      planned_sequences.push_back(high_rank_sequence());
    end
    planned_sequences.push_back(value_sequence(32'd0));
    planned_sequences.push_back(value_sequence(INDEX_LIMIT - 32'd2));

    foreach (planned_sequences[index]) begin
      ranked = rank(first_table, first_composition, planned_sequences[index]);
      note($sformatf("sequence %h: rank %0d, composition error %b, range error %b",
                     planned_sequences[index], ranked.accumulator, ranked.composition_error,
                     ranked.range_error));
    end

    set_rates(5, 5);
    offer_frames(3, 3);
    wait_drained(6000, "invalid sequences");
    note($sformatf("%0d sequences in error expected", expected_errors));
    check_error_count("error count after invalid sequences");

    // Clear by a write
    axi_write(ERROR_COUNT, random_word(), 4'(next_random()), response);
    if (response !== OKAY) begin
      fail($sformatf("write to ERROR_COUNT answered %0d", response));
    end
    expected_errors = 0;
    check_error_count("error count after a write");

    // Random errors
    amp_in_invalid = 25;
    offer_frames(2, 3);
    wait_drained(6000, "random invalid sequences");
    amp_in_invalid = 0;
    check_error_count("error count after random invalid sequences");

    // Saturated root rows
    set_enable(1'b0);
    wait_status(STATUS_ACTIVE | STATUS_BUSY, 32'h0, 50, "stop before saturated rows");
    check_saturated_row(make_row(row_field(first_table[root], 1), {5'd25, 16'h8000},
                                 {5'd26, 16'h8000}), "counts of 2^40 and 2^41");
    check_saturated_row(make_row({5'd0, 16'h0000}, {5'd24, 16'hFFFF}, {5'd31, 16'h0001}),
                        "counts of 0, near 2^40 and 2^31");
    check_saturated_row(make_row({5'd16, 16'hFFFF}, {5'd17, 16'h8000}, {5'd31, 16'hFFFF}),
                        "counts of 2^32 - 2^16, 2^32 and 2^47 - 2^31");
    for (int trial = 0; trial < 3; trial++) begin
      check_saturated_row(make_row({5'(random_range(8, 31)), 16'(next_random())},
                                   {5'(random_range(8, 31)), 16'(next_random())},
                                   {5'(random_range(8, 31)), 16'(next_random())}),
                          "random shifts and mantissas");
    end
    write_row(root, first_table[root], response);
    check_with_traffic(first_table, first_composition, "root row restored");
  endtask

  // Ranks are drawn up to the root count, because no index below 2^30
  // starts with level 2 or 3 in the default composition.
  task automatic check_saturated_row(input dm_row_t row, input string what);
    longint unsigned   count = root_count(first_table, first_composition);
    logic [1:0]        response;
    dm_unrank_result_t unranked;
    int                root = int'(root_address(first_composition));
    write_row(root, row, response);
    if (response !== OKAY) begin
      fail($sformatf("%s: table write answered %0d", what, response));
    end
    for (int level = 0; level < 4; level++) begin
      do begin
        unranked = unrank(first_table, first_composition, 32'(next_random() % count));
      end while (unranked.amplitudes[0] != 2'(level));
      planned_sequences.push_back(unranked.amplitudes);
    end
    use_engine_configuration(copy_table, first_composition);
    set_enable(1'b1);
    offer_frames(2, 2);
    wait_drained(6000, what);
    set_enable(1'b0);
    wait_status(STATUS_ACTIVE | STATUS_BUSY, 32'h0, 50, what);
    check_error_count(what);
    expected_errors = 0;
    write_register(ERROR_COUNT, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Run: test mode
  // --------------------------------------------------------------------------

  // scan_en stays 0, so every register captures as in operation while the
  // clock gates are open and each domain's reset comes straight from its
  // port. No table is loaded and ENABLE stays 0, so the core domain is seen
  // through STATUS and the answers to table writes.
  task automatic run_test_mode();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] marker;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    longint      release_edge;
    longint      read_edge;
    longint      write_edge;
    longint      status_edges[$];
    logic [31:0] status_values[$];
    int          third_edge_reads  = 0;
    int          fourth_edge_reads = 0;
    int          root = int'(root_address(first_composition));

    // Power-up at the minimum lengths
    test_mode = 1'b1;
    bring_up(CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    expect_reset_values("registers after power-up in test mode");
    expect_register(STATUS,      32'h0, "STATUS after power-up in test mode");
    expect_register(ERROR_COUNT, 32'h0, "ERROR_COUNT after power-up in test mode");

    // Writes and reads
    write_register(COMPOSITION, composition_word(second_composition));
    expect_register(COMPOSITION, composition_word(second_composition), "write and read back in test mode");
    marker = random_word();
    write_register(TABLE_DATA_HI, marker);
    expect_register(TABLE_DATA_HI, marker & MASK_DATA_HI, "write and read back in test mode");

    // AXI reset with a read and a write waiting. The gates open after the
    // second axi_clk edge after the release, and ready may follow valid one
    // edge later, so both are taken on the third or fourth edge. Through the
    // synchronizer that would be the fifth or sixth.
    marker = random_word();
    fork
      axi_reset_pulse(random_fraction(), AXI_RESET_CYCLES);
      begin
        wait_cycles(2);
        fork
          axi_read(COMPOSITION, data, read_response);
          axi_write(TABLE_DATA_LO, marker, 4'hF, write_response);
        join
      end
    join
    release_edge = axi_cycle_count - axi_high_edges;
    read_edge    = read_taken_edge - release_edge;
    write_edge   = write_taken_edge - release_edge;
    note($sformatf("read and write waiting through an AXI reset in test mode taken at edges %0d and %0d after the release",
                   read_edge, write_edge));
    if (read_edge < 3 || read_edge > 4 || write_edge < 3 || write_edge > 4) begin
      fail($sformatf("read and write waiting through an AXI reset in test mode taken at edges %0d and %0d after the release",
                     read_edge, write_edge));
    end
    if (read_response !== OKAY || data !== RESET_COMPOSITION) begin
      fail($sformatf("first read after an AXI reset in test mode gives %h, answer %0d", data,
                     read_response));
    end
    if (write_response !== OKAY) begin
      fail($sformatf("first write after an AXI reset in test mode answered %0d", write_response));
    end
    expect_register(TABLE_DATA_LO, marker, "write in the first cycles after an AXI reset in test mode");
    write_register(TABLE_DATA_LO, 32'h0);
    expect_reset_values("registers after an AXI reset in test mode");

    // STATUS read back to back across core resets of the minimum length.
    // A read taken on edge k after the release shows the gates as edge
    // k - 1 left them, and they open after the third edge, so CORE_RESET
    // reads 1 up to k = 3 and 0 from k = 4. Through the synchronizer it
    // would read 1 up to k = 5.
    for (int delay = 0; delay < 4; delay++) begin
      status_edges.delete();
      status_values.delete();
      fork
        core_reset_pulse(random_fraction(), CORE_RESET_CYCLES);
        begin
          wait (!core_rst_n);
          wait_cycles(delay);
          repeat (4) begin
            read_status(status);
            status_edges.push_back(read_taken_edge);
            status_values.push_back(status);
          end
        end
      join
      release_edge = axi_cycle_count - core_high_edges;
      foreach (status_values[index]) begin
        read_edge = status_edges[index] - release_edge;
        third_edge_reads  += int'(read_edge == 3);
        fourth_edge_reads += int'(read_edge == 4);
        if ((status_values[index] & STATUS_ACTIVE) != 0) begin
          fail($sformatf("STATUS %h at edge %0d of a core reset in test mode", status_values[index],
                         read_edge));
        end
        if (((status_values[index] & STATUS_CORE_RESET) != 0) != (read_edge <= 3)) begin
          fail($sformatf("STATUS %h read at edge %0d after a core release in test mode",
                         status_values[index], read_edge));
        end
      end
    end
    note($sformatf("%0d STATUS reads at the third and %0d at the fourth edge after a core release",
                   third_edge_reads, fourth_edge_reads));
    if (third_edge_reads == 0 || fourth_edge_reads == 0) begin
      fail("no STATUS read fell on the third or the fourth edge after a core release");
    end
    check_error_count("error count after core resets in test mode");

    // Long core reset seen by a table write
    set_row_data(first_table[root]);
    fork
      core_reset_pulse(0.5, 40);
      begin
        wait_cycles(10);
        read_status(status);
        if ((status & (STATUS_CORE_RESET | STATUS_ACTIVE)) !== STATUS_CORE_RESET) begin
          fail($sformatf("STATUS %h in a core reset in test mode", status));
        end
        axi_write(TABLE_WRITE, 32'(root), 4'hF, write_response);
        if (write_response !== SLVERR) begin
          fail($sformatf("table write in a core reset in test mode answered %0d", write_response));
        end
      end
    join
    wait_core_open();
    write_row(root, first_table[root], write_response);
    if (write_response !== OKAY) begin
      fail($sformatf("table write after a core reset in test mode answered %0d", write_response));
    end
    expect_register(STATUS, 32'h0, "STATUS after a table write in test mode");

    // Both resets together
    write_register(WEIGHT23, random_word());
    fork
      core_reset_pulse(random_fraction(), CORE_RESET_CYCLES);
      axi_reset_pulse(random_fraction(), AXI_RESET_CYCLES);
    join
    wait_core_open();
    wait_axi_open();
    expect_reset_values("registers after both resets in test mode");
    expect_register(STATUS,      32'h0, "STATUS after both resets in test mode");
    expect_register(ERROR_COUNT, 32'h0, "ERROR_COUNT after both resets in test mode");
    marker = random_word() & MASK_WEIGHT;
    write_register(WEIGHT01, marker);
    expect_register(WEIGHT01, marker, "write and read back after both resets in test mode");
  endtask

  // --------------------------------------------------------------------------
  // Run: capacity under stalled outputs
  // --------------------------------------------------------------------------

  // With both outputs stalled, each of the 16 channels ends with four
  // entries in its input queue and four results in its output queue, those
  // in flight in its engine included, and each gatherer's landing queue
  // holds six results that left the engines (specification, Sections 3.5,
  // 4.1 and 4.3). So at least 134 indices and 134 sequences must have been
  // written into the input queues before an input stops. An index is 30
  // bits and a sequence 40, so the inputs must have taken at least 126
  // payload and 168 amplitude words. A channel that stops at three entries
  // in its input queue leaves the count short.
  localparam int HELD_RESULTS         = 16 * (4 + 4) + 6;
  localparam int HELD_PAYLOAD_WORDS   = (HELD_RESULTS * 30 + 31) / 32;
  localparam int HELD_AMPLITUDE_WORDS = (HELD_RESULTS * 40 + 31) / 32;
  localparam int OFFERED_FRAMES       = 16;
  localparam int QUIET_CYCLES         = 600;
  localparam int STALL_CYCLES         = 1000000;

  // Sources run at about a third of the rate, so every engine goes idle
  // between two of its sequences and must restart with three results
  // already waiting in its output queue.
  task automatic run_capacity();
    longint payload_taken   = 0;
    longint amplitude_taken = 0;
    int     quiet           = 0;

    bring_up(8, 8);
    start_block(first_table, first_composition);

    pl_out_stall_left  = STALL_CYCLES;
    amp_out_stall_left = STALL_CYCLES;
    set_rates(65, 0);
    offer_frames(OFFERED_FRAMES, OFFERED_FRAMES);

    while (quiet < QUIET_CYCLES) begin
      wait_cycles(1);
      if (pl_in_taken != payload_taken || amp_in_taken != amplitude_taken) begin
        payload_taken   = pl_in_taken;
        amplitude_taken = amp_in_taken;
        quiet           = 0;
      end else begin
        quiet++;
      end
    end

    note($sformatf("outputs stalled: %0d payload and %0d amplitude words taken", payload_taken,
                   amplitude_taken));
    if (sources_empty()) begin
      fail("capacity: the sources ran out before the inputs stopped");
    end
    if (payload_taken < longint'(HELD_PAYLOAD_WORDS)) begin
      fail($sformatf("capacity: %0d payload words taken with the outputs stalled, %0d expected at least",
                     payload_taken, HELD_PAYLOAD_WORDS));
    end
    if (amplitude_taken < longint'(HELD_AMPLITUDE_WORDS)) begin
      fail($sformatf("capacity: %0d amplitude words taken with the outputs stalled, %0d expected at least",
                     amplitude_taken, HELD_AMPLITUDE_WORDS));
    end

    // Outputs released
    stop_stalls();
    set_rates(0, 0);
    wait_drained(20000, "capacity drain");
    check_error_count("error count after the capacity run");
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("composition=%d", composition_run));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    random_state = seed;

    first_composition  = make_composition(8, 6, 4, 2);
    second_composition = make_composition(7, 6, 5, 2);
    first_table        = build_table(first_composition);
    second_table       = build_table(second_composition);
    copy_table         = '0;
    use_engine_configuration(first_table, first_composition);

    // Document and model agree
    if (composition_word(first_composition) !== RESET_COMPOSITION
        || root_word(first_composition) !== RESET_ROOT
        || weight_word(first_composition, 0) !== RESET_WEIGHT01
        || weight_word(first_composition, 2) !== RESET_WEIGHT23) begin
      fail("reset values of the document and the model differ");
    end

    $display("test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":    run_workload();
      "stalls":      run_stalls();
      "core_reset":  run_core_reset();
      "axi_reset":   run_axi_reset();
      "joint_reset": run_joint_reset();
      "registers":   run_registers();
      "enable":      run_enable();
      "invalid":     run_invalid();
      "test_mode":   run_test_mode();
      "capacity":    run_capacity();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    if (!scoreboards_empty()) begin
      fail($sformatf("words left at the end: %0d amplitude and %0d payload words expected",
                     match_expected.size(), dematch_expected.size()));
    end
    finish_run();
  end

endmodule
