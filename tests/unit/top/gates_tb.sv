// Top-level testbench of the first-row clock gates of croaker_wge
`timescale 1ns/1ps

module gates_tb;

  localparam real CorePeriod = 1.25;
  localparam real FabricPeriod = 2.5;
  localparam int Units = 4;
  localparam int IdleCycles = 300;
  localparam int SettleCycles = 32;
  localparam int DrainBeats = 108;

  // Gate order in every vector below: loader, front, array, partial
  localparam string UnitName [Units] = '{"loader", "front", "array", "partial"};

  // Clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    forever begin
      #(CorePeriod / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.31;
    forever begin
      #(FabricPeriod / 2.0);
      fabric_clk = ~fabric_clk;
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

  // Internal views
  logic             core_rst;
  logic [Units-1:0] request;
  logic [Units-1:0] gclk;

  assign core_rst = dut.u_core_reset_sync.rst;
  assign request = {dut.u_partial.clock_request, dut.u_array.clock_request,
                    dut.u_scanner.clock_request, dut.u_loader.clock_request};
  assign gclk = {dut.u_gate_partial.gclk, dut.u_gate_array.gclk,
                 dut.u_gate_front.gclk, dut.u_gate_loader.gclk};

  // Reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Gated clock edges
  int edges [Units];

  for (genvar unit = 0; unit < Units; unit++) begin : g_edges
    initial begin
      edges[unit] = 0;
      forever begin
        @(posedge gclk[unit]);
        edges[unit]++;
      end
    end
  end

  // Gate rule, every core cycle. The enable is sampled late in the low phase, after
  // the bench's own input changes, which is the value that the gate latches.
  bit             rule_on = 1'b0;
  bit             idle_window = 1'b0;
  int             reset_cycles = 0;
  longint         core_cycle = 0;
  int             idle_edges [Units];
  int             idle_requests [Units];

  initial begin
    bit [Units-1:0] expected;
    bit             window;
    int             edges_before [Units];
    forever begin
      @(negedge core_clk);
      #(CorePeriod / 4.0);
      expected = request | {Units{core_rst | scan_en}};
      window = idle_window;
      if (window) begin
        for (int unit = 0; unit < Units; unit++) begin
          if (request[unit] !== 1'b0) begin
            idle_requests[unit]++;
          end
        end
      end
      edges_before = edges;
      @(posedge core_clk);
      #0.05;
      core_cycle++;
      if (core_rst) begin
        reset_cycles++;
      end
      for (int unit = 0; unit < Units; unit++) begin
        int seen;
        seen = edges[unit] - edges_before[unit];
        if (rule_on && seen != int'(expected[unit])) begin
          fail($sformatf("%s gate: %0d edges in a cycle whose request | core_rst is %b",
                         UnitName[unit], seen, expected[unit]));
        end
        if (window) begin
          idle_edges[unit] += seen;
        end
      end
    end
  end

  // Register bus, one transfer at a time
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge fabric_clk);
  endtask

  // Fill stream. fill_ready is a flop on the free clock, so its value at the falling
  // edge decides whether the beat on the port is taken at the next rising edge.
  logic [127:0] beats [$];

  task automatic send_beats(int count);
    int sent;
    bit taken;
    sent = 0;
    while (sent < count && beats.size() > 0) begin
      @(negedge core_clk);
      fill_valid = 1'b1;
      fill_data = beats[0];
      taken = fill_ready;
      if (taken) begin
        void'(beats.pop_front());
        sent++;
      end
    end
    @(negedge core_clk);
    fill_valid = 1'b0;
  endtask

  // A tile of three pairs in two offsets, so one kernel-map beat
  task automatic queue_tile(bit group_end, logic [15:0] tag);
    beats.push_back({96'h0, tag, 15'h0, group_end});
    for (int j = 0; j < 256; j++) begin
      beats.push_back({$urandom, $urandom, $urandom, $urandom});
    end
    for (int k = 0; k < 27; k++) begin
      beats.push_back(k == 0 ? 128'h21 : 128'h0);
      beats.push_back(k == 3 ? 128'h1 << 72 : 128'h0);
    end
    beats.push_back({$urandom, $urandom, $urandom, 5'($urandom), 9'd301, 9'd17, 9'd4});
  endtask

  // Drain beats, counted once the power-up reset has acted
  int drain_count = 0;
  int drain_last_count = 0;
  longint last_beat_cycle = 0;

  always @(negedge core_clk) begin
    if (rule_on && core_rst === 1'b0 && drain_valid === 1'b1 && drain_ready === 1'b1) begin
      drain_count++;
      if (drain_last === 1'b1) begin
        drain_last_count++;
        last_beat_cycle = core_cycle;
        if (drain_count != DrainBeats) begin
          fail($sformatf("drain_last on beat %0d", drain_count));
        end
      end
    end
  end

  // Idle windows: nothing queued, so only the free-clock logic may run
  task automatic check_idle(string name);
    for (int unit = 0; unit < Units; unit++) begin
      idle_edges[unit] = 0;
      idle_requests[unit] = 0;
    end
    idle_window = 1'b1;
    repeat (IdleCycles) @(posedge core_clk);
    idle_window = 1'b0;
    for (int unit = 0; unit < Units; unit++) begin
      if (idle_edges[unit] != 0) begin
        fail($sformatf("%s: %s gate gave %0d edges in %0d idle cycles", name, UnitName[unit],
                       idle_edges[unit], IdleCycles));
      end
      if (idle_requests[unit] != 0) begin
        fail($sformatf("%s: %s request high in %0d idle cycles", name, UnitName[unit],
                       idle_requests[unit]));
      end
    end
  endtask

  // Core reset pulse, with the gates checked open for its whole length
  task automatic core_reset_pulse(int cycles);
    int opened [Units];
    int start_cycles;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait (core_rst === 1'b1);
    opened = edges;
    start_cycles = reset_cycles;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (core_rst === 1'b0);
    for (int unit = 0; unit < Units; unit++) begin
      if (edges[unit] - opened[unit] < reset_cycles - start_cycles) begin
        fail($sformatf("%s gate gave %0d edges in %0d cycles of core reset", UnitName[unit],
                       edges[unit] - opened[unit], reset_cycles - start_cycles));
      end
    end
  endtask

  // Watchdog
  initial begin
    #200us;
    $fatal(1, "FAIL gates_tb: watchdog expired");
  end

  initial begin
    int work_edges [Units];
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    drain_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Power-up reset
    wait (core_rst === 1'b1);
    rule_on = 1'b1;
    repeat (20) @(negedge core_clk);
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (core_rst === 1'b0);
    repeat (4) @(posedge core_clk);
    check_idle("disabled after reset");

    ahb_write(12'h004, 32'h1);
    repeat (SettleCycles) @(posedge core_clk);
    check_idle("enabled, nothing queued");

    // One group of one tile, then idle again after its drain
    work_edges = edges;
    queue_tile(1'b1, 16'h5a17);
    send_beats(beats.size());
    wait (drain_last_count == 1);
    repeat (SettleCycles) @(posedge core_clk);
    for (int unit = 0; unit < Units; unit++) begin
      if (edges[unit] - work_edges[unit] < 3) begin
        fail($sformatf("%s gate gave only %0d edges for a tile", UnitName[unit],
                       edges[unit] - work_edges[unit]));
      end
    end
    if (drain_count != DrainBeats) begin
      fail($sformatf("%0d drain beats for one group", drain_count));
    end
    check_idle("after a drained group");

    // A tile cut by a core reset halfway through its data section
    queue_tile(1'b1, 16'h0c4e);
    send_beats(130);
    beats.delete();
    core_reset_pulse(20);
    repeat (4) @(posedge core_clk);
    check_idle("after a core reset inside a tile");

    // A tile cut by a core reset while it is computed
    queue_tile(1'b0, 16'h7713);
    send_beats(beats.size());
    repeat (6) @(posedge core_clk);
    core_reset_pulse(16);
    repeat (4) @(posedge core_clk);
    check_idle("after a core reset behind a tile");

    $display("gates_tb: %0d core cycles, gate edges loader %0d front %0d array %0d partial %0d",
             core_cycle, edges[0], edges[1], edges[2], edges[3]);
    if (errors != 0) begin
      $fatal(1, "FAIL gates_tb: %0d errors", errors);
    end
    $display("PASS gates_tb");
    $finish;
  end

endmodule
