// Eight short chains, three of them broken: chain 3 has a flop on fabric_clk, chain 5
// a flop whose SE is tied low, and chain 6 sits behind a clock gate whose SE is tied low.
module croaker_wge (core_clk, core_rst_n, fabric_clk, fabric_rst_n, scan_en, test_mode, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input fabric_clk;
  input fabric_rst_n;
  input scan_en;
  input test_mode;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire low;
  wire gated_clk;
  wire stopped_clk;
  wire in_1;
  wire out_1;
  wire link_0, link_1, link_2, link_3, link_4, link_5, link_6, link_7;

  TIELOx1_ASAP7_75t_L tie (.L(low));

  SDFHx1_ASAP7_75t_L f0a (.CLK(fabric_clk), .D(fabric_rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(link_0));
  SDFHx1_ASAP7_75t_L f0b (.CLK(fabric_clk), .D(link_0), .SE(scan_en), .SI(link_0), .QN(scan_out[0]));

  BUFx2_ASAP7_75t_L in_buffer (.A(scan_in[1]), .Y(in_1));
  SDFHx1_ASAP7_75t_L f1a (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(in_1), .QN(link_1));
  SDFHx1_ASAP7_75t_L f1b (.CLK(core_clk), .D(link_1), .SE(scan_en), .SI(link_1), .QN(out_1));
  INVx1_ASAP7_75t_L out_inverter (.A(out_1), .Y(scan_out[1]));

  ICGx1_ASAP7_75t_L gate (.CLK(core_clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L f2a (.CLK(gated_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(link_2));
  SDFHx1_ASAP7_75t_L f2b (.CLK(gated_clk), .D(link_2), .SE(scan_en), .SI(link_2), .QN(scan_out[2]));

  SDFHx1_ASAP7_75t_L f3a (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(link_3));
  SDFHx1_ASAP7_75t_L f3b (.CLK(fabric_clk), .D(link_3), .SE(scan_en), .SI(link_3), .QN(scan_out[3]));

  SDFHx1_ASAP7_75t_L f4a (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(link_4));
  SDFHx1_ASAP7_75t_L f4b (.CLK(core_clk), .D(link_4), .SE(scan_en), .SI(link_4), .QN(scan_out[4]));

  SDFHx1_ASAP7_75t_L f5a (.CLK(core_clk), .D(core_rst_n), .SE(low), .SI(scan_in[5]), .QN(link_5));
  SDFHx1_ASAP7_75t_L f5b (.CLK(core_clk), .D(link_5), .SE(scan_en), .SI(link_5), .QN(scan_out[5]));

  ICGx1_ASAP7_75t_L stop (.CLK(core_clk), .ENA(low), .SE(low), .GCLK(stopped_clk));
  SDFHx1_ASAP7_75t_L f6a (.CLK(stopped_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[6]), .QN(link_6));
  SDFHx1_ASAP7_75t_L f6b (.CLK(core_clk), .D(link_6), .SE(scan_en), .SI(link_6), .QN(scan_out[6]));

  SDFHx1_ASAP7_75t_L f7a (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[7]), .QN(link_7));
  SDFHx1_ASAP7_75t_L f7b (.CLK(core_clk), .D(link_7), .SE(scan_en), .SI(link_7), .QN(scan_out[7]));
endmodule
