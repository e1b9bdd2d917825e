// ============================================================================
// context_map_ram.sv
// Context map register file wrapper
// ============================================================================

module context_map_ram (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,

  input  logic        write_clock_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Port clock gates
  // Each port's pin has its own gate, enabled by a registered superset of
  // the port's access. The port enables still decide every access.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  // Port gate checks
  macro_gate_check u_read_gate_check (
    .clk         (clk),
    .test_mode   (test_mode),
    .access      (read_enable),
    .gate_enable (read_clock_enable)
  );

  macro_gate_check u_write_gate_check (
    .clk         (clk),
    .test_mode   (test_mode),
    .access      (write_enable),
    .gate_enable (write_clock_enable)
  );

  fakeregfile_128x64 u_regfile (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
