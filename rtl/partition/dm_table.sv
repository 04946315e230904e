// ============================================================================
// dm_table.sv
// One table copy in four gated SRAM banks
// ============================================================================

module dm_table (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [62:0] read_data,

  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [62:0] write_data
);

  logic [9:0]  address;
  logic [3:0]  bank_select;
  logic [3:0]  bank_clock;
  logic [63:0] bank_data [4];
  logic [1:0]  read_bank;

  // --------------------------------------------------------------------------
  // Bank select
  // --------------------------------------------------------------------------

  // Table loads and engine reads never meet. The write takes priority.
  assign address = write_enable ? write_address : read_address;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_select[bank] = (write_enable || read_enable) && address[9:8] == 2'(bank);
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  dm_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (bank_select[0]),
    .test_enable (test_mode),
    .gated_clk   (bank_clock[0])
  );

  dm_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (bank_select[1]),
    .test_enable (test_mode),
    .gated_clk   (bank_clock[1])
  );

  dm_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (bank_select[2]),
    .test_enable (test_mode),
    .gated_clk   (bank_clock[2])
  );

  dm_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (bank_select[3]),
    .test_enable (test_mode),
    .gated_clk   (bank_clock[3])
  );

  dm_sram_256x64 u_bank0 (
    .clk          (bank_clock[0]),
    .chip_enable  (bank_select[0]),
    .write_enable (write_enable),
    .address      (address[7:0]),
    .write_data   ({1'b0, write_data}),
    .read_data    (bank_data[0])
  );

  dm_sram_256x64 u_bank1 (
    .clk          (bank_clock[1]),
    .chip_enable  (bank_select[1]),
    .write_enable (write_enable),
    .address      (address[7:0]),
    .write_data   ({1'b0, write_data}),
    .read_data    (bank_data[1])
  );

  dm_sram_256x64 u_bank2 (
    .clk          (bank_clock[2]),
    .chip_enable  (bank_select[2]),
    .write_enable (write_enable),
    .address      (address[7:0]),
    .write_data   ({1'b0, write_data}),
    .read_data    (bank_data[2])
  );

  dm_sram_256x64 u_bank3 (
    .clk          (bank_clock[3]),
    .chip_enable  (bank_select[3]),
    .write_enable (write_enable),
    .address      (address[7:0]),
    .write_data   ({1'b0, write_data}),
    .read_data    (bank_data[3])
  );

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    read_bank <= read_address[9:8];
  end

  // Bit 63 of every row is stored as 0 and has no reader.
  /* verilator lint_off UNUSEDSIGNAL */
  assign read_data = bank_data[read_bank][62:0];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
