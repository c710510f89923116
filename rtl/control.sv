// Register file behind an AHB-Lite slave on fabric_clk, and its crossings to the core.
// A write lands at the end of its data phase, and a read is registered at the end of
// its address phase, taking the write data when it follows a write to the same register.
// Tile events wait in a two-entry queue on core_clk and cross one at a time by a
// four-phase request and acknowledge handshake, and the fabric side counts them.
// The scanner holds its token while the queue is full, so an event always finds room.
module control (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are served alike, and only the low two data bits are stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        test_mode,
  output logic        engine_enable,
  input  logic        core_busy,
  input  logic        event_valid,
  input  logic        event_group_end,
  input  logic [15:0] event_tag,
  input  logic [15:0] event_pass_cycles,
  output logic        event_queue_full
);

  localparam logic [31:0] ID_VALUE = 32'h5747_4502;

  localparam logic [2:0] INDEX_ID               = 3'd0;
  localparam logic [2:0] INDEX_CONTROL          = 3'd1;
  localparam logic [2:0] INDEX_STATUS           = 3'd2;
  localparam logic [2:0] INDEX_ERROR            = 3'd3;
  localparam logic [2:0] INDEX_TILES_DONE       = 3'd4;
  localparam logic [2:0] INDEX_GROUPS_DONE      = 3'd5;
  localparam logic [2:0] INDEX_LAST_PASS_CYCLES = 3'd6;
  localparam logic [2:0] INDEX_LAST_TILE_TAG    = 3'd7;

  logic fabric_rst;

  assign fabric_rst = ~fabric_rst_n;

  // Address phase decode
  logic       transfer;
  logic       unsupported;
  logic       listed;
  logic [2:0] index;
  logic       read_only;

  assign transfer    = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign unsupported = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  assign listed      = ahb_haddr[11:5] == 7'd0;
  assign index       = ahb_haddr[4:2];
  assign read_only   = (index != INDEX_CONTROL) & (index != INDEX_ERROR);

  // Two-cycle ERROR response
  logic error_first;
  logic error_second;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end
    else begin
      error_first  <= transfer & unsupported;
      error_second <= error_first;
    end
  end

  // fabric_rst_n falls without a clock edge, so the pin itself forces the response
  // to OKAY and ready for the whole reset, including its first cycle.
  assign ahb_hreadyout = ~error_first | fabric_rst;
  assign ahb_hresp     = (error_first | error_second) & fabric_rst_n;

  // Both error flops are already clear when fabric_rst_n rises, so its release never
  // moves these outputs. The constraints cut the pin-to-output path on that basis, and
  // this check holds it in every simulation.
  always_ff @(posedge fabric_clk) begin
    assert (!$past(fabric_rst) || (!error_first && !error_second));
  end

  // Write data phase
  logic       write_pending;
  logic [2:0] write_index;
  logic       control_write;
  logic       error_write;
  logic       clear_counters;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      write_pending <= 1'b0;
    end
    else begin
      write_pending <= transfer & ~unsupported & ahb_hwrite & listed;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (transfer) begin
      write_index <= index;
    end
  end

  assign control_write  = write_pending & (write_index == INDEX_CONTROL);
  assign error_write    = write_pending & (write_index == INDEX_ERROR);
  assign clear_counters = control_write & ahb_hwdata[1];

  // CONTROL and ERROR
  logic enable;
  logic error_flag;
  logic read_only_write;
  logic read_only_flag;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      enable <= 1'b0;
    end
    else if (control_write) begin
      enable <= ahb_hwdata[0];
    end
  end

  // A new error wins over a clear in the same cycle, so that it is never lost
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      error_flag <= 1'b0;
    end
    else if (transfer & unsupported) begin
      error_flag <= 1'b1;
    end
    else if (error_write & ahb_hwdata[0]) begin
      error_flag <= 1'b0;
    end
  end

  // A write to a read-only register keeps its OKAY response and only sets this
  // flag, at the end of its address phase like an ERROR response
  assign read_only_write = transfer & ~unsupported & ahb_hwrite & listed & read_only;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      read_only_flag <= 1'b0;
    end
    else if (read_only_write) begin
      read_only_flag <= 1'b1;
    end
    else if (error_write & ahb_hwdata[1]) begin
      read_only_flag <= 1'b0;
    end
  end

  // Enable into the core
  sync_bit u_sync_enable (
    .clk (core_clk),
    .rst (core_rst),
    .d   (enable),
    .q   (engine_enable)
  );

  // Core status, registered so that each synchronizer starts at a flop
  logic core_reset_flag;
  logic core_busy_flag;

  always_ff @(posedge core_clk) begin
    core_reset_flag <= core_rst;
    core_busy_flag  <= core_busy & ~core_rst;
  end

  logic status_core_reset;
  logic status_busy;
  logic status_enable;
  logic status_idle;

  sync_bit u_sync_core_reset (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (core_reset_flag),
    .q   (status_core_reset)
  );

  sync_bit u_sync_busy (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (core_busy_flag),
    .q   (status_busy)
  );

  sync_bit u_sync_enable_seen (
    .clk (fabric_clk),
    .rst (1'b0),
    .d   (engine_enable),
    .q   (status_enable)
  );

  assign status_idle = ~status_busy & ~status_core_reset;

  // Fabric reset as seen by the core
  logic fabric_reset_synced;
  logic fabric_reset_core;
  logic event_rst;

  sync_bit u_sync_fabric_reset (
    .clk (core_clk),
    .rst (1'b0),
    .d   (fabric_rst),
    .q   (fabric_reset_synced)
  );

  assign fabric_reset_core = test_mode ? fabric_rst : fabric_reset_synced;
  assign event_rst         = core_rst | fabric_reset_core;

  // Event queue
  logic        request;
  logic        acknowledge_core;
  logic        pop;
  logic        head_valid;
  logic        head_group_end;
  logic [15:0] head_tag;
  logic [15:0] head_pass_cycles;
  logic        tail_valid;
  logic        tail_group_end;
  logic [15:0] tail_tag;
  logic [15:0] tail_pass_cycles;
  logic        head_load;
  logic        head_from_tail;
  logic        tail_load;

  assign pop            = request & acknowledge_core;
  assign head_from_tail = pop & tail_valid;
  assign head_load      = head_from_tail | (event_valid & (pop | ~head_valid));
  assign tail_load      = event_valid & head_valid & (pop ? tail_valid : ~tail_valid);

  always_ff @(posedge core_clk) begin
    if (event_rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end
    else begin
      head_valid <= pop ? (tail_valid | event_valid) : (head_valid | event_valid);
      tail_valid <= pop ? (tail_valid & event_valid) : (tail_valid | (head_valid & event_valid));
    end
  end

  // The tail fills only behind a valid head, so it alone marks the queue full
  assign event_queue_full = tail_valid;

  // The head stays put while the request is high, because the fabric samples it then
  always_ff @(posedge core_clk) begin
    if (head_load) begin
      head_group_end   <= head_from_tail ? tail_group_end : event_group_end;
      head_tag         <= head_from_tail ? tail_tag : event_tag;
      head_pass_cycles <= head_from_tail ? tail_pass_cycles : event_pass_cycles;
    end
  end

  always_ff @(posedge core_clk) begin
    if (tail_load) begin
      tail_group_end   <= event_group_end;
      tail_tag         <= event_tag;
      tail_pass_cycles <= event_pass_cycles;
    end
  end

  // Request side of the handshake
  always_ff @(posedge core_clk) begin
    if (event_rst) begin
      request <= 1'b0;
    end
    else if (pop) begin
      request <= 1'b0;
    end
    else if (head_valid & ~acknowledge_core) begin
      request <= 1'b1;
    end
  end

  // Acknowledge side of the handshake
  logic request_fabric;
  logic acknowledge;
  logic event_taken;

  sync_bit u_sync_request (
    .clk (fabric_clk),
    .rst (fabric_rst),
    .d   (request),
    .q   (request_fabric)
  );

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      acknowledge <= 1'b0;
    end
    else begin
      acknowledge <= request_fabric;
    end
  end

  sync_bit u_sync_acknowledge (
    .clk (core_clk),
    .rst (event_rst),
    .d   (acknowledge),
    .q   (acknowledge_core)
  );

  assign event_taken = request_fabric & ~acknowledge;

  // Counters
  logic [31:0] tiles_done;
  logic [31:0] groups_done;
  logic [15:0] last_pass_cycles;
  logic [15:0] last_tile_tag;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst | clear_counters) begin
      tiles_done <= 32'd0;
    end
    else if (event_taken) begin
      tiles_done <= tiles_done + 32'd1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst | clear_counters) begin
      groups_done <= 32'd0;
    end
    else if (event_taken & head_group_end) begin
      groups_done <= groups_done + 32'd1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      last_pass_cycles <= 16'd0;
      last_tile_tag    <= 16'd0;
    end
    else if (event_taken) begin
      last_pass_cycles <= head_pass_cycles;
      last_tile_tag    <= head_tag;
    end
  end

  // Read data, registered at the end of the address phase
  logic [31:0] read_value;
  logic [31:0] read_data;

  always_comb begin
    case (index)
      INDEX_ID:               read_value = ID_VALUE;
      INDEX_CONTROL:          read_value = {31'd0, control_write ? ahb_hwdata[0] : enable};
      INDEX_STATUS:           read_value = {28'd0, status_enable, status_idle, status_busy, status_core_reset};
      INDEX_ERROR:            read_value = {30'd0,
                                            error_write ? read_only_flag & ~ahb_hwdata[1] : read_only_flag,
                                            error_write ? error_flag & ~ahb_hwdata[0] : error_flag};
      INDEX_TILES_DONE:       read_value = tiles_done;
      INDEX_GROUPS_DONE:      read_value = groups_done;
      INDEX_LAST_PASS_CYCLES: read_value = {16'd0, last_pass_cycles};
      INDEX_LAST_TILE_TAG:    read_value = {16'd0, last_tile_tag};
    endcase
  end

  always_ff @(posedge fabric_clk) begin
    if (transfer & ~ahb_hwrite) begin
      read_data <= listed ? read_value : 32'd0;
    end
  end

  assign ahb_hrdata = read_data;

endmodule
