// ============================================================================
// ocd_engine.sv
// Octree occupancy decoder engine top level
// ============================================================================

module ocd_engine #(
  parameter int LOOKAHEAD = 3
) (
  input  logic        clk,
  input  logic        axi_phase,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  // Bitstream input
  input  logic [63:0] bs_tdata,
  input  logic [7:0]  bs_tkeep,
  input  logic        bs_tlast,
  input  logic        bs_tvalid,
  output logic        bs_tready,

  // Node input
  input  logic [39:0] node_data,
  input  logic        node_valid,
  output logic        node_ready,

  // Occupancy output
  output logic [43:0] occ_data,
  output logic        occ_valid,
  input  logic        occ_ready,

  // AXI4-Lite port
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  // Test
  // The scan ports are connected when the chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic axi_clk;
  logic axi_enable;
  logic core_reset_next;
  logic core_reset;
  logic axi_reset;

  clock_divider u_divider (
    .clk       (clk),
    .axi_phase (axi_phase),
    .test_mode (test_mode),
    .enable    (axi_enable),
    .axi_clk   (axi_clk)
  );

  reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset_next)
  );

  // Core reset register
  // It loads only at clk edges where axi_clk rises, so the core enters and
  // leaves reset at an AXI edge. The AXI side reads core_reset_next at that
  // same edge and closes the core addresses before the core is in reset.
  // Its load mux keeps it out of the synchronizer pattern that scan
  // replacement looks for, so it becomes a scan register like the rest.
  always_ff @(posedge clk) begin
    if (axi_enable) begin
      core_reset <= core_reset_next;
    end
  end

  reset_sync u_axi_reset_sync (
    .clk     (axi_clk),
    .reset_n (axil_rst_n),
    .reset   (axi_reset)
  );

  assign scan_out = '0;

  // ==========================================================================
  // Signals between units
  // ==========================================================================

  // Slice control
  logic        slice_start;
  logic [3:0]  slice_first_depth;
  logic [3:0]  slice_last_depth;
  logic [31:0] slice_first_count;
  logic        slice_active;
  logic        slice_done;
  logic        node_error;
  logic [3:0]  current_depth;

  // Issue
  logic        issue_allowed;
  logic        walk_issue;
  logic        slot_available;
  logic        credit_available;

  // Neighbourhood and patterns
  logic        nbr_valid;
  logic [35:0] nbr_morton;
  logic [3:0]  nbr_depth;
  logic [26:0] nbr_bits;
  logic        pat_valid;
  logic [35:0] pat_morton;
  logic [3:0]  pat_depth;
  logic [71:0] pat_patterns;

  // Bitstream words
  logic        word_valid;
  logic [63:0] word_data;
  logic [6:0]  word_bits;
  logic        word_last;
  logic        word_ready;

  // Decoded nodes
  logic        done_valid;
  logic [35:0] done_morton;
  logic [3:0]  done_depth;
  logic [7:0]  done_occupancy;
  logic        bin_active;
  logic        underrun;
  logic        occ_stall;

  // Table access
  logic        table_init_start;
  logic        table_init_busy;
  logic        table_req;
  logic        table_write;
  logic [2:0]  table_lane;
  logic        table_select;
  logic [6:0]  table_row;
  logic [63:0] table_wdata;
  logic        table_done;
  logic [63:0] table_rdata;

  assign issue_allowed = slot_available & credit_available;

  // ==========================================================================
  // Units
  // ==========================================================================

  bitstream_frontend u_frontend (
    .clk          (clk),
    .core_reset   (core_reset),
    .bs_tdata     (bs_tdata),
    .bs_tkeep     (bs_tkeep),
    .bs_tlast     (bs_tlast),
    .bs_tvalid    (bs_tvalid),
    .bs_tready    (bs_tready),
    .slice_start  (slice_start),
    .slice_active (slice_active),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_bits    (word_bits),
    .word_last    (word_last),
    .word_ready   (word_ready)
  );

  neighbor_atlas u_atlas (
    .clk               (clk),
    .test_mode         (test_mode),
    .core_reset        (core_reset),
    .node_data         (node_data),
    .node_valid        (node_valid),
    .node_ready        (node_ready),
    .slice_start       (slice_start),
    .slice_first_depth (slice_first_depth),
    .slice_last_depth  (slice_last_depth),
    .slice_first_count (slice_first_count),
    .slice_active      (slice_active),
    .slice_done        (slice_done),
    .node_error        (node_error),
    .current_depth     (current_depth),
    .issue_allowed     (issue_allowed),
    .walk_issue        (walk_issue),
    .nbr_valid         (nbr_valid),
    .nbr_morton        (nbr_morton),
    .nbr_depth         (nbr_depth),
    .nbr_bits          (nbr_bits),
    .done_valid        (done_valid),
    .done_morton       (done_morton),
    .done_depth        (done_depth),
    .done_occupancy    (done_occupancy)
  );

  pattern_former u_patterns (
    .clk          (clk),
    .core_reset   (core_reset),
    .nbr_valid    (nbr_valid),
    .nbr_morton   (nbr_morton),
    .nbr_depth    (nbr_depth),
    .nbr_bits     (nbr_bits),
    .pat_valid    (pat_valid),
    .pat_morton   (pat_morton),
    .pat_depth    (pat_depth),
    .pat_patterns (pat_patterns)
  );

  lookahead_window #(
    .LOOKAHEAD (LOOKAHEAD)
  ) u_window (
    .clk              (clk),
    .test_mode        (test_mode),
    .core_reset       (core_reset),
    .slice_start      (slice_start),
    .walk_issue       (walk_issue),
    .slot_available   (slot_available),
    .pat_valid        (pat_valid),
    .pat_morton       (pat_morton),
    .pat_depth        (pat_depth),
    .pat_patterns     (pat_patterns),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_bits        (word_bits),
    .word_last        (word_last),
    .word_ready       (word_ready),
    .done_valid       (done_valid),
    .done_morton      (done_morton),
    .done_depth       (done_depth),
    .done_occupancy   (done_occupancy),
    .bin_active       (bin_active),
    .underrun         (underrun),
    .table_init_start (table_init_start),
    .table_init_busy  (table_init_busy),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_lane       (table_lane),
    .table_select     (table_select),
    .table_row        (table_row),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_rdata      (table_rdata)
  );

  occupancy_output #(
    .LOOKAHEAD (LOOKAHEAD)
  ) u_output (
    .clk              (clk),
    .core_reset       (core_reset),
    .walk_issue       (walk_issue),
    .credit_available (credit_available),
    .done_valid       (done_valid),
    .done_morton      (done_morton),
    .done_occupancy   (done_occupancy),
    .occ_data         (occ_data),
    .occ_valid        (occ_valid),
    .occ_ready        (occ_ready),
    .occ_stall        (occ_stall)
  );

  axil_regs u_regs (
    .clk               (clk),
    .core_reset        (core_reset),
    .core_reset_next   (core_reset_next),
    .axi_clk           (axi_clk),
    .axi_reset         (axi_reset),
    .axil_awaddr       (axil_awaddr),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_bresp        (axil_bresp),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_araddr       (axil_araddr),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .slice_start       (slice_start),
    .slice_first_depth (slice_first_depth),
    .slice_last_depth  (slice_last_depth),
    .slice_first_count (slice_first_count),
    .slice_active      (slice_active),
    .slice_done        (slice_done),
    .node_error        (node_error),
    .current_depth     (current_depth),
    .underrun          (underrun),
    .done_valid        (done_valid),
    .bin_active        (bin_active),
    .occ_stall         (occ_stall),
    .table_init_start  (table_init_start),
    .table_init_busy   (table_init_busy),
    .table_req         (table_req),
    .table_write       (table_write),
    .table_lane        (table_lane),
    .table_select      (table_select),
    .table_row         (table_row),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata)
  );

endmodule
