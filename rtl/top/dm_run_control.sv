// ============================================================================
// dm_run_control.sv
// Core-domain run state, configuration copy and error count
// ============================================================================

module dm_run_control (
  input  logic        clk,
  input  logic        sync_rst_n,
  input  logic        stage_rst_n,

  // Register file
  input  logic        enable,
  input  logic [9:0]  root,
  input  logic [39:0] weight,
  input  logic [19:0] composition,
  input  logic        error_clear,
  output logic        active,
  output logic        idle,
  output logic        core_up,
  output logic [15:0] error_count,

  // Spine units and hub
  input  logic        payload_stopped,
  input  logic        amplitude_stopped,
  input  logic [6:0]  unit_busy,
  input  logic        partition_busy,
  input  logic [15:0] partition_error,

  // Configuration copy
  output logic [9:0]  cfg_root,
  output logic [39:0] cfg_weight,
  output logic [19:0] cfg_count
);

  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;

  logic        reset_n;
  logic [4:0]  error_pulses;
  logic [4:0]  error_sum;
  logic [16:0] error_total;

  // --------------------------------------------------------------------------
  // Reset stage and core status
  // --------------------------------------------------------------------------

  // core_up is built like a port gate, so it is low whenever the core gates
  // are closed.
  always_ff @(posedge clk) begin
    reset_n <= stage_rst_n;
    core_up <= sync_rst_n & stage_rst_n;
  end

  // --------------------------------------------------------------------------
  // Idle and active
  // --------------------------------------------------------------------------

  // A unit's busy flag lags its state by one cycle and the partition flag by
  // two, as do the pointer copies, so an entry is never out of view while it
  // passes from one place to the next.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= (unit_busy == 7'd0) & !partition_busy;
    end
  end

  // ACTIVE falls only once both ports have stopped at a frame boundary, and
  // a stopped port stays closed while ENABLE is 0.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (active) begin
      active <= enable | !payload_stopped | !amplitude_stopped;
    end else begin
      active <= enable & idle;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration copy
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_root   <= '0;
      cfg_weight <= '0;
      cfg_count  <= '0;
    end else if (!active & idle) begin
      cfg_root   <= root;
      cfg_weight <= weight;
      cfg_count  <= composition;
    end
  end

  // --------------------------------------------------------------------------
  // Error count
  // --------------------------------------------------------------------------

  always_comb begin
    error_sum = 5'd0;
    for (int engine = 0; engine < 16; engine++) begin
      error_sum = error_sum + {4'd0, partition_error[engine]};
    end
  end

  assign error_total = {1'b0, error_count} + {12'd0, error_pulses};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_pulses <= 5'd0;
    end else begin
      error_pulses <= error_sum;
    end
  end

  // The clearing write is a level for one AXI cycle, so the count is held at
  // zero for two core cycles.
  always_ff @(posedge clk) begin
    if (!reset_n | error_clear) begin
      error_count <= 16'd0;
    end else begin
      error_count <= error_total[16] ? COUNT_LIMIT : error_total[15:0];
    end
  end

endmodule
