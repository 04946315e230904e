// ============================================================================
// dm_matcher.sv
// Unranking engine, two interleaved sequences
// ============================================================================

module dm_matcher (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic [9:0]  root,
  input  logic [39:0] weights,

  input  logic        table_write,
  input  logic [9:0]  table_address,
  input  logic [62:0] table_data,

  input  logic        index_ready,
  input  logic [29:0] index,
  output logic        index_read,

  input  logic [2:0]  sequence_count,
  output logic        sequence_write,
  output logic [39:0] sequence_data,

  output logic        busy
);

  localparam logic [4:0] LAST_STEP = 5'd19;

  logic             read_enable;
  logic [9:0]       read_address;
  logic [62:0]      row;

  // Cycle A registers, for the slot whose row is being read
  logic             fetch_active;
  logic [4:0]       fetch_step;
  logic [29:0]      fetch_remainder;
  logic [37:0]      fetch_amplitudes;
  logic [9:0]       fetch_address;

  // Cycle B registers, for the other slot
  logic             choose_active;
  logic [4:0]       choose_step;
  logic [29:0]      choose_remainder;
  logic [37:0]      choose_amplitudes;
  logic [3:1][29:0] choose_threshold;
  logic [3:1]       choose_threshold_high;
  logic [3:0][9:0]  choose_child;

  logic [3:1][29:0] threshold;
  logic [3:1]       threshold_high;
  logic [3:0][9:0]  child;
  logic [3:1][29:0] difference;
  logic [3:1]       reached;
  logic [1:0]       choice;
  logic [29:0]      remainder;
  logic             finishing;
  logic             room;
  logic             starting;

  // --------------------------------------------------------------------------
  // Table copy
  // --------------------------------------------------------------------------

  dm_table u_table (
    .clk           (clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (row),
    .write_enable  (table_write),
    .write_address (table_address),
    .write_data    (table_data)
  );

  // --------------------------------------------------------------------------
  // Thresholds and child addresses in cycle A
  // --------------------------------------------------------------------------

  always_comb begin
    logic [47:0] shifted;
    for (int level = 1; level < 4; level++) begin
      shifted               = {32'd0, row[21*level-21 +: 16]} << row[21*level-5 +: 5];
      threshold[level]      = shifted[29:0];
      threshold_high[level] = shifted[47:30] != '0;
    end
  end

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      child[level] = fetch_address - weights[10*level +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      choose_active <= 1'b0;
    end else begin
      choose_active <= fetch_active;
    end
  end

  always_ff @(posedge clk) begin
    choose_step           <= fetch_step;
    choose_remainder      <= fetch_remainder;
    choose_amplitudes     <= fetch_amplitudes;
    choose_threshold      <= threshold;
    choose_threshold_high <= threshold_high;
    choose_child          <= child;
  end

  // --------------------------------------------------------------------------
  // Compare and choice in cycle B
  // --------------------------------------------------------------------------

  // A threshold of 2^30 or more is never reached, because the remainder of a
  // 30-bit index stays below it. Only its flag is kept.
  always_comb begin
    logic [30:0] delta;
    for (int level = 1; level < 4; level++) begin
      delta             = {1'b0, choose_remainder} - {1'b0, choose_threshold[level]};
      difference[level] = delta[29:0];
      reached[level]    = !choose_threshold_high[level] && !delta[30];
    end
  end

  always_comb begin
    if (reached[3]) begin
      choice    = 2'd3;
      remainder = difference[3];
    end else if (reached[2]) begin
      choice    = 2'd2;
      remainder = difference[2];
    end else if (reached[1]) begin
      choice    = 2'd1;
      remainder = difference[1];
    end else begin
      choice    = 2'd0;
      remainder = choose_remainder;
    end
  end

  // --------------------------------------------------------------------------
  // Slot control
  // --------------------------------------------------------------------------

  // A new index is taken only when the output queue has room for it and for
  // every sequence still in flight. The loop then never stalls.
  assign finishing      = choose_active && choose_step == LAST_STEP;
  assign room           = {1'b0, sequence_count} + {3'd0, fetch_active} + {3'd0, choose_active} <= 4'd3;
  assign starting       = (!choose_active || finishing) && index_ready && room;

  assign index_read     = starting;
  assign sequence_write = finishing;
  assign sequence_data  = {choice, choose_amplitudes};
  assign busy           = fetch_active || choose_active;

  // The next address goes straight to the macro pins, whose own input
  // register is the cycle B register of the address.
  assign read_enable    = starting || (choose_active && !finishing);
  assign read_address   = starting ? root : choose_child[choice];

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
    end else begin
      fetch_active <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    fetch_step       <= starting ? 5'd0 : choose_step + 5'd1;
    fetch_remainder  <= starting ? index : remainder;
    fetch_amplitudes <= {choice, choose_amplitudes[37:2]};
    fetch_address    <= read_address;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The reset register starts unknown, and a random start can hold it on for
  // an edge or two while the rest is still unknown. The checks therefore arm
  // only after three consecutive reset edges, which the shortest reset gives.
  // Nothing else reads these registers, and synthesis drops them.
  logic [1:0] reset_edges  = 2'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_edges <= reset_edges + {1'b0, reset_edges != 2'd3};
    end else begin
      reset_edges <= 2'd0;
    end
    if (reset && reset_edges == 2'd2) begin
      checks_armed <= 1'b1;
    end
  end

  no_read_during_load : assert property (@(posedge clk) disable iff (reset || !checks_armed) !(table_write && read_enable));
  output_room         : assert property (@(posedge clk) disable iff (reset || !checks_armed) !(sequence_write && sequence_count == 3'd4));
  input_present       : assert property (@(posedge clk) disable iff (reset || !checks_armed) !(index_read && !index_ready));

endmodule
