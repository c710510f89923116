// Behavioural model of the kit's fakeram7_64x256 macro
module fakeram7_64x256 (
  output reg [255:0]  rd_out,
  input      [5:0]    addr_in,
  input               we_in,
  input      [255:0]  wd_in,
  input               clk,
  input               ce_in
);

  reg [255:0] mem [0:63];
  integer row;

  // rd_out goes unknown after any cycle that is not a read, so that a unit that
  // uses data it did not read in the previous cycle sees X.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end
    else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= {256{1'bx}};
    end
    else if (ce_in !== 1'b1 && we_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end
    else begin
      // A possible write to an unknown row corrupts the whole array
      for (row = 0; row < 64; row = row + 1) begin
        mem[row] <= {256{1'bx}};
      end
      rd_out <= {256{1'bx}};
    end
  end

endmodule
