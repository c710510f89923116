// mac_array against operand streams and expected outputs from gen_vectors.py. A
// second copy runs on a clock gated by its own clock_request, and both copies must
// show the same outputs in every cycle.
module tb_mac_array;

  localparam int MAX_SLOTS = 1 << 17;
  localparam int MAX_EVENTS = 1 << 13;

  logic clk = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  // Operand stream
  logic        op_valid;
  logic [31:0] op_feature;
  logic [31:0] op_gradient;
  logic        op_first;
  logic        op_second;
  logic        op_odd;
  logic        op_last;
  logic [4:0]  op_offset;
  logic        op_set;
  logic        op_token;
  logic        op_group_end;
  logic [15:0] op_tag;
  logic [15:0] op_pass_cycles;

  // Free-running copy
  logic         clock_request;
  logic         sum_valid;
  logic [511:0] sum_data;
  logic [4:0]   sum_offset;
  logic         sum_set;
  logic         token_valid;
  logic         token_set;
  logic         token_group_end;
  logic [15:0]  token_tag;
  logic [15:0]  token_pass_cycles;

  mac_array #(.COLUMNS(4)) dut (
    .clk               (clk),
    .rst               (rst),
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
    .op_pass_cycles    (op_pass_cycles),
    .clock_request     (clock_request),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data),
    .sum_offset        (sum_offset),
    .sum_set           (sum_set),
    .token_valid       (token_valid),
    .token_set         (token_set),
    .token_group_end   (token_group_end),
    .token_tag         (token_tag),
    .token_pass_cycles (token_pass_cycles)
  );

  // Gated copy, with a latch-based clock gate as in the first row
  logic         gated_enable;
  logic         gated_clk;
  logic         gated_request;
  logic         gated_sum_valid;
  logic [511:0] gated_sum_data;
  logic [4:0]   gated_sum_offset;
  logic         gated_sum_set;
  logic         gated_token_valid;
  logic         gated_token_set;
  logic         gated_token_group_end;
  logic [15:0]  gated_token_tag;
  logic [15:0]  gated_token_pass_cycles;

  always_latch begin
    if (!clk) gated_enable = gated_request | rst;
  end

  assign gated_clk = clk & gated_enable;

  mac_array #(.COLUMNS(4)) gated (
    .clk               (gated_clk),
    .rst               (rst),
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
    .op_pass_cycles    (op_pass_cycles),
    .clock_request     (gated_request),
    .sum_valid         (gated_sum_valid),
    .sum_data          (gated_sum_data),
    .sum_offset        (gated_sum_offset),
    .sum_set           (gated_sum_set),
    .token_valid       (gated_token_valid),
    .token_set         (gated_token_set),
    .token_group_end   (gated_token_group_end),
    .token_tag         (gated_token_tag),
    .token_pass_cycles (gated_token_pass_cycles)
  );

  // Stream and expected outputs
  logic [127:0] slots [MAX_SLOTS];
  logic [551:0] events [MAX_EVENTS];
  int           slot_count;
  int           event_count;
  int           next_event;
  int           errors;
  int           sums_seen;
  int           tokens_seen;
  int           gated_cycles;
  logic         previous_sum_valid;

  task automatic drive(input logic [127:0] line);
    op_valid = line[0];
    op_token = line[1];
    op_first = line[2];
    op_second = line[3];
    op_odd = line[4];
    op_last = line[5];
    op_set = line[6];
    op_group_end = line[7];
    op_offset = line[12:8];
    op_tag = line[31:16];
    op_pass_cycles = line[47:32];
    op_feature = line[79:48];
    op_gradient = line[111:80];
  endtask

  task automatic error(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0t: %s", $time, message);
  endtask

  // Outputs of the cycle, sampled before the next slot is driven
  task automatic check_outputs();
    logic [551:0] expected;

    if (sum_valid && token_valid) error("sum_valid and token_valid together");
    if (sum_valid && previous_sum_valid) error("sum_valid in two cycles in a row");
    previous_sum_valid = sum_valid;

    if (sum_valid || token_valid) begin
      if (next_event >= event_count) begin
        error("output beyond the expected list");
      end
      else begin
        expected = events[next_event];
        next_event++;
        if (sum_valid) begin
          sums_seen++;
          if (expected[551]) error("sum where a token was expected");
          else if (sum_offset !== expected[548:544] || sum_set !== expected[549]) begin
            error($sformatf("sum of offset %0d set %0d, expected offset %0d set %0d", sum_offset, sum_set,
                            expected[548:544], expected[549]));
          end
          else begin
            for (int index = 0; index < 16; index++) begin
              if (sum_data[32*index +: 32] !== expected[32*index +: 32]) begin
                error($sformatf("output %0d offset %0d cell %0d: %h, expected %h", next_event - 1, sum_offset, index,
                                sum_data[32*index +: 32], expected[32*index +: 32]));
              end
            end
          end
        end
        else begin
          tokens_seen++;
          if (!expected[551]) error("token where a sum was expected");
          else if (token_set !== expected[549] || token_group_end !== expected[550] ||
                   token_tag !== expected[527:512] || token_pass_cycles !== expected[543:528]) begin
            error("token fields differ");
          end
        end
      end
    end

    if (gated_sum_valid !== sum_valid || gated_sum_offset !== sum_offset || gated_sum_set !== sum_set ||
        gated_sum_data !== sum_data || gated_token_valid !== token_valid || gated_token_set !== token_set ||
        gated_token_group_end !== token_group_end || gated_token_tag !== token_tag ||
        gated_token_pass_cycles !== token_pass_cycles || gated_request !== clock_request) begin
      error("gated copy differs from the free-running copy");
    end
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("dir=%s", directory)) directory = ".";
    if (!$value$plusargs("slots=%d", slot_count)) slot_count = 0;
    if (!$value$plusargs("events=%d", event_count)) event_count = 0;
    if (slot_count == 0 || event_count == 0) $fatal(1, "FAIL mac_array: +slots and +events are needed");
    $readmemh({directory, "/mac_stream.hex"}, slots, 0, slot_count - 1);
    $readmemh({directory, "/mac_expected.hex"}, events, 0, event_count - 1);
    errors = 0;
    next_event = 0;
    sums_seen = 0;
    tokens_seen = 0;
    gated_cycles = 0;
    previous_sum_valid = 1'b0;

    // Reset with noise on the operand fields
    rst = 1'b1;
    drive({$urandom, $urandom, $urandom, $urandom} & ~128'h3);
    repeat (16) @(negedge clk);
    rst = 1'b0;

    for (int slot = 0; slot < slot_count; slot++) begin
      drive(slots[slot]);
      #1;
      if (!clock_request) gated_cycles++;
      @(negedge clk);
      check_outputs();
    end

    if (next_event != event_count) error($sformatf("%0d of %0d outputs seen", next_event, event_count));
    if (clock_request) error("clock_request still high after the stream");
    if (errors != 0) $fatal(1, "FAIL mac_array %0d errors", errors);
    $display("PASS mac_array %0d slots, %0d sums, %0d tokens, clock off in %0d cycles", slot_count, sums_seen,
             tokens_seen, gated_cycles);
    $finish;
  end

endmodule
