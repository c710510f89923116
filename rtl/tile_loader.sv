// The tile loader writes each tile from the fill port into the free half of the tile
// buffers. The fill pins are registered on the free clock, and a beat is handled one
// cycle later, once the registered valid and ready show that it was taken. Mask rows
// are counted as they arrive and every non-empty offset is inserted into a
// population-ordered list, which is copied with P into the half's descriptor. Kernel-map
// beats are unpacked into one word a cycle and written through a register stage.
module tile_loader (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         engine_enable,
  output logic         clock_request,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  output logic         feature_we,
  output logic         feature_half,
  output logic [7:0]   feature_waddr,
  output logic [31:0]  feature_wdata_0,
  output logic [31:0]  feature_wdata_1,
  output logic         gradient_we,
  output logic         gradient_half,
  output logic [7:0]   gradient_waddr,
  output logic [31:0]  gradient_wdata,
  output logic         mask_we,
  output logic         mask_half,
  output logic [4:0]   mask_waddr,
  output logic [255:0] mask_wdata,
  output logic         kmap_we,
  output logic         kmap_half,
  output logic [10:0]  kmap_waddr,
  output logic [38:0]  kmap_wdata,

  output logic [1:0]   tile_full,
  input  logic [1:0]   tile_release,
  input  logic         desc_half,
  output logic         desc_group_end,
  output logic [15:0]  desc_tag,
  output logic [12:0]  desc_pairs,
  output logic [4:0]   desc_offsets,
  input  logic [4:0]   order_index,
  output logic [4:0]   order_offset,
  output logic [12:0]  order_base
);

  localparam int Offsets = 27;

  typedef enum logic [1:0] {
    STREAM,
    SETTLE,
    FIRST,
    KMAP
  } section_t;

  // Fill port registers
  logic         fill_valid_q;
  logic         fill_ready_q;
  logic         ready_presented;
  logic [127:0] fill_data_q;
  logic         fill_ready_next;
  logic         loading;

  // The pin flops take no reset, so that no gate stands between pin and flop. A
  // stale fill_valid_q is harmless because ready_presented is low after reset.
  always_ff @(posedge clk) begin
    fill_valid_q <= fill_valid;
  end

  // The data flops load only with fill_valid, so that the host's idle data does not
  // ripple into the loader. The enable becomes a leaf clock gate and D stays on the pin.
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_data_q <= fill_data;
    end
  end

  // The pin falls with port_rst, the edge before the reset clears the flop
  assign fill_ready = fill_ready_q & ~port_rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_presented <= 1'b0;
      fill_ready_q    <= 1'b0;
    end
    else begin
      ready_presented <= fill_ready;
      fill_ready_q    <= fill_ready_next;
    end
  end

  // Beat classification
  section_t    section;
  logic [8:0]  stream_count;
  logic        beat;
  logic        header_beat;
  logic        stream_beat;
  logic        kmap_beat;
  logic        data_beat;
  logic        mask_beat;
  logic        last_stream_beat;
  logic [5:0]  mask_index;
  logic        mask_any;
  logic        mask_any_next;

  assign beat             = fill_valid_q & ready_presented;
  assign header_beat      = beat & ~loading;
  assign stream_beat      = beat & loading & (section == STREAM);
  assign kmap_beat        = beat & loading & (section == KMAP);
  assign data_beat        = stream_beat & ~stream_count[8];
  assign mask_beat        = stream_beat & stream_count[8];
  assign last_stream_beat = stream_beat & (stream_count == 9'd309);
  assign mask_index       = stream_count[5:0];
  assign mask_any_next    = mask_any | (|fill_data_q);

  // Header and section state
  logic       next_half;
  logic       tile_half;
  logic [1:0] group_end_table;
  logic [15:0] tag_table [2];

  always_ff @(posedge gclk) begin
    if (rst) begin
      next_half    <= 1'b0;
      tile_half    <= 1'b0;
      section      <= STREAM;
      stream_count <= '0;
      mask_any     <= 1'b0;
    end
    else if (header_beat) begin
      next_half    <= ~next_half;
      tile_half    <= next_half;
      section      <= STREAM;
      stream_count <= '0;
      mask_any     <= 1'b0;
    end
    else if (stream_beat) begin
      stream_count <= stream_count + 9'd1;
      if (mask_beat) begin
        mask_any <= mask_any_next;
      end
      if (last_stream_beat && mask_any_next) begin
        section <= SETTLE;
      end
    end
    else if (loading && section == SETTLE) begin
      section <= FIRST;
    end
    else if (loading && section == FIRST) begin
      section <= KMAP;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      group_end_table <= '0;
    end
    else if (header_beat) begin
      group_end_table[next_half] <= fill_data_q[0];
    end
  end

  always_ff @(posedge gclk) begin
    if (header_beat) begin
      tag_table[next_half] <= fill_data_q[31:16];
    end
  end

  // Data section
  assign feature_we      = data_beat;
  assign feature_half    = tile_half;
  assign feature_waddr   = stream_count[7:0];
  assign feature_wdata_0 = fill_data_q[31:0];
  assign feature_wdata_1 = fill_data_q[63:32];
  assign gradient_we     = data_beat;
  assign gradient_half   = tile_half;
  assign gradient_waddr  = stream_count[7:0];
  assign gradient_wdata  = fill_data_q[95:64];

  // Mask section
  logic [127:0] mask_low;

  always_ff @(posedge gclk) begin
    if (mask_beat && !mask_index[0]) begin
      mask_low <= fill_data_q;
    end
  end

  assign mask_we    = mask_beat & mask_index[0];
  assign mask_half  = tile_half;
  assign mask_waddr = mask_index[5:1];
  assign mask_wdata = {fill_data_q, mask_low};

  // Mask beat counts
  logic       count_busy;
  logic       count_valid;
  logic [7:0] count;
  logic       count_half;
  logic [5:0] count_index;

  popcount_128 #(
    .TAG_WIDTH (7)
  ) u_popcount (
    .clk       (gclk),
    .rst       (rst),
    .in_valid  (mask_beat),
    .in_data   (fill_data_q),
    .in_tag    ({tile_half, mask_index}),
    .busy      (count_busy),
    .out_valid (count_valid),
    .out_count (count),
    .out_tag   ({count_half, count_index})
  );

  // Running P and kernel-map base of each offset
  logic [12:0] pairs;
  logic [7:0]  low_count;
  logic [12:0] base_table [2][Offsets];

  always_ff @(posedge gclk) begin
    if (rst) begin
      pairs <= '0;
    end
    else if (count_valid) begin
      if (count_index == 6'd0) begin
        pairs <= 13'(count);
      end
      else begin
        pairs <= pairs + 13'(count);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (count_valid && !count_index[0]) begin
      low_count <= count;
      base_table[count_half][count_index[5:1]] <= (count_index == 6'd0) ? 13'd0 : pairs;
    end
  end

  // Row counts
  logic       row_valid;
  logic [8:0] row_count;
  logic [4:0] row_offset;
  logic       row_half;
  logic       row_last;

  always_ff @(posedge gclk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end
    else begin
      row_valid <= count_valid & count_index[0];
    end
  end

  always_ff @(posedge gclk) begin
    if (count_valid && count_index[0]) begin
      row_count  <= 9'(low_count) + 9'(count);
      row_offset <= count_index[5:1];
      row_half   <= count_half;
      row_last   <= count_index[5:1] == 5'(Offsets - 1);
    end
  end

  // Population order
  logic              copy_valid;
  logic              copy_half;
  logic [26:0][4:0]  list_order;
  logic [4:0]        list_length;

  population_order u_order (
    .clk           (gclk),
    .rst           (rst),
    .clear         (copy_valid),
    .insert        (row_valid && row_count != 9'd0),
    .insert_offset (row_offset),
    .insert_count  (row_count),
    .order         (list_order),
    .length        (list_length)
  );

  // Descriptor copy, one cycle after the last row is inserted
  logic [26:0][4:0] order_table [2];
  logic [4:0]       offsets_table [2];
  logic [12:0]      pairs_table [2];

  always_ff @(posedge gclk) begin
    if (rst) begin
      copy_valid <= 1'b0;
    end
    else begin
      copy_valid <= row_valid & row_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (row_valid && row_last) begin
      copy_half <= row_half;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      offsets_table[0] <= '0;
      offsets_table[1] <= '0;
      pairs_table[0]   <= '0;
      pairs_table[1]   <= '0;
    end
    else if (copy_valid) begin
      offsets_table[copy_half] <= list_length;
      pairs_table[copy_half]   <= pairs;
    end
  end

  always_ff @(posedge gclk) begin
    if (copy_valid) begin
      order_table[copy_half] <= list_order;
    end
  end

  // Kernel-map beats
  // Pairs covered once one more kernel-map beat is taken, kept as a register so
  // that the ready decision is a plain compare with P.
  logic [12:0] covered_one_more;
  logic        more_after_one;

  always_ff @(posedge gclk) begin
    if (rst) begin
      covered_one_more <= '0;
    end
    else if (last_stream_beat) begin
      covered_one_more <= 13'd12;
    end
    else if (kmap_beat) begin
      covered_one_more <= covered_one_more + 13'd12;
    end
  end

  assign more_after_one = pairs > covered_one_more;

  // At FIRST the last mask beat's count is not yet in P, so we add it here on the
  // low four bits only, to keep a carry chain out of the ready path.
  logic [4:0] low_sum;
  logic       single_beat;

  assign low_sum     = {1'b0, pairs[3:0]} + {1'b0, count[3:0]};
  assign single_beat = (pairs[12:4] == '0) && (count[7:4] == '0) && (low_sum <= 5'd12);

  // Kernel-map words
  logic [77:0] kmap_hold;
  logic [1:0]  kmap_hold_words;
  logic [12:0] kmap_written;
  logic [12:0] kmap_written_next;
  logic        kmap_tile_half;
  logic        word_try;
  logic        word_valid;
  logic        word_last;
  logic [38:0] word;
  logic        kmap_last;

  assign word_try   = kmap_beat | (kmap_hold_words != 2'd0);
  assign word       = kmap_beat ? fill_data_q[38:0] : kmap_hold[38:0];
  assign word_valid = word_try & (kmap_written < pairs);
  assign word_last  = kmap_written_next >= pairs;

  always_ff @(posedge gclk) begin
    if (rst) begin
      kmap_hold_words <= '0;
    end
    else if (kmap_beat) begin
      kmap_hold_words <= 2'd2;
    end
    else if (kmap_hold_words != 2'd0) begin
      kmap_hold_words <= kmap_hold_words - 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (kmap_beat) begin
      kmap_hold <= fill_data_q[116:39];
    end
    else if (kmap_hold_words == 2'd2) begin
      kmap_hold[38:0] <= kmap_hold[77:39];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      kmap_written      <= '0;
      kmap_written_next <= '0;
      kmap_tile_half    <= 1'b0;
    end
    else if (last_stream_beat) begin
      kmap_written      <= 13'd0;
      kmap_written_next <= 13'd4;
      kmap_tile_half    <= tile_half;
    end
    else if (word_valid) begin
      kmap_written      <= kmap_written + 13'd4;
      kmap_written_next <= kmap_written_next + 13'd4;
    end
  end

  // Register stage in front of the kernel-map macros
  always_ff @(posedge gclk) begin
    if (rst) begin
      kmap_we <= 1'b0;
    end
    else begin
      kmap_we <= word_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (word_valid) begin
      kmap_half  <= kmap_tile_half;
      kmap_waddr <= kmap_written[12:2];
      kmap_wdata <= word;
      kmap_last  <= word_last;
    end
  end

  // Tile full flags
  always_ff @(posedge gclk) begin
    if (rst) begin
      tile_full <= '0;
    end
    else begin
      for (int half = 0; half < 2; half++) begin
        if (tile_release[half]) begin
          tile_full[half] <= 1'b0;
        end
        else if (kmap_we && kmap_last && kmap_half == 1'(half)) begin
          tile_full[half] <= 1'b1;
        end
        else if (copy_valid && copy_half == 1'(half) && pairs == 13'd0) begin
          tile_full[half] <= 1'b1;
        end
      end
    end
  end

  // Fill ready and header logic
  logic header_ok;
  logic tile_ends;

  assign header_ok = engine_enable & ~tile_full[next_half];
  assign tile_ends = (last_stream_beat & ~mask_any_next) | (kmap_beat & ~more_after_one);

  always_comb begin
    fill_ready_next = 1'b0;
    if (header_beat) begin
      fill_ready_next = 1'b1;
    end
    else if (!loading) begin
      fill_ready_next = header_ok;
    end
    else begin
      case (section)
        STREAM: begin
          if (last_stream_beat) begin
            fill_ready_next = ~mask_any_next & header_ok;
          end
          else begin
            case ({stream_beat, fill_ready_q})
              2'b00:   fill_ready_next = 1'b1;
              2'b11:   fill_ready_next = stream_count < 9'd308;
              default: fill_ready_next = stream_count < 9'd309;
            endcase
          end
        end
        SETTLE: begin
          fill_ready_next = 1'b1;
        end
        FIRST: begin
          fill_ready_next = single_beat & header_ok;
        end
        default: begin
          if (tile_ends) begin
            fill_ready_next = header_ok;
          end
          else if (fill_ready_q) begin
            // Ready is only held high for the last kernel-map beat, so a beat taken
            // now always ends the tile and none can be in flight here.
            fill_ready_next = ~more_after_one & header_ok;
          end
          else begin
            // A beat taken now holds the unpacking registers for two more cycles
            fill_ready_next = ~kmap_beat;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
    end
    else if (header_beat) begin
      loading <= 1'b1;
    end
    else if (tile_ends) begin
      loading <= 1'b0;
    end
  end

  // Clock request
  assign clock_request = beat
                       | (loading & (section == SETTLE || section == FIRST))
                       | count_busy
                       | row_valid
                       | copy_valid
                       | (kmap_hold_words != 2'd0)
                       | kmap_we
                       | (|tile_release);

  // Descriptor of desc_half
  assign desc_group_end = group_end_table[desc_half];
  assign desc_tag       = tag_table[desc_half];
  assign desc_pairs     = pairs_table[desc_half];
  assign desc_offsets   = offsets_table[desc_half];

  always_comb begin
    order_offset = '0;
    for (int position = 0; position < Offsets; position++) begin
      if (order_index == 5'(position)) begin
        order_offset = order_table[desc_half][position];
      end
    end
  end

  always_comb begin
    order_base = '0;
    for (int offset = 0; offset < Offsets; offset++) begin
      if (order_offset == 5'(offset)) begin
        order_base = base_table[desc_half][offset];
      end
    end
  end

  // Checks
  assert property (@(posedge gclk) disable iff (rst) !kmap_beat || kmap_hold_words == 2'd0);
  assert property (@(posedge clk) disable iff (rst) !(beat && loading) || section == STREAM || section == KMAP);
  assert property (@(posedge clk) disable iff (rst) !feature_we || !tile_full[feature_half]);
  assert property (@(posedge clk) disable iff (rst) !header_beat || !tile_full[next_half]);

endmodule
