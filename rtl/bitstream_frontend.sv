// ============================================================================
// bitstream_frontend.sv
// Bitstream input register, skid register and byte order
// ============================================================================

module bitstream_frontend (
  input  logic        clk,
  input  logic        core_reset,

  // Bitstream port
  input  logic [63:0] bs_tdata,
  input  logic [7:0]  bs_tkeep,
  input  logic        bs_tlast,
  input  logic        bs_tvalid,
  output logic        bs_tready,

  // Slice control
  input  logic        slice_start,
  input  logic        slice_active,

  // Words to the decoder
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [6:0]  word_bits,
  output logic        word_last,
  input  logic        word_ready
);

  logic        word_held;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic        stream_open;
  logic        ready_reg;

  logic        beat_accept;
  logic        word_take;
  logic        beat_move;
  logic        beat_drop;
  logic        beat_held;
  logic        stream_open_next;
  logic        beat_valid_next;
  logic [3:0]  beat_bytes;
  logic [63:0] beat_word;

  assign bs_tready   = ready_reg & ~core_reset;
  assign beat_accept = bs_tvalid & bs_tready;
  assign word_valid  = word_held & slice_active;
  assign word_take   = word_valid & word_ready;

  // Beats go to the decoder while the slice is active. A stream still open
  // after the slice has completed is read to its last beat and dropped.
  assign beat_move = beat_valid & slice_active & (~word_held | word_take);
  assign beat_drop = beat_valid & ~slice_active;
  assign beat_held = beat_valid & ~beat_move & ~beat_drop;

  assign stream_open_next = slice_start | (stream_open & ~(beat_valid & beat_last));
  assign beat_valid_next  = ~slice_start & (beat_accept | beat_held);

  // Ready stays low in the cycle after each accepted beat, so that the beat
  // after the last one of a stream is never taken before tlast is seen.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stream_open <= 1'b0;
      ready_reg   <= 1'b0;
    end else begin
      stream_open <= stream_open_next;
      ready_reg   <= stream_open_next & ~beat_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
      beat_data  <= '0;
      beat_keep  <= '0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      if (beat_accept) begin
        beat_data <= bs_tdata;
        beat_keep <= bs_tkeep;
        beat_last <= bs_tlast;
      end
    end
  end

  // Byte order and last-beat length
  always_comb begin
    beat_bytes = 4'd8;
    if (beat_last) begin
      beat_bytes = 4'd0;
      for (int k = 0; k < 8; k++) begin
        beat_bytes = beat_bytes + {3'd0, beat_keep[k]};
      end
    end
    for (int k = 0; k < 8; k++) begin
      beat_word[63-8*k -: 8] = (4'(k) < beat_bytes) ? beat_data[8*k +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_held  <= 1'b0;
      word_data  <= '0;
      word_bits  <= '0;
      word_last  <= 1'b0;
    end else begin
      if (slice_start | ~slice_active) begin
        word_held <= 1'b0;
      end else if (beat_move) begin
        word_held <= 1'b1;
      end else if (word_take) begin
        word_held <= 1'b0;
      end
      if (beat_move) begin
        word_data <= beat_word;
        word_bits <= {beat_bytes, 3'd0};
        word_last <= beat_last;
      end
    end
  end

endmodule
