// ============================================================================
// engine_bench.svh
// Engine ports, case feed and AXI master of the benches
// ============================================================================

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


  // ==========================================================================
  // Run options
  // ==========================================================================

  int     seed             = 1;
  int     axi_phase_select = 0;
  real    period_ns        = 1.176;
  longint max_cycles       = 8_000_000;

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
  int          beat_delay       = -1;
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
  // reset can reach. A beat delay of 0 or more lets the bitstream open on
  // its own edge.
  always @(posedge clk) begin : core_side
    bit open;
    bit beats_open;
    open       = feed_enable && reference_edge >= 0 && cycle >= reference_edge + 1 + feed_delay;
    beats_open = beat_delay < 0 ? open
                                : feed_enable && reference_edge >= 0 && cycle >= reference_edge + 1 + beat_delay;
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
    if (!beat_offered && beats_open && beat_index < case_beat_data.size()) begin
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

  // ==========================================================================
  // Power-up reset
  // ==========================================================================

  // Longer than the minimum, so that the divider settles
  task automatic release_resets();
    repeat (16) @(posedge clk);
    #(random_offset_ns());
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(posedge clk);
  endtask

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
