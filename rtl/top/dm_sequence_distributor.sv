// ============================================================================
// dm_sequence_distributor.sv
// Amplitude-to-sequence gearbox serving the dematcher input queues
// ============================================================================

module dm_sequence_distributor (
  input  logic              clk,
  input  logic              stage_rst_n,

  // South port
  input  logic              word_valid,
  input  logic [31:0]       word_data,
  output logic              word_take,

  // Hub
  input  logic [15:0][2:0]  read_pointer,
  output logic [7:0]        dseq_valid,
  output logic              dseq_engine,
  output logic [39:0]       dseq_data,

  // Run control
  output logic              busy
);

  localparam logic [2:0] LAST_PHASE = 3'd4;

  logic              reset_n;
  logic [2:0]        phase;
  logic [3:0]        position;
  logic [31:0]       residue;
  logic [15:0][2:0]  write_pointer;
  logic [15:0]       room;
  logic              advance;
  logic [5:0]        residue_bits;
  logic [5:0]        used_bits;
  logic [39:0]       placed;

  // --------------------------------------------------------------------------
  // Reset stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    reset_n <= stage_rst_n;
  end

  // --------------------------------------------------------------------------
  // Queue room
  // --------------------------------------------------------------------------

  always_comb begin
    for (int channel = 0; channel < 16; channel++) begin
      room[channel] = write_pointer[channel] != (read_pointer[channel] ^ 3'b100);
    end
  end

  // --------------------------------------------------------------------------
  // Gearbox
  // --------------------------------------------------------------------------

  // Five words make four sequences. In phase 0 the word only fills the
  // residue. In phase t the residue holds 40 - 8t bits, the word completes
  // a sequence and 8t of its bits are used.
  assign residue_bits = 6'd40 - {phase, 3'b000};
  assign used_bits    = {phase, 3'b000};
  assign placed       = {8'd0, word_data} << residue_bits;
  assign advance      = word_valid & (phase != 3'd0) & room[position];
  assign word_take    = word_valid & ((phase == 3'd0) | room[position]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase         <= 3'd0;
      position      <= 4'd0;
      write_pointer <= '0;
      dseq_valid    <= '0;
    end else begin
      if (word_take) begin
        phase <= (phase == LAST_PHASE) ? 3'd0 : phase + 3'd1;
      end
      if (advance) begin
        position                <= position + 4'd1;
        write_pointer[position] <= write_pointer[position] + 3'd1;
      end
      dseq_valid <= advance ? (8'd1 << position[3:1]) : 8'd0;
    end
  end

  // Bits above the residue count are zero, because the residue is a shifted
  // word and the last phase shifts it out entirely.
  always_ff @(posedge clk) begin
    if (word_take) begin
      residue <= word_data >> used_bits;
    end
    dseq_engine <= position[0];
    dseq_data   <= {8'd0, residue} | placed;
  end

  // --------------------------------------------------------------------------
  // Busy flag
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (phase != 3'd0) | (dseq_valid != 8'd0) | (write_pointer != read_pointer);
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

endmodule
