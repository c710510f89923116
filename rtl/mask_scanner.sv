// Mask scanner (S0). It takes the full buffer halves in turn, walks each tile's
// offsets in population order and issues one voxel pair a cycle from the current
// mask row, lowest voxel first. The next row is read while the last pair of the
// current one is found, which leaves one idle issue slot per offset, and the idle
// slot after the last offset carries the end-of-tile token. A token goes out only
// while no earlier token is on its way to the partial unit and the event queue in
// control has room, so the scanner may wait in the token slot.
module mask_scanner (
  input  logic         clk,
  input  logic         rst,

  input  logic [1:0]   tile_full,
  output logic [1:0]   tile_release,
  output logic         desc_half,
  input  logic         desc_group_end,
  input  logic [15:0]  desc_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]  desc_pairs,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]   desc_offsets,
  output logic [4:0]   order_index,
  input  logic [4:0]   order_offset,
  input  logic [12:0]  order_base,

  output logic         mask_re,
  output logic         mask_rhalf,
  output logic [4:0]   mask_raddr,
  input  logic [255:0] mask_rdata,

  input  logic [1:0]   set_drained,
  input  logic         gather_busy,
  input  logic         event_valid,
  input  logic         event_queue_full,
  output logic         clock_request,

  output logic         issue_valid,
  output logic         issue_token,
  output logic         issue_half,
  output logic [4:0]   issue_offset,
  output logic [7:0]   issue_voxel,
  output logic [12:0]  issue_pair,
  output logic         issue_first,
  output logic         issue_second,
  output logic         issue_odd,
  output logic         issue_last,
  output logic         issue_set,
  output logic         issue_group_end,
  output logic [15:0]  issue_tag,
  output logic [15:0]  issue_pass_cycles
);

  // Tile state
  logic        active;
  logic        half;
  logic        accumulating_set;
  logic [1:0]  set_waiting;
  logic        tile_group_end;
  logic [15:0] tile_tag;
  logic [4:0]  tile_offsets;
  logic [15:0] pass_cycles;
  logic        token_outstanding;

  // Next offset in population order, looked up one read ahead
  logic        ahead_valid;
  logic [4:0]  ahead_offset;
  logic [12:0] ahead_base;

  // Current row
  logic         fetch_pending;
  logic [255:0] row;
  logic [15:0]  group_nonzero;
  logic [4:0]   row_offset;
  logic [12:0]  pair_index;
  logic         rank_first;
  logic         rank_second;
  logic         rank_odd;

  // Find-next loop
  logic [15:0]  group_select;
  logic [255:0] row_cleared;
  logic [15:0]  group_nonzero_next;
  logic [7:0]   voxel;
  logic         row_last;

  lowest_bit_finder u_finder (
    .row                (row),
    .group_nonzero      (group_nonzero),
    .group_select       (group_select),
    .row_cleared        (row_cleared),
    .group_nonzero_next (group_nonzero_next),
    .index              (voxel),
    .last               (row_last)
  );

  // Cycle decisions
  logic pair_now;
  logic read_now;
  logic token_now;
  logic take_now;
  logic ahead_more;

  // A tile is taken only while its set is free, so no pair or token can reach a
  // set that waits to drain or is draining. The partial unit holds one token and
  // control queues two events, so a token waits for the previous one's event and
  // for a free queue entry. Until that event arrives the queue can only drain, so
  // the new event always finds room.
  always_comb begin
    pair_now = |group_nonzero;
    read_now = active & ahead_valid & ~fetch_pending & (row_last | ~pair_now);
    token_now = active & ~ahead_valid & ~fetch_pending & ~pair_now & ~token_outstanding & ~event_queue_full;
    take_now = ~active & tile_full[half] & ~set_waiting[accumulating_set];
    ahead_more = order_index != tile_offsets;
  end

  // Descriptor and mask read ports
  assign desc_half = half;
  assign mask_re = read_now;
  assign mask_rhalf = half;
  assign mask_raddr = ahead_offset;

  // Tile sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      half <= 1'b0;
      order_index <= 5'd0;
      ahead_valid <= 1'b0;
      fetch_pending <= 1'b0;
    end
    else begin
      fetch_pending <= read_now;
      if (take_now) begin
        active <= 1'b1;
        order_index <= 5'd1;
        ahead_valid <= desc_offsets != 5'd0;
      end
      else if (token_now) begin
        active <= 1'b0;
        half <= ~half;
        order_index <= 5'd0;
      end
      else if (read_now) begin
        order_index <= order_index + 5'd1;
        ahead_valid <= ahead_more;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_now) begin
      tile_group_end <= desc_group_end;
      tile_tag <= desc_tag;
      tile_offsets <= desc_offsets;
    end
  end

  always_ff @(posedge clk) begin
    if (take_now | (read_now & ahead_more)) begin
      ahead_offset <= order_offset;
      ahead_base <= order_base;
    end
  end

  // Pass cycles count from the take to the token slot, including any wait there.
  // Loading 2 at the take makes the value registered with the token equal that
  // distance. The wait for a queue entry lasts as long as the fabric side takes
  // to count events, so the count saturates.
  always_ff @(posedge clk) begin
    if (take_now) begin
      pass_cycles <= 16'd2;
    end
    else if (active & ~&pass_cycles) begin
      pass_cycles <= pass_cycles + 16'd1;
    end
  end

  // Token credit
  always_ff @(posedge clk) begin
    if (rst) begin
      token_outstanding <= 1'b0;
    end
    else begin
      token_outstanding <= token_now | (token_outstanding & ~event_valid);
    end
  end

  // Partial sets
  always_ff @(posedge clk) begin
    if (rst) begin
      accumulating_set <= 1'b0;
      set_waiting <= 2'b00;
    end
    else begin
      if (token_now & tile_group_end) begin
        accumulating_set <= ~accumulating_set;
      end
      for (int s = 0; s < 2; s++) begin
        if (token_now & tile_group_end & accumulating_set == s[0]) begin
          set_waiting[s] <= 1'b1;
        end
        else if (set_drained[s]) begin
          set_waiting[s] <= 1'b0;
        end
      end
    end
  end

  // Row register, one clock enable per group
  always_ff @(posedge clk) begin
    if (rst) begin
      group_nonzero <= 16'd0;
    end
    else if (fetch_pending) begin
      for (int g = 0; g < 16; g++) begin
        group_nonzero[g] <= |mask_rdata[16*g +: 16];
      end
    end
    else if (pair_now) begin
      group_nonzero <= group_nonzero_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      if (fetch_pending) begin
        row[16*g +: 16] <= mask_rdata[16*g +: 16];
      end
      else if (group_select[g]) begin
        row[16*g +: 16] <= row_cleared[16*g +: 16];
      end
    end
  end

  // Rank and pair index. A read starts the next offset at the same edge that
  // registers the last pair of the current one.
  always_ff @(posedge clk) begin
    if (read_now) begin
      row_offset <= ahead_offset;
      pair_index <= ahead_base;
      rank_first <= 1'b1;
      rank_second <= 1'b0;
      rank_odd <= 1'b0;
    end
    else if (pair_now) begin
      pair_index <= pair_index + 13'd1;
      rank_first <= 1'b0;
      rank_second <= rank_first;
      rank_odd <= ~rank_odd;
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_token <= 1'b0;
    end
    else begin
      issue_valid <= pair_now;
      issue_token <= token_now;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_now | token_now) begin
      issue_half <= half;
      issue_set <= accumulating_set;
      issue_offset <= row_offset;
      issue_voxel <= voxel;
      issue_pair <= pair_index;
      issue_first <= rank_first;
      issue_second <= rank_second;
      issue_odd <= rank_odd;
      issue_last <= row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (token_now) begin
      issue_group_end <= tile_group_end;
      issue_tag <= tile_tag;
      issue_pass_cycles <= pass_cycles;
    end
  end

  // Half release. The last pair's feature read is made in the token's slot, so
  // the half is free one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_release <= 2'b00;
    end
    else begin
      tile_release[0] <= issue_token & ~issue_half;
      tile_release[1] <= issue_token & issue_half;
    end
  end

  // Front-end clock request. A tile that waits for its set to drain does not
  // count, so the front end stops clocking for the length of the drain. An
  // outstanding token keeps the clock on, or the event that clears it would be
  // missed.
  assign clock_request = active | take_now | issue_valid | issue_token | |tile_release | |set_drained | gather_busy
                         | token_outstanding;

endmodule
