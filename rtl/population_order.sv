// List of up to 27 offsets sorted by ascending popcount, built by insertion.
// Offsets arrive in ascending order, so a new entry goes after every entry whose
// count is lower or equal, which keeps ties in offset order. Entries at or above
// the length are stale and never read.
module population_order (
  input  logic            clk,
  input  logic            rst,
  input  logic            clear,
  input  logic            insert,
  input  logic [4:0]      insert_offset,
  input  logic [8:0]      insert_count,
  output logic [26:0][4:0] order,
  output logic [4:0]      length
);

  logic [8:0]  count [27];
  logic [26:0] after;

  // Entries that move down by one
  always_comb begin
    for (int entry = 0; entry < 27; entry++) begin
      after[entry] = (5'(entry) >= length) || (count[entry] > insert_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      length <= '0;
    end
    else if (clear) begin
      length <= '0;
    end
    else if (insert) begin
      length <= length + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      if (after[0]) begin
        order[0] <= insert_offset;
        count[0] <= insert_count;
      end
      for (int entry = 1; entry < 27; entry++) begin
        if (after[entry] && after[entry - 1]) begin
          order[entry] <= order[entry - 1];
          count[entry] <= count[entry - 1];
        end
        else if (after[entry]) begin
          order[entry] <= insert_offset;
          count[entry] <= insert_count;
        end
      end
    end
  end

endmodule
