// Stand-in top whose fill_ready and ahb_hresp come from flops that no reset clears
module croaker_wge #(
  parameter int COLUMNS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic         drain_last,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic held_ready;
  logic held_resp;

  always_ff @(posedge core_clk) begin
    held_ready <= held_ready & fill_valid;
  end

  always_ff @(posedge fabric_clk) begin
    held_resp <= held_resp | ahb_hsel;
  end

  assign fill_ready    = held_ready;
  assign drain_valid   = 1'b0;
  assign drain_data    = '0;
  assign drain_last    = 1'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = held_resp;
  assign ahb_hrdata    = '0;
  assign scan_out      = '0;

endmodule
