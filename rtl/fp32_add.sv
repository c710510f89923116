// FP32 adder with two register stages, round to nearest even and subnormals flushed to zero.
// The first stage orders the operands by magnitude, aligns the smaller significand with
// guard, round and sticky bits and adds or subtracts it. The second stage normalizes the
// sum with a leading-zero count, rounds and packs the result, special cases included.
module fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Operand classes
  logic a_zero;
  logic b_zero;
  logic a_max;
  logic b_max;
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign a_max = (a[30:23] == 8'hff);
  assign b_max = (b[30:23] == 8'hff);
  assign a_nan = a_max & (a[22:0] != 23'd0);
  assign b_nan = b_max & (b[22:0] != 23'd0);
  assign a_inf = a_max & (a[22:0] == 23'd0);
  assign b_inf = b_max & (b[22:0] == 23'd0);

  logic [23:0] significand_a;
  logic [23:0] significand_b;

  assign significand_a = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign significand_b = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // Magnitude order
  logic        a_larger;
  logic [23:0] big_significand;
  logic [23:0] small_significand;
  logic [7:0]  big_exponent;
  logic        big_sign;

  assign a_larger = (a[30:0] >= b[30:0]);
  assign big_significand = a_larger ? significand_a : significand_b;
  assign small_significand = a_larger ? significand_b : significand_a;
  assign big_exponent = a_larger ? a[30:23] : b[30:23];
  assign big_sign = a_larger ? a[31] : b[31];

  // The shift is taken from the exponents alone, so the magnitude compare only
  // drives the operand swap. Equal exponents give a zero shift either way.
  logic [8:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] shift;

  assign difference_ab = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign difference_ba = b[30:23] - a[30:23];
  assign shift = difference_ab[8] ? difference_ba : difference_ab[7:0];

  // Alignment with sticky. Each step of the shifter ORs the bits it drops into the
  // sticky bit. A shift of 32 or more clears the operand but leaves the sticky bit as
  // it is, because with a gap that wide the sum rounds back to the larger operand.
  logic        far;
  logic [25:0] step [6];
  logic        dropped [6];
  logic [25:0] aligned;
  logic        sticky;

  assign far = (shift[7:5] != 3'd0);

  always_comb begin
    step[0] = {small_significand, 2'b00};
    dropped[0] = 1'b0;
    for (int level = 0; level < 5; level++) begin
      if (shift[level]) begin
        step[level+1] = step[level] >> (1 << level);
        dropped[level+1] = dropped[level] | ((step[level] & ~(26'h3ffffff << (1 << level))) != 26'd0);
      end else begin
        step[level+1] = step[level];
        dropped[level+1] = dropped[level];
      end
    end
  end

  assign aligned = far ? 26'd0 : step[5];
  assign sticky = dropped[5];

  // Significand add, never negative because the larger magnitude comes first
  logic        subtract;
  logic [27:0] addend;
  logic [27:0] total;

  assign subtract = a[31] ^ b[31];
  assign addend = {1'b0, aligned, sticky} ^ {28{subtract}};
  assign total = {1'b0, big_significand, 3'b000} + addend + {27'd0, subtract};

  // Specials and sign. An exact zero sum is negative only when both operands are.
  logic nan;
  logic infinite;
  logic result_sign;

  assign nan = a_nan | b_nan | (a_inf & b_inf & subtract);
  assign infinite = a_inf | b_inf;

  always_comb begin
    if (a_inf) begin
      result_sign = a[31];
    end else if (b_inf) begin
      result_sign = b[31];
    end else begin
      result_sign = big_sign;
    end
  end

  // Stage 1 register
  logic [27:0] total_q;
  logic [8:0]  exponent_q;
  logic        sign_q;
  logic        zero_sign_q;
  logic        nan_q;
  logic        infinite_q;

  always_ff @(posedge clk) begin
    total_q <= total;
    exponent_q <= {1'b0, big_exponent} + 9'd1;
    sign_q <= result_sign;
    zero_sign_q <= a[31] & b[31];
    nan_q <= nan;
    infinite_q <= infinite;
  end

  // Normalize
  logic [4:0] leading;
  logic       nonzero;

  leading_zero_count #(
    .LEVELS (5)
  ) u_leading (
    .value ({total_q, 4'd0}),
    .count (leading),
    .found (nonzero)
  );

  // Bit 27 is the hidden one
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] normalized;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  exponent_early;

  assign normalized = total_q << leading;
  assign exponent_early = {1'b0, exponent_q} - {5'd0, leading};

  // Round. A carry out of the fraction steps the exponent field, which also
  // turns the largest finite value into infinity.
  logic        round_up;
  logic [30:0] packed_result;
  logic        overflow;
  logic        underflow;

  assign round_up = normalized[3] & ((normalized[2:0] != 3'd0) | normalized[4]);
  assign packed_result = {exponent_early[7:0], normalized[26:4]} + {30'd0, round_up};
  assign overflow = (exponent_early == 10'd255);
  assign underflow = exponent_early[9] | (packed_result[30:23] == 8'd0);

  // Stage 2 register
  always_ff @(posedge clk) begin
    if (nan_q) begin
      sum <= 32'h7fc00000;
    end else if (infinite_q) begin
      sum <= {sign_q, 8'hff, 23'd0};
    end else if (~nonzero) begin
      sum <= {zero_sign_q, 31'd0};
    end else if (underflow) begin
      sum <= {sign_q, 31'd0};
    end else if (overflow) begin
      sum <= {sign_q, 8'hff, 23'd0};
    end else begin
      sum <= {sign_q, packed_result};
    end
  end

endmodule
