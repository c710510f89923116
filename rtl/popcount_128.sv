// Two-stage population count of a 128-bit word, with a tag carried alongside
module popcount_128 #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [127:0]         in_data,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 busy,
  output logic                 out_valid,
  output logic [7:0]           out_count,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // Stage 1: eight 16-bit counts
  logic [7:0][4:0]      part_count;
  logic [7:0][4:0]      part_count_q;
  logic                 part_valid;
  logic [TAG_WIDTH-1:0] part_tag;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      part_count[group] = '0;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        part_count[group] = part_count[group] + 5'(in_data[16 * group + bit_index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end
    else begin
      part_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      part_count_q <= part_count;
      part_tag     <= in_tag;
    end
  end

  // Stage 2: sum of the eight counts
  logic [7:0] total;

  always_comb begin
    total = '0;
    for (int group = 0; group < 8; group++) begin
      total = total + 8'(part_count_q[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      out_count <= total;
      out_tag   <= part_tag;
    end
  end

  assign busy = part_valid | out_valid;

endmodule
