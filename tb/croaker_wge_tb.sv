`timescale 1ns/1ps

// Self-checking top-level testbench of croaker_wge
module croaker_wge_tb;

  localparam int BEATS_PER_GROUP = 108;
  localparam int MAX_FILL_BEATS = 1 << 17;
  localparam int MAX_DRAIN_BEATS = 1 << 15;
  localparam int MAX_TILES = 4096;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam int STALL_LIMIT = 30000;

  // Core cycles from a token's issue slot to its tile event. The issue register, three
  // gather stages, five array stages and the partial unit's take make ten. A last sum just
  // ahead of the token still needs six cycles to its write and may wait one in the hold
  // register, which makes sixteen.
  localparam int EVENT_DELAY_MIN = 10;
  localparam int EVENT_DELAY_MAX = 16;

  // A tile with pairs always has its last offset's sum just ahead of its token, so its event
  // waits for that write and comes 15 or 16 cycles after the token, never sooner.
  localparam int EVENT_DELAY_AFTER_SUM = EVENT_DELAY_MAX - 1;

  // Core cycles an event can wait in the full queue for the one ahead of it to cross, which
  // the interface bounds at 24 fabric cycles
  localparam int QUEUE_WAIT_MAX = 48;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_TILES_DONE = 12'h010;
  localparam logic [11:0] ADDR_GROUPS_DONE = 12'h014;
  localparam logic [11:0] ADDR_LAST_PASS_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_LAST_TILE_TAG = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h5747_4501;

  localparam logic [31:0] STATUS_IN_RESET = 4'b0001;
  localparam logic [31:0] STATUS_BUSY = 4'b0010;
  localparam logic [31:0] STATUS_IDLE = 4'b0100;
  localparam logic [31:0] STATUS_ENABLE = 4'b1000;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int DRAIN_ALWAYS = 0;
  localparam int DRAIN_RANDOM = 1;
  localparam int DRAIN_TOGGLE = 2;
  localparam int DRAIN_HOLD = 3;

  localparam int SHAPE_EMPTY = 0;
  localparam int SHAPE_TINY = 1;
  localparam int SHAPE_EDGE = 2;
  localparam int SHAPE_SPARSE = 3;
  localparam int SHAPE_MEDIUM = 4;
  localparam int SHAPE_DENSE = 5;

  // Clocks
  real core_period = 1.25;
  real fabric_period = 2.5;
  real fabric_phase = 0.913;
  // The fabric clock can be stopped low, as a bus clock gate would, to let tile events
  // pile up in the core
  bit fabric_hold = 1'b0;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The reset runs move the fabric phase with the seed, so that each seed meets the
  // crossings at another point of the core cycle.
  initial begin
    string name;
    int unsigned phase_seed;
    if ($value$plusargs("test=%s", name) && $value$plusargs("seed=%d", phase_seed)
        && (name == "core_reset" || name == "fabric_reset" || name == "both_resets")) begin
      fabric_phase = 0.107 + real'((phase_seed * 7919) % 983) * 0.00247;
    end
    #(fabric_phase);
    forever begin
      #(fabric_period / 2.0);
      if (fabric_clk || !fabric_hold) begin
        fabric_clk = ~fabric_clk;
      end
    end
  end

  // Device under test
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         fill_valid;
  logic         fill_ready;
  logic [127:0] fill_data;
  logic         drain_valid;
  logic         drain_ready;
  logic [127:0] drain_data;
  logic         drain_last;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // The bus gives HREADY from the slave only while a transfer to it is in its data
  // phase, and high otherwise, as an AHB-Lite interconnect with a default slave does
  logic         ahb_data_phase;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_data_phase <= 1'b0;
    end
    else if (ahb_hready) begin
      ahb_data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  croaker_wge dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .drain_last    (drain_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name;
  int unsigned seed;
  int errors;
  bit checks_on;
  longint core_cycle;
  longint fabric_cycle;

  // Fill and drain traffic
  logic [127:0] fill_beats [$];
  bit           fill_header [$];
  logic [127:0] expect_beats [$];
  int           fill_percent;
  int           drain_mode;
  int           drain_percent;
  bit           fill_taken_last;
  longint       header_cycles [$];
  longint       fill_end_cycles [$];
  longint       fill_beats_taken;
  longint       headers_taken;
  longint       drain_beats_taken;
  longint       groups_drained;
  int           drain_group_beat;
  longint       first_drain_valid_cycle;
  bit           drain_previous_valid;
  bit           drain_previous_taken;
  logic [127:0] drain_previous_data;
  bit           drain_previous_last;
  int           stall_cycles;
  bit           expect_idle_ports;

  // Fill timing, checked beat by beat while the fill is always valid
  bit           fill_timing_on;
  int           timing_tile;
  int           timing_beat;
  int           timing_words;
  int           timing_free_tile;
  longint       timing_header_cycle;
  longint       timing_beat_cycle;

  // Core reset tracking, counted in core_clk edges
  int           reset_low_edges;
  int           reset_high_edges;
  bit           reset_acted;
  int           core_flushes;

  // Tiles queued so far
  int           tile_pairs [$];
  logic [15:0]  tile_tags [$];
  bit           tile_ends [$];
  int           tile_offsets [$];
  real          model_sum [27][16];
  real          e4m3_table [256];

  // Loop bounds of the bench model, set at run time so that a simulator that inlines
  // the tile tasks at every call does not also unroll these loops there
  int           offset_count;
  int           sum_count;
  real          e5m2_table [256];

  // Tile events read back from the registers, by TILES_DONE
  bit           event_seen [16];
  logic [31:0]  event_pass [16];
  logic [31:0]  event_tag [16];

  // Register bus
  // Transfers of one burst of back-to-back accesses
  bit           ahb_list_write [16];
  bit           ahb_list_sel [16];
  logic [1:0]   ahb_list_trans [16];
  logic [11:0]  ahb_list_addr [16];
  logic [2:0]   ahb_list_size [16];
  logic [31:0]  ahb_list_wdata [16];
  logic [31:0]  ahb_list_rdata [16];
  bit           ahb_list_error [16];
  bit           ahb_list_wait_seen [16];
  int           ahb_count;
  logic         ahb_ready_sample;
  logic         ahb_resp_sample;
  logic [31:0]  ahb_rdata_sample;

  // Case files
  logic [127:0] case_fill [0:MAX_FILL_BEATS-1];
  logic [127:0] case_drain [0:MAX_DRAIN_BEATS-1];
  logic [63:0]  case_tiles [0:MAX_TILES-1];

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  task automatic stop_now(string message);
    $display("ERROR %0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
    $display("BENCH FAIL %s: %0d errors", test_name, errors + 1);
    $finish;
  endtask

  // Core port monitor
  always @(posedge core_clk) begin
    bit window;
    bit fill_taken_now;
    bit drain_taken_now;
    core_cycle = core_cycle + 1;

    // Ports while the core reset acts
    if (!core_rst_n) begin
      window = reset_low_edges >= 3;
    end
    else begin
      window = reset_acted && reset_high_edges < 3;
    end
    if (checks_on && window) begin
      if (fill_ready !== 1'b0) begin
        fail("fill_ready high while the core is in reset");
      end
      if (drain_valid !== 1'b0) begin
        fail("drain_valid high while the core is in reset");
      end
    end
    if (checks_on && !window && core_rst_n && ($isunknown(fill_ready) || $isunknown(drain_valid))) begin
      fail("fill_ready or drain_valid unknown");
    end
    if (checks_on && expect_idle_ports && (fill_ready === 1'bx || drain_valid !== 1'b0)) begin
      fail($sformatf("idle ports: fill_ready %b drain_valid %b", fill_ready, drain_valid));
    end

    // Fill transfers
    fill_taken_now = fill_valid && fill_ready;
    if (fill_taken_now) begin
      if (fill_beats.size() == 0) begin
        fail("fill beat taken with none offered");
      end
      else begin
        if (checks_on && fill_timing_on) begin
          check_fill_timing(fill_header[0]);
        end
        if (fill_header[0]) begin
          header_cycles.push_back(core_cycle);
          headers_taken++;
        end
        void'(fill_beats.pop_front());
        void'(fill_header.pop_front());
        fill_beats_taken++;
        if (fill_header.size() == 0 || fill_header[0]) begin
          fill_end_cycles.push_back(core_cycle);
        end
      end
    end
    fill_taken_last = fill_taken_now;

    // Drain handshake rules
    drain_taken_now = drain_valid && drain_ready;
    if (checks_on && core_rst_n && reset_high_edges >= 3 && drain_previous_valid && !drain_previous_taken) begin
      if (drain_valid !== 1'b1) begin
        fail("drain_valid fell without a transfer");
      end
      else if (drain_data !== drain_previous_data || drain_last !== drain_previous_last) begin
        fail("drain_data or drain_last changed while stalled");
      end
    end
    if (checks_on && drain_valid && ($isunknown(drain_data) || $isunknown(drain_last))) begin
      fail("drain_data or drain_last unknown while drain_valid");
    end
    if (drain_valid && !drain_previous_valid && first_drain_valid_cycle < 0) begin
      first_drain_valid_cycle = core_cycle;
    end
    drain_previous_valid = drain_valid;
    drain_previous_taken = drain_taken_now;
    drain_previous_data = drain_data;
    drain_previous_last = drain_last;

    // Drain scoreboard
    if (drain_taken_now && checks_on) begin
      if (expect_beats.size() == 0) begin
        fail($sformatf("unexpected drain beat %h", drain_data));
      end
      else begin
        if (drain_data !== expect_beats[0]) begin
          report_drain_mismatch(drain_data, expect_beats[0]);
        end
        void'(expect_beats.pop_front());
      end
      if (drain_last !== (drain_group_beat == BEATS_PER_GROUP - 1)) begin
        fail($sformatf("drain_last %b on beat %0d of a group", drain_last, drain_group_beat));
      end
      drain_group_beat = (drain_group_beat + 1) % BEATS_PER_GROUP;
      drain_beats_taken++;
      if (drain_group_beat == 0) begin
        groups_drained++;
      end
    end

    // Progress watchdog
    if (fill_taken_now || drain_taken_now || (fill_beats.size() == 0 && expect_beats.size() == 0)) begin
      stall_cycles = 0;
    end
    else begin
      stall_cycles++;
      if (stall_cycles > STALL_LIMIT) begin
        stop_now($sformatf("no fill or drain transfer for %0d cycles with %0d fill beats and %0d drain beats pending",
                           STALL_LIMIT, fill_beats.size(), expect_beats.size()));
      end
    end

    // The engine is cleared at the third edge, so traffic still queued is dropped there
    if (!core_rst_n) begin
      if (reset_low_edges == 2) begin
        fill_beats.delete();
        fill_header.delete();
        expect_beats.delete();
        drain_group_beat = 0;
        reset_acted = 1'b1;
        core_flushes++;
      end
      reset_low_edges++;
      reset_high_edges = 0;
    end
    else begin
      reset_low_edges = 0;
      if (reset_high_edges < 1000000) begin
        reset_high_edges++;
      end
      if (reset_high_edges >= 3) begin
        reset_acted = 1'b0;
      end
    end
  end

  // Header, data and masks come on consecutive cycles, the first kernel-map beat up to two
  // cycles later and the others exactly three apart. A header follows the previous one by
  // F = 311 + W at least, and by at most two more while the other buffer half is free,
  // which the bench knows only for the second tile after an idle start.
  function automatic void check_fill_timing(bit header);
    longint spacing;
    spacing = core_cycle - timing_beat_cycle;
    if (header) begin
      if (timing_tile >= 0) begin
        spacing = core_cycle - timing_header_cycle;
        if (spacing < 311 + timing_words) begin
          fail($sformatf("header of tile %0d taken %0d cycles after the one before, whose fill time is %0d",
                         timing_tile + 1, spacing, 311 + timing_words));
        end
        if (timing_tile == timing_free_tile && spacing > 311 + timing_words + 2) begin
          fail($sformatf("header of tile %0d taken %0d cycles after the one before, whose fill time is %0d, with a half free",
                         timing_tile + 1, spacing, 311 + timing_words));
        end
      end
      timing_tile++;
      timing_beat = 0;
      timing_header_cycle = core_cycle;
      timing_words = (timing_tile < tile_pairs.size()) ? (tile_pairs[timing_tile] + 3) / 4 : 0;
    end
    else begin
      timing_beat++;
      if (timing_beat <= 310 && spacing != 1) begin
        fail($sformatf("tile %0d beat %0d taken %0d cycles after the one before, expected 1",
                       timing_tile, timing_beat, spacing));
      end
      else if (timing_beat == 311 && spacing > 3) begin
        fail($sformatf("tile %0d first kernel-map beat taken %0d cycles after the last mask beat",
                       timing_tile, spacing));
      end
      else if (timing_beat > 311 && spacing != 3) begin
        fail($sformatf("tile %0d kernel-map beat %0d taken %0d cycles after the one before, expected 3",
                       timing_tile, timing_beat - 311, spacing));
      end
    end
    timing_beat_cycle = core_cycle;
  endfunction

  function automatic void report_drain_mismatch(logic [127:0] seen, logic [127:0] expected);
    int beat;
    beat = drain_group_beat;
    fail($sformatf("drain mismatch in group %0d beat %0d (offset %0d, quarter %0d)",
                   groups_drained, beat, beat / 4, beat % 4));
    for (int lane = 0; lane < 4; lane++) begin
      int sum_index;
      sum_index = 4 * (beat % 4) + lane;
      if (seen[32*lane +: 32] !== expected[32*lane +: 32] && errors <= ERROR_PRINT_LIMIT) begin
        $display("      input channel %0d output channel %0d: got %h expected %h",
                 sum_index / 4, sum_index % 4, seen[32*lane +: 32], expected[32*lane +: 32]);
      end
    end
  endfunction

  // Fill source and drain sink, driven away from the rising edge
  always @(negedge core_clk) begin
    bit keep;
    keep = fill_valid && !fill_taken_last;
    if (fill_beats.size() == 0) begin
      fill_valid = 1'b0;
      fill_data = {$urandom, $urandom, $urandom, $urandom};
    end
    else begin
      fill_data = fill_beats[0];
      fill_valid = keep || ($urandom_range(99) < fill_percent);
    end

    case (drain_mode)
      DRAIN_ALWAYS: drain_ready = 1'b1;
      DRAIN_RANDOM: drain_ready = $urandom_range(99) < drain_percent;
      DRAIN_TOGGLE: drain_ready = ~drain_ready;
      default:      drain_ready = 1'b0;
    endcase
  end

  // Register bus monitor
  always @(posedge fabric_clk) begin
    fabric_cycle = fabric_cycle + 1;
    ahb_ready_sample <= ahb_hreadyout;
    ahb_resp_sample <= ahb_hresp;
    ahb_rdata_sample <= ahb_hrdata;
    if (checks_on && !fabric_rst_n && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail("ahb_hreadyout low or ahb_hresp high during the fabric reset");
    end
    if (checks_on && ($isunknown(ahb_hreadyout) || $isunknown(ahb_hresp))) begin
      fail("ahb_hreadyout or ahb_hresp unknown");
    end
  end

  // Waiting
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(negedge fabric_clk);
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (fill_beats.size() != 0 || expect_beats.size() != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        stop_now($sformatf("traffic not finished after %0d cycles: %0d fill beats and %0d drain beats left",
                           limit, fill_beats.size(), expect_beats.size()));
      end
    end
  endtask

  task automatic wait_fill_taken(longint beats, int limit);
    int waited;
    waited = 0;
    while (fill_beats_taken < beats) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        stop_now($sformatf("fill beat %0d not taken after %0d cycles", beats, limit));
      end
    end
  endtask

  task automatic wait_drain_taken(longint beats, int limit);
    int waited;
    waited = 0;
    while (drain_beats_taken < beats) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        stop_now($sformatf("drain beat %0d not taken after %0d cycles", beats, limit));
      end
    end
  endtask

  // Register bus master, one negative edge per bus cycle
  function automatic void ahb_request(bit write, logic [11:0] addr, logic [31:0] wdata,
                                      logic [2:0] size = 3'd2, bit sel = 1'b1,
                                      logic [1:0] trans = TRANS_NONSEQ);
    ahb_list_write[ahb_count] = write;
    ahb_list_sel[ahb_count] = sel;
    ahb_list_trans[ahb_count] = trans;
    ahb_list_addr[ahb_count] = addr;
    ahb_list_size[ahb_count] = size;
    ahb_list_wdata[ahb_count] = wdata;
    ahb_list_rdata[ahb_count] = 32'h0;
    ahb_list_error[ahb_count] = 1'b0;
    ahb_list_wait_seen[ahb_count] = 1'b0;
    ahb_count++;
  endfunction

  task automatic ahb_drive_address(int index);
    if (index < ahb_count) begin
      ahb_hsel = ahb_list_sel[index];
      ahb_htrans = ahb_list_trans[index];
      ahb_haddr = ahb_list_addr[index];
      ahb_hwrite = ahb_list_write[index];
      ahb_hsize = ahb_list_size[index];
    end
    else begin
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_haddr = 12'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'd2;
    end
  endtask

  // Runs ahb_list back to back; aligned means the caller already stands on a falling edge
  task automatic ahb_run(bit aligned = 1'b0);
    int next;
    int data;
    int cycles;
    next = 0;
    data = -1;
    cycles = 0;
    if (!aligned) begin
      @(negedge fabric_clk);
    end
    ahb_drive_address(next);
    forever begin
      @(negedge fabric_clk);
      cycles++;
      if (cycles > 200) begin
        stop_now("AHB transfer does not finish");
      end
      if (ahb_ready_sample === 1'b1) begin
        if (data >= 0) begin
          ahb_list_rdata[data] = ahb_rdata_sample;
          if (!ahb_list_write[data] && !ahb_resp_sample && $isunknown(ahb_rdata_sample)) begin
            fail($sformatf("read of %h returns unknown bits", ahb_list_addr[data]));
          end
          ahb_list_error[data] = ahb_resp_sample;
          if (ahb_resp_sample && !ahb_list_wait_seen[data]) begin
            fail($sformatf("ERROR response to %h without its first cycle", ahb_list_addr[data]));
          end
        end
        if (next < ahb_count) begin
          data = next;
          next++;
        end
        else begin
          data = -1;
        end
        if (data >= 0 && ahb_list_write[data]) begin
          ahb_hwdata = ahb_list_wdata[data];
        end
        else begin
          ahb_hwdata = $urandom;
        end
        ahb_drive_address(next);
        if (data < 0) begin
          break;
        end
      end
      else if (data < 0) begin
        fail("ahb_hreadyout low with no transfer in its data phase");
      end
      else if (ahb_resp_sample !== 1'b1) begin
        fail($sformatf("wait state on the OKAY response to %h", ahb_list_addr[data]));
      end
      else if (ahb_list_wait_seen[data]) begin
        fail($sformatf("ERROR response to %h longer than two cycles", ahb_list_addr[data]));
      end
      else begin
        ahb_list_wait_seen[data] = 1'b1;
      end
    end
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_count = 0;
    ahb_request(1'b0, addr, 32'h0);
    ahb_run();
    if (ahb_list_error[0]) begin
      fail($sformatf("read of %h got ERROR", addr));
    end
    data = ahb_list_rdata[0];
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    ahb_count = 0;
    ahb_request(1'b1, addr, data);
    ahb_run();
    if (ahb_list_error[0]) begin
      fail($sformatf("write of %h got ERROR", addr));
    end
  endtask

  task automatic check_register(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    ahb_read(addr, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s reads %h, expected %h under mask %h", name, value, expected, mask));
    end
  endtask

  // Checks one transfer that must get the two-cycle ERROR response
  task automatic check_error_access(bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] wdata);
    ahb_count = 0;
    ahb_request(write, addr, wdata, size);
    ahb_run();
    if (!ahb_list_error[0]) begin
      fail($sformatf("%s of %h with size %0d got OKAY, expected ERROR", write ? "write" : "read", addr, size));
    end
  endtask

  task automatic poll_register(logic [11:0] addr, logic [31:0] expected, int limit, string name);
    logic [31:0] value;
    int tries;
    tries = 0;
    forever begin
      ahb_read(addr, value);
      if (value === expected) begin
        break;
      end
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s reads %h, expected %h", name, value, expected));
        break;
      end
      wait_fabric(2);
    end
  endtask

  // FP8 and FP32 values for the bench model
  function automatic real power_of_two(int exponent);
    return $bitstoreal({1'b0, 11'(exponent + 1023), 52'd0});
  endfunction

  function automatic real e4m3_value(logic [7:0] code);
    real magnitude;
    if (code[6:3] == 4'd0) begin
      magnitude = real'(code[2:0]) * power_of_two(-9);
    end
    else begin
      magnitude = real'(8 + code[2:0]) * power_of_two(int'(code[6:3]) - 10);
    end
    return code[7] ? -magnitude : magnitude;
  endfunction

  function automatic real e5m2_value(logic [7:0] code);
    real magnitude;
    if (code[6:2] == 5'd0) begin
      magnitude = real'(code[1:0]) * power_of_two(-16);
    end
    else begin
      magnitude = real'(4 + code[1:0]) * power_of_two(int'(code[6:2]) - 17);
    end
    return code[7] ? -magnitude : magnitude;
  endfunction

  // Generated values keep every sum a multiple of 2^-7 below 2^17, so FP32 holds it exactly
  // and the bench model needs no rounding.
  function automatic logic [7:0] random_e4m3();
    if ($urandom_range(99) < 12) begin
      return {1'($urandom), 7'd0};
    end
    return {1'($urandom), 4'($urandom_range(8, 6)), 3'($urandom)};
  endfunction

  function automatic logic [7:0] random_e5m2();
    if ($urandom_range(99) < 12) begin
      return {1'($urandom), 7'd0};
    end
    return {1'($urandom), 5'($urandom_range(16, 14)), 2'($urandom)};
  endfunction

  function automatic logic [31:0] fp32_bits(real value);
    logic [63:0] double_bits;
    if (value == 0.0) begin
      return 32'h0000_0000;
    end
    double_bits = $realtobits(value);
    if (double_bits[28:0] != 0) begin
      fail($sformatf("bench model sum %f is not exact in FP32", value));
    end
    return {double_bits[63], 8'(int'(double_bits[62:52]) - 1023 + 127), double_bits[51:29]};
  endfunction

  function automatic logic [255:0] random_mask(int shape);
    logic [255:0] mask;
    int count;
    int density;
    int choice;
    mask = '0;
    choice = $urandom_range(99);
    count = 0;
    density = 0;
    case (shape)
      SHAPE_TINY: count = (choice < 80) ? 0 : $urandom_range(3, 1);
      SHAPE_EDGE: begin
        if (choice < 25) count = 0;
        else if (choice < 50) count = 1;
        else if (choice < 75) count = 2;
        else count = $urandom_range(8, 3);
      end
      SHAPE_SPARSE: begin
        if (choice < 20) count = 0;
        else if (choice < 35) count = $urandom_range(2, 1);
        else density = $urandom_range(8, 1);
      end
      SHAPE_MEDIUM: density = (choice < 10) ? 0 : $urandom_range(40, 10);
      SHAPE_DENSE: density = $urandom_range(100, 90);
      default: count = 0;
    endcase
    if (density > 0) begin
      for (int j = 0; j < 256; j++) begin
        mask[j] = $urandom_range(99) < density;
      end
    end
    while ($countones(mask) < count) begin
      mask[$urandom_range(255)] = 1'b1;
    end
    return mask;
  endfunction

  task automatic push_fill(logic [127:0] beat, bit header);
    fill_beats.push_back(beat);
    fill_header.push_back(header);
  endtask

  task automatic clear_model();
    for (int k = 0; k < offset_count; k++) begin
      for (int lane = 0; lane < sum_count; lane++) begin
        model_sum[k][lane] = 0.0;
      end
    end
  endtask

  // Expected drain of the open group, then a fresh group
  task automatic queue_group_drain();
    logic [511:0] word;
    for (int k = 0; k < offset_count; k++) begin
      for (int lane = 0; lane < sum_count; lane++) begin
        word[32*lane +: 32] = fp32_bits(model_sum[k][lane]);
      end
      for (int quarter = 0; quarter < 4; quarter++) begin
        expect_beats.push_back(word[128*quarter +: 128]);
      end
    end
    clear_model();
  endtask

  // Builds one tile in the fill format, queues its beats and adds it to the bench model
  task automatic queue_tile(int shape, bit group_end, int word_residue = -1);
    logic [31:0]  feature [512];
    logic [31:0]  gradient [256];
    logic [255:0] mask [27];
    logic [8:0]   halo [$];
    logic [38:0]  words [$];
    logic [15:0]  tag;
    int           pairs;
    int           word_count;
    int           pair;
    int           nonempty;

    for (int n = 0; n < 512; n++) begin
      feature[n] = {random_e4m3(), random_e4m3(), random_e4m3(), random_e4m3()};
    end
    for (int j = 0; j < 256; j++) begin
      gradient[j] = {random_e5m2(), random_e5m2(), random_e5m2(), random_e5m2()};
    end
    pairs = 0;
    nonempty = 0;
    for (int k = 0; k < offset_count; k++) begin
      mask[k] = random_mask(shape);
      pairs += $countones(mask[k]);
    end

    // Pairs added until W mod 3 is as asked, which sets the words of the last kernel-map beat
    while (word_residue >= 0 && ((pairs + 3) / 4) % 3 != word_residue) begin
      int k;
      int j;
      k = $urandom_range(offset_count - 1);
      j = $urandom_range(255);
      if (!mask[k][j]) begin
        mask[k][j] = 1'b1;
        pairs++;
      end
    end
    for (int k = 0; k < offset_count; k++) begin
      if (mask[k] != 0) begin
        nonempty++;
      end
    end
    for (int q = 0; q < pairs; q++) begin
      halo.push_back(9'($urandom));
    end
    tag = 16'($urandom);

    // Header, data and masks, with the ignored bits random
    push_fill({$urandom, $urandom, $urandom, tag, 15'($urandom), group_end}, 1'b1);
    for (int j = 0; j < 256; j++) begin
      push_fill({$urandom, gradient[j], feature[2*j+1], feature[2*j]}, 1'b0);
    end
    for (int k = 0; k < offset_count; k++) begin
      push_fill(mask[k][127:0], 1'b0);
      push_fill(mask[k][255:128], 1'b0);
    end

    // Kernel map
    word_count = (pairs + 3) / 4;
    for (int w = 0; w < word_count; w++) begin
      logic [38:0] word;
      word = {3'($urandom), 36'({$urandom, $urandom})};
      for (int lane = 0; lane < 4; lane++) begin
        if (4 * w + lane < pairs) begin
          word[9*lane +: 9] = halo[4*w+lane];
        end
      end
      words.push_back(word);
    end
    for (int b = 0; b < (word_count + 2) / 3; b++) begin
      logic [127:0] beat;
      beat = {$urandom, $urandom, $urandom, $urandom};
      for (int slot = 0; slot < 3; slot++) begin
        if (3 * b + slot < word_count) begin
          beat[39*slot +: 39] = words[3*b+slot];
        end
      end
      push_fill(beat, 1'b0);
    end

    // Bench model, in offset order and ascending voxel order
    pair = 0;
    for (int k = 0; k < offset_count; k++) begin
      for (int j = 0; j < 256; j++) begin
        if (mask[k][j]) begin
          logic [31:0] x;
          logic [31:0] g;
          x = feature[halo[pair]];
          g = gradient[j];
          for (int lane = 0; lane < sum_count; lane++) begin
            model_sum[k][lane] += e4m3_table[x[8*(lane/4) +: 8]] * e5m2_table[g[8*(lane%4) +: 8]];
          end
          pair++;
        end
      end
    end
    if (group_end) begin
      queue_group_drain();
    end

    tile_pairs.push_back(pairs);
    tile_tags.push_back(tag);
    tile_ends.push_back(group_end);
    tile_offsets.push_back(nonempty);
  endtask

  // Reads one count of a case's info.txt
  function automatic int case_count(string path, string key);
    int handle;
    string line;
    string word;
    int value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    while ($fgets(line, handle) > 0) begin
      if ($sscanf(line, "%s %d", word, value) == 2 && word == key) begin
        $fclose(handle);
        return value;
      end
    end
    $fclose(handle);
    return -1;
  endfunction

  // Loads a case of the reference model and queues all of it
  task automatic queue_case(string name);
    string directory;
    int tiles;
    int fill_total;
    int drain_total;
    int fill_count;
    int group_count;
    directory = {"tests/cases/", name, "/"};
    tiles = case_count({directory, "info.txt"}, "tiles");
    fill_total = case_count({directory, "info.txt"}, "fill_beats");
    drain_total = case_count({directory, "info.txt"}, "drain_beats");
    if (tiles <= 0 || tiles > MAX_TILES || fill_total <= 0 || fill_total > MAX_FILL_BEATS
        || drain_total < 0 || drain_total > MAX_DRAIN_BEATS) begin
      stop_now($sformatf("case %s: info.txt unreadable or too large", name));
    end
    $readmemh({directory, "tiles.hex"}, case_tiles, 0, tiles - 1);
    $readmemh({directory, "fill.hex"}, case_fill, 0, fill_total - 1);
    if (drain_total > 0) begin
      $readmemh({directory, "drain.hex"}, case_drain, 0, drain_total - 1);
    end

    // tiles.hex: P [63:48], F [47:32], non-empty offsets [31:24], group end [16], tag [15:0]
    fill_count = 0;
    group_count = 0;
    for (int t = 0; t < tiles; t++) begin
      int pairs;
      int beats;
      bit group_end;
      logic [127:0] header;
      pairs = int'(case_tiles[t][63:48]);
      group_end = case_tiles[t][16];
      if (int'(case_tiles[t][47:32]) != 311 + (pairs + 3) / 4) begin
        fail($sformatf("case %s tile %0d: fill time %0d does not match %0d pairs", name, t,
                       case_tiles[t][47:32], pairs));
      end
      beats = 1 + 256 + 54 + ((pairs + 3) / 4 + 2) / 3;
      if (fill_count + beats > fill_total) begin
        stop_now($sformatf("case %s: tiles.hex lists more beats than fill.hex holds", name));
      end
      header = case_fill[fill_count];
      if (header[31:16] !== case_tiles[t][15:0] || header[0] !== group_end) begin
        fail($sformatf("case %s tile %0d: header %h does not match tiles.hex", name, t, header[31:0]));
      end
      for (int b = 0; b < beats; b++) begin
        push_fill(case_fill[fill_count + b], b == 0);
      end
      fill_count += beats;
      tile_pairs.push_back(pairs);
      tile_tags.push_back(case_tiles[t][15:0]);
      tile_ends.push_back(group_end);
      tile_offsets.push_back(int'(case_tiles[t][31:24]));
      if (group_end) begin
        group_count++;
      end
    end
    if (fill_count != fill_total || group_count * BEATS_PER_GROUP != drain_total) begin
      stop_now($sformatf("case %s: %0d fill and %0d drain beats from tiles.hex, %0d and %0d in info.txt",
                         name, fill_count, group_count * BEATS_PER_GROUP, fill_total, drain_total));
    end
    for (int b = 0; b < drain_total; b++) begin
      expect_beats.push_back(case_drain[b]);
    end
    $display("case %s: %0d tiles, %0d fill beats, %0d groups", name, tiles, fill_count, group_count);
  endtask

  // Largest spacing of the headers of tiles t+1 and t+2 beyond max(P of t, F of t+1)
  task automatic report_pass_overhead(int first_tile);
    longint worst;
    worst = -1000000;
    for (int t = first_tile; t + 2 < first_tile + tile_pairs.size() && t + 2 < header_cycles.size(); t++) begin
      longint spacing;
      longint work;
      longint fill_time;
      spacing = header_cycles[t+2] - header_cycles[t+1];
      work = tile_pairs[t];
      fill_time = 311 + (tile_pairs[t+1] + 3) / 4;
      if (spacing - ((work > fill_time) ? work : fill_time) > worst) begin
        worst = spacing - ((work > fill_time) ? work : fill_time);
      end
    end
    if (worst == -1000000) begin
      fail("too few tiles to measure the pass overhead");
    end
    else begin
      $display("FIGURE pass_overhead_cycles %0d", worst);
      if (worst > 64) begin
        fail($sformatf("pass overhead %0d cycles exceeds 64", worst));
      end
    end
  endtask

  // Resets
  real core_reset_fall_time;

  task automatic core_reset_assert();
    #(core_period * real'($urandom_range(90, 10)) / 100.0);
    core_rst_n = 1'b0;
    core_reset_fall_time = $realtime;
  endtask

  // Releases the core reset exactly the given number of core periods after it fell
  task automatic core_reset_release(int cycles);
    real release_time;
    release_time = core_reset_fall_time + core_period * real'(cycles);
    if (release_time > $realtime) begin
      #(release_time - $realtime);
    end
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_assert();
    fabric_rst_n = 1'b0;
  endtask

  // Leaves the caller on the falling edge where the reset rises
  task automatic fabric_reset_release(int cycles);
    repeat (cycles) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
  endtask

  // Write CONTROL then read it back, the write in the first cycle of the caller's edge
  task automatic enable_back_to_back(bit aligned);
    ahb_count = 0;
    ahb_request(1'b1, ADDR_CONTROL, 32'h1);
    ahb_request(1'b0, ADDR_CONTROL, 32'h0);
    ahb_run(aligned);
    if (ahb_list_error[0] || ahb_list_error[1]) begin
      fail("ERROR response to a CONTROL access");
    end
    if (ahb_list_rdata[1][0] !== 1'b1) begin
      fail($sformatf("CONTROL read directly after the write returns %h", ahb_list_rdata[1]));
    end
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_haddr = 12'h0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    fill_valid = 1'b0;
    fill_data = '0;
    drain_ready = 1'b0;
    wait_core(10);
    checks_on = 1'b1;
    wait_core(10);
    fabric_reset_release(1);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    wait_core(24);
  endtask

  task automatic enable_engine();
    ahb_write(ADDR_CONTROL, 32'h1);
    wait_core(8);
  endtask

  // Pass cycles of a tile whose token goes out at once: P + K + 3, or 2 without a pair
  function automatic int pass_cycles_alone(int tile);
    return (tile_pairs[tile] == 0) ? 2 : tile_pairs[tile] + tile_offsets[tile] + 3;
  endfunction

  // The count runs from the take to the token slot. A token waits for the event of the tile
  // before it, and the take comes after that tile's token, so with room in the event queue
  // the wait can lift the count to EVENT_DELAY_MAX + 1 and no further. A caller that knows
  // more raises the floor or the ceiling.
  task automatic check_pass_cycles(logic [31:0] value, int tile, int floor = 0, int ceiling = EVENT_DELAY_MAX + 1);
    int low;
    int high;
    low = pass_cycles_alone(tile);
    high = low;
    if (floor > low) begin
      low = floor;
    end
    if (ceiling > high) begin
      high = ceiling;
    end
    if (value > 32'hFFFF || int'(value) < low || int'(value) > high) begin
      fail($sformatf("LAST_PASS_CYCLES %0d for tile %0d of %0d pairs in %0d offsets, expected %0d to %0d",
                     value, tile, tile_pairs[tile], tile_offsets[tile], low, high));
    end
  endtask

  // Lowest count of a tile taken in the cycle after the previous tile's token, whose own token
  // then waits for that tile's event
  function automatic int waiting_pass_floor(int previous);
    return ((tile_pairs[previous] == 0) ? EVENT_DELAY_MIN : EVENT_DELAY_AFTER_SUM) + 1;
  endfunction

  task automatic check_counters(int tiles, int groups, logic [15:0] tag);
    check_register(ADDR_TILES_DONE, tiles, 32'hFFFF_FFFF, "TILES_DONE");
    check_register(ADDR_GROUPS_DONE, groups, 32'hFFFF_FFFF, "GROUPS_DONE");
    check_register(ADDR_LAST_TILE_TAG, {16'h0, tag}, 32'hFFFF_FFFF, "LAST_TILE_TAG");
  endtask

  // Case runs
  task automatic run_case(string name, bit measure);
    int tiles;
    int groups;
    int limit;
    logic [31:0] pass_cycles;
    enable_engine();
    fill_timing_on = fill_percent == 100;
    queue_case(name);
    tiles = tile_pairs.size();
    groups = 0;
    limit = 20000;
    foreach (tile_pairs[t]) begin
      limit += 4 * (tile_pairs[t] + 400);
      if (tile_ends[t]) begin
        groups++;
      end
    end
    limit += groups * BEATS_PER_GROUP * 4;
    wait_drained(limit);
    wait_fabric(60);
    check_counters(tiles, groups, tile_tags[tiles-1]);
    ahb_read(ADDR_LAST_PASS_CYCLES, pass_cycles);
    check_pass_cycles(pass_cycles, tiles - 1);
    if (measure) begin
      report_pass_overhead(0);
    end
  endtask

  task automatic run_idle();
    enable_engine();
    wait_core(20);
    expect_idle_ports = 1'b1;
    check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    wait_core(1500);
    check_register(ADDR_STATUS, STATUS_IDLE | STATUS_ENABLE, 32'hF, "STATUS while idle");
    wait_core(1500);
    check_register(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL");
    expect_idle_ports = 1'b0;

    // Fill timing of each size of last kernel-map beat, followed by a header with both halves free
    fill_timing_on = 1'b1;
    for (int residue = 0; residue < 3; residue++) begin
      timing_free_tile = tile_pairs.size();
      timing_tile = timing_free_tile - 1;
      queue_tile(SHAPE_SPARSE, 1'b0, residue);
      queue_tile(SHAPE_TINY, 1'b1);
      wait_drained(20000);
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] tiles_before;
    logic [31:0] tag_before;
    logic [31:0] pass_before;
    longint header_mark;
    longint fill_mark;
    int pairs;
    logic [11:0] unmapped [5];

    // Reset values
    check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_register(ADDR_CONTROL, 32'h0, 32'h3, "CONTROL after reset");
    check_register(ADDR_STATUS, STATUS_IDLE, 32'hF, "STATUS after reset");
    check_register(ADDR_ERROR, 32'h0, 32'h1, "ERROR after reset");
    check_register(ADDR_TILES_DONE, 32'h0, 32'hFFFF_FFFF, "TILES_DONE after reset");
    check_register(ADDR_GROUPS_DONE, 32'h0, 32'hFFFF_FFFF, "GROUPS_DONE after reset");
    check_register(ADDR_LAST_PASS_CYCLES, 32'h0, 32'hFFFF_FFFF, "LAST_PASS_CYCLES after reset");
    check_register(ADDR_LAST_TILE_TAG, 32'h0, 32'hFFFF_FFFF, "LAST_TILE_TAG after reset");

    // Read-only and unmapped addresses
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_TILES_DONE, 32'hFFFF);
    ahb_write(ADDR_STATUS, 32'hF);
    check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    check_register(ADDR_TILES_DONE, 32'h0, 32'hFFFF_FFFF, "TILES_DONE after a write");
    unmapped = '{12'h020, 12'h0FC, 12'h404, 12'h804, 12'hFFC};
    foreach (unmapped[index]) begin
      ahb_write(unmapped[index], 32'hFFFF_FFFF);
      check_register(unmapped[index], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped %h", unmapped[index]));
    end
    check_register(ADDR_CONTROL, 32'h0, 32'h3, "CONTROL after unmapped writes");

    // Deselected and idle transfers do nothing
    ahb_count = 0;
    ahb_request(1'b1, ADDR_CONTROL, 32'h1, 3'd2, 1'b0);
    ahb_request(1'b1, ADDR_CONTROL, 32'h1, 3'd2, 1'b1, TRANS_IDLE);
    ahb_run();
    check_register(ADDR_CONTROL, 32'h0, 32'h3, "CONTROL after deselected and idle writes");

    // ERROR responses have no effect
    check_error_access(1'b0, ADDR_ID, 3'd0, 32'h0);
    check_register(ADDR_ERROR, 32'h1, 32'h1, "ERROR after a byte read");
    ahb_write(ADDR_ERROR, 32'h0);
    check_register(ADDR_ERROR, 32'h1, 32'h1, "ERROR after writing 0");
    ahb_write(ADDR_ERROR, 32'h1);
    check_register(ADDR_ERROR, 32'h0, 32'h1, "ERROR after writing 1");
    check_error_access(1'b1, ADDR_CONTROL, 3'd1, 32'h1);
    check_error_access(1'b1, ADDR_CONTROL, 3'd0, 32'h1);
    check_error_access(1'b1, ADDR_CONTROL + 12'd2, 3'd2, 32'h1);
    check_error_access(1'b0, ADDR_ID + 12'd1, 3'd2, 32'h0);
    check_error_access(1'b1, ADDR_CONTROL, 3'd3, 32'h1);
    check_error_access(1'b0, 12'h021, 3'd2, 32'h0);
    check_register(ADDR_CONTROL, 32'h0, 32'h3, "CONTROL after refused writes");
    check_register(ADDR_ERROR, 32'h1, 32'h1, "ERROR after refused writes");

    // An ERROR response followed directly by a read
    ahb_count = 0;
    ahb_request(1'b1, ADDR_ERROR, 32'h1);
    ahb_request(1'b1, ADDR_CONTROL, 32'h1, 3'd1);
    ahb_request(1'b0, ADDR_ID, 32'h0);
    ahb_request(1'b0, ADDR_ERROR, 32'h0);
    ahb_run();
    if (ahb_list_error[0] || !ahb_list_error[1] || ahb_list_error[2] || ahb_list_error[3]) begin
      fail("wrong responses in a sequence around an ERROR");
    end
    if (ahb_list_rdata[2] !== ID_VALUE || ahb_list_rdata[3][0] !== 1'b1) begin
      fail($sformatf("reads after an ERROR return %h and %h", ahb_list_rdata[2], ahb_list_rdata[3]));
    end
    ahb_write(ADDR_ERROR, 32'h1);

    // Writes then reads back to back
    ahb_count = 0;
    ahb_request(1'b1, ADDR_CONTROL, 32'h1);
    ahb_request(1'b0, ADDR_CONTROL, 32'h0);
    ahb_request(1'b1, ADDR_CONTROL, 32'h0);
    ahb_request(1'b0, ADDR_CONTROL, 32'h0);
    ahb_request(1'b1, ADDR_CONTROL, 32'h1);
    ahb_request(1'b0, ADDR_CONTROL, 32'h0);
    ahb_request(1'b0, ADDR_ID, 32'h0);
    ahb_request(1'b0, ADDR_ERROR, 32'h0);
    ahb_run();
    if (ahb_list_rdata[1][1:0] !== 2'b01 || ahb_list_rdata[3][1:0] !== 2'b00 || ahb_list_rdata[5][1:0] !== 2'b01) begin
      fail($sformatf("CONTROL read after write returns %h %h %h", ahb_list_rdata[1], ahb_list_rdata[3],
                     ahb_list_rdata[5]));
    end
    if (ahb_list_rdata[6] !== ID_VALUE || ahb_list_rdata[7][0] !== 1'b0) begin
      fail("reads after back-to-back writes");
    end
    wait_core(10);
    check_register(ADDR_STATUS, STATUS_IDLE | STATUS_ENABLE, 32'hF, "STATUS enabled and idle");

    // Counters and busy
    queue_tile(SHAPE_MEDIUM, 1'b0);
    queue_tile(SHAPE_SPARSE, 1'b0);
    queue_tile(SHAPE_EDGE, 1'b1);
    wait_fill_taken(400, 2000);
    wait_core(400);
    check_register(ADDR_STATUS, STATUS_BUSY | STATUS_ENABLE, 32'hF, "STATUS while busy");
    wait_drained(40000);
    wait_fabric(40);
    check_counters(3, 1, tile_tags[2]);
    ahb_read(ADDR_LAST_PASS_CYCLES, value);
    check_pass_cycles(value, 2);
    pass_before = value;

    // Counter clear keeps enable, the tag and the pass cycles
    ahb_write(ADDR_CONTROL, 32'h3);
    wait_fabric(2);
    check_register(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL after a clear");
    check_counters(0, 0, tile_tags[2]);
    check_register(ADDR_LAST_PASS_CYCLES, pass_before, 32'hFFFF_FFFF, "LAST_PASS_CYCLES after a clear");

    // Enable cleared in mid-tile: the tile completes, the next header waits
    header_mark = headers_taken;
    queue_tile(SHAPE_MEDIUM, 1'b1);
    queue_tile(SHAPE_EDGE, 1'b1);
    pairs = tile_pairs[3];
    wait_fill_taken(fill_beats_taken + 60, 2000);
    ahb_write(ADDR_CONTROL, 32'h0);
    fill_mark = fill_beats_taken;
    wait_core(pairs + 1200);
    if (headers_taken != header_mark + 1) begin
      fail($sformatf("%0d headers taken after enable was cleared", headers_taken - header_mark - 1));
    end
    if (fill_header.size() == 0 || !fill_header[0]) begin
      fail("the tile in progress did not complete after enable was cleared");
    end
    if (expect_beats.size() != BEATS_PER_GROUP) begin
      fail("the group of the last tile taken did not drain while disabled");
    end
    check_register(ADDR_STATUS, STATUS_IDLE, 32'hF, "STATUS disabled");
    check_register(ADDR_TILES_DONE, 32'h1, 32'hFFFF_FFFF, "TILES_DONE while disabled");
    ahb_write(ADDR_CONTROL, 32'h1);
    wait_drained(20000);
    wait_fabric(40);
    check_counters(2, 2, tile_tags[4]);

    // Register access while the core is in reset
    ahb_read(ADDR_LAST_TILE_TAG, tag_before);
    core_reset_assert();
    wait_fabric(8);
    check_register(ADDR_STATUS, STATUS_IN_RESET, 32'h7, "STATUS in core reset");
    ahb_count = 0;
    ahb_request(1'b1, ADDR_CONTROL, 32'h0);
    ahb_request(1'b0, ADDR_CONTROL, 32'h0);
    ahb_request(1'b1, ADDR_CONTROL, 32'h1);
    ahb_request(1'b0, ADDR_CONTROL, 32'h0);
    ahb_run();
    if (ahb_list_rdata[1][0] !== 1'b0 || ahb_list_rdata[3][0] !== 1'b1) begin
      fail("CONTROL access while the core is in reset");
    end
    check_counters(2, 2, tag_before[15:0]);
    core_reset_release(40);
    wait_fabric(10);
    check_register(ADDR_STATUS, STATUS_IDLE | STATUS_ENABLE, 32'hF, "STATUS after core reset");
    clear_model();
    queue_tile(SHAPE_EDGE, 1'b1);
    wait_drained(20000);
    wait_fabric(40);
    check_counters(3, 3, tile_tags[5]);
  endtask

  task automatic run_core_reset();
    logic [31:0] tiles_value;

    // Idle with a group open
    enable_engine();
    queue_tile(SHAPE_SPARSE, 1'b0);
    queue_tile(SHAPE_EDGE, 1'b0);
    wait_drained(20000);
    poll_register(ADDR_TILES_DONE, 32'd2, 2000, "TILES_DONE with the group open");
    check_counters(2, 0, tile_tags[1]);
    core_reset_assert();
    wait_core(5);
    if (core_flushes == 0) begin
      fail("core reset not seen");
    end
    clear_model();
    fill_percent = 100;
    queue_tile(SHAPE_EDGE, 1'b1);
    core_reset_release(16);
    check_register(ADDR_TILES_DONE, 32'd2, 32'hFFFF_FFFF, "TILES_DONE right after the core reset");
    wait_drained(20000);
    wait_fabric(40);
    check_counters(3, 1, tile_tags[2]);
    check_register(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL after core reset");

    // Mid-traffic, with stalls on both ports
    fill_percent = 85;
    drain_mode = DRAIN_RANDOM;
    drain_percent = 50;
    queue_tile(SHAPE_SPARSE, 1'b1);
    queue_tile(SHAPE_TINY, 1'b1);
    queue_tile(SHAPE_SPARSE, 1'b0);
    queue_tile(SHAPE_MEDIUM, 1'b1);
    wait_drain_taken(drain_beats_taken + 20 + $urandom_range(60), 20000);
    if (fill_beats.size() == 0) begin
      fail("mid-traffic core reset came after the fill ended");
    end
    core_reset_assert();
    wait_core(5);
    clear_model();
    queue_tile(SHAPE_EDGE, 1'b0);
    queue_tile(SHAPE_SPARSE, 1'b1);
    core_reset_release(16);
    check_register(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL right after the core reset");
    wait_drained(40000);
    check_register(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL after mid-traffic core reset");

    // Mid-drain with the drain stalled, then release into full speed
    drain_mode = DRAIN_HOLD;
    queue_tile(SHAPE_TINY, 1'b1);
    queue_tile(SHAPE_TINY, 1'b1);
    wait_core(1200);
    ahb_read(ADDR_TILES_DONE, tiles_value);
    core_reset_assert();
    wait_core(5);
    clear_model();
    fill_percent = 100;
    drain_mode = DRAIN_ALWAYS;
    queue_tile(SHAPE_TINY, 1'b1);
    core_reset_release(16);
    wait_drained(20000);
    wait_fabric(40);
    check_register(ADDR_TILES_DONE, tiles_value + 1, 32'hFFFF_FFFF, "TILES_DONE kept through the core reset");
  endtask

  task automatic run_fabric_reset();
    logic [31:0] tiles_value;
    longint header_mark;
    int fabric_tiles;
    longint reference_cycles;
    longint start_cycle;

    // Alone, mid-traffic: registers return to defaults and the engine stops at a tile boundary
    enable_engine();
    check_error_access(1'b0, ADDR_ID, 3'd0, 32'h0);
    drain_mode = DRAIN_RANDOM;
    drain_percent = 60;
    queue_tile(SHAPE_SPARSE, 1'b1);
    queue_tile(SHAPE_TINY, 1'b0);
    queue_tile(SHAPE_SPARSE, 1'b1);
    queue_tile(SHAPE_EDGE, 1'b1);
    wait_fill_taken(311 + 150, 20000);
    fabric_reset_assert();
    fabric_reset_release(4);
    check_register(ADDR_CONTROL, 32'h0, 32'h3, "CONTROL after fabric reset");
    check_register(ADDR_ERROR, 32'h0, 32'h1, "ERROR after fabric reset");
    check_register(ADDR_GROUPS_DONE, 32'h0, 32'hFFFF_FFFF, "GROUPS_DONE after fabric reset");
    wait_core(20);
    header_mark = headers_taken;
    wait_core(3000);
    if (headers_taken != header_mark) begin
      fail("header taken while the fabric reset had cleared enable");
    end
    if (fill_header.size() == 0 || !fill_header[0]) begin
      fail("fill stopped inside a tile after the fabric reset");
    end
    check_register(ADDR_STATUS, 32'h0, STATUS_ENABLE, "STATUS enable after fabric reset");
    ahb_read(ADDR_TILES_DONE, tiles_value);
    if (tiles_value > 2) begin
      fail($sformatf("TILES_DONE %0d after fabric reset", tiles_value));
    end
    ahb_write(ADDR_CONTROL, 32'h1);
    wait_drained(40000);

    // Alone, with a write and a read in the first cycle after it
    queue_tile(SHAPE_SPARSE, 1'b0);
    queue_tile(SHAPE_EDGE, 1'b1);
    queue_tile(SHAPE_TINY, 1'b1);
    wait_fill_taken(fill_beats_taken + 200 + $urandom_range(200), 20000);
    fabric_reset_assert();
    fabric_reset_release(4);
    enable_back_to_back(1'b1);
    wait_drained(40000);

    // Sweep the fabric reset over the crossing of a tile's completion
    first_drain_valid_cycle = -1;
    queue_tile(SHAPE_TINY, 1'b1);
    start_cycle = core_cycle;
    wait_drained(20000);
    reference_cycles = first_drain_valid_cycle - start_cycle;
    for (int step = 0; step < 24; step++) begin
      first_drain_valid_cycle = -1;
      queue_tile(SHAPE_TINY, 1'b1);
      wait_core(int'(reference_cycles) - 12 + step);
      fabric_reset_assert();
      fabric_reset_release(4);
      enable_back_to_back(1'b1);
      wait_drained(20000);
    end

    // The crossing still counts every tile afterwards
    wait_fabric(40);
    ahb_write(ADDR_CONTROL, 32'h3);
    queue_tile(SHAPE_TINY, 1'b0);
    queue_tile(SHAPE_EDGE, 1'b1);
    queue_tile(SHAPE_TINY, 1'b1);
    wait_drained(20000);
    wait_fabric(40);
    check_counters(3, 2, tile_tags[tile_tags.size()-1]);
  endtask

  // Core reset branch of a combined reset: the engine is cleared at the third edge, so the
  // open group of the bench model goes too and a fresh group-end tile follows.
  task automatic core_reset_pulse(int cycles, int shape);
    core_reset_assert();
    wait_core(5);
    clear_model();
    queue_tile(shape, 1'b1);
    core_reset_release(cycles);
  endtask

  task automatic fabric_reset_pulse(int cycles);
    fabric_reset_assert();
    fabric_reset_release(cycles);
    enable_back_to_back(1'b1);
  endtask

  task automatic run_both_resets();
    longint reference_cycles;
    longint start_cycle;
    int delay_ps;

    // Together from a random point of the traffic
    enable_engine();
    drain_mode = DRAIN_RANDOM;
    drain_percent = 60;
    queue_tile(SHAPE_SPARSE, 1'b1);
    queue_tile(SHAPE_EDGE, 1'b0);
    queue_tile(SHAPE_MEDIUM, 1'b1);
    wait_core($urandom_range(2500, 100));
    fork
      core_reset_pulse(16, SHAPE_EDGE);
      fabric_reset_pulse(4);
    join
    wait_drained(20000);
    check_register(ADDR_CONTROL, 32'h1, 32'h3, "CONTROL after both resets");

    // Overlapping in random order, phase and length
    for (int round = 0; round < 8; round++) begin
      queue_tile(SHAPE_SPARSE, 1'b0);
      queue_tile(SHAPE_TINY, 1'b1);
      wait_core($urandom_range(1500, 20));
      delay_ps = $urandom_range(30000);
      fork
        begin
          if (round % 2 == 0) begin
            #(real'(delay_ps) / 1000.0);
          end
          core_reset_pulse($urandom_range(40, 16), SHAPE_TINY);
        end
        begin
          if (round % 2 == 1) begin
            #(real'(delay_ps) / 1000.0);
          end
          fabric_reset_pulse($urandom_range(12, 4));
        end
      join
      wait_drained(20000);
    end

    // Both across the crossing of a tile completion, the fabric reset a few cycles behind
    first_drain_valid_cycle = -1;
    queue_tile(SHAPE_TINY, 1'b1);
    start_cycle = core_cycle;
    wait_drained(20000);
    reference_cycles = first_drain_valid_cycle - start_cycle;
    for (int step = 0; step < 12; step++) begin
      queue_tile(SHAPE_TINY, 1'b1);
      wait_core(int'(reference_cycles) - 8 + 2 * step);
      fork
        core_reset_pulse(16, SHAPE_TINY);
        begin
          wait_core(step % 4);
          fabric_reset_pulse(4);
        end
      join
      wait_drained(20000);
    end

    // The crossing counts every tile afterwards
    wait_fabric(40);
    ahb_write(ADDR_CONTROL, 32'h3);
    queue_tile(SHAPE_TINY, 1'b0);
    queue_tile(SHAPE_EDGE, 1'b1);
    queue_tile(SHAPE_EMPTY, 1'b1);
    wait_drained(20000);
    wait_fabric(40);
    check_counters(3, 2, tile_tags[tile_tags.size()-1]);
  endtask

  task automatic run_group_stall();
    longint fill_mark;

    // Back-to-back group ends held in the drain for longer than a pass
    enable_engine();
    drain_mode = DRAIN_HOLD;
    queue_tile(SHAPE_MEDIUM, 1'b1);
    queue_tile(SHAPE_MEDIUM, 1'b1);
    queue_tile(SHAPE_SPARSE, 1'b0);
    queue_tile(SHAPE_MEDIUM, 1'b1);
    queue_tile(SHAPE_EDGE, 1'b1);
    wait_core(tile_pairs[0] + tile_pairs[1] + tile_pairs[3] / 4 + 2000);
    fill_mark = fill_beats_taken;
    wait_core(1500);
    if (fill_beats_taken != fill_mark) begin
      fail("fill still taken while both partial sets wait to drain");
    end
    if (drain_beats_taken != 0 || drain_valid !== 1'b1) begin
      fail("drain not waiting while drain_ready is low");
    end
    drain_mode = DRAIN_ALWAYS;
    wait_drained(60000);
    wait_fabric(40);
    check_counters(5, 4, tile_tags[4]);

    // One-tile groups shorter than their own drain, with a slow sink
    drain_mode = DRAIN_RANDOM;
    drain_percent = 30;
    for (int t = 0; t < 6; t++) begin
      queue_tile((t % 2 == 0) ? SHAPE_TINY : SHAPE_EMPTY, 1'b1);
    end
    wait_drained(40000);
  endtask

  // Two tiles wait behind a held drain and then pass back to back, a few pairs without a
  // group end followed by an empty tile. Their tokens reach the partial unit a few cycles
  // apart, while the first still waits for its writes.
  task automatic run_close_tokens();
    logic [31:0] value;
    enable_engine();
    drain_mode = DRAIN_HOLD;
    queue_tile(SHAPE_TINY, 1'b1);
    queue_tile(SHAPE_TINY, 1'b1);
    queue_tile(SHAPE_EDGE, 1'b0);
    queue_tile(SHAPE_EMPTY, 1'b1);
    wait_fill_taken(fill_beats_taken + fill_beats.size(), 20000);
    wait_core(400);
    if (drain_beats_taken != 0) begin
      fail("drain not waiting while drain_ready is low");
    end
    drain_mode = DRAIN_ALWAYS;
    wait_drained(20000);
    wait_fabric(40);
    check_counters(4, 3, tile_tags[3]);

    // The empty tile is taken right after the other one's token and waits for its event
    ahb_read(ADDR_LAST_PASS_CYCLES, value);
    $display("close_tokens: tile 3 pass cycles %0d", value);
    check_pass_cycles(value, 3, waiting_pass_floor(2));
  endtask

  // Short tiles right behind long ones. The short tile is full long before the long one
  // ends, so it is taken in the cycle after the long tile's token and its own token then
  // waits for the long tile's event. Each short tile's count is read while the next long
  // tile computes.
  task automatic run_short_after_long();
    int shapes [4];
    int base;
    int fill_base;
    int last;
    logic [31:0] value;

    enable_engine();
    fill_percent = 100;
    drain_mode = DRAIN_ALWAYS;
    ahb_write(ADDR_CONTROL, 32'h3);
    base = tile_pairs.size();
    fill_base = fill_end_cycles.size();
    shapes = '{SHAPE_EMPTY, SHAPE_TINY, SHAPE_EMPTY, SHAPE_TINY};
    for (int round = 0; round < 4; round++) begin
      queue_tile((round == 0) ? SHAPE_DENSE : SHAPE_MEDIUM, 1'b0);
      queue_tile(shapes[round], round % 2 == 1);
    end
    queue_tile(SHAPE_MEDIUM, 1'b1);
    last = tile_pairs.size() - 1;

    for (int round = 0; round < 4; round++) begin
      int long_tile;
      int short_tile;
      longint long_end;
      longint short_end;
      long_tile = base + 2 * round;
      short_tile = long_tile + 1;
      poll_register(ADDR_TILES_DONE, short_tile - base + 1, 5000, "TILES_DONE after a short tile");
      check_register(ADDR_LAST_TILE_TAG, {16'h0, tile_tags[short_tile]}, 32'hFFFF_FFFF,
                     "LAST_TILE_TAG of a short tile");
      ahb_read(ADDR_LAST_PASS_CYCLES, value);

      // A tile is full three cycles after its last beat, and the long tile's token comes
      // no sooner than its own count after its last beat
      long_end = fill_end_cycles[fill_base + 2 * round];
      short_end = fill_end_cycles[fill_base + 2 * round + 1];
      if (short_end + 3 >= long_end + pass_cycles_alone(long_tile)) begin
        fail($sformatf("short tile %0d was not full before long tile %0d ended", short_tile, long_tile));
      end
      $display("short_after_long: tile %0d of %0d pairs pass cycles %0d", short_tile, tile_pairs[short_tile], value);
      check_pass_cycles(value, short_tile, waiting_pass_floor(long_tile));
    end

    wait_drained(60000);
    wait_fabric(40);
    check_counters(last - base + 1, 3, tile_tags[last]);
    ahb_read(ADDR_LAST_PASS_CYCLES, value);
    check_pass_cycles(value, last);
  endtask

  // Reads TILES_DONE, LAST_PASS_CYCLES and LAST_TILE_TAG back to back until TILES_DONE reaches
  // last. Events cross at least eight fabric cycles apart, so every event is seen in some
  // window where TILES_DONE reads the same before and after its other two registers.
  task automatic record_events(int last, int limit);
    logic [31:0] count;
    int lists;
    for (int n = 0; n < 16; n++) begin
      event_seen[n] = 1'b0;
    end
    count = 0;
    lists = 0;
    while (int'(count) < last) begin
      ahb_count = 0;
      for (int k = 0; k < 5; k++) begin
        ahb_request(1'b0, ADDR_TILES_DONE, 32'h0);
        ahb_request(1'b0, ADDR_LAST_PASS_CYCLES, 32'h0);
        ahb_request(1'b0, ADDR_LAST_TILE_TAG, 32'h0);
      end
      ahb_request(1'b0, ADDR_TILES_DONE, 32'h0);
      ahb_run();
      for (int k = 0; k < 5; k++) begin
        logic [31:0] window_count;
        window_count = ahb_list_rdata[3*k];
        if (window_count == ahb_list_rdata[3*k+3] && window_count >= 1 && int'(window_count) <= last) begin
          if (!event_seen[window_count]) begin
            event_seen[window_count] = 1'b1;
            event_pass[window_count] = ahb_list_rdata[3*k+1];
            event_tag[window_count] = ahb_list_rdata[3*k+2];
          end
          else if (event_pass[window_count] !== ahb_list_rdata[3*k+1] || event_tag[window_count] !== ahb_list_rdata[3*k+2]) begin
            fail($sformatf("LAST_PASS_CYCLES or LAST_TILE_TAG changed with TILES_DONE at %0d", window_count));
          end
        end
      end
      for (int k = 0; k < 16; k++) begin
        if (ahb_list_error[k]) begin
          fail($sformatf("read of %h got ERROR", ahb_list_addr[k]));
        end
      end
      count = ahb_list_rdata[15];
      if (int'(count) > last) begin
        fail($sformatf("TILES_DONE reads %0d, expected no more than %0d", count, last));
      end
      lists++;
      if (lists > limit) begin
        stop_now($sformatf("TILES_DONE reads %0d after %0d reads, expected %0d", count, 16 * limit, last));
      end
    end
    for (int n = 1; n <= last; n++) begin
      if (!event_seen[n]) begin
        fail($sformatf("tile event %0d of %0d never read back", n, last));
      end
    end
  endtask

  // Tile events pile up in the core while the fabric clock is stopped. Two events fill the
  // queue, the third tile's token waits in its slot, and the fourth tile is filled behind it,
  // so the fill port stops with both halves full. Once the clock runs again every tile must
  // be counted, with its own count and tag, and drained. A second stop, longer than 0xFFFF
  // core cycles, leaves the waiting tile's count saturated.
  // The clock is stopped because at 400 MHz the queue never fills. An event leaves the head
  // within ten core cycles, before the next one can follow it, and only the two tiles in the
  // buffer halves can send events that close together.
  task automatic run_queue_full();
    int base;
    int fill_base;
    longint header_mark;
    longint drain_mark;
    longint restart_cycle;
    longint held_full;
    logic [31:0] value;

    enable_engine();
    fill_percent = 100;
    drain_mode = DRAIN_ALWAYS;
    ahb_write(ADDR_CONTROL, 32'h3);
    wait_fabric(4);
    base = tile_pairs.size();
    fill_base = fill_end_cycles.size();
    header_mark = headers_taken;
    drain_mark = drain_beats_taken;
    fabric_hold = 1'b1;
    wait_core(4);
    queue_tile(SHAPE_TINY, 1'b1);
    queue_tile(SHAPE_EMPTY, 1'b0);
    queue_tile(SHAPE_SPARSE, 1'b0);
    queue_tile(SHAPE_EMPTY, 1'b1);
    queue_tile(SHAPE_EDGE, 1'b1);
    wait_core(4 * 400 + tile_pairs[base+2] + 2000);
    if (headers_taken != header_mark + 4) begin
      fail($sformatf("%0d headers taken with the event queue full, expected 4", headers_taken - header_mark));
    end
    if (drain_beats_taken != drain_mark + BEATS_PER_GROUP) begin
      fail($sformatf("%0d drain beats with the event queue full, expected the first group", drain_beats_taken - drain_mark));
    end

    // Every event read back as it crosses
    fabric_hold = 1'b0;
    @(posedge fabric_clk);
    restart_cycle = core_cycle;
    record_events(5, 200);
    for (int n = 1; n <= 5; n++) begin
      if (event_seen[n] && event_tag[n] !== {16'h0, tile_tags[base+n-1]}) begin
        fail($sformatf("event %0d has tag %h, expected %h of tile %0d", n, event_tag[n], tile_tags[base+n-1], base + n - 1));
      end
      $display("queue_full: event %0d pass cycles %0d", n, event_pass[n]);
    end

    // The first two tiles and the last go out alone, each filled long after the tile before
    // it was added in. The third tile is full three cycles after its last beat and taken
    // then, and its token leaves once the first event has crossed, within 24 fabric cycles
    // of the restart. The fourth, an empty tile, waits for the third tile's event and then
    // for room in the queue.
    held_full = fill_end_cycles[fill_base + 2] + 3;
    $display("queue_full: third tile full at core cycle %0d, fabric clock back at %0d", held_full, restart_cycle);
    check_pass_cycles(event_pass[1], base, 0, 0);
    check_pass_cycles(event_pass[2], base + 1, 0, 0);
    check_pass_cycles(event_pass[3], base + 2, int'(restart_cycle - held_full), int'(restart_cycle - held_full) + QUEUE_WAIT_MAX);
    check_pass_cycles(event_pass[4], base + 3, waiting_pass_floor(base + 2), EVENT_DELAY_MAX + 1 + QUEUE_WAIT_MAX);
    check_pass_cycles(event_pass[5], base + 4, 0, 0);
    wait_drained(20000);
    wait_fabric(40);
    check_counters(5, 3, tile_tags[base+4]);
    ahb_read(ADDR_LAST_PASS_CYCLES, value);
    check_pass_cycles(value, base + 4, 0, 0);

    // Saturation
    ahb_write(ADDR_CONTROL, 32'h3);
    wait_fabric(4);
    base = tile_pairs.size();
    fabric_hold = 1'b1;
    wait_core(4);
    queue_tile(SHAPE_TINY, 1'b1);
    queue_tile(SHAPE_EMPTY, 1'b0);
    queue_tile(SHAPE_TINY, 1'b0);
    wait_drained(20000);
    wait_core(32'hFFFF + 400);
    fabric_hold = 1'b0;
    wait_fabric(40);
    check_counters(3, 1, tile_tags[base+2]);
    check_register(ADDR_LAST_PASS_CYCLES, 32'hFFFF, 32'hFFFF_FFFF, "LAST_PASS_CYCLES of a token held past 0xFFFF cycles");
    queue_tile(SHAPE_EDGE, 1'b1);
    wait_drained(20000);
    wait_fabric(40);
    check_counters(4, 2, tile_tags[base+3]);
  endtask

  task automatic run_mixed();
    enable_engine();
    for (int t = 0; t < 10; t++) begin
      queue_tile($urandom_range(SHAPE_MEDIUM, SHAPE_EMPTY), $urandom_range(99) < 40 || t == 9);
    end
    wait_drained(80000);
  endtask

  // One run, or several named in a comma list, one after the other
  task automatic run_test(string name);
    if (name == "workload") begin
      run_case("workload", 1'b1);
    end
    else if (name == "dense") begin
      run_case("dense", 1'b0);
    end
    else if (name == "sparse") begin
      run_case("sparse", 1'b0);
    end
    else if (name == "special") begin
      run_case("special", 1'b0);
    end
    else if (name == "review") begin
      drain_mode = DRAIN_TOGGLE;
      run_case("review", 1'b0);
    end
    else if (name == "idle") begin
      run_idle();
    end
    else if (name == "registers") begin
      run_registers();
    end
    else if (name == "core_reset") begin
      run_core_reset();
    end
    else if (name == "fabric_reset") begin
      run_fabric_reset();
    end
    else if (name == "both_resets") begin
      run_both_resets();
    end
    else if (name == "group_stall") begin
      run_group_stall();
    end
    else if (name == "mixed") begin
      run_mixed();
    end
    else if (name == "close_tokens") begin
      run_close_tokens();
    end
    else if (name == "short_after_long") begin
      run_short_after_long();
    end
    else if (name == "queue_full") begin
      run_queue_full();
    end
    else begin
      fail($sformatf("unknown test %s", name));
    end
  endtask

  // Watchdog
  initial begin
    longint limit_us;
    limit_us = 3000;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    stop_now("watchdog expired");
  end

  // Test sequence
  initial begin
    errors = 0;
    checks_on = 1'b0;
    fabric_hold = 1'b0;
    core_cycle = 0;
    fabric_cycle = 0;
    fill_percent = 100;
    drain_mode = DRAIN_ALWAYS;
    drain_percent = 100;
    fill_taken_last = 1'b0;
    fill_beats_taken = 0;
    headers_taken = 0;
    drain_beats_taken = 0;
    groups_drained = 0;
    drain_group_beat = 0;
    first_drain_valid_cycle = -1;
    drain_previous_valid = 1'b0;
    drain_previous_taken = 1'b0;
    drain_previous_data = '0;
    drain_previous_last = 1'b0;
    stall_cycles = 0;
    expect_idle_ports = 1'b0;
    fill_timing_on = 1'b0;
    timing_tile = -1;
    timing_beat = 0;
    timing_words = 0;
    timing_free_tile = 0;
    timing_header_cycle = 0;
    timing_beat_cycle = 0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    reset_acted = 1'b0;
    core_flushes = 0;
    ahb_ready_sample = 1'b1;
    ahb_resp_sample = 1'b0;
    ahb_rdata_sample = '0;
    offset_count = 27;
    sum_count = 16;
    clear_model();
    for (int code = 0; code < 256; code++) begin
      e4m3_table[code] = e4m3_value(8'(code));
      e5m2_table[code] = e5m2_value(8'(code));
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed) || test_name == "dense" || test_name == "sparse") begin
      fill_percent = 80;
      drain_mode = DRAIN_RANDOM;
      drain_percent = 60;
    end
    void'($urandom(seed));

    start_up();

    for (int start = 0; start < test_name.len();) begin
      int stop;
      stop = start;
      while (stop < test_name.len() && test_name[stop] != ",") begin
        stop++;
      end
      run_test(test_name.substr(start, stop - 1));
      start = stop + 1;
    end

    wait_core(20);
    if (expect_beats.size() != 0) begin
      fail($sformatf("%0d drain beats never came", expect_beats.size()));
    end
    $display("%s: %0d tiles queued, %0d fill beats and %0d drain beats taken, %0d core cycles",
             test_name, tile_pairs.size(), fill_beats_taken, drain_beats_taken, core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
