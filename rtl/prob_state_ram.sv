// ============================================================================
// prob_state_ram.sv
// Probability state register file wrapper
// ============================================================================

module prob_state_ram (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [5:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_64x64 u_regfile (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
