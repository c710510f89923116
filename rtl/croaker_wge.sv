// Croaker-WGE: sparse 3D convolution weight-gradient engine.
// Tiles arrive on the fill port into double-buffered SRAM, the front end issues one
// valid voxel pair a cycle into a 4 x COLUMNS array of FP8 x FP8 -> FP32 cells, and
// the partial unit accumulates each offset's 16 sums into partial SRAM and drains
// finished groups. Control and status sit on an AHB-Lite slave in the fabric domain.
module croaker_wge #(
  parameter int COLUMNS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_data,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic         drain_last,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Only four columns are specified; three needs its own arithmetic order first.
  if (COLUMNS != 4) begin : g_columns_check
    $error("croaker_wge: COLUMNS must be 4");
  end

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // Core reset
  logic core_rst;
  logic port_rst;

  core_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst),
    .port_rst  (port_rst)
  );

  // First-row clock gates
  logic loader_clock_request;
  logic front_clock_request;
  logic array_clock_request;
  logic partial_clock_request;
  logic loader_gclk;
  logic front_gclk;
  logic array_gclk;
  logic partial_gclk;

  clock_gate u_gate_loader (
    .clk         (core_clk),
    .enable      (loader_clock_request | core_rst),
    .test_enable (scan_en),
    .gclk        (loader_gclk)
  );

  clock_gate u_gate_front (
    .clk         (core_clk),
    .enable      (front_clock_request | core_rst),
    .test_enable (scan_en),
    .gclk        (front_gclk)
  );

  clock_gate u_gate_array (
    .clk         (core_clk),
    .enable      (array_clock_request | core_rst),
    .test_enable (scan_en),
    .gclk        (array_gclk)
  );

  clock_gate u_gate_partial (
    .clk         (core_clk),
    .enable      (partial_clock_request | core_rst),
    .test_enable (scan_en),
    .gclk        (partial_gclk)
  );

  // Control and crossings
  logic        engine_enable;
  logic        core_busy;
  logic        event_valid;
  logic        event_group_end;
  logic [15:0] event_tag;
  logic [15:0] event_pass_cycles;
  logic        event_queue_full;

  assign core_busy = loader_clock_request | front_clock_request | array_clock_request | partial_clock_request;

  control u_control (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .test_mode         (test_mode),
    .engine_enable     (engine_enable),
    .core_busy         (core_busy),
    .event_valid       (event_valid),
    .event_group_end   (event_group_end),
    .event_tag         (event_tag),
    .event_pass_cycles (event_pass_cycles),
    .event_queue_full  (event_queue_full)
  );

  // Tile loader write side
  logic         feature_we;
  logic         feature_half;
  logic [7:0]   feature_waddr;
  logic [31:0]  feature_wdata_0;
  logic [31:0]  feature_wdata_1;
  logic         gradient_we;
  logic         gradient_half;
  logic [7:0]   gradient_waddr;
  logic [31:0]  gradient_wdata;
  logic         mask_we;
  logic         mask_half;
  logic [4:0]   mask_waddr;
  logic [255:0] mask_wdata;
  logic         kmap_we;
  logic         kmap_half;
  logic [10:0]  kmap_waddr;
  logic [38:0]  kmap_wdata;

  // Tile descriptors
  logic [1:0]   tile_full;
  logic [1:0]   tile_release;
  logic         desc_half;
  logic         desc_group_end;
  logic [15:0]  desc_tag;
  logic [12:0]  desc_pairs;
  logic [4:0]   desc_offsets;
  logic [4:0]   order_index;
  logic [4:0]   order_offset;
  logic [12:0]  order_base;

  tile_loader u_loader (
    .clk             (core_clk),
    .gclk            (loader_gclk),
    .rst             (core_rst),
    .port_rst        (port_rst),
    .engine_enable   (engine_enable),
    .clock_request   (loader_clock_request),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_data       (fill_data),
    .feature_we      (feature_we),
    .feature_half    (feature_half),
    .feature_waddr   (feature_waddr),
    .feature_wdata_0 (feature_wdata_0),
    .feature_wdata_1 (feature_wdata_1),
    .gradient_we     (gradient_we),
    .gradient_half   (gradient_half),
    .gradient_waddr  (gradient_waddr),
    .gradient_wdata  (gradient_wdata),
    .mask_we         (mask_we),
    .mask_half       (mask_half),
    .mask_waddr      (mask_waddr),
    .mask_wdata      (mask_wdata),
    .kmap_we         (kmap_we),
    .kmap_half       (kmap_half),
    .kmap_waddr      (kmap_waddr),
    .kmap_wdata      (kmap_wdata),
    .tile_full       (tile_full),
    .tile_release    (tile_release),
    .desc_half       (desc_half),
    .desc_group_end  (desc_group_end),
    .desc_tag        (desc_tag),
    .desc_pairs      (desc_pairs),
    .desc_offsets    (desc_offsets),
    .order_index     (order_index),
    .order_offset    (order_offset),
    .order_base      (order_base)
  );

  // Tile buffer read side
  logic         mask_re;
  logic         mask_rhalf;
  logic [4:0]   mask_raddr;
  logic [255:0] mask_rdata;
  logic         kmap_re;
  logic         kmap_rhalf;
  logic [10:0]  kmap_raddr;
  logic [38:0]  kmap_rdata;
  logic         gradient_re;
  logic         gradient_rhalf;
  logic [7:0]   gradient_raddr;
  logic [31:0]  gradient_rdata;
  logic         feature_re;
  logic         feature_rhalf;
  logic         feature_rbank;
  logic [7:0]   feature_raddr;
  logic [31:0]  feature_rdata;

  tile_buffers u_buffers (
    .clk             (core_clk),
    .feature_we      (feature_we),
    .feature_half    (feature_half),
    .feature_waddr   (feature_waddr),
    .feature_wdata_0 (feature_wdata_0),
    .feature_wdata_1 (feature_wdata_1),
    .gradient_we     (gradient_we),
    .gradient_half   (gradient_half),
    .gradient_waddr  (gradient_waddr),
    .gradient_wdata  (gradient_wdata),
    .mask_we         (mask_we),
    .mask_half       (mask_half),
    .mask_waddr      (mask_waddr),
    .mask_wdata      (mask_wdata),
    .kmap_we         (kmap_we),
    .kmap_half       (kmap_half),
    .kmap_waddr      (kmap_waddr),
    .kmap_wdata      (kmap_wdata),
    .mask_re         (mask_re),
    .mask_rhalf      (mask_rhalf),
    .mask_raddr      (mask_raddr),
    .mask_rdata      (mask_rdata),
    .kmap_re         (kmap_re),
    .kmap_rhalf      (kmap_rhalf),
    .kmap_raddr      (kmap_raddr),
    .kmap_rdata      (kmap_rdata),
    .gradient_re     (gradient_re),
    .gradient_rhalf  (gradient_rhalf),
    .gradient_raddr  (gradient_raddr),
    .gradient_rdata  (gradient_rdata),
    .feature_re      (feature_re),
    .feature_rhalf   (feature_rhalf),
    .feature_rbank   (feature_rbank),
    .feature_raddr   (feature_raddr),
    .feature_rdata   (feature_rdata)
  );

  // Scanner issue stream (S0)
  logic        issue_valid;
  logic        issue_token;
  logic        issue_half;
  logic [4:0]  issue_offset;
  logic [7:0]  issue_voxel;
  logic [12:0] issue_pair;
  logic        issue_first;
  logic        issue_second;
  logic        issue_odd;
  logic        issue_last;
  logic        issue_set;
  logic        issue_group_end;
  logic [15:0] issue_tag;
  logic [15:0] issue_pass_cycles;
  logic [1:0]  set_drained;
  logic        gather_busy;

  mask_scanner u_scanner (
    .clk               (front_gclk),
    .rst               (core_rst),
    .tile_full         (tile_full),
    .tile_release      (tile_release),
    .desc_half         (desc_half),
    .desc_group_end    (desc_group_end),
    .desc_tag          (desc_tag),
    .desc_pairs        (desc_pairs),
    .desc_offsets      (desc_offsets),
    .order_index       (order_index),
    .order_offset      (order_offset),
    .order_base        (order_base),
    .mask_re           (mask_re),
    .mask_rhalf        (mask_rhalf),
    .mask_raddr        (mask_raddr),
    .mask_rdata        (mask_rdata),
    .set_drained       (set_drained),
    .gather_busy       (gather_busy),
    .event_valid       (event_valid),
    .event_queue_full  (event_queue_full),
    .clock_request     (front_clock_request),
    .issue_valid       (issue_valid),
    .issue_token       (issue_token),
    .issue_half        (issue_half),
    .issue_offset      (issue_offset),
    .issue_voxel       (issue_voxel),
    .issue_pair        (issue_pair),
    .issue_first       (issue_first),
    .issue_second      (issue_second),
    .issue_odd         (issue_odd),
    .issue_last        (issue_last),
    .issue_set         (issue_set),
    .issue_group_end   (issue_group_end),
    .issue_tag         (issue_tag),
    .issue_pass_cycles (issue_pass_cycles)
  );

  // Operand stream (S3)
  logic        op_valid;
  logic [31:0] op_feature;
  logic [31:0] op_gradient;
  logic        op_first;
  logic        op_second;
  logic        op_odd;
  logic        op_last;
  logic [4:0]  op_offset;
  logic        op_set;
  logic        op_token;
  logic        op_group_end;
  logic [15:0] op_tag;
  logic [15:0] op_pass_cycles;

  operand_gather u_gather (
    .clk               (front_gclk),
    .rst               (core_rst),
    .issue_valid       (issue_valid),
    .issue_token       (issue_token),
    .issue_half        (issue_half),
    .issue_offset      (issue_offset),
    .issue_voxel       (issue_voxel),
    .issue_pair        (issue_pair),
    .issue_first       (issue_first),
    .issue_second      (issue_second),
    .issue_odd         (issue_odd),
    .issue_last        (issue_last),
    .issue_set         (issue_set),
    .issue_group_end   (issue_group_end),
    .issue_tag         (issue_tag),
    .issue_pass_cycles (issue_pass_cycles),
    .kmap_re           (kmap_re),
    .kmap_rhalf        (kmap_rhalf),
    .kmap_raddr        (kmap_raddr),
    .kmap_rdata        (kmap_rdata),
    .gradient_re       (gradient_re),
    .gradient_rhalf    (gradient_rhalf),
    .gradient_raddr    (gradient_raddr),
    .gradient_rdata    (gradient_rdata),
    .feature_re        (feature_re),
    .feature_rhalf     (feature_rhalf),
    .feature_rbank     (feature_rbank),
    .feature_raddr     (feature_raddr),
    .feature_rdata     (feature_rdata),
    .busy              (gather_busy),
    .op_valid          (op_valid),
    .op_feature        (op_feature),
    .op_gradient       (op_gradient),
    .op_first          (op_first),
    .op_second         (op_second),
    .op_odd            (op_odd),
    .op_last           (op_last),
    .op_offset         (op_offset),
    .op_set            (op_set),
    .op_token          (op_token),
    .op_group_end      (op_group_end),
    .op_tag            (op_tag),
    .op_pass_cycles    (op_pass_cycles)
  );

  // Merged sums of each offset
  logic         sum_valid;
  logic [511:0] sum_data;
  logic [4:0]   sum_offset;
  logic         sum_set;
  logic         token_valid;
  logic         token_set;
  logic         token_group_end;
  logic [15:0]  token_tag;
  logic [15:0]  token_pass_cycles;

  mac_array #(
    .COLUMNS (COLUMNS)
  ) u_array (
    .clk               (array_gclk),
    .rst               (core_rst),
    .op_valid          (op_valid),
    .op_feature        (op_feature),
    .op_gradient       (op_gradient),
    .op_first          (op_first),
    .op_second         (op_second),
    .op_odd            (op_odd),
    .op_last           (op_last),
    .op_offset         (op_offset),
    .op_set            (op_set),
    .op_token          (op_token),
    .op_group_end      (op_group_end),
    .op_tag            (op_tag),
    .op_pass_cycles    (op_pass_cycles),
    .clock_request     (array_clock_request),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data),
    .sum_offset        (sum_offset),
    .sum_set           (sum_set),
    .token_valid       (token_valid),
    .token_set         (token_set),
    .token_group_end   (token_group_end),
    .token_tag         (token_tag),
    .token_pass_cycles (token_pass_cycles)
  );

  partial_unit u_partial (
    .clk               (partial_gclk),
    .rst               (core_rst),
    .port_rst          (port_rst),
    .sum_valid         (sum_valid),
    .sum_data          (sum_data),
    .sum_offset        (sum_offset),
    .sum_set           (sum_set),
    .token_valid       (token_valid),
    .token_set         (token_set),
    .token_group_end   (token_group_end),
    .token_tag         (token_tag),
    .token_pass_cycles (token_pass_cycles),
    .clock_request     (partial_clock_request),
    .set_drained       (set_drained),
    .event_valid       (event_valid),
    .event_group_end   (event_group_end),
    .event_tag         (event_tag),
    .event_pass_cycles (event_pass_cycles),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready),
    .drain_data        (drain_data),
    .drain_last        (drain_last)
  );

endmodule
