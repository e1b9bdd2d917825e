// ============================================================================
// reset_sync.sv
// Two-register reset synchronizer
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Neither register has an asynchronous clear, so assertion and release
  // both take effect on a clock edge.
  always_ff @(posedge clk) begin
    first_stage  <= reset_n;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
