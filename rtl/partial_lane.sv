// One adder lane of the partial unit: sums 2l and 2l+1 in consecutive cycles
module partial_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic        shift,
  input  logic        finish,
  input  logic        capture,
  input  logic        forward_near,
  input  logic        forward_late,
  input  logic [31:0] partial_even,
  input  logic [31:0] partial_odd,
  input  logic [31:0] sum_even,
  input  logic [31:0] sum_odd,
  output logic [31:0] result,
  output logic [31:0] result_previous
);

  // Operand registers, even pair first
  logic [31:0] partial_now;
  logic [31:0] partial_next;
  logic [31:0] sum_now;
  logic [31:0] sum_next;

  always_ff @(posedge clk) begin
    if (load) begin
      partial_now <= partial_even;
      partial_next <= partial_odd;
      sum_now <= sum_even;
      sum_next <= sum_odd;
    end
    else if (shift) begin
      partial_now <= partial_next;
      sum_now <= sum_next;
    end
  end

  // Forwarding selects, one copy per lane to keep their fan-out low. They drop after
  // the odd add, because a select left on would feed the adder its own output.
  logic near_q;
  logic late_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      near_q <= 1'b0;
      late_q <= 1'b0;
    end
    else if (load) begin
      near_q <= forward_near;
      late_q <= forward_late;
    end
    else if (finish) begin
      near_q <= 1'b0;
      late_q <= 1'b0;
    end
  end

  // Adder
  logic [31:0] addend;

  always_comb begin
    if (near_q) begin
      addend = result;
    end
    else if (late_q) begin
      addend = result_previous;
    end
    else begin
      addend = partial_now;
    end
  end

  fp32_add u_add (
    .clk (clk),
    .a   (addend),
    .b   (sum_now),
    .sum (result)
  );

  // Result one cycle late: the even half of a finished row, or an older row to forward
  always_ff @(posedge clk) begin
    if (capture) begin
      result_previous <= result;
    end
  end

endmodule
