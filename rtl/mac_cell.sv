// One cell of the MAC array: the FP8 product of its channel pair at S4 and the two
// interleaved sums A (even ranks) and B (odd ranks) on one two-stage FP32 adder.
// The sums take turns in the adder, so each add reads the result of the same sum's
// previous add straight from the adder output. Rank 0 is parked in the hold
// register, rank 1 enters the adder as +0 + p (which is the load, -0 becoming +0),
// and the merge S = A + B runs two slots after the last pair of the offset. S leaves
// on sum two cycles after the merge slot and is valid in that cycle only.
module mac_cell (
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  feature,
  input  logic [7:0]  gradient,
  input  logic        pair_valid,
  input  logic        pair_first,
  input  logic        pair_second,
  input  logic        pair_last,

  output logic [31:0] sum
);

  // Product at S4
  logic [31:0] product;

  fp8_multiply u_multiply (
    .feature  (feature),
    .gradient (gradient),
    .product  (product)
  );

  logic [31:0] product_q;

  // A -0 product is kept as it is. It can only reach A, and B is never -0, so
  // the merge S = A + B comes out as if A had been loaded with +0.
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      product_q <= product;
    end
  end

  // Slot flags at S5 and one slot back
  logic first_q;
  logic last_q;
  logic later_q;
  logic previous_first_q;
  logic previous_last_q;
  logic pair_later;

  assign pair_later = pair_valid & ~pair_first & ~pair_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b0;
      last_q <= 1'b0;
      later_q <= 1'b0;
      previous_first_q <= 1'b0;
      previous_last_q <= 1'b0;
    end
    else begin
      first_q <= pair_valid & pair_first;
      last_q <= pair_valid & pair_last;
      later_q <= pair_later;
      previous_first_q <= first_q;
      previous_last_q <= last_q;
    end
  end

  // Operand selects for the next slot. Rank 2 adds to the parked rank 0, later
  // ranks to the adder output. A merge two slots after a last pair adds the hold
  // register to the adder output, or to +0 for a one-pair offset. With no select
  // both operands are +0, so an idle adder settles and then holds its state.
  logic load_q;
  logic capture_q;
  logic x_hold_q;
  logic x_sum_q;
  logic y_product_q;
  logic y_hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_q <= 1'b0;
      capture_q <= 1'b0;
      x_hold_q <= 1'b0;
      x_sum_q <= 1'b0;
      y_product_q <= 1'b0;
      y_hold_q <= 1'b0;
    end
    else begin
      load_q <= pair_valid & pair_first;
      capture_q <= last_q & later_q;
      x_hold_q <= pair_later & previous_first_q;
      x_sum_q <= (pair_later & ~previous_first_q) | (previous_last_q & ~previous_first_q);
      y_product_q <= pair_valid & ~pair_first;
      y_hold_q <= previous_last_q;
    end
  end

  // Hold register: rank 0 of the offset, then the other sum for the merge. The
  // capture comes in the idle slot after a last pair of rank 2 or more, when the
  // adder output carries the other sum's final value for one cycle.
  logic [31:0] hold_q;

  always_ff @(posedge clk) begin
    if (load_q) begin
      hold_q <= product_q;
    end
    else if (capture_q) begin
      hold_q <= sum;
    end
  end

  // Adder
  logic [31:0] operand_x;
  logic [31:0] operand_y;

  assign operand_x = ({32{x_hold_q}} & hold_q) | ({32{x_sum_q}} & sum);
  assign operand_y = ({32{y_product_q}} & product_q) | ({32{y_hold_q}} & hold_q);

  fp32_add u_add (
    .clk (clk),
    .a   (operand_x),
    .b   (operand_y),
    .sum (sum)
  );

endmodule
