// ============================================================================
// dm_table_loader.sv
// Broadcasts one table row to every partition
// ============================================================================

module dm_table_loader (
  input  logic        clk,
  input  logic        stage_rst_n,

  // Register file, four-phase handshake
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic [62:0] request_data,
  output logic        acknowledge,

  // Hub
  output logic        tbl_valid,
  output logic [9:0]  tbl_addr,
  output logic [62:0] tbl_data,

  // Run control
  output logic        busy
);

  logic       reset_n;
  logic [1:0] passing;
  logic       start;

  // --------------------------------------------------------------------------
  // Reset stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    reset_n <= stage_rst_n;
  end

  // --------------------------------------------------------------------------
  // Broadcast
  // --------------------------------------------------------------------------

  // The row is copied when the request is first seen, so an AXI reset that
  // clears the register file cannot change a row in flight.
  assign start = request & !acknowledge & !tbl_valid & (passing == 2'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      tbl_addr <= request_address;
      tbl_data <= request_data;
    end
  end

  // The row is in the hub register in the cycle after tbl_valid and in every
  // partition input register in the cycle after that. The acknowledge rises
  // when it has left them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tbl_valid   <= 1'b0;
      passing     <= 2'd0;
      acknowledge <= 1'b0;
    end else begin
      tbl_valid <= start;
      passing   <= {passing[0], tbl_valid};
      if (passing[1]) begin
        acknowledge <= 1'b1;
      end else if (!request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Busy flag
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= request | tbl_valid | (passing != 2'd0) | acknowledge;
    end
  end

endmodule
