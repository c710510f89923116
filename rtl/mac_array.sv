// MAC array (S4 to S6): 4 x COLUMNS cells share the operand and its pair flags.
// The merged sums of an offset reach the cell outputs five cycles after the last
// pair's operand and leave there with their offset and set. A token travels the
// same five stages, so it always leaves after the sums of the last offset ahead of
// it and never beside a sum.
module mac_array #(
  parameter int COLUMNS = 4
) (
  input  logic          clk,
  input  logic          rst,

  input  logic          op_valid,
  input  logic [31:0]   op_feature,
  input  logic [31:0]   op_gradient,
  input  logic          op_first,
  input  logic          op_second,
  // Rank parity is implied by the alternation of the sums in the adder
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          op_odd,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          op_last,
  input  logic [4:0]    op_offset,
  input  logic          op_set,
  input  logic          op_token,
  input  logic          op_group_end,
  input  logic [15:0]   op_tag,
  input  logic [15:0]   op_pass_cycles,

  output logic          clock_request,

  output logic          sum_valid,
  output logic [511:0]  sum_data,
  output logic [4:0]    sum_offset,
  output logic          sum_set,

  output logic          token_valid,
  output logic          token_set,
  output logic          token_group_end,
  output logic [15:0]   token_tag,
  output logic [15:0]   token_pass_cycles
);

  // Three columns need an arithmetic order of their own that is not defined yet.
  if (COLUMNS != 4) begin : g_columns_check
    $error("mac_array: COLUMNS must be 4");
  end

  localparam int STAGES = 5;

  // Cells
  logic [31:0] cell_sum [16];

  for (genvar input_channel = 0; input_channel < 4; input_channel++) begin : g_input
    for (genvar output_channel = 0; output_channel < 4; output_channel++) begin : g_output
      mac_cell u_cell (
        .clk         (clk),
        .rst         (rst),
        .feature     (op_feature[8*input_channel +: 8]),
        .gradient    (op_gradient[8*output_channel +: 8]),
        .pair_valid  (op_valid),
        .pair_first  (op_first),
        .pair_second (op_second),
        .pair_last   (op_last),
        .sum         (cell_sum[4*input_channel + output_channel])
      );
    end
  end

  // Slot pipeline. Stage s holds the operand slot taken s cycles earlier.
  logic [STAGES:1] active;
  logic [STAGES:1] last_stage;
  logic [STAGES:1] token_stage;
  logic [4:0]      offset_stage [1:STAGES];
  logic            set_stage [1:STAGES];
  logic            group_end_stage [1:STAGES];
  logic [15:0]     tag_stage [1:STAGES];
  logic [15:0]     pass_cycles_stage [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
      last_stage <= '0;
      token_stage <= '0;
    end
    else begin
      active <= {active[STAGES-1:1], op_valid | op_token};
      last_stage <= {last_stage[STAGES-1:1], op_valid & op_last};
      token_stage <= {token_stage[STAGES-1:1], op_token};
    end
  end

  // Fields move only with a last pair or a token
  always_ff @(posedge clk) begin
    if (op_valid & op_last) begin
      offset_stage[1] <= op_offset;
    end
    if ((op_valid & op_last) | op_token) begin
      set_stage[1] <= op_set;
    end
    if (op_token) begin
      group_end_stage[1] <= op_group_end;
      tag_stage[1] <= op_tag;
      pass_cycles_stage[1] <= op_pass_cycles;
    end
    for (int stage = 2; stage <= STAGES; stage++) begin
      if (last_stage[stage-1]) begin
        offset_stage[stage] <= offset_stage[stage-1];
      end
      if (last_stage[stage-1] | token_stage[stage-1]) begin
        set_stage[stage] <= set_stage[stage-1];
      end
      if (token_stage[stage-1]) begin
        group_end_stage[stage] <= group_end_stage[stage-1];
        tag_stage[stage] <= tag_stage[stage-1];
        pass_cycles_stage[stage] <= pass_cycles_stage[stage-1];
      end
    end
  end

  // The partial unit registers the sums at sum_valid, so they leave straight from
  // the adder outputs and are valid in that cycle only.
  for (genvar index = 0; index < 16; index++) begin : g_sum
    assign sum_data[32*index +: 32] = cell_sum[index];
  end

  assign sum_valid = last_stage[STAGES];
  assign sum_offset = offset_stage[STAGES];
  assign sum_set = set_stage[STAGES];

  assign token_valid = token_stage[STAGES];
  assign token_set = set_stage[STAGES];
  assign token_group_end = group_end_stage[STAGES];
  assign token_tag = tag_stage[STAGES];
  assign token_pass_cycles = pass_cycles_stage[STAGES];

  // A cell settles within five cycles of its last operand, so five cycles of
  // activity cover every flop of the array.
  assign clock_request = op_valid | op_token | (|active);

endmodule
