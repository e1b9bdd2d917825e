// ============================================================================
// axil_regs.sv
// AXI4-Lite port, register file, commands and counters
// ============================================================================

module axil_regs (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        core_reset_next,
  input  logic        axi_clk,
  input  logic        axi_reset,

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

  // Slice control and status
  output logic        slice_start,
  output logic [3:0]  slice_first_depth,
  output logic [3:0]  slice_last_depth,
  output logic [31:0] slice_first_count,
  input  logic        slice_active,
  input  logic        slice_done,
  input  logic        node_error,
  input  logic [3:0]  current_depth,
  input  logic        underrun,

  // Activity
  input  logic        done_valid,
  input  logic        bin_active,
  input  logic        occ_stall,

  // Table access
  output logic        table_init_start,
  input  logic        table_init_busy,
  output logic        table_req,
  output logic        table_write,
  output logic [2:0]  table_lane,
  output logic        table_select,
  output logic [6:0]  table_row,
  output logic [63:0] table_wdata,
  input  logic        table_done,
  input  logic [63:0] table_rdata
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_SCRATCH       = 12'h004;
  localparam logic [11:0] ADDRESS_RESET_STATE   = 12'h008;
  localparam logic [11:0] ADDRESS_SLICE_CFG     = 12'h020;
  localparam logic [11:0] ADDRESS_SLICE_COUNT   = 12'h024;
  localparam logic [11:0] ADDRESS_TABLE_ADDR    = 12'h028;
  localparam logic [11:0] ADDRESS_TABLE_DATA_LO = 12'h02C;
  localparam logic [11:0] ADDRESS_TABLE_DATA_HI = 12'h030;
  localparam logic [11:0] ADDRESS_CONTROL       = 12'h040;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h044;
  localparam logic [11:0] ADDRESS_TABLE_CMD     = 12'h048;
  localparam logic [11:0] ADDRESS_NODE_COUNT    = 12'h050;
  localparam logic [11:0] ADDRESS_CYCLE_COUNT   = 12'h054;
  localparam logic [11:0] ADDRESS_IDLE_COUNT    = 12'h058;
  localparam logic [11:0] ADDRESS_STALL_COUNT   = 12'h05C;

  localparam logic [31:0] ENGINE_ID = 32'h0CD0_0100;

  function automatic logic is_axi_address(input logic [11:0] address);
    case (address)
      ADDRESS_ID,
      ADDRESS_SCRATCH,
      ADDRESS_RESET_STATE,
      ADDRESS_SLICE_CFG,
      ADDRESS_SLICE_COUNT,
      ADDRESS_TABLE_ADDR,
      ADDRESS_TABLE_DATA_LO,
      ADDRESS_TABLE_DATA_HI: return 1'b1;
      default:               return 1'b0;
    endcase
  endfunction

  function automatic logic is_core_address(input logic [11:0] address);
    case (address)
      ADDRESS_CONTROL,
      ADDRESS_STATUS,
      ADDRESS_TABLE_CMD,
      ADDRESS_NODE_COUNT,
      ADDRESS_CYCLE_COUNT,
      ADDRESS_IDLE_COUNT,
      ADDRESS_STALL_COUNT: return 1'b1;
      default:             return 1'b0;
    endcase
  endfunction

  function automatic logic is_command_address(input logic [11:0] address);
    return (address == ADDRESS_CONTROL) | (address == ADDRESS_TABLE_CMD);
  endfunction

  function automatic logic [31:0] merge_strobes(input logic [31:0] current,
                                                input logic [31:0] data,
                                                input logic [3:0]  strobes);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobes[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
    return merged;
  endfunction

  // ==========================================================================
  // AXI domain
  // ==========================================================================

  logic        read_ready;
  logic        write_ready;
  logic        read_valid;
  logic        read_error;
  logic [31:0] read_data;
  logic        write_valid;
  logic        write_error;

  logic        command_request;
  logic        command_table;
  logic [1:0]  command_bits;

  logic [31:0] scratch;
  logic [7:0]  slice_config;
  logic [31:0] slice_count;
  logic [10:0] table_address;
  logic [63:0] table_data;

  // Core-domain state read by the AXI domain
  logic        command_ack;
  logic        command_refused;
  logic [63:0] table_word;
  logic [31:0] activity_count [4];

  logic        core_blocked;
  logic        port_busy;
  logic        read_held;
  logic        write_held;
  logic        read_wanted;
  logic        write_wanted;
  logic        read_accept;
  logic        write_accept;
  logic        write_command;
  logic        write_answered;
  logic        command_finish;
  logic        read_listed;
  logic        write_listed;
  logic [31:0] read_word;

  // Core reset as seen here
  // core_reset changes only at AXI edges, and core_reset_next is the value it
  // takes at this edge. Their union closes the core addresses at the edge
  // where the core enters reset and reopens them one AXI cycle after it
  // leaves, so no core-address handshake completes while the core is in reset.
  assign core_blocked = core_reset | core_reset_next;

  // Acceptance
  assign port_busy    = read_ready | write_ready | read_valid | write_valid | command_request;
  assign read_held    = is_core_address(axil_araddr) & core_blocked;
  assign write_held   = is_core_address(axil_awaddr) & core_blocked
                      | is_command_address(axil_awaddr) & command_ack;
  assign read_wanted  = axil_arvalid & ~read_held;
  assign write_wanted = axil_awvalid & axil_wvalid & ~write_held;
  assign read_accept  = read_ready & axil_arvalid;
  assign write_accept = write_ready & axil_awvalid & axil_wvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_ready  <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      read_ready  <= ~port_busy & read_wanted;
      write_ready <= ~port_busy & ~read_wanted & write_wanted;
    end
  end

  // Read response
  assign read_listed = is_axi_address(axil_araddr) | is_core_address(axil_araddr);

  always_comb begin
    case (axil_araddr)
      ADDRESS_ID:            read_word = ENGINE_ID;
      ADDRESS_SCRATCH:       read_word = scratch;
      ADDRESS_RESET_STATE:   read_word = {31'd0, core_reset};
      ADDRESS_SLICE_CFG:     read_word = {24'd0, slice_config};
      ADDRESS_SLICE_COUNT:   read_word = slice_count;
      ADDRESS_TABLE_ADDR:    read_word = {19'd0, table_address[10], 2'd0, table_address[9:0]};
      ADDRESS_TABLE_DATA_LO: read_word = table_data[31:0];
      ADDRESS_TABLE_DATA_HI: read_word = table_data[63:32];
      ADDRESS_STATUS:        read_word = {20'd0, current_depth, 3'd0, node_error, underrun,
                                          table_init_busy, slice_done, slice_active};
      ADDRESS_NODE_COUNT:    read_word = activity_count[0];
      ADDRESS_CYCLE_COUNT:   read_word = activity_count[1];
      ADDRESS_IDLE_COUNT:    read_word = activity_count[2];
      ADDRESS_STALL_COUNT:   read_word = activity_count[3];
      default:               read_word = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      read_valid <= 1'b0;
      read_error <= 1'b0;
      read_data  <= '0;
    end else if (read_accept) begin
      read_valid <= 1'b1;
      read_error <= ~read_listed | read_held;
      read_data  <= read_held ? 32'd0 : read_word;
    end else if (axil_rready) begin
      read_valid <= 1'b0;
    end
  end

  // Write response
  // A command goes to the core and is answered when the core acknowledges
  // it. Every other write is answered in the cycle after its handshake.
  assign write_listed   = is_axi_address(axil_awaddr) | is_core_address(axil_awaddr);
  assign write_command  = write_accept & is_command_address(axil_awaddr) & ~core_blocked;
  assign write_answered = write_accept & ~write_command;
  assign command_finish = command_request & (command_ack | core_blocked);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      write_valid <= 1'b0;
      write_error <= 1'b0;
    end else if (write_answered) begin
      write_valid <= 1'b1;
      write_error <= ~write_listed | is_core_address(axil_awaddr) & core_blocked;
    end else if (command_finish) begin
      write_valid <= 1'b1;
      write_error <= core_blocked | command_refused;
    end else if (axil_bready) begin
      write_valid <= 1'b0;
    end
  end

  // Command request
  // The request is a level held until the core acknowledges it, or until
  // the core is seen in reset. A new request waits for the previous
  // acknowledge to fall, so each command is taken exactly once.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      command_request <= 1'b0;
      command_table   <= 1'b0;
      command_bits    <= '0;
    end else if (write_command) begin
      command_request <= 1'b1;
      command_table   <= (axil_awaddr == ADDRESS_TABLE_CMD);
      command_bits    <= axil_wdata[1:0];
    end else if (command_finish) begin
      command_request <= 1'b0;
    end
  end

  // Register file
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      scratch       <= '0;
      slice_config  <= '0;
      slice_count   <= 32'd1;
      table_address <= '0;
      table_data    <= '0;
    end else begin
      if (write_accept & (axil_awaddr == ADDRESS_SCRATCH)) begin
        scratch <= merge_strobes(scratch, axil_wdata, axil_wstrb);
      end
      if (write_accept & (axil_awaddr == ADDRESS_SLICE_CFG) & axil_wstrb[0]) begin
        slice_config <= axil_wdata[7:0];
      end
      if (write_accept & (axil_awaddr == ADDRESS_SLICE_COUNT)) begin
        slice_count <= merge_strobes(slice_count, axil_wdata, axil_wstrb);
      end
      if (write_accept & (axil_awaddr == ADDRESS_TABLE_ADDR) & axil_wstrb[0]) begin
        table_address[7:0] <= axil_wdata[7:0];
      end
      if (write_accept & (axil_awaddr == ADDRESS_TABLE_ADDR) & axil_wstrb[1]) begin
        table_address[10:8] <= {axil_wdata[12], axil_wdata[9:8]};
      end
      if (write_accept & (axil_awaddr == ADDRESS_TABLE_DATA_LO)) begin
        table_data[31:0] <= merge_strobes(table_data[31:0], axil_wdata, axil_wstrb);
      end
      if (write_accept & (axil_awaddr == ADDRESS_TABLE_DATA_HI)) begin
        table_data[63:32] <= merge_strobes(table_data[63:32], axil_wdata, axil_wstrb);
      end
      if (command_finish & command_table & ~command_bits[0] & ~core_blocked & ~command_refused) begin
        table_data <= table_word;
      end
    end
  end

  // Outputs
  assign axil_awready = write_ready & ~axi_reset;
  assign axil_wready  = write_ready & ~axi_reset;
  assign axil_arready = read_ready & ~axi_reset;
  assign axil_rvalid  = read_valid & ~axi_reset;
  assign axil_bvalid  = write_valid & ~axi_reset;
  assign axil_rdata   = read_data;
  assign axil_rresp   = {read_error, 1'b0};
  assign axil_bresp   = {write_error, 1'b0};

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic        table_waiting;
  logic        table_abandoned;
  logic        command_new;
  logic        control_start;
  logic        control_init;
  logic        command_refuse;
  logic        start_accept;
  logic        table_finish;
  logic [3:0]  count_event;

  // Command decode
  assign command_new    = command_request & ~command_ack & ~table_waiting;
  assign control_start  = ~command_table & command_bits[0];
  assign control_init   = ~command_table & command_bits[1];
  assign command_refuse = control_start & control_init
                        | (control_start | control_init | command_table)
                          & (slice_active | table_init_busy);
  assign start_accept   = command_new & control_start & ~command_refuse;
  assign table_finish   = table_waiting & table_done;

  // Handshake with the AXI domain
  // A table access abandoned by a falling request still completes in the
  // window, but its acknowledge is withheld so that no later request takes it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_ack     <= 1'b0;
      command_refused <= 1'b0;
      table_waiting   <= 1'b0;
      table_abandoned <= 1'b0;
    end else begin
      command_ack     <= command_new & (~command_table | command_refuse)
                       | table_finish & command_request & ~table_abandoned
                       | command_ack & command_request;
      table_waiting   <= command_new & command_table & ~command_refuse
                       | table_waiting & ~table_done;
      table_abandoned <= table_waiting & ~table_done & (table_abandoned | ~command_request);
      if (command_new) begin
        command_refused <= command_refuse;
      end
    end
  end

  // Command pulses
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slice_start      <= 1'b0;
      table_init_start <= 1'b0;
      table_req        <= 1'b0;
    end else begin
      slice_start      <= start_accept;
      table_init_start <= command_new & control_init & ~command_refuse;
      table_req        <= command_new & command_table & ~command_refuse;
    end
  end

  // Settings and table fields
  // The units sample them with the pulse, and they cannot change while a
  // command is outstanding because the port takes one transaction at a time.
  assign slice_first_depth = slice_config[3:0];
  assign slice_last_depth  = slice_config[7:4];
  assign slice_first_count = slice_count;
  assign table_write       = command_bits[0];
  assign table_select      = table_address[10];
  assign table_lane        = table_address[9:7];
  assign table_row         = table_address[6:0];
  assign table_wdata       = table_data;

  // Table read data
  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_word <= '0;
    end else if (table_finish & ~table_write) begin
      table_word <= table_rdata;
    end
  end

  // Counters
  assign count_event = {occ_stall, slice_active & ~bin_active, slice_active, done_valid};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (core_reset | slice_start) begin
        activity_count[i] <= '0;
      end else if (count_event[i] & ~&activity_count[i]) begin
        activity_count[i] <= activity_count[i] + 1'b1;
      end
    end
  end

endmodule
