// ============================================================================
// walk_drain_tb.sv
// Directed cases of the walk during the queue drain
// ============================================================================

module walk_drain_tb #(
  parameter int LOOKAHEAD = 3
);

  // ==========================================================================
  // Ports, case feed and AXI master
  // ==========================================================================

  `include "tb/engine_bench.svh"

  // ==========================================================================
  // Slice reference
  // ==========================================================================

  always @(posedge clk) begin : slice_reference
    if (!dut.core_reset && dut.slice_start) reference_edge = cycle - 1;
  end

  // ==========================================================================
  // Occupancy hold
  // ==========================================================================

  // A directed case may hold occ_ready low for a number of cycles once a
  // number of occupancies has left. The credits then stop the walker, and
  // the window's slots empty before it goes on.
  int     hold_after  = -1;
  int     hold_cycles = 0;
  bit     hold_done   = 1'b0;
  longint hold_end    = 0;

  always @(posedge clk) begin : occupancy_hold
    if (!feed_enable) begin
      hold_done = 1'b0;
    end else if (!hold_done && hold_after >= 0 && records_received >= hold_after) begin
      hold_done  = 1'b1;
      hold_end   = cycle + longint'(hold_cycles);
      occ_ready <= 1'b0;
    end
    if (hold_done && cycle >= hold_end) occ_ready <= 1'b1;
  end

  // ==========================================================================
  // One slice per case
  // ==========================================================================

  task automatic run_case(string name);
    longint      limit;
    longint      started;
    logic [31:0] status;

    load_case(name);
    if (case_records.size() == 0) begin
      fail($sformatf("%s: no occupancy records", name));
      return;
    end
    prepare_slice();
    start_slice();
    started = cycle;
    limit   = cycle + 200_000;
    while (records_received < case_records.size() && cycle < limit) @(posedge clk);
    feed_enable = 1'b0;
    if (records_received < case_records.size())
      fail($sformatf("%s: %0d of %0d occupancies", name, records_received, case_records.size()));
    repeat (20) @(posedge clk);
    if (occ_valid) fail($sformatf("%s: occupancy beyond the %0d expected", name, case_records.size()));
    read_okay(ADDR_STATUS, status);
    if (status[0]) fail($sformatf("%s: STATUS %h, the slice is still busy", name, status));
    $display("%s: %0d occupancies in %0d cycles", name, records_received, cycle - started);
  endtask

  // ==========================================================================
  // Test program
  // ==========================================================================

  initial begin : test_program
    string list;
    string cases[$];
    int    start;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if ($value$plusargs("occ_hold=%d", hold_after)) void'($value$plusargs("occ_hold_cycles=%d", hold_cycles));
    random_state ^= 32'(seed) * 32'h9E37_79B1;
    if (!$value$plusargs("cases=%s", list)) list = "walk_drain";
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) cases.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    #1;
    $display("walk during the drain, LOOKAHEAD %0d, cases %s", LOOKAHEAD, list);

    release_resets();

    foreach (cases[i]) run_case(cases[i]);

    test_complete = 1'b1;
    $finish;
  end

endmodule
