`timescale 1ns/1ps

// Top-level bench with an activity dump of the device over one window of the run
module idle_ratio_top;

  croaker_wge_tb bench ();

  // The window is either the bench's idle stretch (+window=idle) or the span between
  // two header acceptances (+window=headers +from=N +to=M). The run stops at its end,
  // because the dump counts toggles up to the end of simulation.
  string  window;
  string  dump;
  longint from_header;
  longint to_header;
  longint start_cycle;
  real    start_time;

  initial begin
    if (!$value$plusargs("window=%s", window)) begin
      window = "idle";
    end
    if (!$value$plusargs("dump=%s", dump)) begin
      dump = "activity.saif";
    end
    if (!$value$plusargs("from=%d", from_header)) begin
      from_header = 2;
    end
    if (!$value$plusargs("to=%d", to_header)) begin
      to_header = 10;
    end

    // Window start
    if (window == "idle") begin
      wait (bench.expect_idle_ports);
    end
    else begin
      wait (bench.headers_taken >= from_header);
    end
    @(posedge bench.core_clk);
    start_time = $realtime;
    start_cycle = bench.core_cycle;
    $dumpfile(dump);
    $dumpvars(0, bench.dut);

    // Window end
    if (window == "idle") begin
      wait (!bench.expect_idle_ports);
    end
    else begin
      wait (bench.headers_taken >= to_header);
    end
    @(posedge bench.core_clk);
    $display("WINDOW %s from %0.3f ns to %0.3f ns, %0d core cycles, %0d bench errors, %0d headers taken",
             window, start_time, $realtime, bench.core_cycle - start_cycle, bench.errors, bench.headers_taken);
    $finish;
  end

endmodule
