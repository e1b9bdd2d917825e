// ============================================================================
// pattern_former.sv
// Eight 9-bit neighbour patterns per node
// ============================================================================

module pattern_former (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        nbr_valid,
  input  logic [35:0] nbr_morton,
  input  logic [3:0]  nbr_depth,
  input  logic [26:0] nbr_bits,

  output logic        pat_valid,
  output logic [35:0] pat_morton,
  output logic [3:0]  pat_depth,
  output logic [71:0] pat_patterns
);

  // Bit of n(dx, dy, dz) for offsets given as 0, 1, 2 for -1, 0, +1
  function automatic int neighbour(input int dx, input int dy, input int dz);
    neighbour = dz*9 + dy*3 + dx;
  endfunction

  logic [71:0] patterns;

  for (genvar i = 0; i < 8; i++) begin : lane
    // Outward offset along each axis, and the one behind
    localparam int SX = (i % 2 == 1) ? 2 : 0;
    localparam int SY = ((i / 2) % 2 == 1) ? 2 : 0;
    localparam int SZ = (i / 4 == 1) ? 2 : 0;
    localparam int BX = 2 - SX;
    localparam int BY = 2 - SY;
    localparam int BZ = 2 - SZ;

    logic [1:0] behind;

    assign behind = {1'b0, nbr_bits[neighbour(BX, 1, 1)]} +
                    {1'b0, nbr_bits[neighbour(1, BY, 1)]} +
                    {1'b0, nbr_bits[neighbour(1, 1, BZ)]};

    assign patterns[9*i+8] = nbr_bits[neighbour(SX, SY, SZ)];
    assign patterns[9*i+7] = nbr_bits[neighbour(SX, SY, 1)];
    assign patterns[9*i+6] = nbr_bits[neighbour(SX, 1, SZ)];
    assign patterns[9*i+5] = nbr_bits[neighbour(1, SY, SZ)];
    assign patterns[9*i+4] = nbr_bits[neighbour(SX, 1, 1)];
    assign patterns[9*i+3] = nbr_bits[neighbour(1, SY, 1)];
    assign patterns[9*i+2] = nbr_bits[neighbour(1, 1, SZ)];
    assign patterns[9*i+1 -: 2] = behind;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pat_valid    <= 1'b0;
      pat_morton   <= '0;
      pat_depth    <= '0;
      pat_patterns <= '0;
    end else begin
      pat_valid    <= nbr_valid;
      pat_morton   <= nbr_morton;
      pat_depth    <= nbr_depth;
      pat_patterns <= patterns;
    end
  end

endmodule
