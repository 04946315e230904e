// ============================================================================
// dm_queue.sv
// Ring buffer of four entries with wrap-bit pointers
// ============================================================================

module dm_queue #(
  parameter int WIDTH = 30
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic [WIDTH-1:0] read_data,

  output logic [2:0]       write_pointer,
  output logic [2:0]       read_pointer,
  output logic [2:0]       count,
  output logic             empty
);

  logic [WIDTH-1:0] entries [4];
  logic             full;
  logic             accept_write;
  logic             accept_read;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  assign count        = write_pointer - read_pointer;
  assign empty        = write_pointer == read_pointer;
  assign full         = write_pointer == {~read_pointer[2], read_pointer[1:0]};
  assign accept_write = write && !full;
  assign accept_read  = read && !empty;

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (accept_write) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (accept_read) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (accept_write) begin
      entries[write_pointer[1:0]] <= write_data;
    end
  end

  assign read_data = entries[read_pointer[1:0]];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The reset register starts unknown, and a random start can hold it on for
  // an edge or two while the rest is still unknown. The checks therefore arm
  // only after three consecutive reset edges, which the shortest reset gives.
  // Nothing else reads these registers, and synthesis drops them.
  logic [1:0] reset_edges  = 2'd0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_edges <= reset_edges + {1'b0, reset_edges != 2'd3};
    end else begin
      reset_edges <= 2'd0;
    end
    if (reset && reset_edges == 2'd2) begin
      checks_armed <= 1'b1;
    end
  end

  occupancy_in_range : assert property (@(posedge clk) disable iff (reset || !checks_armed) count <= 3'd4);

endmodule
