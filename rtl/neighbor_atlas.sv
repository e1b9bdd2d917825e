// ============================================================================
// neighbor_atlas.sv
// Node input, cube buffers, walker and neighbourhood fetch
// ============================================================================

module neighbor_atlas (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        core_reset,

  // Node port
  input  logic [39:0] node_data,
  input  logic        node_valid,
  output logic        node_ready,

  // Slice control and progress
  input  logic        slice_start,
  input  logic [3:0]  slice_first_depth,
  input  logic [3:0]  slice_last_depth,
  input  logic [31:0] slice_first_count,
  output logic        slice_active,
  output logic        slice_done,
  output logic        node_error,
  output logic [3:0]  current_depth,

  // Walker issue and neighbourhood
  input  logic        issue_allowed,
  output logic        walk_issue,
  output logic        nbr_valid,
  output logic [35:0] nbr_morton,
  output logic [3:0]  nbr_depth,
  output logic [26:0] nbr_bits,

  // Decoded nodes
  input  logic        done_valid,
  // The atlas counts decoded nodes by depth alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] done_morton,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  done_depth,
  input  logic [7:0]  done_occupancy
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic logic [4:0] lowest_set(input logic [31:0] bits);
    lowest_set = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 5'(i);
      end
    end
  endfunction

  // Bits at or above start; start 32 gives none.
  function automatic logic [31:0] mask_from(input logic [5:0] start);
    mask_from = 32'hFFFF_FFFF << start;
  endfunction

  // Local code of (min(x+1,31), min(y+1,31), min(z+1,31)).
  function automatic logic [14:0] walk_limit(input logic [14:0] code);
    logic [4:0] x;
    logic [4:0] y;
    logic [4:0] z;
    for (int k = 0; k < 5; k++) begin
      x[k] = code[3*k];
      y[k] = code[3*k+1];
      z[k] = code[3*k+2];
    end
    x = (x == 5'd31) ? x : x + 5'd1;
    y = (y == 5'd31) ? y : y + 5'd1;
    z = (z == 5'd31) ? z : z + 5'd1;
    for (int k = 0; k < 5; k++) begin
      walk_limit[3*k]   = x[k];
      walk_limit[3*k+1] = y[k];
      walk_limit[3*k+2] = z[k];
    end
  endfunction

  function automatic logic [3:0] child_count(input logic [7:0] occupancy);
    child_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      child_count = child_count + {3'd0, occupancy[i]};
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shared signals
  // --------------------------------------------------------------------------

  // Slice progress
  logic [3:0]  receive_depth;
  logic [31:0] to_receive;
  logic        previous_decoded;
  logic        receive_zero;
  logic        receive_one;
  logic        depth_complete;
  logic        slice_finish;
  logic        slice_active_next;
  logic        received_any;

  // Loader
  logic        load_buffer;
  logic        new_buffer;
  logic        load_pending;
  logic        load_closed;
  logic [20:0] load_key;
  logic [3:0]  load_depth;
  logic [1:0]  buffer_taken;
  logic [1:0]  buffer_closed;
  logic [1:0]  buffer_walked;
  logic [1:0]  buffer_free;
  logic [3:0]  cube_depth [2];
  logic [20:0] cube_key [2];
  logic [14:0] load_last_code;
  logic        load_same;
  logic        cube_start;
  logic        load_new;
  logic        pending_start;
  logic        promote;
  logic        load_now;
  logic        load_error;
  logic        close_load;
  logic        close_old;
  logic        collect_valid;
  logic [9:0]  collect_word;
  logic [31:0] collect_bits;

  // One-node list
  logic        load_single;
  logic        load_fresh;
  logic        load_reached;
  logic        single_close;
  logic        release_single;
  logic        walk_scan_done;
  logic        issue_single;
  logic        single_empty;
  logic        single_full;
  logic        single_busy;
  logic [1:0]  single_older;
  logic [39:0] single_head;

  // Word write interface, the loader's only path into banks and summaries
  logic        word_write_request;
  logic        word_write_buffer;
  logic [9:0]  word_write_index;
  logic [31:0] word_write_data;
  logic        word_write_grant;

  // Word queue and bank write port
  logic        queue_busy;
  logic        queue_draining;
  logic        queue_drain;
  logic        port_grant;
  logic [9:0]  port_index;
  logic [31:0] port_data;

  // Fetch
  logic        fetch1_valid;
  logic        fetch1_buffer;
  logic [14:0] fetch1_code;
  logic        fetch2_valid;
  logic        fetch2_buffer;
  logic [14:0] fetch2_code;
  logic        fetch1_single;
  logic        fetch2_single;
  logic        data_single;
  logic        fetch_active;
  logic        fetch_single;
  logic        fetch_banks;
  logic        fetch_buffer;
  logic [7:0]  fetch_read;

  // Walker
  logic        walk_buffer;
  logic [4:0]  walk_group;
  logic [4:0]  walk_word;
  logic [14:0] walk_issue_code;
  logic [4:0]  target_group;
  logic        walk_end;
  logic        walk_read_grant;
  logic [7:0]  walk_address;

  // Summaries
  logic [7:0]  summary_byte [4];

  // Bank data
  logic [31:0] bank_read_data [8];

  // --------------------------------------------------------------------------
  // Node input register and skid register
  // --------------------------------------------------------------------------

  logic        input_valid;
  logic [39:0] input_node;
  logic        skid_valid;
  logic [39:0] skid_node;
  logic        node_ready_reg;
  logic        node_accept;
  logic        input_free;
  logic        skid_valid_next;

  assign node_ready = node_ready_reg & ~core_reset;
  assign node_accept = node_valid & node_ready;
  assign input_free = ~input_valid | load_now;
  assign skid_valid_next = slice_active & ~input_free & (skid_valid | node_accept);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_valid    <= 1'b0;
      input_node     <= '0;
      skid_valid     <= 1'b0;
      skid_node      <= '0;
      node_ready_reg <= 1'b0;
    end else begin
      node_ready_reg <= slice_active_next & ~skid_valid_next;
      if (~slice_active) begin
        input_valid <= 1'b0;
        skid_valid  <= 1'b0;
      end else if (input_free) begin
        input_valid <= skid_valid | node_accept;
        input_node  <= skid_valid ? skid_node : node_data;
        skid_valid  <= 1'b0;
      end else if (node_accept) begin
        skid_valid <= 1'b1;
        skid_node  <= node_data;
      end
    end
  end

  logic [3:0]  input_depth;
  logic [35:0] input_morton;
  logic [14:0] input_code;
  logic [9:0]  input_word;
  logic [4:0]  input_bit;

  assign input_depth  = input_node[39:36];
  assign input_morton = input_node[35:0];
  assign input_code   = input_morton[14:0];
  assign input_word   = input_code[14:5];
  assign input_bit    = input_code[4:0];

  // --------------------------------------------------------------------------
  // Slice progress
  // --------------------------------------------------------------------------

  logic [3:0]  last_depth;
  logic [31:0] pending_previous;
  logic [31:0] pending_current;
  logic [31:0] expected_next;
  logic        done_held_valid;
  logic [3:0]  done_held_depth;
  logic [7:0]  done_held_occupancy;
  logic [3:0]  done_children;
  logic        done_current;
  logic        done_previous;
  logic        below_last;
  logic        depth_advance;

  assign previous_decoded = (pending_previous == 32'd0);
  assign receive_zero     = (to_receive == 32'd0);
  assign receive_one      = (to_receive == 32'd1);
  assign depth_complete   = previous_decoded & receive_zero;
  assign below_last       = (receive_depth < last_depth);
  assign depth_advance    = slice_active & depth_complete & received_any & below_last;

  // A depth that completes with no node ends the slice, and so does the last
  // depth once its nodes have all been decoded.
  assign slice_finish = slice_active & depth_complete &
                        (~received_any | (~below_last & (pending_current == 32'd0)));
  assign slice_active_next = slice_start | (slice_active & ~slice_finish);

  assign done_children = child_count(done_held_occupancy);
  assign done_current  = done_held_valid & (done_held_depth == receive_depth);
  assign done_previous = done_held_valid & ~done_current;

  assign current_depth = receive_depth;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_held_valid     <= 1'b0;
      done_held_depth     <= '0;
      done_held_occupancy <= '0;
      slice_active        <= 1'b0;
      slice_done          <= 1'b0;
      node_error          <= 1'b0;
      receive_depth       <= '0;
      last_depth          <= '0;
      to_receive          <= '0;
      pending_previous    <= '0;
      pending_current     <= '0;
      expected_next       <= '0;
      received_any        <= 1'b0;
    end else begin
      done_held_valid     <= done_valid & slice_active;
      done_held_depth     <= done_depth;
      done_held_occupancy <= done_occupancy;
      if (slice_start) begin
        slice_active     <= 1'b1;
        slice_done       <= 1'b0;
        node_error       <= 1'b0;
        receive_depth    <= slice_first_depth;
        last_depth       <= slice_last_depth;
        to_receive       <= slice_first_count;
        pending_previous <= '0;
        pending_current  <= '0;
        expected_next    <= '0;
        received_any     <= 1'b0;
      end else begin
        if (slice_finish) begin
          slice_active <= 1'b0;
          slice_done   <= 1'b1;
        end
        if (load_now & load_error) begin
          node_error <= 1'b1;
        end

        // The loader takes no node in the cycle of an advance.
        if (depth_advance) begin
          receive_depth    <= receive_depth + 4'd1;
          to_receive       <= expected_next + (done_current ? {28'd0, done_children} : 32'd0);
          pending_previous <= pending_current - {31'd0, done_current};
          pending_current  <= '0;
          expected_next    <= '0;
          received_any     <= 1'b0;
        end else begin
          to_receive       <= to_receive - {31'd0, load_now} +
                              (done_previous ? {28'd0, done_children} : 32'd0);
          pending_previous <= pending_previous - {31'd0, done_previous};
          pending_current  <= pending_current + {31'd0, load_now} - {31'd0, done_current};
          expected_next    <= expected_next + (done_current ? {28'd0, done_children} : 32'd0);
          received_any     <= received_any | load_now;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Loader
  // --------------------------------------------------------------------------

  logic        cube_open;
  logic        same_cube;
  logic        same_word;
  logic        input_loadable;
  logic [31:0] input_bit_mask;

  assign new_buffer = ~load_buffer;
  assign cube_open  = ~load_closed;

  // A node that does not rise within its cube starts a new cube, so that it
  // is still walked and decoded.
  assign same_cube = cube_open &
                     (input_depth == receive_depth) &
                     (input_morton[35:15] == load_key) &
                     (input_code > load_last_code);
  assign same_word = collect_valid & (collect_word == input_word);

  // No node is taken beyond the expected count, so the counts never wrap.
  assign input_loadable = input_valid & slice_active & ~receive_zero;

  assign word_write_request = collect_valid & ~release_single &
                              (load_closed | depth_complete |
                               (input_valid & ~(same_cube & same_word)));
  assign word_write_buffer  = load_buffer;
  assign word_write_index   = collect_word;
  assign word_write_data    = collect_bits;

  // A new cube takes the free buffer, or else waits in the queue for the
  // older buffer. The queue holds the words of one cube only, so a cube
  // starts only once the last one's words have left it. The collect register
  // of a waiting cube belongs to no buffer, so every check of the collect
  // register against a buffer excludes it.
  assign load_same     = input_loadable & same_cube & (same_word | ~collect_valid | word_write_grant);
  assign cube_start    = input_loadable & ~same_cube & ~load_pending & ~queue_busy &
                         (~collect_valid | word_write_grant);
  assign load_new      = cube_start & ~buffer_taken[new_buffer];
  assign pending_start = cube_start & buffer_taken[new_buffer];
  assign load_now      = load_same | cube_start;
  assign promote       = load_pending & ~buffer_taken[new_buffer];

  // Count rule, applied to the cube that holds the node loaded in this cycle
  assign close_load = previous_decoded & (receive_zero | (receive_one & load_now));

  // Key rule, or count rule on the open cube
  assign close_old = cube_open & ((input_valid & slice_active & ~same_cube) | close_load);

  assign load_error = (input_depth != receive_depth) |
                      (received_any & ({load_key, load_last_code} >= input_morton));

  assign input_bit_mask = 32'd1 << input_bit;

  // A one-node cube whose word is still in the collect register leaves its
  // buffer or the queue as it closes, unless the walker has been on its
  // buffer or is ending the older cube's walk. The word is never written.
  // The close and walk-end terms leave out the loader's write grant, which
  // a release blocks, to avoid a combinational loop. The terms left out are
  // false in every release cycle.
  assign single_close   = (cube_open & input_valid & slice_active & ~same_cube) |
                          (cube_open & ~(input_valid & same_cube) & previous_decoded & receive_zero) |
                          load_fresh;
  assign release_single = load_single & collect_valid & single_close & ~walk_scan_done &
                          (load_pending | (~load_reached & (walk_buffer != load_buffer))) &
                          ~single_full & ~promote;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_buffer    <= 1'b1;
      load_pending   <= 1'b0;
      load_closed    <= 1'b1;
      load_key       <= '0;
      load_depth     <= '0;
      buffer_taken   <= '0;
      buffer_closed  <= '0;
      buffer_walked  <= '0;
      cube_depth[0]  <= '0;
      cube_depth[1]  <= '0;
      cube_key[0]    <= '0;
      cube_key[1]    <= '0;
      load_last_code <= '0;
      collect_valid  <= 1'b0;
      collect_word   <= '0;
      collect_bits   <= '0;
    end else if (slice_start) begin
      load_buffer   <= 1'b1;
      load_pending  <= 1'b0;
      load_closed   <= 1'b1;
      buffer_taken  <= '0;
      buffer_closed <= '0;
      buffer_walked <= '0;
      collect_valid <= 1'b0;
    end else begin

      // Buffer release and take
      for (int b = 0; b < 2; b++) begin
        if (buffer_free[b]) begin
          buffer_taken[b]  <= 1'b0;
          buffer_walked[b] <= 1'b0;
        end
      end
      if (walk_end) begin
        buffer_walked[walk_buffer] <= 1'b1;
      end
      if (close_old) begin
        load_closed <= 1'b1;
        if (~load_pending) begin
          buffer_closed[load_buffer] <= 1'b1;
        end
      end
      if (cube_start) begin
        load_closed <= close_load;
        load_key    <= input_morton[35:15];
        load_depth  <= receive_depth;
      end
      if (load_new) begin
        load_buffer               <= new_buffer;
        buffer_taken[new_buffer]  <= 1'b1;
        buffer_closed[new_buffer] <= close_load;
        cube_depth[new_buffer]    <= receive_depth;
        cube_key[new_buffer]      <= input_morton[35:15];
      end
      if (pending_start) begin
        load_pending <= 1'b1;
      end

      // Waiting cube takes the freed buffer
      if (promote) begin
        load_pending              <= 1'b0;
        load_buffer               <= new_buffer;
        buffer_taken[new_buffer]  <= 1'b1;
        buffer_closed[new_buffer] <= load_closed | close_old;
        cube_depth[new_buffer]    <= load_depth;
        cube_key[new_buffer]      <= load_key;
      end

      // Collect register
      if (load_now) begin
        load_last_code <= input_code;
        collect_valid  <= 1'b1;
        if (load_same & same_word) begin
          collect_bits <= collect_bits | input_bit_mask;
        end else begin
          collect_word <= input_word;
          collect_bits <= input_bit_mask;
        end
      end else if (word_write_grant | release_single) begin
        collect_valid <= 1'b0;
      end

      // Released cube gives back its buffer or its place in the queue
      if (release_single) begin
        if (load_pending) begin
          load_pending <= 1'b0;
        end else begin
          load_buffer                <= new_buffer;
          buffer_taken[load_buffer]  <= 1'b0;
          buffer_closed[load_buffer] <= 1'b0;
        end
      end
    end
  end

  // State of the loading cube for a release. The walker issues only from
  // its own buffer, so a cube whose buffer it has been on since the start
  // may already have been issued and is kept.
  always_ff @(posedge clk) begin
    if (core_reset | slice_start) begin
      load_single  <= 1'b0;
      load_fresh   <= 1'b0;
      load_reached <= 1'b0;
    end else begin
      load_fresh <= cube_start & close_load;
      if (cube_start) begin
        load_single  <= 1'b1;
        load_reached <= load_new & (walk_buffer == new_buffer);
      end else if (promote) begin
        load_reached <= (walk_buffer == new_buffer);
      end else begin
        load_reached <= load_reached | (~load_pending & (walk_buffer == load_buffer));
      end
      if (load_same) begin
        load_single <= 1'b0;
      end
    end
  end

  // A buffer is released once its walk has ended, its fetches have read it
  // and the collect register no longer holds one of its words.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_free[b] = buffer_taken[b] & buffer_walked[b] &
                       ~(fetch1_valid & ~fetch1_single & (fetch1_buffer == b[0])) &
                       ~(fetch2_valid & ~fetch2_single & (fetch2_buffer == b[0])) &
                       ~(collect_valid & ~load_pending & (load_buffer == b[0]));
    end
  end

  // --------------------------------------------------------------------------
  // One-node list
  // --------------------------------------------------------------------------

  // Pointers count modulo 8 so that a full list differs from an empty one.
  // A mark is the write pointer at the start of the cube in a buffer, so the
  // list holds nodes older than that cube while the read pointer is short of
  // it. No release meets a cube start or a promotion, so every mark is exact.
  logic [39:0] single_node [4];
  logic [2:0]  single_write;
  logic [2:0]  single_read;
  logic [2:0]  load_mark;
  logic [2:0]  cube_mark [2];
  logic [20:0] single_key;
  logic [3:0]  single_depth;
  logic        walk_unwalked;

  assign single_empty    = (single_write == single_read);
  assign single_full     = (single_write == (single_read ^ 3'b100));
  assign single_older[0] = (single_read != cube_mark[0]);
  assign single_older[1] = (single_read != cube_mark[1]);
  assign single_head     = single_node[single_read[1:0]];
  assign single_busy     = fetch1_single | fetch2_single | data_single;

  // The walker's buffer always holds the oldest cube still to be walked, so
  // the head goes first unless that cube is older.
  assign walk_unwalked = buffer_taken[walk_buffer] & ~buffer_walked[walk_buffer];
  assign issue_single  = ~single_empty & (~walk_unwalked | single_older[walk_buffer]) &
                         ~single_busy & issue_allowed & ~fetch1_valid;

  always_ff @(posedge clk) begin
    if (core_reset | slice_start) begin
      single_write <= '0;
      single_read  <= '0;
      load_mark    <= '0;
      cube_mark[0] <= '0;
      cube_mark[1] <= '0;
    end else begin
      if (release_single) begin
        single_write <= single_write + 3'd1;
      end
      if (issue_single) begin
        single_read <= single_read + 3'd1;
      end
      if (load_new) begin
        cube_mark[new_buffer] <= single_write;
      end
      if (pending_start) begin
        load_mark <= single_write;
      end
      if (promote) begin
        cube_mark[new_buffer] <= load_mark;
      end
    end
  end

  // Entries and the fetch copy are read only behind the pointers and
  // data_single, so they go without a reset.
  always_ff @(posedge clk) begin
    if (release_single) begin
      single_node[single_write[1:0]] <= {load_depth, load_key, load_last_code};
    end
    if (issue_single) begin
      single_key   <= single_head[35:15];
      single_depth <= single_head[39:36];
    end
  end

  // --------------------------------------------------------------------------
  // Word queue
  // --------------------------------------------------------------------------

  // The queue holds, in order, the words of a cube that waits for a buffer.
  // It fills only while the cube waits and drains only once the cube has
  // taken its buffer, so a fill and a drain never meet. The head is always
  // entry 0.
  logic [41:0] queue_entry [16];
  logic [4:0]  queue_count;
  logic        queue_full;
  logic        queue_write;

  assign queue_busy     = (queue_count != 5'd0);
  assign queue_full     = queue_count[4];
  assign queue_draining = queue_busy & ~load_pending;
  assign queue_write    = word_write_request & load_pending & ~queue_full;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      logic        load;
      logic        shift;
      logic        hold;
      logic [41:0] next_entry;
      load       = ~core_reset & queue_write & (queue_count[3:0] == 4'(i));
      shift      = ~core_reset & queue_drain;
      hold       = ~core_reset & ~load & ~queue_drain;
      next_entry = (i < 15) ? queue_entry[(i + 1) % 16] : '0;
      queue_entry[i] <= ({42{load}} & {word_write_index, word_write_data}) |
                        ({42{shift}} & next_entry) |
                        ({42{hold}} & queue_entry[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | slice_start) begin
      queue_count <= '0;
    end else if (queue_write) begin
      queue_count <= queue_count + 5'd1;
    end else if (queue_drain) begin
      queue_count <= queue_count - 5'd1;
    end
  end

  // The bank write port takes the queue head while the queue drains and the
  // collect register otherwise.
  logic [7:0] write_address;
  logic [2:0] write_bank;
  logic [2:0] collect_bank;

  assign port_index    = queue_draining ? queue_entry[0][41:32] : word_write_index;
  assign port_data     = queue_draining ? queue_entry[0][31:0] : word_write_data;
  assign write_address = {port_index[9:3], port_index[0]};
  assign write_bank    = {word_write_buffer, port_index[2:1]};
  assign collect_bank  = {word_write_buffer, word_write_index[2:1]};

  // --------------------------------------------------------------------------
  // Written-word summaries
  // --------------------------------------------------------------------------

  // Bits of buffer b and bank k sit in summary[{b, k}], indexed by the word's
  // bank address. Group bits mark the 32-word groups with a written word.
  logic [255:0] summary [8];
  logic [31:0]  summary_groups [2];
  logic [255:0] write_address_select;
  logic [31:0]  write_group_select;
  logic [7:0]   summary_set;
  logic [1:0]   summary_keep;

  assign write_address_select = 256'd1 << write_address;
  assign write_group_select   = 32'd1 << port_index[9:5];

  // The buffer taken in a cycle is never the one written in it, so clear
  // and set need no priority.
  assign summary_keep[0] = ~core_reset & ~((load_new | promote) & (new_buffer == 1'b0));
  assign summary_keep[1] = ~core_reset & ~((load_new | promote) & (new_buffer == 1'b1));

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      summary_set[j] = ~core_reset & port_grant & (write_bank == 3'(j));
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      summary[j] <= (summary[j] & {256{summary_keep[j / 4]}}) |
                    (write_address_select & {256{summary_set[j]}});
    end
    for (int b = 0; b < 2; b++) begin
      summary_groups[b] <= (summary_groups[b] & {32{summary_keep[b]}}) |
                           (write_group_select & {32{summary_set[4*b] | summary_set[4*b+1] |
                                                      summary_set[4*b+2] | summary_set[4*b+3]}});
    end
  end

  // One byte per bank covers the eight words of a group in that bank. The
  // fetch and the walker share these selectors, and the fetch comes first.
  logic        summary_buffer_select;
  logic [4:0]  summary_group_select [4];
  logic [7:0]  fetch_address [4];

  assign summary_buffer_select = fetch_banks ? fetch_buffer : walk_buffer;

  // One-hot AND-OR selection maps to fewer cells than an indexed select.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [63:0] row;
      summary_group_select[k] = fetch_banks ? fetch_address[k][7:3] : target_group;
      row = 64'd1 << {summary_buffer_select, summary_group_select[k]};
      summary_byte[k] = '0;
      for (int r = 0; r < 64; r++) begin
        summary_byte[k] = summary_byte[k] | (summary[{r[5], 2'(k)}][r[4:0]*8 +: 8] & {8{row[r]}});
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fetch addresses
  // --------------------------------------------------------------------------

  logic [14:0] fetch_code;
  logic        fetch_upper;
  logic [4:0]  fetch_x;
  logic [4:0]  fetch_y;
  logic [4:0]  fetch_z;
  logic [2:0]  brick_x_minus;
  logic [2:0]  brick_x_plus;
  logic [2:0]  brick_y_minus;
  logic [2:0]  brick_y_plus;
  logic [3:0]  brick_z_minus;
  logic [3:0]  brick_z_plus;
  logic [1:0]  brick_x_valid;
  logic [1:0]  brick_y_valid;
  logic [2:0]  brick_x [2];
  logic [2:0]  brick_y [2];
  logic [3:0]  brick_z;
  logic        brick_z_valid;
  logic [3:0]  fetch_bank_valid;
  logic [9:0]  fetch_bank_word [4];
  logic [3:0]  fetch_collect;
  logic [3:0]  fetch_stored;

  // A listed node passes the fetch stages without a bank read.
  assign fetch_active = fetch1_valid | fetch2_valid;
  assign fetch_single = fetch1_single | fetch2_single;
  assign fetch_banks  = fetch_active & ~fetch_single;
  assign fetch_buffer = fetch1_valid ? fetch1_buffer : fetch2_buffer;
  assign fetch_code   = fetch1_valid ? fetch1_code : fetch2_code;
  assign fetch_upper  = ~fetch1_valid;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      fetch_x[k] = fetch_code[3*k];
      fetch_y[k] = fetch_code[3*k+1];
      fetch_z[k] = fetch_code[3*k+2];
    end
  end

  assign brick_x_minus = 3'((fetch_x - 5'd1) >> 2);
  assign brick_x_plus  = 3'((fetch_x + 5'd1) >> 2);
  assign brick_y_minus = 3'((fetch_y - 5'd1) >> 2);
  assign brick_y_plus  = 3'((fetch_y + 5'd1) >> 2);
  assign brick_z_minus = 4'((fetch_z - 5'd1) >> 1);
  assign brick_z_plus  = 4'((fetch_z + 5'd1) >> 1);

  // The x range x-1 to x+1 spans at most two bricks of opposite bx[0], and
  // bank parity px holds the one with bx[0] = px. The same holds for y.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic use_minus_x;
      logic use_minus_y;
      logic use_plus_x;
      logic use_plus_y;
      use_minus_x = (fetch_x != 5'd0) & (brick_x_minus[0] == p[0]);
      use_plus_x  = (fetch_x != 5'd31) & (brick_x_plus[0] == p[0]);
      use_minus_y = (fetch_y != 5'd0) & (brick_y_minus[0] == p[0]);
      use_plus_y  = (fetch_y != 5'd31) & (brick_y_plus[0] == p[0]);
      brick_x_valid[p] = use_minus_x | use_plus_x;
      brick_y_valid[p] = use_minus_y | use_plus_y;
      brick_x[p] = use_minus_x ? brick_x_minus : brick_x_plus;
      brick_y[p] = use_minus_y ? brick_y_minus : brick_y_plus;
    end
  end

  // The lower z brick is read first and the upper one in the next cycle.
  assign brick_z       = fetch_upper ? brick_z_plus : brick_z_minus;
  assign brick_z_valid = fetch_upper ? (fetch_z != 5'd31) : (fetch_z != 5'd0);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [2:0] bx;
      logic [2:0] by;
      bx = brick_x[k % 2];
      by = brick_y[k / 2];
      fetch_bank_valid[k] = fetch_banks & brick_x_valid[k % 2] & brick_y_valid[k / 2] & brick_z_valid;
      fetch_address[k] = {brick_z[3], by[2], bx[2], brick_z[2], by[1], bx[1], brick_z[1], brick_z[0]};
      fetch_bank_word[k] = {brick_z[3], by[2], bx[2], brick_z[2], by[1], bx[1], brick_z[1],
                            by[0], bx[0], brick_z[0]};
      fetch_collect[k] = fetch_bank_valid[k] & collect_valid & ~load_pending &
                         (load_buffer == fetch_buffer) & (collect_word == fetch_bank_word[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fetch_stored[k] = fetch_bank_valid[k] & ~fetch_collect[k] &
                        summary_byte[k][fetch_address[k][2:0]];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      fetch_read[j] = fetch_stored[j % 4] & (fetch_buffer == j[2]);
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports
  // --------------------------------------------------------------------------

  // Priority per bank: fetch read, walker read, loader write. A fetch holds
  // every bank of its buffer in its two read cycles, so that the grants come
  // from registers and stay off the path through the summary selectors.
  logic [2:0]  walk_bank;
  logic [7:0]  fetch_hold;
  logic [7:0]  walk_read;
  logic [7:0]  bank_write;
  logic [7:0]  bank_enable;
  logic [7:0]  bank_address [8];

  assign walk_bank  = {walk_buffer, walk_word[2:1]};
  assign fetch_hold = fetch_banks ? (fetch_buffer ? 8'hF0 : 8'h0F) : 8'h00;

  // The collect register reaches the port only while the queue is empty,
  // and its grant is formed from its own bank to keep the loader's path
  // short.
  assign port_grant       = (queue_draining | (word_write_request & ~load_pending)) &
                            ~fetch_hold[write_bank] & ~walk_read[write_bank];
  assign queue_drain      = port_grant & queue_draining;
  assign word_write_grant = queue_write |
                            (word_write_request & ~load_pending & ~queue_busy &
                             ~fetch_hold[collect_bank] & ~walk_read[collect_bank]);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      walk_read[j] = walk_read_grant & (walk_bank == 3'(j));
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      bank_write[j]  = port_grant & (write_bank == 3'(j));
      bank_enable[j] = fetch_read[j] | walk_read[j] | bank_write[j];
      if (fetch_hold[j]) begin
        bank_address[j] = fetch_address[j % 4];
      end else if (walk_read[j]) begin
        bank_address[j] = walk_address;
      end else begin
        bank_address[j] = write_address;
      end
    end
  end

  logic [7:0] bank_gate;

  for (genvar j = 0; j < 8; j++) begin : bank
    atlas_bank_ram u_atlas_bank (
      .clk          (clk),
      .clock_enable (bank_gate[j]),
      .test_mode    (test_mode),
      .enable       (bank_enable[j]),
      .write_enable (bank_write[j]),
      .address      (bank_address[j]),
      .write_data   (port_data),
      .read_data    (bank_read_data[j])
    );
  end

  // --------------------------------------------------------------------------
  // Neighbourhood assembly
  // --------------------------------------------------------------------------

  // Each read is followed by its data cycle, in which the four words of one z
  // brick become an 8 x 8 x 2 region indexed by x[2:0], y[2:0] and z[0].
  logic        data_valid;
  logic        data_upper;
  logic        data_buffer;
  logic [14:0] data_code;
  logic [3:0]  data_collect;
  logic [3:0]  data_stored;
  logic [17:0] lower_window;
  logic [31:0] data_word [4];
  logic [127:0] region;
  logic [47:0] region_columns;
  logic [17:0] region_window;
  logic [2:0]  data_x;
  logic [2:0]  data_y;
  logic [2:0]  column_x [3];
  logic [2:0]  row_y [3];
  logic [26:0] assembled;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (data_collect[k]) begin
        data_word[k] = collect_bits;
      end else if (data_stored[k]) begin
        data_word[k] = bank_read_data[{data_buffer, 2'(k)}];
      end else begin
        data_word[k] = '0;
      end
    end
  end

  assign data_x = {data_code[6], data_code[3], data_code[0]};
  assign data_y = {data_code[7], data_code[4], data_code[1]};

  // Region bit {x, y, z[0]} from bank {y[2], x[2]}, word bit {y[1], x[1], z[0], y[0], x[0]}
  for (genvar xr = 0; xr < 8; xr++) begin : region_x
    for (genvar yr = 0; yr < 8; yr++) begin : region_y
      for (genvar zl = 0; zl < 2; zl++) begin : region_z
        assign region[xr*16 + yr*2 + zl] =
          data_word[(yr/4)*2 + xr/4][((yr/2)%2)*16 + ((xr/2)%2)*8 + zl*4 + (yr%2)*2 + xr%2];
      end
    end
  end

  // Window of x-1 to x+1, then y-1 to y+1, both modulo 8
  for (genvar dx = 0; dx < 3; dx++) begin : window_x
    assign column_x[dx] = data_x + 3'(dx) - 3'd1;
    assign region_columns[dx*16 +: 16] = region[column_x[dx]*16 +: 16];
    for (genvar dy = 0; dy < 3; dy++) begin : window_y
      if (dx == 0) begin : row
        assign row_y[dy] = data_y + 3'(dy) - 3'd1;
      end
      assign region_window[dx*6 + dy*2 +: 2] = region_columns[dx*16 + row_y[dy]*2 +: 2];
    end
  end

  // The three z layers take one layer of one brick and two of the other,
  // chosen by z[0].
  for (genvar dx = 0; dx < 3; dx++) begin : layer_x
    for (genvar dy = 0; dy < 3; dy++) begin : layer_y
      assign assembled[dy*3 + dx] =
        data_code[2] ? lower_window[dx*6 + dy*2] : lower_window[dx*6 + dy*2 + 1];
      assign assembled[9 + dy*3 + dx] =
        data_code[2] ? lower_window[dx*6 + dy*2 + 1] : region_window[dx*6 + dy*2];
      assign assembled[18 + dy*3 + dx] =
        data_code[2] ? region_window[dx*6 + dy*2] : region_window[dx*6 + dy*2 + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | slice_start) begin
      fetch1_valid  <= 1'b0;
      fetch1_buffer <= 1'b0;
      fetch1_code   <= '0;
      fetch2_valid  <= 1'b0;
      fetch2_buffer <= 1'b0;
      fetch2_code   <= '0;
      fetch1_single <= 1'b0;
      fetch2_single <= 1'b0;
      data_single   <= 1'b0;
      data_valid    <= 1'b0;
      data_upper    <= 1'b0;
      data_buffer   <= 1'b0;
      data_code     <= '0;
      data_collect  <= '0;
      data_stored   <= '0;
      lower_window  <= '0;
      nbr_valid     <= 1'b0;
      nbr_morton    <= '0;
      nbr_depth     <= '0;
      nbr_bits      <= '0;
    end else begin
      fetch1_valid  <= walk_issue;
      fetch1_buffer <= walk_buffer;
      fetch1_code   <= walk_issue_code;
      fetch2_valid  <= fetch1_valid;
      fetch2_buffer <= fetch1_buffer;
      fetch2_code   <= fetch1_code;
      fetch1_single <= issue_single;
      fetch2_single <= fetch1_single;
      data_single   <= fetch_single;
      data_valid    <= fetch_active;
      data_upper    <= fetch_upper;
      data_buffer   <= fetch_buffer;
      data_code     <= fetch_code;
      data_collect  <= fetch_collect;
      data_stored   <= fetch_stored;
      if (data_valid & ~data_upper) begin
        lower_window <= region_window;
      end
      nbr_valid <= data_valid & data_upper;
      if (data_valid & data_upper) begin
        if (data_single) begin
          nbr_morton <= {single_key, data_code};
          nbr_depth  <= single_depth;
          nbr_bits   <= 27'h0002000;
        end else begin
          nbr_morton <= {cube_key[data_buffer], data_code};
          nbr_depth  <= cube_depth[data_buffer];
          nbr_bits   <= assembled;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Walker
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_SCAN,
    WALK_GROUP,
    WALK_READ,
    WALK_DATA,
    WALK_HOLD
  } walk_state_t;

  walk_state_t walk_state;
  logic [5:0]  bit_from;
  logic [5:0]  word_from;
  logic [5:0]  group_from;
  logic [31:0] walk_bits;
  logic [31:0] group_summary;
  logic [14:0] candidate_code;
  logic [14:0] candidate_limit;

  logic [9:0]  walk_index;
  logic        collect_in_walk;
  logic        word_in_collect;
  logic [31:0] scan_bits;
  logic [31:0] scan_words;
  logic [31:0] scan_groups;
  logic [10:0] scan_from_index;
  logic        found_bit;
  logic        found_word;
  logic        found_group;
  logic        collect_ahead;
  logic        nothing_found;
  logic        take_walk;
  logic        load_walk;
  logic        caught_up;
  logic        issue_from_input;
  logic        issue_candidate;
  logic        walk_closing;
  logic        walk_behind;
  logic        limit_passed;
  logic        candidate_walkable;
  logic [31:0] group_loaded;
  logic        write_in_walk;
  logic [14:0] next_candidate;

  assign walk_index      = {walk_group, walk_word};
  assign collect_in_walk = collect_valid & ~load_pending & (load_buffer == walk_buffer);
  assign word_in_collect = collect_in_walk & (collect_word == walk_index);
  assign scan_bits       = (word_in_collect ? collect_bits : walk_bits) & mask_from(bit_from);
  assign scan_words      = group_summary & mask_from(word_from);
  assign scan_groups     = summary_groups[walk_buffer] & mask_from(group_from);
  assign scan_from_index = {1'b0, walk_group, 5'd0} + {5'd0, word_from};
  assign found_bit       = |scan_bits;
  assign found_word      = |scan_words;
  assign found_group     = |scan_groups;

  // While the queue drains into the walker's buffer, the written words are
  // the cube's first words and the rest wait in the queue. The walker then
  // searches only the written words: it neither moves to the collect
  // register nor takes a node from the input register, and it does not end
  // the walk.
  assign walk_behind   = queue_draining & (load_buffer == walk_buffer);

  // The collect register holds the newest word of the loading cube, so it is
  // searched after every written word.
  assign collect_ahead = collect_in_walk & ~walk_behind & ({1'b0, collect_word} >= scan_from_index);
  assign nothing_found = ~found_bit & ~found_word & ~found_group & ~collect_ahead;

  // When the walker has found every loaded node, the node loaded in this
  // cycle is the next one.
  assign take_walk = load_new & (new_buffer == walk_buffer);
  assign load_walk = load_same & ~load_pending & ~walk_behind & (load_buffer == walk_buffer);
  assign caught_up = ((walk_state == WALK_IDLE) & take_walk) |
                     ((walk_state == WALK_SCAN) & nothing_found & load_walk);
  // Only an idle walker issues straight from the input register. A walker
  // that catches up inside its cube holds the node for one cycle, which keeps
  // the scan out of the issue path.
  assign issue_from_input = (walk_state == WALK_IDLE) & take_walk & single_empty &
                            (close_load | (input_code == 15'h7FFF)) &
                            issue_allowed & ~fetch1_valid;

  // A node loaded into the same cube always rises above the last one, so the
  // two limit compares run in parallel and the load only selects. While a
  // cube waits in the queue, these terms describe the waiting cube, but the
  // walker's own cube is then closed and they change nothing.
  // During the drain a node also waits until the queue's head lies beyond
  // its limit word, because the loader passed its limit code long before.
  assign walk_closing       = (load_buffer == walk_buffer) & close_old;
  assign limit_passed       = (load_last_code >= candidate_limit) |
                              (load_same & (input_code >= candidate_limit));
  assign candidate_walkable = (buffer_closed[walk_buffer] | walk_closing |
                               ((load_buffer == walk_buffer) & limit_passed)) &
                              ~(walk_behind & (queue_entry[0][41:32] <= candidate_limit[14:5]));
  assign issue_candidate    = (walk_state == WALK_HOLD) & candidate_walkable &
                              ~single_older[walk_buffer] & issue_allowed & ~fetch1_valid;

  assign walk_issue      = issue_from_input | issue_candidate | issue_single;
  assign walk_issue_code = issue_single ? single_head[14:0] :
                           issue_from_input ? input_code : candidate_code;

  assign walk_end = (walk_state == WALK_SCAN) & nothing_found & ~load_walk & ~walk_behind &
                    (buffer_closed[walk_buffer] | walk_closing);
  assign walk_scan_done = (walk_state == WALK_SCAN) & nothing_found & buffer_closed[walk_buffer];

  assign walk_address    = {walk_group, walk_word[4:3], walk_word[0]};
  assign walk_read_grant = (walk_state == WALK_READ) & ~fetch_hold[walk_bank];

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      group_loaded[w] = summary_byte[w[2:1]][{w[4], w[3], w[0]}];
    end
  end

  assign write_in_walk  = port_grant & (word_write_buffer == walk_buffer);
  assign next_candidate = caught_up ? input_code : {walk_index, lowest_set(scan_bits)};

  always_ff @(posedge clk) begin
    if (core_reset | slice_start) begin
      walk_state      <= WALK_IDLE;
      walk_buffer     <= 1'b0;
      walk_group      <= '0;
      walk_word       <= '0;
      bit_from        <= 6'd32;
      word_from       <= '0;
      group_from      <= '0;
      walk_bits       <= '0;
      group_summary   <= '0;
      target_group    <= '0;
      candidate_code  <= '0;
      candidate_limit <= '0;
    end else begin

      // Words written ahead of the walker
      if (write_in_walk & (port_index[9:5] == walk_group)) begin
        group_summary[port_index[4:0]] <= 1'b1;
      end
      if (write_in_walk & (port_index == walk_index)) begin
        walk_bits <= port_data;
      end

      if (caught_up | ((walk_state == WALK_SCAN) & found_bit)) begin
        candidate_code  <= next_candidate;
        candidate_limit <= walk_limit(next_candidate);
      end

      // Position at the node loaded in this cycle
      if (caught_up) begin
        walk_group <= input_word[9:5];
        walk_word  <= input_word[4:0];
        bit_from   <= {1'b0, input_bit} + 6'd1;
        word_from  <= {1'b0, input_word[4:0]} + 6'd1;
        group_from <= {1'b0, input_word[9:5]} + 6'd1;
        if (take_walk | (input_word[9:5] != walk_group)) begin
          group_summary <= '0;
        end
        if (issue_from_input) begin
          walk_state <= WALK_SCAN;
        end else begin
          walk_state <= WALK_HOLD;
        end
      end else begin
        case (walk_state)
          // A buffer with written words starts at its lowest written group,
          // where its first scan would lead, to save a cycle at each change
          // of buffer.
          WALK_IDLE: begin
            if (walk_unwalked) begin
              walk_group    <= '0;
              walk_word     <= '0;
              bit_from      <= 6'd32;
              word_from     <= '0;
              group_from    <= '0;
              group_summary <= '0;
              if (|summary_groups[walk_buffer]) begin
                target_group <= lowest_set(summary_groups[walk_buffer]);
                walk_state   <= WALK_GROUP;
              end else begin
                walk_state   <= WALK_SCAN;
              end
            end
          end

          WALK_SCAN: begin
            if (found_bit) begin
              walk_state <= WALK_HOLD;
            end else if (found_word) begin
              walk_word  <= lowest_set(scan_words);
              bit_from   <= '0;
              word_from  <= {1'b0, lowest_set(scan_words)} + 6'd1;
              walk_state <= WALK_READ;
            end else if (found_group) begin
              target_group <= lowest_set(scan_groups);
              walk_state   <= WALK_GROUP;
            end else if (collect_ahead) begin
              walk_group <= collect_word[9:5];
              walk_word  <= collect_word[4:0];
              bit_from   <= '0;
              word_from  <= {1'b0, collect_word[4:0]} + 6'd1;
              group_from <= {1'b0, collect_word[9:5]} + 6'd1;
              walk_bits  <= collect_bits;
              if (collect_word[9:5] != walk_group) begin
                group_summary <= '0;
              end
            end else if (walk_end) begin
              walk_buffer <= ~walk_buffer;
              walk_state  <= WALK_IDLE;
            end
          end

          WALK_GROUP: begin
            if (~fetch_banks) begin
              group_summary <= group_loaded |
                               ((write_in_walk & (port_index[9:5] == target_group)) ?
                                (32'd1 << port_index[4:0]) : 32'd0);
              walk_group <= target_group;
              walk_word  <= '0;
              bit_from   <= 6'd32;
              word_from  <= '0;
              group_from <= {1'b0, target_group} + 6'd1;
              walk_state <= WALK_SCAN;
            end
          end

          WALK_READ: begin
            if (walk_read_grant) begin
              walk_state <= WALK_DATA;
            end
          end

          WALK_DATA: begin
            walk_bits  <= bank_read_data[{walk_buffer, walk_word[2:1]}];
            walk_state <= WALK_SCAN;
          end

          WALK_HOLD: begin
            if (issue_candidate) begin
              bit_from   <= {1'b0, candidate_code[4:0]} + 6'd1;
              walk_state <= WALK_SCAN;
            end
          end

          default: begin
            walk_state <= WALK_IDLE;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank clock gates
  // --------------------------------------------------------------------------

  // Each bank's gate takes a register loaded with a superset of the bank's
  // access in the next cycle, because the access itself settles with the
  // bank address. Fetches hold the banks of their buffer, a walker read
  // follows the walker's next state, and a write comes from the collect
  // register or the queue head, into the loading buffer.
  logic       pending_clear_next;
  logic       load_buffer_next;
  logic [9:0] collect_word_next;
  logic       collect_next;
  logic [9:0] queue_head_next;
  logic       queue_next;
  logic       walk_read_next;
  logic [2:0] walk_bank_next;
  logic [7:0] bank_gate_next;

  assign pending_clear_next = ~load_pending | promote | release_single;
  assign load_buffer_next   = (load_new | promote | (release_single & ~load_pending)) ? new_buffer : load_buffer;
  assign collect_word_next  = (load_now & ~(load_same & same_word)) ? input_word : collect_word;
  assign collect_next       = load_now | (collect_valid & ~word_write_grant & ~release_single);
  assign queue_head_next    = (queue_write & ~queue_busy) ? word_write_index :
                              queue_drain ? queue_entry[1][41:32] : queue_entry[0][41:32];
  assign queue_next         = queue_busy | queue_write;

  always_comb begin
    if (walk_state == WALK_READ) begin
      walk_read_next = ~walk_read_grant;
      walk_bank_next = walk_bank;
    end else begin
      walk_read_next = (walk_state == WALK_SCAN) & ~found_bit & found_word;
      walk_bank_next = {walk_buffer, 2'(lowest_set(scan_words) >> 1)};
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      bank_gate_next[j] = (walk_issue & ~issue_single & (walk_buffer == j[2])) |
                          (fetch1_valid & ~fetch1_single & (fetch1_buffer == j[2])) |
                          (walk_read_next & (walk_bank_next == 3'(j))) |
                          (pending_clear_next & collect_next &
                           ({load_buffer_next, collect_word_next[2:1]} == 3'(j))) |
                          (pending_clear_next & queue_next &
                           ({load_buffer_next, queue_head_next[2:1]} == 3'(j)));
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset | slice_start) begin
      bank_gate <= '0;
    end else begin
      bank_gate <= bank_gate_next;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(issue_single && (issue_from_input || issue_candidate)));
      assert (!(release_single && (load_now || word_write_grant || walk_end)));
      assert (!(release_single && !(close_old || load_fresh)));
      // A walking walker's buffer is taken and not yet walked, so a release
      // never takes it.
      assert (walk_state == WALK_IDLE || (buffer_taken[walk_buffer] && !buffer_walked[walk_buffer]));
    end
  end

endmodule
