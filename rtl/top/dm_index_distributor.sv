// ============================================================================
// dm_index_distributor.sv
// Payload-to-index gearbox serving the matcher input queues
// ============================================================================

module dm_index_distributor (
  input  logic              clk,
  input  logic              stage_rst_n,

  // North port
  input  logic              word_valid,
  input  logic [31:0]       word_data,
  output logic              word_take,

  // Hub
  input  logic [15:0][2:0]  read_pointer,
  output logic [7:0]        idx_valid,
  output logic              idx_engine,
  output logic [29:0]       idx_data,

  // Run control
  output logic              busy
);

  localparam logic [3:0] LAST_INDEX = 4'd15;

  logic              reset_n;
  logic [3:0]        position;
  logic [29:0]       residue;
  logic [15:0][2:0]  write_pointer;
  logic [15:0]       room;
  logic              last;
  logic              advance;
  logic [4:0]        shift;
  logic [29:0]       placed;
  logic [29:0]       leftover;

  // --------------------------------------------------------------------------
  // Reset stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    reset_n <= stage_rst_n;
  end

  // --------------------------------------------------------------------------
  // Queue room
  // --------------------------------------------------------------------------

  // A queue is full when the write pointer leads the read pointer copy by 4.
  always_comb begin
    for (int channel = 0; channel < 16; channel++) begin
      room[channel] = write_pointer[channel] != (read_pointer[channel] ^ 3'b100);
    end
  end

  // --------------------------------------------------------------------------
  // Gearbox
  // --------------------------------------------------------------------------

  // Index p of a frame goes to channel p and starts at bit 30p of the frame,
  // so 2p residue bits sit below the incoming word. Index 15 is the residue.
  assign last      = position == LAST_INDEX;
  assign advance   = room[position] & (word_valid | last);
  assign word_take = advance & !last;
  assign shift     = {position, 1'b0};
  assign placed    = 30'(word_data << shift);
  assign leftover  = 30'(word_data >> (5'd30 - shift));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position      <= 4'd0;
      residue       <= '0;
      write_pointer <= '0;
      idx_valid     <= '0;
    end else begin
      if (advance) begin
        position                <= position + 4'd1;
        residue                 <= last ? 30'd0 : leftover;
        write_pointer[position] <= write_pointer[position] + 3'd1;
      end
      idx_valid <= advance ? (8'd1 << position[3:1]) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    idx_engine <= position[0];
    idx_data   <= residue | placed;
  end

  // --------------------------------------------------------------------------
  // Busy flag
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (position != 4'd0) | (idx_valid != 8'd0) | (write_pointer != read_pointer);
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
