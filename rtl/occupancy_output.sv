// ============================================================================
// occupancy_output.sv
// Occupancy output queue with issue reservations
// ============================================================================

module occupancy_output #(
  parameter int LOOKAHEAD = 4
) (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        walk_issue,
  output logic        credit_available,

  input  logic        done_valid,
  input  logic [35:0] done_morton,
  input  logic [7:0]  done_occupancy,

  output logic [43:0] occ_data,
  output logic        occ_valid,
  input  logic        occ_ready,
  output logic        occ_stall
);

  function automatic int count_width(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int DEPTH = (LOOKAHEAD > 4) ? LOOKAHEAD : 4;
  localparam int WIDTH = count_width(DEPTH);

  logic [DEPTH-1:0][43:0] entry_data;
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       shifted_valid;
  logic [DEPTH-1:0]       write_select;
  logic [WIDTH-1:0]       claimed;
  logic                   dequeue;

  // Port
  assign occ_valid = entry_valid[0] & ~core_reset;
  assign occ_data  = entry_data[0];
  assign occ_stall = occ_valid & ~occ_ready;
  assign dequeue   = occ_valid & occ_ready;

  // Reservations
  // An entry is claimed from the walker's issue until its occupancy leaves.
  // The claim count is a register, so credit_available in the cycle after an
  // issue already counts it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      claimed <= '0;
    end else if (walk_issue & ~dequeue) begin
      claimed <= claimed + 1'b1;
    end else if (~walk_issue & dequeue) begin
      claimed <= claimed - 1'b1;
    end
  end

  assign credit_available = (claimed < WIDTH'(DEPTH));

  // Write position
  // Entry 0 is the head. A write goes to the first free entry after this
  // cycle's shift.
  assign shifted_valid = dequeue ? (entry_valid >> 1) : entry_valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_select[i] = done_valid & ~shifted_valid[i];
      end else begin
        write_select[i] = done_valid & ~shifted_valid[i] & shifted_valid[i-1];
      end
    end
  end

  // Shift queue
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (core_reset) begin
        entry_valid[i] <= 1'b0;
        entry_data[i]  <= '0;
      end else begin
        entry_valid[i] <= shifted_valid[i] | write_select[i];
        if (write_select[i]) begin
          entry_data[i] <= {done_morton, done_occupancy};
        end else if (dequeue & (i < DEPTH - 1)) begin
          entry_data[i] <= entry_data[(i < DEPTH - 1) ? i + 1 : i];
        end
      end
    end
  end

  // Reservation rules
  always_ff @(posedge clk) begin
    if (~core_reset) begin
      assert (~(done_valid & shifted_valid[DEPTH-1]));
      assert (~(walk_issue & ~credit_available));
    end
  end

endmodule
