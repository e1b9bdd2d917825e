// ============================================================================
// slice_timing_tb.sv
// Status reads across completion, result rate at cube changes
// ============================================================================

module slice_timing_tb #(
  parameter int LOOKAHEAD = 3
);

  // ==========================================================================
  // Ports, case feed and AXI master
  // ==========================================================================

  `include "tb/engine_bench.svh"

  localparam logic [11:0] ADDR_NODE_COUNT  = 12'h050;
  localparam logic [11:0] ADDR_CYCLE_COUNT = 12'h054;
  localparam logic [11:0] ADDR_IDLE_COUNT  = 12'h058;
  localparam logic [11:0] ADDR_STALL_COUNT = 12'h05C;
  localparam logic [1:0]  SLVERR           = 2'd2;

  // ==========================================================================
  // Slice reference and port events
  // ==========================================================================

  always @(posedge clk) begin : slice_reference
    if (!dut.core_reset && dut.slice_start) reference_edge = cycle - 1;
  end

  // Sampled between edges, so each event is stamped with the rising edge
  // that takes it. A read handshake at edge e returns the value from the
  // cycle before e, so busy falls, as reads see it, at the first edge after
  // slice_active has fallen.
  bit          watch_slice  = 1'b0;
  bit          busy_seen    = 1'b0;
  longint      busy_fall    = -1;
  longint      read_edges[$];
  longint      write_edges[$];
  bit          write_busy[$];
  logic [39:0] node_words[$];
  longint      node_edges[$];
  longint      result_edges[$];

  always @(negedge clk) begin : port_events
    if (axi_edge_at(cycle + 1) && axil_arvalid && axil_arready) read_edges.push_back(cycle + 1);
    if (axi_edge_at(cycle + 1) && axil_awvalid && axil_awready && axil_wvalid && axil_wready) begin
      write_edges.push_back(cycle + 1);
      write_busy.push_back(dut.slice_active);
    end
    if (node_valid && node_ready) begin
      node_words.push_back(node_data);
      node_edges.push_back(cycle + 1);
    end
    if (occ_valid && occ_ready) result_edges.push_back(cycle + 1);
    if (watch_slice) begin
      if (busy_seen && !dut.slice_active && busy_fall < 0) busy_fall = cycle + 1;
      if (dut.slice_active) busy_seen = 1'b1;
    end
  end

  task automatic clear_events();
    read_edges.delete();
    write_edges.delete();
    write_busy.delete();
    node_words.delete();
    node_edges.delete();
    result_edges.delete();
    busy_seen = 1'b0;
    busy_fall = -1;
  endtask

  // ==========================================================================
  // Queued AXI accesses
  // ==========================================================================

  // Accesses queued together follow each other with no gap, each read's
  // handshake four AXI edges after the one before.
  function automatic int axi_enqueue(bit write, logic [11:0] address, logic [31:0] data);
    int ticket = axi_tickets++;
    axi_queue.push_back('{write, address, data, ticket});
    return ticket;
  endfunction

  task automatic axi_collect(int ticket, output logic [31:0] data, output logic [1:0] resp);
    while (!axi_resp.exists(ticket)) @(posedge axi_clock);
    resp = axi_resp[ticket];
    data = axi_data[ticket];
    axi_resp.delete(ticket);
    axi_data.delete(ticket);
  endtask

  // ==========================================================================
  // STATUS and counts across completion
  // ==========================================================================

  // Queued reads take their handshakes eight edges apart, so eight slices
  // whose root node comes one edge later each time cover every offset.
  localparam int STATUS_READS   = 16;
  localparam int STATUS_SHIFTS  = 8;
  localparam int FEED_BASE      = 4;
  localparam int COVER_BEFORE   = 20;
  localparam int COVER_AFTER    = 60;
  localparam int PRINT_FROM     = 8;
  localparam int PRINT_TO       = 32;

  // With +refused_start a second start, which must be answered SLVERR while
  // the slice runs, is queued between the start and the reads. Its write
  // holds the port for ten edges, so the root node is offered ten edges
  // later and the reads keep their offsets from it.
  localparam int REFUSED_DELAY  = 10;

  bit refused_start = 1'b0;

  logic [11:0] status_addresses[5] = '{ADDR_STATUS, ADDR_NODE_COUNT, ADDR_CYCLE_COUNT, ADDR_IDLE_COUNT,
                                       ADDR_STALL_COUNT};

  function automatic string address_name(logic [11:0] address);
    case (address)
      ADDR_STATUS:      return "STATUS";
      ADDR_NODE_COUNT:  return "NODE_COUNT";
      ADDR_CYCLE_COUNT: return "CYCLE_COUNT";
      ADDR_IDLE_COUNT:  return "IDLE_COUNT";
      default:          return "STALL_COUNT";
    endcase
  endfunction

  function automatic string offset_text(longint offset);
    return offset < 0 ? $sformatf("h%0d", offset) : $sformatf("h+%0d", offset);
  endfunction

  // Every field but busy and done, or the whole count
  function automatic logic [31:0] settled_part(logic [11:0] address, logic [31:0] value);
    return address == ADDR_STATUS ? value & ~32'h3 : value;
  endfunction

  // Values read at each offset from the root node's handshake, over the
  // shifts, with the settled count after each count
  string  seen_text[longint];
  longint fall_offsets[$];
  longint refused_offsets[$];
  longint first_offset;
  longint last_offset;

  // One slice: the start and a train of reads queued together, the root
  // node offered feed_delay edges after the start, and the settled values
  // read long after completion.
  task automatic status_slice(logic [11:0] address, int shift);
    int          start_ticket;
    int          refused_ticket;
    int          tickets[STATUS_READS];
    logic [31:0] values[STATUS_READS];
    logic [31:0] settled;
    logic [31:0] unused;
    logic [1:0]  resp;
    longint      root_edge;
    longint      edge_number;
    longint      offset;

    prepare_slice();
    clear_events();
    load_feed();
    feed_delay     = FEED_BASE + shift + (refused_start ? REFUSED_DELAY : 0);
    beat_delay     = 0;
    reference_edge = -1;
    feed_enable    = 1'b1;
    watch_slice    = 1'b1;
    start_ticket   = axi_enqueue(1'b1, ADDR_CONTROL, 32'h1);
    if (refused_start) refused_ticket = axi_enqueue(1'b1, ADDR_CONTROL, 32'h1);
    for (int i = 0; i < STATUS_READS; i++) tickets[i] = axi_enqueue(1'b0, address, 32'h0);
    axi_collect(start_ticket, unused, resp);
    if (resp !== OKAY) fail($sformatf("start answered %0d", resp));
    if (refused_start) begin
      axi_collect(refused_ticket, unused, resp);
      if (resp !== SLVERR) fail($sformatf("second start answered %0d", resp));
    end
    for (int i = 0; i < STATUS_READS; i++) begin
      axi_collect(tickets[i], values[i], resp);
      if (resp !== OKAY) fail($sformatf("read %0d of %s answered %0d", i, address_name(address), resp));
    end
    repeat (100) @(posedge clk);
    read_okay(address, settled);
    watch_slice = 1'b0;
    feed_enable = 1'b0;

    // Events of the slice
    if (records_received != case_records.size() || node_edges.size() != 1 || busy_fall < 0 ||
        read_edges.size() != STATUS_READS + 1 || write_edges.size() != 1 + refused_start) begin
      fail($sformatf("%s shift %0d: %0d occupancies, %0d node handshakes, %0d read handshakes, %0d write handshakes, busy fall %0d",
                     address_name(address), shift, records_received, node_edges.size(), read_edges.size(),
                     write_edges.size(), busy_fall));
      return;
    end
    root_edge = node_edges[0];
    fall_offsets.push_back(busy_fall - root_edge);
    if (refused_start) begin
      refused_offsets.push_back(write_edges[1] - root_edge);
      if (!write_busy[1])
        fail($sformatf("%s shift %0d: second start at %s, outside the slice", address_name(address), shift,
                       offset_text(write_edges[1] - root_edge)));
    end
    if (address == ADDR_STATUS && settled[1:0] != 2'b10)
      fail($sformatf("STATUS %03h long after completion", settled));

    // Reads between the start and the settled read
    for (int i = 0; i < STATUS_READS; i++) begin
      edge_number = read_edges[i];
      offset      = edge_number - root_edge;
      seen_text[offset] = {seen_text.exists(offset) ? seen_text[offset] : "",
                           address == ADDR_STATUS ? $sformatf(" %03h", values[i])
                                                  : $sformatf(" %03h (settled %03h)", values[i], settled)};
      if (offset < first_offset) first_offset = offset;
      if (offset > last_offset) last_offset = offset;
      if (address == ADDR_STATUS && values[i][1:0] == 2'b00)
        fail($sformatf("STATUS %03h at %s (edge %0d), neither busy nor done", values[i], offset_text(offset),
                       edge_number));
      if (address == ADDR_STATUS && values[i][1:0] == 2'b11)
        fail($sformatf("STATUS %03h at %s (edge %0d), both busy and done", values[i], offset_text(offset),
                       edge_number));
      if ((edge_number >= busy_fall || (address == ADDR_STATUS && !values[i][0])) &&
          settled_part(address, values[i]) != settled_part(address, settled))
        fail($sformatf("%s %h at %s (edge %0d), busy falling at %s, but %h long after completion",
                       address_name(address), values[i], offset_text(offset), edge_number,
                       offset_text(busy_fall - root_edge), settled));
    end
  endtask

  task automatic status_test();
    load_case("status_root");
    foreach (status_addresses[a]) begin
      seen_text.delete();
      fall_offsets.delete();
      refused_offsets.delete();
      first_offset = 1 << 30;
      last_offset  = -(1 << 30);
      for (int shift = 0; shift < STATUS_SHIFTS; shift++) status_slice(status_addresses[a], shift);
      if (fall_offsets.size() == 0) return;

      // Every AXI edge around the fall, at either parity of the root node
      for (longint offset = fall_offsets[0] - COVER_BEFORE; offset <= fall_offsets[0] + COVER_AFTER; offset++)
        if (!seen_text.exists(offset))
          fail($sformatf("%s: no read handshake at %s", address_name(status_addresses[a]), offset_text(offset)));
      foreach (fall_offsets[i])
        if (fall_offsets[i] != fall_offsets[0])
          fail($sformatf("busy falls at %s in one shift, %s in another", offset_text(fall_offsets[i]),
                         offset_text(fall_offsets[0])));

      // STATUS in runs of equal values, the counts near the fall
      if (status_addresses[a] == ADDR_STATUS) begin
        longint run_start = first_offset;
        if (refused_start) begin
          longint earliest = refused_offsets[0];
          longint latest   = refused_offsets[0];
          foreach (refused_offsets[i]) begin
            if (refused_offsets[i] < earliest) earliest = refused_offsets[i];
            if (refused_offsets[i] > latest) latest = refused_offsets[i];
          end
          $display("Refused start LOOKAHEAD %0d axiphase %0d: handshakes from %s to %s", LOOKAHEAD,
                   axi_phase_select, offset_text(earliest), offset_text(latest));
        end
        $display("STATUS LOOKAHEAD %0d axiphase %0d: busy falls at %s, read handshakes:", LOOKAHEAD,
                 axi_phase_select, offset_text(fall_offsets[0]));
        for (longint offset = first_offset; offset <= last_offset; offset++) begin
          if (offset == last_offset || !seen_text.exists(offset + 1) || seen_text[offset + 1] != seen_text[offset]) begin
            $display("  %-14s%s", offset == run_start ? offset_text(offset)
                                                      : {offset_text(run_start), " to ", offset_text(offset)},
                     seen_text.exists(offset) ? seen_text[offset] : " none");
            run_start = offset + 1;
          end
        end
      end else begin
        $display("%s LOOKAHEAD %0d axiphase %0d: busy falls at %s, read handshakes of h+%0d to h+%0d:",
                 address_name(status_addresses[a]), LOOKAHEAD, axi_phase_select, offset_text(fall_offsets[0]),
                 PRINT_FROM, PRINT_TO);
        for (longint offset = PRINT_FROM; offset <= PRINT_TO; offset++)
          if (seen_text.exists(offset)) $display("  %-14s%s", offset_text(offset), seen_text[offset]);
      end
    end
  endtask

  // ==========================================================================
  // Result rate at cube changes
  // ==========================================================================

  // The first nodes of a slice wait for the loader, so the window opens at
  // the first result after the first cube has closed, at least the latency
  // after the handshake of the next cube's first node. An earlier result
  // belongs to a node issued before the close. At LOOKAHEAD 2 a node takes
  // nine cycles, in pairs of 8 and 10, so two results one apart may be at
  // most 18 cycles apart. Above 2 every gap is at most 8.
  localparam int LATENCY    = 18;
  localparam int PAIR_LIMIT = 18;
  localparam int GAP_LIMIT  = 8;
  localparam int MIN_WINDOW = 100;

  function automatic int cube_of(int result);
    return int'(case_records[result][43:23]);
  endfunction

  task automatic rate_case(string name);
    longint limit;
    longint close_edge = -1;
    int     first      = -1;
    int     distance   = LOOKAHEAD == 2 ? 2 : 1;
    int     bound      = LOOKAHEAD == 2 ? PAIR_LIMIT : GAP_LIMIT;
    int     worst      = -1;
    int     worst_at   = -1;
    int     over       = 0;
    string  kind       = "pair";
    longint span;

    if (distance == 1) kind = "gap";
    load_case(name);
    prepare_slice();
    clear_events();
    feed_delay = 1;
    beat_delay = -1;
    start_slice();
    limit = cycle + 100_000;
    while (records_received < case_records.size() && cycle < limit) @(posedge clk);
    feed_enable = 1'b0;
    repeat (20) @(posedge clk);
    if (records_received != case_records.size() || result_edges.size() != case_records.size()) begin
      fail($sformatf("%s: %0d of %0d occupancies", name, records_received, case_records.size()));
      return;
    end

    // Window
    foreach (node_edges[i]) begin
      if (node_words[i][35:15] != node_words[0][35:15]) begin
        close_edge = node_edges[i];
        break;
      end
    end
    foreach (result_edges[i]) begin
      if (close_edge >= 0 && result_edges[i] >= close_edge + LATENCY) begin
        first = i;
        break;
      end
    end
    if (first < 0 || result_edges.size() - first < MIN_WINDOW) begin
      fail($sformatf("%s: the first cube closes at edge %0d, leaving %0d results to check", name, close_edge,
                     first < 0 ? 0 : result_edges.size() - first));
      return;
    end

    for (int i = first; i + distance < result_edges.size(); i++) begin
      int gap = int'(result_edges[i + distance] - result_edges[i]);
      if (gap > worst) begin
        worst    = gap;
        worst_at = i;
      end
      if (gap > bound) begin
        over++;
        if (over <= 5)
          $display("%s: results %0d and %0d %0d cycles apart (edges %0d and %0d of the slice, cubes %0d and %0d)",
                   name, i, i + distance, gap, result_edges[i] - reference_edge,
                   result_edges[i + distance] - reference_edge, cube_of(i), cube_of(i + distance));
      end
    end
    span = result_edges[result_edges.size() - 1] - result_edges[first];
    $display("%s LOOKAHEAD %0d: window results %0d to %0d, from edge %0d of the slice (next cube's first node at %0d, plus %0d), %0.3f cycles per node",
             name, LOOKAHEAD, first, result_edges.size() - 1, result_edges[first] - reference_edge,
             close_edge - reference_edge, LATENCY, real'(span) / real'(result_edges.size() - 1 - first));
    $display("%s LOOKAHEAD %0d: worst %s %0d cycles, results %0d and %0d (edges %0d and %0d, cubes %0d and %0d), limit %0d, %0d over",
             name, LOOKAHEAD, kind, worst, worst_at, worst_at + distance,
             result_edges[worst_at] - reference_edge, result_edges[worst_at + distance] - reference_edge,
             cube_of(worst_at), cube_of(worst_at + distance), bound, over);
    if (over > 0)
      fail($sformatf("%s: %0d %ss above %0d cycles, worst %0d at results %0d and %0d", name, over,
                     kind, bound, worst, worst_at, worst_at + distance));
  endtask

  // ==========================================================================
  // Test program
  // ==========================================================================

  initial begin : test_program
    string test;
    string list;
    string cases[$];
    string variant = "";
    int    start;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    random_state ^= 32'(seed) * 32'h9E37_79B1;
    if (!$value$plusargs("test=%s", test)) test = "status";
    refused_start = $test$plusargs("refused_start");
    if (!$value$plusargs("cases=%s", list)) list = "";
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) cases.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    #1;
    if (refused_start) variant = " with a refused start";
    $display("slice timing, LOOKAHEAD %0d, axiphase %0d, test %s %s%s", LOOKAHEAD, axi_phase_select, test, list,
             variant);

    release_resets();

    if (test == "status") begin
      status_test();
    end else if (test == "rate" && cases.size() > 0) begin
      foreach (cases[i]) rate_case(cases[i]);
    end else begin
      fail($sformatf("unknown test %s or no cases", test));
    end

    test_complete = 1'b1;
    $finish;
  end

endmodule
