// Behavioural model of the kit's fakeram7_256x32 macro
module fakeram7_256x32 (
  output reg [31:0]   rd_out,
  input      [7:0]    addr_in,
  input               we_in,
  input      [31:0]   wd_in,
  input               clk,
  input               ce_in
);

  reg [31:0] mem [0:255];
  integer row;

  // rd_out goes unknown after any cycle that is not a read, so that a unit that
  // uses data it did not read in the previous cycle sees X.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {32{1'bx}};
    end
    else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= {32{1'bx}};
    end
    else if (ce_in !== 1'b1 && we_in === 1'b0) begin
      rd_out <= {32{1'bx}};
    end
    else begin
      // A possible write to an unknown row corrupts the whole array
      for (row = 0; row < 256; row = row + 1) begin
        mem[row] <= {32{1'bx}};
      end
      rd_out <= {32{1'bx}};
    end
  end

endmodule
