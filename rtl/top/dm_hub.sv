// ============================================================================
// dm_hub.sv
// Equal-latency broadcast to and merge from the partitions
// ============================================================================

module dm_hub (
  input  logic                 clk,
  input  logic                 sync_rst_n,
  output logic                 stage_rst_n,

  // Index distributor
  input  logic [7:0]           idx_valid_in,
  input  logic                 idx_engine_in,
  input  logic [29:0]          idx_data_in,
  output logic [47:0]          idx_rptr_out,

  // Sequence gatherer
  input  logic [7:0]           seq_grant_in,
  input  logic                 seq_grant_engine_in,
  output logic                 seq_valid_out,
  output logic [39:0]          seq_data_out,
  output logic [47:0]          seq_wptr_out,

  // Sequence distributor
  input  logic [7:0]           dseq_valid_in,
  input  logic                 dseq_engine_in,
  input  logic [39:0]          dseq_data_in,
  output logic [47:0]          dseq_rptr_out,

  // Index gatherer
  input  logic [7:0]           didx_grant_in,
  input  logic                 didx_grant_engine_in,
  output logic                 didx_valid_out,
  output logic [29:0]          didx_data_out,
  output logic [47:0]          didx_wptr_out,

  // Table loader and run control
  input  logic                 tbl_valid_in,
  input  logic [9:0]           tbl_addr_in,
  input  logic [62:0]          tbl_data_in,
  input  logic [9:0]           cfg_root_in,
  input  logic [39:0]          cfg_weight_in,
  input  logic [19:0]          cfg_count_in,
  output logic                 stat_busy_out,
  output logic [15:0]          stat_error_out,

  // Partitions
  output logic [7:0]           idx_valid,
  output logic                 idx_engine,
  output logic [29:0]          idx_data,
  input  logic [7:0][5:0]      idx_rptr,
  output logic [7:0]           seq_grant,
  output logic                 seq_grant_engine,
  input  logic [7:0]           seq_valid,
  input  logic [7:0][39:0]     seq_data,
  input  logic [7:0][5:0]      seq_wptr,
  output logic [7:0]           dseq_valid,
  output logic                 dseq_engine,
  output logic [39:0]          dseq_data,
  input  logic [7:0][5:0]      dseq_rptr,
  output logic [7:0]           didx_grant,
  output logic                 didx_grant_engine,
  input  logic [7:0]           didx_valid,
  input  logic [7:0][29:0]     didx_data,
  input  logic [7:0][5:0]      didx_wptr,
  output logic                 tbl_valid,
  output logic [9:0]           tbl_addr,
  output logic [62:0]          tbl_data,
  output logic [9:0]           cfg_root,
  output logic [39:0]          cfg_weight,
  output logic [19:0]          cfg_count,
  input  logic [7:0]           stat_busy,
  input  logic [7:0][1:0]      stat_error
);

  logic        stage1_rst_n;
  logic        reset_n;
  logic [39:0] seq_merged;
  logic [29:0] didx_merged;

  // --------------------------------------------------------------------------
  // Core reset stages
  // --------------------------------------------------------------------------

  // Stage 2 drives the rst_n pin of every partition and the stage 3 register
  // of every spine unit, so spine and partitions leave reset on one edge.
  always_ff @(posedge clk) begin
    stage1_rst_n <= sync_rst_n;
    stage_rst_n  <= stage1_rst_n;
    reset_n      <= stage_rst_n;
  end

  // --------------------------------------------------------------------------
  // Answer merge
  // --------------------------------------------------------------------------

  // A partition drives zero data outside its granted slot.
  always_comb begin
    seq_merged  = '0;
    didx_merged = '0;
    for (int part = 0; part < 8; part++) begin
      seq_merged  = seq_merged | seq_data[part];
      didx_merged = didx_merged | didx_data[part];
    end
  end

  // --------------------------------------------------------------------------
  // Valid, grant and pointer registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idx_valid      <= '0;
      seq_grant      <= '0;
      dseq_valid     <= '0;
      didx_grant     <= '0;
      tbl_valid      <= 1'b0;
      seq_valid_out  <= 1'b0;
      didx_valid_out <= 1'b0;
      idx_rptr_out   <= '0;
      seq_wptr_out   <= '0;
      dseq_rptr_out  <= '0;
      didx_wptr_out  <= '0;
      stat_busy_out  <= 1'b0;
      stat_error_out <= '0;
    end else begin
      idx_valid      <= idx_valid_in;
      seq_grant      <= seq_grant_in;
      dseq_valid     <= dseq_valid_in;
      didx_grant     <= didx_grant_in;
      tbl_valid      <= tbl_valid_in;
      seq_valid_out  <= |seq_valid;
      didx_valid_out <= |didx_valid;
      idx_rptr_out   <= idx_rptr;
      seq_wptr_out   <= seq_wptr;
      dseq_rptr_out  <= dseq_rptr;
      didx_wptr_out  <= didx_wptr;
      stat_busy_out  <= |stat_busy;
      stat_error_out <= stat_error;
    end
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    idx_engine        <= idx_engine_in;
    idx_data          <= idx_data_in;
    seq_grant_engine  <= seq_grant_engine_in;
    dseq_engine       <= dseq_engine_in;
    dseq_data         <= dseq_data_in;
    didx_grant_engine <= didx_grant_engine_in;
    seq_data_out      <= seq_merged;
    didx_data_out     <= didx_merged;
    tbl_addr          <= tbl_addr_in;
    tbl_data          <= tbl_data_in;
    cfg_root          <= cfg_root_in;
    cfg_weight        <= cfg_weight_in;
    cfg_count         <= cfg_count_in;
  end

endmodule
