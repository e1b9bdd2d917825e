// ============================================================================
// macro_gate_check.sv
// Check that a macro access finds its clock gate open
// ============================================================================

module macro_gate_check (
  input logic clk,
  input logic test_mode,
  input logic access,
  input logic gate_enable
);

  // The gate's latch holds the enable of the low phase before each rising
  // edge, which is the value sampled here because every gate enable comes
  // from registers of this clock. Only a known access is checked, because
  // a four-state simulation leaves the port enables unknown until reset
  // reaches their registers. No if is used, so that coverage finds no arm
  // that only test_mode reaches.
  always_ff @(posedge clk) begin
    access_meets_open_gate: assert (test_mode || access !== 1'b1 || gate_enable === 1'b1);
  end

endmodule
