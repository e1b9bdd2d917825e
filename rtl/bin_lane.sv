// ============================================================================
// bin_lane.sv
// One lane's tables, adaptation and write-back
// ============================================================================

module bin_lane (
  input  logic        clk,
  input  logic        test_mode,

  // Macro clock gate enables
  input  logic        map_read_gate,
  input  logic        prob_read_gate,
  input  logic        write_gate,

  // Context map read
  input  logic        map_read,
  input  logic [6:0]  map_read_row,
  output logic [63:0] map_read_data,

  // Probability read
  input  logic        prob_read,
  input  logic [5:0]  prob_read_row,
  output logic [63:0] prob_read_data,

  // Write-back of the lane's bin, its map write held for one cycle when
  // map_write_back is low
  input  logic        write_back,
  input  logic        map_write_back,
  input  logic        write_bin,
  input  logic [1:0]  write_field,
  input  logic [8:0]  write_pattern,
  input  logic [15:0] write_entry,
  input  logic [15:0] write_probability,
  output logic [15:0] updated_entry,
  output logic [15:0] updated_probability,

  // Held map write
  input  logic        held_write,
  input  logic [6:0]  held_row,
  input  logic [1:0]  held_field,
  input  logic [15:0] held_entry,

  // Table initialization and access
  input  logic        table_map_write,
  input  logic        table_prob_write,
  input  logic [6:0]  table_row,
  input  logic [3:0]  table_fields,
  input  logic [15:0] table_map_data,
  input  logic [15:0] table_prob_data
);

  // ==========================================================================
  // Adaptation
  // ==========================================================================

  // Both directions share one adder. For bin 1 the addend is (~p) >> 4,
  // and for bin 0 it is ~(p >> 4) with a carry in, which subtracts p >> 4.
  logic [15:0] probability_step;

  assign probability_step    = {{4{~write_bin}}, ~write_probability[15:4]};
  assign updated_probability = write_probability + probability_step + {15'd0, ~write_bin};

  logic [5:0] context_old;
  logic [9:0] state_old;
  logic [9:0] state_step;
  logic [9:0] state_new;
  logic [6:0] target;
  logic [6:0] context_wide;
  logic [5:0] context_new;

  assign context_old = write_entry[15:10];
  assign state_old   = write_entry[9:0];
  assign state_step  = {{3{~write_bin}}, ~state_old[9:3]};
  assign state_new   = state_old + state_step + {9'd0, ~write_bin};

  // Compared with one bit more, so that context 63 never wraps to 0.
  assign target       = {1'b0, state_new[9:4]};
  assign context_wide = {1'b0, context_old};

  always_comb begin
    if (target > context_wide + 7'd1) begin
      context_new = context_old + 6'd1;
    end else if (target + 7'd1 < context_wide) begin
      context_new = context_old - 6'd1;
    end else begin
      context_new = context_old;
    end
  end

  assign updated_entry = {context_new, state_new};

  // ==========================================================================
  // Context map
  // ==========================================================================

  logic        map_write;
  logic [6:0]  map_write_row;
  logic [15:0] map_write_value;
  logic [3:0]  map_write_fields;
  logic [63:0] map_write_mask;

  assign map_write = map_write_back | held_write | table_map_write;

  always_comb begin
    if (table_map_write) begin
      map_write_row    = table_row;
      map_write_value  = table_map_data;
      map_write_fields = table_fields;
    end else if (held_write) begin
      map_write_row    = held_row;
      map_write_value  = held_entry;
      map_write_fields = 4'b0001 << held_field;
    end else begin
      map_write_row    = write_pattern[8:2];
      map_write_value  = updated_entry;
      map_write_fields = 4'b0001 << write_pattern[1:0];
    end
  end

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      map_write_mask[16*field +: 16] = {16{map_write_fields[field]}};
    end
  end

  context_map_ram u_context_map_ram (
    .clk                (clk),
    .test_mode          (test_mode),
    .read_clock_enable  (map_read_gate),
    .write_clock_enable (write_gate),
    .read_enable        (map_read),
    .read_row           (map_read_row),
    .read_data          (map_read_data),
    .write_enable       (map_write),
    .write_row          (map_write_row),
    .write_data         ({4{map_write_value}}),
    .write_mask         (map_write_mask)
  );

  // ==========================================================================
  // Probability states
  // ==========================================================================

  // The written row is the context that the bin's probability came from,
  // which is the entry before this bin's update.
  logic        prob_write;
  logic [5:0]  prob_write_row;
  logic [15:0] prob_write_value;
  logic [3:0]  prob_write_fields;
  logic [63:0] prob_write_mask;

  assign prob_write       = write_back | table_prob_write;
  assign prob_write_row   = table_prob_write ? table_row[5:0] : context_old;
  assign prob_write_value = table_prob_write ? table_prob_data : updated_probability;

  always_comb begin
    if (table_prob_write) begin
      prob_write_fields = table_fields;
    end else begin
      prob_write_fields = 4'b0001 << write_field;
    end
  end

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      prob_write_mask[16*field +: 16] = {16{prob_write_fields[field]}};
    end
  end

  prob_state_ram u_prob_state_ram (
    .clk                (clk),
    .test_mode          (test_mode),
    .read_clock_enable  (prob_read_gate),
    .write_clock_enable (write_gate),
    .read_enable        (prob_read),
    .read_row           (prob_read_row),
    .read_data          (prob_read_data),
    .write_enable       (prob_write),
    .write_row          (prob_write_row),
    .write_data         ({4{prob_write_value}}),
    .write_mask         (prob_write_mask)
  );

endmodule
