// Operand gather (S1 to S3). The issue register addresses the kernel-map and
// gradient reads directly. One cycle later the halo index picked from the
// kernel-map word addresses the feature read, and the operand register takes the
// feature word and the held gradient word, so op_* trail issue_* by three cycles.
module operand_gather (
  input  logic         clk,
  input  logic         rst,

  input  logic         issue_valid,
  input  logic         issue_token,
  input  logic         issue_half,
  input  logic [4:0]   issue_offset,
  input  logic [7:0]   issue_voxel,
  input  logic [12:0]  issue_pair,
  input  logic         issue_first,
  input  logic         issue_second,
  input  logic         issue_odd,
  input  logic         issue_last,
  input  logic         issue_set,
  input  logic         issue_group_end,
  input  logic [15:0]  issue_tag,
  input  logic [15:0]  issue_pass_cycles,

  output logic         kmap_re,
  output logic         kmap_rhalf,
  output logic [10:0]  kmap_raddr,
  input  logic [38:0]  kmap_rdata,
  output logic         gradient_re,
  output logic         gradient_rhalf,
  output logic [7:0]   gradient_raddr,
  input  logic [31:0]  gradient_rdata,
  output logic         feature_re,
  output logic         feature_rhalf,
  output logic         feature_rbank,
  output logic [7:0]   feature_raddr,
  input  logic [31:0]  feature_rdata,

  output logic         busy,

  output logic         op_valid,
  output logic [31:0]  op_feature,
  output logic [31:0]  op_gradient,
  output logic         op_first,
  output logic         op_second,
  output logic         op_odd,
  output logic         op_last,
  output logic [4:0]   op_offset,
  output logic         op_set,
  output logic         op_token,
  output logic         op_group_end,
  output logic [15:0]  op_tag,
  output logic [15:0]  op_pass_cycles
);

  // Kernel-map and gradient reads
  assign kmap_re = issue_valid;
  assign kmap_rhalf = issue_half;
  assign kmap_raddr = issue_pair[12:2];
  assign gradient_re = issue_valid;
  assign gradient_rhalf = issue_half;
  assign gradient_raddr = issue_voxel;

  // Index stage
  logic        index_valid;
  logic        index_token;
  logic        index_half;
  logic [3:0]  index_lane;
  logic        index_first;
  logic        index_second;
  logic        index_odd;
  logic        index_last;
  logic [4:0]  index_offset;
  logic        index_set;
  logic        index_group_end;
  logic [15:0] index_tag;
  logic [15:0] index_pass_cycles;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
      index_token <= 1'b0;
    end
    else begin
      index_valid <= issue_valid;
      index_token <= issue_token;
    end
  end

  // The lane is kept one-hot so that the kernel-map data meets a single
  // AND-OR level on its way to the feature address.
  always_ff @(posedge clk) begin
    if (issue_valid | issue_token) begin
      index_half <= issue_half;
      index_first <= issue_first;
      index_second <= issue_second;
      index_odd <= issue_odd;
      index_last <= issue_last;
      index_offset <= issue_offset;
      index_set <= issue_set;
      index_group_end <= issue_group_end;
    end
    if (issue_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        index_lane[lane] <= issue_pair[1:0] == lane[1:0];
      end
    end
  end

  // Tokens are at least two cycles apart, so the index stage holds the tag and
  // pass cycles until the operand register takes them and no middle copy is kept.
  always_ff @(posedge clk) begin
    if (issue_token) begin
      index_tag <= issue_tag;
      index_pass_cycles <= issue_pass_cycles;
    end
  end

  // Feature read
  logic [8:0] halo_index;

  always_comb begin
    halo_index = 9'd0;
    for (int lane = 0; lane < 4; lane++) begin
      halo_index = halo_index | ({9{index_lane[lane]}} & kmap_rdata[9*lane +: 9]);
    end
  end

  assign feature_re = index_valid;
  assign feature_rhalf = index_half;
  assign feature_rbank = halo_index[0];
  assign feature_raddr = halo_index[8:1];

  // Feature stage
  logic        feature_valid;
  logic        feature_token;
  logic        feature_first;
  logic        feature_second;
  logic        feature_odd;
  logic        feature_last;
  logic [4:0]  feature_offset;
  logic        feature_set;
  logic        feature_group_end;
  logic [31:0] feature_gradient;

  always_ff @(posedge clk) begin
    if (rst) begin
      feature_valid <= 1'b0;
      feature_token <= 1'b0;
    end
    else begin
      feature_valid <= index_valid;
      feature_token <= index_token;
    end
  end

  always_ff @(posedge clk) begin
    if (index_valid | index_token) begin
      feature_first <= index_first;
      feature_second <= index_second;
      feature_odd <= index_odd;
      feature_last <= index_last;
      feature_offset <= index_offset;
      feature_set <= index_set;
      feature_group_end <= index_group_end;
    end
    if (index_valid) begin
      feature_gradient <= gradient_rdata;
    end
  end

  // Operand register
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_token <= 1'b0;
    end
    else begin
      op_valid <= feature_valid;
      op_token <= feature_token;
    end
  end

  always_ff @(posedge clk) begin
    if (feature_valid | feature_token) begin
      op_first <= feature_first;
      op_second <= feature_second;
      op_odd <= feature_odd;
      op_last <= feature_last;
      op_offset <= feature_offset;
      op_set <= feature_set;
      op_group_end <= feature_group_end;
    end
    if (feature_valid) begin
      op_feature <= feature_rdata;
      op_gradient <= feature_gradient;
    end
    if (feature_token) begin
      op_tag <= index_tag;
      op_pass_cycles <= index_pass_cycles;
    end
  end

  assign busy = index_valid | index_token | feature_valid | feature_token | op_valid | op_token;

endmodule
