// ============================================================================
// read_write_check.sv
// Check that no read data of a row under write is used
// ============================================================================

module read_write_check #(
  parameter int ROW_WIDTH = 7
) (
  input logic                 clk,
  input logic                 core_reset,
  input logic                 read,
  input logic [ROW_WIDTH-1:0] read_row,
  input logic                 write,
  input logic [ROW_WIDTH-1:0] write_row,
  input logic                 data_used
);

  // The register file models return unknown data for a read of the row
  // written in the same cycle. That data arrives one cycle later, when the
  // lane must not use it. No if is used, so that coverage finds no arm
  // that only a failure reaches.
  logic met_write;

  always_ff @(posedge clk) begin
    met_write <= read & write & (read_row == write_row);
  end

  always_ff @(posedge clk) begin
    unknown_data_unused: assert (core_reset || met_write !== 1'b1 || data_used !== 1'b1);
  end

endmodule
