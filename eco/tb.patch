diff -ruN a/tb/rne_tb.sv b/tb/rne_tb.sv
--- a/tb/rne_tb.sv	2000-01-01 00:00:00.000000000 +0000
+++ b/tb/rne_tb.sv	2000-01-01 00:00:00.000000000 +0000
@@ -11,13 +11,18 @@
   localparam logic [15:0] ADDR_STATUS = 16'h0008;
   localparam logic [15:0] ADDR_ROUND_COUNT = 16'h000C;
   localparam logic [15:0] ADDR_DROP_COUNT = 16'h0010;
+  localparam logic [15:0] ADDR_MEM_TEST = 16'h0014;
   localparam logic [15:0] ADDR_WEIGHT = 16'h0100;
+  localparam logic [15:0] ADDR_STAGE = 16'h1000;
+  localparam logic [15:0] ADDR_REORDER = 16'h2000;
   localparam logic [31:0] ID_VALUE = 32'h524E_0001;
 
   localparam int STATUS_LOAD_BUSY = 0;
   localparam int STATUS_ACTIVE = 1;
   localparam int STATUS_LOADED = 2;
+  localparam int STATUS_MEM_READY = 3;
   localparam int STATUS_OVERFLOW = 8;
+  localparam int STATUS_MEM_REFUSED = 9;
 
   // Interface rules
   localparam int CORE_RESET_CYCLES = 32;
@@ -184,6 +189,8 @@
   bit pend_marker[$];
   int pend_epoch[$];
   longint pend_cycle[$];
+  int pend_free[$];
+  longint input_count = 0;
 
   int stream_sent = 0;
   logic [47:0] stream_prev = '0;
@@ -210,19 +217,34 @@
   longint round_ready_cycle[$];
   int round_epoch[$];
 
+  // Accepted beats in order, kept while a run asks for them
+  logic [47:0] accepted_beats[$];
+  bit keep_accepted = 1'b0;
+
   function automatic void push_beat(logic [47:0] data);
     pend_data.push_back(data);
     pend_marker.push_back(1'b0);
     pend_epoch.push_back(acked_epoch);
     pend_cycle.push_back(cycle);
+    pend_free.push_back(0);
+    if (keep_accepted)
+      accepted_beats.push_back(data);
     stream_sent++;
+    input_count++;
   endfunction
 
   function automatic void push_marker(int epoch);
+    push_end(epoch, 0);
+  endfunction
+
+  // A stream end whose last beats may have been dropped instead, because
+  // the end took effect at an unknown edge while they arrived
+  function automatic void push_end(int epoch, int free);
     pend_data.push_back('0);
     pend_marker.push_back(1'b1);
     pend_epoch.push_back(epoch);
     pend_cycle.push_back(cycle);
+    pend_free.push_back(free);
     stream_sent = 0;
     sent_streams++;
   endfunction
@@ -233,6 +255,7 @@
       void'(pend_marker.pop_front());
       void'(pend_epoch.pop_front());
       void'(pend_cycle.pop_front());
+      void'(pend_free.pop_front());
     end
   endfunction
 
@@ -253,10 +276,19 @@
   endfunction
 
   // Input recorder
-  // A beat counts from the third rising edge of clk after rst_n rises.
+  // A beat counts from the third rising edge of clk after rst_n rises. While
+  // ENABLE is written, a beat may end its stream or be dropped; after that,
+  // until ENABLE is cleared, every beat is dropped.
   int core_edges = 0;
   realtime core_out_time = 0;
 
+  localparam int INPUT_STREAM = 0;
+  localparam int INPUT_ENTRY = 1;
+  localparam int INPUT_DROP = 2;
+  int input_mode = INPUT_STREAM;
+  int entry_beats = 0;
+  longint mode_drops = 0;
+
   always @(posedge clk) begin
     cycle++;
     if (!rst_n) begin
@@ -267,10 +299,16 @@
         core_out_time = $realtime;
     end
     if (smp_valid === 1'b1) begin
-      if (rst_n && core_edges >= 3)
-        push_beat(smp_data);
-      else
+      if (!rst_n || core_edges < 3) begin
         ignored_beats++;
+      end else if (input_mode == INPUT_DROP) begin
+        drops_since_reset++;
+        mode_drops++;
+      end else begin
+        push_beat(smp_data);
+        if (input_mode == INPUT_ENTRY)
+          entry_beats++;
+      end
     end
   end
 
@@ -342,6 +380,8 @@
     run_length = 0;
     load_pending = 1'b0;
     reset_generation++;
+    input_mode = INPUT_STREAM;
+    memory_core_reset();
   endfunction
 
   // Reference of one window from a candidate alignment
@@ -431,6 +471,49 @@
     return 1'b0;
   endfunction
 
+  // Number of beats, from low to high, after which a stream ended: the only
+  // count whose zero padding explains every window that the choice changes
+  function automatic int stream_end(int first, int low, int high, int epoch, int received);
+    logic [47:0] beats[258];
+    logic [383:0] expected;
+    int from;
+    int to;
+    int found;
+    int explained;
+    bit good;
+    if (low < 1)
+      low = 1;
+    from = (low >= 4) ? (low - 4 + 3) / 4 : 0;
+    to = (high / 4 > 63) ? 63 : high / 4;
+    found = -1;
+    explained = 0;
+    for (int c = low; c <= high; c++) begin
+      beats[0] = stream_prev;
+      for (int k = 0; k < ROUND_BEATS; k++)
+        beats[k + 1] = (k < c) ? pend_data[first + k] : '0;
+      beats[257] = '0;
+      good = 1'b1;
+      for (int j = from; j <= to && good; j++) begin
+        expected = window_of(images[epoch], beats, j);
+        good = window_matches(expected, j, received);
+      end
+      if (good) begin
+        if (found < 0)
+          found = c;
+        explained++;
+      end
+    end
+    if (found < 0) begin
+      fail($sformatf("round %0d of the stream: no stream end from %0d to %0d beats explains windows %0d to %0d",
+                     stream_round, low, high, from, to));
+      return high;
+    end
+    if (explained > 1)
+      fail($sformatf("round %0d of the stream: %0d stream ends from %0d to %0d beats explain the round", stream_round,
+                     explained, low, high));
+    return found;
+  endfunction
+
   function automatic void resolve_round(int received);
     logic [47:0] beats[258];
     logic [383:0] expected;
@@ -448,6 +531,8 @@
     bit ends;
     bit may_end;
     int mismatches;
+    int free;
+    bit cut;
 
     // Skip drains that found an empty stream, and streams whose every beat
     // was dropped (their drains found an empty stream too)
@@ -512,15 +597,28 @@
         chosen_drop = 0;
     end
 
-    // Fill the round buffer
+    // Fill the round buffer, up to the stream end that explains the round
+    // where that end is uncertain
     count = (available - chosen_drop < ROUND_BEATS) ? available - chosen_drop : ROUND_BEATS;
+    free = (available < pend_free.size()) ? pend_free[available] : 0;
+    cut = 1'b0;
+    if (free > 0 && available - chosen_drop - free < ROUND_BEATS) begin
+      if (available - chosen_drop > ROUND_BEATS) begin
+        fail($sformatf("round %0d of the stream: the beats that its end may have dropped straddle two rounds", stream_round));
+      end else begin
+        count = stream_end(chosen_drop, available - chosen_drop - free, available - chosen_drop, chosen_epoch, received);
+        cut = 1'b1;
+        $display("  round %0d of the stream: the stream ended after %0d beats of the round, %0d of %0d uncertain beats dropped",
+                 stream_round, count, available - chosen_drop - count, free);
+      end
+    end
     beats[0] = stream_prev;
     for (int k = 0; k < ROUND_BEATS; k++)
       beats[k + 1] = (k < count) ? pend_data[chosen_drop + k] : '0;
 
     // Find the beats that may follow the round
     tail = available - chosen_drop - count;
-    ends = (tail == 0);
+    ends = (tail == 0) || cut;
     may_end = 1'b0;
     next_drops.delete();
     beats[257] = '0;
@@ -752,9 +850,12 @@
     weight_known[word] = 1'b1;
   endfunction
 
+  // Runs without the memory test mode hold the memory test bits to 0 as well
+  logic [31:0] status_bits = 32'h0000_0107;
+
   task automatic read_status(output logic [31:0] status);
     reg_read(ADDR_STATUS, status);
-    if (status & ~32'h0000_0107)
+    if (status & ~status_bits)
       fail($sformatf("STATUS reserved bits set: %h", status));
   endtask
 
@@ -1011,7 +1112,7 @@
           if (generation == reset_generation && longint'(data) < drops_since_reset)
             fail($sformatf("DROP_COUNT %0d below the %0d drops seen in the output", data, drops_since_reset));
         end
-        default: expect_read(16'h0014 + 16'(4 * rand_range(0, 58)), 32'h0, "reserved address");
+        default: expect_read(16'h0018 + 16'(4 * rand_range(0, 57)), 32'h0, "reserved address");
       endcase
       chatter_reads++;
       repeat (rand_range(0, 12))
@@ -1310,15 +1411,15 @@
   // Register map
   task automatic check_register_map();
     logic [15:0] reserved[4];
-    reserved = '{16'h0014, 16'h00FC, 16'h0200, 16'hFFFC};
+    reserved = '{16'h0018, 16'h00FC, 16'h0200, 16'hFFFC};
     note("weights: register map");
     expect_read(ADDR_ID + 16'h3, ID_VALUE, "ID with low address bits set");
     expect_read(ADDR_CTRL, 32'h0, "CTRL");
     expect_read(ADDR_STATUS, 32'h0, "STATUS before a load");
     foreach (reserved[k])
       expect_read(reserved[k], 32'h0, "reserved address");
-    reg_write(16'h0014, 32'hFFFF_FFFF);
-    expect_read(16'h0014, 32'h0, "reserved address after a write");
+    reg_write(16'h0018, 32'hFFFF_FFFF);
+    expect_read(16'h0018, 32'h0, "reserved address after a write");
     reg_write(ADDR_ID, 32'hFFFF_FFFF);
     expect_read(ADDR_ID, ID_VALUE, "ID after a write");
     reg_write(ADDR_ROUND_COUNT, 32'hFFFF_FFFF);
@@ -1984,6 +2085,836 @@
 
 
 
+  // Memory test mode
+  // SRAMs 0 and 1 are the staging SRAMs and 2 and 3 the reorder SRAMs. The
+  // bench keeps each word that it wrote through the memory windows until an
+  // input beat may have reached function.
+  localparam int MEMORY_WORDS = 256;
+  localparam int READY_CYCLES = 1700;
+  localparam int READY_LOAD_CYCLES = 760;
+  localparam int REFUSED_CYCLES = 60;
+
+  logic [127:0] memory_model[4][MEMORY_WORDS];
+  longint memory_stamp[4][MEMORY_WORDS] = '{default: '{default: -1}};
+  logic [31:0] buffer_model[3] = '{default: 32'h0};
+  bit model_ready = 1'b0;
+  bit model_refused = 1'b0;
+  int memory_reads = 0;
+  int memory_writes = 0;
+  int refused_accesses = 0;
+
+  function automatic void memory_core_reset();
+    model_ready = 1'b0;
+    model_refused = 1'b0;
+    for (int l = 0; l < 3; l++)
+      buffer_model[l] = '0;
+  endfunction
+
+  function automatic int last_lane(int ram);
+    return (ram < 2) ? 1 : 3;
+  endfunction
+
+  function automatic logic [15:0] lane_address(int ram, int word, int lane);
+    if (ram < 2)
+      return ADDR_STAGE + 16'(16'h800 * ram + 8 * word + 4 * lane);
+    return ADDR_REORDER + 16'(16'h1000 * (ram - 2) + 16 * word + 4 * lane);
+  endfunction
+
+  function automatic string lane_name(int ram, int word, int lane);
+    string window;
+    window = "REORDER";
+    if (ram < 2)
+      window = "STAGE";
+    return $sformatf("%s[%0d][%0d][%0d]", window, ram % 2, word, lane);
+  endfunction
+
+  function automatic string access_name(int kind);
+    if (kind == 0)
+      return "read";
+    if (kind == 1)
+      return "word write";
+    return "lane write";
+  endfunction
+
+  function automatic bit word_known(int ram, int word);
+    return memory_stamp[ram][word] == input_count;
+  endfunction
+
+  function automatic logic [31:0] lane_model(int ram, int word, int lane);
+    return memory_model[ram][word][32*lane +: 32];
+  endfunction
+
+  function automatic void set_word(int ram, int word, logic [127:0] value);
+    memory_model[ram][word] = value;
+    memory_stamp[ram][word] = input_count;
+  endfunction
+
+  // Word that a write to the last lane makes from the buffer
+  function automatic logic [127:0] buffered_word(int ram, logic [31:0] data);
+    logic [127:0] value;
+    value = '0;
+    for (int l = 0; l < last_lane(ram); l++)
+      value[32*l +: 32] = buffer_model[l];
+    value[32*last_lane(ram) +: 32] = data;
+    return value;
+  endfunction
+
+  // Read one lane and check it against the bench's word, or against 0 when
+  // the access must be refused. The offset sets the ignored address bits.
+  task automatic memory_read(input int ram, input int word, input int lane, output logic [31:0] data,
+                             input int offset = 0);
+    bit done;
+    reg_transfer(1'b0, lane_address(ram, word, lane) + 16'(offset), '0, data, done);
+    if (!done)
+      return;
+    memory_reads++;
+    if (!model_ready) begin
+      model_refused = 1'b1;
+      refused_accesses++;
+      if (data !== 32'h0)
+        fail($sformatf("refused read of %s returned %h", lane_name(ram, word, lane), data));
+    end else if (!word_known(ram, word)) begin
+      fail($sformatf("the bench read %s, which it has not written", lane_name(ram, word, lane)));
+    end else if (data !== lane_model(ram, word, lane)) begin
+      fail($sformatf("%s read %h, expected %h", lane_name(ram, word, lane), data, lane_model(ram, word, lane)));
+    end
+  endtask
+
+  task automatic check_lanes(input int ram, input int word);
+    logic [31:0] data;
+    for (int l = 0; l <= last_lane(ram); l++)
+      memory_read(ram, word, l, data);
+  endtask
+
+  task automatic memory_write(input int ram, input int word, input int lane, input logic [31:0] value,
+                              input int offset = 0);
+    logic [31:0] data;
+    bit done;
+    reg_transfer(1'b1, lane_address(ram, word, lane) + 16'(offset), value, data, done);
+    if (!done)
+      return;
+    memory_writes++;
+    if (data !== 32'h0)
+      fail($sformatf("write to %s returned read data %h", lane_name(ram, word, lane), data));
+    if (!model_ready) begin
+      model_refused = 1'b1;
+      refused_accesses++;
+    end else if (lane < last_lane(ram)) begin
+      buffer_model[lane] = value;
+    end else begin
+      set_word(ram, word, buffered_word(ram, value));
+    end
+  endtask
+
+  // Write every lane of a word in order
+  task automatic write_word(input int ram, input int word, input logic [127:0] value);
+    for (int l = 0; l <= last_lane(ram); l++)
+      memory_write(ram, word, l, value[32*l +: 32]);
+  endtask
+
+  // Give a word random lanes, none of them 0, unless the bench knows it
+  task automatic ensure_word(input int ram, input int word);
+    if (!word_known(ram, word))
+      write_word(ram, word, {rand32() | 32'h1, rand32() | 32'h1, rand32() | 32'h1, rand32() | 32'h1});
+  endtask
+
+  // Read STATUS and hold its memory test bits to the bench's state
+  task automatic check_status(input string what, output logic [31:0] status);
+    read_status(status);
+    if (status[STATUS_MEM_READY] !== model_ready || status[STATUS_MEM_REFUSED] !== model_refused)
+      fail($sformatf("%s: STATUS %h, expected MEM_READY %b and MEM_REFUSED %b", what, status, model_ready,
+                     model_refused));
+    if (status[STATUS_MEM_READY] && status[STATUS_ACTIVE])
+      fail($sformatf("%s: STATUS %h has MEM_READY and ACTIVE together", what, status));
+  endtask
+
+  task automatic clear_refused();
+    reg_write(ADDR_STATUS, 32'h0000_0200);
+    model_refused = 1'b0;
+  endtask
+
+  // Write ENABLE = 1. A beat that arrives during the write either ends the
+  // stream or is dropped, and every beat after it is dropped.
+  task automatic enable_write(input logic [31:0] value = 32'h1);
+    input_mode = INPUT_ENTRY;
+    entry_beats = 0;
+    reg_write(ADDR_MEM_TEST, value);
+    push_end(acked_epoch, entry_beats);
+    input_mode = INPUT_DROP;
+  endtask
+
+  // Write ENABLE = 0. A beat that arrives during the write is dropped or
+  // starts the next stream, which the first round of that stream shows.
+  task automatic disable_write(input logic [31:0] value = 32'h0);
+    input_mode = INPUT_STREAM;
+    reg_write(ADDR_MEM_TEST, value);
+    model_ready = 1'b0;
+  endtask
+
+  // Poll STATUS until MEM_READY, which must be set within READY_CYCLES of
+  // the entry edge plus READY_LOAD_CYCLES for each load that can delay it.
+  // The entry edge lies before the given cycle, so a poll that starts later
+  // than the bound must find it set.
+  task automatic wait_ready(input longint entry, input int loads, input bit at_once);
+    logic [31:0] status;
+    longint asked;
+    int polls;
+    polls = 0;
+    do begin
+      asked = cycle;
+      read_status(status);
+      polls++;
+      if (status[STATUS_MEM_REFUSED] !== model_refused)
+        fail($sformatf("STATUS %h while MEM_READY is awaited, expected MEM_REFUSED %b", status, model_refused));
+      if (status[STATUS_MEM_READY] && (status[STATUS_ACTIVE] || status[STATUS_LOAD_BUSY]))
+        fail($sformatf("STATUS %h: MEM_READY rose with ACTIVE or LOAD_BUSY", status));
+      if (!status[STATUS_MEM_READY] && at_once) begin
+        fail($sformatf("STATUS %h: MEM_READY is 0 in the first read after ENABLE in an idle block", status));
+        break;
+      end
+      if (!status[STATUS_MEM_READY] && asked > entry + READY_CYCLES + READY_LOAD_CYCLES * loads) begin
+        fail($sformatf("STATUS %h: MEM_READY is 0 %0d cycles after the ENABLE write", status, asked - entry));
+        break;
+      end
+    end while (!status[STATUS_MEM_READY] && polls < 400);
+    model_ready = status[STATUS_MEM_READY];
+    if (!at_once)
+      note($sformatf("memory: MEM_READY after %0d polls, in a read that started %0d cycles after the ENABLE write",
+                     polls, asked - entry));
+  endtask
+
+  // Steps 1 to 3 of the test procedure
+  task automatic enter_mode(input int loads, input bit at_once);
+    longint entry;
+    clear_refused();
+    enable_write();
+    entry = cycle;
+    wait_ready(entry, loads, at_once);
+  endtask
+
+  // Step 5: the test passes only on MEM_READY = 1 and MEM_REFUSED = 0
+  task automatic procedure_verdict(output bit passed);
+    logic [31:0] status;
+    check_status("final STATUS of the test", status);
+    passed = status[STATUS_MEM_READY] && !status[STATUS_MEM_REFUSED];
+  endtask
+
+  // Words 0, 255 and every power of two of every SRAM, with zeros, ones and
+  // data tagged with the lane's address in every lane. Zeros and ones fill
+  // the write buffer once and then write only each word's last lane, since
+  // a word write leaves the buffer as it was.
+  function automatic logic [31:0] lane_tag(int ram, int word, int lane);
+    logic [15:0] address;
+    address = lane_address(ram, word, lane);
+    return {~address, address};
+  endfunction
+
+  task automatic access_path();
+    int words[10];
+    logic [31:0] fill;
+    logic [31:0] data;
+    words = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255};
+    for (int pattern = 0; pattern < 3; pattern++) begin
+      fill = (pattern == 0) ? 32'h0 : 32'hFFFF_FFFF;
+      if (pattern < 2)
+        for (int l = 0; l < 3; l++)
+          memory_write(3, 255, l, fill);
+      for (int ram = 0; ram < 4; ram++)
+        foreach (words[n])
+          for (int l = 0; l <= last_lane(ram); l++)
+            if (pattern == 2)
+              memory_write(ram, words[n], l, lane_tag(ram, words[n], l));
+            else if (l == last_lane(ram))
+              memory_write(ram, words[n], l, fill);
+      for (int ram = 0; ram < 4; ram++)
+        foreach (words[n])
+          check_lanes(ram, words[n]);
+    end
+    note($sformatf("memory: 10 words of each SRAM with zeros, ones and address tags, %0d writes and %0d reads so far",
+                   memory_writes, memory_reads));
+  endtask
+
+  // Lower lanes out of order with a read between them, then words of two
+  // SRAMs interleaved, where each word write takes the buffer as last written
+  task automatic buffer_order();
+    logic [31:0] data;
+    memory_write(2, 4, 2, rand32());
+    memory_write(2, 4, 0, rand32());
+    memory_read(2, 4, 2, data);
+    memory_write(2, 4, 1, rand32());
+    memory_write(2, 4, 3, rand32());
+    check_lanes(2, 4);
+
+    memory_write(3, 64, 0, rand32());
+    memory_write(3, 64, 1, rand32());
+    memory_write(1, 128, 0, rand32());
+    memory_write(1, 128, 1, rand32());
+    memory_write(3, 64, 2, rand32());
+    memory_write(3, 64, 3, rand32());
+    check_lanes(1, 128);
+    check_lanes(3, 64);
+
+    memory_write(2, 16, 2, rand32());
+    memory_write(0, 255, 1, rand32());
+    memory_write(2, 32, 3, rand32());
+    check_lanes(0, 255);
+    check_lanes(2, 32);
+    check_lanes(2, 16);
+    note("memory: lanes out of order and words interleaved");
+  endtask
+
+  // Ignored address bits, and addresses outside the windows, which must not
+  // reach an SRAM or the buffer
+  task automatic window_edges();
+    logic [31:0] data;
+    logic [31:0] status;
+    memory_write(3, 8, 0, rand32(), 3);
+    memory_write(3, 8, 1, rand32(), 2);
+    memory_write(3, 8, 2, rand32(), 1);
+    memory_write(3, 8, 3, rand32(), 3);
+    memory_read(3, 8, 0, data, 1);
+    memory_read(3, 8, 2, data, 3);
+    memory_read(3, 8, 3, data, 2);
+
+    expect_read(16'h4000, 32'h0, "address 0x4000 in the memory test mode");
+    expect_read(16'h5008, 32'h0, "address 0x5008 in the memory test mode");
+    expect_read(16'h0FFC, 32'h0, "address 0x0FFC in the memory test mode");
+    reg_write(16'h5008, 32'h5555_AAAA);
+    reg_write(16'hA014, 32'h1357_9BDF);
+    reg_write(16'hE01C, 32'h2468_ACE0);
+    reg_write(16'h0FFC, 32'hFFFF_FFFF);
+    memory_read(0, 1, 0, data);
+    memory_read(2, 1, 1, data);
+    memory_write(2, 255, 3, rand32());
+    check_lanes(2, 255);
+    check_status("STATUS after addresses outside the windows", status);
+    expect_read(ADDR_MEM_TEST, 32'h1, "MEM_TEST in the memory test mode");
+  endtask
+
+  // Random words spread over each SRAM, so that every address bit is both 0
+  // and 1 among them. Each word write takes a new last lane, and the lower
+  // lanes change every few words.
+  task automatic random_fill(input int count);
+    int word;
+    for (int ram = 0; ram < 4; ram++)
+      for (int k = 0; k < count; k++) begin
+        word = (k * (MEMORY_WORDS / count) + 3 * ram + 5 * k) % MEMORY_WORDS;
+        if (k % 4 == 0)
+          for (int l = 0; l < last_lane(ram); l++)
+            memory_write(ram, word, l, rand32());
+        memory_write(ram, word, last_lane(ram), rand32());
+      end
+    note($sformatf("memory: %0d random words in each SRAM, %0d writes and %0d reads so far", count, memory_writes,
+                   memory_reads));
+  endtask
+
+  // Words that function wrote in the first stream after reset, read through
+  // the windows. A staging word holds its beat in bits 47 to 0 and a reorder
+  // word its output beat in bits 95 to 0, and the bits above read 0.
+  task automatic function_words(input int staged);
+    int stage_words[2][3];
+    int reorder_words[2];
+    int index;
+    int parity;
+    stage_words = '{'{3, 130, 254}, '{6, 65, 85}};
+    reorder_words = '{9, 250};
+    if (staged > 2 * ROUND_BEATS || rounds_since_reset < 1) begin
+      fail($sformatf("%0d beats staged and %0d rounds sent, too many or too few to name the SRAMs' words", staged,
+                     rounds_since_reset));
+      return;
+    end
+    for (int ram = 0; ram < 2; ram++)
+      for (int n = 0; n < 3; n++) begin
+        index = ROUND_BEATS * ram + stage_words[ram][n];
+        if (index >= staged) begin
+          fail($sformatf("beat %0d was not accepted before the entry", index));
+          continue;
+        end
+        set_word(ram, stage_words[ram][n], {80'h0, accepted_beats[index]});
+        check_lanes(ram, stage_words[ram][n]);
+      end
+
+    // The last round out left its beats in its parity's reorder SRAM
+    parity = (rounds_since_reset - 1) % 2;
+    foreach (reorder_words[n]) begin
+      set_word(2 + parity, reorder_words[n], {32'h0, out_beats[reorder_words[n]]});
+      check_lanes(2 + parity, reorder_words[n]);
+    end
+    note($sformatf("memory: words that function wrote, in both staging SRAMs and reorder SRAM %0d", parity));
+  endtask
+
+  // Access path, write buffer rules, entry and exit with the input running
+  // at 4 beats in 5 throughout, a load and a drain in the mode, a session
+  // that leaves random words, and ENABLE cleared before MEM_READY rose
+  task automatic test_memory();
+    logic [31:0] status;
+    logic [31:0] data;
+    image_t image;
+    longint entry;
+    longint begin_cycle;
+    int changed[3];
+    int staged;
+    bit passed;
+
+    start_block();
+    status_bits = 32'h0000_030F;
+    max_drop = 300;
+    image = random_image(1'b1);
+    load_image(image);
+    note("memory: stream at 4 beats in 5 through entry, test and exit");
+    accepted_beats.delete();
+    keep_accepted = 1'b1;
+    fork
+      pace_beats(1000000);
+    join_none
+
+    // Writes of MEM_TEST without ENABLE end no stream, and windows are refused
+    while (stream_sent < 40)
+      @(negedge clk);
+    reg_write(ADDR_MEM_TEST, 32'h0);
+    reg_write(ADDR_MEM_TEST, 32'hFFFF_FFFE);
+    expect_read(ADDR_MEM_TEST, 32'h0, "MEM_TEST after writes without ENABLE");
+    memory_read(0, 0, 0, data);
+    memory_write(3, 255, 3, 32'hFFFF_FFFF);
+    memory_write(2, 0, 1, 32'hDEAD_BEEF);
+    check_status("STATUS after refused accesses", status);
+    if (!status[STATUS_ACTIVE])
+      fail("STATUS.ACTIVE is 0 while a stream runs");
+    reg_write(ADDR_STATUS, 32'h0000_0108);
+    check_status("STATUS after a write of 1 to OVERFLOW and MEM_READY", status);
+    clear_refused();
+    check_status("STATUS after a write of 1 to MEM_REFUSED", status);
+
+    // Entry in mid-round, and refused accesses while the rounds drain
+    while (stream_sent < ROUND_BEATS + 90)
+      @(negedge clk);
+    clear_refused();
+    staged = accepted_beats.size();
+    keep_accepted = 1'b0;
+    enable_write();
+    entry = cycle;
+    note("memory: ENABLE written in mid-stream");
+    memory_write(2, 0, 2, 32'hDEAD_BEEF);
+    memory_read(3, 9, 2, data);
+    check_status("STATUS while the stream drains", status);
+    if (!status[STATUS_ACTIVE])
+      fail("STATUS.ACTIVE is 0 right after the entry ended a stream");
+    expect_read(ADDR_MEM_TEST, 32'h1, "MEM_TEST after ENABLE");
+    wait_ready(entry, 0, 1'b0);
+    clear_refused();
+    function_words(staged);
+
+    // No access that was served has written the buffer yet
+    memory_write(2, 0, 3, 32'h1234_5678);
+    check_lanes(2, 0);
+
+    // Weights for the load in the mode, then the access path
+    changed = '{3, 17, 29};
+    foreach (changed[n])
+      image[28*changed[n] +: 28] = ~image[28*changed[n] +: 28];
+    write_changed(image);
+    access_path();
+    buffer_order();
+    window_edges();
+
+    // A second ENABLE and a drain change nothing
+    reg_write(ADDR_MEM_TEST, 32'h1);
+    reg_write(ADDR_CTRL, 32'h2);
+    check_status("STATUS after ENABLE again and a drain", status);
+    if (status[STATUS_ACTIVE] || status[STATUS_LOAD_BUSY])
+      fail($sformatf("STATUS %h after a drain in the memory test mode", status));
+
+    // A load in the mode, with window reads that wait for it
+    ctrl_write(1'b1, 1'b0);
+    memory_read(0, 16, 1, data);
+    memory_read(3, 255, 2, data);
+    do
+      check_status("STATUS during a load in the memory test mode", status);
+    while (status[STATUS_LOAD_BUSY]);
+    if (!status[STATUS_LOADED])
+      fail("STATUS.LOADED is 0 after a load in the memory test mode");
+    load_pending = 1'b0;
+    foreach (changed[n])
+      expect_read(ADDR_WEIGHT + 16'(4 * changed[n]), {4'h0, image[28*changed[n] +: 28]},
+                  "WEIGHT after memory window writes");
+
+    // Leave random words, then end the test
+    random_fill(8);
+    procedure_verdict(passed);
+    if (!passed)
+      fail("the test procedure failed in a session without a reset");
+
+    // Exit, and windows refused after it
+    disable_write();
+    note("memory: ENABLE cleared");
+    check_status("STATUS after ENABLE cleared", status);
+    expect_read(ADDR_MEM_TEST, 32'h0, "MEM_TEST after ENABLE cleared");
+    memory_read(1, 255, 1, data);
+    check_status("STATUS after a refused read", status);
+    clear_refused();
+
+    // ENABLE written and cleared again before MEM_READY rose
+    while (stream_sent < ROUND_BEATS + 100)
+      @(negedge clk);
+    enable_write();
+    disable_write();
+    note("memory: ENABLE written and cleared before MEM_READY rose");
+    check_status("STATUS after ENABLE cleared before MEM_READY", status);
+    expect_read(ADDR_MEM_TEST, 32'h0, "MEM_TEST after ENABLE cleared before MEM_READY");
+
+    // A window access is refused at once while a load waits for the rounds
+    while (stream_sent < 150)
+      @(negedge clk);
+    stop_traffic();
+    end_stream();
+    ctrl_write(1'b1, 1'b0);
+    begin_cycle = cycle;
+    memory_read(2, 128, 1, data);
+    begin_cycle = cycle - begin_cycle;
+    check_status("STATUS after a refused read during a load", status);
+    if (!status[STATUS_LOAD_BUSY])
+      fail("STATUS.LOAD_BUSY fell before the refused read could be timed against it");
+    if (begin_cycle > REFUSED_CYCLES)
+      fail($sformatf("a refused read took %0d cycles while a load waited", begin_cycle));
+    note($sformatf("memory: refused read in %0d cycles while a load waited", begin_cycle));
+    clear_refused();
+    wait_load_done();
+    wait_idle();
+    check_counters(1'b1, 1'b1);
+    note($sformatf("memory: %0d beats dropped in the mode, %0d window writes, %0d reads, %0d refused", mode_drops,
+                   memory_writes, memory_reads, refused_accesses));
+  endtask
+
+  // A memory window access of the given kind (0 read, 1 word write, 2 lane
+  // write), raised now
+  task automatic raw_access(input int kind, input int ram, input int word, input logic [31:0] value,
+                            output logic [31:0] data, output bit done);
+    int lane;
+    lane = (kind == 2) ? 0 : last_lane(ram);
+    reg_transfer(kind != 0, lane_address(ram, word, lane), value, data, done);
+  endtask
+
+  // Read a whole word without checking it
+  task automatic read_word(input int ram, input int word, output logic [127:0] value);
+    logic [31:0] data;
+    value = '0;
+    for (int l = 0; l <= last_lane(ram); l++) begin
+      reg_read(lane_address(ram, word, l), data);
+      value[32*l +: 32] = data;
+    end
+  endtask
+
+  // Core reset while a window access is in flight, some half reg_clk
+  // periods after its request rises. The access completes before the
+  // reset, or is held, made again and refused after it. The SRAM keeps its
+  // words and the buffer is emptied.
+  task automatic memory_across_core_reset(input int step, input int half_periods);
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [127:0] old_word;
+    logic [127:0] new_word;
+    logic [127:0] seen;
+    bit done;
+    bit refused;
+    int kind;
+    int ram;
+    int word;
+    kind = step % 3;
+    ram = (kind == 2) ? 3 : step % 2;
+    word = 40 + step;
+    value = rand32() | 32'h1;
+    ensure_word(ram, word);
+    old_word = memory_model[ram][word];
+    new_word = buffered_word(ram, value);
+    fork
+      raw_access(kind, ram, word, value, data, done);
+      begin
+        wait (reg_req === 1'b1);
+        #(half_periods * reg_period / 2.0);
+        core_reset_pulse();
+      end
+    join
+    if (!done) begin
+      fail($sformatf("step %0d: the window access did not complete across a core reset", step));
+      return;
+    end
+    reg_read(ADDR_STATUS, status);
+    refused = status[STATUS_MEM_REFUSED];
+    if (status[STATUS_MEM_READY])
+      fail($sformatf("step %0d: STATUS %h, MEM_READY after a core reset", step, status));
+    expect_read(ADDR_MEM_TEST, 32'h0, "MEM_TEST after a core reset");
+    if (kind == 0 && !(refused ? data === 32'h0 : data === old_word[32*last_lane(ram) +: 32]))
+      fail($sformatf("step %0d: read %h across a core reset with MEM_REFUSED %b, the lane holds %h", step, data,
+                     refused, old_word[32*last_lane(ram) +: 32]));
+    if (kind != 0 && data !== 32'h0)
+      fail($sformatf("step %0d: a write returned read data %h across a core reset", step, data));
+
+    model_refused = refused;
+    enter_mode(0, 1'b1);
+    read_word(ram, word, seen);
+    if (kind == 1 && seen !== new_word && (seen !== old_word || !refused))
+      fail($sformatf("step %0d: %s holds %h after a word write across a core reset with MEM_REFUSED %b (before %h, written %h)",
+                     step, lane_name(ram, word, 0), seen, refused, old_word, new_word));
+    if (kind != 1 && seen !== old_word)
+      fail($sformatf("step %0d: %s holds %h after a core reset, expected %h", step, lane_name(ram, word, 0), seen,
+                     old_word));
+    set_word(ram, word, seen);
+    if (kind == 2) begin
+      memory_write(2, 200, 3, value);
+      check_lanes(2, 200);
+    end else begin
+      memory_write(0, 200, 1, value);
+      memory_read(0, 200, 0, data);
+    end
+    if (refused)
+      note($sformatf("reset: step %0d, %s with a core reset %0d half reg_clk periods after the request, made again and refused",
+                     step, access_name(kind), half_periods));
+    else
+      note($sformatf("reset: step %0d, %s with a core reset %0d half reg_clk periods after the request, completed before it",
+                     step, access_name(kind), half_periods));
+  endtask
+
+  // Register reset while a window access is in flight, some reg_clk cycles
+  // after its request rises, then a read raised in the first reg_clk cycle
+  // after it. The mode is kept, and the abandoned access may have taken
+  // effect in the core.
+  task automatic memory_across_register_reset(input int step);
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [127:0] old_word;
+    logic [127:0] new_word;
+    logic [127:0] seen;
+    logic [31:0] entry_before;
+    bit done;
+    int kind;
+    int ram;
+    int word;
+    kind = step % 3;
+    ram = (kind == 2) ? 0 : (step + 1) % 2;
+    word = 60 + step;
+    value = rand32() | 32'h1;
+    ensure_word(ram, word);
+    ensure_word(0, 1);
+    old_word = memory_model[ram][word];
+    new_word = buffered_word(ram, value);
+    entry_before = buffer_model[0];
+    fork
+      raw_access(kind, ram, word, value, data, done);
+      begin
+        while (reg_req !== 1'b1)
+          @(negedge reg_clk);
+        repeat (step)
+          @(negedge reg_clk);
+        reg_reset_pulse();
+      end
+    join
+    if (done && kind == 0 && data !== old_word[32*last_lane(ram) +: 32])
+      fail($sformatf("step %0d: read %h before a register reset, expected %h", step, data,
+                     old_word[32*last_lane(ram) +: 32]));
+
+    reg_raise_now = 1'b1;
+    memory_read(0, 1, 0, data);
+    check_status("STATUS after a register reset in the memory test mode", status);
+
+    read_word(ram, word, seen);
+    if (seen !== old_word && !(kind == 1 && seen === new_word))
+      fail($sformatf("step %0d: %s holds %h after a register reset, before %h, written %h", step,
+                     lane_name(ram, word, 0), seen, old_word, new_word));
+    set_word(ram, word, seen);
+    if (kind == 2) begin
+      memory_write(0, 200, 1, 32'h0F0F_0F0F);
+      reg_read(lane_address(0, 200, 0), data);
+      if (data !== entry_before && data !== value)
+        fail($sformatf("step %0d: buffer entry 0 holds %h after an abandoned lane write of %h over %h", step, data,
+                       value, entry_before));
+      buffer_model[0] = data;
+      set_word(0, 200, {64'h0, 32'h0F0F_0F0F, data});
+    end
+    note($sformatf("reset: step %0d, register reset %0d reg_clk cycles into a %s", step, step, access_name(kind)));
+  endtask
+
+  // Both resets while a word write is in flight: the mode is left and the
+  // transfer abandoned, and a read raised right after them is refused
+  task automatic memory_across_both_resets(input bit same_length);
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [127:0] old_word;
+    logic [127:0] new_word;
+    logic [127:0] seen;
+    bit done;
+    value = rand32();
+    ensure_word(1, 90);
+    old_word = memory_model[1][90];
+    new_word = buffered_word(1, value);
+    fork
+      raw_access(1, 1, 90, value, data, done);
+      begin
+        wait (reg_req === 1'b1);
+        #(reg_period * (same_length ? 1.5 : 2.5));
+        both_resets(same_length);
+      end
+      begin
+        wait (reg_rst_n === 1'b0);
+        wait (reg_rst_n === 1'b1);
+        reg_raise_now = 1'b1;
+        memory_read(2, 1, 3, data);
+      end
+    join
+    check_status("STATUS after both resets", status);
+    expect_read(ADDR_MEM_TEST, 32'h0, "MEM_TEST after both resets");
+    enter_mode(0, 1'b1);
+    read_word(1, 90, seen);
+    if (seen !== old_word && seen !== new_word)
+      fail($sformatf("%s holds %h after both resets, before %h, written %h", lane_name(1, 90, 0), seen, old_word,
+                     new_word));
+    set_word(1, 90, seen);
+    if (same_length)
+      note("reset: both resets of equal length during a word write");
+    else
+      note("reset: both resets at their own lengths during a word write");
+  endtask
+
+  // The test procedure on two words of zeros, which a refused read returns
+  // too. A core reset in mid-test must make the final STATUS check fail,
+  // though every read matched.
+  task automatic memory_procedure(input bit reset_midway, output bit data_passed, output bit passed);
+    logic [31:0] data;
+    int rams[2];
+    rams = '{0, 3};
+    data_passed = 1'b1;
+    enter_mode(0, 1'b1);
+    foreach (rams[n])
+      write_word(rams[n], 250, '0);
+    if (reset_midway)
+      core_reset_pulse();
+    foreach (rams[n])
+      for (int l = 0; l <= last_lane(rams[n]); l++) begin
+        memory_read(rams[n], 250, l, data);
+        if (data !== 32'h0)
+          data_passed = 1'b0;
+      end
+    procedure_verdict(passed);
+    disable_write();
+  endtask
+
+  // Refusals before the mode, the mode's register, resets in each phase of a
+  // window access, and the test procedure with a core reset in mid-test
+  task automatic test_memory_resets();
+    logic [31:0] status;
+    logic [31:0] data;
+    int phases[6];
+    bit data_passed;
+    bit passed;
+
+    start_block();
+    status_bits = 32'h0000_030F;
+    max_drop = 0;
+
+    // Refused before any entry
+    note("memory: refused accesses and MEM_TEST before any entry");
+    memory_read(1, 255, 1, data);
+    memory_write(2, 128, 0, 32'hFFFF_FFFF);
+    memory_write(2, 128, 3, 32'hFFFF_FFFF);
+    check_status("STATUS after refused accesses", status);
+    reg_write(ADDR_STATUS, 32'h0000_FDFF);
+    check_status("STATUS after a write of 1 to every bit but MEM_REFUSED", status);
+    reg_write(ADDR_STATUS, 32'h0000_0208);
+    model_refused = 1'b0;
+    check_status("STATUS after a write of 1 to MEM_REFUSED and MEM_READY", status);
+    reg_write(ADDR_MEM_TEST, 32'hFFFF_FFFE);
+    expect_read(ADDR_MEM_TEST, 32'h0, "MEM_TEST after a write without ENABLE");
+
+    // Entry in an idle block makes no load, and the refused lane write left
+    // the buffer empty
+    enable_write(32'hFFFF_FFFF);
+    wait_ready(cycle, 0, 1'b1);
+    expect_read(ADDR_MEM_TEST, 32'h1, "MEM_TEST after a write of all ones");
+    check_status("STATUS in the mode before any load", status);
+    if (status[STATUS_LOADED] || status[STATUS_LOAD_BUSY])
+      fail($sformatf("STATUS %h: a MEM_TEST write made a weight load", status));
+    memory_write(2, 128, 3, 32'h8765_4321);
+    check_lanes(2, 128);
+
+    // Refused writes change neither words nor the buffer
+    ensure_word(0, 30);
+    ensure_word(3, 30);
+    memory_write(2, 31, 1, 32'h0123_4567);
+    memory_write(2, 31, 2, 32'h89AB_CDEF);
+    disable_write();
+    memory_write(0, 30, 0, 32'hFFFF_FFFF);
+    memory_write(0, 30, 1, 32'hFFFF_FFFF);
+    memory_write(3, 30, 1, 32'hFFFF_FFFF);
+    memory_write(3, 30, 3, 32'hFFFF_FFFF);
+    check_status("STATUS after refused writes", status);
+    enter_mode(0, 1'b1);
+    check_lanes(0, 30);
+    check_lanes(3, 30);
+    memory_write(3, 31, 3, 32'h0);
+    check_lanes(3, 31);
+
+    // Core reset in each phase of a window access, and an access in the
+    // first reg_clk cycle after a core reset ends
+    note("reset: core reset in each phase of a window access");
+    phases = '{0, 3, 6, 9, 12, 15};
+    foreach (phases[n])
+      memory_across_core_reset(n, phases[n]);
+    fork
+      core_reset_pulse();
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        reg_raise_now = 1'b1;
+        memory_read(3, 45, 3, data);
+      end
+    join
+    check_status("STATUS after a read raised as the core reset ended", status);
+    fork
+      core_reset_pulse();
+      begin
+        wait (rst_n === 1'b0);
+        wait (rst_n === 1'b1);
+        reg_raise_now = 1'b1;
+        enable_write();
+      end
+    join
+    wait_ready(cycle, 0, 1'b1);
+    clear_refused();
+
+    // Register reset in each phase of a window access, then both resets
+    note("reset: register reset in each phase of a window access");
+    for (int step = 0; step < 6; step++)
+      memory_across_register_reset(step);
+    memory_across_both_resets(1'b0);
+    memory_across_both_resets(1'b1);
+
+    // The test procedure, whole and with a core reset in mid-test
+    note("memory: the test procedure, then with a core reset in mid-test");
+    memory_procedure(1'b0, data_passed, passed);
+    if (!data_passed || !passed)
+      fail($sformatf("the test procedure without a reset gave data %b and STATUS %b", data_passed, passed));
+    memory_procedure(1'b1, data_passed, passed);
+    if (!data_passed)
+      fail("refused reads of zeros did not all return zeros");
+    if (passed)
+      fail("the test procedure passed across a core reset in mid-test");
+    else
+      note("memory: the procedure with a core reset in mid-test failed its final STATUS check");
+
+    // Input is taken again after the mode, on loaded weights
+    clear_refused();
+    load_image(random_image(1'b1));
+    note("memory: stream after the resets");
+    pace_beats(60);
+    end_stream();
+    wait_idle();
+    check_counters(1'b1, 1'b1);
+    note($sformatf("memory: %0d window writes, %0d reads, %0d refused", memory_writes, memory_reads,
+                   refused_accesses));
+  endtask
+
   // Model cases
   task automatic read_case(input string name);
     string path;
@@ -2061,6 +2992,8 @@
       "resets": test_resets();
       "sweep": test_sweep();
       "hold": test_hold();
+      "memory": test_memory();
+      "memory_resets": test_memory_resets();
       default: fail({"unknown test ", test_name});
     endcase
   endtask
