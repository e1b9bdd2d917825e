// ============================================================================
// walk_drain_check.sv
// Walker issue check and rule counts during the drain
// ============================================================================

module walk_drain_check (
  input logic        clk,
  input logic        core_reset,
  input logic        slice_start,

  // Issue
  input logic        walk_issue,
  input logic        issue_single,
  input logic [14:0] walk_issue_code,
  input logic        walk_buffer,

  // Loader and queue
  input logic        load_buffer,
  input logic        load_pending,
  input logic        load_same,
  input logic [1:0]  buffer_closed,
  input logic        walk_closing,
  input logic        limit_passed,
  input logic [4:0]  queue_count,
  input logic [41:0] queue_entry [16],
  input logic        collect_in_walk,
  input logic [9:0]  collect_word,

  // Walker
  input logic        walk_scanning,
  input logic        walk_holding,
  input logic [14:0] candidate_code,
  input logic [10:0] scan_from_index,
  input logic        found_bit,
  input logic        found_word,
  input logic        found_group,
  input logic        single_older,
  input logic        issue_allowed,
  input logic        fetch1_valid
);

  // ==========================================================================
  // Limit word and queue compare
  // ==========================================================================

  // Word of the code of (min(x+1,31), min(y+1,31), min(z+1,31))
  function automatic logic [9:0] limit_word(input logic [14:0] code);
    logic [4:0]  axis [3];
    logic [14:0] limit;
    for (int a = 0; a < 3; a++) begin
      for (int k = 0; k < 5; k++) axis[a][k] = code[3*k + a];
      if (axis[a] != 5'd31) axis[a] = axis[a] + 5'd1;
    end
    for (int a = 0; a < 3; a++) begin
      for (int k = 0; k < 5; k++) limit[3*k + a] = axis[a][k];
    end
    return limit[14:5];
  endfunction

  function automatic bit queued_at_or_below(input logic [9:0] word);
    for (int i = 0; i < 16; i++) begin
      if (i < int'(queue_count) && queue_entry[i][41:32] <= word) return 1'b1;
    end
    return 1'b0;
  endfunction

  logic draining;
  logic behind;

  assign draining = (queue_count != 5'd0) & ~load_pending;
  assign behind   = draining & (load_buffer == walk_buffer);

  // ==========================================================================
  // Issue check and rule counts
  // ==========================================================================

  // Each rule is counted in the cycles in which the walker would have moved
  // without it: an issue for rule 1, a move to the collect register for
  // rule 2, a take from the input register for rule 3 and a walk end for
  // rule 4. Rule 1 counts only where a slot, a credit and the fetch would
  // have let the node issue.
  longint issues_checked = 0;
  longint issues_behind  = 0;
  longint violations     = 0;
  longint drain_cycles   = 0;
  longint rule_hits [1:4];

  initial foreach (rule_hits[r]) rule_hits[r] = 0;

  logic nothing_written;
  logic otherwise_walkable;

  assign nothing_written    = ~found_bit & ~found_word & ~found_group;
  assign otherwise_walkable = buffer_closed[walk_buffer] | walk_closing |
                              ((load_buffer == walk_buffer) & limit_passed);

  always @(posedge clk) begin
    if (!core_reset && !slice_start) begin
      if (walk_issue && !issue_single) begin
        issues_checked++;
        if (behind) begin
          issues_behind++;
          if (queued_at_or_below(limit_word(walk_issue_code))) begin
            violations++;
            $display("WALK CHECK FAIL: code %h issued from buffer %0d with word %h queued at or below its limit word %h",
                     walk_issue_code, walk_buffer, queue_entry[0][41:32], limit_word(walk_issue_code));
          end
        end
      end

      if (behind) begin
        drain_cycles++;
        if (walk_holding && otherwise_walkable && !single_older && issue_allowed && !fetch1_valid &&
            queued_at_or_below(limit_word(candidate_code)))
          rule_hits[1]++;
        if (walk_scanning && nothing_written) begin
          if (collect_in_walk && {1'b0, collect_word} >= scan_from_index) rule_hits[2]++;
          if (load_same && !load_pending && load_buffer == walk_buffer) rule_hits[3]++;
          if (buffer_closed[walk_buffer] || walk_closing) rule_hits[4]++;
        end
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  final begin
    $display("WALK DRAIN issues %0d, from the draining buffer %0d, walker cycles behind the drain %0d",
             issues_checked, issues_behind, drain_cycles);
    for (int r = 1; r <= 4; r++) $display("WALK DRAIN RULE %0d %0d", r, rule_hits[r]);
    $display("WALK DRAIN VIOLATIONS %0d", violations);
    if (violations != 0) $error("%0d nodes issued from the draining buffer ahead of their limit word", violations);
  end

endmodule

bind neighbor_atlas walk_drain_check walk_drain_probe (
  .clk             (clk),
  .core_reset      (core_reset),
  .slice_start     (slice_start),
  .walk_issue      (walk_issue),
  .issue_single    (issue_single),
  .walk_issue_code (walk_issue_code),
  .walk_buffer     (walk_buffer),
  .load_buffer     (load_buffer),
  .load_pending    (load_pending),
  .load_same       (load_same),
  .buffer_closed   (buffer_closed),
  .walk_closing    (walk_closing),
  .limit_passed    (limit_passed),
  .queue_count     (queue_count),
  .queue_entry     (queue_entry),
  .collect_in_walk (collect_in_walk),
  .collect_word    (collect_word),
  .walk_scanning   (walk_state == WALK_SCAN),
  .walk_holding    (walk_state == WALK_HOLD),
  .candidate_code  (candidate_code),
  .scan_from_index (scan_from_index),
  .found_bit       (found_bit),
  .found_word      (found_word),
  .found_group     (found_group),
  .single_older    (single_older[walk_buffer]),
  .issue_allowed   (issue_allowed),
  .fetch1_valid    (fetch1_valid)
);
