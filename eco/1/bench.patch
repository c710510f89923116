--- a/tb/croaker_wge_tb.sv
+++ b/tb/croaker_wge_tb.sv
@@ -33,7 +33,7 @@
   localparam logic [11:0] ADDR_GROUPS_DONE = 12'h014;
   localparam logic [11:0] ADDR_LAST_PASS_CYCLES = 12'h018;
   localparam logic [11:0] ADDR_LAST_TILE_TAG = 12'h01C;
-  localparam logic [31:0] ID_VALUE = 32'h5747_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5747_4502;
 
   localparam logic [31:0] STATUS_IN_RESET = 4'b0001;
   localparam logic [31:0] STATUS_BUSY = 4'b0010;
@@ -1186,6 +1186,7 @@
     longint fill_mark;
     int pairs;
     logic [11:0] unmapped [5];
+    logic [11:0] read_only [6];
 
     // Reset values
     check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
@@ -1210,6 +1211,105 @@
     end
     check_register(ADDR_CONTROL, 32'h0, 32'h3, "CONTROL after unmapped writes");
 
+    // ERROR bit 1, set by the read-only writes above
+    check_register(ADDR_ERROR, 32'h2, 32'hFFFF_FFFF, "ERROR after read-only writes");
+    ahb_write(ADDR_ERROR, 32'h0);
+    check_register(ADDR_ERROR, 32'h2, 32'hFFFF_FFFF, "ERROR after writing 0 to bit 1");
+    ahb_write(ADDR_ERROR, 32'h2);
+    check_register(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after writing 1 to bit 1");
+
+    // Each read-only register in turn sets bit 1 and nothing else
+    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_TILES_DONE, ADDR_GROUPS_DONE, ADDR_LAST_PASS_CYCLES, ADDR_LAST_TILE_TAG};
+    foreach (read_only[index]) begin
+      ahb_read(read_only[index], value);
+      ahb_write(read_only[index], ~value);
+      check_register(ADDR_ERROR, 32'h2, 32'hFFFF_FFFF, $sformatf("ERROR after a write to %h", read_only[index]));
+      check_register(read_only[index], value, 32'hFFFF_FFFF, $sformatf("read-only %h after its write", read_only[index]));
+      check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a read-only write");
+      check_register(ADDR_CONTROL, 32'h0, 32'h3, "CONTROL after a read-only write");
+      check_register(ADDR_STATUS, STATUS_IDLE, 32'hF, "STATUS after a read-only write");
+      check_counters(0, 0, 16'h0);
+      ahb_write(ADDR_ERROR, 32'h2);
+      check_register(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after clearing bit 1");
+    end
+
+    // Transfers that leave bit 1 alone
+    ahb_write(ADDR_CONTROL, 32'h0);
+    ahb_write(ADDR_ERROR, 32'h0);
+    ahb_write(12'h100, 32'h0);
+    ahb_write(12'h808, 32'h0);
+    ahb_write(12'hFF0, 32'h0);
+    foreach (read_only[index]) begin
+      ahb_read(read_only[index], value);
+    end
+    ahb_count = 0;
+    ahb_request(1'b1, ADDR_ID, 32'h0, 3'd2, 1'b0);
+    ahb_request(1'b1, ADDR_STATUS, 32'h0, 3'd2, 1'b1, TRANS_IDLE);
+    ahb_run();
+    check_register(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after writes that leave bit 1 alone");
+    check_error_access(1'b1, ADDR_TILES_DONE, 3'd0, 32'h0);
+    check_error_access(1'b1, ADDR_LAST_TILE_TAG + 12'd2, 3'd2, 32'h0);
+    check_register(ADDR_ERROR, 32'h1, 32'hFFFF_FFFF, "ERROR after unsupported writes to read-only registers");
+    ahb_write(ADDR_ERROR, 32'h1);
+
+    // Reads of ERROR directly behind a read-only write and behind writes of 0, 0x1, 0x2 and 0x3
+    ahb_count = 0;
+    ahb_request(1'b1, ADDR_LAST_TILE_TAG, 32'hFFFF);
+    ahb_request(1'b0, ADDR_ERROR, 32'h0);
+    ahb_request(1'b0, ADDR_ID, 32'h0, 3'd0);
+    ahb_request(1'b1, ADDR_ERROR, 32'h0);
+    ahb_request(1'b0, ADDR_ERROR, 32'h0);
+    ahb_request(1'b1, ADDR_ERROR, 32'h1);
+    ahb_request(1'b0, ADDR_ERROR, 32'h0);
+    ahb_request(1'b0, ADDR_ID, 32'h0, 3'd1);
+    ahb_request(1'b1, ADDR_ERROR, 32'h2);
+    ahb_request(1'b0, ADDR_ERROR, 32'h0);
+    ahb_request(1'b1, ADDR_GROUPS_DONE, 32'h1);
+    ahb_request(1'b1, ADDR_ERROR, 32'h3);
+    ahb_request(1'b0, ADDR_ERROR, 32'h0);
+    ahb_run();
+    for (int k = 0; k < 13; k++) begin
+      if (ahb_list_error[k] !== (k == 2 || k == 7)) begin
+        fail($sformatf("response %0d wrong in the ERROR write and read sequence", k));
+      end
+    end
+    if (ahb_list_rdata[1] !== 32'h2 || ahb_list_rdata[4] !== 32'h3 || ahb_list_rdata[6] !== 32'h2 ||
+        ahb_list_rdata[9] !== 32'h1 || ahb_list_rdata[12] !== 32'h0) begin
+      fail($sformatf("ERROR reads behind writes return %h %h %h %h %h", ahb_list_rdata[1], ahb_list_rdata[4],
+                     ahb_list_rdata[6], ahb_list_rdata[9], ahb_list_rdata[12]));
+    end
+
+    // A set meeting a clear of the same bit in one cycle: the set wins
+    ahb_count = 0;
+    ahb_request(1'b1, ADDR_ID, 32'h0);
+    ahb_request(1'b1, ADDR_ERROR, 32'h2);
+    ahb_request(1'b1, ADDR_STATUS, 32'h0);
+    ahb_request(1'b0, ADDR_ERROR, 32'h0);
+    ahb_request(1'b1, ADDR_ERROR, 32'h3);
+    ahb_request(1'b1, ADDR_TILES_DONE, 32'h0);
+    ahb_request(1'b0, ADDR_ERROR, 32'h0);
+    ahb_request(1'b1, ADDR_ERROR, 32'h3);
+    ahb_request(1'b0, ADDR_CONTROL, 32'h0, 3'd0);
+    ahb_request(1'b0, ADDR_ERROR, 32'h0);
+    ahb_request(1'b1, ADDR_ERROR, 32'h1);
+    ahb_request(1'b0, ADDR_ERROR, 32'h0, 3'd0);
+    ahb_request(1'b0, ADDR_ERROR, 32'h0);
+    ahb_run();
+    for (int k = 0; k < 13; k++) begin
+      if (ahb_list_error[k] !== (k == 8 || k == 11)) begin
+        fail($sformatf("response %0d wrong in the set against clear sequence", k));
+      end
+    end
+    if (ahb_list_rdata[3] !== 32'h2 || ahb_list_rdata[6] !== 32'h2 || ahb_list_rdata[9] !== 32'h1 ||
+        ahb_list_rdata[12] !== 32'h1) begin
+      fail($sformatf("ERROR reads after a set met a clear return %h %h %h %h", ahb_list_rdata[3], ahb_list_rdata[6],
+                     ahb_list_rdata[9], ahb_list_rdata[12]));
+    end
+    check_register(ADDR_ERROR, 32'h1, 32'hFFFF_FFFF, "ERROR after a set met a clear");
+    ahb_write(ADDR_ERROR, 32'h3);
+    check_register(ADDR_CONTROL, 32'h0, 32'h3, "CONTROL after the ERROR sequences");
+    check_counters(0, 0, 16'h0);
+
     // Deselected and idle transfers do nothing
     ahb_count = 0;
     ahb_request(1'b1, ADDR_CONTROL, 32'h1, 3'd2, 1'b0);
@@ -1321,6 +1421,17 @@
     wait_fabric(8);
     check_register(ADDR_STATUS, STATUS_IN_RESET, 32'h7, "STATUS in core reset");
     ahb_count = 0;
+    ahb_request(1'b1, ADDR_LAST_TILE_TAG, 32'hFFFF_FFFF);
+    ahb_request(1'b0, ADDR_ERROR, 32'h0);
+    ahb_run();
+    if (core_rst_n !== 1'b0) begin
+      fail("core reset ended before the read-only write");
+    end
+    if (ahb_list_error[0] || ahb_list_rdata[1] !== 32'h2) begin
+      fail($sformatf("ERROR reads %h after a read-only write in core reset", ahb_list_rdata[1]));
+    end
+    ahb_write(ADDR_ERROR, 32'h2);
+    ahb_count = 0;
     ahb_request(1'b1, ADDR_CONTROL, 32'h0);
     ahb_request(1'b0, ADDR_CONTROL, 32'h0);
     ahb_request(1'b1, ADDR_CONTROL, 32'h1);
@@ -1338,6 +1449,40 @@
     wait_drained(20000);
     wait_fabric(40);
     check_counters(3, 3, tile_tags[5]);
+
+    // Bit 1 set before a fabric reset, then read-only writes in every cycle of the reset
+    ahb_write(ADDR_ID, 32'h0);
+    check_register(ADDR_ERROR, 32'h2, 32'hFFFF_FFFF, "ERROR before the fabric reset");
+    @(negedge fabric_clk);
+    fabric_reset_assert();
+    ahb_count = 0;
+    foreach (read_only[index]) begin
+      ahb_request(1'b1, read_only[index], 32'hFFFF_FFFF);
+    end
+    fork
+      ahb_run(1'b1);
+      fabric_reset_release(6);
+    join
+    check_register(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR after read-only writes in fabric reset");
+    check_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after read-only writes in fabric reset");
+    check_register(ADDR_CONTROL, 32'h0, 32'h3, "CONTROL after read-only writes in fabric reset");
+    check_counters(0, 0, 16'h0);
+
+    // A read-only write in the first cycle after a fabric reset, ERROR read directly behind it
+    @(negedge fabric_clk);
+    fabric_reset_assert();
+    fabric_reset_release(4);
+    ahb_count = 0;
+    ahb_request(1'b1, ADDR_TILES_DONE, 32'hFFFF_FFFF);
+    ahb_request(1'b0, ADDR_ERROR, 32'h0);
+    ahb_request(1'b0, ADDR_TILES_DONE, 32'h0);
+    ahb_run(1'b1);
+    if (ahb_list_error[0] || ahb_list_rdata[1] !== 32'h2 || ahb_list_rdata[2] !== 32'h0) begin
+      fail($sformatf("read-only write in the first cycle after fabric reset: ERROR %h, TILES_DONE %h",
+                     ahb_list_rdata[1], ahb_list_rdata[2]));
+    end
+    ahb_write(ADDR_ERROR, 32'h2);
+    check_register(ADDR_ERROR, 32'h0, 32'hFFFF_FFFF, "ERROR at the end");
   endtask
 
   task automatic run_core_reset();
--- a/tests/unit/control/control_tb.sv
+++ b/tests/unit/control/control_tb.sv
@@ -170,10 +170,14 @@
   endtask
 
   // Register model, updated at the edges where the slave acts
-  localparam logic [31:0] ID_VALUE = 32'h5747_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5747_4502;
 
-  logic model_enable = 1'b0;
-  logic model_error = 1'b0;
+  logic       model_enable = 1'b0;
+  logic [1:0] model_error = 2'b00;
+
+  function automatic logic read_only_address(input logic [11:0] addr);
+    return addr[11:5] == 0 && addr[1:0] == 2'd0 && addr[4:2] != 3'd1 && addr[4:2] != 3'd3;
+  endfunction
 
   // Transfer list and bus master
   localparam int MAX_TRANSFERS = 8192;
@@ -199,6 +203,10 @@
   logic   foreign_phase = 1'b0;
   logic   foreign_ready = 1'b1;
 
+  // While set, every cycle without a listed transfer carries an untracked write to a read-only register
+  logic        reset_writes = 1'b0;
+  logic [11:0] read_only_addr [6] = '{12'h000, 12'h008, 12'h010, 12'h014, 12'h018, 12'h01C};
+
   assign ahb_hready = foreign_phase ? foreign_ready : ahb_hreadyout;
 
   function automatic integer push(input logic select, input logic [1:0] trans, input logic write,
@@ -223,7 +231,7 @@
       case (addr[4:2])
         3'd0: value = ID_VALUE;
         3'd1: value = {31'd0, model_enable};
-        3'd3: value = {31'd0, model_error};
+        3'd3: value = {30'd0, model_error};
         default: exact = 1'b0;
       endcase
     end
@@ -231,7 +239,7 @@
 
   task automatic model_fabric_reset();
     model_enable = 1'b0;
-    model_error  = 1'b0;
+    model_error  = 2'b00;
   endtask
 
   always @(posedge fabric_clk) begin : master
@@ -298,8 +306,8 @@
           if (t_addr[data_id][11:5] == 0 && t_addr[data_id][4:2] == 3'd1) begin
             model_enable = t_wdata[data_id][0];
           end
-          if (t_addr[data_id][11:5] == 0 && t_addr[data_id][4:2] == 3'd3 && t_wdata[data_id][0]) begin
-            model_error = 1'b0;
+          if (t_addr[data_id][11:5] == 0 && t_addr[data_id][4:2] == 3'd3) begin
+            model_error = model_error & ~t_wdata[data_id][1:0];
           end
         end
         else begin
@@ -322,9 +330,13 @@
           data_id    = address_id;
           data_cycle = 0;
           if (t_select[address_id]) begin
+            // The data phase above has already applied any clear, so a set at this edge wins
             if (t_size[address_id] != 3'd2 || t_addr[address_id][1:0] != 2'd0) begin
               t_error[address_id] = 1'b1;
-              model_error = 1'b1;
+              model_error[0] = 1'b1;
+            end
+            else if (t_write[address_id] && read_only_address(t_addr[address_id])) begin
+              model_error[1] = 1'b1;
             end
             else if (!t_write[address_id]) begin
               model_read(t_addr[address_id], value, exact);
@@ -353,6 +365,13 @@
       ahb_haddr  <= t_addr[address_id];
       ahb_hsize  <= t_size[address_id];
     end
+    else if (reset_writes) begin
+      ahb_hsel   <= 1'b1;
+      ahb_htrans <= 2'b10;
+      ahb_hwrite <= 1'b1;
+      ahb_haddr  <= read_only_addr[fabric_edge % 6];
+      ahb_hsize  <= 3'd2;
+    end
     else begin
       ahb_hsel   <= random_word() % 2;
       ahb_htrans <= 2'd0;
@@ -774,6 +793,19 @@
     end
   endtask
 
+  // Sets ERROR bits from zero: bit 0 by a misaligned read, bit 1 by a write to ID
+  task automatic set_error(input logic [1:0] bits);
+    integer id;
+    if (bits[0]) begin
+      id = push(1'b1, 2'b10, 1'b0, 12'h001, 3'd2, 32'd0);
+      wait_done(id);
+    end
+    if (bits[1]) begin
+      write_register(12'h000, 32'd0);
+    end
+    expect_register(12'h00C, {30'd0, bits}, "ERROR before a case");
+  endtask
+
   // Random reads and writes of every kind
   task automatic random_traffic(input integer count);
     integer n;
@@ -819,6 +851,9 @@
 
   logic [31:0] data;
   integer      step;
+  logic [11:0] unlisted_addr [6] = '{12'h020, 12'h03C, 12'h100, 12'h108, 12'h810, 12'hFFC};
+  logic [1:0]  meet_before [6] = '{2'b10, 2'b11, 2'b01, 2'b01, 2'b11, 2'b10};
+  logic [31:0] meet_after [6] = '{32'h2, 32'h2, 32'h2, 32'h1, 32'h1, 32'h1};
   integer      held_cycles;
   integer      id_a;
   integer      id_b;
@@ -883,6 +918,9 @@
     expect_register(12'h008, 32'h0000_000C, "STATUS after write");
     expect_register(12'h010, 32'd0, "TILES_DONE after write");
     expect_register(12'h004, 32'd1, "CONTROL after unlisted write");
+    expect_register(12'h00C, 32'h0000_0002, "ERROR after read-only writes");
+    write_register(12'h00C, 32'h0000_0002);
+    expect_register(12'h00C, 32'd0, "ERROR after clearing bit 1");
 
     // Back-to-back write then read of the same register
     id_a = push(1'b1, 2'b10, 1'b1, 12'h004, 3'd2, 32'd0);
@@ -965,6 +1003,114 @@
       fail("event_queue_full never held back an event");
     end
 
+    // ERROR bit 1 from each read-only register in turn, with nothing else changed
+    for (step = 0; step < 6; step = step + 1) begin
+      read_register(read_only_addr[step], data);
+      id_a = push(1'b1, 2'b10, 1'b1, read_only_addr[step], 3'd2, ~data);
+      wait_done(id_a);
+      if (t_error[id_a]) begin
+        fail("read-only write answered with ERROR");
+      end
+      expect_register(12'h00C, 32'h0000_0002, $sformatf("ERROR after a write to 0x%03h", read_only_addr[step]));
+      expect_register(read_only_addr[step], data, "read-only register after its write");
+      expect_register(12'h000, ID_VALUE, "ID after a read-only write");
+      expect_register(12'h004, 32'd1, "CONTROL after a read-only write");
+      expect_register(12'h008, 32'h0000_000C, "STATUS after a read-only write");
+      check_counters("read-only write");
+      if (engine_enable !== 1'b1) begin
+        fail("engine_enable changed by a read-only write");
+      end
+      write_register(12'h00C, 32'h0000_0002);
+      expect_register(12'h00C, 32'd0, "ERROR after clearing bit 1");
+    end
+
+    // Transfers that leave bit 1 alone
+    write_register(12'h004, 32'd1);
+    write_register(12'h00C, 32'h0000_0000);
+    write_register(12'h00C, 32'hFFFF_FFFD);
+    foreach (unlisted_addr[index]) begin
+      write_register(unlisted_addr[index], 32'hFFFF_FFFF);
+    end
+    for (step = 0; step < 6; step = step + 1) begin
+      read_register(read_only_addr[step], data);
+    end
+    id_a = push(1'b0, 2'b10, 1'b1, 12'h000, 3'd2, 32'd0);
+    id_b = push(1'b1, 2'b00, 1'b1, 12'h008, 3'd2, 32'd0);
+    id_c = push(1'b1, 2'b01, 1'b1, 12'h010, 3'd2, 32'd0);
+    id_d = push(1'b1, 2'b10, 1'b1, 12'h014, 3'd1, 32'd0);
+    wait_done(id_d);
+    expect_register(12'h00C, 32'h0000_0001, "ERROR after writes that leave bit 1 alone");
+    id_a = push(1'b1, 2'b10, 1'b1, 12'h018, 3'd0, 32'd0);
+    id_b = push(1'b1, 2'b10, 1'b1, 12'h01D, 3'd2, 32'd0);
+    id_c = push(1'b1, 2'b11, 1'b1, 12'h002, 3'd2, 32'd0);
+    id_d = push(1'b1, 2'b10, 1'b1, 12'h008, 3'd3, 32'd0);
+    wait_done(id_d);
+    if (!t_error[id_a] || !t_error[id_b] || !t_error[id_c] || !t_error[id_d]) begin
+      fail("unsupported writes to read-only registers were not all answered with ERROR");
+    end
+    expect_register(12'h00C, 32'h0000_0001, "ERROR after unsupported writes to read-only registers");
+    check_counters("unsupported writes");
+    write_register(12'h00C, 32'h0000_0001);
+    expect_register(12'h00C, 32'd0, "ERROR after clearing bit 0");
+
+    // A read of ERROR directly behind a read-only write
+    id_a = push(1'b1, 2'b10, 1'b1, 12'h014, 3'd2, 32'hFFFF_FFFF);
+    id_b = push(1'b1, 2'b11, 1'b0, 12'h00C, 3'd2, 32'd0);
+    wait_done(id_b);
+    if (t_rdata[id_b] !== 32'h0000_0002) begin
+      fail($sformatf("ERROR read directly after a read-only write returned 0x%08h", t_rdata[id_b]));
+    end
+
+    // Writing 0 keeps both bits, then 0x1, 0x2 and 0x3 each with a read directly behind
+    id_a = push(1'b1, 2'b10, 1'b0, 12'h006, 3'd2, 32'd0);
+    id_b = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, 32'd0);
+    id_c = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, 32'hFFFF_FFFC);
+    id_d = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
+    wait_done(id_d);
+    if (t_rdata[id_d] !== 32'h0000_0003) begin
+      fail($sformatf("ERROR after writing 0 to both bits returned 0x%08h", t_rdata[id_d]));
+    end
+    id_a = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, 32'h0000_0001);
+    id_b = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
+    wait_done(id_b);
+    if (t_rdata[id_b] !== 32'h0000_0002) begin
+      fail($sformatf("ERROR after writing 0x1 returned 0x%08h", t_rdata[id_b]));
+    end
+    expect_register(12'h00C, 32'h0000_0002, "ERROR bit 1 kept by writing 0x1");
+    id_a = push(1'b1, 2'b10, 1'b0, 12'h00D, 3'd2, 32'd0);
+    id_b = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, 32'h0000_0002);
+    id_c = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
+    wait_done(id_c);
+    if (t_rdata[id_c] !== 32'h0000_0001) begin
+      fail($sformatf("ERROR after writing 0x2 returned 0x%08h", t_rdata[id_c]));
+    end
+    expect_register(12'h00C, 32'h0000_0001, "ERROR bit 0 kept by writing 0x2");
+    id_a = push(1'b1, 2'b10, 1'b1, 12'h000, 3'd2, 32'd0);
+    id_b = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, 32'h0000_0003);
+    id_c = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
+    wait_done(id_c);
+    if (t_rdata[id_c] !== 32'd0) begin
+      fail($sformatf("ERROR after writing 0x3 returned 0x%08h", t_rdata[id_c]));
+    end
+    expect_register(12'h00C, 32'd0, "ERROR after writing 0x3");
+
+    // A set meeting a clear in one cycle: the set wins, read-only writes first, then unsupported transfers
+    for (step = 0; step < 6; step = step + 1) begin
+      set_error(meet_before[step]);
+      id_a = push(1'b1, 2'b10, 1'b1, 12'h00C, 3'd2, {30'd0, meet_before[step]});
+      id_b = push(1'b1, 2'b10, 1'b1, read_only_addr[step], (step < 3) ? 3'd2 : 3'd0, 32'hFFFF_FFFF);
+      id_c = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
+      wait_done(id_c);
+      if (t_edge[id_b] != t_edge[id_a] + 1) begin
+        fail("set did not meet the clear");
+      end
+      if (t_rdata[id_c] !== meet_after[step]) begin
+        fail($sformatf("set against clear %0d: ERROR read 0x%08h directly after", step, t_rdata[id_c]));
+      end
+      expect_register(12'h00C, meet_after[step], $sformatf("set against clear %0d", step));
+      write_register(12'h00C, 32'h0000_0003);
+    end
+
     // Counter clear keeps the last tile registers
     write_register(12'h004, 32'h0000_0003);
     expect_register(12'h004, 32'd1, "CONTROL after clear");
@@ -1015,6 +1161,43 @@
     expected_tag    = 16'd0;
     expected_pass   = 16'd0;
     check_counters("after fabric reset");
+
+    // Bit 1 set before a fabric reset, then read-only writes in every cycle of the reset
+    write_register(12'h010, 32'hFFFF_FFFF);
+    expect_register(12'h00C, 32'h0000_0002, "ERROR before the fabric reset");
+    reset_writes = 1'b1;
+    fork
+      fabric_reset_pulse(4);
+      begin
+        @(posedge fabric_rst_n);
+        reset_writes = 1'b0;
+      end
+    join
+    fabric_cycles(2);
+    expect_register(12'h00C, 32'd0, "ERROR after read-only writes during fabric reset");
+    expect_register(12'h000, ID_VALUE, "ID after read-only writes during fabric reset");
+    expect_register(12'h004, 32'd0, "CONTROL after read-only writes during fabric reset");
+    check_counters("read-only writes during fabric reset");
+
+    // A read-only write in the first cycle after a fabric reset, with ERROR read directly behind it
+    fork
+      fabric_reset_pulse(4);
+      begin
+        @(negedge fabric_rst_n);
+        id_a = push(1'b1, 2'b10, 1'b1, 12'h000, 3'd2, 32'd0);
+        id_b = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
+      end
+    join
+    wait_done(id_b);
+    if (t_edge[id_a] != fabric_release_edge + 1) begin
+      fail("read-only write not in the first fabric cycle after the fabric reset");
+    end
+    if (t_rdata[id_b] !== 32'h0000_0002) begin
+      fail($sformatf("ERROR read 0x%08h after a read-only write in the first cycle after fabric reset", t_rdata[id_b]));
+    end
+    expect_register(12'h000, ID_VALUE, "ID after a write in the first cycle");
+    check_counters("write in the first cycle after fabric reset");
+    write_register(12'h00C, 32'h0000_0002);
     write_register(12'h004, 32'd1);
 
     // Core reset alone keeps the registers and shows in STATUS
@@ -1042,6 +1225,26 @@
     core_busy = 1'b0;
     check_counters("after core reset");
 
+    // A read-only write while the core is in reset sets bit 1 as at any other time
+    fork
+      core_reset_pulse(40);
+      begin
+        @(posedge core_rst);
+        id_a = push(1'b1, 2'b10, 1'b1, 12'h018, 3'd2, 32'hFFFF_FFFF);
+        id_b = push(1'b1, 2'b10, 1'b0, 12'h00C, 3'd2, 32'd0);
+        wait_done(id_b);
+        if (core_rst_n !== 1'b0) begin
+          fail("core reset ended before the read-only write was done");
+        end
+        if (t_rdata[id_b] !== 32'h0000_0002) begin
+          fail($sformatf("ERROR read 0x%08h after a read-only write in core reset", t_rdata[id_b]));
+        end
+      end
+    join
+    expect_register(12'h00C, 32'h0000_0002, "ERROR after a read-only write in core reset");
+    check_counters("read-only write in core reset");
+    write_register(12'h00C, 32'h0000_0002);
+
     // An event and a register access in the first cycle after a core reset
     fork
       core_reset_pulse(16);
