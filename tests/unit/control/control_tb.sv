// Unit testbench for control: AHB-Lite registers, event crossing and resets
`timescale 1ps/1ps

module control_tb;

  // Clocks near 2:1 with a random ratio and phase
  integer seed;
  integer start_seed;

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
    core_half   = 600 + random_word() % 51;
    fabric_half = (core_half * (180 + random_word() % 41)) / 100;
    $display("seed %0d core period %0d ps fabric period %0d ps", start_seed, 2 * core_half, 2 * fabric_half);
  end

  initial begin
    #1;
    #(random_word() % 1000);
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #1;
    #(random_word() % 2000);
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
    .event_pass_cycles (event_pass_cycles)
  );

  integer errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Register model, updated at the edges where the slave acts
  localparam logic [31:0] ID_VALUE = 32'h5747_4501;

  logic model_enable = 1'b0;
  logic model_error = 1'b0;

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

  integer pushed = 0;
  integer next_id = 0;
  integer address_id = -1;
  integer data_id = -1;
  integer data_cycle = 0;
  logic   foreign_phase = 1'b0;
  logic   foreign_ready = 1'b1;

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
        3'd3: value = {31'd0, model_error};
        default: exact = 1'b0;
      endcase
    end
  endtask

  task automatic model_fabric_reset();
    model_enable = 1'b0;
    model_error  = 1'b0;
  endtask

  always @(posedge fabric_clk) begin : master
    logic        sampled_rst_n;
    logic        sampled_ready;
    logic        sampled_readyout;
    logic        sampled_resp;
    logic [31:0] sampled_rdata;
    logic        exact;
    logic [31:0] value;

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
          if (t_addr[data_id][11:5] == 0 && t_addr[data_id][4:2] == 3'd3 && t_wdata[data_id][0]) begin
            model_error = 1'b0;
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
        if (t_trans[address_id][1]) begin
          data_id    = address_id;
          data_cycle = 0;
          if (t_select[address_id]) begin
            if (t_size[address_id] != 3'd2 || t_addr[address_id][1:0] != 2'd0) begin
              t_error[address_id] = 1'b1;
              model_error = 1'b1;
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

  // Settled handshake after traffic
  task automatic check_idle_handshake(input string what);
    fabric_cycles(40);
    if (dut.request !== 1'b0 || dut.acknowledge !== 1'b0 || dut.request_fabric !== 1'b0 ||
        dut.acknowledge_core !== 1'b0 || dut.head_valid !== 1'b0 || dut.tail_valid !== 1'b0) begin
      fail({what, ": handshake not idle"});
    end
  endtask

  // Random reads and writes of every kind
  task automatic random_traffic(input integer count);
    integer n;
    integer id;
    integer kind;
    logic [11:0] addr;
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
        id = push(1'b1, 2'b10 | (random_word() % 2), random_word(), addr | (random_word() % 4), random_word() % 4, random_word());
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
  integer      id_a;
  integer      id_b;
  integer      id_c;
  integer      id_d;
  integer      offset;
  integer      previous_tiles;
  logic [15:0] tag;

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

    // Back-to-back write then read of the same register
    id_a = push(1'b1, 2'b10, 1'b1, 12'h004, 3'd2, 32'd0);
    id_b = push(1'b1, 2'b10, 1'b0, 12'h004, 3'd2, 32'd0);
    id_c = push(1'b1, 2'b11, 1'b1, 12'h004, 3'd2, 32'd1);
    id_d = push(1'b1, 2'b11, 1'b0, 12'h004, 3'd2, 32'd0);
    wait_done(id_d);
    if (t_rdata[id_b] !== 32'd0 || t_rdata[id_d] !== 32'd1) begin
      fail("write-to-read forwarding on CONTROL");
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
    core_cycles(4);
    if (engine_enable !== 1'b0) begin
      fail("engine_enable still high after fabric reset");
    end
    expected_tiles  = 0;
    expected_groups = 0;
    expected_tag    = 16'd0;
    expected_pass   = 16'd0;
    check_counters("after fabric reset");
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

    $display("worst event latency %0.1f fabric cycles", worst_latency);
    if (errors == 0) begin
      $display("PASS control_tb seed %0d", start_seed);
    end
    else begin
      $display("FAIL control_tb seed %0d: %0d errors", start_seed, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2000000000);
    $display("FAIL control_tb: timeout");
    $finish;
  end

endmodule
