// Top-level testbench of the fill and drain ports around a core reset
`timescale 1ns/1ps

module reset_ports_tb;

  localparam real CorePeriod = 1.25;
  localparam real FabricPeriod = 2.5;
  localparam int Cases = 11;
  localparam int ResetCycles = 16;
  localparam int FillPort = 0;
  localparam int DrainPort = 1;
  localparam int DrainBeats = 108;
  localparam int ErrorLimit = 40;

  // Fall of core_rst_n after a core_clk rising edge, in ps
  localparam int PhasePs [Cases] = '{1, 125, 250, 375, 500, 625, 750, 875, 1000, 1125, 1249};
  localparam string PortName [2] = '{"fill", "drain"};
  localparam string LevelName [2] = '{"fill_ready", "drain_valid"};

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
    #0.437;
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

  // HREADY as an interconnect gives it: the slave's own while a transfer to it is in
  // its data phase, high otherwise
  logic ahb_data_phase;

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

  // Reporting
  int errors = 0;
  string stage = "in the power-up reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= ErrorLimit) begin
      $display("FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // Traffic
  logic [127:0] fill_beats [$];
  int           fill_taken = 0;
  int           drain_taken = 0;
  int           drain_last_beat = 0;
  int           drain_pause = 0;

  // Current case, with edges numbered from the fall of core_rst_n
  bit  case_on = 1'b0;
  int  case_port = FillPort;
  int  case_phase = 0;
  int  edge_number = 0;
  bit  released = 1'b0;
  int  rise_edges = 0;
  bit  seen [2][3];
  bit  last_transfer [2] = '{1'b0, 1'b0};
  real edge_time = 0.0;

  // Results per port
  int hits [2][3];
  int full_hits [2] = '{0, 0};
  int cases_run [2] = '{0, 0};

  // Port monitor
  always @(posedge core_clk) begin
    bit transfer [2];
    logic level [2];
    transfer[FillPort] = fill_valid === 1'b1 && fill_ready === 1'b1;
    transfer[DrainPort] = drain_valid === 1'b1 && drain_ready === 1'b1;
    level[FillPort] = fill_ready;
    level[DrainPort] = drain_valid;
    edge_time = $realtime;

    if (case_on) begin
      edge_number++;
      if (released) begin
        rise_edges++;
      end
      if ((!released && edge_number >= 3) || (released && rise_edges <= 3)) begin
        for (int port = 0; port < 2; port++) begin
          string what;
          string when;
          what = transfer[port] ? $sformatf("%s transfer", PortName[port]) : $sformatf("%s high", LevelName[port]);
          when = released ? $sformatf(" (%0d after the rise)", rise_edges) : "";
          if (level[port] !== 1'b0) begin
            fail($sformatf("%s case, fall %0d ps after an edge: %s at edge %0d%s", PortName[case_port],
                           case_phase, what, edge_number, when));
          end
        end
      end
      else if (edge_number <= 2) begin
        for (int port = 0; port < 2; port++) begin
          seen[port][edge_number] |= transfer[port];
        end
      end
    end

    if (transfer[FillPort] && fill_beats.size() > 0) begin
      void'(fill_beats.pop_front());
      fill_taken++;
    end
    if (transfer[DrainPort]) begin
      drain_taken++;
      if (drain_last === 1'b1) begin
        drain_last_beat = drain_taken;
      end
      if (drain_taken % 4 == 0) begin
        drain_pause = 2;
      end
    end
    last_transfer = transfer;
  end

  // Fill source and drain sink, driven on the falling edge. The sink pauses for two
  // cycles after every drain word, so that the next word waits in full and its four
  // beats go out back to back.
  always @(negedge core_clk) begin
    if (fill_beats.size() > 0) begin
      fill_valid = 1'b1;
      fill_data = fill_beats[0];
    end
    else begin
      fill_valid = 1'b0;
      fill_data = '0;
    end
    if (drain_pause > 0) begin
      drain_ready = 1'b0;
      drain_pause--;
    end
    else begin
      drain_ready = 1'b1;
    end
  end

  // A tile of three pairs in two offsets, so one kernel-map beat
  task automatic queue_tile(bit group_end, logic [15:0] tag);
    fill_beats.push_back({96'h0, tag, 15'h0, group_end});
    for (int j = 0; j < 256; j++) begin
      fill_beats.push_back({$urandom, $urandom, $urandom, $urandom});
    end
    for (int k = 0; k < 27; k++) begin
      fill_beats.push_back(k == 0 ? 128'h21 : 128'h0);
      fill_beats.push_back(k == 3 ? 128'h1 << 72 : 128'h0);
    end
    fill_beats.push_back({$urandom, $urandom, $urandom, 5'($urandom), 9'd301, 9'd17, 9'd4});
  endtask

  // Register bus, one write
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
    @(posedge fabric_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("write of %h to %h not answered with OKAY", data, address));
    end
    @(negedge fabric_clk);
  endtask

  // One core reset of ResetCycles, falling at the given phase after the last edge
  task automatic run_case(int port, int index);
    real fall_time;

    stage = $sformatf("in %s case %0d, before the fall", PortName[port], index);
    if (port == FillPort) begin
      wait (fill_taken >= 41);
    end
    else begin
      wait (drain_taken >= 9);
    end
    fall_time = edge_time + real'(PhasePs[index]) / 1000.0;
    #(fall_time - $realtime);
    core_rst_n = 1'b0;
    edge_number = 0;
    released = 1'b0;
    rise_edges = 0;
    for (int p = 0; p < 2; p++) begin
      seen[p][0] = last_transfer[p];
      seen[p][1] = 1'b0;
      seen[p][2] = 1'b0;
    end
    case_port = port;
    case_phase = PhasePs[index];
    case_on = 1'b1;

    // The engine is cleared at edge 3, so the host drops what it still had queued
    stage = $sformatf("in %s case %0d, in reset", PortName[port], index);
    wait (edge_number >= 3);
    fill_beats.delete();
    fill_taken = 0;
    drain_taken = 0;
    drain_last_beat = 0;
    drain_pause = 0;
    queue_tile(port == DrainPort || index == Cases - 1, 16'(256 * port + index + 1));

    #(fall_time + real'(ResetCycles) * CorePeriod - $realtime);
    core_rst_n = 1'b1;
    released = 1'b1;
    wait (rise_edges >= 3);
    case_on = 1'b0;

    cases_run[port]++;
    for (int e = 0; e < 3; e++) begin
      hits[port][e] += int'(seen[port][e]);
    end
    if (seen[port][0] && seen[port][1] && seen[port][2]) begin
      full_hits[port]++;
    end
  endtask

  // Watchdog
  initial begin
    #60us;
    $fatal(1, "FAIL reset_ports_tb: watchdog expired %s", stage);
  end

  initial begin
    void'($urandom(1));

    // With random initial state the first two edges run before the reset synchronizer
    // has the reset, and the partial unit's checks fire on that state. They are turned
    // on once the power-up reset has reached the logic.
    $assertoff;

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
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Power-up reset of both domains
    repeat (20) @(negedge core_clk);
    $asserton;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    #(CorePeriod * 0.37);
    core_rst_n = 1'b1;
    repeat (24) @(negedge core_clk);

    stage = "enabling the engine";
    ahb_write(12'h004, 32'h1);
    queue_tile(1'b0, 16'h00ff);

    for (int index = 0; index < Cases; index++) begin
      run_case(FillPort, index);
    end
    for (int index = 0; index < Cases; index++) begin
      run_case(DrainPort, index);
    end

    // Recovery: the last tile drains in full
    stage = "waiting for the last drain";
    wait (drain_taken >= DrainBeats);
    repeat (8) @(negedge core_clk);
    if (drain_taken != DrainBeats || drain_last_beat != DrainBeats) begin
      fail($sformatf("last drain has %0d beats, drain_last on beat %0d", drain_taken, drain_last_beat));
    end

    // Cases with traffic on the port around the fall
    for (int port = 0; port < 2; port++) begin
      $display("reset_ports_tb: %s transfers at edge 0 in %0d, edge 1 in %0d, edge 2 in %0d, all three in %0d of %0d cases",
               PortName[port], hits[port][0], hits[port][1], hits[port][2], full_hits[port], cases_run[port]);
      if (2 * full_hits[port] <= cases_run[port]) begin
        fail($sformatf("%s port had transfers at edges 0 to 2 in only %0d of %0d cases", PortName[port],
                       full_hits[port], cases_run[port]));
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL reset_ports_tb: %0d errors", errors);
    end
    $display("PASS reset_ports_tb");
    $finish;
  end

endmodule
