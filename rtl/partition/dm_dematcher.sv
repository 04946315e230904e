// ============================================================================
// dm_dematcher.sv
// Ranking engine, one amplitude per cycle
// ============================================================================

module dm_dematcher (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  input  logic [9:0]  root,
  input  logic [39:0] weights,
  input  logic [19:0] counts,

  input  logic        table_write,
  input  logic [9:0]  table_address,
  input  logic [62:0] table_data,

  input  logic        sequence_ready,
  input  logic [39:0] sequence_data,
  output logic        sequence_read,

  input  logic [2:0]  index_count,
  output logic        index_write,
  output logic [29:0] index,
  output logic        error,

  output logic        busy
);

  localparam logic [4:0] LAST_STEP = 5'd19;

  logic            read_enable;
  logic [9:0]      read_address;
  logic [62:0]     row;

  // Walk registers, for the step whose row is being read
  logic            walk_active;
  logic [4:0]      walk_step;
  logic [1:0]      walk_amplitude;
  logic [37:0]     walk_rest;
  logic [9:0]      walk_address;
  logic [3:0][4:0] walk_remaining;
  logic            walk_error;

  // Value registers
  logic            value_active;
  logic            value_first;
  logic            value_last;
  logic            value_error;
  logic [31:0]     value;

  // Sum registers
  logic            sum_done;
  logic            sum_error;
  logic [31:0]     sum;

  logic            walk_last;
  logic [2:0]      in_flight;
  logic            room;
  logic            starting;
  logic            continuing;
  logic [1:0]      amplitude;
  logic [3:0][4:0] remaining;
  logic [3:0][4:0] next_remaining;
  logic            exhausted;
  logic [20:0]     field;
  logic [47:0]     shifted;
  logic [32:0]     total;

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
  // Walk
  // --------------------------------------------------------------------------

  // A new sequence is taken only when the output queue has room for it and
  // for every sequence still in flight. The pipeline then never stalls.
  assign walk_last     = walk_step == LAST_STEP;
  assign in_flight     = {2'd0, walk_active} + {2'd0, value_active && value_last} + {2'd0, sum_done};
  assign room          = {1'b0, index_count} + {1'b0, in_flight} <= 4'd3;
  assign continuing    = walk_active && !walk_last;
  assign starting      = (!walk_active || walk_last) && sequence_ready && room;
  assign sequence_read = starting;

  assign amplitude     = starting ? sequence_data[1:0] : walk_rest[1:0];
  assign remaining     = starting ? counts : walk_remaining;
  assign exhausted     = remaining[amplitude] == 5'd0;

  // A count that is already 0 wraps around. The error flag is sticky, so the
  // counts no longer matter for that sequence.
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      next_remaining[level] = remaining[level];
      if (level == int'(amplitude)) begin
        next_remaining[level] = remaining[level] - 5'd1;
      end
    end
  end

  // Level 0 adds nothing to the rank, so its row is not read.
  assign read_enable   = (starting || continuing) && amplitude != 2'd0;
  assign read_address  = starting ? root : walk_address - weights[10*walk_amplitude +: 10];

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b0;
    end else begin
      walk_active <= starting || continuing;
    end
  end

  always_ff @(posedge clk) begin
    walk_step      <= starting ? 5'd0 : walk_step + 5'd1;
    walk_amplitude <= amplitude;
    walk_rest      <= starting ? sequence_data[39:2] : {2'b00, walk_rest[37:2]};
    walk_address   <= read_address;
    walk_remaining <= next_remaining;
    walk_error     <= (walk_error && !starting) || exhausted;
  end

  // --------------------------------------------------------------------------
  // Value of the received level
  // --------------------------------------------------------------------------

  always_comb begin
    case (walk_amplitude)
      2'd1:    field = row[20:0];
      2'd2:    field = row[41:21];
      2'd3:    field = row[62:42];
      default: field = '0;
    endcase
  end

  assign shifted = {32'd0, field[15:0]} << field[20:16];

  always_ff @(posedge clk) begin
    if (reset) begin
      value_active <= 1'b0;
    end else begin
      value_active <= walk_active;
    end
  end

  always_ff @(posedge clk) begin
    value_first <= walk_step == 5'd0;
    value_last  <= walk_last;
    value_error <= walk_error;
    value       <= shifted[47:32] != '0 ? 32'hFFFF_FFFF : shifted[31:0];
  end

  // --------------------------------------------------------------------------
  // Saturating sum
  // --------------------------------------------------------------------------

  assign total = (value_first ? 33'd0 : {1'b0, sum}) + {1'b0, value};

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= value_active && value_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_error <= value_error;
    if (value_active) begin
      sum <= total[32] ? 32'hFFFF_FFFF : total[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Delivery
  // --------------------------------------------------------------------------

  assign index_write = sum_done;
  assign index       = sum[29:0];
  assign error       = sum_done && (sum_error || sum[31:30] != 2'b00);
  assign busy        = walk_active || value_active || sum_done;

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
  output_room         : assert property (@(posedge clk) disable iff (reset || !checks_armed) !(index_write && index_count == 3'd4));
  input_present       : assert property (@(posedge clk) disable iff (reset || !checks_armed) !(sequence_read && !sequence_ready));

endmodule
