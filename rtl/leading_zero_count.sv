// Leading zero count as a balanced tree of 2:1 merges
module leading_zero_count #(
  parameter int LEVELS = 5
) (
  input  logic [2**LEVELS-1:0] value,
  output logic [LEVELS-1:0]    count,
  output logic                 found
);

  localparam int WIDTH = 2**LEVELS;

  logic [LEVELS-1:0] node_count [LEVELS+1][WIDTH];
  logic              node_found [LEVELS+1][WIDTH];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int node = 0; node < WIDTH; node++) begin
        node_count[level][node] = '0;
        node_found[level][node] = 1'b0;
      end
    end

    // Leaves, most significant bit first
    for (int node = 0; node < WIDTH; node++) begin
      node_found[0][node] = value[WIDTH-1-node];
    end

    // A node counts its left half, or all of the left half plus its right half
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < (WIDTH >> level); node++) begin
        node_found[level][node] = node_found[level-1][2*node] | node_found[level-1][2*node+1];
        if (node_found[level-1][2*node]) begin
          node_count[level][node] = node_count[level-1][2*node];
        end else begin
          node_count[level][node] = node_count[level-1][2*node+1];
          node_count[level][node][level-1] = 1'b1;
        end
      end
    end
  end

  assign count = node_count[LEVELS][0];
  assign found = node_found[LEVELS][0];

endmodule
