// ============================================================================
// dm_axi_regs.sv
// AXI4-Lite register file on the AXI clock
// ============================================================================

module dm_axi_regs (
  input  logic        axi_clk,
  input  logic        sync_rst_n,

  // AXI4-Lite
  // Address bits 1:0 are ignored, as every register is a whole word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_awaddr,
  input  logic [7:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // Core status
  input  logic        active,
  input  logic        idle,
  input  logic        core_up,
  input  logic [15:0] error_count,

  // Configuration
  output logic        enable,
  output logic [19:0] composition,
  output logic [9:0]  root,
  output logic [39:0] weight,
  output logic        error_clear,

  // Table loader, four-phase handshake
  output logic        table_request,
  output logic [9:0]  table_address,
  output logic [62:0] table_data,
  input  logic        table_acknowledge
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [5:0] CTRL          = 6'h00;
  localparam logic [5:0] STATUS        = 6'h01;
  localparam logic [5:0] COMPOSITION   = 6'h02;
  localparam logic [5:0] ROOT          = 6'h03;
  localparam logic [5:0] WEIGHT01      = 6'h04;
  localparam logic [5:0] WEIGHT23      = 6'h05;
  localparam logic [5:0] TABLE_DATA_LO = 6'h06;
  localparam logic [5:0] TABLE_DATA_HI = 6'h07;
  localparam logic [5:0] TABLE_WRITE   = 6'h08;
  localparam logic [5:0] ERROR_COUNT   = 6'h09;
  localparam logic [5:0] ID            = 6'h0A;

  localparam logic [31:0] RESET_COMPOSITION = 32'h0204_0608;
  localparam logic [31:0] RESET_ROOT        = 32'h0000_03B0;
  localparam logic [31:0] RESET_WEIGHT01    = 32'h000F_0069;
  localparam logic [31:0] RESET_WEIGHT23    = 32'h0001_0003;
  localparam logic [31:0] ID_VALUE          = 32'h444D_0102;

  localparam logic [1:0]  OKAY              = 2'b00;
  localparam logic [1:0]  SLVERR            = 2'b10;

  logic        stage1_rst_n;
  logic        reset_n;
  logic        gate;

  logic        write_ready;
  logic        write_taken;
  logic [5:0]  write_register;
  logic        write_error;
  logic        table_accepted;
  logic        response_pending;
  logic        read_ready;
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic        read_taken;
  logic [5:0]  read_register;

  logic [31:0] composition_word;
  logic [31:0] root_word;
  logic [31:0] weight01_word;
  logic [31:0] weight23_word;
  logic [31:0] data_lo_word;
  logic [31:0] data_hi_word;
  logic [31:0] status_word;
  logic [31:0] read_word;
  logic [31:0] write_current;
  logic [31:0] write_word;
  logic        response_valid;
  logic        read_valid;
  logic        read_error;

  // --------------------------------------------------------------------------
  // Reset stages and port gate
  // --------------------------------------------------------------------------

  // The gate equals stage 1 AND stage 2: it closes one edge after the
  // synchronizer and opens one edge before the logic runs. The write
  // response and read data valids are also ANDed with the synchronizer's
  // output, which falls as soon as axi_rst_n does, because a slave drives
  // BVALID and RVALID low during reset (AMBA AXI protocol specification,
  // Section A3.1.2). They still rise only at an edge.
  always_ff @(posedge axi_clk) begin
    stage1_rst_n <= sync_rst_n;
    reset_n      <= stage1_rst_n;
    gate         <= sync_rst_n & stage1_rst_n;
  end

  // --------------------------------------------------------------------------
  // Register contents
  // --------------------------------------------------------------------------

  assign composition_word = {3'd0, composition[19:15], 3'd0, composition[14:10],
                             3'd0, composition[9:5], 3'd0, composition[4:0]};
  assign root_word        = {22'd0, root};
  assign weight01_word    = {6'd0, weight[19:10], 6'd0, weight[9:0]};
  assign weight23_word    = {6'd0, weight[39:30], 6'd0, weight[29:20]};
  assign data_lo_word     = table_data[31:0];
  assign data_hi_word     = {1'b0, table_data[62:32]};
  assign status_word      = {28'd0, table_request, !core_up, !idle, active};

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // Address and data are taken together. A table write is accepted only
  // while the core is stopped, idle and out of reset, and the previous
  // handshake has finished.
  assign s_axi_awready    = write_ready & gate;
  assign s_axi_wready     = write_ready & gate;
  assign write_taken      = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign write_register   = s_axi_awaddr[7:2];
  assign s_axi_bvalid     = response_valid & gate & sync_rst_n;
  assign s_axi_bresp      = write_response & {2{gate}};
  assign response_pending = response_valid | table_request;
  assign table_accepted   = !enable & !active & idle & core_up & !table_acknowledge;

  always_comb begin
    case (write_register)
      CTRL, COMPOSITION, ROOT, WEIGHT01, WEIGHT23,
      TABLE_DATA_LO, TABLE_DATA_HI, ERROR_COUNT: write_error = 1'b0;
      TABLE_WRITE:                               write_error = !table_accepted;
      default:                                   write_error = 1'b1;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= s_axi_awvalid & s_axi_wvalid & !write_ready & !response_pending;
    end
  end

  // Each write merges its strobed bytes into the current contents.
  always_comb begin
    case (write_register)
      CTRL:          write_current = {31'd0, enable};
      COMPOSITION:   write_current = composition_word;
      ROOT:          write_current = root_word;
      WEIGHT01:      write_current = weight01_word;
      WEIGHT23:      write_current = weight23_word;
      TABLE_DATA_LO: write_current = data_lo_word;
      TABLE_DATA_HI: write_current = data_hi_word;
      default:       write_current = 32'd0;
    endcase
    for (int lane = 0; lane < 4; lane++) begin
      write_word[8*lane +: 8] = s_axi_wstrb[lane] ? s_axi_wdata[8*lane +: 8] : write_current[8*lane +: 8];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      enable      <= 1'b0;
      composition <= {RESET_COMPOSITION[28:24], RESET_COMPOSITION[20:16],
                      RESET_COMPOSITION[12:8], RESET_COMPOSITION[4:0]};
      root        <= RESET_ROOT[9:0];
      weight      <= {RESET_WEIGHT23[25:16], RESET_WEIGHT23[9:0],
                      RESET_WEIGHT01[25:16], RESET_WEIGHT01[9:0]};
      table_data  <= '0;
      error_clear <= 1'b0;
    end else begin
      error_clear <= write_taken & (write_register == ERROR_COUNT);
      if (write_taken) begin
        case (write_register)
          CTRL:          enable            <= write_word[0];
          COMPOSITION:   composition       <= {write_word[28:24], write_word[20:16],
                                               write_word[12:8], write_word[4:0]};
          ROOT:          root              <= write_word[9:0];
          WEIGHT01:      weight[19:0]      <= {write_word[25:16], write_word[9:0]};
          WEIGHT23:      weight[39:20]     <= {write_word[25:16], write_word[9:0]};
          TABLE_DATA_LO: table_data[31:0]  <= write_word;
          TABLE_DATA_HI: table_data[62:32] <= write_word[30:0];
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      table_address <= '0;
    end else if (write_taken & (write_register == TABLE_WRITE) & table_accepted) begin
      table_address <= s_axi_wdata[9:0];
    end
  end

  // --------------------------------------------------------------------------
  // Table handshake and write response
  // --------------------------------------------------------------------------

  // A core reset while the row is on its way gives SLVERR. The request then
  // falls while the core gates are still closed, so the loader never sees a
  // stale request when it leaves reset.
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      table_request  <= 1'b0;
      response_valid <= 1'b0;
      write_response <= OKAY;
    end else if (table_request) begin
      if (!core_up | table_acknowledge) begin
        table_request  <= 1'b0;
        response_valid <= 1'b1;
        write_response <= core_up ? OKAY : SLVERR;
      end
    end else if (write_taken) begin
      table_request  <= (write_register == TABLE_WRITE) & !write_error;
      response_valid <= (write_register != TABLE_WRITE) | write_error;
      write_response <= write_error ? SLVERR : OKAY;
    end else if (s_axi_bvalid & s_axi_bready) begin
      response_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  assign s_axi_arready = read_ready & gate;
  assign s_axi_rvalid  = read_valid & gate & sync_rst_n;
  assign s_axi_rresp   = read_response & {2{gate}};
  assign read_taken    = s_axi_arready & s_axi_arvalid;
  assign read_register = s_axi_araddr[7:2];

  always_comb begin
    read_error = 1'b0;
    case (read_register)
      CTRL:          read_word = {31'd0, enable};
      STATUS:        read_word = status_word;
      COMPOSITION:   read_word = composition_word;
      ROOT:          read_word = root_word;
      WEIGHT01:      read_word = weight01_word;
      WEIGHT23:      read_word = weight23_word;
      TABLE_DATA_LO: read_word = data_lo_word;
      TABLE_DATA_HI: read_word = data_hi_word;
      TABLE_WRITE:   read_word = 32'd0;
      ERROR_COUNT:   read_word = {16'd0, error_count};
      ID:            read_word = ID_VALUE;
      default: begin
        read_word  = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      read_ready  <= 1'b0;
      read_valid  <= 1'b0;
      read_response <= OKAY;
    end else begin
      read_ready <= s_axi_arvalid & !read_ready & !read_valid;
      if (read_taken) begin
        read_valid  <= 1'b1;
        read_response <= read_error ? SLVERR : OKAY;
      end else if (s_axi_rvalid & s_axi_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_taken) begin
      s_axi_rdata <= read_word;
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

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      reset_edges <= reset_edges + {1'b0, reset_edges != 2'd3};
    end else begin
      reset_edges <= 2'd0;
    end
    if (!reset_n && reset_edges == 2'd2) begin
      checks_armed <= 1'b1;
    end
  end

  one_write_open : assert property (@(posedge axi_clk) disable iff (!reset_n || !checks_armed)
                                    !(response_valid & table_request));

endmodule
