// ============================================================================
// dm_partition.sv
// Hardened partition with matcher and dematcher engines
// ============================================================================

module dm_partition #(
  parameter int ENGINE_PAIRS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  // Scan pins have no RTL load until the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                scan_out,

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
  output logic [ENGINE_PAIRS-1:0]   stat_error
);

  localparam int P = ENGINE_PAIRS;

  // Registered inputs
  logic                reset;
  logic                idx_valid_q;
  logic                idx_engine_q;
  logic [29:0]         idx_data_q;
  logic                seq_grant_q;
  logic                seq_grant_engine_q;
  logic                dseq_valid_q;
  logic                dseq_engine_q;
  logic [39:0]         dseq_data_q;
  logic                didx_grant_q;
  logic                didx_grant_engine_q;
  logic                tbl_valid_q;
  logic [9:0]          tbl_addr_q;
  logic [62:0]         tbl_data_q;
  logic [9:0]          cfg_root_q;
  logic [39:0]         cfg_weight_q;
  logic [19:0]         cfg_count_q;

  // Next values of the registered outputs
  logic [3*P-1:0]      idx_rptr_next;
  logic                seq_valid_next;
  logic [39:0]         seq_data_next;
  logic [3*P-1:0]      seq_wptr_next;
  logic [3*P-1:0]      dseq_rptr_next;
  logic                didx_valid_next;
  logic [29:0]         didx_data_next;
  logic [3*P-1:0]      didx_wptr_next;
  logic                stat_busy_next;
  logic [P-1:0]        stat_error_next;

  // Queue ends, one element per engine
  logic [P-1:0]        seq_granted;
  logic [P-1:0]        seq_empty;
  logic [P-1:0][39:0]  seq_head;
  logic [P-1:0]        didx_granted;
  logic [P-1:0]        didx_empty;
  logic [P-1:0][29:0]  didx_head;
  logic [P-1:0]        idx_empty;
  logic [P-1:0]        dseq_empty;
  logic [P-1:0]        matcher_busy;
  logic [P-1:0]        dematcher_busy;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched in the layout. Until then scan_out is tied low.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  dm_part_port #(
    .ENGINE_PAIRS (P)
  ) u_port (
    .clk                 (clk),
    .rst_n               (rst_n),
    .idx_valid           (idx_valid),
    .idx_engine          (idx_engine),
    .idx_data            (idx_data),
    .idx_rptr            (idx_rptr),
    .seq_grant           (seq_grant),
    .seq_grant_engine    (seq_grant_engine),
    .seq_valid           (seq_valid),
    .seq_data            (seq_data),
    .seq_wptr            (seq_wptr),
    .dseq_valid          (dseq_valid),
    .dseq_engine         (dseq_engine),
    .dseq_data           (dseq_data),
    .dseq_rptr           (dseq_rptr),
    .didx_grant          (didx_grant),
    .didx_grant_engine   (didx_grant_engine),
    .didx_valid          (didx_valid),
    .didx_data           (didx_data),
    .didx_wptr           (didx_wptr),
    .tbl_valid           (tbl_valid),
    .tbl_addr            (tbl_addr),
    .tbl_data            (tbl_data),
    .cfg_root            (cfg_root),
    .cfg_weight          (cfg_weight),
    .cfg_count           (cfg_count),
    .stat_busy           (stat_busy),
    .stat_error          (stat_error),
    .reset               (reset),
    .idx_valid_q         (idx_valid_q),
    .idx_engine_q        (idx_engine_q),
    .idx_data_q          (idx_data_q),
    .seq_grant_q         (seq_grant_q),
    .seq_grant_engine_q  (seq_grant_engine_q),
    .dseq_valid_q        (dseq_valid_q),
    .dseq_engine_q       (dseq_engine_q),
    .dseq_data_q         (dseq_data_q),
    .didx_grant_q        (didx_grant_q),
    .didx_grant_engine_q (didx_grant_engine_q),
    .tbl_valid_q         (tbl_valid_q),
    .tbl_addr_q          (tbl_addr_q),
    .tbl_data_q          (tbl_data_q),
    .cfg_root_q          (cfg_root_q),
    .cfg_weight_q        (cfg_weight_q),
    .cfg_count_q         (cfg_count_q),
    .idx_rptr_next       (idx_rptr_next),
    .seq_valid_next      (seq_valid_next),
    .seq_data_next       (seq_data_next),
    .seq_wptr_next       (seq_wptr_next),
    .dseq_rptr_next      (dseq_rptr_next),
    .didx_valid_next     (didx_valid_next),
    .didx_data_next      (didx_data_next),
    .didx_wptr_next      (didx_wptr_next),
    .stat_busy_next      (stat_busy_next),
    .stat_error_next     (stat_error_next)
  );

  // --------------------------------------------------------------------------
  // Engines and their queues
  // --------------------------------------------------------------------------

  for (genvar engine = 0; engine < P; engine++) begin : g_engine

    logic        idx_write;
    logic        idx_read;
    logic [29:0] idx_head;
    logic        seq_write;
    logic [39:0] seq_entry;
    logic [2:0]  seq_count;
    logic        dseq_write;
    logic        dseq_read;
    logic [39:0] dseq_head;
    logic        didx_write;
    logic [29:0] didx_entry;
    logic [2:0]  didx_count;

    // Matcher
    assign idx_write           = idx_valid_q && idx_engine_q == 1'(engine);
    assign seq_granted[engine] = seq_grant_q && seq_grant_engine_q == 1'(engine);

    // Each side of a queue uses only its own pointer ends.
    /* verilator lint_off PINCONNECTEMPTY */
    dm_queue #(
      .WIDTH (30)
    ) u_idx_queue (
      .clk           (clk),
      .reset         (reset),
      .write         (idx_write),
      .write_data    (idx_data_q),
      .read          (idx_read),
      .read_data     (idx_head),
      .write_pointer (),
      .read_pointer  (idx_rptr_next[3*engine +: 3]),
      .count         (),
      .empty         (idx_empty[engine])
    );

    dm_matcher u_matcher (
      .clk            (clk),
      .reset          (reset),
      .test_mode      (test_mode),
      .root           (cfg_root_q),
      .weights        (cfg_weight_q),
      .table_write    (tbl_valid_q),
      .table_address  (tbl_addr_q),
      .table_data     (tbl_data_q),
      .index_ready    (!idx_empty[engine]),
      .index          (idx_head),
      .index_read     (idx_read),
      .sequence_count (seq_count),
      .sequence_write (seq_write),
      .sequence_data  (seq_entry),
      .busy           (matcher_busy[engine])
    );

    dm_queue #(
      .WIDTH (40)
    ) u_seq_queue (
      .clk           (clk),
      .reset         (reset),
      .write         (seq_write),
      .write_data    (seq_entry),
      .read          (seq_granted[engine]),
      .read_data     (seq_head[engine]),
      .write_pointer (seq_wptr_next[3*engine +: 3]),
      .read_pointer  (),
      .count         (seq_count),
      .empty         (seq_empty[engine])
    );

    // Dematcher
    assign dseq_write           = dseq_valid_q && dseq_engine_q == 1'(engine);
    assign didx_granted[engine] = didx_grant_q && didx_grant_engine_q == 1'(engine);

    dm_queue #(
      .WIDTH (40)
    ) u_dseq_queue (
      .clk           (clk),
      .reset         (reset),
      .write         (dseq_write),
      .write_data    (dseq_data_q),
      .read          (dseq_read),
      .read_data     (dseq_head),
      .write_pointer (),
      .read_pointer  (dseq_rptr_next[3*engine +: 3]),
      .count         (),
      .empty         (dseq_empty[engine])
    );

    dm_dematcher u_dematcher (
      .clk            (clk),
      .reset          (reset),
      .test_mode      (test_mode),
      .root           (cfg_root_q),
      .weights        (cfg_weight_q),
      .counts         (cfg_count_q),
      .table_write    (tbl_valid_q),
      .table_address  (tbl_addr_q),
      .table_data     (tbl_data_q),
      .sequence_ready (!dseq_empty[engine]),
      .sequence_data  (dseq_head),
      .sequence_read  (dseq_read),
      .index_count    (didx_count),
      .index_write    (didx_write),
      .index          (didx_entry),
      .error          (stat_error_next[engine]),
      .busy           (dematcher_busy[engine])
    );

    dm_queue #(
      .WIDTH (30)
    ) u_didx_queue (
      .clk           (clk),
      .reset         (reset),
      .write         (didx_write),
      .write_data    (didx_entry),
      .read          (didx_granted[engine]),
      .read_data     (didx_head[engine]),
      .write_pointer (didx_wptr_next[3*engine +: 3]),
      .read_pointer  (),
      .count         (didx_count),
      .empty         (didx_empty[engine])
    );
    /* verilator lint_on PINCONNECTEMPTY */

  end

  // --------------------------------------------------------------------------
  // Grant answers
  // --------------------------------------------------------------------------

  // A grant to an empty queue answers with valid and data at 0. The top
  // merges the answers of all partitions with an OR.
  always_comb begin
    seq_valid_next  = 1'b0;
    seq_data_next   = '0;
    didx_valid_next = 1'b0;
    didx_data_next  = '0;
    for (int engine = 0; engine < P; engine++) begin
      if (seq_granted[engine] && !seq_empty[engine]) begin
        seq_valid_next = 1'b1;
        seq_data_next  = seq_head[engine];
      end
      if (didx_granted[engine] && !didx_empty[engine]) begin
        didx_valid_next = 1'b1;
        didx_data_next  = didx_head[engine];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign stat_busy_next = !(&idx_empty) || !(&seq_empty) || !(&dseq_empty) || !(&didx_empty)
                          || (|matcher_busy) || (|dematcher_busy);

endmodule
