// ============================================================================
// reset_xcheck_tb.sv
// Four-state check of control outputs across resets
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real PERIOD      = 1.25;
  localparam int  CORE_LENGTH = 2;
  localparam int  AXI_LENGTH  = 4;
  localparam int  SETTLE      = 40;
  localparam int  REPORTED    = 20;

  // Edges of the domain clock after release until the gates may open. Two
  // are the synchronizer's, and three (core) or two (AXI) pass the stages.
  localparam int  CORE_OPEN   = 5;
  localparam int  AXI_OPEN    = 4;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk;
  logic        axi_clk_en;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        pl_in_valid;
  logic        pl_in_ready;
  logic [31:0] pl_in_data;
  logic        pl_out_valid;
  logic        pl_out_ready;
  logic [31:0] pl_out_data;
  logic        amp_out_valid;
  logic        amp_out_ready;
  logic [31:0] amp_out_data;
  logic        amp_in_valid;
  logic        amp_in_ready;
  logic [31:0] amp_in_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  chubut_dm dut (
    .clk           (clk),
    .axi_clk_en    (axi_clk_en),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pl_in_valid   (pl_in_valid),
    .pl_in_ready   (pl_in_ready),
    .pl_in_data    (pl_in_data),
    .pl_out_valid  (pl_out_valid),
    .pl_out_ready  (pl_out_ready),
    .pl_out_data   (pl_out_data),
    .amp_out_valid (amp_out_valid),
    .amp_out_ready (amp_out_ready),
    .amp_out_data  (amp_out_data),
    .amp_in_valid  (amp_in_valid),
    .amp_in_ready  (amp_in_ready),
    .amp_in_data   (amp_in_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // --------------------------------------------------------------------------
  // Clock and AXI clock phase
  // --------------------------------------------------------------------------

  initial begin
    clk        = 1'b0;
    axi_clk_en = 1'b0;
  end

  always #(PERIOD / 2) clk = !clk;

  // axi_clk_en changes a quarter period after each edge, as from a register
  // of the clock controller. The clock gate passes the next edge when it was 1
  // during the low phase, so its value at an edge says whether axi_clk rises.
  always @(posedge clk) begin
    axi_clk_en <= #(PERIOD / 4) !axi_clk_en;
  end

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------

  initial begin
    core_rst_n    = 1'b1;
    axi_rst_n     = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    pl_in_valid   = 1'b0;
    pl_in_data    = '0;
    pl_out_ready  = 1'b1;
    amp_out_ready = 1'b1;
    amp_in_valid  = 1'b0;
    amp_in_data   = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Gate windows
  // --------------------------------------------------------------------------

  // A domain's outputs are checked from the first edge of its own clock at
  // which its reset is seen. Its gated outputs must read 0 from that edge
  // until the gates may open again.
  logic core_checked = 1'b0;
  logic core_closed  = 1'b0;
  int   core_edges   = 0;
  logic axi_checked  = 1'b0;
  logic axi_closed   = 1'b0;
  int   axi_edges    = 0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_checked = 1'b1;
      core_closed  = 1'b1;
      core_edges   = 0;
    end else if (core_closed) begin
      core_edges = core_edges + 1;
      if (core_edges == CORE_OPEN) begin
        core_closed = 1'b0;
      end
    end

    if (axi_clk_en) begin
      if (!axi_rst_n) begin
        axi_checked = 1'b1;
        axi_closed  = 1'b1;
        axi_edges   = 0;
      end else if (axi_closed) begin
        axi_edges = axi_edges + 1;
        if (axi_edges == AXI_OPEN) begin
          axi_closed = 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  localparam int SIGNALS = 12;

  string names [SIGNALS] = '{"pl_in_ready", "pl_out_valid", "amp_out_valid", "amp_in_ready",
                              "scan_out", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                              "s_axi_bresp", "s_axi_arready", "s_axi_rvalid", "s_axi_rresp"};
  int    counts[SIGNALS];
  string first [SIGNALS];
  string phase    = "power-up";
  int    samples  = 0;
  int    failures = 0;

  initial begin
    for (int index = 0; index < SIGNALS; index++) counts[index] = 0;
  end

  task automatic report(input int index, input string problem, input logic [15:0] value);
    if (counts[index] == 0) begin
      first[index] = $sformatf("%0.3f ns in %s, %s (%b)", $realtime, phase, problem, value);
    end
    counts[index] = counts[index] + 1;
    failures      = failures + 1;
    if (failures <= REPORTED) begin
      $display("ERROR %0.3f ns, %s: %s is %s (%b)", $realtime, phase, names[index], problem, value);
    end
  endtask

  task automatic known(input int index, input logic [15:0] value);
    if ((^value) === 1'bx) begin
      report(index, "unknown", value);
    end
  endtask

  task automatic closed(input int index, input logic value);
    if (value !== 1'b0) begin
      report(index, "not 0 behind a closed gate", {15'd0, value});
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      samples = samples + 1;
      known(0, pl_in_ready);
      known(1, pl_out_valid);
      known(2, amp_out_valid);
      known(3, amp_in_ready);
      known(4, scan_out);
    end
    if (core_closed) begin
      closed(0, pl_in_ready);
      closed(1, pl_out_valid);
      closed(2, amp_out_valid);
      closed(3, amp_in_ready);
    end
    if (axi_checked) begin
      samples = samples + 1;
      known(5, s_axi_awready);
      known(6, s_axi_wready);
      known(7, s_axi_bvalid);
      known(8, s_axi_bresp);
      known(9, s_axi_arready);
      known(10, s_axi_rvalid);
      known(11, s_axi_rresp);
    end
    if (axi_closed) begin
      closed(5, s_axi_awready);
      closed(6, s_axi_wready);
      closed(7, s_axi_bvalid);
      closed(9, s_axi_arready);
      closed(10, s_axi_rvalid);
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequence
  // --------------------------------------------------------------------------

  int offset_ps = 400;
  int parity    = 1;

  // The reset is asserted offset_ps after an edge, in a cycle whose next
  // edge is an axi_clk edge when parity is 1. The offset must lie after the
  // axi_clk_en update at a quarter period.
  task automatic pulse(input string name, input logic core, input logic axi);
    do begin
      @(posedge clk);
      #(offset_ps / 1000.0);
    end while (axi_clk_en !== parity[0]);
    phase = name;
    if (core) core_rst_n = 1'b0;
    if (axi)  axi_rst_n  = 1'b0;
    for (int cycle = 1; cycle <= AXI_LENGTH; cycle++) begin
      @(posedge clk);
      #(offset_ps / 1000.0);
      if (cycle == CORE_LENGTH) core_rst_n = 1'b1;
      if (cycle == AXI_LENGTH)  axi_rst_n  = 1'b1;
    end
    repeat (SETTLE) @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("offset_ps=%d", offset_ps));
    void'($value$plusargs("parity=%d", parity));

    // Both domains hold X until their first reset, so power-up takes both.
    repeat (3) @(posedge clk);
    pulse("power-up, both resets", 1'b1, 1'b1);
    pulse("core reset alone", 1'b1, 1'b0);
    pulse("AXI reset alone", 1'b0, 1'b1);
    pulse("both resets", 1'b1, 1'b1);

    if (!core_checked || !axi_checked || samples == 0) begin
      $display("ERROR no output was checked");
      failures = failures + 1;
    end
    for (int index = 0; index < SIGNALS; index++) begin
      if (counts[index] != 0) begin
        $display("SIGNAL %s fails in %0d samples, first at %s", names[index], counts[index], first[index]);
      end
    end
    $display("checked %0d samples of the outputs, offset %0d ps, parity %0d", samples, offset_ps, parity);
    $display("FIGURE reset_xcheck_failures %0d", failures);
    $display("RESET XCHECK %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
