// ============================================================================
// chubut_dm.sv
// Top level: spine units and eight partitions
// ============================================================================

module chubut_dm (
  // Clock, resets and scan
  input  logic        clk,
  input  logic        axi_clk_en,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // North: payload
  input  logic        pl_in_valid,
  output logic        pl_in_ready,
  input  logic [31:0] pl_in_data,
  output logic        pl_out_valid,
  input  logic        pl_out_ready,
  output logic [31:0] pl_out_data,

  // South: amplitudes
  output logic        amp_out_valid,
  input  logic        amp_out_ready,
  output logic [31:0] amp_out_data,
  input  logic        amp_in_valid,
  output logic        amp_in_ready,
  input  logic [31:0] amp_in_data,

  // East: AXI4-Lite
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // Clocks and resets
  logic              axi_clk;
  logic              core_sync_rst_n;
  logic              axi_sync_rst_n;
  logic              core_stage_rst_n;

  // Register file
  logic              enable;
  logic [19:0]       composition;
  logic [9:0]        root;
  logic [39:0]       weight;
  logic              error_clear;
  logic              table_request;
  logic [9:0]        table_address;
  logic [62:0]       table_data;
  logic              table_acknowledge;

  // Run control
  logic              active;
  logic              idle;
  logic              core_up;
  logic [15:0]       error_count;
  logic              payload_stopped;
  logic              amplitude_stopped;
  logic              north_busy;
  logic              south_busy;
  logic              index_distributor_busy;
  logic              sequence_gatherer_busy;
  logic              sequence_distributor_busy;
  logic              index_gatherer_busy;
  logic              table_busy;
  logic [9:0]        cfg_root;
  logic [39:0]       cfg_weight;
  logic [19:0]       cfg_count;

  // North end
  logic              payload_valid;
  logic [31:0]       payload_data;
  logic              payload_take;
  logic              recovered_valid;
  logic [31:0]       recovered_data;
  logic              recovered_ready;
  logic [7:0]        idx_valid;
  logic              idx_engine;
  logic [29:0]       idx_data;
  logic [7:0]        didx_grant;
  logic              didx_grant_engine;

  // South end
  logic              amplitude_valid;
  logic [31:0]       amplitude_data;
  logic              amplitude_take;
  logic              shaped_valid;
  logic [31:0]       shaped_data;
  logic              shaped_ready;
  logic [7:0]        seq_grant;
  logic              seq_grant_engine;
  logic [7:0]        dseq_valid;
  logic              dseq_engine;
  logic [39:0]       dseq_data;

  // Table loader
  logic              tbl_valid;
  logic [9:0]        tbl_addr;
  logic [62:0]       tbl_data;

  // Hub to spine
  logic [15:0][2:0]  idx_rptr_copy;
  logic [15:0][2:0]  seq_wptr_copy;
  logic [15:0][2:0]  dseq_rptr_copy;
  logic [15:0][2:0]  didx_wptr_copy;
  logic              seq_answer_valid;
  logic [39:0]       seq_answer_data;
  logic              didx_answer_valid;
  logic [29:0]       didx_answer_data;
  logic              partition_busy;
  logic [15:0]       partition_error;

  // Hub to partitions
  logic [7:0]        hub_idx_valid;
  logic              hub_idx_engine;
  logic [29:0]       hub_idx_data;
  logic [7:0]        hub_seq_grant;
  logic              hub_seq_grant_engine;
  logic [7:0]        hub_dseq_valid;
  logic              hub_dseq_engine;
  logic [39:0]       hub_dseq_data;
  logic [7:0]        hub_didx_grant;
  logic              hub_didx_grant_engine;
  logic              hub_tbl_valid;
  logic [9:0]        hub_tbl_addr;
  logic [62:0]       hub_tbl_data;
  logic [9:0]        hub_cfg_root;
  logic [39:0]       hub_cfg_weight;
  logic [19:0]       hub_cfg_count;

  // Partitions to hub
  logic [7:0][5:0]   part_idx_rptr;
  logic [7:0]        part_seq_valid;
  logic [7:0][39:0]  part_seq_data;
  logic [7:0][5:0]   part_seq_wptr;
  logic [7:0][5:0]   part_dseq_rptr;
  logic [7:0]        part_didx_valid;
  logic [7:0][29:0]  part_didx_data;
  logic [7:0][5:0]   part_didx_wptr;
  logic [7:0]        part_stat_busy;
  logic [7:0][1:0]   part_stat_error;

  // --------------------------------------------------------------------------
  // Clocks and reset synchronizers
  // --------------------------------------------------------------------------

  dm_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

  dm_reset_sync u_core_reset_sync (
    .clk            (clk),
    .raw_reset_n    (core_rst_n),
    .test_mode      (test_mode),
    .synced_reset_n (core_sync_rst_n)
  );

  dm_reset_sync u_axi_reset_sync (
    .clk            (axi_clk),
    .raw_reset_n    (axi_rst_n),
    .test_mode      (test_mode),
    .synced_reset_n (axi_sync_rst_n)
  );

  // The chains are stitched after synthesis. Until then scan_out is tied low
  // and the partition scan outputs are left open.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Register file and table loader
  // --------------------------------------------------------------------------

  dm_axi_regs u_axi_regs (
    .axi_clk           (axi_clk),
    .sync_rst_n        (axi_sync_rst_n),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .active            (active),
    .idle              (idle),
    .core_up           (core_up),
    .error_count       (error_count),
    .enable            (enable),
    .composition       (composition),
    .root              (root),
    .weight            (weight),
    .error_clear       (error_clear),
    .table_request     (table_request),
    .table_address     (table_address),
    .table_data        (table_data),
    .table_acknowledge (table_acknowledge)
  );

  dm_table_loader u_table_loader (
    .clk             (clk),
    .stage_rst_n     (core_stage_rst_n),
    .request         (table_request),
    .request_address (table_address),
    .request_data    (table_data),
    .acknowledge     (table_acknowledge),
    .tbl_valid       (tbl_valid),
    .tbl_addr        (tbl_addr),
    .tbl_data        (tbl_data),
    .busy            (table_busy)
  );

  // --------------------------------------------------------------------------
  // Run control
  // --------------------------------------------------------------------------

  dm_run_control u_run_control (
    .clk               (clk),
    .sync_rst_n        (core_sync_rst_n),
    .stage_rst_n       (core_stage_rst_n),
    .enable            (enable),
    .root              (root),
    .weight            (weight),
    .composition       (composition),
    .error_clear       (error_clear),
    .active            (active),
    .idle              (idle),
    .core_up           (core_up),
    .error_count       (error_count),
    .payload_stopped   (payload_stopped),
    .amplitude_stopped (amplitude_stopped),
    .unit_busy         ({north_busy, south_busy, index_distributor_busy,
                         sequence_gatherer_busy, sequence_distributor_busy,
                         index_gatherer_busy, table_busy}),
    .partition_busy    (partition_busy),
    .partition_error   (partition_error),
    .cfg_root          (cfg_root),
    .cfg_weight        (cfg_weight),
    .cfg_count         (cfg_count)
  );

  // --------------------------------------------------------------------------
  // North end
  // --------------------------------------------------------------------------

  dm_north_port u_north_port (
    .clk          (clk),
    .sync_rst_n   (core_sync_rst_n),
    .stage_rst_n  (core_stage_rst_n),
    .pl_in_valid  (pl_in_valid),
    .pl_in_ready  (pl_in_ready),
    .pl_in_data   (pl_in_data),
    .pl_out_valid (pl_out_valid),
    .pl_out_ready (pl_out_ready),
    .pl_out_data  (pl_out_data),
    .word_valid   (payload_valid),
    .word_data    (payload_data),
    .word_take    (payload_take),
    .result_valid (recovered_valid),
    .result_data  (recovered_data),
    .result_ready (recovered_ready),
    .active       (active),
    .enable       (enable),
    .stopped      (payload_stopped),
    .busy         (north_busy)
  );

  dm_index_distributor u_index_distributor (
    .clk          (clk),
    .stage_rst_n  (core_stage_rst_n),
    .word_valid   (payload_valid),
    .word_data    (payload_data),
    .word_take    (payload_take),
    .read_pointer (idx_rptr_copy),
    .idx_valid    (idx_valid),
    .idx_engine   (idx_engine),
    .idx_data     (idx_data),
    .busy         (index_distributor_busy)
  );

  dm_index_gatherer u_index_gatherer (
    .clk               (clk),
    .stage_rst_n       (core_stage_rst_n),
    .write_pointer     (didx_wptr_copy),
    .didx_grant        (didx_grant),
    .didx_grant_engine (didx_grant_engine),
    .answer_valid      (didx_answer_valid),
    .answer_data       (didx_answer_data),
    .word_valid        (recovered_valid),
    .word_data         (recovered_data),
    .word_ready        (recovered_ready),
    .busy              (index_gatherer_busy)
  );

  // --------------------------------------------------------------------------
  // South end
  // --------------------------------------------------------------------------

  dm_south_port u_south_port (
    .clk           (clk),
    .sync_rst_n    (core_sync_rst_n),
    .stage_rst_n   (core_stage_rst_n),
    .amp_in_valid  (amp_in_valid),
    .amp_in_ready  (amp_in_ready),
    .amp_in_data   (amp_in_data),
    .amp_out_valid (amp_out_valid),
    .amp_out_ready (amp_out_ready),
    .amp_out_data  (amp_out_data),
    .word_valid    (amplitude_valid),
    .word_data     (amplitude_data),
    .word_take     (amplitude_take),
    .result_valid  (shaped_valid),
    .result_data   (shaped_data),
    .result_ready  (shaped_ready),
    .active        (active),
    .enable        (enable),
    .stopped       (amplitude_stopped),
    .busy          (south_busy)
  );

  dm_sequence_gatherer u_sequence_gatherer (
    .clk              (clk),
    .stage_rst_n      (core_stage_rst_n),
    .write_pointer    (seq_wptr_copy),
    .seq_grant        (seq_grant),
    .seq_grant_engine (seq_grant_engine),
    .answer_valid     (seq_answer_valid),
    .answer_data      (seq_answer_data),
    .word_valid       (shaped_valid),
    .word_data        (shaped_data),
    .word_ready       (shaped_ready),
    .busy             (sequence_gatherer_busy)
  );

  dm_sequence_distributor u_sequence_distributor (
    .clk          (clk),
    .stage_rst_n  (core_stage_rst_n),
    .word_valid   (amplitude_valid),
    .word_data    (amplitude_data),
    .word_take    (amplitude_take),
    .read_pointer (dseq_rptr_copy),
    .dseq_valid   (dseq_valid),
    .dseq_engine  (dseq_engine),
    .dseq_data    (dseq_data),
    .busy         (sequence_distributor_busy)
  );

  // --------------------------------------------------------------------------
  // Hub
  // --------------------------------------------------------------------------

  dm_hub u_hub (
    .clk                  (clk),
    .sync_rst_n           (core_sync_rst_n),
    .stage_rst_n          (core_stage_rst_n),
    .idx_valid_in         (idx_valid),
    .idx_engine_in        (idx_engine),
    .idx_data_in          (idx_data),
    .idx_rptr_out         (idx_rptr_copy),
    .seq_grant_in         (seq_grant),
    .seq_grant_engine_in  (seq_grant_engine),
    .seq_valid_out        (seq_answer_valid),
    .seq_data_out         (seq_answer_data),
    .seq_wptr_out         (seq_wptr_copy),
    .dseq_valid_in        (dseq_valid),
    .dseq_engine_in       (dseq_engine),
    .dseq_data_in         (dseq_data),
    .dseq_rptr_out        (dseq_rptr_copy),
    .didx_grant_in        (didx_grant),
    .didx_grant_engine_in (didx_grant_engine),
    .didx_valid_out       (didx_answer_valid),
    .didx_data_out        (didx_answer_data),
    .didx_wptr_out        (didx_wptr_copy),
    .tbl_valid_in         (tbl_valid),
    .tbl_addr_in          (tbl_addr),
    .tbl_data_in          (tbl_data),
    .cfg_root_in          (cfg_root),
    .cfg_weight_in        (cfg_weight),
    .cfg_count_in         (cfg_count),
    .stat_busy_out        (partition_busy),
    .stat_error_out       (partition_error),
    .idx_valid            (hub_idx_valid),
    .idx_engine           (hub_idx_engine),
    .idx_data             (hub_idx_data),
    .idx_rptr             (part_idx_rptr),
    .seq_grant            (hub_seq_grant),
    .seq_grant_engine     (hub_seq_grant_engine),
    .seq_valid            (part_seq_valid),
    .seq_data             (part_seq_data),
    .seq_wptr             (part_seq_wptr),
    .dseq_valid           (hub_dseq_valid),
    .dseq_engine          (hub_dseq_engine),
    .dseq_data            (hub_dseq_data),
    .dseq_rptr            (part_dseq_rptr),
    .didx_grant           (hub_didx_grant),
    .didx_grant_engine    (hub_didx_grant_engine),
    .didx_valid           (part_didx_valid),
    .didx_data            (part_didx_data),
    .didx_wptr            (part_didx_wptr),
    .tbl_valid            (hub_tbl_valid),
    .tbl_addr             (hub_tbl_addr),
    .tbl_data             (hub_tbl_data),
    .cfg_root             (hub_cfg_root),
    .cfg_weight           (hub_cfg_weight),
    .cfg_count            (hub_cfg_count),
    .stat_busy            (part_stat_busy),
    .stat_error           (part_stat_error)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  // Partition p is numbered w1, e1, w2, e2, w3, e3, w4, e4 and holds channels
  // 2p and 2p + 1 of every stream.
  /* verilator lint_off PINCONNECTEMPTY */
  dm_partition u_part_w1 (
    .clk               (clk),
    .rst_n             (core_stage_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1:0]),
    .scan_out          (),
    .idx_valid         (hub_idx_valid[0]),
    .idx_engine        (hub_idx_engine),
    .idx_data          (hub_idx_data),
    .idx_rptr          (part_idx_rptr[0]),
    .seq_grant         (hub_seq_grant[0]),
    .seq_grant_engine  (hub_seq_grant_engine),
    .seq_valid         (part_seq_valid[0]),
    .seq_data          (part_seq_data[0]),
    .seq_wptr          (part_seq_wptr[0]),
    .dseq_valid        (hub_dseq_valid[0]),
    .dseq_engine       (hub_dseq_engine),
    .dseq_data         (hub_dseq_data),
    .dseq_rptr         (part_dseq_rptr[0]),
    .didx_grant        (hub_didx_grant[0]),
    .didx_grant_engine (hub_didx_grant_engine),
    .didx_valid        (part_didx_valid[0]),
    .didx_data         (part_didx_data[0]),
    .didx_wptr         (part_didx_wptr[0]),
    .tbl_valid         (hub_tbl_valid),
    .tbl_addr          (hub_tbl_addr),
    .tbl_data          (hub_tbl_data),
    .cfg_root          (hub_cfg_root),
    .cfg_weight        (hub_cfg_weight),
    .cfg_count         (hub_cfg_count),
    .stat_busy         (part_stat_busy[0]),
    .stat_error        (part_stat_error[0])
  );

  dm_partition u_part_e1 (
    .clk               (clk),
    .rst_n             (core_stage_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:2]),
    .scan_out          (),
    .idx_valid         (hub_idx_valid[1]),
    .idx_engine        (hub_idx_engine),
    .idx_data          (hub_idx_data),
    .idx_rptr          (part_idx_rptr[1]),
    .seq_grant         (hub_seq_grant[1]),
    .seq_grant_engine  (hub_seq_grant_engine),
    .seq_valid         (part_seq_valid[1]),
    .seq_data          (part_seq_data[1]),
    .seq_wptr          (part_seq_wptr[1]),
    .dseq_valid        (hub_dseq_valid[1]),
    .dseq_engine       (hub_dseq_engine),
    .dseq_data         (hub_dseq_data),
    .dseq_rptr         (part_dseq_rptr[1]),
    .didx_grant        (hub_didx_grant[1]),
    .didx_grant_engine (hub_didx_grant_engine),
    .didx_valid        (part_didx_valid[1]),
    .didx_data         (part_didx_data[1]),
    .didx_wptr         (part_didx_wptr[1]),
    .tbl_valid         (hub_tbl_valid),
    .tbl_addr          (hub_tbl_addr),
    .tbl_data          (hub_tbl_data),
    .cfg_root          (hub_cfg_root),
    .cfg_weight        (hub_cfg_weight),
    .cfg_count         (hub_cfg_count),
    .stat_busy         (part_stat_busy[1]),
    .stat_error        (part_stat_error[1])
  );

  dm_partition u_part_w2 (
    .clk               (clk),
    .rst_n             (core_stage_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (),
    .idx_valid         (hub_idx_valid[2]),
    .idx_engine        (hub_idx_engine),
    .idx_data          (hub_idx_data),
    .idx_rptr          (part_idx_rptr[2]),
    .seq_grant         (hub_seq_grant[2]),
    .seq_grant_engine  (hub_seq_grant_engine),
    .seq_valid         (part_seq_valid[2]),
    .seq_data          (part_seq_data[2]),
    .seq_wptr          (part_seq_wptr[2]),
    .dseq_valid        (hub_dseq_valid[2]),
    .dseq_engine       (hub_dseq_engine),
    .dseq_data         (hub_dseq_data),
    .dseq_rptr         (part_dseq_rptr[2]),
    .didx_grant        (hub_didx_grant[2]),
    .didx_grant_engine (hub_didx_grant_engine),
    .didx_valid        (part_didx_valid[2]),
    .didx_data         (part_didx_data[2]),
    .didx_wptr         (part_didx_wptr[2]),
    .tbl_valid         (hub_tbl_valid),
    .tbl_addr          (hub_tbl_addr),
    .tbl_data          (hub_tbl_data),
    .cfg_root          (hub_cfg_root),
    .cfg_weight        (hub_cfg_weight),
    .cfg_count         (hub_cfg_count),
    .stat_busy         (part_stat_busy[2]),
    .stat_error        (part_stat_error[2])
  );

  dm_partition u_part_e2 (
    .clk               (clk),
    .rst_n             (core_stage_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (),
    .idx_valid         (hub_idx_valid[3]),
    .idx_engine        (hub_idx_engine),
    .idx_data          (hub_idx_data),
    .idx_rptr          (part_idx_rptr[3]),
    .seq_grant         (hub_seq_grant[3]),
    .seq_grant_engine  (hub_seq_grant_engine),
    .seq_valid         (part_seq_valid[3]),
    .seq_data          (part_seq_data[3]),
    .seq_wptr          (part_seq_wptr[3]),
    .dseq_valid        (hub_dseq_valid[3]),
    .dseq_engine       (hub_dseq_engine),
    .dseq_data         (hub_dseq_data),
    .dseq_rptr         (part_dseq_rptr[3]),
    .didx_grant        (hub_didx_grant[3]),
    .didx_grant_engine (hub_didx_grant_engine),
    .didx_valid        (part_didx_valid[3]),
    .didx_data         (part_didx_data[3]),
    .didx_wptr         (part_didx_wptr[3]),
    .tbl_valid         (hub_tbl_valid),
    .tbl_addr          (hub_tbl_addr),
    .tbl_data          (hub_tbl_data),
    .cfg_root          (hub_cfg_root),
    .cfg_weight        (hub_cfg_weight),
    .cfg_count         (hub_cfg_count),
    .stat_busy         (part_stat_busy[3]),
    .stat_error        (part_stat_error[3])
  );

  dm_partition u_part_w3 (
    .clk               (clk),
    .rst_n             (core_stage_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[9:8]),
    .scan_out          (),
    .idx_valid         (hub_idx_valid[4]),
    .idx_engine        (hub_idx_engine),
    .idx_data          (hub_idx_data),
    .idx_rptr          (part_idx_rptr[4]),
    .seq_grant         (hub_seq_grant[4]),
    .seq_grant_engine  (hub_seq_grant_engine),
    .seq_valid         (part_seq_valid[4]),
    .seq_data          (part_seq_data[4]),
    .seq_wptr          (part_seq_wptr[4]),
    .dseq_valid        (hub_dseq_valid[4]),
    .dseq_engine       (hub_dseq_engine),
    .dseq_data         (hub_dseq_data),
    .dseq_rptr         (part_dseq_rptr[4]),
    .didx_grant        (hub_didx_grant[4]),
    .didx_grant_engine (hub_didx_grant_engine),
    .didx_valid        (part_didx_valid[4]),
    .didx_data         (part_didx_data[4]),
    .didx_wptr         (part_didx_wptr[4]),
    .tbl_valid         (hub_tbl_valid),
    .tbl_addr          (hub_tbl_addr),
    .tbl_data          (hub_tbl_data),
    .cfg_root          (hub_cfg_root),
    .cfg_weight        (hub_cfg_weight),
    .cfg_count         (hub_cfg_count),
    .stat_busy         (part_stat_busy[4]),
    .stat_error        (part_stat_error[4])
  );

  dm_partition u_part_e3 (
    .clk               (clk),
    .rst_n             (core_stage_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:10]),
    .scan_out          (),
    .idx_valid         (hub_idx_valid[5]),
    .idx_engine        (hub_idx_engine),
    .idx_data          (hub_idx_data),
    .idx_rptr          (part_idx_rptr[5]),
    .seq_grant         (hub_seq_grant[5]),
    .seq_grant_engine  (hub_seq_grant_engine),
    .seq_valid         (part_seq_valid[5]),
    .seq_data          (part_seq_data[5]),
    .seq_wptr          (part_seq_wptr[5]),
    .dseq_valid        (hub_dseq_valid[5]),
    .dseq_engine       (hub_dseq_engine),
    .dseq_data         (hub_dseq_data),
    .dseq_rptr         (part_dseq_rptr[5]),
    .didx_grant        (hub_didx_grant[5]),
    .didx_grant_engine (hub_didx_grant_engine),
    .didx_valid        (part_didx_valid[5]),
    .didx_data         (part_didx_data[5]),
    .didx_wptr         (part_didx_wptr[5]),
    .tbl_valid         (hub_tbl_valid),
    .tbl_addr          (hub_tbl_addr),
    .tbl_data          (hub_tbl_data),
    .cfg_root          (hub_cfg_root),
    .cfg_weight        (hub_cfg_weight),
    .cfg_count         (hub_cfg_count),
    .stat_busy         (part_stat_busy[5]),
    .stat_error        (part_stat_error[5])
  );

  dm_partition u_part_w4 (
    .clk               (clk),
    .rst_n             (core_stage_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[13:12]),
    .scan_out          (),
    .idx_valid         (hub_idx_valid[6]),
    .idx_engine        (hub_idx_engine),
    .idx_data          (hub_idx_data),
    .idx_rptr          (part_idx_rptr[6]),
    .seq_grant         (hub_seq_grant[6]),
    .seq_grant_engine  (hub_seq_grant_engine),
    .seq_valid         (part_seq_valid[6]),
    .seq_data          (part_seq_data[6]),
    .seq_wptr          (part_seq_wptr[6]),
    .dseq_valid        (hub_dseq_valid[6]),
    .dseq_engine       (hub_dseq_engine),
    .dseq_data         (hub_dseq_data),
    .dseq_rptr         (part_dseq_rptr[6]),
    .didx_grant        (hub_didx_grant[6]),
    .didx_grant_engine (hub_didx_grant_engine),
    .didx_valid        (part_didx_valid[6]),
    .didx_data         (part_didx_data[6]),
    .didx_wptr         (part_didx_wptr[6]),
    .tbl_valid         (hub_tbl_valid),
    .tbl_addr          (hub_tbl_addr),
    .tbl_data          (hub_tbl_data),
    .cfg_root          (hub_cfg_root),
    .cfg_weight        (hub_cfg_weight),
    .cfg_count         (hub_cfg_count),
    .stat_busy         (part_stat_busy[6]),
    .stat_error        (part_stat_error[6])
  );

  dm_partition u_part_e4 (
    .clk               (clk),
    .rst_n             (core_stage_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:14]),
    .scan_out          (),
    .idx_valid         (hub_idx_valid[7]),
    .idx_engine        (hub_idx_engine),
    .idx_data          (hub_idx_data),
    .idx_rptr          (part_idx_rptr[7]),
    .seq_grant         (hub_seq_grant[7]),
    .seq_grant_engine  (hub_seq_grant_engine),
    .seq_valid         (part_seq_valid[7]),
    .seq_data          (part_seq_data[7]),
    .seq_wptr          (part_seq_wptr[7]),
    .dseq_valid        (hub_dseq_valid[7]),
    .dseq_engine       (hub_dseq_engine),
    .dseq_data         (hub_dseq_data),
    .dseq_rptr         (part_dseq_rptr[7]),
    .didx_grant        (hub_didx_grant[7]),
    .didx_grant_engine (hub_didx_grant_engine),
    .didx_valid        (part_didx_valid[7]),
    .didx_data         (part_didx_data[7]),
    .didx_wptr         (part_didx_wptr[7]),
    .tbl_valid         (hub_tbl_valid),
    .tbl_addr          (hub_tbl_addr),
    .tbl_data          (hub_tbl_data),
    .cfg_root          (hub_cfg_root),
    .cfg_weight        (hub_cfg_weight),
    .cfg_count         (hub_cfg_count),
    .stat_busy         (part_stat_busy[7]),
    .stat_error        (part_stat_error[7])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
