// ============================================================================
// ICGx1_ASAP7_75t_L.sv
// Simulation model of the kit clock gate cell
// ============================================================================

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_gate;

  always_latch begin
    if (!CLK) begin
      open_gate = ENA || SE;
    end
  end

  assign GCLK = CLK && open_gate;

endmodule
