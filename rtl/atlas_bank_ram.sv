// ============================================================================
// atlas_bank_ram.sv
// Atlas bank wrapper of fakeram7_256x32
// ============================================================================

module atlas_bank_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Both controls are active high. Read data is valid in the cycle after an
  // enabled cycle only, so every reader takes it in that cycle.
  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
