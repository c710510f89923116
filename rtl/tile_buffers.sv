// Tile-buffer macros, both halves, with the read and write sides muxed onto each macro
module tile_buffers (
  input  logic         clk,

  input  logic         feature_we,
  input  logic         feature_half,
  input  logic [7:0]   feature_waddr,
  input  logic [31:0]  feature_wdata_0,
  input  logic [31:0]  feature_wdata_1,
  input  logic         gradient_we,
  input  logic         gradient_half,
  input  logic [7:0]   gradient_waddr,
  input  logic [31:0]  gradient_wdata,
  input  logic         mask_we,
  input  logic         mask_half,
  input  logic [4:0]   mask_waddr,
  input  logic [255:0] mask_wdata,
  input  logic         kmap_we,
  input  logic         kmap_half,
  input  logic [10:0]  kmap_waddr,
  input  logic [38:0]  kmap_wdata,

  input  logic         mask_re,
  input  logic         mask_rhalf,
  input  logic [4:0]   mask_raddr,
  output logic [255:0] mask_rdata,
  input  logic         kmap_re,
  input  logic         kmap_rhalf,
  input  logic [10:0]  kmap_raddr,
  output logic [38:0]  kmap_rdata,
  input  logic         gradient_re,
  input  logic         gradient_rhalf,
  input  logic [7:0]   gradient_raddr,
  output logic [31:0]  gradient_rdata,
  input  logic         feature_re,
  input  logic         feature_rhalf,
  input  logic         feature_rbank,
  input  logic [7:0]   feature_raddr,
  output logic [31:0]  feature_rdata
);

  // Features, half H bank B
  logic [3:0]  feature_read;
  logic [3:0]  feature_write;
  logic [31:0] feature_data [4];
  logic        feature_rhalf_q;
  logic        feature_rbank_q;

  assign feature_read[0]  = feature_re & (feature_rhalf == 1'b0) & (feature_rbank == 1'b0);
  assign feature_read[1]  = feature_re & (feature_rhalf == 1'b0) & (feature_rbank == 1'b1);
  assign feature_read[2]  = feature_re & (feature_rhalf == 1'b1) & (feature_rbank == 1'b0);
  assign feature_read[3]  = feature_re & (feature_rhalf == 1'b1) & (feature_rbank == 1'b1);
  assign feature_write[0] = feature_we & (feature_half == 1'b0);
  assign feature_write[1] = feature_we & (feature_half == 1'b0);
  assign feature_write[2] = feature_we & (feature_half == 1'b1);
  assign feature_write[3] = feature_we & (feature_half == 1'b1);

  sram_256x32 u_feature_0_0 (
    .clk   (clk),
    .ce    (feature_read[0] | feature_write[0]),
    .we    (~feature_read[0] & feature_write[0]),
    .addr  (feature_read[0] ? feature_raddr : feature_waddr),
    .wdata (feature_wdata_0),
    .rdata (feature_data[0])
  );

  sram_256x32 u_feature_0_1 (
    .clk   (clk),
    .ce    (feature_read[1] | feature_write[1]),
    .we    (~feature_read[1] & feature_write[1]),
    .addr  (feature_read[1] ? feature_raddr : feature_waddr),
    .wdata (feature_wdata_1),
    .rdata (feature_data[1])
  );

  sram_256x32 u_feature_1_0 (
    .clk   (clk),
    .ce    (feature_read[2] | feature_write[2]),
    .we    (~feature_read[2] & feature_write[2]),
    .addr  (feature_read[2] ? feature_raddr : feature_waddr),
    .wdata (feature_wdata_0),
    .rdata (feature_data[2])
  );

  sram_256x32 u_feature_1_1 (
    .clk   (clk),
    .ce    (feature_read[3] | feature_write[3]),
    .we    (~feature_read[3] & feature_write[3]),
    .addr  (feature_read[3] ? feature_raddr : feature_waddr),
    .wdata (feature_wdata_1),
    .rdata (feature_data[3])
  );

  always_ff @(posedge clk) begin
    if (feature_re) begin
      feature_rhalf_q <= feature_rhalf;
      feature_rbank_q <= feature_rbank;
    end
  end

  assign feature_rdata = feature_data[{feature_rhalf_q, feature_rbank_q}];

  // Gradients
  logic [1:0]  gradient_read;
  logic [1:0]  gradient_write;
  logic [31:0] gradient_data [2];
  logic        gradient_rhalf_q;

  assign gradient_read[0]  = gradient_re & (gradient_rhalf == 1'b0);
  assign gradient_write[0] = gradient_we & (gradient_half == 1'b0);
  assign gradient_read[1]  = gradient_re & (gradient_rhalf == 1'b1);
  assign gradient_write[1] = gradient_we & (gradient_half == 1'b1);

  sram_256x32 u_gradient_0 (
    .clk   (clk),
    .ce    (gradient_read[0] | gradient_write[0]),
    .we    (~gradient_read[0] & gradient_write[0]),
    .addr  (gradient_read[0] ? gradient_raddr : gradient_waddr),
    .wdata (gradient_wdata),
    .rdata (gradient_data[0])
  );

  sram_256x32 u_gradient_1 (
    .clk   (clk),
    .ce    (gradient_read[1] | gradient_write[1]),
    .we    (~gradient_read[1] & gradient_write[1]),
    .addr  (gradient_read[1] ? gradient_raddr : gradient_waddr),
    .wdata (gradient_wdata),
    .rdata (gradient_data[1])
  );

  always_ff @(posedge clk) begin
    if (gradient_re) begin
      gradient_rhalf_q <= gradient_rhalf;
    end
  end

  assign gradient_rdata = gradient_data[gradient_rhalf_q];

  // Masks, row k at address k
  logic [1:0]  mask_read;
  logic [1:0]  mask_write;
  logic [255:0] mask_data [2];
  logic        mask_rhalf_q;

  assign mask_read[0]  = mask_re & (mask_rhalf == 1'b0);
  assign mask_write[0] = mask_we & (mask_half == 1'b0);
  assign mask_read[1]  = mask_re & (mask_rhalf == 1'b1);
  assign mask_write[1] = mask_we & (mask_half == 1'b1);

  sram_64x256 u_mask_0 (
    .clk   (clk),
    .ce    (mask_read[0] | mask_write[0]),
    .we    (~mask_read[0] & mask_write[0]),
    .addr  (mask_read[0] ? {1'b0, mask_raddr} : {1'b0, mask_waddr}),
    .wdata (mask_wdata),
    .rdata (mask_data[0])
  );

  sram_64x256 u_mask_1 (
    .clk   (clk),
    .ce    (mask_read[1] | mask_write[1]),
    .we    (~mask_read[1] & mask_write[1]),
    .addr  (mask_read[1] ? {1'b0, mask_raddr} : {1'b0, mask_waddr}),
    .wdata (mask_wdata),
    .rdata (mask_data[1])
  );

  always_ff @(posedge clk) begin
    if (mask_re) begin
      mask_rhalf_q <= mask_rhalf;
    end
  end

  assign mask_rdata = mask_data[mask_rhalf_q];

  // Kernel map
  logic [1:0]  kmap_read;
  logic [1:0]  kmap_write;
  logic [38:0] kmap_data [2];
  logic        kmap_rhalf_q;

  assign kmap_read[0]  = kmap_re & (kmap_rhalf == 1'b0);
  assign kmap_write[0] = kmap_we & (kmap_half == 1'b0);
  assign kmap_read[1]  = kmap_re & (kmap_rhalf == 1'b1);
  assign kmap_write[1] = kmap_we & (kmap_half == 1'b1);

  sram_2048x39 u_kmap_0 (
    .clk   (clk),
    .ce    (kmap_read[0] | kmap_write[0]),
    .we    (~kmap_read[0] & kmap_write[0]),
    .addr  (kmap_read[0] ? kmap_raddr : kmap_waddr),
    .wdata (kmap_wdata),
    .rdata (kmap_data[0])
  );

  sram_2048x39 u_kmap_1 (
    .clk   (clk),
    .ce    (kmap_read[1] | kmap_write[1]),
    .we    (~kmap_read[1] & kmap_write[1]),
    .addr  (kmap_read[1] ? kmap_raddr : kmap_waddr),
    .wdata (kmap_wdata),
    .rdata (kmap_data[1])
  );

  always_ff @(posedge clk) begin
    if (kmap_re) begin
      kmap_rhalf_q <= kmap_rhalf;
    end
  end

  assign kmap_rdata = kmap_data[kmap_rhalf_q];
endmodule
