diff -ruN a/rtl/top/rne_control_registers.sv b/rtl/top/rne_control_registers.sv
--- a/rtl/top/rne_control_registers.sv
+++ b/rtl/top/rne_control_registers.sv
@@ -21,7 +21,17 @@
   output logic        weight_write,
   output logic [5:0]  weight_address,
   output logic [27:0] weight_write_data,
-  input  logic [27:0] weight_read_data
+  input  logic [27:0] weight_read_data,
+  output logic [1:0]  state,
+  output logic        request_synced,
+  output logic [2:0]  unsent_rounds,
+  output logic        overflow_next,
+  output logic [31:0] drop_count,
+  output logic [31:0] drop_count_next,
+  input  logic        overflow_eco,
+  input  logic [31:0] drop_count_eco,
+  output logic [31:0] read_data_next,
+  input  logic [31:0] read_data_eco
 );
 
   localparam logic [31:0] ID_VALUE = 32'h524E_0001;
@@ -126,6 +136,20 @@
   assign overflow_clear = register_write && is_status && held_write_data[8];
   assign active = staged || unsent_q != 3'd0;
 
+  // Pass the drop flag and count through the memory test unit
+  always_comb begin
+    overflow_next = overflow_q;
+    if (drop) begin
+      overflow_next = 1'b1;
+    end else if (overflow_clear) begin
+      overflow_next = 1'b0;
+    end
+    drop_count_next = drop_count_q;
+    if (drop && drop_count_q != 32'hFFFF_FFFF) begin
+      drop_count_next = drop_count_q + 32'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       overflow_q <= 1'b0;
@@ -133,17 +157,11 @@
       drop_count_q <= 32'd0;
       unsent_q <= 3'd0;
     end else begin
-      if (drop) begin
-        overflow_q <= 1'b1;
-      end else if (overflow_clear) begin
-        overflow_q <= 1'b0;
-      end
+      overflow_q <= overflow_eco;
       if (round_sent) begin
         round_count_q <= round_count_q + 32'd1;
       end
-      if (drop && drop_count_q != 32'hFFFF_FFFF) begin
-        drop_count_q <= drop_count_q + 32'd1;
-      end
+      drop_count_q <= drop_count_eco;
       if (round_start && !round_sent) begin
         unsent_q <= unsent_q + 3'd1;
       end else if (round_sent && !round_start) begin
@@ -178,12 +196,17 @@
 
   rne_clock_gate u_read_gate (.clk(clk), .enable(read_load), .test_enable(scan_en), .gated_clk(read_clk));
 
+  // Pass the next read data through the memory test unit
+  assign read_data_next = weight_done ? (held_write ? 32'd0 : {4'd0, weight_read_data}) : register_data;
+
   always_ff @(posedge read_clk) begin
-    if (weight_done) begin
-      core_read_data <= held_write ? 32'd0 : {4'd0, weight_read_data};
-    end else begin
-      core_read_data <= register_data;
-    end
+    core_read_data <= read_data_eco;
   end
 
+  // Show the state to the memory test unit
+  assign state = state_q;
+  assign request_synced = request_seen;
+  assign unsent_rounds = unsent_q;
+  assign drop_count = drop_count_q;
+
 endmodule
diff -ruN a/rtl/top/rne_memory_test.sv b/rtl/top/rne_memory_test.sv
--- a/rtl/top/rne_memory_test.sv
+++ b/rtl/top/rne_memory_test.sv
@@ -0,0 +1,238 @@
+// Memory test access
+module rne_memory_test (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         scan_en,
+  input  logic [1:0]   state,
+  input  logic         request_seen,
+  input  logic         held_write,
+  input  logic [15:0]  held_address,
+  input  logic [31:0]  held_write_data,
+  output logic         core_held_write,
+  output logic [7:0]   core_address_page,
+  output logic         core_address_bit4,
+  output logic [1:0]   core_command,
+  input  logic         load_pending,
+  input  logic         load_running,
+  input  logic [2:0]   load_tail,
+  input  logic [1:0]   staged_rounds,
+  input  logic [2:0]   unsent_rounds,
+  input  logic         in_valid_next,
+  output logic         in_valid_eco,
+  input  logic         overflow_next,
+  output logic         overflow_eco,
+  input  logic [31:0]  drop_count,
+  input  logic [31:0]  drop_count_next,
+  output logic [31:0]  drop_count_eco,
+  input  logic [31:0]  read_data_next,
+  output logic [31:0]  read_data_eco,
+  output logic         test_select,
+  output logic [3:0]   test_enable,
+  output logic         test_write,
+  output logic [7:0]   test_address,
+  output logic [127:0] test_write_data,
+  input  logic [63:0]  staging_word_0,
+  input  logic [63:0]  staging_word_1,
+  input  logic [127:0] reorder_word_0,
+  input  logic [127:0] reorder_word_1
+);
+
+  // States of the core register logic
+  localparam logic [1:0] IDLE = 2'd0;
+  localparam logic [1:0] WEIGHT_WAIT = 2'd1;
+  localparam logic [1:0] WEIGHT_DATA = 2'd2;
+
+  // Decode the held address
+  logic [13:0] word_address;
+  logic        is_status;
+  logic        is_mem_test;
+  logic        in_stage;
+  logic        in_reorder;
+  logic        in_window;
+  logic [1:0]  target;
+  logic [7:0]  word;
+  logic [1:0]  lane;
+  logic        last_lane;
+
+  assign word_address = held_address[15:2];
+  assign is_status = word_address == 14'h0002;
+  assign is_mem_test = word_address == 14'h0005;
+  assign in_stage = held_address[15:12] == 4'h1;
+  assign in_reorder = held_address[15:13] == 3'b001;
+  assign in_window = in_stage || in_reorder;
+  assign target = in_stage ? {1'b0, held_address[11]} : {1'b1, held_address[12]};
+  assign word = in_stage ? held_address[10:3] : held_address[11:4];
+  assign lane = in_stage ? {1'b0, held_address[2]} : held_address[3:2];
+  assign last_lane = in_stage ? held_address[2] : held_address[3:2] == 2'd3;
+
+  // Find the accesses that this unit serves
+  logic enable_q;
+  logic ready_q;
+  logic select_q;
+  logic refused_q;
+  logic stopped_q;
+  logic load_busy;
+  logic active;
+  logic idle_request;
+  logic mem_test_write;
+  logic status_write;
+  logic refused;
+  logic memory_go;
+  logic memory_data;
+
+  assign load_busy = load_pending || load_running || load_tail != 3'd0;
+  assign active = staged_rounds != 2'd0 || unsent_rounds != 3'd0;
+  assign idle_request = state == IDLE && request_seen;
+  assign mem_test_write = idle_request && is_mem_test && held_write;
+  assign status_write = idle_request && is_status && held_write;
+  assign refused = idle_request && in_window && !ready_q;
+  assign memory_go = (state == IDLE || state == WEIGHT_WAIT) && request_seen && in_window && ready_q && !load_busy;
+  assign memory_data = state == WEIGHT_DATA && in_window && ready_q;
+
+  // Present the mode's accesses to the core register logic. MEM_TEST
+  // appears as CTRL with DRAIN equal to ENABLE, so that entry drains the
+  // stream exactly as CTRL.DRAIN does. A window access in the mode appears
+  // as a weight read, so that it takes the weight access cycle and its read
+  // data cycle; the weight SRAM read that it makes is discarded.
+  // The CTRL alias decodes only bits 8, 4, 3 and 2, to keep the crossing
+  // paths from the held fields short: of the addresses that it changes,
+  // only 0x0014 becomes one that the core register logic decodes.
+  logic aliased;
+  logic ctrl_alias;
+
+  assign aliased = in_window && ready_q;
+  assign ctrl_alias = held_address[4] && !held_address[3] && held_address[2] && !held_address[8];
+  assign core_held_write = held_write && !aliased;
+  assign core_address_page = aliased ? 8'h01 : held_address[15:8];
+  assign core_address_bit4 = held_address[4] && !ctrl_alias;
+  assign core_command = ctrl_alias ? {held_write_data[0], 1'b0} : held_write_data[1:0];
+
+  // Keep the mode
+  logic enable_next;
+  logic stop;
+
+  assign enable_next = mem_test_write ? held_write_data[0] : enable_q;
+  assign stop = enable_q || (mem_test_write && held_write_data[0]);
+
+  logic ready_next;
+
+  assign ready_next = enable_next && enable_q && (ready_q || (!active && !load_busy));
+
+  // Keep a copy of MEM_READY for the SRAM selects alone, so that the delay
+  // that their hold needs stays off the register logic's paths
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      enable_q <= 1'b0;
+      ready_q <= 1'b0;
+      select_q <= 1'b0;
+      refused_q <= 1'b0;
+      stopped_q <= 1'b0;
+    end else begin
+      enable_q <= enable_next;
+      ready_q <= ready_next;
+      select_q <= ready_next;
+      if (refused) begin
+        refused_q <= 1'b1;
+      end else if (status_write && held_write_data[9]) begin
+        refused_q <= 1'b0;
+      end
+      stopped_q <= in_valid_next && stop;
+    end
+  end
+
+  // Drop the input beats while stopped, and count them as overflow drops
+  logic count_stopped;
+
+  assign in_valid_eco = in_valid_next && !stop;
+  assign count_stopped = stopped_q && rst_n;
+  assign overflow_eco = overflow_next || count_stopped;
+
+  always_comb begin
+    drop_count_eco = drop_count_next;
+    if (count_stopped && drop_count != 32'hFFFF_FFFF) begin
+      drop_count_eco = drop_count + 32'd1;
+    end else if (count_stopped) begin
+      drop_count_eco = drop_count;
+    end
+  end
+
+  // Hold the lanes below a word's last one
+  logic [31:0] buffer [3];
+
+  for (genvar entry = 0; entry < 3; entry++) begin : g_buffer
+    logic        buffer_clk;
+    logic        buffer_load;
+    logic [31:0] buffer_q;
+
+    assign buffer_load = (memory_go && held_write && !last_lane && lane == entry) || !rst_n;
+
+    rne_clock_gate u_buffer_gate (.clk(clk), .enable(buffer_load), .test_enable(scan_en), .gated_clk(buffer_clk));
+
+    always_ff @(posedge buffer_clk) begin
+      if (!rst_n) begin
+        buffer_q <= 32'd0;
+      end else begin
+        buffer_q <= held_write_data;
+      end
+    end
+
+    assign buffer[entry] = buffer_q;
+  end
+
+  // Drive the SRAMs in the mode
+  logic word_access;
+
+  assign word_access = memory_go && (!held_write || last_lane);
+  assign test_select = select_q;
+  assign test_write = held_write;
+  assign test_address = word;
+  assign test_write_data[31:0] = buffer[0];
+  assign test_write_data[63:32] = in_stage ? held_write_data : buffer[1];
+  assign test_write_data[95:64] = buffer[2];
+  assign test_write_data[127:96] = held_write_data;
+
+  for (genvar memory = 0; memory < 4; memory++) begin : g_enable
+    assign test_enable[memory] = word_access && target == memory;
+  end
+
+  // Select the lane read
+  logic [31:0] lane_data;
+
+  always_comb begin
+    case ({target, lane})
+      4'b00_00: lane_data = staging_word_0[31:0];
+      4'b00_01: lane_data = staging_word_0[63:32];
+      4'b01_00: lane_data = staging_word_1[31:0];
+      4'b01_01: lane_data = staging_word_1[63:32];
+      4'b10_00: lane_data = reorder_word_0[31:0];
+      4'b10_01: lane_data = reorder_word_0[63:32];
+      4'b10_10: lane_data = reorder_word_0[95:64];
+      4'b10_11: lane_data = reorder_word_0[127:96];
+      4'b11_00: lane_data = reorder_word_1[31:0];
+      4'b11_01: lane_data = reorder_word_1[63:32];
+      4'b11_10: lane_data = reorder_word_1[95:64];
+      4'b11_11: lane_data = reorder_word_1[127:96];
+      default: lane_data = 32'd0;
+    endcase
+  end
+
+  // Give the read data of the mode's registers and windows
+  logic [31:0] register_bits;
+
+  always_comb begin
+    register_bits = 32'd0;
+    if (is_status && !held_write) begin
+      register_bits[3] = ready_q;
+      register_bits[9] = refused_q;
+    end
+    if (is_mem_test && !held_write) begin
+      register_bits[0] = enable_q;
+    end
+  end
+
+  assign read_data_eco = memory_data ? (held_write ? 32'd0 : lane_data) : read_data_next | register_bits;
+
+  select_static: assert property (@(posedge clk) disable iff (!rst_n) $changed(select_q) |-> !$past(memory_go));
+  select_is_ready: assert property (@(posedge clk) disable iff (!rst_n) select_q == ready_q);
+
+endmodule
diff -ruN a/rtl/top/rne_reorder_ram.sv b/rtl/top/rne_reorder_ram.sv
--- a/rtl/top/rne_reorder_ram.sv
+++ b/rtl/top/rne_reorder_ram.sv
@@ -5,18 +5,23 @@
   input  logic        write,
   input  logic [7:0]  address,
   input  logic [95:0] write_data,
-  output logic [95:0] read_data
+  output logic [95:0] read_data,
+  input  logic        test_select,
+  input  logic        test_enable,
+  input  logic        test_write,
+  input  logic [7:0]  test_address,
+  input  logic [127:0] test_write_data,
+  output logic [127:0] read_word
 );
 
-  logic [127:0] read_word;
-
+  // Give the memory test the SRAM port while it is selected
   fakeram_256x128 u_macro (
     .rd_out  (read_word),
-    .addr_in (address),
-    .we_in   (write),
-    .wd_in   ({32'd0, write_data}),
+    .addr_in (test_select ? test_address : address),
+    .we_in   (test_select ? test_write : write),
+    .wd_in   (test_select ? test_write_data : {32'd0, write_data}),
     .clk     (clk),
-    .ce_in   (enable)
+    .ce_in   (test_select ? test_enable : enable)
   );
 
   assign read_data = read_word[95:0];
diff -ruN a/rtl/top/rne_result_reorder.sv b/rtl/top/rne_result_reorder.sv
--- a/rtl/top/rne_result_reorder.sv
+++ b/rtl/top/rne_result_reorder.sv
@@ -16,7 +16,13 @@
   output logic        round_written,
   output logic        round_sent,
   output logic        llr_valid,
-  output logic [95:0] llr_data
+  output logic [95:0] llr_data,
+  input  logic         test_select,
+  input  logic [1:0]   test_enable,
+  input  logic         test_write,
+  input  logic [7:0]   test_address,
+  input  logic [127:0] test_write_data,
+  output logic [127:0] read_word [2]
 );
 
   localparam int ROUND_BEATS = 16 * N_TILES;
@@ -94,12 +100,18 @@
     end
 
     rne_reorder_ram u_ram (
-      .clk        (clk),
-      .enable     (write_here || read_here),
-      .write      (write_here),
-      .address    (write_here ? write_address : read_address_q),
-      .write_data (write_data),
-      .read_data  (read_data[p])
+      .clk             (clk),
+      .enable          (write_here || read_here),
+      .write           (write_here),
+      .address         (write_here ? write_address : read_address_q),
+      .write_data      (write_data),
+      .read_data       (read_data[p]),
+      .test_select     (test_select),
+      .test_enable     (test_enable[p]),
+      .test_write      (test_write),
+      .test_address    (test_address),
+      .test_write_data (test_write_data),
+      .read_word       (read_word[p])
     );
 
     reorder_port_free: assert property (@(posedge clk) disable iff (!rst_n) !(write_here && read_here));
diff -ruN a/rtl/top/rne_sample_staging.sv b/rtl/top/rne_sample_staging.sv
--- a/rtl/top/rne_sample_staging.sv
+++ b/rtl/top/rne_sample_staging.sv
@@ -22,12 +22,19 @@
   output logic [1:0]  ended,
   output logic [8:0]  fill [2],
   output logic [47:0] first_beat [2],
-  output logic        drop
+  output logic        drop,
+  input  logic        in_valid_eco,
+  input  logic        test_select,
+  input  logic [1:0]  test_enable,
+  input  logic        test_write,
+  input  logic [7:0]  test_address,
+  input  logic [63:0] test_write_data,
+  output logic [63:0] read_word [2]
 );
 
   localparam int LAST_POSITION = ROUND_BEATS - 1;
 
-  // Register the input
+  // Register the input, as the memory test unit passes it
   logic        in_valid_q;
   logic [47:0] in_data_q;
   logic        in_clk;
@@ -36,7 +43,7 @@
     if (!rst_n) begin
       in_valid_q <= 1'b0;
     end else begin
-      in_valid_q <= smp_valid;
+      in_valid_q <= in_valid_eco;
     end
   end
 
@@ -177,12 +184,18 @@
 
     // Share the port between input writes and feed reads
     rne_staging_ram u_ram (
-      .clk        (clk),
-      .enable     (write_here[p] || read_here[p]),
-      .write      (write_here[p]),
-      .address    (write_here[p] ? gather_position_q[7:0] : read_address),
-      .write_data (in_data_q),
-      .read_data  (read_data[p])
+      .clk             (clk),
+      .enable          (write_here[p] || read_here[p]),
+      .write           (write_here[p]),
+      .address         (write_here[p] ? gather_position_q[7:0] : read_address),
+      .write_data      (in_data_q),
+      .read_data       (read_data[p]),
+      .test_select     (test_select),
+      .test_enable     (test_enable[p]),
+      .test_write      (test_write),
+      .test_address    (test_address),
+      .test_write_data (test_write_data),
+      .read_word       (read_word[p])
     );
 
     assign startable[p] = holds_q[p] && !started_q[p] && (ended_q[p] || (full_q[p] && next_staged_q[p]));
diff -ruN a/rtl/top/rne_staging_ram.sv b/rtl/top/rne_staging_ram.sv
--- a/rtl/top/rne_staging_ram.sv
+++ b/rtl/top/rne_staging_ram.sv
@@ -5,18 +5,23 @@
   input  logic        write,
   input  logic [7:0]  address,
   input  logic [47:0] write_data,
-  output logic [47:0] read_data
+  output logic [47:0] read_data,
+  input  logic        test_select,
+  input  logic        test_enable,
+  input  logic        test_write,
+  input  logic [7:0]  test_address,
+  input  logic [63:0] test_write_data,
+  output logic [63:0] read_word
 );
 
-  logic [63:0] read_word;
-
+  // Give the memory test the SRAM port while it is selected
   fakeram_256x64 u_macro (
     .rd_out  (read_word),
-    .addr_in (address),
-    .we_in   (write),
-    .wd_in   ({16'd0, write_data}),
+    .addr_in (test_select ? test_address : address),
+    .we_in   (test_select ? test_write : write),
+    .wd_in   (test_select ? test_write_data : {16'd0, write_data}),
     .clk     (clk),
-    .ce_in   (enable)
+    .ce_in   (test_select ? test_enable : enable)
   );
 
   assign read_data = read_word[47:0];
diff -ruN a/rtl/top/rne_top.sv b/rtl/top/rne_top.sv
--- a/rtl/top/rne_top.sv
+++ b/rtl/top/rne_top.sv
@@ -75,14 +75,36 @@
   logic [27:0] weight_write_data;
   logic [27:0] weight_read_data;
 
+  // Held fields as the core register logic sees them
+  logic        core_held_write;
+  logic [7:0]  core_address_page;
+  logic        core_address_bit4;
+  logic [1:0]  core_command;
+  logic [15:0] core_held_address;
+  logic [31:0] core_held_write_data;
+
+  assign core_held_address = {core_address_page, held_address[7:5], core_address_bit4, held_address[3:0]};
+  assign core_held_write_data = {held_write_data[31:2], core_command};
+
+  logic [1:0]  register_state;
+  logic        request_synced;
+  logic [2:0]  unsent_rounds;
+  logic        overflow_next;
+  logic        overflow_eco;
+  logic [31:0] drop_count;
+  logic [31:0] drop_count_next;
+  logic [31:0] drop_count_eco;
+  logic [31:0] read_data_next;
+  logic [31:0] read_data_eco;
+
   rne_control_registers u_registers (
     .clk               (clk),
     .rst_n             (core_rst_n),
     .scan_en           (scan_en),
     .request           (request),
-    .held_write        (held_write),
-    .held_address      (held_address),
-    .held_write_data   (held_write_data),
+    .held_write        (core_held_write),
+    .held_address      (core_held_address),
+    .held_write_data   (core_held_write_data),
     .core_ack          (core_ack),
     .core_read_data    (core_read_data),
     .load_busy         (load_busy),
@@ -97,7 +119,17 @@
     .weight_write      (weight_write),
     .weight_address    (weight_address),
     .weight_write_data (weight_write_data),
-    .weight_read_data  (weight_read_data)
+    .weight_read_data  (weight_read_data),
+    .state             (register_state),
+    .request_synced    (request_synced),
+    .unsent_rounds     (unsent_rounds),
+    .overflow_next     (overflow_next),
+    .drop_count        (drop_count),
+    .drop_count_next   (drop_count_next),
+    .overflow_eco      (overflow_eco),
+    .drop_count_eco    (drop_count_eco),
+    .read_data_next    (read_data_next),
+    .read_data_eco     (read_data_eco)
   );
 
   // Sample staging
@@ -112,6 +144,14 @@
   logic [1:0]  ended;
   logic [8:0]  fill [2];
   logic [47:0] first_beat [2];
+  logic        in_valid_eco;
+  logic        test_select;
+  logic [3:0]  test_enable;
+  logic        test_write;
+  logic [7:0]  test_address;
+  logic [127:0] test_write_data;
+  logic [63:0] staging_word [2];
+  logic [127:0] reorder_word [2];
 
   rne_sample_staging #(
     .ROUND_BEATS (ROUND_BEATS)
@@ -136,13 +176,23 @@
     .ended        (ended),
     .fill         (fill),
     .first_beat   (first_beat),
-    .drop         (drop)
+    .drop         (drop),
+    .in_valid_eco    (in_valid_eco),
+    .test_select     (test_select),
+    .test_enable     (test_enable[1:0]),
+    .test_write      (test_write),
+    .test_address    (test_address),
+    .test_write_data (test_write_data[63:0]),
+    .read_word       (staging_word)
   );
 
   // Weight loader
   logic        weight_valid;
   logic [4:0]  weight_index;
   logic [27:0] weight_data;
+  logic        load_pending;
+  logic        load_running;
+  logic [2:0]  load_tail;
 
   rne_weight_loader u_loader (
     .clk            (clk),
@@ -159,7 +209,10 @@
     .loaded         (loaded),
     .weight_valid   (weight_valid),
     .weight_index   (weight_index),
-    .weight_data    (weight_data)
+    .weight_data    (weight_data),
+    .load_pending   (load_pending),
+    .load_running   (load_running),
+    .load_tail      (load_tail)
   );
 
   // Round scheduler
@@ -326,7 +379,52 @@
     .round_written      (round_written),
     .round_sent         (round_sent),
     .llr_valid          (llr_valid),
-    .llr_data           (llr_data)
+    .llr_data           (llr_data),
+    .test_select        (test_select),
+    .test_enable        (test_enable[3:2]),
+    .test_write         (test_write),
+    .test_address       (test_address),
+    .test_write_data    (test_write_data),
+    .read_word          (reorder_word)
+  );
+
+  // Memory test access to the staging and reorder SRAMs
+  rne_memory_test u_memory_test (
+    .clk               (clk),
+    .rst_n             (core_rst_n),
+    .scan_en           (scan_en),
+    .state             (register_state),
+    .request_seen      (request_synced),
+    .held_write        (held_write),
+    .held_address      (held_address),
+    .held_write_data   (held_write_data),
+    .core_held_write   (core_held_write),
+    .core_address_page (core_address_page),
+    .core_address_bit4 (core_address_bit4),
+    .core_command      (core_command),
+    .load_pending      (load_pending),
+    .load_running      (load_running),
+    .load_tail         (load_tail),
+    .staged_rounds     (holds),
+    .unsent_rounds     (unsent_rounds),
+    .in_valid_next     (smp_valid),
+    .in_valid_eco      (in_valid_eco),
+    .overflow_next     (overflow_next),
+    .overflow_eco      (overflow_eco),
+    .drop_count        (drop_count),
+    .drop_count_next   (drop_count_next),
+    .drop_count_eco    (drop_count_eco),
+    .read_data_next    (read_data_next),
+    .read_data_eco     (read_data_eco),
+    .test_select       (test_select),
+    .test_enable       (test_enable),
+    .test_write        (test_write),
+    .test_address      (test_address),
+    .test_write_data   (test_write_data),
+    .staging_word_0    (staging_word[0]),
+    .staging_word_1    (staging_word[1]),
+    .reorder_word_0    (reorder_word[0]),
+    .reorder_word_1    (reorder_word[1])
   );
 
 endmodule
diff -ruN a/rtl/top/rne_weight_loader.sv b/rtl/top/rne_weight_loader.sv
--- a/rtl/top/rne_weight_loader.sv
+++ b/rtl/top/rne_weight_loader.sv
@@ -14,7 +14,10 @@
   output logic        loaded,
   output logic        weight_valid,
   output logic [4:0]  weight_index,
-  output logic [27:0] weight_data
+  output logic [27:0] weight_data,
+  output logic        load_pending,
+  output logic        load_running,
+  output logic [2:0]  load_tail
 );
 
   localparam int LAST_WORD = 29;
@@ -75,6 +78,11 @@
   // Stay busy until the last beat has left the chain end
   assign load_busy = pending_q || running_q || tail_q != 3'd0;
 
+  // Show the load state to the memory test unit
+  assign load_pending = pending_q;
+  assign load_running = running_q;
+  assign load_tail = tail_q;
+
   // Share the SRAM port with the register port
   rne_weight_ram u_ram (
     .clk        (clk),
