// ============================================================================
// atlas_bank_ram.sv
// Atlas bank wrapper of fakeram7_256x32
// ============================================================================

module atlas_bank_ram (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Macro clock gate
  // The gate only saves the clock pin's energy. The enable is a registered
  // superset of the access, so the macro's own enable still decides it.
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Gate check
  macro_gate_check u_gate_check (
    .clk         (clk),
    .test_mode   (test_mode),
    .access      (enable),
    .gate_enable (clock_enable)
  );

  // Both controls are active high. Read data is valid in the cycle after an
  // enabled cycle only, so every reader takes it in that cycle.
  fakeram7_256x32 u_ram (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
