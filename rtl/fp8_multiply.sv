// Exact product of an E4M3 feature and an E5M2 gradient as an FP32 word.
// The 4-bit and 3-bit significands multiply to at most 7 bits, so the product is
// normalized by a short leading-zero count and never needs rounding. NaN comes out
// as 0x7FC00000 and zero products keep the sign of the product.
module fp8_multiply (
  input  logic [7:0]  feature,
  input  logic [7:0]  gradient,
  output logic [31:0] product
);

  // Feature fields
  logic [3:0] feature_exponent;
  logic [2:0] feature_mantissa;
  logic       feature_normal;
  logic       feature_nan;
  logic       feature_zero;

  assign feature_exponent = feature[6:3];
  assign feature_mantissa = feature[2:0];
  assign feature_normal = (feature_exponent != 4'd0);
  assign feature_nan = (feature[6:0] == 7'h7f);
  assign feature_zero = (feature[6:0] == 7'h00);

  // Gradient fields
  logic [4:0] gradient_exponent;
  logic [1:0] gradient_mantissa;
  logic       gradient_normal;
  logic       gradient_max;
  logic       gradient_nan;
  logic       gradient_inf;
  logic       gradient_zero;

  assign gradient_exponent = gradient[6:2];
  assign gradient_mantissa = gradient[1:0];
  assign gradient_normal = (gradient_exponent != 5'd0);
  assign gradient_max = (gradient_exponent == 5'h1f);
  assign gradient_nan = gradient_max & (gradient_mantissa != 2'd0);
  assign gradient_inf = gradient_max & (gradient_mantissa == 2'd0);
  assign gradient_zero = (gradient[6:0] == 7'h00);

  // Significand product
  logic [3:0] feature_significand;
  logic [2:0] gradient_significand;
  logic [6:0] significand;

  assign feature_significand = {feature_normal, feature_mantissa};
  assign gradient_significand = {gradient_normal, gradient_mantissa};
  assign significand = 7'(feature_significand * gradient_significand);

  // Normalize
  logic [2:0] leading_zeros;
  // Bit 6 is the hidden one
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    leading_zeros = 3'd6;
    for (int position = 0; position < 7; position++) begin
      if (significand[position]) begin
        leading_zeros = 3'(6 - position);
      end
    end
  end

  assign normalized = significand << leading_zeros;

  // Subnormal codes take the exponent of the smallest normal. The sum of the two
  // biased exponents plus 106 is the FP32 exponent of a product whose top
  // significand bit is bit 6.
  logic [3:0] feature_scale;
  logic [4:0] gradient_scale;
  logic [7:0] exponent;

  assign feature_scale = feature_normal ? feature_exponent : 4'd1;
  assign gradient_scale = gradient_normal ? gradient_exponent : 5'd1;
  assign exponent = 8'd106 + {4'd0, feature_scale} + {3'd0, gradient_scale} - {5'd0, leading_zeros};

  // Special values
  logic sign;

  assign sign = feature[7] ^ gradient[7];

  always_comb begin
    if (feature_nan | gradient_nan | (gradient_inf & feature_zero)) begin
      product = 32'h7fc00000;
    end
    else if (gradient_inf) begin
      product = {sign, 8'hff, 23'd0};
    end
    else if (feature_zero | gradient_zero) begin
      product = {sign, 31'd0};
    end
    else begin
      product = {sign, exponent, normalized[5:0], 17'd0};
    end
  end

endmodule
