// ============================================================================
// dm_partition_tb.sv
// Self-checking testbench of the hardened partition
// ============================================================================

`timescale 1ns/1ps

module dm_partition_tb #(
  parameter int ENGINE_PAIRS = 2
);

  import dm_model_pkg::*;

  localparam int P               = ENGINE_PAIRS;
  localparam int ENGINES         = 2;
  localparam int ANSWER_DELAY    = 3;
  localparam int WATCHDOG        = 400000;

  // From the edge that drives a request to the edge whose write pointer
  // output shows the answer, for an idle engine
  localparam int MATCH_LATENCY   = 44;
  localparam int DEMATCH_LATENCY = 26;

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------

  logic             clk = 1'b0;
  logic             rst_n;
  logic             scan_en;
  logic             test_mode;
  logic [1:0]       scan_in;
  logic [1:0]       scan_out;
  logic             idx_valid;
  logic             idx_engine;
  logic [29:0]      idx_data;
  logic [3*P-1:0]   idx_rptr;
  logic             seq_grant;
  logic             seq_grant_engine;
  logic             seq_valid;
  logic [39:0]      seq_data;
  logic [3*P-1:0]   seq_wptr;
  logic             dseq_valid;
  logic             dseq_engine;
  logic [39:0]      dseq_data;
  logic [3*P-1:0]   dseq_rptr;
  logic             didx_grant;
  logic             didx_grant_engine;
  logic             didx_valid;
  logic [29:0]      didx_data;
  logic [3*P-1:0]   didx_wptr;
  logic             tbl_valid;
  logic [9:0]       tbl_addr;
  logic [62:0]      tbl_data;
  logic [9:0]       cfg_root;
  logic [39:0]      cfg_weight;
  logic [19:0]      cfg_count;
  logic             stat_busy;
  logic [P-1:0]     stat_error;

  dm_partition dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .idx_valid         (idx_valid),
    .idx_engine        (idx_engine),
    .idx_data          (idx_data),
    .idx_rptr          (idx_rptr),
    .seq_grant         (seq_grant),
    .seq_grant_engine  (seq_grant_engine),
    .seq_valid         (seq_valid),
    .seq_data          (seq_data),
    .seq_wptr          (seq_wptr),
    .dseq_valid        (dseq_valid),
    .dseq_engine       (dseq_engine),
    .dseq_data         (dseq_data),
    .dseq_rptr         (dseq_rptr),
    .didx_grant        (didx_grant),
    .didx_grant_engine (didx_grant_engine),
    .didx_valid        (didx_valid),
    .didx_data         (didx_data),
    .didx_wptr         (didx_wptr),
    .tbl_valid         (tbl_valid),
    .tbl_addr          (tbl_addr),
    .tbl_data          (tbl_data),
    .cfg_root          (cfg_root),
    .cfg_weight        (cfg_weight),
    .cfg_count         (cfg_count),
    .stat_busy         (stat_busy),
    .stat_error        (stat_error)
  );

  // --------------------------------------------------------------------------
  // Clock, run options and failures
  // --------------------------------------------------------------------------

  real   period_ns = 1.25;
  string test_name = "traffic";
  int    seed      = 1;
  int    failures  = 0;
  int    cycle     = 0;

  always #(period_ns / 2.0) clk = ~clk;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Composition and table
  // --------------------------------------------------------------------------

  dm_composition_t composition;
  dm_table_t       rows;

  function automatic void set_composition(int n0, int n1, int n2, int n3);
    composition = make_composition(n0, n1, n2, n3);
    rows        = build_table(composition);
    cfg_root    = root_address(composition);
    cfg_count   = {composition[3], composition[2], composition[1], composition[0]};
    for (int level = 0; level < 4; level++) begin
      cfg_weight[10*level +: 10] = 10'(weight(composition, level));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Spine model
  // --------------------------------------------------------------------------

  // The spine owns the write side of the input queues and the read side of
  // the output queues, and judges the far side from its registered copy of
  // the pointer outputs, as the integration does.

  typedef struct packed {
    logic [29:0] index;
    logic        error;
  } rank_t;

  // Every per-engine array has two elements whatever P is, because Verilator
  // empties a whole queue on pop_front when its array has a single element.
  logic [29:0]  idx_pending     [ENGINES][$];
  logic [39:0]  seq_expected    [ENGINES][$];
  logic [39:0]  dseq_pending    [ENGINES][$];
  rank_t        didx_expected   [ENGINES][$];
  logic         didx_error_seen [ENGINES][$];
  logic [72:0]  tbl_pending     [$];

  logic [2:0]   idx_wptr        [ENGINES];
  logic [2:0]   idx_rptr_copy   [ENGINES];
  logic [2:0]   seq_rptr        [ENGINES];
  logic [2:0]   seq_wptr_copy   [ENGINES];
  logic [2:0]   dseq_wptr       [ENGINES];
  logic [2:0]   dseq_rptr_copy  [ENGINES];
  logic [2:0]   didx_rptr       [ENGINES];
  logic [2:0]   didx_wptr_copy  [ENGINES];
  logic [2:0]   didx_wptr_last  [ENGINES];
  logic [P-1:0] error_last;

  logic [ANSWER_DELAY-1:0] seq_answer_due;
  logic [ANSWER_DELAY-1:0] seq_answer_engine;
  logic [ANSWER_DELAY-1:0] didx_answer_due;
  logic [ANSWER_DELAY-1:0] didx_answer_engine;

  bit   spine_reset        = 1'b1;
  bit   feeding            = 1'b0;
  bit   granting           = 1'b0;
  bit   junk_in_reset      = 1'b0;
  bit   settling           = 1'b0;
  int   write_gap_percent  = 0;
  int   grant_gap_percent  = 0;
  int   forced_idx_writes  = 0;
  int   forced_dseq_writes = 0;
  int   raw_grants         = 0;
  int   forced_engine      = 0;
  int   idx_turn           = 0;
  int   dseq_turn          = 0;
  int   seq_turn           = 0;
  int   didx_turn          = 0;
  int   matched            = 0;
  int   dematched          = 0;
  int   ranked_in_error    = 0;
  int   last_write         = -1;
  int   last_grant         = -1;
  int   seq_write_cycle    [ENGINES][$];
  int   didx_write_cycle   [ENGINES][$];

  function automatic bit permitted(int gap_percent);
    return gap_percent == 0 || $urandom_range(99) >= gap_percent;
  endfunction

  function automatic logic [39:0] expected_sequence(logic [29:0] index);
    dm_unrank_result_t result = unrank(rows, composition, {2'b00, index});
    return result.amplitudes;
  endfunction

  function automatic rank_t expected_rank(logic [39:0] amplitudes);
    dm_rank_result_t result = rank(rows, composition, amplitudes);
    rank_t           answer;
    answer.index = result.index;
    answer.error = result.error;
    return answer;
  endfunction

  function automatic int pending_work();
    int total = tbl_pending.size();
    for (int engine = 0; engine < P; engine++) begin
      total += idx_pending[engine].size() + seq_expected[engine].size();
      total += dseq_pending[engine].size() + didx_expected[engine].size();
    end
    return total;
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (spine_reset) begin

      // Requests while rst_n is low must all be discarded, table rows too
      idx_valid          <= junk_in_reset;
      idx_engine         <= 1'($urandom_range(P - 1));
      idx_data           <= 30'($urandom);
      seq_grant          <= junk_in_reset;
      seq_grant_engine   <= 1'($urandom_range(P - 1));
      dseq_valid         <= junk_in_reset;
      dseq_engine        <= 1'($urandom_range(P - 1));
      dseq_data          <= {$urandom, $urandom};
      didx_grant         <= junk_in_reset;
      didx_grant_engine  <= 1'($urandom_range(P - 1));
      tbl_valid          <= junk_in_reset;
      tbl_addr           <= cfg_root;
      tbl_data           <= {$urandom, $urandom};
      seq_answer_due     = '0;
      didx_answer_due    = '0;
      error_last         = '0;
      for (int engine = 0; engine < P; engine++) begin
        idx_wptr[engine]       = '0;
        idx_rptr_copy[engine]  = '0;
        seq_rptr[engine]       = '0;
        seq_wptr_copy[engine]  = '0;
        dseq_wptr[engine]      = '0;
        dseq_rptr_copy[engine] = '0;
        didx_rptr[engine]      = '0;
        didx_wptr_copy[engine] = '0;
        didx_wptr_last[engine] = '0;
        idx_pending[engine].delete();
        seq_expected[engine].delete();
        dseq_pending[engine].delete();
        didx_expected[engine].delete();
        didx_error_seen[engine].delete();
      end
      tbl_pending.delete();
      settling = 1'b1;
    end else begin

      // The pins show reset values only from the second edge of a reset, so
      // the first edge after a one-cycle reset is not sampled.
      if (settling) begin
        settling = 1'b0;
      end else begin

        // Answers to the grants of three edges ago
        if (seq_answer_due[ANSWER_DELAY-1]) begin
          if (!seq_valid) begin
            fail("sequence grant without answer");
          end else if (seq_expected[seq_answer_engine[ANSWER_DELAY-1]].size() == 0) begin
            fail("sequence answer with nothing expected");
          end else begin
            logic [39:0] expected;
            expected = seq_expected[seq_answer_engine[ANSWER_DELAY-1]].pop_front();
            if (seq_data !== expected) begin
              fail($sformatf("engine %0d sequence %h, expected %h", seq_answer_engine[ANSWER_DELAY-1], seq_data, expected));
            end
            matched++;
          end
        end else if (seq_valid || seq_data !== '0) begin
          fail("sequence answer without grant");
        end

        if (didx_answer_due[ANSWER_DELAY-1]) begin
          int engine;
          engine = int'(didx_answer_engine[ANSWER_DELAY-1]);
          if (!didx_valid) begin
            fail("index grant without answer");
          end else if (didx_expected[engine].size() == 0 || didx_error_seen[engine].size() == 0) begin
            fail("index answer with nothing expected");
          end else begin
            rank_t expected;
            logic  flagged;
            expected = didx_expected[engine].pop_front();
            flagged  = didx_error_seen[engine].pop_front();
            if (didx_data !== expected.index || flagged !== expected.error) begin
              fail($sformatf("engine %0d index %h error %0b, expected %h error %0b",
                             engine, didx_data, flagged, expected.index, expected.error));
            end
            dematched++;
            ranked_in_error += int'(expected.error);
          end
        end else if (didx_valid || didx_data !== '0) begin
          fail("index answer without grant");
        end

        if (scan_out !== 2'b00) begin
          fail("scan_out not tied low");
        end

        // Error flags belong to the index whose write pointer step follows
        for (int engine = 0; engine < P; engine++) begin
          logic [2:0] step;
          step = didx_wptr[3*engine +: 3] - didx_wptr_last[engine];
          if (step == 3'd1) begin
            didx_error_seen[engine].push_back(error_last[engine]);
            didx_write_cycle[engine].push_back(cycle);
          end else if (step != 3'd0) begin
            fail("index write pointer jumped");
          end
          if (error_last[engine] && step != 3'd1) begin
            fail("error pulse without index");
          end
          if (seq_wptr[3*engine +: 3] != seq_wptr_copy[engine]) begin
            seq_write_cycle[engine].push_back(cycle);
          end
          didx_wptr_last[engine] = didx_wptr[3*engine +: 3];
        end
        error_last = stat_error;

        // Pointer copies through one spine register
        for (int engine = 0; engine < P; engine++) begin
          idx_rptr_copy[engine]  = idx_rptr[3*engine +: 3];
          seq_wptr_copy[engine]  = seq_wptr[3*engine +: 3];
          dseq_rptr_copy[engine] = dseq_rptr[3*engine +: 3];
          didx_wptr_copy[engine] = didx_wptr[3*engine +: 3];
        end
      end

      seq_answer_due     = {seq_answer_due[ANSWER_DELAY-2:0], 1'b0};
      seq_answer_engine  = {seq_answer_engine[ANSWER_DELAY-2:0], 1'b0};
      didx_answer_due    = {didx_answer_due[ANSWER_DELAY-2:0], 1'b0};
      didx_answer_engine = {didx_answer_engine[ANSWER_DELAY-2:0], 1'b0};

      // Table rows
      tbl_valid <= 1'b0;
      if (tbl_pending.size() > 0) begin
        logic [72:0] entry;
        entry = tbl_pending.pop_front();
        tbl_valid <= 1'b1;
        tbl_addr  <= entry[72:63];
        tbl_data  <= entry[62:0];
      end

      // Index writes
      idx_valid <= 1'b0;
      if (forced_idx_writes > 0) begin
        idx_valid  <= 1'b1;
        idx_engine <= 1'(forced_engine);
        idx_data   <= 30'h2AAA_AAAA;
        forced_idx_writes--;
      end else if (feeding && permitted(write_gap_percent)) begin
        for (int turn = 0; turn < P; turn++) begin
          int          engine;
          logic [29:0] index;
          engine = (idx_turn + turn) % P;
          if (idx_pending[engine].size() > 0 && 3'(idx_wptr[engine] - idx_rptr_copy[engine]) < 3'd4) begin
            index = idx_pending[engine].pop_front();
            idx_valid  <= 1'b1;
            idx_engine <= 1'(engine);
            idx_data   <= index;
            idx_wptr[engine]++;
            seq_expected[engine].push_back(expected_sequence(index));
            idx_turn   = engine + 1;
            last_write = cycle;
            break;
          end
        end
      end

      // Sequence writes
      dseq_valid <= 1'b0;
      if (forced_dseq_writes > 0) begin
        dseq_valid  <= 1'b1;
        dseq_engine <= 1'(forced_engine);
        dseq_data   <= 40'h55_5555_5555;
        forced_dseq_writes--;
      end else if (feeding && permitted(write_gap_percent)) begin
        for (int turn = 0; turn < P; turn++) begin
          int          engine;
          logic [39:0] amplitudes;
          engine = (dseq_turn + turn) % P;
          if (dseq_pending[engine].size() > 0 && 3'(dseq_wptr[engine] - dseq_rptr_copy[engine]) < 3'd4) begin
            amplitudes = dseq_pending[engine].pop_front();
            dseq_valid  <= 1'b1;
            dseq_engine <= 1'(engine);
            dseq_data   <= amplitudes;
            dseq_wptr[engine]++;
            didx_expected[engine].push_back(expected_rank(amplitudes));
            dseq_turn  = engine + 1;
            last_write = cycle;
            break;
          end
        end
      end

      // Sequence grants
      seq_grant <= 1'b0;
      if (raw_grants > 0) begin
        seq_grant        <= 1'b1;
        seq_grant_engine <= 1'(raw_grants % P);
      end else if (granting && permitted(grant_gap_percent)) begin
        for (int turn = 0; turn < P; turn++) begin
          int engine;
          engine = (seq_turn + turn) % P;
          if (seq_wptr_copy[engine] != seq_rptr[engine]) begin
            seq_grant         <= 1'b1;
            seq_grant_engine  <= 1'(engine);
            seq_rptr[engine]++;
            seq_answer_due[0]    = 1'b1;
            seq_answer_engine[0] = 1'(engine);
            seq_turn   = engine + 1;
            last_grant = cycle;
            break;
          end
        end
      end

      // Index grants
      didx_grant <= 1'b0;
      if (raw_grants > 0) begin
        didx_grant        <= 1'b1;
        didx_grant_engine <= 1'((raw_grants + 1) % P);
        raw_grants--;
      end else if (granting && permitted(grant_gap_percent)) begin
        for (int turn = 0; turn < P; turn++) begin
          int engine;
          engine = (didx_turn + turn) % P;
          if (didx_wptr_copy[engine] != didx_rptr[engine]) begin
            didx_grant         <= 1'b1;
            didx_grant_engine  <= 1'(engine);
            didx_rptr[engine]++;
            didx_answer_due[0]    = 1'b1;
            didx_answer_engine[0] = 1'(engine);
            didx_turn  = engine + 1;
            last_grant = cycle;
            break;
          end
        end
      end
    end

    if (cycle > WATCHDOG) begin
      $display("ERROR: watchdog at cycle %0d with %0d items outstanding", cycle, pending_work());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Pins in reset
  // --------------------------------------------------------------------------

  // Every register takes its reset value on the edge after the pin register
  // samples rst_n low, so the pins hold reset values from the second edge of
  // a reset to the first edge after it, whatever the reset length.
  logic [1:0] reset_sampled = 2'b00;

  always @(posedge clk) begin
    if (reset_sampled[1]) begin
      check_idle_outputs("in reset");
    end
    reset_sampled = {reset_sampled[0], !rst_n};
  end

  // --------------------------------------------------------------------------
  // Test steps
  // --------------------------------------------------------------------------

  // The test steps act at falling edges, so the spine model and the
  // partition see every change at the next rising edge.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // rst_n is sampled low at the next rising edge. The spine model restarts
  // with the partition and drives its first request at the edge that samples
  // rst_n high again.
  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n       = 1'b0;
    spine_reset = 1'b1;
    wait_cycles(length);
    rst_n       = 1'b1;
    spine_reset = 1'b0;
  endtask

  // Rows go in a random order, so a row written to a wrong bank is not
  // hidden by a later write of the right one.
  task automatic load_table();
    int order [TABLE_DEPTH];
    for (int address = 0; address < TABLE_DEPTH; address++) begin
      order[address] = address;
    end
    order.shuffle();
    for (int position = 0; position < TABLE_DEPTH; position++) begin
      tbl_pending.push_back({10'(order[position]), rows[order[position]][62:0]});
    end
    while (tbl_pending.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(3);
  endtask

  task automatic queue_indices(int count);
    for (int item = 0; item < count; item++) begin
      idx_pending[item % P].push_back(30'($urandom));
    end
  endtask

  // Mixes sequences of the composition, sequences whose rank reaches 2^30
  // and random words, which mostly break the composition.
  task automatic queue_sequences(int count, int random_percent, int high_percent);
    longint unsigned   total = root_count(rows, composition);
    logic [31:0]       value;
    logic [39:0]       amplitudes;
    dm_unrank_result_t result;
    for (int item = 0; item < count; item++) begin
      if (total <= 64'h4000_0000) begin
        value = 32'($urandom_range(32'(total - 1)));
      end else if ($urandom_range(99) < high_percent) begin
        value = 32'h4000_0000 + $urandom_range(32'(total - 64'h4000_0001));
      end else begin
        value = {2'b00, 30'($urandom)};
      end
      result     = unrank(rows, composition, value);
      amplitudes = result.amplitudes;
      if ($urandom_range(99) < random_percent) begin
        amplitudes = {$urandom, $urandom};
      end
      dseq_pending[item % P].push_back(amplitudes);
    end
  endtask

  // A random order of the amplitudes of the composition
  function automatic logic [39:0] shuffled_sequence();
    logic [39:0] amplitudes;
    int          position = 0;
    for (int level = 0; level < 4; level++) begin
      for (int count = 0; count < int'(composition[level]); count++) begin
        amplitudes[2*position +: 2] = 2'(level);
        position++;
      end
    end
    for (int last = SEQUENCE_LENGTH - 1; last > 0; last--) begin
      int         other = $urandom_range(last);
      logic [1:0] level = amplitudes[2*last +: 2];
      amplitudes[2*last +: 2]  = amplitudes[2*other +: 2];
      amplitudes[2*other +: 2] = level;
    end
    return amplitudes;
  endfunction

  task automatic drain(int limit);
    int waited = 0;
    while (pending_work() > 0 || seq_answer_due != '0 || didx_answer_due != '0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d items not drained", pending_work()));
        return;
      end
    end
    wait_cycles(8);
    if (stat_busy !== 1'b0) begin
      fail("busy after drain");
    end

    // Once idle, every pointer output equals the spine's own pointer
    for (int engine = 0; engine < P; engine++) begin
      if (idx_rptr[3*engine +: 3] !== idx_wptr[engine] || seq_wptr[3*engine +: 3] !== seq_rptr[engine]
          || dseq_rptr[3*engine +: 3] !== dseq_wptr[engine] || didx_wptr[3*engine +: 3] !== didx_rptr[engine]) begin
        fail($sformatf("engine %0d pointer outputs differ from the spine after drain", engine));
      end
    end
  endtask

  task automatic check_idle_outputs(string when);
    if (seq_valid !== 1'b0 || seq_data !== '0 || didx_valid !== 1'b0 || didx_data !== '0
        || idx_rptr !== '0 || seq_wptr !== '0 || dseq_rptr !== '0 || didx_wptr !== '0
        || stat_busy !== 1'b0 || stat_error !== '0) begin
      fail($sformatf("outputs not at reset values %s", when));
    end
  endtask

  // Waits for the falling edge after rising edge number mark.
  task automatic wait_after_edge(int mark);
    while (cycle < mark) begin
      @(negedge clk);
    end
  endtask

  task automatic check_busy_window(bit dematch, int engine);
    int         mark;
    logic [2:0] seq_start;
    logic [2:0] didx_start;
    granting   = 1'b0;
    feeding    = 1'b1;
    last_write = -1;
    last_grant = -1;
    if (dematch) begin
      dseq_pending[engine].push_back(expected_sequence(30'($urandom)));
    end else begin
      idx_pending[engine].push_back(30'($urandom));
    end
    seq_start  = seq_wptr[3*engine +: 3];
    didx_start = didx_wptr[3*engine +: 3];
    wait (last_write >= 0);
    mark = last_write;
    wait_after_edge(mark + 2);
    if (stat_busy !== 1'b0) fail("busy before the request arrived");
    while (seq_wptr[3*engine +: 3] == seq_start && didx_wptr[3*engine +: 3] == didx_start) begin
      @(negedge clk);
      if (stat_busy !== 1'b1) fail("busy dropped while an engine runs");
    end
    if (cycle - mark != (dematch ? DEMATCH_LATENCY : MATCH_LATENCY)) begin
      fail($sformatf("answer of an idle engine after %0d cycles", cycle - mark));
    end
    wait_cycles(10);
    if (stat_busy !== 1'b1) fail("busy dropped while an answer waits");
    granting = 1'b1;
    wait (last_grant >= 0);
    mark = last_grant;
    wait_after_edge(mark + 2);
    if (stat_busy !== 1'b1) fail("busy dropped before the grant was served");
    @(negedge clk);
    if (stat_busy !== 1'b0) fail("busy not cleared after the last grant");
    drain(2000);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic run_traffic();
    set_composition(8, 6, 4, 2);
    load_table();
    write_gap_percent = 30;
    grant_gap_percent = 40;
    feeding           = 1'b1;
    granting          = 1'b1;

    // Odd counts per engine let the pointer check after drain see bit 0 set
    queue_indices(122);
    queue_sequences(122, 10, 10);
    drain(40000);

    // Long grant stalls fill the output queues and hold the engines
    grant_gap_percent = 95;
    queue_indices(61);
    queue_sequences(61, 10, 10);
    drain(80000);
  endtask

  task automatic run_workload();
    int  first_cycle;
    int  count = 100 * P;
    real match_rate;
    real dematch_rate;
    int  sequences;
    int  indices;

    set_composition(8, 6, 4, 2);
    load_table();
    for (int engine = 0; engine < P; engine++) begin
      seq_write_cycle[engine].delete();
      didx_write_cycle[engine].delete();
    end
    feeding  = 1'b1;
    granting = 1'b1;
    queue_indices(count);
    queue_sequences(count, 0, 0);
    first_cycle = cycle;
    drain(40000);

    // From its first sequence on, every engine finishes one sequence per 20
    // cycles, and each matcher slot restarts at once
    for (int engine = 0; engine < P; engine++) begin
      for (int item = 0; item + 2 < seq_write_cycle[engine].size(); item++) begin
        if (seq_write_cycle[engine][item + 2] - seq_write_cycle[engine][item] != 40) begin
          fail($sformatf("matcher %0d bubble before sequence %0d", engine, item + 2));
        end
      end
      for (int item = 0; item + 1 < didx_write_cycle[engine].size(); item++) begin
        if (didx_write_cycle[engine][item + 1] - didx_write_cycle[engine][item] != 20) begin
          fail($sformatf("dematcher %0d bubble before index %0d", engine, item + 1));
        end
      end
    end

    sequences    = seq_write_cycle[0].size();
    indices      = didx_write_cycle[0].size();
    match_rate   = 20.0 * (sequences - 6) / (seq_write_cycle[0][sequences - 2] - seq_write_cycle[0][4]);
    dematch_rate = 20.0 * (indices - 5) / (didx_write_cycle[0][indices - 1] - didx_write_cycle[0][4]);
    $display("FIGURE cycles %0d", cycle - first_cycle);
    $display("FIGURE match_gamps %0.3f", P * match_rate / period_ns);
    $display("FIGURE dematch_gamps %0.3f", P * dematch_rate / period_ns);
  endtask

  task automatic run_boundary();
    int mark;
    set_composition(8, 6, 4, 2);
    load_table();
    check_idle_outputs("after the table load");

    // Grants to empty queues answer 0 and move no pointer
    raw_grants = 2 * P;
    wait_cycles(4 + 2 * P);
    check_idle_outputs("after grants to empty queues");

    // Busy rises at the fourth edge after a write and falls at the fourth
    // edge after the grant that empties the last queue. In between it holds
    // while the entry is only inside an engine.
    for (int engine = 0; engine < P; engine++) begin
      check_busy_window(1'b0, engine);
      check_busy_window(1'b1, engine);
    end

    // Full queues drop writes: hold the grants until the engine stops, then
    // force two more writes into each of its full input queues
    for (int engine = 0; engine < P; engine++) begin
      granting = 1'b0;
      for (int item = 0; item < 12; item++) begin
        idx_pending[engine].push_back(30'($urandom));
        dseq_pending[engine].push_back(expected_sequence(30'($urandom)));
      end
      wait_cycles(600);
      if (idx_pending[engine].size() != 4 || 3'(idx_wptr[engine] - idx_rptr[3*engine +: 3]) != 3'd4) begin
        fail($sformatf("matcher %0d did not stop with full queues", engine));
      end
      if (dseq_pending[engine].size() != 4 || 3'(dseq_wptr[engine] - dseq_rptr[3*engine +: 3]) != 3'd4) begin
        fail($sformatf("dematcher %0d did not stop with full queues", engine));
      end
      feeding            = 1'b0;
      forced_engine      = engine;
      forced_idx_writes  = 2;
      forced_dseq_writes = 2;
      wait_cycles(20);
      feeding  = 1'b1;
      granting = 1'b1;
      drain(4000);
      if (idx_rptr[3*engine +: 3] !== idx_wptr[engine] || dseq_rptr[3*engine +: 3] !== dseq_wptr[engine]) begin
        fail("dropped writes reached a queue");
      end
    end

    // A row rewritten just before the engines start is the one they read
    rows[cfg_root] = {1'b0, 21'h0A_0001, 21'h03_1234, 21'h00_0777};
    tbl_pending.push_back({cfg_root, rows[cfg_root][62:0]});
    queue_indices(8);
    queue_sequences(8, 0, 0);
    drain(4000);

    // Test mode opens every bank clock and leaves the function unchanged
    set_composition(8, 6, 4, 2);
    load_table();
    test_mode         = 1'b1;
    write_gap_percent = 20;
    grant_gap_percent = 20;
    queue_indices(40);
    queue_sequences(40, 10, 10);
    drain(10000);
    test_mode = 1'b0;
  endtask

  task automatic run_reset();
    set_composition(8, 6, 4, 2);
    load_table();
    feeding  = 1'b1;
    granting = 1'b1;

    // Resets of one to four cycles at many offsets into a sequence. In every
    // other one the answers pile up and a grant meets the reset, and in most
    // of them the pins carry requests all through the reset.
    for (int offset = 0; offset < 44; offset += 3) begin
      int start;
      seq_write_cycle[0].delete();
      granting = offset % 2 == 1;
      queue_indices(6);
      queue_sequences(6, 10, 10);
      wait (seq_write_cycle[0].size() > 0);
      start = cycle;
      wait_after_edge(start + offset);
      raw_grants    = offset % 2 == 0 ? 1 : 0;
      junk_in_reset = offset % 9 < 6;
      @(negedge clk);
      rst_n       = 1'b0;
      spine_reset = 1'b1;
      wait_cycles(1 + offset % 4);
      rst_n       = 1'b1;
      spine_reset = 1'b0;
      granting    = 1'b1;
      @(negedge clk);
      check_idle_outputs("after reset");

      // First requests at the edge after the one that samples rst_n high
      queue_indices(4);
      queue_sequences(4, 0, 0);
      drain(4000);
    end
  endtask

  task automatic run_compositions();
    int sizes [5][4] = '{'{7, 7, 3, 3}, '{10, 5, 3, 2}, '{3, 3, 3, 11}, '{0, 0, 0, 20}, '{8, 6, 4, 2}};
    feeding           = 1'b1;
    granting          = 1'b1;
    write_gap_percent = 10;
    grant_gap_percent = 10;
    for (int item = 0; item < 5; item++) begin
      set_composition(sizes[item][0], sizes[item][1], sizes[item][2], sizes[item][3]);
      load_table();
      queue_indices(30);
      queue_sequences(30, 20, 20);
      drain(20000);
    end
  endtask

  // Random rows reach the saturation of every threshold and of the rank,
  // and thresholds out of order
  task automatic run_tables();
    set_composition(8, 6, 4, 2);
    for (int address = 0; address < TABLE_DEPTH; address++) begin
      rows[address] = '0;
      for (int level = 0; level < 3; level++) begin
        rows[address][21*level +: 16]    = 16'($urandom);
        rows[address][21*level+16 +: 5]  = 5'($urandom_range(99) < 3 ? $urandom_range(31, 15) : $urandom_range(11));
      end
    end
    load_table();
    feeding           = 1'b1;
    granting          = 1'b1;
    write_gap_percent = 10;
    grant_gap_percent = 10;
    queue_indices(80);
    queue_sequences(40, 50, 0);
    for (int item = 0; item < 40; item++) begin
      dseq_pending[item % P].push_back(shuffled_sequence());
    end
    drain(20000);
  endtask

  task automatic run_errors();
    logic [39:0] amplitudes;
    int          position;
    set_composition(8, 6, 4, 2);
    load_table();
    feeding  = 1'b1;
    granting = 1'b1;
    queue_sequences(150, 40, 40);

    // One amplitude changed to each other level, so that exactly one level
    // exceeds its count
    for (int item = 0; item < 48; item++) begin
      amplitudes = expected_sequence(30'($urandom));
      do begin
        position = $urandom_range(SEQUENCE_LENGTH - 1);
      end while (amplitudes[2*position +: 2] != 2'(item % 4));
      amplitudes[2*position +: 2] = 2'(item % 4 + 1 + (item / 4) % 3);
      dseq_pending[item % P].push_back(amplitudes);
    end
    queue_indices(10);
    drain(20000);
    if (ranked_in_error == 0) begin
      fail("no error case reached");
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));

    rst_n      = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 2'b00;
    idx_valid  = 1'b0;
    seq_grant  = 1'b0;
    dseq_valid = 1'b0;
    didx_grant = 1'b0;
    tbl_valid  = 1'b0;
    set_composition(8, 6, 4, 2);

    apply_reset(4);
    check_idle_outputs("after reset");

    case (test_name)
      "traffic":      run_traffic();
      "workload":     run_workload();
      "boundary":     run_boundary();
      "reset":        run_reset();
      "compositions": run_compositions();
      "errors":       run_errors();
      "tables":       run_tables();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s: %0d sequences and %0d indices checked, %0d indices in error, %0d cycles",
             test_name, matched, dematched, ranked_in_error, cycle);
    if (matched == 0 || dematched == 0) begin
      fail("no traffic checked");
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
