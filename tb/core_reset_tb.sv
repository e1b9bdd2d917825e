// ============================================================================
// core_reset_tb.sv
// Tables kept over a core reset in mid-slice
// ============================================================================

module core_reset_tb #(
  parameter int LOOKAHEAD = 3
);

  // ==========================================================================
  // Register map and constants
  // ==========================================================================

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_SCRATCH       = 12'h004;
  localparam logic [11:0] ADDR_RESET_STATE   = 12'h008;
  localparam logic [11:0] ADDR_SLICE_CFG     = 12'h020;
  localparam logic [11:0] ADDR_SLICE_COUNT   = 12'h024;
  localparam logic [11:0] ADDR_TABLE_ADDR    = 12'h028;
  localparam logic [11:0] ADDR_TABLE_DATA_LO = 12'h02C;
  localparam logic [11:0] ADDR_TABLE_DATA_HI = 12'h030;
  localparam logic [11:0] ADDR_CONTROL       = 12'h040;
  localparam logic [11:0] ADDR_STATUS        = 12'h044;
  localparam logic [11:0] ADDR_TABLE_CMD     = 12'h048;

  localparam logic [31:0] ID_VALUE     = 32'h0CD0_0100;
  localparam logic [63:0] CASE_MAGIC   = 64'h0CD0_CA5E_0000_0001;
  localparam logic [1:0]  OKAY         = 2'd0;
  localparam int          RESET_CYCLES = 8;
  localparam int          AXI_TIMEOUT  = 2000;

  // Phases of the first core reset cycle, as bits of a mask
  localparam int PHASE_HELD  = 0;
  localparam int PHASE_HOLD  = 1;
  localparam int PHASE_WRITE = 2;
  localparam int PHASE_QUIET = 3;
  localparam int PHASE_ANY   = 4;
  localparam int PHASE_SEEN  = 5;

  // ==========================================================================
  // Run options
  // ==========================================================================

  int     seed             = 1;
  int     axi_phase_select = 0;
  real    period_ns        = 1.176;
  longint max_cycles       = 8_000_000;

  string  cases [] = '{"hazard_plane", "hazard_grid"};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic   clk       = 1'b0;
  logic   axi_clock = 1'b0;
  logic   axi_phase = 1'b0;
  longint cycle     = 0;

  // The cycle count is raised before the clock, so every process woken by
  // an edge reads that edge's own number.
  initial begin : clock_generator
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("axiphase=%d", axi_phase_select));
    forever begin
      #(period_ns / 2.0);
      cycle     = cycle + 1;
      clk       = 1'b1;
      axi_clock = (cycle % 2) == axi_phase_select;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) axi_phase <= ((cycle + 1) % 2) == 64'(axi_phase_select);

  function automatic bit axi_edge_at(longint edge_number);
    return (edge_number % 2) == longint'(axi_phase_select);
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_n        = 1'b0;
  logic        axil_rst_n   = 1'b0;

  logic [63:0] bs_tdata     = '0;
  logic [7:0]  bs_tkeep     = '0;
  logic        bs_tlast     = 1'b0;
  logic        bs_tvalid    = 1'b0;
  logic        bs_tready;

  logic [39:0] node_data    = '0;
  logic        node_valid   = 1'b0;
  logic        node_ready;

  logic [43:0] occ_data;
  logic        occ_valid;
  logic        occ_ready    = 1'b1;

  logic [11:0] axil_awaddr  = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata   = '0;
  logic [3:0]  axil_wstrb   = '0;
  logic        axil_wvalid  = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready  = 1'b0;
  logic [11:0] axil_araddr  = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready  = 1'b0;

  logic [7:0]  scan_out;

  ocd_engine #(
    .LOOKAHEAD (LOOKAHEAD)
  ) dut (
    .clk          (clk),
    .axi_phase    (axi_phase),
    .rst_n        (rst_n),
    .axil_rst_n   (axil_rst_n),
    .bs_tdata     (bs_tdata),
    .bs_tkeep     (bs_tkeep),
    .bs_tlast     (bs_tlast),
    .bs_tvalid    (bs_tvalid),
    .bs_tready    (bs_tready),
    .node_data    (node_data),
    .node_valid   (node_valid),
    .node_ready   (node_ready),
    .occ_data     (occ_data),
    .occ_valid    (occ_valid),
    .occ_ready    (occ_ready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Failures and verdict
  // ==========================================================================

  int failure_count = 0;
  bit test_complete = 1'b0;

  function automatic void fail(string message);
    failure_count++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (failure_count >= 20) begin
      $display("stopping after %0d failures", failure_count);
      $finish;
    end
  endfunction

  // The simulator stops at the first $error outside a final block, so the
  // verdict is raised here.
  final begin
    if (!test_complete) begin
      failure_count++;
      $display("FAIL: the test did not reach its end");
    end
    if (failure_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d failures", failure_count);
      $display("BENCH FAIL");
    end
  end

  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: still running after %0d cycles", max_cycles));
      $finish;
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned random_state = 32'h2545_F491;

  function automatic int random_below(int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % $unsigned(limit));
  endfunction

  // Sub-cycle delay for an asynchronous input change, 5% to 95% of a period
  function automatic real random_offset_ns();
    return period_ns * (0.05 + 0.9 * real'(random_below(1000)) / 1000.0);
  endfunction

  // ==========================================================================
  // Case file
  // ==========================================================================

  string       case_name;
  int          case_first_depth;
  int          case_last_depth;
  int          case_first_count;
  int          case_stream_bytes;
  logic [39:0] case_nodes[$];
  logic [63:0] case_beat_data[$];
  logic [7:0]  case_beat_keep[$];
  logic [47:0] case_records[$];
  logic [31:0] case_preset_address[$];
  logic [63:0] case_preset_row[$];

  task automatic load_case(string name);
    int          file;
    int          beats;
    int          position;
    string       line;
    logic [63:0] word;
    logic [63:0] words[$];

    case_name = name;
    case_nodes.delete();
    case_beat_data.delete();
    case_beat_keep.delete();
    case_records.delete();
    case_preset_address.delete();
    case_preset_row.delete();

    file = $fopen({"tests/cases/", name, ".mem"}, "r");
    if (file == 0) begin
      fail($sformatf("case file of %s cannot be opened", name));
      return;
    end
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      if (line.len() >= 16 && line.substr(0, 1) != "//" && $sscanf(line.substr(0, 15), "%h", word) == 1)
        words.push_back(word);
    end
    $fclose(file);

    // Header
    if (words.size() < 8 || words[0] != CASE_MAGIC || words[6][1] || words[6][0]) begin
      fail($sformatf("%s: no header, or an empty last beat or an underrun, which this bench does not feed", name));
      return;
    end
    case_first_depth  = int'(words[1][3:0]);
    case_last_depth   = int'(words[1][7:4]);
    case_first_count  = int'(words[2][31:0]);
    case_stream_bytes = int'(words[3][31:0]);
    beats             = (case_stream_bytes + 7) / 8;
    if (words.size() != 8 + case_first_count + beats + int'(words[4][31:0]) + 2 * int'(words[5][31:0])) begin
      fail($sformatf("%s: %0d words against its header", name, words.size()));
      return;
    end

    // Nodes, beats, records and presets
    position = 8;
    for (int i = 0; i < case_first_count; i++) case_nodes.push_back(words[position++][39:0]);
    for (int i = 0; i < beats; i++) begin
      int bytes = case_stream_bytes - 8 * i;
      case_beat_data.push_back(words[position++]);
      case_beat_keep.push_back(bytes >= 8 ? 8'hFF : 8'((1 << bytes) - 1));
    end
    for (int i = 0; i < int'(words[4][31:0]); i++) case_records.push_back(words[position++][47:0]);
    for (int i = 0; i < int'(words[5][31:0]); i++) begin
      case_preset_address.push_back(words[position][31:0]);
      case_preset_row.push_back(words[position + 1]);
      position += 2;
    end
    $display("case %s: depths %0d to %0d, %0d records, %0d presets", name, case_first_depth, case_last_depth,
             case_records.size(), case_preset_address.size());
  endtask

  // ==========================================================================
  // Node and bitstream feed, occupancy check
  // ==========================================================================

  bit          feed_enable      = 1'b0;
  int          feed_delay       = 1;
  longint      reference_edge   = -1;
  bit          node_offered     = 1'b0;
  bit          beat_offered     = 1'b0;
  logic [39:0] node_queue[$];
  int          beat_index       = 0;
  int          records_received = 0;
  int          generator_depth;
  int          generator_remaining;
  int          generator_next;

  task automatic load_feed();
    node_queue.delete();
    foreach (case_nodes[i]) node_queue.push_back(case_nodes[i]);
    beat_index          = 0;
    records_received    = 0;
    generator_depth     = case_first_depth;
    generator_remaining = case_first_count;
    generator_next      = 0;
  endtask

  // Children of each occupancy feed the next depth, in decode order
  function automatic void accept_occupancy(logic [43:0] word);
    logic [47:0] expected;
    if (records_received >= case_records.size()) begin
      fail($sformatf("%s: occupancy %0d beyond the %0d expected", case_name, records_received, case_records.size()));
      return;
    end
    expected = case_records[records_received];
    if (word != expected[43:0])
      fail($sformatf("%s: occupancy %0d is morton %h occupancy %h, expected morton %h occupancy %h", case_name,
                     records_received, word[43:8], word[7:0], expected[43:8], expected[7:0]));
    records_received++;
    if (generator_depth < case_last_depth)
      for (int i = 0; i < 8; i++)
        if (word[i]) node_queue.push_back({4'(generator_depth + 1), word[40:8], 3'(i)});
    generator_next += $countones(word[7:0]);
    generator_remaining--;
    if (generator_remaining == 0) begin
      generator_depth++;
      generator_remaining = generator_next;
      generator_next      = 0;
    end
  endfunction

  // The feed opens a set number of edges after the slice's reference edge.
  // A delay of one edge more moves every later cycle of the slice to the
  // other parity of the AXI clock, which decides the cycles that a core
  // reset can reach.
  always @(posedge clk) begin : core_side
    bit open;
    open = feed_enable && reference_edge >= 0 && cycle >= reference_edge + 1 + feed_delay;
    if (occ_valid && occ_ready) accept_occupancy(occ_data);

    if (node_valid && node_ready) node_offered = 1'b0;
    if (!feed_enable) node_offered = 1'b0;
    if (!node_offered && open && node_queue.size() > 0) begin
      node_data    <= node_queue.pop_front();
      node_offered  = 1'b1;
    end
    node_valid <= node_offered;

    if (bs_tvalid && bs_tready) beat_offered = 1'b0;
    if (!feed_enable) beat_offered = 1'b0;
    if (!beat_offered && open && beat_index < case_beat_data.size()) begin
      bs_tdata     <= case_beat_data[beat_index];
      bs_tkeep     <= case_beat_keep[beat_index];
      bs_tlast     <= beat_index == case_beat_data.size() - 1;
      beat_index++;
      beat_offered  = 1'b1;
    end
    bs_tvalid <= beat_offered;

    if (dut.core_reset && (node_ready || bs_tready || occ_valid))
      fail("node_ready, bs_tready or occ_valid high while the core is in reset");
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Accesses are served one at a time, in the order queued, by one clocked
  // process, so that the slice steps and the background traffic share the
  // port. Each access waits for its own answer.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    int          ticket;
  } axi_request_t;

  localparam int AXI_IDLE     = 0;
  localparam int AXI_ADDRESS  = 1;
  localparam int AXI_RESPONSE = 2;

  axi_request_t axi_queue[$];
  axi_request_t axi_current;
  int           axi_state    = AXI_IDLE;
  int           axi_waited   = 0;
  int           axi_tickets  = 0;
  logic [1:0]   axi_resp [int];
  logic [31:0]  axi_data [int];

  always @(posedge axi_clock) begin : axi_master
    case (axi_state)
      AXI_IDLE: begin
        if (axi_queue.size() > 0) begin
          axi_current = axi_queue.pop_front();
          axi_waited  = 0;
          axi_state   = AXI_ADDRESS;
          if (axi_current.write) begin
            axil_awaddr  <= axi_current.address;
            axil_awvalid <= 1'b1;
            axil_wdata   <= axi_current.data;
            axil_wstrb   <= 4'hF;
            axil_wvalid  <= 1'b1;
            axil_bready  <= 1'b1;
          end else begin
            axil_araddr  <= axi_current.address;
            axil_arvalid <= 1'b1;
            axil_rready  <= 1'b1;
          end
        end
      end
      AXI_ADDRESS: begin
        if (axi_current.write) begin
          if (axil_awready != axil_wready)
            fail($sformatf("write of %h: awready and wready differ", axi_current.address));
          if (axil_awready && axil_wready) begin
            axil_awvalid <= 1'b0;
            axil_wvalid  <= 1'b0;
            axi_state     = AXI_RESPONSE;
          end
        end else if (axil_arready) begin
          axil_arvalid <= 1'b0;
          axi_state     = AXI_RESPONSE;
        end
      end
      default: begin
        if (axi_current.write && axil_bvalid) begin
          axil_bready <= 1'b0;
          axi_resp[axi_current.ticket] = axil_bresp;
          axi_data[axi_current.ticket] = 32'h0;
          axi_state = AXI_IDLE;
        end else if (!axi_current.write && axil_rvalid) begin
          axil_rready <= 1'b0;
          axi_resp[axi_current.ticket] = axil_rresp;
          axi_data[axi_current.ticket] = axil_rdata;
          axi_state = AXI_IDLE;
        end
      end
    endcase
    if (axi_state != AXI_IDLE) axi_waited++;
    if (axi_waited == AXI_TIMEOUT) begin
      fail($sformatf("%s of %h not answered", axi_current.write ? "write" : "read", axi_current.address));
      $finish;
    end
  end

  task automatic axi_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output logic [1:0] resp);
    int ticket = axi_tickets++;
    axi_queue.push_back('{write, address, data, ticket});
    while (!axi_resp.exists(ticket)) @(posedge axi_clock);
    resp      = axi_resp[ticket];
    read_data = axi_data[ticket];
    axi_resp.delete(ticket);
    axi_data.delete(ticket);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, output logic [1:0] resp);
    logic [31:0] unused;
    axi_access(1'b1, address, data, unused, resp);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    axi_access(1'b0, address, 32'h0, data, resp);
  endtask

  task automatic write_okay(logic [11:0] address, logic [31:0] data);
    logic [1:0] resp;
    axi_write(address, data, resp);
    if (resp !== OKAY) fail($sformatf("write of %h with %h answered %0d", address, data, resp));
  endtask

  task automatic read_okay(logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== OKAY) fail($sformatf("read of %h answered %0d", address, resp));
  endtask

  function automatic logic [31:0] table_address(bit probability, int lane, int row);
    return (32'(probability) << 12) | (32'(lane) << 7) | 32'(row);
  endfunction

  task automatic table_write(logic [31:0] address, logic [63:0] value);
    write_okay(ADDR_TABLE_ADDR, address);
    write_okay(ADDR_TABLE_DATA_LO, value[31:0]);
    write_okay(ADDR_TABLE_DATA_HI, value[63:32]);
    write_okay(ADDR_TABLE_CMD, 32'h1);
  endtask

  task automatic table_read(logic [31:0] address, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    write_okay(ADDR_TABLE_ADDR, address);
    write_okay(ADDR_TABLE_CMD, 32'h0);
    read_okay(ADDR_TABLE_DATA_LO, low);
    read_okay(ADDR_TABLE_DATA_HI, high);
    value = {high, low};
  endtask

  // AXI-domain traffic: scratch writes read back, and reads of ID and
  // RESET_STATE, which the port serves through a core reset
  bit traffic_enable  = 1'b0;
  bit traffic_running = 1'b0;
  int traffic_count   = 0;

  initial begin : background_traffic
    logic [31:0] value;
    logic [31:0] data;
    forever begin
      wait (traffic_enable);
      traffic_running = 1'b1;
      while (traffic_enable) begin
        value = $urandom();
        write_okay(ADDR_SCRATCH, value);
        read_okay(ADDR_SCRATCH, data);
        if (data !== value) fail($sformatf("SCRATCH read %h after a write of %h", data, value));
        read_okay(ADDR_ID, data);
        if (data !== ID_VALUE) fail($sformatf("ID read %h", data));
        read_okay(ADDR_RESET_STATE, data);
        traffic_count++;
        repeat (random_below(6)) @(posedge clk);
      end
      traffic_running = 1'b0;
    end
  end

  task automatic stop_traffic();
    traffic_enable = 1'b0;
    wait (!traffic_running);
  endtask

  // ==========================================================================
  // Window probes
  // ==========================================================================

  // Register state of each lane, which a reset set at an edge leaves as it
  // is for the first reset cycle
  logic [7:0] lane_held;
  logic [7:0] lane_writing;
  logic [7:0] lane_read_wanted;
  logic [7:0] lane_read_issued;
  logic [7:0] lane_changes;

  for (genvar l = 0; l < 8; l++) begin : lane_probes
    assign lane_held[l]        = dut.u_window.lanes[l].held_write;
    assign lane_writing[l]     = dut.u_window.lane_write[l];
    assign lane_read_wanted[l] = (|dut.u_window.lanes[l].map_wait) | dut.u_window.pat_valid;
    assign lane_read_issued[l] = dut.u_window.lanes[l].slot_map_read;
    assign lane_changes[l]     = dut.u_window.lanes[l].updated_entry != dut.u_window.lanes[l].writer_entry;
  end

  // A held write lands in the first reset cycle, a lane write meets a map
  // read that registers still ask for, a lane write alone, or none. A
  // write whose adaptation leaves the entry as it was cannot show its loss
  // in the table, so the held and met writes that change their entry are
  // marked as seen.
  function automatic logic [5:0] phase_of(logic [7:0] held, logic [7:0] writing, logic [7:0] wanted,
                                          logic [7:0] changes, logic [7:0] held_changes);
    logic [5:0] phase = '0;
    phase[PHASE_HELD]  = |held;
    phase[PHASE_HOLD]  = ~|held & |(writing & wanted);
    phase[PHASE_WRITE] = ~|held & ~|(writing & wanted) & |writing;
    phase[PHASE_QUIET] = ~|writing & ~|held;
    phase[PHASE_ANY]   = 1'b1;
    phase[PHASE_SEEN]  = |(held & held_changes) | |(writing & wanted & changes);
    return phase;
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      PHASE_HELD:  return "held";
      PHASE_HOLD:  return "write_read";
      PHASE_WRITE: return "write";
      PHASE_QUIET: return "no_write";
      default:     return "any";
    endcase
  endfunction

  // Bins decoded out of reset, and the phase of every cycle of a reference
  // slice. Cycle T of a slice is the cycle that starts at edge
  // reference_edge + T, the edge that follows the start pulse being the
  // slice's first.
  longint     bins_decoded     = 0;
  longint     last_bin_cycle   = 0;
  bit         recording        = 1'b0;
  logic [5:0] slice_phase[$];
  longint     slice_bins[$];
  longint     reset_first      = -1;
  logic [5:0] reset_phase      = '0;
  logic [7:0] write_changes    = '0;
  logic [7:0] reset_held       = '0;
  logic [7:0] reset_writing    = '0;
  logic [7:0] reset_wanted     = '0;
  logic [7:0] reset_reads      = '0;
  bit         reset_watch      = 1'b0;

  always @(posedge clk) begin : window_monitor
    longint interval = cycle - 1;
    if (!dut.core_reset) begin
      if (dut.slice_start) begin
        reference_edge = interval;
        bins_decoded   = 0;
        if (recording) begin
          slice_phase.delete();
          slice_bins.delete();
        end
      end
      if (dut.u_window.bin_go) begin
        bins_decoded++;
        last_bin_cycle = interval - reference_edge;
      end
      if (recording && reference_edge >= 0) begin
        slice_phase.push_back(phase_of(lane_held, lane_writing, lane_read_wanted, lane_changes, write_changes));
        slice_bins.push_back(bins_decoded);
      end
      write_changes = lane_writing & lane_changes;
    end else if (reset_watch && reset_first < 0) begin
      reset_first = interval;
      reset_phase   = phase_of(lane_held, lane_writing, lane_read_wanted, lane_changes, write_changes);
      reset_held    = lane_held;
      reset_writing = lane_writing;
      reset_wanted  = lane_read_wanted;
      reset_reads   = lane_read_issued;
    end
  end

  // ==========================================================================
  // Slice steps
  // ==========================================================================

  task automatic prepare_slice();
    logic [31:0] status = 32'h4;
    int          polls  = 0;
    write_okay(ADDR_SLICE_CFG, 32'(case_last_depth << 4 | case_first_depth));
    write_okay(ADDR_SLICE_COUNT, 32'(case_first_count));
    write_okay(ADDR_CONTROL, 32'h2);
    while (status[2] && polls < 400) begin
      read_okay(ADDR_STATUS, status);
      polls++;
    end
    if (status[2]) fail("table initialization still busy after 400 polls");
    foreach (case_preset_address[i]) table_write(case_preset_address[i], case_preset_row[i]);
  endtask

  task automatic start_slice();
    load_feed();
    reference_edge = -1;
    feed_enable    = 1'b1;
    write_okay(ADDR_CONTROL, 32'h1);
  endtask

  // Every row of both tables in every lane, printed for the model check
  task automatic dump_tables(int episode, string phase, longint target);
    logic [63:0] value;
    $display("EPISODE %0d %s %0d %0d %0d %s %0d %0d", episode, case_name, LOOKAHEAD, axi_phase_select, feed_delay, phase,
             target, bins_decoded);
    for (int lane = 0; lane < 8; lane++) begin
      for (int row = 0; row < 128; row++) begin
        table_read(table_address(1'b0, lane, row), value);
        $display("TABLE 0 %0d %0d %016h", lane, row, value);
      end
      for (int row = 0; row < 64; row++) begin
        table_read(table_address(1'b1, lane, row), value);
        $display("TABLE 1 %0d %0d %016h", lane, row, value);
      end
    end
    $display("EPISODE END %0d", episode);
  endtask

  // ==========================================================================
  // Episodes
  // ==========================================================================

  int episode_count = 0;

  // The whole slice without a reset, which also records the phase of every
  // cycle for the episodes
  task automatic reference_slice();
    longint limit;
    prepare_slice();
    recording = 1'b1;
    start_slice();
    limit = cycle + 200_000;
    while (records_received < case_records.size() && cycle < limit) @(posedge clk);
    recording   = 1'b0;
    feed_enable = 1'b0;
    if (records_received < case_records.size())
      fail($sformatf("%s: %0d of %0d occupancies", case_name, records_received, case_records.size()));
    repeat (20) @(posedge clk);
    $display("%s: reference slice of %0d bins, last bin in cycle %0d of the slice", case_name, bins_decoded,
             last_bin_cycle);
    dump_tables(episode_count++, "complete", -1);
  endtask

  // The core reset alone, set at the edge that starts cycle target of the
  // slice. Its register loads at the first AXI edge from the third clk edge
  // after rst_n falls, so rst_n falls three edges before the target.
  task automatic reset_episode(int phase, longint target);
    longint      set_edge;
    logic [31:0] value;

    prepare_slice();
    traffic_enable = 1'b1;
    start_slice();
    wait (reference_edge >= 0);
    set_edge = reference_edge + target;
    if (!axi_edge_at(set_edge) || cycle >= set_edge - 3) begin
      fail($sformatf("%s: reset at cycle %0d of the slice cannot be set", case_name, target));
      stop_traffic();
      return;
    end

    reset_first = -1;
    reset_watch = 1'b1;
    while (cycle < set_edge - 3) @(posedge clk);
    #(random_offset_ns());
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(random_offset_ns());
    rst_n = 1'b1;
    feed_enable = 1'b0;
    while (dut.core_reset || reset_first < 0) @(posedge clk);
    reset_watch = 1'b0;
    repeat (4) @(posedge clk);
    stop_traffic();

    // Landing: the slice ran as the reference slice did up to the reset,
    // and the first reset cycle has the phase that it had there
    if (reset_first != set_edge)
      fail($sformatf("%s: core reset first set in cycle %0d, expected %0d", case_name, reset_first, set_edge));
    else if (reset_phase != slice_phase[target] || bins_decoded != slice_bins[target - 1])
      fail($sformatf("%s: first reset cycle has phase %b after %0d bins, the reference slice %b after %0d in cycle %0d",
                     case_name, reset_phase, bins_decoded, slice_phase[target], slice_bins[target - 1], target));
    $display("%s: core reset in cycle %0d of the slice (%s), %0d bins decoded, %0d occupancies; first reset cycle: lanes held %b, writing %b, map read wanted %b, issued %b",
             case_name, target, phase_name(phase), bins_decoded, records_received, reset_held, reset_writing,
             reset_wanted, reset_reads);

    read_okay(ADDR_RESET_STATE, value);
    if (value[0]) fail("RESET_STATE still set after the core reset");
    read_okay(ADDR_STATUS, value);
    if (value[1:0] != 2'b00) fail($sformatf("STATUS %h after the core reset, busy and done expected low", value));
    dump_tables(episode_count++, phase_name(phase), target);
  endtask

  // Cycles of each phase that a reset can reach, inside the middle 80% of
  // the slice's bins, or anywhere up to the last bin for a cycle without a
  // write. The set edge is an AXI edge, and the slice reference keeps its
  // parity from slice to slice. A held or met write must change its entry.
  task automatic choose_targets(int phase, int count, ref longint targets[$], ref int phases[$]);
    longint eligible[$];
    longint lower = phase == PHASE_QUIET ? 4 : last_bin_cycle / 10;
    longint upper = phase == PHASE_QUIET ? last_bin_cycle : last_bin_cycle - last_bin_cycle / 10;
    for (longint t = lower; t <= upper && t < slice_phase.size(); t++)
      if (slice_phase[t][phase] && axi_edge_at(reference_edge + t) &&
          (slice_phase[t][PHASE_SEEN] || phase != PHASE_HELD && phase != PHASE_HOLD))
        eligible.push_back(t);
    $display("%s: %0d cycles of phase %s can take the reset", case_name, eligible.size(), phase_name(phase));
    if (eligible.size() == 0) return;
    for (int i = 0; i < count; i++) begin
      if (phase == PHASE_ANY) targets.push_back(eligible[random_below(eligible.size())]);
      else                    targets.push_back(eligible[(2 * i + 1) * eligible.size() / (2 * count)]);
      phases.push_back(phase);
    end
  endtask

  // Each feed delay gives one parity of the slice's cycles
  task automatic run_case(string name);
    load_case(name);
    if (case_records.size() == 0) return;
    for (int delay = 1; delay <= 2; delay++) begin
      longint targets[$];
      int     phases[$];
      feed_delay = delay;
      reference_slice();
      choose_targets(PHASE_HELD, 2, targets, phases);
      choose_targets(PHASE_HOLD, 2, targets, phases);
      choose_targets(PHASE_WRITE, 1, targets, phases);
      choose_targets(PHASE_QUIET, 1, targets, phases);
      choose_targets(PHASE_ANY, 1, targets, phases);
      foreach (targets[i]) reset_episode(phases[i], targets[i]);
    end
  endtask

  // ==========================================================================
  // Test program
  // ==========================================================================

  initial begin : test_program
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    random_state ^= 32'(seed) * 32'h9E37_79B1;
    #1;
    $display("core reset test, LOOKAHEAD %0d, seed %0d, AXI clock on %s clk edges", LOOKAHEAD, seed,
             axi_phase_select != 0 ? "odd" : "even");

    // Power-up reset, longer than the minimum so that the divider settles
    repeat (16) @(posedge clk);
    #(random_offset_ns());
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    foreach (cases[i]) run_case(cases[i]);

    $display("CORE RESET EPISODES %0d", episode_count);
    $display("background AXI accesses: %0d rounds", traffic_count);
    test_complete = 1'b1;
    $finish;
  end

endmodule
