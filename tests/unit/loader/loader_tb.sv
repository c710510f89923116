// Unit testbench of tile_loader and tile_buffers with the macro models and a
// behavioural scanner
`timescale 1ns/1ps

module loader_tb;

  parameter int SEED = 1;
  parameter int TILES = 80;
  parameter int EMPTY_FULL_LIMIT = 8;

  localparam int Ring = 4;
  localparam int MaxTiles = 1024;

  // Tile kinds
  localparam int Dense = 0;
  localparam int Empty = 1;
  localparam int Exact = 2;
  localparam int Sparse = 3;
  localparam int Ties = 4;
  localparam int SingleRow = 5;

  // Clock and the loader's first-row gate
  logic clk = 1'b0;
  logic rst;
  logic clock_request;
  logic gate_enable;
  logic gclk;

  always #5 clk = ~clk;

  /* verilator lint_off LATCH */
  always @(clk or clock_request or rst) begin
    if (!clk) begin
      gate_enable = clock_request | rst;
    end
  end
  /* verilator lint_on LATCH */

  assign gclk = clk & gate_enable;

  // Design signals
  logic         engine_enable;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         feature_we;
  logic         feature_half;
  logic [7:0]   feature_waddr;
  logic [31:0]  feature_wdata_0;
  logic [31:0]  feature_wdata_1;
  logic         gradient_we;
  logic         gradient_half;
  logic [7:0]   gradient_waddr;
  logic [31:0]  gradient_wdata;
  logic         mask_we;
  logic         mask_half;
  logic [4:0]   mask_waddr;
  logic [255:0] mask_wdata;
  logic         kmap_we;
  logic         kmap_half;
  logic [10:0]  kmap_waddr;
  logic [38:0]  kmap_wdata;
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

  tile_loader u_loader (
    .clk             (clk),
    .gclk            (gclk),
    .rst             (rst),
    .port_rst        (rst),
    .engine_enable   (engine_enable),
    .clock_request   (clock_request),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .feature_we      (feature_we),
    .feature_half    (feature_half),
    .feature_waddr   (feature_waddr),
    .feature_wdata_0 (feature_wdata_0),
    .feature_wdata_1 (feature_wdata_1),
    .gradient_we     (gradient_we),
    .gradient_half   (gradient_half),
    .gradient_waddr  (gradient_waddr),
    .gradient_wdata  (gradient_wdata),
    .mask_we         (mask_we),
    .mask_half       (mask_half),
    .mask_waddr      (mask_waddr),
    .mask_wdata      (mask_wdata),
    .kmap_we         (kmap_we),
    .kmap_half       (kmap_half),
    .kmap_waddr      (kmap_waddr),
    .kmap_wdata      (kmap_wdata),
    .tile_full       (tile_full),
    .tile_release    (tile_release),
    .desc_half       (desc_half),
    .desc_group_end  (desc_group_end),
    .desc_tag        (desc_tag),
    .desc_pairs      (desc_pairs),
    .desc_offsets    (desc_offsets),
    .order_index     (order_index),
    .order_offset    (order_offset),
    .order_base      (order_base)
  );

  tile_buffers u_buffers (
    .clk             (clk),
    .feature_we      (feature_we),
    .feature_half    (feature_half),
    .feature_waddr   (feature_waddr),
    .feature_wdata_0 (feature_wdata_0),
    .feature_wdata_1 (feature_wdata_1),
    .gradient_we     (gradient_we),
    .gradient_half   (gradient_half),
    .gradient_waddr  (gradient_waddr),
    .gradient_wdata  (gradient_wdata),
    .mask_we         (mask_we),
    .mask_half       (mask_half),
    .mask_waddr      (mask_waddr),
    .mask_wdata      (mask_wdata),
    .kmap_we         (kmap_we),
    .kmap_half       (kmap_half),
    .kmap_waddr      (kmap_waddr),
    .kmap_wdata      (kmap_wdata),
    .mask_re         (mask_re),
    .mask_rhalf      (mask_rhalf),
    .mask_raddr      (mask_raddr),
    .mask_rdata      (mask_rdata),
    .kmap_re         (kmap_re),
    .kmap_rhalf      (kmap_rhalf),
    .kmap_raddr      (kmap_raddr),
    .kmap_rdata      (kmap_rdata),
    .gradient_re     (gradient_re),
    .gradient_rhalf  (gradient_rhalf),
    .gradient_raddr  (gradient_raddr),
    .gradient_rdata  (gradient_rdata),
    .feature_re      (feature_re),
    .feature_rhalf   (feature_rhalf),
    .feature_rbank   (feature_rbank),
    .feature_raddr   (feature_raddr),
    .feature_rdata   (feature_rdata)
  );

  // Second loader on the free clock. Its outputs must match the gated one in every
  // cycle, which catches a clock_request that is low while a flop has to change.
  logic         ref_fill_ready;
  logic         ref_feature_we;
  logic         ref_feature_half;
  logic [7:0]   ref_feature_waddr;
  logic [31:0]  ref_feature_wdata_0;
  logic [31:0]  ref_feature_wdata_1;
  logic         ref_gradient_we;
  logic         ref_gradient_half;
  logic [7:0]   ref_gradient_waddr;
  logic [31:0]  ref_gradient_wdata;
  logic         ref_mask_we;
  logic         ref_mask_half;
  logic [4:0]   ref_mask_waddr;
  logic [255:0] ref_mask_wdata;
  logic         ref_kmap_we;
  logic         ref_kmap_half;
  logic [10:0]  ref_kmap_waddr;
  logic [38:0]  ref_kmap_wdata;
  logic [1:0]   ref_tile_full;
  logic         ref_desc_group_end;
  logic [15:0]  ref_desc_tag;
  logic [12:0]  ref_desc_pairs;
  logic [4:0]   ref_desc_offsets;
  logic [4:0]   ref_order_offset;
  logic [12:0]  ref_order_base;
  logic         ref_clock_request;

  tile_loader u_reference (
    .clk             (clk),
    .gclk            (clk),
    .rst             (rst),
    .port_rst        (rst),
    .engine_enable   (engine_enable),
    .clock_request   (ref_clock_request),
    .fill_valid      (fill_valid),
    .fill_ready      (ref_fill_ready),
    .fill_data       (fill_data),
    .feature_we      (ref_feature_we),
    .feature_half    (ref_feature_half),
    .feature_waddr   (ref_feature_waddr),
    .feature_wdata_0 (ref_feature_wdata_0),
    .feature_wdata_1 (ref_feature_wdata_1),
    .gradient_we     (ref_gradient_we),
    .gradient_half   (ref_gradient_half),
    .gradient_waddr  (ref_gradient_waddr),
    .gradient_wdata  (ref_gradient_wdata),
    .mask_we         (ref_mask_we),
    .mask_half       (ref_mask_half),
    .mask_waddr      (ref_mask_waddr),
    .mask_wdata      (ref_mask_wdata),
    .kmap_we         (ref_kmap_we),
    .kmap_half       (ref_kmap_half),
    .kmap_waddr      (ref_kmap_waddr),
    .kmap_wdata      (ref_kmap_wdata),
    .tile_full       (ref_tile_full),
    .tile_release    (tile_release),
    .desc_half       (desc_half),
    .desc_group_end  (ref_desc_group_end),
    .desc_tag        (ref_desc_tag),
    .desc_pairs      (ref_desc_pairs),
    .desc_offsets    (ref_desc_offsets),
    .order_index     (order_index),
    .order_offset    (ref_order_offset),
    .order_base      (ref_order_base)
  );

  // Error reporting
  int errors = 0;
  int cycle = 0;

  task automatic fail(input string check, input string detail);
    errors++;
    if (errors <= 30) begin
      $display("FAIL %s at cycle %0d: %s", check, cycle, detail);
    end
  endtask

  // Tiles in flight, kept in a ring by tile number
  logic [127:0] tile_header [Ring];
  logic [127:0] tile_data [Ring][256];
  logic [255:0] tile_mask [Ring][27];
  logic [38:0]  tile_kmap [Ring][1728];
  int           tile_pairs [Ring];
  int           tile_words [Ring];
  int           tile_offsets [Ring];
  int           tile_order [Ring][27];
  int           tile_base [Ring][27];

  // Beat stream offered by the host
  logic [127:0] stream_data [$];
  int           stream_tile [$];
  int           stream_kind [$];
  int           stream_last [$];

  int tiles_made = 0;
  int kind_plan [$];
  int pairs_plan [$];

  function automatic int popcount_of(input logic [255:0] row);
    int total = 0;
    for (int j = 0; j < 256; j++) begin
      total += int'(row[j]);
    end
    return total;
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Build a tile of the given kind and queue its beats
  task automatic make_tile(input int kind, input int wanted_pairs);
    int slot;
    int count [27];
    int pairs;
    int words;
    int beats;
    int k;
    int j;
    int density;
    int offsets;
    int running;
    logic [8:0] index_list [$];
    logic [127:0] beat;

    slot = tiles_made % Ring;
    tile_header[slot] = random_beat();

    for (int row = 0; row < 27; row++) begin
      tile_mask[slot][row] = '0;
    end

    case (kind)
      Dense: begin
        for (int row = 0; row < 27; row++) begin
          tile_mask[slot][row] = '1;
        end
      end
      Empty: begin
      end
      Exact: begin
        for (int placed = 0; placed < wanted_pairs; ) begin
          k = $urandom_range(26);
          j = $urandom_range(255);
          if (!tile_mask[slot][k][j]) begin
            tile_mask[slot][k][j] = 1'b1;
            placed++;
          end
        end
      end
      Sparse: begin
        for (int row = 0; row < 27; row++) begin
          if ($urandom_range(3) != 0) begin
            density = 1 << $urandom_range(6);
            for (int bit_index = 0; bit_index < 256; bit_index++) begin
              tile_mask[slot][row][bit_index] = ($urandom_range(density - 1) == 0);
            end
          end
        end
      end
      Ties: begin
        for (int row = 0; row < 27; row++) begin
          count[row] = $urandom_range(3);
          for (int placed = 0; placed < count[row]; ) begin
            j = $urandom_range(255);
            if (!tile_mask[slot][row][j]) begin
              tile_mask[slot][row][j] = 1'b1;
              placed++;
            end
          end
        end
      end
      default: begin
        k = $urandom_range(26);
        for (int bit_index = 0; bit_index < 256; bit_index++) begin
          tile_mask[slot][k][bit_index] = ($urandom_range(1) == 0);
        end
      end
    endcase

    // Expected descriptor
    pairs = 0;
    offsets = 0;
    for (int row = 0; row < 27; row++) begin
      count[row] = popcount_of(tile_mask[slot][row]);
      tile_base[slot][row] = pairs;
      pairs += count[row];
    end
    for (int row = 0; row < 27; row++) begin
      if (count[row] != 0) begin
        running = offsets;
        while (running > 0 && count[tile_order[slot][running - 1]] > count[row]) begin
          tile_order[slot][running] = tile_order[slot][running - 1];
          running--;
        end
        tile_order[slot][running] = row;
        offsets++;
      end
    end
    words = (pairs + 3) / 4;
    beats = (words + 2) / 3;
    tile_pairs[slot] = pairs;
    tile_words[slot] = words;
    tile_offsets[slot] = offsets;

    // Kernel map: random indices, junk in the ignored bits and words
    for (int q = 0; q < pairs; q++) begin
      index_list.push_back(9'($urandom));
    end
    for (int word = 0; word < words; word++) begin
      tile_kmap[slot][word] = {3'($urandom), 36'd0};
      for (int lane = 0; lane < 4; lane++) begin
        if (4 * word + lane < pairs) begin
          tile_kmap[slot][word][9 * lane +: 9] = index_list[4 * word + lane];
        end
        else begin
          tile_kmap[slot][word][9 * lane +: 9] = 9'($urandom);
        end
      end
    end

    // Beats
    stream_data.push_back(tile_header[slot]);
    stream_tile.push_back(tiles_made);
    stream_kind.push_back(0);
    stream_last.push_back(0);
    for (int voxel = 0; voxel < 256; voxel++) begin
      tile_data[slot][voxel] = random_beat();
      stream_data.push_back(tile_data[slot][voxel]);
      stream_tile.push_back(tiles_made);
      stream_kind.push_back(1);
      stream_last.push_back(0);
    end
    for (int half_row = 0; half_row < 54; half_row++) begin
      stream_data.push_back(tile_mask[slot][half_row / 2][128 * (half_row % 2) +: 128]);
      stream_tile.push_back(tiles_made);
      stream_kind.push_back(2);
      stream_last.push_back(int'(half_row == 53));
    end
    for (int beat_index = 0; beat_index < beats; beat_index++) begin
      beat = random_beat();
      for (int lane = 0; lane < 3; lane++) begin
        if (3 * beat_index + lane < words) begin
          beat[39 * lane +: 39] = tile_kmap[slot][3 * beat_index + lane];
        end
      end
      stream_data.push_back(beat);
      stream_tile.push_back(tiles_made);
      stream_kind.push_back(3);
      stream_last.push_back(int'(beat_index == beats - 1));
    end

    tiles_made++;
  endtask

  // Test phase settings
  int valid_percent = 100;
  int release_max = 0;
  int readback_percent = 0;
  int enable_toggle_percent = 0;
  bit measure_fill = 1'b0;

  // Per-tile records, by tile number
  int header_cycle [MaxTiles];
  int last_mask_cycle [MaxTiles];
  int release_cycle [MaxTiles];
  int tile_half_of [MaxTiles];
  int tile_measured [MaxTiles];
  int tile_kind [MaxTiles];

  // Fill bookkeeping
  int tiles_since_reset = 0;
  int half_tile [2];
  int feature_count [2];
  int gradient_count [2];
  int mask_count [2];
  int kmap_count [2];
  int last_kmap_write_cycle [2];
  int last_kmap_beat_cycle = -10;
  int kmap_beats_taken = 0;
  bit kmap_beat_was_last = 1'b0;
  int filling_tile = -1;
  int fill_checks = 0;
  int dense_fill = 0;
  int kmap_ready_cycles = 0;
  int kmap_section_cycles = 0;
  logic enable_fixed = 1'b0;
  logic [1:0] tile_full_previous = '0;

  // Scanner model
  int full_queue [$];
  int scan_half = 0;
  int scan_state = 0;
  int scan_tile = 0;
  int scan_wait = 0;
  bit hold_release = 1'b0;
  int read_step = 0;
  bit release_pending = 1'b0;
  int tiles_checked = 0;
  int tiles_released = 0;
  int tiles_dropped = 0;
  int longest_empty_full = 0;
  int readback_tiles = 0;
  int both_full_cycles = 0;

  logic        feature_expect_valid;
  logic [31:0] feature_expect;
  logic        gradient_expect_valid;
  logic [31:0] gradient_expect;
  logic        mask_expect_valid;
  logic [255:0] mask_expect;
  logic        kmap_expect_valid;
  logic [38:0] kmap_expect;

  function automatic logic [31:0] feature_macro(input int half, input int bank, input int address);
    case ({half[0], bank[0]})
      2'b00:   return u_buffers.u_feature_0_0.u_macro.mem[address];
      2'b01:   return u_buffers.u_feature_0_1.u_macro.mem[address];
      2'b10:   return u_buffers.u_feature_1_0.u_macro.mem[address];
      default: return u_buffers.u_feature_1_1.u_macro.mem[address];
    endcase
  endfunction

  function automatic logic [31:0] gradient_macro(input int half, input int address);
    return half[0] ? u_buffers.u_gradient_1.u_macro.mem[address] : u_buffers.u_gradient_0.u_macro.mem[address];
  endfunction

  function automatic logic [255:0] mask_macro(input int half, input int address);
    return half[0] ? u_buffers.u_mask_1.u_macro.mem[address] : u_buffers.u_mask_0.u_macro.mem[address];
  endfunction

  function automatic logic [38:0] kmap_macro(input int half, input int address);
    return half[0] ? u_buffers.u_kmap_1.u_macro.mem[address] : u_buffers.u_kmap_0.u_macro.mem[address];
  endfunction

  // Descriptor and macro contents of a full half
  task automatic check_full_tile(input int half, input int tile);
    int slot;
    int bad;
    slot = tile % Ring;

    desc_half = half[0];
    order_index = 5'd0;
    #0.1;
    if (desc_group_end !== tile_header[slot][0] || desc_tag !== tile_header[slot][31:16]) begin
      fail("descriptor header", $sformatf("tile %0d group_end %b tag %h", tile, desc_group_end, desc_tag));
    end
    if (desc_pairs !== 13'(tile_pairs[slot])) begin
      fail("descriptor pairs", $sformatf("tile %0d got %0d expected %0d", tile, desc_pairs, tile_pairs[slot]));
    end
    if (desc_offsets !== 5'(tile_offsets[slot])) begin
      fail("descriptor offsets", $sformatf("tile %0d got %0d expected %0d", tile, desc_offsets, tile_offsets[slot]));
    end
    if (ref_desc_group_end !== desc_group_end || ref_desc_tag !== desc_tag || ref_desc_pairs !== desc_pairs || ref_desc_offsets !== desc_offsets) begin
      fail("gated against free clock", $sformatf("descriptor of tile %0d", tile));
    end
    for (int position = 0; position < tile_offsets[slot]; position++) begin
      order_index = 5'(position);
      #0.1;
      if (order_offset !== 5'(tile_order[slot][position])) begin
        fail("population order", $sformatf("tile %0d position %0d offset %0d expected %0d", tile, position, order_offset, tile_order[slot][position]));
      end
      else if (order_base !== 13'(tile_base[slot][tile_order[slot][position]])) begin
        fail("kernel-map base", $sformatf("tile %0d offset %0d base %0d expected %0d", tile, order_offset, order_base, tile_base[slot][tile_order[slot][position]]));
      end
      if (ref_order_offset !== order_offset || ref_order_base !== order_base) begin
        fail("gated against free clock", $sformatf("order of tile %0d position %0d", tile, position));
      end
    end
    desc_half = 1'(scan_half);
    order_index = 5'($urandom);

    bad = 0;
    for (int voxel = 0; voxel < 256; voxel++) begin
      if (feature_macro(half, 0, voxel) !== tile_data[slot][voxel][31:0] || feature_macro(half, 1, voxel) !== tile_data[slot][voxel][63:32]) begin
        bad++;
      end
    end
    if (bad != 0) begin
      fail("feature macros", $sformatf("tile %0d half %0d: %0d words wrong", tile, half, bad));
    end
    bad = 0;
    for (int voxel = 0; voxel < 256; voxel++) begin
      if (gradient_macro(half, voxel) !== tile_data[slot][voxel][95:64]) begin
        bad++;
      end
    end
    if (bad != 0) begin
      fail("gradient macro", $sformatf("tile %0d half %0d: %0d words wrong", tile, half, bad));
    end
    bad = 0;
    for (int row = 0; row < 27; row++) begin
      if (mask_macro(half, row) !== tile_mask[slot][row]) begin
        bad++;
      end
    end
    if (bad != 0) begin
      fail("mask macro", $sformatf("tile %0d half %0d: %0d rows wrong", tile, half, bad));
    end
    bad = 0;
    for (int word = 0; word < tile_words[slot]; word++) begin
      if (kmap_macro(half, word) !== tile_kmap[slot][word]) begin
        bad++;
      end
    end
    if (bad != 0) begin
      fail("kernel-map macro", $sformatf("tile %0d half %0d: %0d of %0d words wrong", tile, half, bad, tile_words[slot]));
    end
  endtask

  // Write ports, checked in the cycle before the macro takes them
  task automatic check_writes();
    int slot;
    int tile;

    if (feature_we !== ref_feature_we || gradient_we !== ref_gradient_we || mask_we !== ref_mask_we || kmap_we !== ref_kmap_we) begin
      fail("gated against free clock", "write enables differ");
    end

    if (feature_we) begin
      tile = half_tile[feature_half];
      slot = tile % Ring;
      if (tile_full[feature_half]) begin
        fail("write to a full half", "feature");
      end
      if (32'(feature_waddr) != feature_count[feature_half] || feature_wdata_0 !== tile_data[slot][feature_waddr][31:0] || feature_wdata_1 !== tile_data[slot][feature_waddr][63:32]) begin
        fail("feature write", $sformatf("tile %0d address %0d count %0d data %h %h expected %h", tile, feature_waddr, feature_count[feature_half], feature_wdata_1, feature_wdata_0, tile_data[slot][feature_waddr][63:0]));
      end
      if (ref_feature_half !== feature_half || ref_feature_waddr !== feature_waddr || ref_feature_wdata_0 !== feature_wdata_0 || ref_feature_wdata_1 !== feature_wdata_1) begin
        fail("gated against free clock", "feature write");
      end
      feature_count[feature_half]++;
    end

    if (gradient_we) begin
      tile = half_tile[gradient_half];
      slot = tile % Ring;
      if (tile_full[gradient_half]) begin
        fail("write to a full half", "gradient");
      end
      if (32'(gradient_waddr) != gradient_count[gradient_half] || gradient_wdata !== tile_data[slot][gradient_waddr][95:64]) begin
        fail("gradient write", $sformatf("tile %0d address %0d", tile, gradient_waddr));
      end
      if (ref_gradient_half !== gradient_half || ref_gradient_waddr !== gradient_waddr || ref_gradient_wdata !== gradient_wdata) begin
        fail("gated against free clock", "gradient write");
      end
      gradient_count[gradient_half]++;
    end

    if (mask_we) begin
      tile = half_tile[mask_half];
      slot = tile % Ring;
      if (tile_full[mask_half]) begin
        fail("write to a full half", "mask");
      end
      if (32'(mask_waddr) != mask_count[mask_half] || mask_wdata !== tile_mask[slot][mask_waddr]) begin
        fail("mask write", $sformatf("tile %0d row %0d", tile, mask_waddr));
      end
      if (ref_mask_half !== mask_half || ref_mask_waddr !== mask_waddr || ref_mask_wdata !== mask_wdata) begin
        fail("gated against free clock", "mask write");
      end
      mask_count[mask_half]++;
    end

    if (kmap_we) begin
      tile = half_tile[kmap_half];
      slot = tile % Ring;
      if (tile_full[kmap_half]) begin
        fail("write to a full half", "kernel map");
      end
      if (32'(kmap_waddr) != kmap_count[kmap_half] || 32'(kmap_waddr) >= tile_words[slot]) begin
        fail("kernel-map write", $sformatf("tile %0d address %0d count %0d words %0d", tile, kmap_waddr, kmap_count[kmap_half], tile_words[slot]));
      end
      else if (kmap_wdata !== tile_kmap[slot][kmap_waddr]) begin
        fail("kernel-map write", $sformatf("tile %0d address %0d data %h expected %h", tile, kmap_waddr, kmap_wdata, tile_kmap[slot][kmap_waddr]));
      end
      if (ref_kmap_half !== kmap_half || ref_kmap_waddr !== kmap_waddr || ref_kmap_wdata !== kmap_wdata) begin
        fail("gated against free clock", "kernel-map write");
      end
      kmap_count[kmap_half]++;
      last_kmap_write_cycle[kmap_half] = cycle;
    end
  endtask

  // tile_full edges
  task automatic check_full_flags();
    int tile;
    int slot;

    if (tile_full !== ref_tile_full) begin
      fail("gated against free clock", "tile_full differs");
    end

    for (int half = 0; half < 2; half++) begin
      if (tile_full[half] && !tile_full_previous[half]) begin
        tile = half_tile[half];
        slot = tile % Ring;
        if (feature_count[half] != 256 || gradient_count[half] != 256 || mask_count[half] != 27 || kmap_count[half] != tile_words[slot]) begin
          fail("tile_full rise", $sformatf("tile %0d half %0d early: writes %0d %0d %0d %0d", tile, half, feature_count[half], gradient_count[half], mask_count[half], kmap_count[half]));
        end
        if (tile_words[slot] != 0 && last_kmap_write_cycle[half] != cycle - 1) begin
          fail("tile_full rise", $sformatf("tile %0d half %0d: last kernel-map write in cycle %0d", tile, half, last_kmap_write_cycle[half]));
        end
        if (tile_words[slot] == 0) begin
          if (cycle - last_mask_cycle[tile] > longest_empty_full) begin
            longest_empty_full = cycle - last_mask_cycle[tile];
          end
          if (cycle - last_mask_cycle[tile] > EMPTY_FULL_LIMIT) begin
            fail("tile_full rise", $sformatf("empty tile %0d full %0d cycles after its last mask beat", tile, cycle - last_mask_cycle[tile]));
          end
        end
        full_queue.push_back(tile);
      end
      if (!tile_full[half] && tile_full_previous[half]) begin
        if (!(tile_release[half] === 1'b1 && release_pending && scan_half == half)) begin
          fail("tile_full fall", $sformatf("half %0d fell without a release", half));
        end
      end
    end
  endtask

  // Scanner: check a full half, optionally read it back, then release it
  task automatic scanner_step();
    int slot;
    int voxel;
    bit          feature_check;
    bit          gradient_check;
    bit          mask_check;
    bit          kmap_check;
    logic [31:0] feature_value;
    logic [31:0] gradient_value;
    logic [255:0] mask_value;
    logic [38:0] kmap_value;

    // Reads of the previous cycle, checked once this cycle's reads are set up
    feature_check = feature_expect_valid;
    gradient_check = gradient_expect_valid;
    mask_check = mask_expect_valid;
    kmap_check = kmap_expect_valid;
    feature_value = feature_expect;
    gradient_value = gradient_expect;
    mask_value = mask_expect;
    kmap_value = kmap_expect;

    feature_re = 1'b0;
    gradient_re = 1'b0;
    mask_re = 1'b0;
    kmap_re = 1'b0;
    feature_expect_valid = 1'b0;
    gradient_expect_valid = 1'b0;
    mask_expect_valid = 1'b0;
    kmap_expect_valid = 1'b0;
    feature_raddr = 8'($urandom);
    gradient_raddr = 8'($urandom);
    mask_raddr = 5'($urandom);
    kmap_raddr = 11'($urandom);
    feature_rhalf = 1'($urandom);
    gradient_rhalf = 1'($urandom);
    mask_rhalf = 1'($urandom);
    kmap_rhalf = 1'($urandom);
    feature_rbank = 1'($urandom);

    tile_release = 2'b00;
    if (release_pending) begin
      release_pending = 1'b0;
      if (tile_full[scan_half]) begin
        fail("tile_full fall", $sformatf("half %0d still full after its release", scan_half));
      end
      release_cycle[scan_tile] = cycle - 1;
      tiles_released++;
      scan_half ^= 1;
      desc_half = 1'(scan_half);
    end

    case (scan_state)
      0: begin
        if (full_queue.size() != 0) begin
          scan_tile = full_queue.pop_front();
          if (tile_half_of[scan_tile] != scan_half) begin
            fail("half order", $sformatf("tile %0d full in half %0d, scanner at half %0d", scan_tile, tile_half_of[scan_tile], scan_half));
          end
          check_full_tile(scan_half, scan_tile);
          tiles_checked++;
          scan_wait = $urandom_range(release_max);
          read_step = 0;
          if ($urandom_range(99) < readback_percent) begin
            scan_state = 1;
            readback_tiles++;
          end
          else begin
            scan_state = 2;
          end
        end
      end
      1: begin
        slot = scan_tile % Ring;
        if (read_step < 512) begin
          voxel = read_step;
          feature_re = 1'b1;
          feature_rhalf = 1'(scan_half);
          feature_rbank = 1'(voxel);
          feature_raddr = 8'(voxel >> 1);
          feature_expect_valid = 1'b1;
          feature_expect = tile_data[slot][voxel >> 1][32 * (voxel % 2) +: 32];
        end
        if (read_step < 256) begin
          gradient_re = 1'b1;
          gradient_rhalf = 1'(scan_half);
          gradient_raddr = 8'(read_step);
          gradient_expect_valid = 1'b1;
          gradient_expect = tile_data[slot][read_step][95:64];
        end
        if (read_step < 27) begin
          mask_re = 1'b1;
          mask_rhalf = 1'(scan_half);
          mask_raddr = 5'(read_step);
          mask_expect_valid = 1'b1;
          mask_expect = tile_mask[slot][read_step];
        end
        if (read_step < tile_words[slot]) begin
          kmap_re = 1'b1;
          kmap_rhalf = 1'(scan_half);
          kmap_raddr = 11'(read_step);
          kmap_expect_valid = 1'b1;
          kmap_expect = tile_kmap[slot][read_step];
        end
        read_step++;
        if (read_step >= 512 && read_step >= tile_words[slot]) begin
          scan_state = 2;
        end
      end
      default: begin
        if (scan_wait > 0 || hold_release) begin
          scan_wait -= int'(scan_wait > 0);
        end
        else if (!feature_check && !gradient_check && !mask_check && !kmap_check) begin
          tile_release[scan_half] = 1'b1;
          release_pending = 1'b1;
          scan_state = 0;
        end
      end
    endcase

    #0.1;
    if (feature_check && feature_rdata !== feature_value) begin
      fail("feature read port", $sformatf("tile %0d step %0d got %h expected %h", scan_tile, read_step, feature_rdata, feature_value));
    end
    if (gradient_check && gradient_rdata !== gradient_value) begin
      fail("gradient read port", $sformatf("tile %0d step %0d", scan_tile, read_step));
    end
    if (mask_check && mask_rdata !== mask_value) begin
      fail("mask read port", $sformatf("tile %0d step %0d", scan_tile, read_step));
    end
    if (kmap_check && kmap_rdata !== kmap_value) begin
      fail("kernel-map read port", $sformatf("tile %0d step %0d", scan_tile, read_step));
    end
  endtask

  // Host side of the fill port
  bit host_valid = 1'b0;
  bit last_taken = 1'b0;

  task automatic host_step();
    int tile;
    int kind;
    int slot;
    bit taken;
    int expected_fill;

    if (rst) begin
      if (fill_ready !== 1'b0 && cycle > 1) begin
        fail("fill_ready in reset", "fill_ready high while rst is high");
      end
    end

    if (fill_ready !== ref_fill_ready) begin
      fail("gated against free clock", "fill_ready differs");
    end

    // Ready during the kernel map of the tile being filled
    if (filling_tile >= 0 && tile_measured[filling_tile] != 0 && last_mask_cycle[filling_tile] > header_cycle[filling_tile]
        && tile_words[filling_tile % Ring] != 0 && stream_tile.size() != 0 && stream_tile[0] == filling_tile && kmap_beats_taken != 0) begin
      kmap_section_cycles++;
      kmap_ready_cycles += int'(fill_ready === 1'b1);
    end

    // Next offer
    if (stream_data.size() == 0 && tiles_made < MaxTiles) begin
      if (kind_plan.size() != 0) begin
        tile_kind[tiles_made] = kind_plan.pop_front();
        tile_measured[tiles_made] = int'(measure_fill);
        make_tile(tile_kind[tiles_made], pairs_plan.pop_front());
      end
    end
    if (!host_valid || last_taken || $urandom_range(99) < 20) begin
      host_valid = $urandom_range(99) < valid_percent;
    end
    fill_valid = host_valid && stream_data.size() != 0;
    fill_data = fill_valid ? stream_data[0] : random_beat();

    // Transfer at the coming edge
    taken = fill_valid && fill_ready === 1'b1;
    last_taken = taken;
    if (taken) begin
      tile = stream_tile.pop_front();
      kind = stream_kind.pop_front();
      slot = tile % Ring;
      void'(stream_data.pop_front());
      if (kind == 0) begin
        if (engine_enable !== 1'b1) begin
          fail("header without enable", $sformatf("tile %0d", tile));
        end
        if (tiles_since_reset >= 2 && !(release_cycle[tile - 2] >= 0 && release_cycle[tile - 2] < cycle)) begin
          fail("header before release", $sformatf("tile %0d taken while tile %0d holds its half", tile, tile - 2));
        end
        if (filling_tile >= 0 && tile_measured[filling_tile] != 0 && tile_measured[tile] != 0) begin
          expected_fill = tile_pairs[filling_tile % Ring] == 0 ? 312 : 311 + 3 * ((tile_words[filling_tile % Ring] + 2) / 3);
          fill_checks++;
          if (cycle - header_cycle[filling_tile] != expected_fill) begin
            fail("fill cycles", $sformatf("tile %0d P %0d W %0d took %0d cycles, expected %0d", filling_tile, tile_pairs[filling_tile % Ring], tile_words[filling_tile % Ring], cycle - header_cycle[filling_tile], expected_fill));
          end
          if (tile_kind[filling_tile] == Dense) begin
            dense_fill = cycle - header_cycle[filling_tile];
          end
        end
        header_cycle[tile] = cycle;
        tile_half_of[tile] = tiles_since_reset % 2;
        half_tile[tiles_since_reset % 2] = tile;
        feature_count[tiles_since_reset % 2] = 0;
        gradient_count[tiles_since_reset % 2] = 0;
        mask_count[tiles_since_reset % 2] = 0;
        kmap_count[tiles_since_reset % 2] = 0;
        tiles_since_reset++;
        filling_tile = tile;
        kmap_beats_taken = 0;
      end
      else if (kind == 2 && stream_last[0] != 0) begin
        last_mask_cycle[tile] = cycle;
      end
      else if (kind == 3) begin
        if (kmap_beats_taken == 0 && cycle - last_mask_cycle[tile] < 3) begin
          fail("kernel-map ready", $sformatf("tile %0d first kernel-map beat %0d cycles after the masks", tile, cycle - last_mask_cycle[tile]));
        end
        if (tile_measured[tile] != 0 && kmap_beats_taken == 0 && cycle - last_mask_cycle[tile] != 3) begin
          fail("kernel-map ready", $sformatf("tile %0d first kernel-map beat %0d cycles after the masks", tile, cycle - last_mask_cycle[tile]));
        end
        if (kmap_beats_taken != 0 && cycle - last_kmap_beat_cycle < 3) begin
          fail("kernel-map ready", $sformatf("tile %0d kernel-map beats %0d cycles apart", tile, cycle - last_kmap_beat_cycle));
        end
        if (tile_measured[tile] != 0 && kmap_beats_taken != 0 && cycle - last_kmap_beat_cycle != 3) begin
          fail("kernel-map ready", $sformatf("tile %0d kernel-map beats %0d cycles apart with fill_valid high", tile, cycle - last_kmap_beat_cycle));
        end
        last_kmap_beat_cycle = cycle;
        kmap_beats_taken++;
      end
      void'(stream_last.pop_front());
    end
  endtask

  // Main loop, everything on the falling edge
  int phase_tiles;

  task automatic run_cycles(input int count);
    for (int step = 0; step < count; step++) begin
      @(negedge clk);
      cycle++;
      if (!rst) begin
        if ((^{fill_ready, tile_full, clock_request, feature_we, gradient_we, mask_we, kmap_we}) === 1'bx) begin
          fail("unknown control output", $sformatf("fill_ready %b tile_full %b clock_request %b write enables %b%b%b%b",
               fill_ready, tile_full, clock_request, feature_we, gradient_we, mask_we, kmap_we));
        end
        check_writes();
        check_full_flags();
        scanner_step();
        if (tile_full == 2'b11) begin
          both_full_cycles++;
        end
      end
      host_step();
      tile_full_previous = tile_full;
      if ($urandom_range(99) < enable_toggle_percent) begin
        engine_enable = ~engine_enable;
      end
      if (enable_toggle_percent == 0) begin
        engine_enable = enable_fixed;
      end
    end
  endtask

  task automatic run_plan(input int limit);
    int start;
    start = cycle;
    while ((kind_plan.size() != 0 || tiles_made - tiles_dropped != tiles_released) && cycle - start < limit) begin
      run_cycles(1);
    end
    if (cycle - start >= limit) begin
      fail("progress", $sformatf("plan not done after %0d cycles, %0d kinds and %0d beats left", limit, kind_plan.size(), stream_data.size()));
    end

    // Idle loader keeps its gate closed
    run_cycles(8);
    if (clock_request !== 1'b0) begin
      fail("idle clock request", "clock_request high with no tile in flight");
    end
  endtask

  task automatic plan(input int kind, input int pairs);
    kind_plan.push_back(kind);
    pairs_plan.push_back(pairs);
  endtask

  task automatic apply_reset(input int length);
    rst = 1'b1;
    run_cycles(length);
    rst = 1'b0;
    tiles_dropped = tiles_made - tiles_released;
    stream_data.delete();
    stream_tile.delete();
    stream_kind.delete();
    stream_last.delete();
    full_queue.delete();
    scan_half = 0;
    scan_state = 0;
    release_pending = 1'b0;
    desc_half = 1'b0;
    tiles_since_reset = 0;
    filling_tile = -1;
    host_valid = 1'b0;
    fill_valid = 1'b0;
    tile_full_previous = '0;
    for (int half = 0; half < 2; half++) begin
      feature_count[half] = 0;
      gradient_count[half] = 0;
      mask_count[half] = 0;
      kmap_count[half] = 0;
      last_kmap_write_cycle[half] = -10;
    end
    for (int tile = 0; tile < MaxTiles; tile++) begin
      release_cycle[tile] = -1;
    end
  endtask

  initial begin
    int reset_tiles;
    int seed;
    int seed_state;
    seed = SEED;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d from the command line", seed);
    end
    seed_state = seed;
    void'($urandom(seed_state));

    rst = 1'b1;
    engine_enable = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    tile_release = 2'b00;
    desc_half = 1'b0;
    order_index = 5'd0;
    feature_re = 1'b0;
    gradient_re = 1'b0;
    mask_re = 1'b0;
    kmap_re = 1'b0;
    feature_expect_valid = 1'b0;
    gradient_expect_valid = 1'b0;
    mask_expect_valid = 1'b0;
    kmap_expect_valid = 1'b0;
    for (int tile = 0; tile < MaxTiles; tile++) begin
      tile_measured[tile] = 0;
      last_mask_cycle[tile] = -100;
      header_cycle[tile] = -100;
    end
    apply_reset(4);

    // Enable comes up a few cycles after reset
    run_cycles(3);
    if (fill_ready !== 1'b0) begin
      fail("fill_ready before enable", "fill_ready high with the engine disabled");
    end
    enable_fixed = 1'b1;

    // Fill timing with fill_valid always high and immediate releases
    valid_percent = 100;
    release_max = 0;
    readback_percent = 0;
    measure_fill = 1'b1;
    plan(Dense, 0);
    plan(Empty, 0);
    for (int pairs = 1; pairs <= 30; pairs++) begin
      plan(Exact, pairs);
    end
    plan(Exact, 6911);
    plan(Exact, 100);
    plan(Ties, 0);
    plan(Sparse, 0);
    plan(Dense, 0);
    plan(Empty, 0);
    plan(Empty, 0);
    plan(SingleRow, 0);
    plan(Exact, 48);
    plan(Exact, 49);
    plan(Exact, 50);
    plan(Exact, 1);
    run_plan(200000);
    measure_fill = 1'b0;
    $display("phase fill timing: %0d tiles checked, %0d fill times checked, dense F %0d, kernel-map ready %0d of %0d cycles",
             tiles_checked, fill_checks, dense_fill, kmap_ready_cycles, kmap_section_cycles);

    // Random gaps, slow releases, read-back through the ports, enable toggling
    valid_percent = 70;
    release_max = 700;
    readback_percent = 40;
    enable_toggle_percent = 2;
    for (int tile = 0; tile < TILES; tile++) begin
      case ($urandom_range(9))
        0:       plan(Dense, 0);
        1:       plan(Empty, 0);
        2, 3:    plan(Exact, $urandom_range(1, 64));
        4:       plan(Exact, $urandom_range(1, 6912));
        5, 6:    plan(Sparse, 0);
        7, 8:    plan(Ties, 0);
        default: plan(SingleRow, 0);
      endcase
    end
    run_plan(TILES * 6000);
    enable_toggle_percent = 0;
    $display("phase random: %0d tiles checked, %0d read back, %0d cycles with both halves full",
             tiles_checked, readback_tiles, both_full_cycles);

    // Core reset in mid-fill with the other half full, then normal traffic again
    valid_percent = 90;
    release_max = 0;
    readback_percent = 0;
    plan(Sparse, 0);
    plan(Dense, 0);
    hold_release = 1'b1;
    while (!(tile_full != 2'b00 && filling_tile == tiles_made - 1 && cycle - header_cycle[filling_tile] > 100) && cycle < 10000000) begin
      run_cycles(1);
    end
    hold_release = 1'b0;
    release_max = 40;
    reset_tiles = tiles_checked;
    kind_plan.delete();
    pairs_plan.delete();
    $display("phase reset: reset %0d cycles into tile %0d with tile_full %b", cycle - header_cycle[filling_tile], filling_tile, tile_full);
    apply_reset(16);
    if (tile_full !== 2'b00 || fill_ready !== 1'b0) begin
      fail("reset", $sformatf("tile_full %b fill_ready %b after reset", tile_full, fill_ready));
    end
    plan(Ties, 0);
    plan(Empty, 0);
    plan(Exact, 13);
    plan(Sparse, 0);
    run_plan(40000);
    $display("phase reset: %0d tiles checked after the reset", tiles_checked - reset_tiles);

    // Disabled engine takes no header
    enable_fixed = 1'b0;
    run_cycles(3);
    plan(Sparse, 0);
    run_cycles(60);
    if (header_cycle[tiles_made - 1] > 0) begin
      fail("header without enable", "a header was taken while disabled");
    end
    enable_fixed = 1'b1;
    run_plan(20000);

    if (tiles_checked == 0 || tiles_released != tiles_made - tiles_dropped) begin
      fail("progress", $sformatf("%0d tiles made, %0d dropped by reset, %0d released", tiles_made, tiles_dropped, tiles_released));
    end
    $display("tiles made %0d, dropped by reset %0d, checked %0d, released %0d, longest empty-tile full delay %0d cycles",
             tiles_made, tiles_dropped, tiles_checked, tiles_released, longest_empty_full);
    if (errors == 0) begin
      $display("PASS loader_tb seed %0d", seed);
      $finish;
    end
    else begin
      $display("FAIL loader_tb seed %0d: %0d errors", seed, errors);
      $fatal(1, "loader_tb failed");
    end
  end

endmodule
