// FP32 adder with two register stages, round to nearest even, subnormals flushed.
// Stage 1 compares exponents, puts the larger magnitude first and aligns the smaller
// significand with guard, round and sticky bits. Stage 2 adds, then takes either the
// far path (at most one bit of normalization, then rounding) or the near path (a
// subtraction of exponents at most one apart, normalized by a leading-zero anticipator
// and exact, so it needs no rounding).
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

  // Exponent difference and swap
  logic [8:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic        a_exponent_ge;
  logic [7:0]  shift;
  logic [23:0] big_early;
  logic [23:0] small_early;

  assign difference_ab = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign difference_ba = b[30:23] - a[30:23];
  assign a_exponent_ge = ~difference_ab[8];
  assign shift = a_exponent_ge ? difference_ab[7:0] : difference_ba;
  assign big_early = a_exponent_ge ? significand_a : significand_b;
  assign small_early = a_exponent_ge ? significand_b : significand_a;

  // With equal exponents the swap is decided by the fractions after the shifter,
  // which keeps the fraction compare off the path into the alignment shift.
  logic swap_equal;

  assign swap_equal = (a[30:23] == b[30:23]) & (b[22:0] > a[22:0]);

  // Alignment with sticky
  logic [25:0] aligned;
  logic [23:0] sticky_mask;
  logic        sticky;

  assign aligned = (shift > 8'd25) ? 26'd0 : ({small_early, 2'b00} >> shift[4:0]);

  always_comb begin
    for (int position = 0; position < 24; position++) begin
      sticky_mask[position] = (shift >= 8'(position + 3));
    end
  end

  assign sticky = |(small_early & sticky_mask);

  // Stage 1 register
  logic [23:0] big_q;
  logic [26:0] small_q;
  logic [7:0]  exponent_q;
  logic        sign_q;
  logic        subtract_q;
  logic        near_q;
  logic        nan_q;
  logic        inf_q;
  logic        inf_sign_q;
  logic        zero_negative_q;

  always_ff @(posedge clk) begin
    big_q <= swap_equal ? significand_b : big_early;
    small_q <= swap_equal ? {significand_a, 3'b000} : {aligned, sticky};
    exponent_q <= a_exponent_ge ? a[30:23] : b[30:23];
    sign_q <= (a_exponent_ge & ~swap_equal) ? a[31] : b[31];
    subtract_q <= a[31] ^ b[31];
    near_q <= (a[31] ^ b[31]) & (shift[7:1] == 7'd0);
    nan_q <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    inf_q <= a_inf | b_inf;
    inf_sign_q <= a_inf ? a[31] : b[31];
    zero_negative_q <= a[31] & b[31];
  end

  // Add or subtract; the larger magnitude comes first, so the result is never negative
  logic [27:0] addend;
  logic [27:0] total;

  assign addend = {1'b0, small_q} ^ {28{subtract_q}};
  assign total = {1'b0, big_q, 3'b000} + addend + {27'd0, subtract_q};

  // Far path
  logic [23:0] far_significand;
  logic        far_guard;
  logic        far_sticky;
  logic [9:0]  far_exponent_early;
  logic        round_up;
  // Bit 23 is the hidden one
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] rounded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  far_exponent;

  always_comb begin
    if (total[27]) begin
      far_significand = total[27:4];
      far_guard = total[3];
      far_sticky = |total[2:0];
      far_exponent_early = {2'b00, exponent_q} + 10'd1;
    end else if (total[26]) begin
      far_significand = total[26:3];
      far_guard = total[2];
      far_sticky = |total[1:0];
      far_exponent_early = {2'b00, exponent_q};
    end else begin
      far_significand = total[25:2];
      far_guard = total[1];
      far_sticky = total[0];
      far_exponent_early = {2'b00, exponent_q} - 10'd1;
    end
  end

  assign round_up = far_guard & (far_sticky | far_significand[0]);
  assign rounded = {1'b0, far_significand} + {24'd0, round_up};
  assign far_exponent = far_exponent_early + {9'd0, rounded[24]};

  // Near path leading-zero anticipation. Digit i of big - small is +1, 0 or -1; the
  // indicator marks the end of the leading run "+1 -1 -1 ...", which is the leading
  // one of the difference or the bit above it.
  logic [24:0] near_big;
  logic [24:0] near_small;
  logic [24:0] digit_nonzero;
  logic [23:0] digit_negative;
  logic [24:0] indicator;
  logic [4:0]  anticipated;
  logic        near_nonzero;

  assign near_big = {big_q, 1'b0};
  assign near_small = small_q[26:2];
  assign digit_nonzero = near_big ^ near_small;
  assign digit_negative = ~near_big[23:0] & near_small[23:0];
  assign indicator = digit_nonzero & ~{digit_negative, 1'b0};

  leading_zero_count #(
    .LEVELS (5)
  ) u_anticipate (
    .value ({indicator, 7'd0}),
    .count (anticipated),
    .found (near_nonzero)
  );

  logic [24:0] near_shifted;
  logic        near_short;
  logic [22:0] near_fraction;
  logic [9:0]  near_exponent;

  assign near_shifted = total[26:2] << anticipated;
  assign near_short = ~near_shifted[24];
  assign near_fraction = near_short ? near_shifted[22:0] : near_shifted[23:1];
  assign near_exponent = {2'b00, exponent_q} - {5'd0, anticipated} - {9'd0, near_short};

  // Result select. A near-path difference that keeps its top bit is rounded on the
  // far path, because its guard bit may be set.
  logic near_select;
  logic exact_zero;

  assign near_select = near_q & ~total[26];
  assign exact_zero = ~big_q[23] | (near_select & ~near_nonzero);

  always_ff @(posedge clk) begin
    if (nan_q) begin
      sum <= 32'h7fc00000;
    end else if (inf_q) begin
      sum <= {inf_sign_q, 8'hff, 23'd0};
    end else if (exact_zero) begin
      sum <= {zero_negative_q, 31'd0};
    end else if (near_select) begin
      if (near_exponent[9] | (near_exponent == 10'd0)) begin
        sum <= {sign_q, 31'd0};
      end else begin
        sum <= {sign_q, near_exponent[7:0], near_fraction};
      end
    end else if (~far_exponent[9] & (far_exponent >= 10'd255)) begin
      sum <= {sign_q, 8'hff, 23'd0};
    end else if (far_exponent[9] | (far_exponent == 10'd0)) begin
      sum <= {sign_q, 31'd0};
    end else begin
      sum <= {sign_q, far_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
