// Unit testbench of mask_scanner and operand_gather with a behavioural loader,
// tile buffers, partial unit and event queue
`timescale 1ns/1ps

module front_tb;

  parameter int SEED = 1;
  parameter int TILES = 120;
  parameter int REPORT_LIMIT = 20;

  // Clocks
  logic clk = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  // Front clock gate, latch while the clock is low
  logic clock_request;
  logic gate_enable;
  logic gclk;

  always_latch begin
    if (!clk) begin
      gate_enable = clock_request | rst;
    end
  end

  assign gclk = clk & gate_enable;

  // Loader stand-in storage, one copy per half
  logic [255:0] mask_mem [2][27];
  logic [4:0]   order_mem [2][27];
  logic [12:0]  base_mem [2][27];
  logic [38:0]  kmap_mem [2][2048];
  logic [31:0]  feature_mem [2][2][256];
  logic [31:0]  gradient_mem [2][256];
  logic [4:0]   offsets_mem [2];
  logic [12:0]  pairs_mem [2];
  logic [15:0]  tag_mem [2];
  logic         group_end_mem [2];
  int           tile_id_mem [2];

  // Expected issue slots of each half: 0 idle, 1 pair, 2 token
  int           slot_count [2];
  logic [1:0]   slot_kind [2][7000];
  logic [4:0]   slot_offset [2][7000];
  logic [7:0]   slot_voxel [2][7000];
  logic [12:0]  slot_pair [2][7000];
  logic [3:0]   slot_flags [2][7000];

  // Design signals
  logic [1:0]   tile_full;
  logic [1:0]   tile_release;
  logic         desc_half;
  logic         desc_group_end;
  logic [15:0]  desc_tag;
  logic [12:0]  desc_pairs;
  logic [4:0]   desc_offsets;
  logic [4:0]   order_index;
  logic [4:0]   order_offset;
  logic [12:0]  order_base;
  logic         mask_re;
  logic         mask_rhalf;
  logic [4:0]   mask_raddr;
  logic [255:0] mask_rdata;
  logic [1:0]   set_drained;
  logic         gather_busy;
  logic         event_valid;
  logic         event_queue_full;

  logic         issue_valid;
  logic         issue_token;
  logic         issue_half;
  logic [4:0]   issue_offset;
  logic [7:0]   issue_voxel;
  logic [12:0]  issue_pair;
  logic         issue_first;
  logic         issue_second;
  logic         issue_odd;
  logic         issue_last;
  logic         issue_set;
  logic         issue_group_end;
  logic [15:0]  issue_tag;
  logic [15:0]  issue_pass_cycles;

  logic         kmap_re;
  logic         kmap_rhalf;
  logic [10:0]  kmap_raddr;
  logic [38:0]  kmap_rdata;
  logic         gradient_re;
  logic         gradient_rhalf;
  logic [7:0]   gradient_raddr;
  logic [31:0]  gradient_rdata;
  logic         feature_re;
  logic         feature_rhalf;
  logic         feature_rbank;
  logic [7:0]   feature_raddr;
  logic [31:0]  feature_rdata;

  logic         op_valid;
  logic [31:0]  op_feature;
  logic [31:0]  op_gradient;
  logic         op_first;
  logic         op_second;
  logic         op_odd;
  logic         op_last;
  logic [4:0]   op_offset;
  logic         op_set;
  logic         op_token;
  logic         op_group_end;
  logic [15:0]  op_tag;
  logic [15:0]  op_pass_cycles;

  // Descriptor lookups, unknown outside the valid range
  always_comb begin
    if (tile_full[desc_half] === 1'b1) begin
      desc_group_end = group_end_mem[desc_half];
      desc_tag = tag_mem[desc_half];
      desc_pairs = pairs_mem[desc_half];
      desc_offsets = offsets_mem[desc_half];
    end
    else begin
      desc_group_end = 1'bx;
      desc_tag = 16'hxxxx;
      desc_pairs = 13'hxxxx;
      desc_offsets = 5'hxx;
    end
    if (tile_full[desc_half] === 1'b1 && order_index < offsets_mem[desc_half]) begin
      order_offset = order_mem[desc_half][order_index];
      order_base = base_mem[desc_half][order_mem[desc_half][order_index]];
    end
    else begin
      order_offset = 5'hxx;
      order_base = 13'hxxxx;
    end
  end

  // Tile buffer reads, unknown after a cycle without a read
  always @(posedge clk) begin
    mask_rdata <= mask_re === 1'b1 ? mask_mem[mask_rhalf][mask_raddr] : {256{1'bx}};
    kmap_rdata <= kmap_re === 1'b1 ? kmap_mem[kmap_rhalf][kmap_raddr] : {39{1'bx}};
    gradient_rdata <= gradient_re === 1'b1 ? gradient_mem[gradient_rhalf][gradient_raddr] : {32{1'bx}};
    feature_rdata <= feature_re === 1'b1 ? feature_mem[feature_rhalf][feature_rbank][feature_raddr] : {32{1'bx}};
  end

  // Units under test on the gated clock
  mask_scanner u_scanner (
    .clk               (gclk),
    .rst               (rst),
    .tile_full         (tile_full),
    .tile_release      (tile_release),
    .desc_half         (desc_half),
    .desc_group_end    (desc_group_end),
    .desc_tag          (desc_tag),
    .desc_pairs        (desc_pairs),
    .desc_offsets      (desc_offsets),
    .order_index       (order_index),
    .order_offset      (order_offset),
    .order_base        (order_base),
    .mask_re           (mask_re),
    .mask_rhalf        (mask_rhalf),
    .mask_raddr        (mask_raddr),
    .mask_rdata        (mask_rdata),
    .set_drained       (set_drained),
    .gather_busy       (gather_busy),
    .event_valid       (event_valid),
    .event_queue_full  (event_queue_full),
    .clock_request     (clock_request),
    .issue_valid       (issue_valid),
    .issue_token       (issue_token),
    .issue_half        (issue_half),
    .issue_offset      (issue_offset),
    .issue_voxel       (issue_voxel),
    .issue_pair        (issue_pair),
    .issue_first       (issue_first),
    .issue_second      (issue_second),
    .issue_odd         (issue_odd),
    .issue_last        (issue_last),
    .issue_set         (issue_set),
    .issue_group_end   (issue_group_end),
    .issue_tag         (issue_tag),
    .issue_pass_cycles (issue_pass_cycles)
  );

  operand_gather u_gather (
    .clk               (gclk),
    .rst               (rst),
    .issue_valid       (issue_valid),
    .issue_token       (issue_token),
    .issue_half        (issue_half),
    .issue_offset      (issue_offset),
    .issue_voxel       (issue_voxel),
    .issue_pair        (issue_pair),
    .issue_first       (issue_first),
    .issue_second      (issue_second),
    .issue_odd         (issue_odd),
    .issue_last        (issue_last),
    .issue_set         (issue_set),
    .issue_group_end   (issue_group_end),
    .issue_tag         (issue_tag),
    .issue_pass_cycles (issue_pass_cycles),
    .kmap_re           (kmap_re),
    .kmap_rhalf        (kmap_rhalf),
    .kmap_raddr        (kmap_raddr),
    .kmap_rdata        (kmap_rdata),
    .gradient_re       (gradient_re),
    .gradient_rhalf    (gradient_rhalf),
    .gradient_raddr    (gradient_raddr),
    .gradient_rdata    (gradient_rdata),
    .feature_re        (feature_re),
    .feature_rhalf     (feature_rhalf),
    .feature_rbank     (feature_rbank),
    .feature_raddr     (feature_raddr),
    .feature_rdata     (feature_rdata),
    .busy              (gather_busy),
    .op_valid          (op_valid),
    .op_feature        (op_feature),
    .op_gradient       (op_gradient),
    .op_first          (op_first),
    .op_second         (op_second),
    .op_odd            (op_odd),
    .op_last           (op_last),
    .op_offset         (op_offset),
    .op_set            (op_set),
    .op_token          (op_token),
    .op_group_end      (op_group_end),
    .op_tag            (op_tag),
    .op_pass_cycles    (op_pass_cycles)
  );

  // Copies on the free clock. The clock request rule holds when both copies agree
  // in every cycle, because the free copy sees every edge the gate removes.
  logic [1:0]   free_tile_release;
  logic         free_desc_half;
  logic [4:0]   free_order_index;
  logic         free_mask_re;
  logic         free_mask_rhalf;
  logic [4:0]   free_mask_raddr;
  logic         free_clock_request;
  logic         free_gather_busy;
  logic         free_issue_valid;
  logic         free_issue_token;
  logic         free_issue_half;
  logic [4:0]   free_issue_offset;
  logic [7:0]   free_issue_voxel;
  logic [12:0]  free_issue_pair;
  logic         free_issue_first;
  logic         free_issue_second;
  logic         free_issue_odd;
  logic         free_issue_last;
  logic         free_issue_set;
  logic         free_issue_group_end;
  logic [15:0]  free_issue_tag;
  logic [15:0]  free_issue_pass_cycles;
  logic         free_kmap_re;
  logic         free_kmap_rhalf;
  logic [10:0]  free_kmap_raddr;
  logic         free_gradient_re;
  logic         free_gradient_rhalf;
  logic [7:0]   free_gradient_raddr;
  logic         free_feature_re;
  logic         free_feature_rhalf;
  logic         free_feature_rbank;
  logic [7:0]   free_feature_raddr;
  logic         free_op_valid;
  logic [31:0]  free_op_feature;
  logic [31:0]  free_op_gradient;
  logic         free_op_first;
  logic         free_op_second;
  logic         free_op_odd;
  logic         free_op_last;
  logic [4:0]   free_op_offset;
  logic         free_op_set;
  logic         free_op_token;
  logic         free_op_group_end;
  logic [15:0]  free_op_tag;
  logic [15:0]  free_op_pass_cycles;

  mask_scanner u_free_scanner (
    .clk               (clk),
    .rst               (rst),
    .tile_full         (tile_full),
    .tile_release      (free_tile_release),
    .desc_half         (free_desc_half),
    .desc_group_end    (desc_group_end),
    .desc_tag          (desc_tag),
    .desc_pairs        (desc_pairs),
    .desc_offsets      (desc_offsets),
    .order_index       (free_order_index),
    .order_offset      (order_offset),
    .order_base        (order_base),
    .mask_re           (free_mask_re),
    .mask_rhalf        (free_mask_rhalf),
    .mask_raddr        (free_mask_raddr),
    .mask_rdata        (mask_rdata),
    .set_drained       (set_drained),
    .gather_busy       (free_gather_busy),
    .event_valid       (event_valid),
    .event_queue_full  (event_queue_full),
    .clock_request     (free_clock_request),
    .issue_valid       (free_issue_valid),
    .issue_token       (free_issue_token),
    .issue_half        (free_issue_half),
    .issue_offset      (free_issue_offset),
    .issue_voxel       (free_issue_voxel),
    .issue_pair        (free_issue_pair),
    .issue_first       (free_issue_first),
    .issue_second      (free_issue_second),
    .issue_odd         (free_issue_odd),
    .issue_last        (free_issue_last),
    .issue_set         (free_issue_set),
    .issue_group_end   (free_issue_group_end),
    .issue_tag         (free_issue_tag),
    .issue_pass_cycles (free_issue_pass_cycles)
  );

  operand_gather u_free_gather (
    .clk               (clk),
    .rst               (rst),
    .issue_valid       (free_issue_valid),
    .issue_token       (free_issue_token),
    .issue_half        (free_issue_half),
    .issue_offset      (free_issue_offset),
    .issue_voxel       (free_issue_voxel),
    .issue_pair        (free_issue_pair),
    .issue_first       (free_issue_first),
    .issue_second      (free_issue_second),
    .issue_odd         (free_issue_odd),
    .issue_last        (free_issue_last),
    .issue_set         (free_issue_set),
    .issue_group_end   (free_issue_group_end),
    .issue_tag         (free_issue_tag),
    .issue_pass_cycles (free_issue_pass_cycles),
    .kmap_re           (free_kmap_re),
    .kmap_rhalf        (free_kmap_rhalf),
    .kmap_raddr        (free_kmap_raddr),
    .kmap_rdata        (kmap_rdata),
    .gradient_re       (free_gradient_re),
    .gradient_rhalf    (free_gradient_rhalf),
    .gradient_raddr    (free_gradient_raddr),
    .gradient_rdata    (gradient_rdata),
    .feature_re        (free_feature_re),
    .feature_rhalf     (free_feature_rhalf),
    .feature_rbank     (free_feature_rbank),
    .feature_raddr     (free_feature_raddr),
    .feature_rdata     (feature_rdata),
    .busy              (free_gather_busy),
    .op_valid          (free_op_valid),
    .op_feature        (free_op_feature),
    .op_gradient       (free_op_gradient),
    .op_first          (free_op_first),
    .op_second         (free_op_second),
    .op_odd            (free_op_odd),
    .op_last           (free_op_last),
    .op_offset         (free_op_offset),
    .op_set            (free_op_set),
    .op_token          (free_op_token),
    .op_group_end      (free_op_group_end),
    .op_tag            (free_op_tag),
    .op_pass_cycles    (free_op_pass_cycles)
  );

  // Error count and cycle counter
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Tile generation. A xorshift generator keeps the tiles of a seed the same
  // under Verilator and Icarus.
  logic [31:0] random_state = 32'h9e37_79b9 ^ SEED;
  int tiles_made = 0;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() & 32'h7fff_ffff) % limit;
  endfunction

  // Test modes: 0 empty, 1 sparse, 2 one or two pairs per offset, 3 dense,
  // 4 full tile, 5 group edges
  function automatic int tile_mode(input int tile);
    int directed [12] = '{0, 1, 2, 0, 0, 3, 2, 1, 5, 0, 2, 4};
    int roll;
    if (tile < 12) begin
      return directed[tile];
    end
    roll = random_below(100);
    if (roll < 10) return 0;
    if (roll < 50) return 1;
    if (roll < 70) return 2;
    if (roll < 85) return 5;
    if (roll < 97) return 3;
    return 4;
  endfunction

  task automatic make_tile(input int h);
    int mode;
    int popcount [27];
    int used [27];
    int pairs;
    int position;
    int slot;
    logic [8:0] halo;
    mode = tile_mode(tiles_made);
    for (int k = 0; k < 27; k++) begin
      logic [255:0] row;
      int density;
      row = '0;
      case (mode)
        1: begin
          if (random_below(3) != 0) begin
            density = 1 + random_below(64);
            for (int j = 0; j < 256; j++) begin
              if (random_below(256) < density) row[j] = 1'b1;
            end
          end
        end
        2: begin
          if (random_below(4) != 0) begin
            row[random_below(256)] = 1'b1;
            if (random_below(2) == 0) row[random_below(256)] = 1'b1;
          end
        end
        3: begin
          density = 128 + random_below(129);
          for (int j = 0; j < 256; j++) begin
            if (random_below(256) < density) row[j] = 1'b1;
          end
        end
        4: begin
          row = '1;
        end
        5: begin
          if (random_below(2) != 0) begin
            for (int j = 0; j < 256; j++) begin
              if ((j % 16 == 0 || j % 16 == 15) && random_below(4) == 0) row[j] = 1'b1;
            end
            if (random_below(3) == 0) row[255] = 1'b1;
            if (random_below(3) == 0) row[0] = 1'b1;
          end
        end
        default: begin
        end
      endcase
      mask_mem[h][k] = row;
      popcount[k] = $countones(row);
      used[k] = 0;
    end

    // Kernel-map bases and population order
    pairs = 0;
    for (int k = 0; k < 27; k++) begin
      base_mem[h][k] = pairs[12:0];
      pairs += popcount[k];
    end
    position = 0;
    for (int count = 1; count <= 256; count++) begin
      for (int k = 0; k < 27; k++) begin
        if (popcount[k] == count) begin
          order_mem[h][position] = k[4:0];
          position++;
        end
      end
    end
    offsets_mem[h] = position[4:0];
    pairs_mem[h] = pairs[12:0];
    tag_mem[h] = 16'(random_below(65536));
    group_end_mem[h] = random_below(10) < 3;
    if (tiles_made == 3 || tiles_made == 4) begin
      group_end_mem[h] = 1'b1;
    end
    tile_id_mem[h] = tiles_made;

    // Data
    for (int q = 0; q < 2048; q++) begin
      for (int lane = 0; lane < 4; lane++) begin
        halo = 9'(random_below(512));
        kmap_mem[h][q][9*lane +: 9] = halo;
      end
      kmap_mem[h][q][38:36] = 3'(random_below(8));
    end
    for (int a = 0; a < 256; a++) begin
      feature_mem[h][0][a] = random_word();
      feature_mem[h][1][a] = random_word();
      gradient_mem[h][a] = random_word();
    end

    // Expected slots
    slot = 0;
    for (int p = 0; p < position; p++) begin
      int k;
      int rank;
      k = int'(order_mem[h][p]);
      rank = 0;
      for (int j = 0; j < 256; j++) begin
        if (mask_mem[h][k][j]) begin
          slot_kind[h][slot] = 2'd1;
          slot_offset[h][slot] = k[4:0];
          slot_voxel[h][slot] = j[7:0];
          slot_pair[h][slot] = base_mem[h][k] + rank[12:0];
          slot_flags[h][slot] = {rank == 0, rank == 1, rank % 2 == 1, rank == popcount[k] - 1};
          rank++;
          slot++;
        end
      end
      if (p != position - 1) begin
        slot_kind[h][slot] = 2'd0;
        slot++;
      end
    end
    slot_kind[h][slot] = 2'd2;
    slot++;
    slot_count[h] = slot;
    tiles_made++;
  endtask

  // Loader stand-in: fills the halves in turn after a random fill time
  logic fill_half;
  int   fill_wait;
  logic filling;

  always @(posedge clk) begin
    if (rst) begin
      tile_full <= 2'b00;
      fill_half <= 1'b0;
      filling <= 1'b0;
      fill_wait <= 0;
    end
    else begin
      for (int h = 0; h < 2; h++) begin
        if (tile_release[h]) begin
          tile_full[h] <= 1'b0;
        end
      end
      if (!filling && tile_full[fill_half] == 1'b0 && tiles_made < TILES) begin
        int roll;
        roll = random_below(100);
        filling <= 1'b1;
        if (roll < 25) fill_wait <= 0;
        else if (roll < 80) fill_wait <= random_below(60);
        else if (roll < 95) fill_wait <= 300 + random_below(2000);
        else fill_wait <= 3000 + random_below(3000);
      end
      else if (filling && fill_wait > 0) begin
        fill_wait <= fill_wait - 1;
      end
      else if (filling) begin
        make_tile(int'(fill_half));
        tile_full[fill_half] <= 1'b1;
        fill_half <= ~fill_half;
        filling <= 1'b0;
      end
    end
  end

  // Partial unit stand-in: drains group-end sets in order after a random time
  int   drain_queue [4];
  int   drain_count;
  int   drain_wait;

  always @(posedge clk) begin
    if (rst) begin
      set_drained <= 2'b00;
      drain_count = 0;
      drain_wait = -1;
    end
    else begin
      set_drained <= 2'b00;
      if (drain_count > 0 && drain_wait == 0) begin
        set_drained[drain_queue[0]] <= 1'b1;
        for (int e = 0; e < 3; e++) begin
          drain_queue[e] = drain_queue[e + 1];
        end
        drain_count--;
        drain_wait = -1;
      end
      else if (drain_count > 0 && drain_wait > 0) begin
        drain_wait--;
      end
      if (drain_count > 0 && drain_wait < 0) begin
        int roll;
        roll = random_below(100);
        if (roll < 20) drain_wait = 0;
        else if (roll < 70) drain_wait = 110 + random_below(200);
        else drain_wait = 1000 + random_below(4000);
      end
      if (op_token === 1'b1 && op_group_end === 1'b1) begin
        if (drain_count == 2) fail("a third group end reached the partial unit");
        drain_queue[drain_count] = int'(op_set);
        drain_count++;
      end
    end
  end

  // Event stand-in. Each token's event returns after a random delay, as the partial
  // unit sends it once the token's writes are done, into a two-entry queue that the
  // fabric side empties at a random pace.
  int   event_delay;
  int   queue_count;
  int   pop_wait;

  function automatic int random_delay(input int fast, input int slow_min, input int slow_span);
    int roll;
    roll = random_below(100);
    if (roll < 30) return random_below(4);
    if (roll < 80) return 4 + random_below(fast);
    return slow_min + random_below(slow_span);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
      event_queue_full <= 1'b0;
      event_delay = -1;
      queue_count = 0;
      pop_wait = -1;
    end
    else begin
      if (queue_count > 0 && pop_wait == 0) begin
        queue_count--;
        pop_wait = -1;
      end
      else if (pop_wait > 0) begin
        pop_wait--;
      end
      if (event_valid) begin
        if (queue_count == 2) fail("event with the queue full");
        queue_count++;
      end
      if (queue_count > 0 && pop_wait < 0) begin
        pop_wait = random_delay(30, 100, 500);
      end
      if (op_token === 1'b1) begin
        if (event_delay >= 0) fail("a second token reached the partial unit before the first one's event");
        event_delay = random_delay(36, 40, 160);
      end
      event_valid <= event_delay == 0;
      if (event_delay >= 0) event_delay--;
      event_queue_full <= queue_count == 2;
    end
  end

  // Scoreboard state
  logic scanner_idle;
  logic set_marked [2];
  logic expected_set;
  logic expected_half;
  int   take_cycle;
  int   slot_position;
  logic tile_started;
  logic released [2];
  int   token_cycle [2];
  int   tiles_done;
  int   pairs_done;
  int   stalled_takes;
  int   switch_min_pairs, switch_max_pairs, switch_min_empty, switch_max_empty;
  int   offset_gap_min, offset_gap_max;
  int   token_to_pair_min;
  int   last_pair_cycle;
  int   previous_token_cycle;
  int   gated_cycles;
  logic previous_issue_token;
  int   stall_length;
  int   longest_stall;
  int   switch_worst;

  // Token credit as the scanner should see it, for the cycle just ended and the one before
  logic outstanding_now;
  logic outstanding_previous;
  logic blocked_previous;
  logic event_valid_previous;
  int   token_wait;
  int   held_outstanding;
  int   held_full;

  // Coverage of the tile shapes that the test must reach
  int   empty_tiles;
  int   full_tiles;
  int   empty_offsets;
  int   single_pair_offsets;
  int   full_offsets;
  int   group_ends;

  // Operands expected three cycles after issue
  logic        pipe_valid [4];
  logic        pipe_token [4];
  logic [31:0] pipe_feature [4];
  logic [31:0] pipe_gradient [4];
  logic [3:0]  pipe_flags [4];
  logic [4:0]  pipe_offset [4];
  logic        pipe_set [4];
  logic        pipe_group_end [4];
  logic [15:0] pipe_tag [4];
  logic [15:0] pipe_pass [4];

  task automatic compare_copies();
    if (free_tile_release !== tile_release) fail("free copy: tile_release");
    if (free_desc_half !== desc_half) fail("free copy: desc_half");
    if (free_order_index !== order_index) fail("free copy: order_index");
    if (free_mask_re !== mask_re) fail("free copy: mask_re");
    if (mask_re && {free_mask_rhalf, free_mask_raddr} !== {mask_rhalf, mask_raddr}) fail("free copy: mask address");
    if (free_issue_valid !== issue_valid || free_issue_token !== issue_token) fail("free copy: issue valid");
    if ((issue_valid || issue_token) && {free_issue_half, free_issue_offset, free_issue_voxel, free_issue_pair, free_issue_first,
        free_issue_second, free_issue_odd, free_issue_last, free_issue_set} !== {issue_half, issue_offset, issue_voxel,
        issue_pair, issue_first, issue_second, issue_odd, issue_last, issue_set}) fail("free copy: issue fields");
    if (issue_token && {free_issue_group_end, free_issue_tag, free_issue_pass_cycles} !== {issue_group_end, issue_tag,
        issue_pass_cycles}) fail("free copy: token fields");
    if (free_kmap_re !== kmap_re || free_gradient_re !== gradient_re || free_feature_re !== feature_re) fail("free copy: read enables");
    if (feature_re && {free_feature_rhalf, free_feature_rbank, free_feature_raddr} !== {feature_rhalf, feature_rbank,
        feature_raddr}) fail("free copy: feature address");
    if (free_op_valid !== op_valid || free_op_token !== op_token) fail("free copy: op valid");
    if (op_valid && {free_op_feature, free_op_gradient, free_op_first, free_op_second, free_op_odd, free_op_last,
        free_op_offset, free_op_set} !== {op_feature, op_gradient, op_first, op_second, op_odd, op_last, op_offset,
        op_set}) fail("free copy: operand fields");
    if (op_token && {free_op_group_end, free_op_tag, free_op_pass_cycles, free_op_set} !== {op_group_end, op_tag,
        op_pass_cycles, op_set}) fail("free copy: op token fields");
  endtask

  task automatic check_reads();
    if (mask_re === 1'b1 && (tile_full[mask_rhalf] !== 1'b1 || released[mask_rhalf])) fail("mask read of a free half");
    if (kmap_re === 1'b1 && (tile_full[kmap_rhalf] !== 1'b1 || released[kmap_rhalf])) fail("kernel-map read of a free half");
    if (gradient_re === 1'b1 && (tile_full[gradient_rhalf] !== 1'b1 || released[gradient_rhalf])) fail("gradient read of a free half");
    if (feature_re === 1'b1 && (tile_full[feature_rhalf] !== 1'b1 || released[feature_rhalf])) fail("feature read of a free half");
    if (mask_re === 1'bx || kmap_re === 1'bx || gradient_re === 1'bx || feature_re === 1'bx) fail("unknown read enable");
    if (kmap_re === 1'b1 && kmap_rhalf !== expected_half) fail("kernel-map read of the wrong half");
  endtask

  // A token waits in its slot only while the previous cycle had a token outstanding
  // or the queue full
  task automatic token_held();
    if (!blocked_previous) fail($sformatf("token of tile %0d held with no token outstanding and room in the queue",
        tile_id_mem[expected_half]));
    else if (outstanding_previous) held_outstanding++;
    else held_full++;
    token_wait++;
  endtask

  task automatic check_issue();
    int h;
    h = int'(expected_half);
    if (issue_valid === 1'bx || issue_token === 1'bx) fail("unknown issue valid or token");
    if (issue_valid === 1'b1 && issue_token === 1'b1) fail("pair and token in one slot");
    if ((issue_valid === 1'b1 || issue_token === 1'b1) && set_marked[issue_set]) fail("issue into a set waiting to drain");
    if (scanner_idle) begin
      if (issue_valid === 1'b1 || issue_token === 1'b1) fail("issue with no tile taken");
      return;
    end
    if (!tile_started) begin
      if (issue_valid !== 1'b1 && issue_token !== 1'b1) begin
        if (slot_kind[h][0] == 2'd2 && cycle - 1 >= take_cycle + 1) token_held();
        return;
      end
      tile_started = 1'b1;
      if (slot_kind[h][0] == 2'd2) begin
        if (cycle - take_cycle - token_wait < switch_min_empty) switch_min_empty = cycle - take_cycle - token_wait;
        if (cycle - take_cycle - token_wait > switch_max_empty) switch_max_empty = cycle - take_cycle - token_wait;
      end
      else begin
        if (cycle - take_cycle < switch_min_pairs) switch_min_pairs = cycle - take_cycle;
        if (cycle - take_cycle > switch_max_pairs) switch_max_pairs = cycle - take_cycle;
        if (previous_token_cycle == take_cycle && cycle - previous_token_cycle < token_to_pair_min) begin
          token_to_pair_min = cycle - previous_token_cycle;
        end
      end
    end
    if (slot_kind[h][slot_position] == 2'd2 && issue_valid === 1'b0 && issue_token === 1'b0) begin
      token_held();
      return;
    end
    case (slot_kind[h][slot_position])
      2'd0: begin
        if (issue_valid !== 1'b0 || issue_token !== 1'b0) fail($sformatf("expected the idle slot of tile %0d", tile_id_mem[h]));
        if (cycle - last_pair_cycle < offset_gap_min) offset_gap_min = cycle - last_pair_cycle;
        if (cycle - last_pair_cycle > offset_gap_max) offset_gap_max = cycle - last_pair_cycle;
      end
      2'd1: begin
        if (issue_valid !== 1'b1 || issue_token !== 1'b0) begin
          fail($sformatf("expected a pair of tile %0d at slot %0d", tile_id_mem[h], slot_position));
        end
        else begin
          if (issue_offset !== slot_offset[h][slot_position] || issue_voxel !== slot_voxel[h][slot_position] ||
              issue_pair !== slot_pair[h][slot_position] ||
              {issue_first, issue_second, issue_odd, issue_last} !== slot_flags[h][slot_position] ||
              issue_half !== h[0] || issue_set !== expected_set) begin
            fail($sformatf("pair mismatch tile %0d slot %0d: got k %0d j %0d pair %0d flags %b, expected k %0d j %0d pair %0d flags %b",
                tile_id_mem[h], slot_position, issue_offset, issue_voxel, issue_pair,
                {issue_first, issue_second, issue_odd, issue_last}, slot_offset[h][slot_position],
                slot_voxel[h][slot_position], slot_pair[h][slot_position], slot_flags[h][slot_position]));
          end
          pairs_done++;
        end
        last_pair_cycle = cycle;
      end
      default: begin
        if (issue_token !== 1'b1 || issue_valid !== 1'b0) begin
          fail($sformatf("expected the token of tile %0d", tile_id_mem[h]));
        end
        else begin
          if (blocked_previous) fail($sformatf("token of tile %0d issued while a token was outstanding or the queue full",
              tile_id_mem[h]));
          if (issue_group_end !== group_end_mem[h] || issue_tag !== tag_mem[h] || issue_set !== expected_set ||
              issue_half !== h[0]) fail("token fields");
          if (int'(issue_pass_cycles) != cycle - take_cycle) begin
            fail($sformatf("pass cycles %0d, expected %0d", issue_pass_cycles, cycle - take_cycle));
          end

          // Switch cost over one slot per pair, one per non-empty offset and the credit wait
          if (cycle - take_cycle - token_wait - int'(pairs_mem[h]) - int'(offsets_mem[h]) > switch_worst) begin
            switch_worst = cycle - take_cycle - token_wait - int'(pairs_mem[h]) - int'(offsets_mem[h]);
          end
          if (cycle - take_cycle - token_wait - int'(pairs_mem[h]) - int'(offsets_mem[h]) > 4) begin
            fail($sformatf("tile %0d switch of %0d cycles", tile_id_mem[h],
                cycle - take_cycle - token_wait - int'(pairs_mem[h]) - int'(offsets_mem[h])));
          end
        end
      end
    endcase
    slot_position++;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      scanner_idle = 1'b1;
      set_marked[0] = 1'b0;
      set_marked[1] = 1'b0;
      expected_set = 1'b0;
      expected_half = 1'b0;
      released[0] = 1'b0;
      released[1] = 1'b0;
      tile_started = 1'b0;
      tiles_done = 0;
      pairs_done = 0;
      stalled_takes = 0;
      switch_min_pairs = 1000;
      switch_max_pairs = 0;
      switch_min_empty = 1000;
      switch_max_empty = 0;
      offset_gap_min = 1000;
      offset_gap_max = 0;
      token_to_pair_min = 1000;
      previous_token_cycle = -10;
      gated_cycles = 0;
      previous_issue_token = 1'b0;
      stall_length = 0;
      longest_stall = 0;
      switch_worst = 0;
      outstanding_previous = 1'b0;
      blocked_previous = 1'b0;
      event_valid_previous = 1'b0;
      token_wait = 0;
      held_outstanding = 0;
      held_full = 0;
      empty_tiles = 0;
      full_tiles = 0;
      empty_offsets = 0;
      single_pair_offsets = 0;
      full_offsets = 0;
      group_ends = 0;
      for (int s = 0; s < 4; s++) begin
        pipe_valid[s] = 1'b0;
        pipe_token[s] = 1'b0;
      end
    end
    else begin
      cycle++;
      if (!gate_enable) gated_cycles++;
      compare_copies();
      check_reads();

      // A token is outstanding from its issue until the cycle after its event
      outstanding_now = issue_token === 1'b1 || (outstanding_previous && !event_valid_previous);
      if (outstanding_now && clock_request !== 1'b1) fail("clock request low with a token outstanding");

      // The gather keeps one tag register, so tokens must be apart
      if (issue_token === 1'b1 && previous_issue_token) fail("tokens in consecutive slots");
      previous_issue_token = issue_token === 1'b1;

      // Clock request low whenever the front end has nothing to do
      if (scanner_idle && !(tile_full[expected_half] === 1'b1 && !released[expected_half] && !set_marked[expected_set]) &&
          issue_valid === 1'b0 && issue_token === 1'b0 && tile_release === 2'b00 && set_drained === 2'b00 &&
          !pipe_valid[0] && !pipe_valid[1] && !pipe_valid[2] && !pipe_token[0] && !pipe_token[1] && !pipe_token[2] &&
          !outstanding_now && clock_request !== 1'b0) begin
        fail("clock request with no work for the front end");
      end

      // Release one cycle after the token of the half
      for (int h = 0; h < 2; h++) begin
        if (tile_release[h] === 1'b1) begin
          if (released[h] || !tile_full[h]) fail("release of a half not in use");
          if (cycle != token_cycle[h] + 1) fail($sformatf("release %0d cycles after the token", cycle - token_cycle[h]));
          released[h] = 1'b1;
        end
        else if (tile_release[h] !== 1'b0) begin
          fail("unknown release");
        end
      end

      // Issue stream
      check_issue();

      // Operand stream against the issue three cycles earlier
      if (op_valid !== pipe_valid[2] || op_token !== pipe_token[2]) begin
        fail("operand valid or token not three cycles after issue");
      end
      if (pipe_valid[2] && op_valid === 1'b1) begin
        if (op_feature !== pipe_feature[2] || op_gradient !== pipe_gradient[2]) fail("operand data");
        if ({op_first, op_second, op_odd, op_last} !== pipe_flags[2] || op_offset !== pipe_offset[2] || op_set !== pipe_set[2]) begin
          fail("operand flags");
        end
      end
      if (pipe_token[2] && op_token === 1'b1) begin
        if (op_group_end !== pipe_group_end[2] || op_tag !== pipe_tag[2] || op_pass_cycles !== pipe_pass[2] || op_set !== pipe_set[2]) begin
          fail("operand token fields");
        end
      end
      for (int s = 2; s > 0; s--) begin
        pipe_valid[s] = pipe_valid[s - 1];
        pipe_token[s] = pipe_token[s - 1];
        pipe_feature[s] = pipe_feature[s - 1];
        pipe_gradient[s] = pipe_gradient[s - 1];
        pipe_flags[s] = pipe_flags[s - 1];
        pipe_offset[s] = pipe_offset[s - 1];
        pipe_set[s] = pipe_set[s - 1];
        pipe_group_end[s] = pipe_group_end[s - 1];
        pipe_tag[s] = pipe_tag[s - 1];
        pipe_pass[s] = pipe_pass[s - 1];
      end
      pipe_valid[0] = issue_valid === 1'b1;
      pipe_token[0] = issue_token === 1'b1;
      pipe_flags[0] = {issue_first, issue_second, issue_odd, issue_last};
      pipe_offset[0] = issue_offset;
      pipe_set[0] = issue_set;
      pipe_group_end[0] = issue_group_end;
      pipe_tag[0] = issue_tag;
      pipe_pass[0] = issue_pass_cycles;
      if (issue_valid === 1'b1) begin
        logic [8:0] halo;
        logic [38:0] word;
        word = kmap_mem[issue_half][issue_pair[12:2]];
        halo = word[9*issue_pair[1:0] +: 9];
        pipe_feature[0] = feature_mem[issue_half][halo[0]][halo[8:1]];
        pipe_gradient[0] = gradient_mem[issue_half][issue_voxel];
      end

      // Token closes the tile; a group end flips the set and marks the closed one
      if (issue_token === 1'b1 && !scanner_idle) begin
        token_cycle[expected_half] = cycle;
        previous_token_cycle = cycle;
        if (slot_position != slot_count[expected_half]) fail("token before the end of the slot list");
        if (group_end_mem[expected_half]) begin
          set_marked[expected_set] = 1'b1;
          expected_set = ~expected_set;
        end
        if (pairs_mem[expected_half] == 13'd0) empty_tiles++;
        if (pairs_mem[expected_half] == 13'd6912) full_tiles++;
        if (group_end_mem[expected_half]) group_ends++;
        for (int k = 0; k < 27; k++) begin
          if ($countones(mask_mem[expected_half][k]) == 0 && pairs_mem[expected_half] != 13'd0) empty_offsets++;
          if ($countones(mask_mem[expected_half][k]) == 1) single_pair_offsets++;
          if ($countones(mask_mem[expected_half][k]) == 256) full_offsets++;
        end
        expected_half = ~expected_half;
        scanner_idle = 1'b1;
        tiles_done++;
      end

      // Take as soon as a tile waits and its set is free
      if (scanner_idle && tile_full[expected_half] === 1'b1 && !released[expected_half]) begin
        if (set_marked[expected_set]) begin
          stalled_takes++;
          stall_length++;
          if (stall_length > longest_stall) longest_stall = stall_length;
        end
        else begin
          scanner_idle = 1'b0;
          stall_length = 0;
          take_cycle = cycle;
          tile_started = 1'b0;
          slot_position = 0;
          token_wait = 0;
        end
      end

      // Drained sets are free from the next cycle
      for (int s = 0; s < 2; s++) begin
        if (set_drained[s]) begin
          if (!set_marked[s]) fail("drain of a set not waiting");
          set_marked[s] = 1'b0;
        end
      end

      // A refilled half is in use again
      for (int h = 0; h < 2; h++) begin
        if (!tile_full[h]) released[h] = 1'b0;
      end

      outstanding_previous = outstanding_now;
      blocked_previous = outstanding_now || event_queue_full === 1'b1;
      event_valid_previous = event_valid === 1'b1;
    end
  end

  // Run
  initial begin
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    wait (tiles_done == TILES);
    repeat (4) @(posedge clk);
    wait (event_delay < 0);
    repeat (20) @(posedge clk);
    #1;
    if (clock_request !== 1'b0 && drain_count == 0) fail("clock request high when idle");

    // Every shape and the long drain stall must have been reached
    if (empty_tiles == 0) fail("no empty tile");
    if (full_tiles == 0) fail("no full tile");
    if (empty_offsets == 0) fail("no empty offset in a tile with pairs");
    if (single_pair_offsets == 0) fail("no offset with one pair");
    if (full_offsets == 0) fail("no full offset");
    if (group_ends < 2) fail("fewer than two group ends");
    if (longest_stall < 1000) fail($sformatf("longest drain stall only %0d cycles", longest_stall));
    if (held_outstanding == 0) fail("no token held behind an outstanding token");
    if (held_full == 0) fail("no token held by a full event queue");

    $display("tiles %0d, pairs %0d, cycles %0d, gated cycles %0d, stalled take cycles %0d, longest stall %0d",
        tiles_done, pairs_done, cycle, gated_cycles, stalled_takes, longest_stall);
    $display("empty tiles %0d, full tiles %0d, group ends %0d, empty offsets %0d, one-pair offsets %0d, full offsets %0d",
        empty_tiles, full_tiles, group_ends, empty_offsets, single_pair_offsets, full_offsets);
    $display("take to first pair %0d to %0d cycles, take to token of an empty tile %0d to %0d cycles",
        switch_min_pairs, switch_max_pairs, switch_min_empty, switch_max_empty);
    $display("token to first pair of the next tile, when the tile was waiting: %0d cycles", token_to_pair_min);
    $display("last pair to next offset's first pair: %0d to %0d cycles", offset_gap_min + 1, offset_gap_max + 1);
    $display("worst tile switch over pairs and offset slots: %0d cycles", switch_worst);
    $display("token slot waits: %0d cycles behind an outstanding token, %0d for a full queue", held_outstanding, held_full);
    if (errors != 0) $fatal(1, "FAIL front_tb seed %0d: %0d errors", SEED, errors);
    $display("PASS front_tb seed %0d", SEED);
    $finish;
  end

  initial begin
    #50000000;
    $fatal(1, "FAIL front_tb seed %0d: timeout with %0d tiles done", SEED, tiles_done);
  end

endmodule
