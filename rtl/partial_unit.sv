// Partial unit: adds each offset's 16 merged sums into the partial SRAM of its set and
// drains closed groups. A sum reads its row, eight lanes add the even sums and then the
// odd sums, and the finished row is written in the first cycle in which its set is not
// read. A read takes the newest copy of its row from the adders or the hold register,
// so sums to one row may follow each other every second cycle.
module partial_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         sum_valid,
  input  logic [511:0] sum_data,
  input  logic [4:0]   sum_offset,
  input  logic         sum_set,
  input  logic         token_valid,
  input  logic         token_set,
  input  logic         token_group_end,
  input  logic [15:0]  token_tag,
  input  logic [15:0]  token_pass_cycles,
  output logic         clock_request,
  output logic [1:0]   set_drained,
  output logic         event_valid,
  output logic         event_group_end,
  output logic [15:0]  event_tag,
  output logic [15:0]  event_pass_cycles,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic         drain_last
);

  localparam int LANES = 8;

  // Input register. The sums cross the die from the array, so they are registered
  // before they address the macros.
  logic         in_valid;
  logic         in_set;
  logic [4:0]   in_offset;
  logic [511:0] in_data;
  logic [5:0]   in_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      in_set <= sum_set;
      in_offset <= sum_offset;
      in_data <= sum_data;
    end
  end

  assign in_tag = {in_set, in_offset};

  // Stage valids: D (read data), A0 and A1 (even and odd adds), R0 and R1 (results)
  logic d_valid;
  logic a0_valid;
  logic a1_valid;
  logic r0_valid;
  logic r1_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      a0_valid <= 1'b0;
      a1_valid <= 1'b0;
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
    end
    else begin
      d_valid <= in_valid;
      a0_valid <= d_valid;
      a1_valid <= a0_valid;
      r0_valid <= a1_valid;
      r1_valid <= r0_valid;
    end
  end

  // Stage tags, set and offset
  logic [5:0] d_tag;
  logic [5:0] a0_tag;
  logic [5:0] a1_tag;
  logic [5:0] r0_tag;
  logic [5:0] r1_tag;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      d_tag <= in_tag;
    end
    if (d_valid) begin
      a0_tag <= d_tag;
    end
    if (a0_valid) begin
      a1_tag <= a0_tag;
    end
    if (a1_valid) begin
      r0_tag <= a1_tag;
    end
    if (r0_valid) begin
      r1_tag <= r0_tag;
    end
  end

  // Touched rows of each set
  logic [26:0] touched [2];
  logic        in_touched;
  logic        drain_done;
  logic        drain_set;

  assign in_touched = touched[in_set][in_offset];

  always_ff @(posedge clk) begin
    if (rst) begin
      touched[0] <= 27'd0;
      touched[1] <= 27'd0;
    end
    else begin
      if (in_valid) begin
        touched[in_set][in_offset] <= 1'b1;
      end
      if (drain_done) begin
        touched[drain_set] <= 27'd0;
      end
    end
  end

  // Row sources for the data stage, decided one cycle ahead. A row four sums back is
  // finishing in R1 during the data stage, and a row five sums back sits in the hold
  // register, because this very read of its set blocks its write.
  logic d_from_finished;
  logic d_from_hold;
  logic d_zero;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      d_from_finished <= r0_valid & (r0_tag == in_tag);
      d_from_hold <= r1_valid & (r1_tag == in_tag);
      d_zero <= ~in_touched;
    end
  end

  // Rows two and three sums back are still in the adders
  logic forward_near;
  logic forward_late;

  assign forward_near = a1_valid & (a1_tag == d_tag);
  assign forward_late = r0_valid & (r0_tag == d_tag);

  // Partial row select
  logic [255:0] read_a_lo;
  logic [255:0] read_a_hi;
  logic [255:0] read_b_lo;
  logic [255:0] read_b_hi;
  logic [511:0] finished_row;
  logic [511:0] hold_row;
  logic [511:0] partial_row;

  always_comb begin
    if (d_from_finished) begin
      partial_row = finished_row;
    end
    else if (d_from_hold) begin
      partial_row = hold_row;
    end
    else if (d_zero) begin
      partial_row = 512'd0;
    end
    else if (d_tag[5]) begin
      partial_row = {read_b_hi, read_b_lo};
    end
    else begin
      partial_row = {read_a_hi, read_a_lo};
    end
  end

  // Lanes
  logic [31:0] lane_result [LANES];
  logic [31:0] lane_previous [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    partial_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .load            (d_valid),
      .shift           (a0_valid),
      .finish          (a1_valid),
      .capture         (r0_valid | r1_valid),
      .forward_near    (forward_near),
      .forward_late    (forward_late),
      .partial_even    (partial_row[64 * lane +: 32]),
      .partial_odd     (partial_row[64 * lane + 32 +: 32]),
      .sum_even        (in_data[64 * lane +: 32]),
      .sum_odd         (in_data[64 * lane + 32 +: 32]),
      .result          (lane_result[lane]),
      .result_previous (lane_previous[lane])
    );

    assign finished_row[64 * lane +: 32] = lane_previous[lane];
    assign finished_row[64 * lane + 32 +: 32] = lane_result[lane];
  end

  // Reads of each set's macros
  logic drain_read;
  logic read_a;
  logic read_b;

  assign read_a = (in_valid & ~in_set) | (drain_read & ~drain_set);
  assign read_b = (in_valid & in_set) | (drain_read & drain_set);

  // Write-back. The finished row is written from R1 unless its set is read in that
  // cycle; then it waits one cycle in the hold register. Reads come at most every
  // second cycle, so the hold register is always free again before the next row.
  logic       finished_blocked;
  logic       finished_write;
  logic       hold_valid;
  logic [5:0] hold_tag;
  logic       hold_blocked;
  logic       hold_write;

  assign finished_blocked = r1_valid & (r1_tag[5] ? read_b : read_a);
  assign finished_write = r1_valid & ~finished_blocked;
  assign hold_blocked = hold_tag[5] ? read_b : read_a;
  assign hold_write = hold_valid & ~hold_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end
    else begin
      hold_valid <= finished_blocked | (hold_valid & hold_blocked);
    end
  end

  always_ff @(posedge clk) begin
    if (finished_blocked) begin
      hold_row <= finished_row;
      hold_tag <= r1_tag;
    end
  end

  logic         write_a;
  logic         write_b;
  logic         write_now;
  logic [4:0]   write_offset;
  logic [511:0] write_row;

  assign write_a = (finished_write & ~r1_tag[5]) | (hold_write & ~hold_tag[5]);
  assign write_b = (finished_write & r1_tag[5]) | (hold_write & hold_tag[5]);
  assign write_now = write_a | write_b;
  assign write_offset = hold_valid ? hold_tag[4:0] : r1_tag[4:0];
  assign write_row = hold_valid ? hold_row : finished_row;

  // Macro ports
  logic [4:0] drain_row;
  logic       ce_a;
  logic       ce_b;
  logic [5:0] address_a;
  logic [5:0] address_b;

  assign ce_a = read_a | write_a;
  assign ce_b = read_b | write_b;

  always_comb begin
    if (in_valid & ~in_set) begin
      address_a = {1'b0, in_offset};
    end
    else if (drain_read & ~drain_set) begin
      address_a = {1'b0, drain_row};
    end
    else begin
      address_a = {1'b0, write_offset};
    end
  end

  always_comb begin
    if (in_valid & in_set) begin
      address_b = {1'b0, in_offset};
    end
    else if (drain_read & drain_set) begin
      address_b = {1'b0, drain_row};
    end
    else begin
      address_b = {1'b0, write_offset};
    end
  end

  sram_64x256 u_partial_a_lo (
    .clk   (clk),
    .ce    (ce_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (write_row[255:0]),
    .rdata (read_a_lo)
  );

  sram_64x256 u_partial_a_hi (
    .clk   (clk),
    .ce    (ce_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (write_row[511:256]),
    .rdata (read_a_hi)
  );

  sram_64x256 u_partial_b_lo (
    .clk   (clk),
    .ce    (ce_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (write_row[255:0]),
    .rdata (read_b_lo)
  );

  sram_64x256 u_partial_b_hi (
    .clk   (clk),
    .ce    (ce_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (write_row[511:256]),
    .rdata (read_b_hi)
  );

  // Writes not yet in the SRAM
  logic [2:0] writes_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_pending <= 3'd0;
    end
    else begin
      writes_pending <= writes_pending + {2'd0, sum_valid} - {2'd0, write_now};
    end
  end

  // Tokens wait for the writes that were pending when they arrived. Writes leave in
  // order, so counting them down is enough.
  logic       token_pending;
  logic [2:0] token_wait;
  logic       token_set_q;
  logic       token_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      token_pending <= 1'b0;
      token_wait <= 3'd0;
    end
    else if (token_valid) begin
      token_pending <= 1'b1;
      token_wait <= writes_pending - {2'd0, write_now};
    end
    else if (token_take) begin
      token_pending <= 1'b0;
    end
    else if (token_pending) begin
      token_wait <= token_wait - {2'd0, write_now};
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      token_set_q <= token_set;
      event_group_end <= token_group_end;
      event_tag <= token_tag;
      event_pass_cycles <= token_pass_cycles;
    end
  end

  assign token_take = token_pending & (token_wait == 3'd0);
  assign event_valid = token_take;

  // Group ends wait here while another drain runs. A waiting drain starts in the cycle
  // that the previous one finishes, which frees the request for the next group end.
  logic drain_request;
  logic drain_request_set;
  logic drain_busy;
  logic drain_start;

  assign drain_start = drain_request & (~drain_busy | drain_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_request <= 1'b0;
    end
    else if (token_take & event_group_end) begin
      drain_request <= 1'b1;
    end
    else if (drain_start) begin
      drain_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (token_take & event_group_end) begin
      drain_request_set <= token_set_q;
    end
  end

  // Drain reads, one row at a time once the row register is empty
  logic drain_reading;
  logic read_pending;
  logic read_zero;
  logic read_last;
  logic row_empty;

  assign drain_read = drain_reading & ~read_pending & row_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_busy <= 1'b0;
      drain_reading <= 1'b0;
      read_pending <= 1'b0;
    end
    else begin
      read_pending <= drain_read;
      if (drain_start) begin
        drain_busy <= 1'b1;
        drain_reading <= 1'b1;
      end
      else begin
        if (drain_done) begin
          drain_busy <= 1'b0;
        end
        if (drain_read & (drain_row == 5'd26)) begin
          drain_reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_set <= drain_request_set;
      drain_row <= 5'd0;
    end
    else if (drain_read) begin
      drain_row <= drain_row + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      read_zero <= ~touched[drain_set][drain_row];
      read_last <= (drain_row == 5'd26);
    end
  end

  logic [511:0] drain_word;

  assign drain_word = read_zero ? 512'd0 : (drain_set ? {read_b_hi, read_b_lo} : {read_a_hi, read_a_lo});

  drain_port u_drain (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .capture      (read_pending),
    .capture_row  (drain_word),
    .capture_last (read_last),
    .row_empty    (row_empty),
    .done         (drain_done),
    .drain_valid  (drain_valid),
    .drain_ready  (drain_ready),
    .drain_data   (drain_data),
    .drain_last   (drain_last)
  );

  assign set_drained = {drain_done & drain_set, drain_done & ~drain_set};

  // Clock request
  assign clock_request = sum_valid | token_valid | in_valid | d_valid | a0_valid | a1_valid | r0_valid | r1_valid
                         | hold_valid | token_pending | drain_request | drain_busy | drain_valid;

  // Checks of the sum and token contracts and of the write-back
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sum_valid && in_valid));
      assert (!(sum_valid && token_valid));
      assert (!(token_valid && token_pending));
      assert (!(finished_blocked && hold_valid && hold_blocked));
      assert (!(finished_write && hold_write));
      assert (!(in_valid && drain_read && (in_set == drain_set)));
      assert (!(token_take && event_group_end && drain_request));
    end
  end

  // No macro sees a read and a write in one cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_a && write_a));
      assert (!(read_b && write_b));
    end
  end

endmodule
