// Unit testbench for control: AHB-Lite registers, event crossing and resets
`timescale 1ps/1ps

module control_tb;

  // Clocks with a random phase, near 2:1 unless +ratio gives the fabric period in percent of the core period
  integer seed;
  integer start_seed;
  integer ratio;

  function automatic logic [31:0] random_word();
    return $random(seed);
  endfunction
  integer core_half;
  integer fabric_half;
  logic   core_clk = 1'b0;
  logic   fabric_clk = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    start_seed = seed;
    core_half = 600 + $unsigned(random_word()) % 51;
    if (!$value$plusargs("ratio=%d", ratio)) begin
      ratio = 180 + $unsigned(random_word()) % 41;
    end
    else begin
      ratio = ratio - 5 + $unsigned(random_word()) % 11;
    end
    fabric_half = (core_half * ratio) / 100;
    $display("seed %0d core period %0d ps fabric period %0d ps", start_seed, 2 * core_half, 2 * fabric_half);
  end

  initial begin
    #1;
    #($unsigned(random_word()) % 1000);
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #1;
    #($unsigned(random_word()) % 2000);
    forever #(fabric_half) fabric_clk = ~fabric_clk;
  end

  // Device under test, with the core reset synchronizer of the top level
  logic        core_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        core_rst;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        engine_enable;
  logic        core_busy = 1'b0;
  logic        event_valid = 1'b0;
  logic        event_group_end = 1'b0;
  logic [15:0] event_tag = 16'd0;
  logic [15:0] event_pass_cycles = 16'd0;
  logic        event_queue_full;

  core_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  control dut (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .test_mode         (test_mode),
    .engine_enable     (engine_enable),
    .core_busy         (core_busy),
    .event_valid       (event_valid),
    .event_group_end   (event_group_end),
    .event_tag         (event_tag),
    .event_pass_cycles (event_pass_cycles),
    .event_queue_full  (event_queue_full)
  );

  integer errors = 0;

  // SRAM wrappers and the clock gate, on the core clock
  logic         small_ce = 1'b0;
  logic         small_we = 1'b0;
  logic [7:0]   small_addr = 8'd0;
  logic [31:0]  small_wdata = 32'd0;
  logic [31:0]  small_rdata;
  logic         wide_ce = 1'b0;
  logic         wide_we = 1'b0;
  logic [5:0]   wide_addr = 6'd0;
  logic [255:0] wide_wdata = 256'd0;
  logic [255:0] wide_rdata;
  logic         deep_ce = 1'b0;
  logic         deep_we = 1'b0;
  logic [10:0]  deep_addr = 11'd0;
  logic [38:0]  deep_wdata = 39'd0;
  logic [38:0]  deep_rdata;
  logic         gate_enable = 1'b0;
  logic         gate_test_enable = 1'b0;
  logic         gated_clk;

  sram_256x32 u_sram_small (
    .clk   (core_clk),
    .ce    (small_ce),
    .we    (small_we),
    .addr  (small_addr),
    .wdata (small_wdata),
    .rdata (small_rdata)
  );

  sram_64x256 u_sram_wide (
    .clk   (core_clk),
    .ce    (wide_ce),
    .we    (wide_we),
    .addr  (wide_addr),
    .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  sram_2048x39 u_sram_deep (
    .clk   (core_clk),
    .ce    (deep_ce),
    .we    (deep_we),
    .addr  (deep_addr),
    .wdata (deep_wdata),
    .rdata (deep_rdata)
  );

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gclk        (gated_clk)
  );

  // Two-state simulators have no X, so the checks for unknown read data run only on four-state ones
  logic unknown_probe = 1'bx;
  logic four_state;

  assign four_state = unknown_probe === 1'bx;

  integer fabric_edge = 0;
  integer fabric_release_edge = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Register model, updated at the edges where the slave acts
  localparam logic [31:0] ID_VALUE = 32'h5747_4502;

  logic       model_enable = 1'b0;
  logic [1:0] model_error = 2'b00;

  function automatic logic read_only_address(input logic [11:0] addr);
    return addr[11:5] == 0 && addr[1:0] == 2'd0 && addr[4:2] != 3'd1 && addr[4:2] != 3'd3;
  endfunction

  // Transfer list and bus master
  localparam int MAX_TRANSFERS = 8192;

  logic        t_select [MAX_TRANSFERS];
  logic [1:0]  t_trans  [MAX_TRANSFERS];
  logic        t_write  [MAX_TRANSFERS];
  logic [11:0] t_addr   [MAX_TRANSFERS];
  logic [2:0]  t_size   [MAX_TRANSFERS];
  logic [31:0] t_wdata  [MAX_TRANSFERS];
  logic [31:0] t_rdata  [MAX_TRANSFERS];
  logic [31:0] t_expect [MAX_TRANSFERS];
  logic        t_check  [MAX_TRANSFERS];
  logic        t_error  [MAX_TRANSFERS];
  logic        t_done   [MAX_TRANSFERS];
  integer      t_edge   [MAX_TRANSFERS];

  integer pushed = 0;
  integer next_id = 0;
  integer address_id = -1;
  integer data_id = -1;
  integer data_cycle = 0;
  logic   foreign_phase = 1'b0;
  logic   foreign_ready = 1'b1;

  // While set, every cycle without a listed transfer carries an untracked write to a read-only register
  logic        reset_writes = 1'b0;
  logic [11:0] read_only_addr [6] = '{12'h000, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C};

  assign ahb_hready = foreign_phase ? foreign_ready : ahb_hreadyout;

  function automatic integer push(input logic select, input logic [1:0] trans, input logic write,
                                  input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata);
    t_select[pushed] = select;
    t_trans[pushed]  = trans;
    t_write[pushed]  = write;
    t_addr[pushed]   = addr;
    t_size[pushed]   = size;
    t_wdata[pushed]  = wdata;
    t_check[pushed]  = 1'b0;
    t_error[pushed]  = 1'b0;
    t_done[pushed]   = 1'b0;
    pushed = pushed + 1;
    return pushed - 1;
  endfunction

  task automatic model_read(input logic [11:0] addr, output logic [31:0] value, output logic exact);
    exact = 1'b1;
    value = 32'd0;
    if (addr[11:5] == 0) begin
      case (addr[4:2])
        3'd0: value = ID_VALUE;
        3'd1: value = {31'd0, model_enable};
        3'd3: value = {30'd0, model_error};
        default: exact = 1'b0;
      endcase
    end
  endtask

  task automatic model_fabric_reset();
    model_enable = 1'b0;
    model_error  = 2'b00;
  endtask

  always @(posedge fabric_clk) begin : master
    logic        sampled_rst_n;
    logic        sampled_ready;
    logic        sampled_readyout;
    logic        sampled_resp;
    logic [31:0] sampled_rdata;
    logic        exact;
    logic [31:0] value;

    fabric_edge      = fabric_edge + 1;
    sampled_rst_n    = fabric_rst_n;
    sampled_ready    = ahb_hready;
    sampled_readyout = ahb_hreadyout;
    sampled_resp     = ahb_hresp;
    sampled_rdata    = ahb_hrdata;

    if (!sampled_rst_n) begin
      if (sampled_readyout !== 1'b1 || sampled_resp !== 1'b0) begin
        fail("response not OKAY and ready during fabric reset");
      end
      if (address_id >= 0) begin
        t_done[address_id] = 1'b1;
      end
      if (data_id >= 0) begin
        t_done[data_id] = 1'b1;
      end
      address_id = -1;
      data_id    = -1;
      model_fabric_reset();
    end
    else begin
      // Data phase
      if (data_id >= 0 && !t_select[data_id]) begin
        if (sampled_readyout !== 1'b1 || sampled_resp !== 1'b0) begin
          fail("slave drives a response during another slave's data phase");
        end
        if (sampled_ready) begin
          t_done[data_id] = 1'b1;
          data_id = -1;
        end
      end
      else if (data_id >= 0 && t_error[data_id]) begin
        if (data_cycle == 0) begin
          if (sampled_readyout !== 1'b0 || sampled_resp !== 1'b1) begin
            fail("first ERROR cycle wrong");
          end
          data_cycle = 1;
        end
        else begin
          if (sampled_readyout !== 1'b1 || sampled_resp !== 1'b1) begin
            fail("second ERROR cycle wrong");
          end
          t_done[data_id] = 1'b1;
          data_id = -1;
        end
      end
      else if (data_id >= 0) begin
        if (sampled_readyout !== 1'b1 || sampled_resp !== 1'b0) begin
          fail($sformatf("OKAY response expected for transfer %0d", data_id));
        end
        if (t_write[data_id]) begin
          if (t_addr[data_id][11:5] == 0 && t_addr[data_id][4:2] == 3'd1) begin
            model_enable = t_wdata[data_id][0];
          end
          if (t_addr[data_id][11:5] == 0 && t_addr[data_id][4:2] == 3'd3) begin
            model_error = model_error & ~t_wdata[data_id][1:0];
          end
        end
        else begin
          t_rdata[data_id] = sampled_rdata;
          if (t_check[data_id] && sampled_rdata !== t_expect[data_id]) begin
            fail($sformatf("read 0x%03h returned 0x%08h, expected 0x%08h", t_addr[data_id], sampled_rdata, t_expect[data_id]));
          end
        end
        t_done[data_id] = 1'b1;
        data_id = -1;
      end
      else if (sampled_readyout !== 1'b1 || sampled_resp !== 1'b0) begin
        fail("response without a transfer");
      end

      // Address phase
      if (sampled_ready && address_id >= 0) begin
        t_edge[address_id] = fabric_edge;
        if (t_trans[address_id][1]) begin
          data_id    = address_id;
          data_cycle = 0;
          if (t_select[address_id]) begin
            // The data phase above has already applied any clear, so a set at this edge wins
            if (t_size[address_id] != 3'd2 || t_addr[address_id][1:0] != 2'd0) begin
              t_error[address_id] = 1'b1;
              model_error[0] = 1'b1;
            end
            else if (t_write[address_id] && read_only_address(t_addr[address_id])) begin
              model_error[1] = 1'b1;
            end
            else if (!t_write[address_id]) begin
              model_read(t_addr[address_id], value, exact);
              t_expect[address_id] = value;
              t_check[address_id]  = exact;
            end
          end
        end
        else begin
          t_done[address_id] = 1'b1;
        end
        address_id = -1;
      end
    end

    // Drive the next cycle just after the edge, so that a transfer can follow a reset release at once
    #2;
    if (address_id < 0 && fabric_rst_n && next_id < pushed) begin
      address_id = next_id;
      next_id    = next_id + 1;
    end
    if (address_id >= 0) begin
      ahb_hsel   <= t_select[address_id];
      ahb_htrans <= t_trans[address_id];
      ahb_hwrite <= t_write[address_id];
      ahb_haddr  <= t_addr[address_id];
      ahb_hsize  <= t_size[address_id];
    end
    else if (reset_writes) begin
      ahb_hsel   <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= 1'b1;
      ahb_haddr  <= read_only_addr[fabric_edge % 6];
      ahb_hsize  <= 3'd2;
    end
    else begin
      ahb_hsel   <= random_word() % 2;
      ahb_htrans <= 2'd0;
      ahb_hwrite <= random_word() % 2;
      ahb_haddr  <= random_word();
      ahb_hsize  <= random_word();
    end
    if (data_id >= 0 && t_write[data_id]) begin
      ahb_hwdata <= t_wdata[data_id];
    end
    else begin
      ahb_hwdata <= random_word();
    end
    foreign_phase <= data_id >= 0 && !t_select[data_id];
    foreign_ready <= (random_word() % 3) == 0;
  end

  task automatic wait_done(input integer id);
    while (!t_done[id]) begin
      @(posedge fabric_clk);
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    integer id;
    id = push(1'b1, 2'b10, 1'b1, addr, 3'd2, data);
    wait_done(id);
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    integer id;
    id = push(1'b1, 2'b10, 1'b0, addr, 3'd2, 32'd0);
    wait_done(id);
    data = t_rdata[id];
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    read_register(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h", what, addr, data, value));
    end
  endtask

  task automatic fabric_cycles(input integer count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic core_cycles(input integer count);
    repeat (count) @(posedge core_clk);
  endtask

  // Event source and scoreboard
  integer      expected_tiles = 0;
  integer      expected_groups = 0;
  logic [15:0] expected_tag = 16'd0;
  logic [15:0] expected_pass = 16'd0;
  logic [15:0] sent_tag [64];
  logic [15:0] sent_pass [64];
  logic        sent_group_end [64];
  realtime     sent_time [64];
  integer      sent_head = 0;
  integer      sent_tail = 0;
  real         worst_latency = 0.0;

  task automatic send_event(input logic group_end, input logic [15:0] tag, input logic [15:0] pass);
    @(posedge core_clk);
    #1;
    send_event_now(group_end, tag, pass);
  endtask

  // Pulses event_valid for the current core cycle, called just after an edge
  task automatic send_event_now(input logic group_end, input logic [15:0] tag, input logic [15:0] pass);
    event_valid       = 1'b1;
    event_group_end   = group_end;
    event_tag         = tag;
    event_pass_cycles = pass;
    sent_tag[sent_tail % 64]       = tag;
    sent_pass[sent_tail % 64]      = pass;
    sent_group_end[sent_tail % 64] = group_end;
    sent_time[sent_tail % 64]      = $realtime;
    sent_tail = sent_tail + 1;
    @(posedge core_clk);
    #1;
    event_valid       = 1'b0;
    event_group_end   = random_word();
    event_tag         = random_word();
    event_pass_cycles = random_word();
  endtask

  // Every event taken by the fabric must be the oldest one sent, with its fields intact
  always @(posedge fabric_clk) begin : taken_monitor
    real latency;
    if (fabric_rst_n && dut.event_taken) begin
      if (sent_head == sent_tail) begin
        fail("fabric took an event that was never sent");
      end
      else begin
        if (dut.head_tag !== sent_tag[sent_head % 64] || dut.head_pass_cycles !== sent_pass[sent_head % 64] ||
            dut.head_group_end !== sent_group_end[sent_head % 64]) begin
          fail("event fields corrupted in the crossing");
        end
        latency = ($realtime - sent_time[sent_head % 64]) / (2.0 * fabric_half);
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > 24.0) begin
          fail($sformatf("event counted %0.1f fabric cycles after it was sent", latency));
        end
        sent_head = sent_head + 1;
      end
    end
  end

  // Events that a reset may have dropped leave the scoreboard
  task automatic forget_pending();
    sent_head = sent_tail;
  endtask

  task automatic check_counters(input string what);
    expect_register(12'h010, expected_tiles, {what, " TILES_DONE"});
    expect_register(12'h014, expected_groups, {what, " GROUPS_DONE"});
    expect_register(12'h018, {16'd0, expected_pass}, {what, " LAST_PASS_CYCLES"});
    expect_register(12'h01C, {16'd0, expected_tag}, {what, " LAST_TILE_TAG"});
  endtask

  task automatic counted_event(input logic group_end, input logic [15:0] tag, input logic [15:0] pass);
    send_event(group_end, tag, pass);
    expected_tiles  = expected_tiles + 1;
    expected_groups = expected_groups + group_end;
    expected_tag    = tag;
    expected_pass   = pass;
  endtask

  // Events as the scanner sends them: one in any cycle in which the queue is not full,
  // decided just after the edge from the full output alone. Called just after an edge.
  task automatic credit_events(input integer count, output integer held);
    held = 0;
    for (integer n = 0; n < count; n = n + 1) begin
      while (event_queue_full === 1'b1) begin
        held = held + 1;
        @(posedge core_clk);
        #1;
      end
      expected_tiles  = expected_tiles + 1;
      expected_tag    = random_word();
      expected_pass   = random_word();
      send_event_now(1'b0, expected_tag, expected_pass);
    end
  endtask

  // Reset drivers at the minimum lengths, asserted at a random point of a cycle
  task automatic core_reset_pulse(input integer length);
    #(random_word() % (2 * core_half));
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(random_word() % (2 * core_half - 2) + 1);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input integer length);
    #(random_word() % (2 * fabric_half));
    fabric_rst_n = 1'b0;
    repeat (length) @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b1;
    fabric_release_edge = fabric_edge;
  endtask

  // Reset checks on the core side
  logic core_rst_previous = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_previous && core_rst === 1'b1 && engine_enable !== 1'b0) begin
      fail("engine_enable high during core reset");
    end
    core_rst_previous <= core_rst;
  end

  // A reset must have cleared its side of the handshake before it ends
  always @(negedge core_rst) begin
    #1;
    if (dut.acknowledge !== 1'b0 && fabric_rst_n) begin
      fail("core reset ended with the fabric still acknowledging");
    end
  end

  always @(posedge fabric_rst_n) begin
    if (dut.request !== 1'b0) begin
      fail("fabric reset ended with the core still requesting");
    end
  end

  // The response is forced to OKAY and ready as soon as the fabric reset pin falls
  always @(negedge fabric_rst_n) begin
    #1;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("response not forced to OKAY when fabric reset fell");
    end
    if (!test_mode && dut.event_rst === 1'b1 && core_rst !== 1'b1) begin
      fail("fabric reset reached the core without its synchronizer");
    end
  end

  // Core reset synchronizer: two core edges of delay both ways outside test mode
  logic pin_reset_first;
  logic pin_reset_second;

  always @(posedge core_clk) begin
    pin_reset_first  <= ~core_rst_n;
    pin_reset_second <= pin_reset_first;
  end

  always @(negedge core_clk) begin
    if (!test_mode && pin_reset_second !== 1'bx && core_rst !== pin_reset_second) begin
      fail("core reset is not the pin delayed by two core edges");
    end
  end

  // Queue occupancy counted from the outside: events in, pops out. The full
  // output must be high exactly when two events wait, in every cycle.
  integer queue_count = 0;
  integer full_cycles = 0;

  always @(negedge core_clk) begin
    if (dut.event_rst !== 1'b0) begin
      queue_count = 0;
    end
    else begin
      if (event_queue_full !== (queue_count == 2)) begin
        fail($sformatf("event_queue_full %b with %0d events queued", event_queue_full, queue_count));
      end
      if (event_queue_full === 1'b1) begin
        full_cycles = full_cycles + 1;
      end
      queue_count = queue_count + (event_valid ? 1 : 0) - (dut.pop ? 1 : 0);
      if (queue_count > 2) begin
        fail("more than two events queued");
        queue_count = 2;
      end
    end
  end

  // Event queue limits and the stable head while the fabric may sample it
  always @(negedge core_clk) begin
    if (dut.event_rst === 1'b0) begin
      if (event_valid && dut.tail_valid && !dut.pop) begin
        fail("event arrived with the queue full");
      end
      if (dut.request && !dut.pop && dut.head_load) begin
        fail("queue head reloaded while the request is high");
      end
    end
  end

  // Gated clock edges only at core clock edges, and a pulse exactly when the latched enable was high
  realtime core_edge_time = 0;
  logic    gate_expected = 1'b0;
  logic    gate_checking = 1'b0;

  always @(posedge core_clk or negedge core_clk) begin
    core_edge_time = $realtime;
  end

  always @(gated_clk) begin
    #1;
    if (gate_checking && $realtime - 1 != core_edge_time) begin
      fail($sformatf("gated clock changed between core clock edges (%0t, core edge %0t)", $realtime - 1, core_edge_time));
    end
  end

  always @(posedge core_clk) begin
    gate_expected = gate_enable | gate_test_enable;
    #1;
    if (gate_checking && gated_clk !== gate_expected) begin
      fail($sformatf("gated clock %b with latched enable %b", gated_clk, gate_expected));
    end
  end

  // The enable changes anywhere in the cycle except exactly at a clock edge, as a flop output would
  task automatic gate_check(input integer cycles);
    integer n;
    integer delay;
    gate_checking = 1'b1;
    for (n = 0; n < cycles; n = n + 1) begin
      @(posedge core_clk);
      delay = 1 + $unsigned(random_word()) % (2 * core_half - 2);
      if (delay == core_half) begin
        delay = delay + 1;
      end
      #(delay);
      if (($unsigned(random_word()) % 4) != 0) begin
        gate_enable = random_word();
      end
      gate_test_enable = ($unsigned(random_word()) % 8) == 0;
    end
    gate_checking = 1'b0;
  endtask

  // Zero, all ones and their one-bit neighbours, so that every address bit separates two rows
  function automatic logic [10:0] walking_address(input integer bits);
    logic [10:0] ones;
    logic [10:0] value;
    ones  = (11'd1 << bits) - 11'd1;
    value = (random_word() % 2) ? ones : 11'd0;
    if ((random_word() % 3) != 0) begin
      value = value ^ (11'd1 << ($unsigned(random_word()) % bits));
    end
    return value;
  endfunction

  // Random single-port traffic against a word model, with unknown read data after any cycle that is not a read
  task automatic sram_check(input integer cycles);
    logic [31:0]  small_model [256];
    logic [255:0] wide_model [64];
    logic [38:0]  deep_model [2048];
    logic         small_written [256];
    logic         wide_written [64];
    logic         deep_written [2048];
    logic         small_read;
    logic         wide_read;
    logic         deep_read;
    logic [31:0]  small_expect;
    logic [255:0] wide_expect;
    logic [38:0]  deep_expect;
    logic         small_known;
    logic         wide_known;
    logic         deep_known;
    integer       n;
    integer       word;
    for (n = 0; n < 256; n = n + 1) begin
      small_written[n] = 1'b0;
    end
    for (n = 0; n < 64; n = n + 1) begin
      wide_written[n] = 1'b0;
    end
    for (n = 0; n < 2048; n = n + 1) begin
      deep_written[n] = 1'b0;
    end
    small_read = 1'b0;
    wide_read  = 1'b0;
    deep_read  = 1'b0;
    small_known = 1'b0;
    wide_known  = 1'b0;
    deep_known  = 1'b0;
    for (n = 0; n < cycles; n = n + 1) begin
      @(negedge core_clk);

      // Result of the previous cycle
      if (small_read && small_known && small_rdata !== small_expect) begin
        fail($sformatf("sram_256x32 read 0x%08h, expected 0x%08h", small_rdata, small_expect));
      end
      if (wide_read && wide_known && wide_rdata !== wide_expect) begin
        fail("sram_64x256 read data wrong");
      end
      if (deep_read && deep_known && deep_rdata !== deep_expect) begin
        fail($sformatf("sram_2048x39 read 0x%010h, expected 0x%010h", deep_rdata, deep_expect));
      end
      if (four_state && (!small_read || !small_known) && small_rdata !== {32{1'bx}}) begin
        fail("sram_256x32 read data known without a read of a written word");
      end
      if (four_state && (!wide_read || !wide_known) && wide_rdata !== {256{1'bx}}) begin
        fail("sram_64x256 read data known without a read of a written word");
      end
      if (four_state && (!deep_read || !deep_known) && deep_rdata !== {39{1'bx}}) begin
        fail("sram_2048x39 read data known without a read of a written word");
      end

      // Next operation, on a few rows so that reads meet earlier writes
      small_ce    = ($unsigned(random_word()) % 4) != 0;
      small_we    = random_word();
      small_addr  = (n < cycles / 2) ? walking_address(8) : random_word();
      small_wdata = random_word();
      wide_ce     = ($unsigned(random_word()) % 4) != 0;
      wide_we     = random_word();
      wide_addr   = (n < cycles / 2) ? walking_address(6) : random_word();
      for (word = 0; word < 8; word = word + 1) begin
        wide_wdata[32 * word +: 32] = random_word();
      end
      deep_ce     = ($unsigned(random_word()) % 4) != 0;
      deep_we     = random_word();
      deep_addr   = (n < cycles / 2) ? walking_address(11) : random_word();
      deep_wdata  = {random_word(), random_word()};

      small_read   = small_ce & ~small_we;
      small_known  = small_written[small_addr];
      small_expect = small_model[small_addr];
      wide_read    = wide_ce & ~wide_we;
      wide_known   = wide_written[wide_addr];
      wide_expect  = wide_model[wide_addr];
      deep_read    = deep_ce & ~deep_we;
      deep_known   = deep_written[deep_addr];
      deep_expect  = deep_model[deep_addr];
      if (small_ce && small_we) begin
        small_model[small_addr]   = small_wdata;
        small_written[small_addr] = 1'b1;
      end
      if (wide_ce && wide_we) begin
        wide_model[wide_addr]   = wide_wdata;
        wide_written[wide_addr] = 1'b1;
      end
      if (deep_ce && deep_we) begin
        deep_model[deep_addr]   = deep_wdata;
        deep_written[deep_addr] = 1'b1;
      end
    end
    @(negedge core_clk);
    small_ce = 1'b0;
    wide_ce  = 1'b0;
    deep_ce  = 1'b0;
  endtask

  // Settled handshake after traffic
  task automatic check_idle_handshake(input string what);
    fabric_cycles(40);
    if (dut.request !== 1'b0 || dut.acknowledge !== 1'b0 || dut.request_fabric !== 1'b0 ||
        dut.acknowledge_core !== 1'b0 || dut.head_valid !== 1'b0 || dut.tail_valid !== 1'b0) begin
      fail({what, ": handshake not idle"});
    end
  endtask

  // Sets ERROR bits from zero: bit 0 by a misaligned read, bit 1 by a write to ID
  task automatic set_error(input logic [1:0] bits);
    integer id;
    if (bits[0]) begin
      id = push(1'b1, 2'b10, 1'b0, 12'h001, 3'd2, 32'd0);
      wait_done(id);
    end
    if (bits[1]) begin
      write_register(12'h000, 32'd0);
    end
    expect_register(12'h00C, {30'd0, bits}, "ERROR before a case");
  endtask

  // Random reads and writes of every kind
  task automatic random_traffic(input integer count);
    integer n;
    integer id;
    integer kind;
    logic [11:0] addr;
    logic [2:0]  size;
    id = -1;
    for (n = 0; n < count; n = n + 1) begin
      kind = random_word() % 16;
      addr = (random_word() % 10) << 2;
      if (kind == 0) begin
        id = push(1'b0, 2'b10, random_word(), random_word(), 3'd2, random_word());
      end
      else if (kind == 1) begin
        id = push(1'b1, 2'b00, random_word(), addr, 3'd2, random_word());
      end
      else if (kind == 2) begin
        id = push(1'b1, 2'b01, random_word(), addr, 3'd2, random_word());
      end
      else if (kind == 3) begin
        size = random_word() % 8;
        if (size == 3'd2) begin
          addr = addr | (1 + random_word() % 3);
        end
        else begin
          addr = addr | (random_word() % 4);
        end
        id = push(1'b1, 2'b10 | (random_word() % 2), random_word(), addr, size, random_word());
      end
      else if (kind < 8) begin
        id = push(1'b1, 2'b11, 1'b1, addr, 3'd2, random_word() & 32'h0000_0001);
      end
      else if (kind == 8) begin
        id = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, random_word());
      end
      else begin
        id = push(1'b1, 2'b10, 1'b0, addr, 3'd2, 32'd0);
      end
    end
    wait_done(id);
  endtask

  logic [31:0] data;
  integer      step;
  logic [11:0] unlisted_addr [6] = '{12'h020, 12'h03C, 12'h100, 12'h108, 12'h810, 12'hFFC};
  logic [1:0]  meet_before [6] = '{2'b10, 2'b11, 2'b01, 2'b01, 2'b11, 2'b10};
  logic [31:0] meet_after [6] = '{32'h2, 32'h2, 32'h2, 32'h1, 32'h1, 32'h1};
  integer      held_cycles;
  integer      id_a;
  integer      id_b;
  integer      id_c;
  integer      id_d;
  integer      offset;
  integer      previous_tiles;
  logic [15:0] tag;
  logic        clear_coincided = 1'b0;
  logic        clear_watch = 1'b0;
  logic        request_rising;

  always @(posedge fabric_clk) begin
    if (clear_watch && dut.event_taken === 1'b1 && dut.clear_counters === 1'b1) begin
      clear_coincided = 1'b1;
    end
  end

  initial begin
    #2;

    // Both resets together from power-up
    fork
      core_reset_pulse(16);
      fabric_reset_pulse(4);
    join
    core_cycles(4);

    // Identification, defaults and unlisted addresses
    expect_register(12'h000, ID_VALUE, "ID");
    expect_register(12'h004, 32'd0, "CONTROL default");
    expect_register(12'h008, 32'h0000_0004, "STATUS default");
    expect_register(12'h00C, 32'd0, "ERROR default");
    check_counters("default");
    expect_register(12'h020, 32'd0, "unlisted");
    expect_register(12'hFFC, 32'd0, "unlisted");

    // Enable and its echo
    write_register(12'h004, 32'hFFFF_FFFD);
    expect_register(12'h004, 32'd1, "CONTROL enable");
    core_cycles(4);
    if (engine_enable !== 1'b1) begin
      fail("engine_enable did not follow CONTROL");
    end
    fabric_cycles(4);
    expect_register(12'h008, 32'h0000_000C, "STATUS enable seen");

    // Busy
    core_busy = 1'b1;
    fabric_cycles(5);
    expect_register(12'h008, 32'h0000_000A, "STATUS busy");
    core_busy = 1'b0;
    fabric_cycles(5);
    expect_register(12'h008, 32'h0000_000C, "STATUS not busy");

    // Writes to read-only and unlisted registers
    write_register(12'h000, 32'h0);
    write_register(12'h008, 32'hFFFF_FFFF);
    write_register(12'h010, 32'h1234);
    write_register(12'h040, 32'hFFFF_FFFF);
    expect_register(12'h000, ID_VALUE, "ID after write");
    expect_register(12'h008, 32'h0000_000C, "STATUS after write");
    expect_register(12'h010, 32'd0, "TILES_DONE after write");
    expect_register(12'h004, 32'd1, "CONTROL after unlisted write");
    expect_register(12'h00C, 32'h0000_0002, "ERROR after read-only writes");
    write_register(12'h00C, 32'h0000_0002);
    expect_register(12'h00C, 32'd0, "ERROR after clearing bit 1");

    // Back-to-back write then read of the same register
    id_a = push(1'b1, 2'b10, 1'b1, 12'h004, 3'd2, 32'd0);
    id_b = push(1'b1, 2'b10, 1'b0, 12'h004, 3'd2, 32'd0);
    id_c = push(1'b1, 2'b11, 1'b1, 12'h004, 3'd2, 32'd1);
    id_d = push(1'b1, 2'b11, 1'b0, 12'h004, 3'd2, 32'd0);
    wait_done(id_d);
    if (t_rdata[id_b] !== 32'd0 || t_rdata[id_d] !== 32'd1) begin
      fail("write-to-read forwarding on CONTROL");
    end
    id_a = push(1'b1, 2'b10, 1'b1, 12'h004, 3'd2, 32'h0000_0003);
    id_b = push(1'b1, 2'b10, 1'b0, 12'h004, 3'd2, 32'd0);
    wait_done(id_b);
    if (t_rdata[id_b] !== 32'd1) begin
      fail("CONTROL clear bit read back after a write");
    end

    // Errors: sizes, alignment, no effect, two-cycle response
    id_a = push(1'b1, 2'b10, 1'b1, 12'h004, 3'd0, 32'd0);
    id_b = push(1'b1, 2'b10, 1'b1, 12'h004, 3'd1, 32'd0);
    id_c = push(1'b1, 2'b10, 1'b0, 12'h005, 3'd2, 32'd0);
    id_d = push(1'b1, 2'b10, 1'b1, 12'h006, 3'd3, 32'd0);
    wait_done(id_d);
    if (!t_error[id_a] || !t_error[id_b] || !t_error[id_c] || !t_error[id_d]) begin
      fail("unsupported transfers were not all answered with ERROR");
    end
    id_a = push(1'b1, 2'b10, 1'b1, 12'h004, 3'd4, 32'd0);
    id_b = push(1'b1, 2'b11, 1'b0, 12'h008, 3'd5, 32'd0);
    id_c = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd6, 32'd1);
    id_d = push(1'b1, 2'b11, 1'b1, 12'h004, 3'd7, 32'd0);
    wait_done(id_d);
    if (!t_error[id_a] || !t_error[id_b] || !t_error[id_c] || !t_error[id_d]) begin
      fail("wide transfers were not all answered with ERROR");
    end
    expect_register(12'h004, 32'd1, "CONTROL after failed writes");
    expect_register(12'h00C, 32'd1, "ERROR set");
    write_register(12'h00C, 32'hFFFF_FFFE);
    expect_register(12'h00C, 32'd1, "ERROR after writing 0");

    // Clear, then read the same register at once
    id_a = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, 32'd1);
    id_b = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
    wait_done(id_b);
    if (t_rdata[id_b] !== 32'd0) begin
      fail("write-to-read forwarding on ERROR");
    end

    // An error followed directly by a read, and an error right behind a write
    id_a = push(1'b1, 2'b10, 1'b0, 12'h001, 3'd2, 32'd0);
    id_b = push(1'b1, 2'b11, 1'b0, 12'h00C, 3'd2, 32'd0);
    id_c = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, 32'd1);
    id_d = push(1'b1, 2'b10, 1'b1, 12'h004, 3'd1, 32'd0);
    wait_done(id_d);
    if (t_rdata[id_b] !== 32'd1) begin
      fail("ERROR not visible to the transfer after the error");
    end
    expect_register(12'h00C, 32'd1, "ERROR after error behind clear");
    write_register(12'h00C, 32'd1);

    // Events one by one
    for (step = 0; step < 12; step = step + 1) begin
      counted_event(random_word() % 2, random_word(), random_word());
      core_cycles(300 + random_word() % 50);
    end
    check_counters("events");

    // Two events at once exercise the queue
    counted_event(1'b0, 16'hA001, 16'h0101);
    counted_event(1'b1, 16'hA002, 16'h0202);
    core_cycles(80);
    check_counters("queued events");

    // Events back to back, held only by the full output
    @(posedge core_clk);
    #1;
    credit_events(12, held_cycles);
    core_cycles(120);
    check_counters("events on credit");
    if (held_cycles == 0) begin
      fail("event_queue_full never held back an event");
    end

    // ERROR bit 1 from each read-only register in turn, with nothing else changed
    for (step = 0; step < 6; step = step + 1) begin
      read_register(read_only_addr[step], data);
      id_a = push(1'b1, 2'b10, 1'b1, read_only_addr[step], 3'd2, ~data);
      wait_done(id_a);
      if (t_error[id_a]) begin
        fail("read-only write answered with ERROR");
      end
      expect_register(12'h00C, 32'h0000_0002, $sformatf("ERROR after a write to 0x%03h", read_only_addr[step]));
      expect_register(read_only_addr[step], data, "read-only register after its write");
      expect_register(12'h000, ID_VALUE, "ID after a read-only write");
      expect_register(12'h004, 32'd1, "CONTROL after a read-only write");
      expect_register(12'h008, 32'h0000_000C, "STATUS after a read-only write");
      check_counters("read-only write");
      if (engine_enable !== 1'b1) begin
        fail("engine_enable changed by a read-only write");
      end
      write_register(12'h00C, 32'h0000_0002);
      expect_register(12'h00C, 32'd0, "ERROR after clearing bit 1");
    end

    // Transfers that leave bit 1 alone
    write_register(12'h004, 32'd1);
    write_register(12'h00C, 32'h0000_0000);
    write_register(12'h00C, 32'hFFFF_FFFD);
    foreach (unlisted_addr[index]) begin
      write_register(unlisted_addr[index], 32'hFFFF_FFFF);
    end
    for (step = 0; step < 6; step = step + 1) begin
      read_register(read_only_addr[step], data);
    end
    id_a = push(1'b0, 2'b10, 1'b1, 12'h000, 3'd2, 32'd0);
    id_b = push(1'b1, 2'b00, 1'b1, 12'h008, 3'd2, 32'd0);
    id_c = push(1'b1, 2'b01, 1'b1, 12'h010, 3'd2, 32'd0);
    id_d = push(1'b1, 2'b10, 1'b1, 12'h014, 3'd1, 32'd0);
    wait_done(id_d);
    expect_register(12'h00C, 32'h0000_0001, "ERROR after writes that leave bit 1 alone");
    id_a = push(1'b1, 2'b10, 1'b1, 12'h018, 3'd0, 32'd0);
    id_b = push(1'b1, 2'b10, 1'b1, 12'h01D, 3'd2, 32'd0);
    id_c = push(1'b1, 2'b11, 1'b1, 12'h002, 3'd2, 32'd0);
    id_d = push(1'b1, 2'b10, 1'b1, 12'h008, 3'd3, 32'd0);
    wait_done(id_d);
    if (!t_error[id_a] || !t_error[id_b] || !t_error[id_c] || !t_error[id_d]) begin
      fail("unsupported writes to read-only registers were not all answered with ERROR");
    end
    expect_register(12'h00C, 32'h0000_0001, "ERROR after unsupported writes to read-only registers");
    check_counters("unsupported writes");
    write_register(12'h00C, 32'h0000_0001);
    expect_register(12'h00C, 32'd0, "ERROR after clearing bit 0");

    // A read of ERROR directly behind a read-only write
    id_a = push(1'b1, 2'b10, 1'b1, 12'h014, 3'd2, 32'hFFFF_FFFF);
    id_b = push(1'b1, 2'b11, 1'b0, 12'h00C, 3'd2, 32'd0);
    wait_done(id_b);
    if (t_rdata[id_b] !== 32'h0000_0002) begin
      fail($sformatf("ERROR read directly after a read-only write returned 0x%08h", t_rdata[id_b]));
    end

    // Writing 0 keeps both bits, then 0x1, 0x2 and 0x3 each with a read directly behind
    id_a = push(1'b1, 2'b10, 1'b0, 12'h006, 3'd2, 32'd0);
    id_b = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, 32'd0);
    id_c = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, 32'hFFFF_FFFC);
    id_d = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
    wait_done(id_d);
    if (t_rdata[id_d] !== 32'h0000_0003) begin
      fail($sformatf("ERROR after writing 0 to both bits returned 0x%08h", t_rdata[id_d]));
    end
    id_a = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, 32'h0000_0001);
    id_b = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
    wait_done(id_b);
    if (t_rdata[id_b] !== 32'h0000_0002) begin
      fail($sformatf("ERROR after writing 0x1 returned 0x%08h", t_rdata[id_b]));
    end
    expect_register(12'h00C, 32'h0000_0002, "ERROR bit 1 kept by writing 0x1");
    id_a = push(1'b1, 2'b10, 1'b0, 12'h00D, 3'd2, 32'd0);
    id_b = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, 32'h0000_0002);
    id_c = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
    wait_done(id_c);
    if (t_rdata[id_c] !== 32'h0000_0001) begin
      fail($sformatf("ERROR after writing 0x2 returned 0x%08h", t_rdata[id_c]));
    end
    expect_register(12'h00C, 32'h0000_0001, "ERROR bit 0 kept by writing 0x2");
    id_a = push(1'b1, 2'b10, 1'b1, 12'h000, 3'd2, 32'd0);
    id_b = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, 32'h0000_0003);
    id_c = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
    wait_done(id_c);
    if (t_rdata[id_c] !== 32'd0) begin
      fail($sformatf("ERROR after writing 0x3 returned 0x%08h", t_rdata[id_c]));
    end
    expect_register(12'h00C, 32'd0, "ERROR after writing 0x3");

    // A set meeting a clear in one cycle: the set wins, read-only writes first, then unsupported transfers
    for (step = 0; step < 6; step = step + 1) begin
      set_error(meet_before[step]);
      id_a = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, {30'd0, meet_before[step]});
      id_b = push(1'b1, 2'b10, 1'b1, read_only_addr[step], (step < 3) ? 3'd2 : 3'd0, 32'hFFFF_FFFF);
      id_c = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
      wait_done(id_c);
      if (t_edge[id_b] != t_edge[id_a] + 1) begin
        fail("set did not meet the clear");
      end
      if (t_rdata[id_c] !== meet_after[step]) begin
        fail($sformatf("set against clear %0d: ERROR read 0x%08h directly after", step, t_rdata[id_c]));
      end
      expect_register(12'h00C, meet_after[step], $sformatf("set against clear %0d", step));
      write_register(12'h00C, 32'h0000_0003);
    end

    // Counter clear keeps the last tile registers
    write_register(12'h004, 32'h0000_0003);
    expect_register(12'h004, 32'd1, "CONTROL after clear");
    expected_tiles  = 0;
    expected_groups = 0;
    check_counters("cleared");

    // Random traffic with events in the background
    fork
      random_traffic(600);
      begin
        for (step = 0; step < 6; step = step + 1) begin
          counted_event(random_word() % 2, random_word(), random_word());
          core_cycles(300 + random_word() % 100);
        end
      end
    join
    write_register(12'h004, 32'd1);
    check_idle_handshake("random traffic");
    check_counters("after random traffic");
    write_register(12'h00C, 32'd1);

    // Fabric reset alone, with a transfer in the first cycle after it
    counted_event(1'b1, 16'h0F0F, 16'h0077);
    fabric_cycles(30);
    id_a = -1;
    fork
      fabric_reset_pulse(4);
      begin
        @(negedge fabric_rst_n);
        id_a = push(1'b1, 2'b10, 1'b0, 12'h004, 3'd2, 32'd0);
        id_b = push(1'b1, 2'b10, 1'b0, 12'h010, 3'd2, 32'd0);
      end
    join
    wait_done(id_b);
    if (t_rdata[id_a] !== 32'd0 || t_rdata[id_b] !== 32'd0) begin
      fail("registers not at reset values right after fabric reset");
    end
    if (t_edge[id_a] != fabric_release_edge + 1) begin
      fail("no transfer in the first fabric cycle after the fabric reset");
    end
    core_cycles(4);
    if (engine_enable !== 1'b0) begin
      fail("engine_enable still high after fabric reset");
    end
    expected_tiles  = 0;
    expected_groups = 0;
    expected_tag    = 16'd0;
    expected_pass   = 16'd0;
    check_counters("after fabric reset");

    // Bit 1 set before a fabric reset, then read-only writes in every cycle of the reset
    write_register(12'h010, 32'hFFFF_FFFF);
    expect_register(12'h00C, 32'h0000_0002, "ERROR before the fabric reset");
    reset_writes = 1'b1;
    fork
      fabric_reset_pulse(4);
      begin
        @(posedge fabric_rst_n);
        reset_writes = 1'b0;
      end
    join
    fabric_cycles(2);
    expect_register(12'h00C, 32'd0, "ERROR after read-only writes during fabric reset");
    expect_register(12'h000, ID_VALUE, "ID after read-only writes during fabric reset");
    expect_register(12'h004, 32'd0, "CONTROL after read-only writes during fabric reset");
    check_counters("read-only writes during fabric reset");

    // A read-only write in the first cycle after a fabric reset, with ERROR read directly behind it
    fork
      fabric_reset_pulse(4);
      begin
        @(negedge fabric_rst_n);
        id_a = push(1'b1, 2'b10, 1'b1, 12'h000, 3'd2, 32'd0);
        id_b = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
      end
    join
    wait_done(id_b);
    if (t_edge[id_a] != fabric_release_edge + 1) begin
      fail("read-only write not in the first fabric cycle after the fabric reset");
    end
    if (t_rdata[id_b] !== 32'h0000_0002) begin
      fail($sformatf("ERROR read 0x%08h after a read-only write in the first cycle after fabric reset", t_rdata[id_b]));
    end
    expect_register(12'h000, ID_VALUE, "ID after a write in the first cycle");
    check_counters("write in the first cycle after fabric reset");
    write_register(12'h00C, 32'h0000_0002);
    write_register(12'h004, 32'd1);

    // Core reset alone keeps the registers and shows in STATUS
    counted_event(1'b0, 16'h1111, 16'h2222);
    fabric_cycles(30);
    core_busy = 1'b1;
    fork
      core_reset_pulse(16);
      begin
        @(posedge core_rst);
        fabric_cycles(5);
        expect_register(12'h008, 32'h0000_0001, "STATUS during core reset");
      end
      begin
        @(posedge core_rst);
        @(negedge core_rst);
        core_cycles(3);
        #1;
        if (engine_enable !== 1'b1) begin
          fail("engine_enable not back three core cycles after the core reset");
        end
      end
    join
    expect_register(12'h004, 32'd1, "CONTROL after core reset");
    core_busy = 1'b0;
    check_counters("after core reset");

    // A read-only write while the core is in reset sets bit 1 as at any other time
    fork
      core_reset_pulse(40);
      begin
        @(posedge core_rst);
        id_a = push(1'b1, 2'b10, 1'b1, 12'h018, 3'd2, 32'hFFFF_FFFF);
        id_b = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
        wait_done(id_b);
        if (core_rst_n !== 1'b0) begin
          fail("core reset ended before the read-only write was done");
        end
        if (t_rdata[id_b] !== 32'h0000_0002) begin
          fail($sformatf("ERROR read 0x%08h after a read-only write in core reset", t_rdata[id_b]));
        end
      end
    join
    expect_register(12'h00C, 32'h0000_0002, "ERROR after a read-only write in core reset");
    check_counters("read-only write in core reset");
    write_register(12'h00C, 32'h0000_0002);

    // An event and a register access in the first cycle after a core reset
    fork
      core_reset_pulse(16);
      begin
        @(posedge core_rst);
        @(negedge core_rst);
        #1;
        send_event_now(1'b1, 16'h3C3C, 16'h0123);
        expected_tiles  = expected_tiles + 1;
        expected_groups = expected_groups + 1;
        expected_tag    = 16'h3C3C;
        expected_pass   = 16'h0123;
      end
      begin
        @(posedge core_rst);
        @(negedge core_rst);
        id_a = push(1'b1, 2'b10, 1'b0, 12'h004, 3'd2, 32'd0);
        wait_done(id_a);
        if (t_rdata[id_a] !== 32'd1) begin
          fail("CONTROL not kept across the core reset");
        end
      end
    join
    core_cycles(60);
    check_counters("event right after core reset");

    // A clear in the same fabric cycle as a counted event loses the event
    counted_event(1'b0, 16'h5A5A, 16'h0300);
    core_cycles(60);
    send_event(1'b1, 16'hC1EA, 16'h0042);
    clear_coincided = 1'b0;
    clear_watch = 1'b1;
    request_rising = 1'b0;
    while (!request_rising) begin
      @(posedge fabric_clk);
      #1;
      request_rising = dut.u_sync_request.first === 1'b1 && dut.u_sync_request.second === 1'b0;
    end
    id_a = push(1'b1, 2'b10, 1'b1, 12'h004, 3'd2, 32'h0000_0003);
    wait_done(id_a);
    clear_watch = 1'b0;
    if (!clear_coincided) begin
      fail("clear did not meet the event in one fabric cycle");
    end
    expected_tiles  = 0;
    expected_groups = 0;
    expected_tag    = 16'hC1EA;
    expected_pass   = 16'h0042;
    core_cycles(60);
    check_counters("clear with an event");

    // Fabric reset in the middle of register traffic
    write_register(12'h004, 32'd1);
    counted_event(1'b0, 16'h7E7E, 16'h0404);
    core_cycles(60);
    fork
      random_traffic(300);
      begin
        fabric_cycles(40 + random_word() % 200);
        fabric_reset_pulse(4);
      end
    join
    expected_tiles  = 0;
    expected_groups = 0;
    expected_tag    = 16'd0;
    expected_pass   = 16'd0;
    check_counters("fabric reset in traffic");
    write_register(12'h004, 32'd1);
    write_register(12'h00C, 32'd1);

    // Core reset in the middle of register traffic
    counted_event(1'b1, 16'h6B6B, 16'h0505);
    core_cycles(60);
    fork
      random_traffic(300);
      begin
        fabric_cycles(40 + random_word() % 200);
        core_reset_pulse(16);
      end
    join
    write_register(12'h004, 32'd1);
    write_register(12'h00C, 32'd1);
    check_counters("core reset in traffic");
    expect_register(12'h008, 32'h0000_000C, "STATUS after core reset in traffic");

    // Each reset in every cycle of an event crossing
    for (offset = 0; offset < 40; offset = offset + 1) begin
      for (step = 0; step < 3; step = step + 1) begin
        previous_tiles = expected_tiles;
        tag = random_word();
        fork
          send_event(1'b0, tag, 16'h0055);
          begin
            core_cycles(offset);
            if (step == 0) begin
              core_reset_pulse(16);
            end
            else if (step == 1) begin
              fabric_reset_pulse(4);
            end
            else begin
              fork
                core_reset_pulse(16);
                fabric_reset_pulse(4);
              join
            end
          end
        join
        check_idle_handshake($sformatf("reset %0d at offset %0d", step, offset));
        forget_pending();
        read_register(12'h010, data);
        if (step == 0) begin
          // The event in flight is either counted whole or dropped
          if (data != previous_tiles && data != previous_tiles + 1) begin
            fail($sformatf("core reset at offset %0d: TILES_DONE %0d, before %0d", offset, data, previous_tiles));
          end
          expected_tiles = data;
          if (data == previous_tiles + 1) begin
            expected_tag  = tag;
            expected_pass = 16'h0055;
          end
        end
        else begin
          if (data != 0) begin
            fail($sformatf("fabric reset at offset %0d: TILES_DONE %0d", offset, data));
          end
          expected_tiles  = 0;
          expected_groups = 0;
          expected_tag    = 16'd0;
          expected_pass   = 16'd0;
          write_register(12'h004, 32'd1);
        end
        counted_event(1'b0, random_word(), random_word());
        core_cycles(60);
        check_counters($sformatf("recovery after reset %0d at offset %0d", step, offset));
      end
    end

    // SRAM wrappers and clock gate
    sram_check(6000);
    gate_check(2000);

    // Test mode bypasses the reset synchronizers
    test_mode = 1'b1;
    core_cycles(2);
    #1;
    core_rst_n = 1'b0;
    #1;
    if (core_rst !== 1'b1) begin
      fail("test_mode: core reset does not follow the pin");
    end
    core_cycles(2);
    core_rst_n = 1'b1;
    #1;
    if (core_rst !== 1'b0) begin
      fail("test_mode: core reset release does not follow the pin");
    end
    fabric_rst_n = 1'b0;
    #1;
    if (dut.event_rst !== 1'b1) begin
      fail("test_mode: fabric reset not bypassed into the core");
    end
    fabric_cycles(4);
    #1;
    fabric_rst_n = 1'b1;
    test_mode = 1'b0;
    core_cycles(8);

    $display("worst event latency %0.1f fabric cycles, queue full for %0d core cycles", worst_latency, full_cycles);
    if (errors == 0) begin
      $display("PASS control_tb seed %0d ratio %0d", start_seed, ratio);
      $finish;
    end
    else begin
      $display("FAIL control_tb seed %0d ratio %0d: %0d errors", start_seed, ratio, errors);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #(2000000000);
    $display("FAIL control_tb: timeout");
    $fatal(1);
  end

endmodule
