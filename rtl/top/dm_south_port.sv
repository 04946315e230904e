// ============================================================================
// dm_south_port.sv
// Port registers of the amplitude streams
// ============================================================================

module dm_south_port (
  input  logic        clk,
  input  logic        sync_rst_n,
  input  logic        stage_rst_n,

  // Amplitudes from the FEC decoder
  input  logic        amp_in_valid,
  output logic        amp_in_ready,
  input  logic [31:0] amp_in_data,

  // Amplitudes to the FEC encoder
  output logic        amp_out_valid,
  input  logic        amp_out_ready,
  output logic [31:0] amp_out_data,

  // Sequence distributor
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_take,

  // Sequence gatherer
  input  logic        result_valid,
  input  logic [31:0] result_data,
  output logic        result_ready,

  // Run control
  input  logic        active,
  input  logic        enable,
  output logic        stopped,
  output logic        busy
);

  localparam logic [4:0] LAST_WORD = 5'd19;

  logic              reset_n;
  logic              gate;

  logic              in_ready;
  logic              in_taken;
  logic [1:0][31:0]  entry;
  logic              write_slot;
  logic              read_slot;
  logic [1:0]        held;
  logic [1:0]        held_next;
  logic [4:0]        frame_word;
  logic [4:0]        frame_word_next;

  logic              out_valid;
  logic              out_taken;
  logic              out_load;
  logic              skid_valid;
  logic [31:0]       skid_data;
  logic              result_taken;

  // --------------------------------------------------------------------------
  // Reset stage and port gate
  // --------------------------------------------------------------------------

  // The gate equals stage 1 AND stage 3, so it closes one edge after the
  // synchronizer and opens one edge before the logic runs.
  always_ff @(posedge clk) begin
    reset_n <= stage_rst_n;
    gate    <= sync_rst_n & stage_rst_n;
  end

  // --------------------------------------------------------------------------
  // Amplitudes in: two entries behind a registered ready
  // --------------------------------------------------------------------------

  assign amp_in_ready = in_ready & gate;
  assign in_taken     = amp_in_valid & amp_in_ready;
  assign word_valid   = held != 2'd0;
  assign word_data    = entry[read_slot];

  always_comb begin
    held_next = held + {1'b0, in_taken} - {1'b0, word_take};

    frame_word_next = frame_word;
    if (in_taken) begin
      frame_word_next = (frame_word == LAST_WORD) ? 5'd0 : frame_word + 5'd1;
    end
  end

  // A new frame starts only while ENABLE is set, and a partial frame always
  // completes. Ready is computed one cycle ahead from the same conditions.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready   <= 1'b0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      held       <= 2'd0;
      frame_word <= 5'd0;
    end else begin
      in_ready   <= active & (enable | (frame_word_next != 5'd0)) & (held_next != 2'd2);
      write_slot <= write_slot ^ in_taken;
      read_slot  <= read_slot ^ word_take;
      held       <= held_next;
      frame_word <= frame_word_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_taken) begin
      entry[write_slot] <= amp_in_data;
    end
  end

  assign stopped = (frame_word == 5'd0) & !in_ready;

  // --------------------------------------------------------------------------
  // Amplitudes out: output register with skid register
  // --------------------------------------------------------------------------

  assign amp_out_valid = out_valid & gate;
  assign out_taken     = amp_out_valid & amp_out_ready;
  assign out_load      = !out_valid | out_taken;
  assign result_ready  = !skid_valid;
  assign result_taken  = result_valid & result_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid  <= skid_valid | result_taken;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | result_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      amp_out_data <= skid_valid ? skid_data : result_data;
    end
    if (!out_load & result_taken) begin
      skid_data <= result_data;
    end
  end

  // --------------------------------------------------------------------------
  // Busy flag
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (held != 2'd0) | out_valid | skid_valid;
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

  taken_while_active : assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
                                        !in_taken || active);

endmodule
