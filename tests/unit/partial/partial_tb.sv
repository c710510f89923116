// Partial unit bench: a sum and token stream from make_vectors.py against the model's
// drain beats and events. One copy runs behind a clock gate driven by its own
// clock_request and a second copy on the free clock; their outputs must agree.
`timescale 1ns/1ps

module partial_tb;

  localparam int MAX_ITEMS = 8192;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_EVENTS = 1024;
  localparam int TIMEOUT = 400000;

  // Clock and gate
  logic clk = 1'b0;
  logic rst;
  logic clock_request;
  logic gate_enable;
  logic gclk;

  always #5 clk = ~clk;

  always @(clk or clock_request or rst) begin
    if (!clk) begin
      gate_enable = clock_request | rst;
    end
  end

  assign gclk = clk & gate_enable;

  // Stimulus
  logic         sum_valid;
  logic [511:0] sum_data;
  logic [4:0]   sum_offset;
  logic         sum_set;
  logic         token_valid;
  logic         token_set;
  logic         token_group_end;
  logic [15:0]  token_tag;
  logic [15:0]  token_pass_cycles;
  logic         drain_ready;

  // Gated copy
  logic [1:0]   set_drained;
  logic         event_valid;
  logic         event_group_end;
  logic [15:0]  event_tag;
  logic [15:0]  event_pass_cycles;
  logic         drain_valid;
  logic [127:0] drain_data;
  logic         drain_last;

  partial_unit dut (
    .clk               (gclk),
    .rst               (rst),
    .port_rst          (rst),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data),
    .sum_offset        (sum_offset),
    .sum_set           (sum_set),
    .token_valid       (token_valid),
    .token_set         (token_set),
    .token_group_end   (token_group_end),
    .token_tag         (token_tag),
    .token_pass_cycles (token_pass_cycles),
    .clock_request     (clock_request),
    .set_drained       (set_drained),
    .event_valid       (event_valid),
    .event_group_end   (event_group_end),
    .event_tag         (event_tag),
    .event_pass_cycles (event_pass_cycles),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready),
    .drain_data        (drain_data),
    .drain_last        (drain_last)
  );

  // Free-running copy
  logic         free_clock_request;
  logic [1:0]   free_set_drained;
  logic         free_event_valid;
  logic         free_event_group_end;
  logic [15:0]  free_event_tag;
  logic [15:0]  free_event_pass_cycles;
  logic         free_drain_valid;
  logic [127:0] free_drain_data;
  logic         free_drain_last;

  partial_unit free_copy (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (rst),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data),
    .sum_offset        (sum_offset),
    .sum_set           (sum_set),
    .token_valid       (token_valid),
    .token_set         (token_set),
    .token_group_end   (token_group_end),
    .token_tag         (token_tag),
    .token_pass_cycles (token_pass_cycles),
    .clock_request     (free_clock_request),
    .set_drained       (free_set_drained),
    .event_valid       (free_event_valid),
    .event_group_end   (free_event_group_end),
    .event_tag         (free_event_tag),
    .event_pass_cycles (free_event_pass_cycles),
    .drain_valid       (free_drain_valid),
    .drain_ready       (drain_ready),
    .drain_data        (free_drain_data),
    .drain_last        (free_drain_last)
  );

  // Vectors
  byte          item_kind [MAX_ITEMS];
  int           item_gap [MAX_ITEMS];
  logic         item_set [MAX_ITEMS];
  logic [4:0]   item_offset [MAX_ITEMS];
  logic [511:0] item_data [MAX_ITEMS];
  logic         item_group_end [MAX_ITEMS];
  logic [15:0]  item_tag [MAX_ITEMS];
  logic [15:0]  item_pass [MAX_ITEMS];
  logic [127:0] expected_beat [MAX_BEATS];
  logic         expected_group_end [MAX_EVENTS];
  logic [15:0]  expected_tag [MAX_EVENTS];
  logic [15:0]  expected_pass [MAX_EVENTS];
  int           item_count;
  int           beat_count;
  int           event_count;

  task automatic load_vectors(input string directory);
    int file;
    int code;
    byte kind;
    int value;
    int set_value;
    int offset_value;
    int flag;
    logic [511:0] data;
    logic [15:0] tag;
    logic [15:0] pass;

    item_count = 0;
    file = $fopen({directory, "/stream.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "FAIL partial_unit: no stream in %s", directory);
    end
    while (!$feof(file)) begin
      code = $fscanf(file, " %c %d %d", kind, value, set_value);
      if (code != 3) break;
      item_kind[item_count] = kind;
      item_gap[item_count] = value;
      item_set[item_count] = set_value[0];
      if (kind == "S") begin
        code = $fscanf(file, " %d %h", offset_value, data);
        item_offset[item_count] = offset_value[4:0];
        item_data[item_count] = data;
      end
      else begin
        code = $fscanf(file, " %d %h %h", flag, tag, pass);
        item_group_end[item_count] = flag[0];
        item_tag[item_count] = tag;
        item_pass[item_count] = pass;
      end
      item_count++;
    end
    $fclose(file);

    beat_count = 0;
    file = $fopen({directory, "/drain.hex"}, "r");
    while (!$feof(file)) begin
      code = $fscanf(file, " %h", expected_beat[beat_count]);
      if (code != 1) break;
      beat_count++;
    end
    $fclose(file);

    event_count = 0;
    file = $fopen({directory, "/events.txt"}, "r");
    while (!$feof(file)) begin
      code = $fscanf(file, " %d %h %h", flag, tag, pass);
      if (code != 3) break;
      expected_group_end[event_count] = flag[0];
      expected_tag[event_count] = tag;
      expected_pass[event_count] = pass;
      event_count++;
    end
    $fclose(file);
  endtask

  // Bench state
  int   errors = 0;
  int   cycle = 0;
  int   next_item = 0;
  int   wait_cycles = 0;
  int   beats_seen = 0;
  int   events_seen = 0;
  int   drains_seen = 0;
  int   stall_left = 0;
  int   seed = 1;
  logic waiting [2];
  logic held_valid = 1'b0;
  logic [127:0] held_data;
  logic held_last;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Ready pattern of the drain in progress: always, alternate, random, long stalls
  function automatic logic choose_ready(input int drain_index, input int at_cycle);
    case (drain_index % 4)
      0: return 1'b1;
      1: return at_cycle[0];
      2: return ($urandom % 2) == 0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if ($urandom % 16 == 0) begin
          stall_left = 10 + $urandom % 50;
        end
        return ($urandom % 4) != 0;
      end
    endcase
  endfunction

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) directory = "vectors";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    load_vectors(directory);
    $display("partial_unit: %0d items, %0d beats, %0d events", item_count, beat_count, event_count);

    waiting[0] = 1'b0;
    waiting[1] = 1'b0;
    sum_valid = 1'b0;
    token_valid = 1'b0;
    sum_data = '0;
    sum_offset = '0;
    sum_set = 1'b0;
    token_set = 1'b0;
    token_group_end = 1'b0;
    token_tag = '0;
    token_pass_cycles = '0;
    drain_ready = 1'b0;
    rst = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;
  end

  // Cases reached: rows from the adders two and three sums back, the finishing row,
  // the hold register, untouched rows, tokens behind writes, group ends behind a drain
  int cover_near = 0;
  int cover_late = 0;
  int cover_finished = 0;
  int cover_hold = 0;
  int cover_zero = 0;
  int cover_token_wait = 0;
  int cover_drain_wait = 0;
  int cover_drain_at_once = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.d_valid && dut.forward_near) cover_near++;
      if (dut.d_valid && dut.forward_late) cover_late++;
      if (dut.d_valid && dut.d_from_finished) cover_finished++;
      if (dut.d_valid && dut.d_from_hold) cover_hold++;
      if (dut.d_valid && dut.d_zero) cover_zero++;
      if (token_valid && dut.writes_pending != 0) cover_token_wait++;
      if (dut.token_take && dut.event_group_end && dut.drain_busy) cover_drain_wait++;
      if (dut.token_take && dut.event_group_end && !dut.drain_busy) cover_drain_at_once++;
    end
  end

  // Everything is driven and checked at the falling edge, for the rising edge ahead
  always @(negedge clk) begin
    if (!rst) begin
      cycle++;

      // Outputs of both copies agree
      if (drain_valid !== free_drain_valid || drain_last !== free_drain_last
          || (drain_valid && drain_data !== free_drain_data)
          || event_valid !== free_event_valid || set_drained !== free_set_drained
          || clock_request !== free_clock_request) begin
        error("gated and free copies differ");
      end

      // A held beat stays as it was
      if (held_valid) begin
        if (drain_valid !== 1'b1 || drain_data !== held_data || drain_last !== held_last) begin
          error("drain beat changed before it was taken");
        end
      end

      // Events
      if (event_valid === 1'b1) begin
        if (events_seen >= event_count) begin
          error("event beyond the stream");
        end
        else if (event_group_end !== expected_group_end[events_seen] || event_tag !== expected_tag[events_seen]
                 || event_pass_cycles !== expected_pass[events_seen]) begin
          error($sformatf("event %0d is %b %h %h, expected %b %h %h", events_seen, event_group_end, event_tag,
                          event_pass_cycles, expected_group_end[events_seen], expected_tag[events_seen],
                          expected_pass[events_seen]));
        end
        events_seen++;
      end
      else if (event_valid !== 1'b0) begin
        error("event_valid unknown");
      end

      // Drained sets
      if (set_drained !== 2'b00) begin
        if (set_drained !== (2'b01 << (drains_seen % 2))) begin
          error($sformatf("set_drained %b for drain %0d", set_drained, drains_seen));
        end
        else if (beats_seen != 108 * (drains_seen + 1)) begin
          error($sformatf("set_drained after %0d beats", beats_seen));
        end
        waiting[drains_seen % 2] = 1'b0;
        drains_seen++;
      end

      // Drain port
      drain_ready = choose_ready(drains_seen, cycle);
      held_valid = drain_valid & ~drain_ready;
      held_data = drain_data;
      held_last = drain_last;
      if (drain_valid === 1'b1 && drain_ready) begin
        if (beats_seen >= beat_count) begin
          error("drain beat beyond the expected drain");
        end
        else begin
          if (drain_data !== expected_beat[beats_seen]) begin
            error($sformatf("beat %0d is %h, expected %h", beats_seen, drain_data, expected_beat[beats_seen]));
          end
          if (drain_last !== (beats_seen % 108 == 107)) begin
            error($sformatf("drain_last %b on beat %0d", drain_last, beats_seen));
          end
        end
        beats_seen++;
      end
      else if (drain_valid !== 1'b0 && drain_valid !== 1'b1) begin
        error("drain_valid unknown");
      end

      // Sums and tokens. A set that closed its group takes nothing until it is drained.
      sum_valid = 1'b0;
      token_valid = 1'b0;
      sum_data = {16{$urandom}};
      sum_offset = 5'($urandom);
      sum_set = 1'($urandom);
      token_set = 1'($urandom);
      token_group_end = 1'($urandom);
      if (wait_cycles > 0) begin
        wait_cycles--;
      end
      else if (next_item < item_count && !waiting[item_set[next_item]]) begin
        if (item_kind[next_item] == "S") begin
          sum_valid = 1'b1;
          sum_set = item_set[next_item];
          sum_offset = item_offset[next_item];
          sum_data = item_data[next_item];
        end
        else begin
          token_valid = 1'b1;
          token_set = item_set[next_item];
          token_group_end = item_group_end[next_item];
          token_tag = item_tag[next_item];
          token_pass_cycles = item_pass[next_item];
          if (item_group_end[next_item]) begin
            waiting[item_set[next_item]] = 1'b1;
          end
        end
        next_item++;
        if (next_item < item_count) begin
          wait_cycles = item_gap[next_item] - 1;
        end
      end

      // End of the run
      if (next_item >= item_count && beats_seen >= beat_count && events_seen >= event_count
          && drains_seen * 108 >= beat_count && cycle > 20) begin
        repeat (20) @(negedge clk);
        if (clock_request !== 1'b0) begin
          error("clock_request high when idle");
        end
        $display("partial_unit cases: near %0d, late %0d, finishing row %0d, hold %0d, untouched %0d, token behind writes %0d, group end behind drain %0d, drain at once %0d",
                 cover_near, cover_late, cover_finished, cover_hold, cover_zero, cover_token_wait, cover_drain_wait,
                 cover_drain_at_once);
        if (cover_near == 0 || cover_late == 0 || cover_finished == 0 || cover_hold == 0 || cover_zero == 0
            || cover_token_wait == 0 || cover_drain_wait == 0 || cover_drain_at_once == 0) begin
          error("a case was not reached");
        end
        if (errors != 0) begin
          $fatal(1, "FAIL partial_unit %0d errors", errors);
        end
        $display("PASS partial_unit %0d items, %0d beats, %0d events, %0d cycles", item_count, beats_seen,
                 events_seen, cycle);
        $finish;
      end
      if (cycle > TIMEOUT) begin
        $fatal(1, "FAIL partial_unit timeout: %0d of %0d items, %0d of %0d beats, %0d of %0d events", next_item,
               item_count, beats_seen, beat_count, events_seen, event_count);
      end
    end
  end

endmodule
