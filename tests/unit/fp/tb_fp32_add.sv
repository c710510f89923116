// fp32_add against vectors from gen_vectors.py
module tb_fp32_add;

  localparam int DEPTH = 1 << 20;

  logic        clk = 1'b0;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;

  logic [95:0] vectors [DEPTH];
  int          count;
  int          errors;

  fp32_add dut (
    .clk (clk),
    .a   (a),
    .b   (b),
    .sum (sum)
  );

  always #5 clk = ~clk;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "fp32_add.hex";
    if (!$value$plusargs("count=%d", count)) count = 0;
    $readmemh(path, vectors, 0, count - 1);
    errors = 0;
    a = '0;
    b = '0;

    // Operands go in at one edge, the sum is checked two edges later
    for (int index = 0; index < count + 2; index++) begin
      if (index < count) begin
        a = vectors[index][95:64];
        b = vectors[index][63:32];
      end
      @(posedge clk);
      #1;
      if (index >= 1 && index - 1 < count) begin
        if (sum !== vectors[index - 1][31:0]) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH %0d: %h + %h = %h, expected %h", index - 1, vectors[index - 1][95:64],
                     vectors[index - 1][63:32], sum, vectors[index - 1][31:0]);
          end
        end
      end
    end

    if (count == 0) $fatal(1, "FAIL fp32_add no vectors read");
    if (errors != 0) $fatal(1, "FAIL fp32_add %0d of %0d vectors", errors, count);
    $display("PASS fp32_add %0d vectors", count);
    $finish;
  end

endmodule
