// ============================================================================
// gate_activity.sv
// Clock gate activity at every macro clock pin
// ============================================================================

module gate_activity (
  input logic clk,
  input logic core_reset,
  input logic test_mode,
  input logic gate_enable,
  input logic access,
  input logic gated_clk
);

  // Edges of a core reset in which a gate may still pass the clock. Every
  // gate enable is a register, or an OR of registers, that the first edge
  // with core_reset high clears (the pending flags, lane_write, init_busy,
  // table_busy, pat_valid and bank_gate). That first edge itself uses the
  // enable latched before it, so it alone may pass.
  localparam int unsigned RESET_SETTLE = 1;

  longint unsigned free_edges    = 0;
  longint unsigned free_accesses = 0;
  longint unsigned free_opens    = 0;
  longint unsigned free_passes   = 0;
  longint unsigned reset_edges   = 0;
  longint unsigned reset_opens   = 0;
  longint unsigned reset_passes  = 0;
  longint unsigned late_passes   = 0;
  int unsigned     reset_edge    = 0;
  logic            reset_seen    = 1'b0;

  // Edges at the wrapper's inputs
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_seen  <= 1'b1;
      reset_edge  <= reset_edge + 1;
      reset_edges <= reset_edges + 1;
      reset_opens <= reset_opens + 64'(gate_enable | test_mode);
    end else begin
      reset_edge <= 0;
      if (reset_seen) begin
        free_edges    <= free_edges + 1;
        free_accesses <= free_accesses + 64'(access);
        free_opens    <= free_opens + 64'(gate_enable | test_mode);
      end
    end
  end

  // Edges at the macro pin
  // Both blocks run on the same edge, so this one reads the counters and
  // the core reset from before it.
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      reset_passes <= reset_passes + 1;
      if (reset_edge >= RESET_SETTLE && !test_mode) begin
        late_passes <= late_passes + 1;
      end
    end else if (reset_seen) begin
      free_passes <= free_passes + 1;
    end
  end

  final begin
    $display("GATE ACTIVITY %m free_edges %0d free_accesses %0d free_opens %0d free_passes %0d reset_edges %0d reset_opens %0d reset_passes %0d late_passes %0d",
             free_edges, free_accesses, free_opens, free_passes, reset_edges, reset_opens, reset_passes, late_passes);
  end

endmodule

// ----------------------------------------------------------------------------
// Attachment to the macro wrappers
// ----------------------------------------------------------------------------

bind atlas_bank_ram gate_activity u_clk_activity (
  .clk         (clk),
  .core_reset  (ocd_tb.dut.core_reset),
  .test_mode   (test_mode),
  .gate_enable (clock_enable),
  .access      (enable),
  .gated_clk   (gated_clk)
);

bind context_map_ram gate_activity u_rclk_activity (
  .clk         (clk),
  .core_reset  (ocd_tb.dut.core_reset),
  .test_mode   (test_mode),
  .gate_enable (read_clock_enable),
  .access      (read_enable),
  .gated_clk   (read_clk)
);

bind context_map_ram gate_activity u_wclk_activity (
  .clk         (clk),
  .core_reset  (ocd_tb.dut.core_reset),
  .test_mode   (test_mode),
  .gate_enable (write_clock_enable),
  .access      (write_enable),
  .gated_clk   (write_clk)
);

bind prob_state_ram gate_activity u_rclk_activity (
  .clk         (clk),
  .core_reset  (ocd_tb.dut.core_reset),
  .test_mode   (test_mode),
  .gate_enable (read_clock_enable),
  .access      (read_enable),
  .gated_clk   (read_clk)
);

bind prob_state_ram gate_activity u_wclk_activity (
  .clk         (clk),
  .core_reset  (ocd_tb.dut.core_reset),
  .test_mode   (test_mode),
  .gate_enable (write_clock_enable),
  .access      (write_enable),
  .gated_clk   (write_clk)
);
