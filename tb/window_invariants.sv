// ============================================================================
// window_invariants.sv
// Window invariants behind three redundant terms
// ============================================================================

module window_invariants (
  input logic       clk,
  input logic       core_reset,
  input logic       pat_valid,
  input logic [7:0] lane_write,
  input logic [2:0] next_lane
);

  // Pattern spacing
  // A node's fetch takes two cycles, and its patterns leave the atlas only
  // from a second cycle that no other fetch overlaps, so patterns arrive at
  // least two cycles apart.
  logic pat_valid_before = 1'b0;

  always @(posedge clk) begin
    if (!core_reset) begin
      patterns_two_cycles_apart: assert (!(pat_valid && pat_valid_before));
    end
    pat_valid_before <= pat_valid;
  end

  // Lanes
  // A map request waits only behind a held write. A held write follows a
  // map read in the write cycle, the next patterns are two cycles away and
  // the lane writes again eight cycles later, so no request ever meets a
  // held write, and its block on the map grants never acts. The writer has
  // issued its own probability read, so a write cycle always opens the
  // probability read gate for the next cycle, whatever slots it serves.
  for (genvar l = 0; l < 8; l++) begin : lane_checks
    always @(posedge clk) begin
      if (!core_reset) begin
        no_request_beside_held_write: assert (!(lanes[l].held_write && ((|lanes[l].map_wait) || pat_valid)));
        writer_read_issued: assert (!lane_write[l] || lanes[l].prob_issued[lanes[l].writer]);

        // A lane from 2 up stages its node's word by bin 0 and takes any rule 3
        // re-read at least four cycles before the cycle that selects it, so it
        // never stages in that cycle.
        if (l >= 2) begin
          no_stage_in_select_cycle: assert (!(lanes[l].stage_load && next_lane == 3'(l)));
        end
      end
    end
  end

endmodule

bind lookahead_window window_invariants window_invariants_probe (
  .clk        (clk),
  .core_reset (core_reset),
  .pat_valid  (pat_valid),
  .lane_write (lane_write),
  .next_lane  (next_lane)
);
