// ============================================================================
// chubut_dm_control_tb.sv
// Run control, idle status and AXI handshakes of Chubut-DM
// ============================================================================

module chubut_dm_control_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dm_model_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  CTRL          = 8'h00;
  localparam logic [7:0]  STATUS        = 8'h04;
  localparam logic [7:0]  ROOT          = 8'h0C;
  localparam logic [7:0]  TABLE_DATA_LO = 8'h18;
  localparam logic [7:0]  TABLE_DATA_HI = 8'h1C;
  localparam logic [7:0]  TABLE_WRITE   = 8'h20;
  localparam logic [7:0]  ERROR_COUNT   = 8'h24;

  localparam logic [1:0]  OKAY          = 2'd0;
  localparam logic [1:0]  SLVERR        = 2'd2;

  localparam logic [31:0] ACTIVE        = 32'h1;
  localparam logic [31:0] BUSY          = 32'h2;
  localparam logic [31:0] CORE_RESET    = 32'h4;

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
  logic        pl_out_ready  = 1'b1;
  logic [31:0] pl_out_data;
  logic        amp_out_valid;
  logic        amp_out_ready = 1'b1;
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

  string           test_name    = "drain";
  longint unsigned random_state = 1;
  real             period_ns    = 1.25;
  int              watchdog     = 200000;
  int              failures     = 0;
  longint          cycle_count  = 0;

  dm_composition_t composition;
  dm_table_t       rows;

  function automatic void fail(input string message);
    failures++;
    $display("MISMATCH at cycle %0d: %s", cycle_count, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return random_state[63:32];
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Inputs change a fifth of a period after the rising edge, so every task
  // works between edges and axi_clk_en says whether the next edge is an AXI
  // edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    #(period_ns / 10.0) axi_clk_en = !axi_clk_en;
  end

  task automatic cycle();
    @(posedge clk);
    #(period_ns / 5.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) cycle();
  endtask

  always @(posedge clk) begin
    if (cycle_count > watchdog) begin
      fail("watchdog");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // AXI master
  // --------------------------------------------------------------------------

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           output logic [1:0] response);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    while (!(axi_clk_en && s_axi_awready && s_axi_wready)) begin
      cycle();
    end
    cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b1;
    while (!(axi_clk_en && s_axi_bvalid)) begin
      cycle();
    end
    response = s_axi_bresp;
    cycle();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    while (!(axi_clk_en && s_axi_arready)) begin
      cycle();
    end
    cycle();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    while (!(axi_clk_en && s_axi_rvalid)) begin
      cycle();
    end
    data = s_axi_rdata;
    cycle();
    s_axi_rready = 1'b0;
  endtask

  task automatic write_okay(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("write of %h to %h answered %0d", data, address, response));
    end
  endtask

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  // Each source sends the words queued for it. Sinks count what arrives, and
  // the matcher output is compared where an expectation is queued.
  logic [31:0] payload_words [$];
  logic [31:0] amplitude_words [$];
  logic [31:0] expected_amplitudes [$];
  longint      payload_taken      = 0;
  longint      amplitude_taken    = 0;
  longint      amplitudes_seen    = 0;
  longint      payload_seen       = 0;
  bit          sources_on_hold    = 1'b0;

  initial begin
    forever begin
      bit payload_fire;
      bit amplitude_fire;
      payload_fire   = pl_in_valid && pl_in_ready;
      amplitude_fire = amp_in_valid && amp_in_ready;
      if (amp_out_valid && amp_out_ready) begin
        amplitudes_seen++;
        if (expected_amplitudes.size() > 0) begin
          if (amp_out_data !== expected_amplitudes[0]) begin
            fail($sformatf("amplitude word %h, expected %h", amp_out_data, expected_amplitudes[0]));
          end
          void'(expected_amplitudes.pop_front());
        end
      end
      if (pl_out_valid && pl_out_ready) begin
        payload_seen++;
      end
      cycle();
      if (payload_fire) begin
        payload_taken++;
        void'(payload_words.pop_front());
      end
      if (amplitude_fire) begin
        amplitude_taken++;
        void'(amplitude_words.pop_front());
      end
      pl_in_valid  = payload_words.size() > 0 && !sources_on_hold;
      pl_in_data   = pl_in_valid ? payload_words[0] : next_random();
      amp_in_valid = amplitude_words.size() > 0 && !sources_on_hold;
      amp_in_data  = amp_in_valid ? amplitude_words[0] : next_random();
    end
  end

  function automatic dm_payload_frame_t random_payload();
    dm_payload_frame_t payload;
    for (int word = 0; word < FRAME_PAYLOAD_WORDS; word++) begin
      payload[word] = next_random();
    end
    return payload;
  endfunction

  // A payload frame, and the amplitude frame that encodes another payload
  function automatic void queue_frames(input int frames, input bit payload, input bit amplitudes,
                                       input bit expect_output);
    dm_payload_frame_t   words;
    dm_amplitude_frame_t shaped;
    for (int frame = 0; frame < frames; frame++) begin
      if (payload) begin
        words  = random_payload();
        shaped = match_frame(rows, composition, words);
        for (int word = 0; word < FRAME_PAYLOAD_WORDS; word++) begin
          payload_words.push_back(words[word]);
        end
        for (int word = 0; word < FRAME_AMPLITUDE_WORDS && expect_output; word++) begin
          expected_amplitudes.push_back(shaped[word]);
        end
      end
      if (amplitudes) begin
        shaped = match_frame(rows, composition, random_payload());
        for (int word = 0; word < FRAME_AMPLITUDE_WORDS; word++) begin
          amplitude_words.push_back(shaped[word]);
        end
      end
    end
  endfunction

  function automatic bit outputs_complete();
    return amplitudes_seen * FRAME_PAYLOAD_WORDS == payload_taken * FRAME_AMPLITUDE_WORDS
           && payload_seen * FRAME_AMPLITUDE_WORDS == amplitude_taken * FRAME_PAYLOAD_WORDS;
  endfunction

  // --------------------------------------------------------------------------
  // Bring-up
  // --------------------------------------------------------------------------

  task automatic bring_up();
    logic [63:0] previous = '1;
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    wait_cycles(4);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    wait_cycles(12);
    for (int row = 0; row < TABLE_DEPTH; row++) begin
      if (rows[row] !== previous) begin
        write_okay(TABLE_DATA_LO, rows[row][31:0]);
        write_okay(TABLE_DATA_HI, rows[row][63:32]);
        previous = rows[row];
      end
      write_okay(TABLE_WRITE, 32'(row));
    end
  endtask

  task automatic wait_stopped(input int limit, input string what);
    logic [31:0] status;
    int          start = int'(cycle_count);
    do begin
      axi_read(STATUS, status);
      if (int'(cycle_count) - start > limit) begin
        fail($sformatf("%s: STATUS %h after %0d cycles", what, status, limit));
        return;
      end
    end while ((status & (ACTIVE | BUSY)) != 0);
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  // BUSY may read 0 only once every output word has left. A table write in
  // the drain must be refused while output is still to come.
  task automatic run_drain();
    logic [31:0] status;
    logic [1:0]  response;
    int          idle_reads;
    int          root = int'(root_address(composition));
    write_okay(TABLE_DATA_LO, rows[root][31:0]);
    write_okay(TABLE_DATA_HI, rows[root][63:32]);
    for (int trial = 0; trial < 8; trial++) begin
      write_okay(CTRL, 32'h1);
      queue_frames(1 + trial % 3, 1'b1, 1'b1, 1'b1);
      while (payload_words.size() > 0 || amplitude_words.size() > 0) begin
        cycle();
      end
      wait_cycles(trial);
      write_okay(CTRL, 32'h0);
      idle_reads = 0;
      while (idle_reads < 3) begin
        if (trial % 2 == 1 && !outputs_complete()) begin
          axi_write(TABLE_WRITE, 32'(root), response);
          if (response === OKAY && !outputs_complete()) begin
            fail($sformatf("trial %0d: table write taken while output was still to come", trial));
          end
          if (response === OKAY) begin
            idle_reads++;
          end
        end else begin
          axi_read(STATUS, status);
          if ((status & BUSY) == 0) begin
            idle_reads++;
            if (!outputs_complete()) begin
              fail($sformatf("trial %0d: BUSY read 0 with output still to come", trial));
            end
          end
        end
        if (cycle_count > watchdog / 2) begin
          return;
        end
      end
    end
  endtask

  // A register write while the block runs reaches the engines only after it
  // has stopped, even when the datapath is idle in between.
  task automatic run_hold();
    logic [31:0] status;
    write_okay(CTRL, 32'h1);
    queue_frames(2, 1'b1, 1'b0, 1'b1);
    while (expected_amplitudes.size() > 0) begin
      cycle();
    end
    wait_cycles(30);
    write_okay(ROOT, 32'(root_address(composition)) - 32'd1);
    wait_cycles(30);
    axi_read(STATUS, status);
    if ((status & (ACTIVE | BUSY)) != ACTIVE) begin
      fail($sformatf("STATUS %h between frames of a run", status));
    end
    queue_frames(2, 1'b1, 1'b0, 1'b1);
    while (expected_amplitudes.size() > 0) begin
      cycle();
    end
    write_okay(CTRL, 32'h0);
    wait_stopped(2000, "stop after the held run");
  endtask

  // While a response is pending, the next request is not taken.
  task automatic run_pending();
    logic [31:0] data;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = TABLE_DATA_LO;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = 32'h1234_5678;
    s_axi_wstrb   = 4'hF;
    while (!(axi_clk_en && s_axi_awready)) begin
      cycle();
    end
    cycle();
    s_axi_awaddr = TABLE_DATA_HI;
    s_axi_wdata  = 32'h0765_4321;
    for (int wait_edge = 0; wait_edge < 20; wait_edge++) begin
      if (s_axi_awready || s_axi_wready) begin
        fail("second write taken while the first response is pending");
      end
      cycle();
    end
    s_axi_bready = 1'b1;
    while (!(axi_clk_en && s_axi_awready)) begin
      cycle();
    end
    cycle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    while (!(axi_clk_en && s_axi_bvalid)) begin
      cycle();
    end
    cycle();
    s_axi_bready = 1'b0;

    s_axi_arvalid = 1'b1;
    s_axi_araddr  = TABLE_DATA_LO;
    while (!(axi_clk_en && s_axi_arready)) begin
      cycle();
    end
    cycle();
    s_axi_araddr = TABLE_DATA_HI;
    for (int wait_edge = 0; wait_edge < 20; wait_edge++) begin
      if (s_axi_arready) begin
        fail("second read taken while the first data is pending");
      end
      cycle();
    end
    if (s_axi_rdata !== 32'h1234_5678) begin
      fail($sformatf("TABLE_DATA_LO read %h", s_axi_rdata));
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    wait_cycles(4);
    s_axi_rready  = 1'b0;
    axi_read(TABLE_DATA_HI, data);
    if (data !== 32'h0765_4321) begin
      fail($sformatf("TABLE_DATA_HI read %h", data));
    end
  endtask

  // ENABLE is cleared at every phase of the input frame, on both parities of
  // the AXI clock. The input must stop at a frame boundary and the block must
  // stop and drain.
  task automatic run_sweep();
    for (int trial = 0; trial < 80; trial++) begin
      bit payload = trial % 2 == 0;
      write_okay(CTRL, 32'h1);
      sources_on_hold = 1'b1;
      queue_frames(20, payload, !payload, 1'b0);
      wait_cycles(8 + trial % 4 / 2);
      sources_on_hold = 1'b0;
      wait_cycles(20 + trial / 4);
      write_okay(CTRL, 32'h0);
      wait_stopped(3000, $sformatf("stop in trial %0d", trial));
      if (payload_taken % FRAME_PAYLOAD_WORDS != 0 || amplitude_taken % FRAME_AMPLITUDE_WORDS != 0) begin
        fail($sformatf("trial %0d: inputs stopped inside a frame (%0d, %0d words)", trial,
                       payload_taken, amplitude_taken));
      end
      if (!outputs_complete()) begin
        fail($sformatf("trial %0d: output incomplete after the stop", trial));
      end
      payload_words.delete();
      amplitude_words.delete();
      if (failures > 0) begin
        return;
      end
    end
  endtask

  // Five amplitude words leave index 3 of the frame waiting in the gatherer
  // for index 4, while every other unit is empty. BUSY must show it.
  task automatic run_partial();
    logic [31:0]         status;
    dm_amplitude_frame_t shaped = match_frame(rows, composition, random_payload());
    write_okay(CTRL, 32'h1);
    for (int word = 0; word < 5; word++) begin
      amplitude_words.push_back(shaped[word]);
    end
    wait_cycles(200);
    axi_read(STATUS, status);
    if ((status & (ACTIVE | BUSY)) != (ACTIVE | BUSY)) begin
      fail($sformatf("STATUS %h with a partial frame inside", status));
    end
    for (int word = 5; word < FRAME_AMPLITUDE_WORDS; word++) begin
      amplitude_words.push_back(shaped[word]);
    end
    write_okay(CTRL, 32'h0);
    wait_stopped(2000, "stop after the partial frame");
    if (!outputs_complete()) begin
      fail("output incomplete after the partial frame");
    end
  endtask

  // ERROR_COUNT stops at 0xFFFF. Every all-zero sequence is in error.
  task automatic run_saturation();
    logic [31:0] count;
    write_okay(CTRL, 32'h1);
    repeat (4097 * FRAME_AMPLITUDE_WORDS) begin
      amplitude_words.push_back(32'd0);
    end
    while (amplitude_words.size() > 0) begin
      cycle();
    end
    write_okay(CTRL, 32'h0);
    wait_stopped(4000, "stop after the error frames");
    axi_read(ERROR_COUNT, count);
    if (count !== 32'h0000_FFFF) begin
      fail($sformatf("ERROR_COUNT %h after 65,552 errors", count));
    end
    write_okay(ERROR_COUNT, 32'h0);
    axi_read(ERROR_COUNT, count);
    if (count !== 32'h0) begin
      fail($sformatf("ERROR_COUNT %h after clearing", count));
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    longint unsigned seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    composition  = make_composition(8, 6, 4, 2);
    rows         = build_table(composition);

    cycle();
    bring_up();
    case (test_name)
      "drain":      run_drain();
      "hold":       run_hold();
      "pending":    run_pending();
      "sweep":      run_sweep();
      "partial":    run_partial();
      "saturation": run_saturation();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s: %0d failures, %0d cycles", test_name, failures, cycle_count);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
