// fp8_multiply over every pair of codes, against vectors from gen_vectors.py
module tb_fp8_multiply;

  logic [7:0]  feature;
  logic [7:0]  gradient;
  logic [31:0] product;

  logic [47:0] vectors [65536];
  int          errors;

  fp8_multiply dut (
    .feature  (feature),
    .gradient (gradient),
    .product  (product)
  );

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "fp8_multiply.hex";
    $readmemh(path, vectors);
    errors = 0;

    for (int index = 0; index < 65536; index++) begin
      feature = vectors[index][47:40];
      gradient = vectors[index][39:32];
      #1;
      if (feature != 8'(index >> 8) || gradient != 8'(index)) begin
        $fatal(1, "FAIL fp8_multiply vector %0d is out of order", index);
      end
      if (product !== vectors[index][31:0]) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH %h * %h = %h, expected %h", feature, gradient, product, vectors[index][31:0]);
        end
      end
    end

    if (errors != 0) $fatal(1, "FAIL fp8_multiply %0d of 65536 products", errors);
    $display("PASS fp8_multiply 65536 products");
    $finish;
  end

endmodule
