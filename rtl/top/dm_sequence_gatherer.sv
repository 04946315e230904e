// ============================================================================
// dm_sequence_gatherer.sv
// Grants matcher output queues and packs sequences into words
// ============================================================================

module dm_sequence_gatherer (
  input  logic              clk,
  input  logic              stage_rst_n,

  // Hub
  input  logic [15:0][2:0]  write_pointer,
  output logic [7:0]        seq_grant,
  output logic              seq_grant_engine,
  input  logic              answer_valid,
  input  logic [39:0]       answer_data,

  // South port
  output logic              word_valid,
  output logic [31:0]       word_data,
  input  logic              word_ready,

  // Run control
  output logic              busy
);

  localparam logic [2:0] LANDING_ENTRIES = 3'd6;
  localparam logic [2:0] LAST_SLOT       = 3'd5;
  localparam logic [2:0] LAST_PHASE      = 3'd4;

  logic              reset_n;

  logic [3:0]        position;
  logic [15:0][2:0]  read_pointer;
  logic [15:0]       filled;
  logic              issue;
  logic [2:0]        reserved;

  logic [5:0][39:0]  landing;
  logic [2:0]        landing_write;
  logic [2:0]        landing_read;
  logic [2:0]        landed;
  logic [39:0]       head;
  logic              head_valid;

  logic [2:0]        phase;
  logic [31:0]       residue;
  logic [5:0]        residue_bits;
  logic [5:0]        spare_shift;
  logic [31:0]       placed;
  logic [31:0]       spare;
  logic              step;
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

  // Sequence q of a frame is read from channel q. A grant reserves a landing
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
      seq_grant    <= '0;
    end else begin
      if (issue) begin
        position               <= position + 4'd1;
        read_pointer[position] <= read_pointer[position] + 3'd1;
      end
      reserved  <= reserved + {2'd0, issue} - {2'd0, consume};
      seq_grant <= issue ? (8'd1 << position[3:1]) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    seq_grant_engine <= position[0];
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

  // Four sequences make five words. In phase s the residue holds 8s bits
  // below the head. Phase 4 sends the residue alone.
  assign residue_bits = {phase, 3'b000};
  assign spare_shift  = 6'd32 - residue_bits;
  assign placed       = 32'(head << residue_bits);
  assign spare        = 32'(head >> spare_shift);
  assign word_valid   = (phase == LAST_PHASE) | head_valid;
  assign word_data    = residue | placed;
  assign step         = word_valid & word_ready;
  assign consume      = step & (phase != LAST_PHASE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase   <= 3'd0;
      residue <= '0;
    end else if (step) begin
      phase   <= (phase == LAST_PHASE) ? 3'd0 : phase + 3'd1;
      residue <= (phase == LAST_PHASE) ? 32'd0 : spare;
    end
  end

  // --------------------------------------------------------------------------
  // Busy flag
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (reserved != 3'd0) | (phase != 3'd0) | (write_pointer != read_pointer);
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
                                        !answer_valid || $past(seq_grant != 8'd0, 4));
  landing_has_room   : assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
                                        !answer_valid || (landed != LANDING_ENTRIES));

endmodule
