// ============================================================================
// dm_part_port.sv
// Boundary registers of the partition pins
// ============================================================================

module dm_part_port #(
  parameter int ENGINE_PAIRS = 2
) (
  input  logic                      clk,

  // Pins
  input  logic                      rst_n,
  input  logic                      idx_valid,
  input  logic                      idx_engine,
  input  logic [29:0]               idx_data,
  output logic [3*ENGINE_PAIRS-1:0] idx_rptr,
  input  logic                      seq_grant,
  input  logic                      seq_grant_engine,
  output logic                      seq_valid,
  output logic [39:0]               seq_data,
  output logic [3*ENGINE_PAIRS-1:0] seq_wptr,
  input  logic                      dseq_valid,
  input  logic                      dseq_engine,
  input  logic [39:0]               dseq_data,
  output logic [3*ENGINE_PAIRS-1:0] dseq_rptr,
  input  logic                      didx_grant,
  input  logic                      didx_grant_engine,
  output logic                      didx_valid,
  output logic [29:0]               didx_data,
  output logic [3*ENGINE_PAIRS-1:0] didx_wptr,
  input  logic                      tbl_valid,
  input  logic [9:0]                tbl_addr,
  input  logic [62:0]               tbl_data,
  input  logic [9:0]                cfg_root,
  input  logic [39:0]               cfg_weight,
  input  logic [19:0]               cfg_count,
  output logic                      stat_busy,
  output logic [ENGINE_PAIRS-1:0]   stat_error,

  // Registered inputs
  output logic                      reset,
  output logic                      idx_valid_q,
  output logic                      idx_engine_q,
  output logic [29:0]               idx_data_q,
  output logic                      seq_grant_q,
  output logic                      seq_grant_engine_q,
  output logic                      dseq_valid_q,
  output logic                      dseq_engine_q,
  output logic [39:0]               dseq_data_q,
  output logic                      didx_grant_q,
  output logic                      didx_grant_engine_q,
  output logic                      tbl_valid_q,
  output logic [9:0]                tbl_addr_q,
  output logic [62:0]               tbl_data_q,
  output logic [9:0]                cfg_root_q,
  output logic [39:0]               cfg_weight_q,
  output logic [19:0]               cfg_count_q,

  // Next values of the registered outputs
  input  logic [3*ENGINE_PAIRS-1:0] idx_rptr_next,
  input  logic                      seq_valid_next,
  input  logic [39:0]               seq_data_next,
  input  logic [3*ENGINE_PAIRS-1:0] seq_wptr_next,
  input  logic [3*ENGINE_PAIRS-1:0] dseq_rptr_next,
  input  logic                      didx_valid_next,
  input  logic [29:0]               didx_data_next,
  input  logic [3*ENGINE_PAIRS-1:0] didx_wptr_next,
  input  logic                      stat_busy_next,
  input  logic [ENGINE_PAIRS-1:0]   stat_error_next
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      idx_valid_q  <= 1'b0;
      seq_grant_q  <= 1'b0;
      dseq_valid_q <= 1'b0;
      didx_grant_q <= 1'b0;
      tbl_valid_q  <= 1'b0;
    end else begin
      idx_valid_q  <= idx_valid;
      seq_grant_q  <= seq_grant;
      dseq_valid_q <= dseq_valid;
      didx_grant_q <= didx_grant;
      tbl_valid_q  <= tbl_valid;
    end
  end

  always_ff @(posedge clk) begin
    idx_engine_q        <= idx_engine;
    idx_data_q          <= idx_data;
    seq_grant_engine_q  <= seq_grant_engine;
    dseq_engine_q       <= dseq_engine;
    dseq_data_q         <= dseq_data;
    didx_grant_engine_q <= didx_grant_engine;
    tbl_addr_q          <= tbl_addr;
    tbl_data_q          <= tbl_data;
    cfg_root_q          <= cfg_root;
    cfg_weight_q        <= cfg_weight;
    cfg_count_q         <= cfg_count;
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  // The answer data resets with its valid, so it is 0 whenever valid is 0,
  // also after a grant that was taken just before a reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      idx_rptr   <= '0;
      seq_valid  <= 1'b0;
      seq_wptr   <= '0;
      dseq_rptr  <= '0;
      didx_valid <= 1'b0;
      didx_wptr  <= '0;
      stat_busy  <= 1'b0;
      stat_error <= '0;
      seq_data   <= '0;
      didx_data  <= '0;
    end else begin
      idx_rptr   <= idx_rptr_next;
      seq_valid  <= seq_valid_next;
      seq_wptr   <= seq_wptr_next;
      dseq_rptr  <= dseq_rptr_next;
      didx_valid <= didx_valid_next;
      didx_wptr  <= didx_wptr_next;
      stat_busy  <= stat_busy_next;
      stat_error <= stat_error_next;
      seq_data   <= seq_data_next;
      didx_data  <= didx_data_next;
    end
  end

endmodule
