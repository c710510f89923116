// Lowest set bit of a 256-bit mask row, in 16 groups of 16 bits.
// The caller keeps a nonzero flag per group in flops, so the group choice is a
// 16-bit prefix on those flags and runs alongside the per-group work on the row.
// Every output is combinational, and the caller closes the loop through its row
// and flag registers in one cycle.
module lowest_bit_finder (
  input  logic [255:0] row,
  input  logic [15:0]  group_nonzero,
  output logic [15:0]  group_select,
  output logic [255:0] row_cleared,
  output logic [15:0]  group_nonzero_next,
  output logic [7:0]   index,
  output logic         last
);

  // Inclusive prefix OR in four doubling steps
  function automatic logic [15:0] prefix_or(input logic [15:0] value);
    logic [15:0] result;
    result = value;
    for (int step = 1; step < 16; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // Lowest nonzero group
  logic [15:0] group_below;

  always_comb begin
    group_below = prefix_or(group_nonzero) << 1;
    group_select = group_nonzero & ~group_below;
  end

  // Work inside every group
  logic [15:0] group_single;
  logic [3:0]  local_index [16];

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      logic [15:0] bits;
      logic [15:0] below;
      logic [15:0] lowest;
      bits = row[16*g +: 16];
      below = prefix_or(bits) << 1;
      lowest = bits & ~below;
      row_cleared[16*g +: 16] = bits & below;
      group_single[g] = ~|(bits & below);
      for (int b = 0; b < 4; b++) begin
        logic [15:0] weight;
        for (int i = 0; i < 16; i++) begin
          weight[i] = i[b];
        end
        local_index[g][b] = |(lowest & weight);
      end
    end
  end

  // Index of the chosen bit
  always_comb begin
    index = 8'd0;
    for (int g = 0; g < 16; g++) begin
      index = index | ({8{group_select[g]}} & {g[3:0], local_index[g]});
    end
  end

  // Flags after the clear
  always_comb begin
    group_nonzero_next = group_nonzero & ~(group_select & group_single);
    last = ~|(group_nonzero & group_below) & |(group_select & group_single);
  end

endmodule
