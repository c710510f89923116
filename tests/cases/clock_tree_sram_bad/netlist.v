// Two registers behind the same string of 12 buffers and one SRAM clocked from
// the pin, so only the SRAM clock pin puts the skew above its limit.
module croaker_wge (core_clk, d, q);
  input core_clk;
  input d;
  output [1:0] q;
  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_4;
  wire clock_5;
  wire clock_6;
  wire clock_7;
  wire clock_8;
  wire clock_9;
  wire clock_10;
  wire clock_11;
  wire clock_12;
  BUFx2_ASAP7_75t_L buffer_1 (.A(core_clk), .Y(clock_1));
  BUFx2_ASAP7_75t_L buffer_2 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_L buffer_3 (.A(clock_2), .Y(clock_3));
  BUFx2_ASAP7_75t_L buffer_4 (.A(clock_3), .Y(clock_4));
  BUFx2_ASAP7_75t_L buffer_5 (.A(clock_4), .Y(clock_5));
  BUFx2_ASAP7_75t_L buffer_6 (.A(clock_5), .Y(clock_6));
  BUFx2_ASAP7_75t_L buffer_7 (.A(clock_6), .Y(clock_7));
  BUFx2_ASAP7_75t_L buffer_8 (.A(clock_7), .Y(clock_8));
  BUFx2_ASAP7_75t_L buffer_9 (.A(clock_8), .Y(clock_9));
  BUFx2_ASAP7_75t_L buffer_10 (.A(clock_9), .Y(clock_10));
  BUFx2_ASAP7_75t_L buffer_11 (.A(clock_10), .Y(clock_11));
  BUFx2_ASAP7_75t_L buffer_12 (.A(clock_11), .Y(clock_12));
  DFFHQNx1_ASAP7_75t_L register_0 (.CLK(clock_12), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L register_1 (.CLK(clock_12), .D(d), .QN(q[1]));
  fakeram7_256x32 memory (.clk(core_clk));
endmodule
