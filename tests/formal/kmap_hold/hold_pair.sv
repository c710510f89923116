// Kernel-map hold counter of tile_loader, as written and with one bit of its decrement
// inverted, side by side. The counter is copied by hand from the loader. The gated
// clock is modelled as a free enable, so every gating pattern is covered. FLIP selects
// the inverted bit: 2'b10 is the surviving mutant, 2'b01 the bad case that must fail.
module hold_pair #(
  parameter logic [1:0] FLIP = 2'b10
) (
  input logic clk,
  input logic enable,
  input logic rst,
  input logic kmap_beat
);
  logic [1:0] real_words;
  logic [1:0] mutant_words;

  always_ff @(posedge clk) begin
    if (enable) begin
      if (rst) real_words <= '0;
      else if (kmap_beat) real_words <= 2'd2;
      else if (real_words != 2'd0) real_words <= real_words - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (rst) mutant_words <= '0;
      else if (kmap_beat) mutant_words <= 2'd2;
      else if (mutant_words != 2'd0) mutant_words <= (mutant_words - 2'd1) ^ FLIP;
    end
  end

  // Reset first, as the bench and the design do
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (rst && enable);

  always_comb begin
    if (started) begin
      // every use of the counter in tile_loader.sv: lines 364, 376, 385, 517, 546
      assert ((real_words != 2'd0) == (mutant_words != 2'd0));
      assert ((real_words == 2'd2) == (mutant_words == 2'd2));
      // state map: real 1 stands for mutant 3, 0 and 2 for themselves
      assert (real_words != 2'd3 && mutant_words != 2'd1);
      assert (real_words == mutant_words || (real_words == 2'd1 && mutant_words == 2'd3));
    end
  end
endmodule
