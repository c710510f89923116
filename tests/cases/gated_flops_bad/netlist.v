// Five core_clk flops: one behind a working gate, one behind a gate tied open, one
// through a buffer only and two on the pin, so 20% are gated. The fabric flop is not counted.
module gating (core_clk, fabric_clk, scan_en, enable, d, q);
  input core_clk;
  input fabric_clk;
  input scan_en;
  input enable;
  input d;
  output [5:0] q;
  wire high;
  wire gated_clk;
  wire open_clk;
  wire buffered_clk;
  TIEHIx1_ASAP7_75t_L tie (.H(high));
  ICGx1_ASAP7_75t_L gate (.CLK(core_clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  ICGx1_ASAP7_75t_L open_gate (.CLK(core_clk), .ENA(high), .SE(high), .GCLK(open_clk));
  BUFx2_ASAP7_75t_L clock_buffer (.A(core_clk), .Y(buffered_clk));
  SDFHx1_ASAP7_75t_L f0 (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(d), .QN(q[0]));
  SDFHx1_ASAP7_75t_L f1 (.CLK(open_clk), .D(d), .SE(scan_en), .SI(d), .QN(q[1]));
  SDFHx1_ASAP7_75t_L f2 (.CLK(buffered_clk), .D(d), .SE(scan_en), .SI(d), .QN(q[2]));
  SDFHx1_ASAP7_75t_L f3 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(d), .QN(q[3]));
  SDFHx1_ASAP7_75t_L f4 (.CLK(core_clk), .D(d), .SE(scan_en), .SI(d), .QN(q[4]));
  SDFHx1_ASAP7_75t_L f5 (.CLK(fabric_clk), .D(d), .SE(scan_en), .SI(d), .QN(q[5]));
endmodule
