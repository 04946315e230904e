// ============================================================================
// dm_reset_sync.sv
// Reset synchronizer with asynchronous assertion
// ============================================================================

module dm_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic test_mode,
  output logic synced_reset_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In test mode the pin drives the reset directly, so scan can control it.
  assign synced_reset_n = test_mode ? raw_reset_n : stages[1];

endmodule
