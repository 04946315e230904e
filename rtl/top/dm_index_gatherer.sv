// ============================================================================
// dm_index_gatherer.sv
// Grants dematcher output queues and packs indices into words
// ============================================================================

module dm_index_gatherer (
  input  logic              clk,
  input  logic              stage_rst_n,

  // Hub
  input  logic [15:0][2:0]  write_pointer,
  output logic [7:0]        didx_grant,
  output logic              didx_grant_engine,
  input  logic              answer_valid,
  input  logic [29:0]       answer_data,

  // North port
  output logic              word_valid,
  output logic [31:0]       word_data,
  input  logic              word_ready,

  // Run control
  output logic              busy
);

  localparam logic [2:0] LANDING_ENTRIES = 3'd6;
  localparam logic [2:0] LAST_SLOT       = 3'd5;

  logic              reset_n;

  logic [3:0]        position;
  logic [15:0][2:0]  read_pointer;
  logic [15:0]       filled;
  logic              issue;
  logic [2:0]        reserved;

  logic [5:0][29:0]  landing;
  logic [2:0]        landing_write;
  logic [2:0]        landing_read;
  logic [2:0]        landed;
  logic [29:0]       head;
  logic              head_valid;

  logic [3:0]        index;
  logic [29:0]       residue;
  logic [4:0]        used_bits;
  logic [5:0]        residue_bits;
  logic [31:0]       placed;
  logic              first;
  logic              consume;

  // --------------------------------------------------------------------------
  // Reset stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    reset_n <= stage_rst_n;
  end

  // --------------------------------------------------------------------------
  // Grants
  // --------------------------------------------------------------------------

  // Index q of a frame is read from channel q. A grant reserves a landing
  // entry, because its answer returns five cycles later and cannot be held.
  always_comb begin
    for (int channel = 0; channel < 16; channel++) begin
      filled[channel] = write_pointer[channel] != read_pointer[channel];
    end
  end

  assign issue = filled[position] & (reserved != LANDING_ENTRIES);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position     <= 4'd0;
      read_pointer <= '0;
      reserved     <= 3'd0;
      didx_grant   <= '0;
    end else begin
      if (issue) begin
        position               <= position + 4'd1;
        read_pointer[position] <= read_pointer[position] + 3'd1;
      end
      reserved   <= reserved + {2'd0, issue} - {2'd0, consume};
      didx_grant <= issue ? (8'd1 << position[3:1]) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    didx_grant_engine <= position[0];
  end

  // --------------------------------------------------------------------------
  // Landing queue
  // --------------------------------------------------------------------------

  assign head       = landing[landing_read];
  assign head_valid = landed != 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      landing_write <= 3'd0;
      landing_read  <= 3'd0;
      landed        <= 3'd0;
    end else begin
      if (answer_valid) begin
        landing_write <= (landing_write == LAST_SLOT) ? 3'd0 : landing_write + 3'd1;
      end
      if (consume) begin
        landing_read <= (landing_read == LAST_SLOT) ? 3'd0 : landing_read + 3'd1;
      end
      landed <= landed + {2'd0, answer_valid} - {2'd0, consume};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 6; slot++) begin
      if (answer_valid & (landing_write == 3'(slot))) begin
        landing[slot] <= answer_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gearbox
  // --------------------------------------------------------------------------

  // Sixteen indices make fifteen words. Index 0 of a frame only fills the
  // residue. Index f then completes word f - 1 above 32 - 2f residue bits
  // and leaves its upper 30 - 2f bits as the next residue.
  assign first        = index == 4'd0;
  assign used_bits    = {index, 1'b0};
  assign residue_bits = 6'd32 - {1'b0, used_bits};
  assign placed       = {2'd0, head} << residue_bits;
  assign word_valid   = head_valid & !first;
  assign word_data    = {2'd0, residue} | placed;
  assign consume      = head_valid & (first | word_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index <= 4'd0;
    end else if (consume) begin
      index <= index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      residue <= head >> used_bits;
    end
  end

  // --------------------------------------------------------------------------
  // Busy flag
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (reserved != 3'd0) | !first | (write_pointer != read_pointer);
    end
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
    if (!reset_n) begin
      reset_edges <= reset_edges + {1'b0, reset_edges != 2'd3};
    end else begin
      reset_edges <= 2'd0;
    end
    if (!reset_n && reset_edges == 2'd2) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar channel = 0; channel < 16; channel++) begin : g_check
    occupancy_in_range : assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
                                          3'(write_pointer[channel] - read_pointer[channel]) <= 3'd4);
  end

  answer_after_grant : assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
                                        !answer_valid || $past(didx_grant != 8'd0, 4));
  landing_has_room   : assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
                                        !answer_valid || (landed != LANDING_ENTRIES));

endmodule
