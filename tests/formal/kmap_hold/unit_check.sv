// Mutated kernel-map hold counter, run beside the loader's own counter on the same
// gated clock and inputs. FLIP is the inverted bit of the decrement: 2'b10 is the
// surviving mutant, 2'b01 the bad case.
module kmap_hold_check #(
  parameter logic [1:0] FLIP = 2'b10
) (
  input logic       gclk,
  input logic       rst,
  input logic       kmap_beat,
  input logic [1:0] kmap_hold_words
);
  logic [1:0] mutant_words;

  always_ff @(posedge gclk) begin
    if (rst) mutant_words <= '0;
    else if (kmap_beat) mutant_words <= 2'd2;
    else if (mutant_words != 2'd0) mutant_words <= (mutant_words - 2'd1) ^ FLIP;
  end

  // Reset first, as the bench and the design do
  logic started = 1'b0;
  always_ff @(posedge gclk) started <= 1'b1;
  always_comb if (!started) assume (rst);

  // the two reads that tile_loader.sv makes of the counter
  always_comb begin
    if (started) begin
      assert ((kmap_hold_words != 2'd0) == (mutant_words != 2'd0));
      assert ((kmap_hold_words == 2'd2) == (mutant_words == 2'd2));
    end
  end
endmodule
