diff --git a/tb/hzc_model.sv b/tb/hzc_model.sv
index a3902c7..ff3be5b 100644
--- a/tb/hzc_model.sv
+++ b/tb/hzc_model.sv
@@ -16,7 +16,8 @@ package hzc_model_pkg;
   localparam bit [2:0] FUNC_GEQUAL = 3'd6;
   localparam bit [2:0] FUNC_ALWAYS = 3'd7;
 
-  localparam int SURVIVOR_LIMIT = 1024;
+  localparam int SURVIVOR_CAPACITY = 1024;
+  localparam bit [10:0] LIMIT_RESET = 11'h400;
 
   typedef struct packed {
     bit [23:0] tag;
@@ -110,6 +111,10 @@ package hzc_model_pkg;
     // CONTROL as the core sees it, set by the bench once a write has settled
     bit [1:0] control;
 
+    // SURVIVOR_LIMIT as written, and the limit that the open bin took
+    bit [10:0] limit;
+    int bin_limit;
+
     bit [63:0] survivors [$];
     mask_word_t expected [$];
     int unsigned prim_count;
@@ -125,6 +130,8 @@ package hzc_model_pkg;
     // Core reset drops every mask not yet taken at the port
     function void reset_core();
       bin_open = 0;
+      limit = LIMIT_RESET;
+      bin_limit = SURVIVOR_CAPACITY;
       survivors.delete();
       expected.delete();
       prim_count = 0;
@@ -244,6 +251,7 @@ package hzc_model_pkg;
       end
       cull_enable = control[0];
       retest_enable = control[1];
+      bin_limit = limit > SURVIVOR_CAPACITY ? SURVIVOR_CAPACITY : int'(limit);
       survivors.delete();
       prim_count = 0;
       culled_count = 0;
@@ -263,7 +271,7 @@ package hzc_model_pkg;
       end
       bits = first_test(word);
       if (bits != 0 && retest_enable && (is_less_type(word.func) || is_greater_type(word.func))) begin
-        if (survivors.size() < SURVIVOR_LIMIT) begin
+        if (survivors.size() < bin_limit) begin
           greater = is_greater_type(word.func);
           depth = greater ? word.zmax[15:1] : word.zmin[15:1];
           survivors.push_back({word.tag, word.x0, word.y0, word.x1, word.y1, greater, depth});
@@ -292,6 +300,25 @@ package hzc_model_pkg;
       endcase
     endfunction
 
+    function hzc_model copy();
+      hzc_model twin = new();
+      twin.tile_min = tile_min;
+      twin.tile_max = tile_max;
+      twin.bin_open = bin_open;
+      twin.cull_enable = cull_enable;
+      twin.retest_enable = retest_enable;
+      twin.control = control;
+      twin.limit = limit;
+      twin.bin_limit = bin_limit;
+      twin.survivors = survivors;
+      twin.expected = expected;
+      twin.prim_count = prim_count;
+      twin.culled_count = culled_count;
+      twin.spill_count = spill_count;
+      twin.draw_held = draw_held;
+      return twin;
+    endfunction
+
     // STATUS of a quiet block: idle, bin flag, one draw left after any primitive
     function bit [31:0] quiet_status();
       bit [31:0] status;
diff --git a/tb/hzc_tb.sv b/tb/hzc_tb.sv
index 58e4a61..7e1bf5b 100644
--- a/tb/hzc_tb.sv
+++ b/tb/hzc_tb.sv
@@ -208,9 +208,12 @@ module hzc_tb;
   localparam bit [7:0] ADDR_PRIM_COUNT = 8'h03;
   localparam bit [7:0] ADDR_CULLED_COUNT = 8'h04;
   localparam bit [7:0] ADDR_SPILL_COUNT = 8'h05;
+  localparam bit [7:0] ADDR_SURVIVOR_LIMIT = 8'h06;
   localparam bit [31:0] ID_VALUE = 32'h485A4301;
 
   localparam int REGISTER_TIMEOUT = 64;
+  localparam int LOCAL_ACK_CYCLES = 2;
+  localparam int CORE_ACK_CYCLES = 7;
   localparam int DRAIN_TIMEOUT = 40000;
   localparam int QUIET_CYCLES = 64;
   localparam int IDLE_POLLS = 2000;
@@ -276,6 +279,16 @@ module hzc_tb;
 
   // Bench state
   hzc_model model = new();
+
+  // A bin that begins while a SURVIVOR_LIMIT write crosses may take the old
+  // or the new limit. Both are modelled until a mask tells them apart.
+  hzc_model alternate;
+  bit alternate_active = 0;
+  int alternate_bins = 0;
+  int alternate_taken = 0;
+  bit limit_write_open = 0;
+  bit [10:0] limit_write_value = 0;
+  bit limit_write_met_core_reset = 0;
   string test_name = "random";
   int seed = 1;
   int error_count = 0;
@@ -375,6 +388,26 @@ module hzc_tb;
     hold_due = held >= 14;
   endfunction
 
+  // The first mask on which the two differ keeps the one that matches. A
+  // mask that matches neither is reported against the main model.
+  function automatic void settle_alternate();
+    bit model_match;
+    bit alternate_match;
+    model_match = model.expected.size() != 0 &&
+                  model.expected[0].tag == mask_tag && model.expected[0].bits == mask_bits;
+    alternate_match = alternate.expected.size() != 0 &&
+                      alternate.expected[0].tag == mask_tag && alternate.expected[0].bits == mask_bits;
+    if (model_match && alternate_match) begin
+      void'(alternate.expected.pop_front());
+      return;
+    end
+    alternate_active = 0;
+    if (alternate_match) begin
+      model = alternate;
+      alternate_taken++;
+    end
+  endfunction
+
   // Core side. The logic is surely in reset from the fourth edge that
   // samples the pin low through the third edge that samples it high.
   int core_low_edges = 0;
@@ -404,9 +437,12 @@ module hzc_tb;
         core_low_edges = 0;
     end
     core_in_reset = core_low_edges >= 4;
+    if (!rst_core_n && limit_write_open)
+      limit_write_met_core_reset = 1;
     if (!rst_core_n && core_low_edges == 4) begin
       core_started = 1;
       model.reset_core();
+      alternate_active = 0;
       mask_held = 0;
       draw_known = 0;
     end
@@ -421,7 +457,15 @@ module hzc_tb;
     draw_opened = 0;
     if (word_taken) begin
       taken_word = send_queue.pop_front();
+      if (taken_word[127:126] == KIND_BIN_BEGIN && limit_write_open && !alternate_active) begin
+        alternate = model.copy();
+        alternate.limit = limit_write_value;
+        alternate_active = 1;
+        alternate_bins++;
+      end
       model.take(taken_word);
+      if (alternate_active)
+        alternate.take(taken_word);
       words_taken++;
       taken_cycle.push_back(core_cycle);
       if (taken_word[127:126] == KIND_PRIMITIVE) begin
@@ -442,6 +486,8 @@ module hzc_tb;
 
     // Mask transfer
     mask_taken = core_started && !core_in_reset && mask_valid && mask_ready;
+    if (mask_taken && alternate_active)
+      settle_alternate();
     if (mask_taken) begin
       if (model.expected.size() == 0) begin
         fail($sformatf("extra mask word: tag %06h bits %016h", mask_tag, mask_bits));
@@ -515,11 +561,28 @@ module hzc_tb;
   bit [31:0] register_data = 0;
   bit register_acked = 0;
   bit keep_request_in_reset = 0;
+  int register_latency = 0;
+  realtime register_ack_time = 0;
+  realtime core_reset_rise_time = 0;
+  realtime core_reset_fall_time = 0;
+
+  always @(posedge rst_core_n)
+    core_reset_rise_time = $realtime;
+
+  always @(negedge rst_core_n)
+    core_reset_fall_time = $realtime;
+
+  realtime reg_reset_rise_time = 0;
+
+  always @(posedge rst_reg_n)
+    reg_reset_rise_time = $realtime;
 
   initial begin
     register_request_t request;
     int waited;
     int low_edges;
+    bit limit_write;
+    bit reset_met;
     forever begin
       @(negedge clk_reg);
       if (register_queue.size() == 0) begin
@@ -542,13 +605,26 @@ module hzc_tb;
       register_data = 0;
       waited = 0;
       low_edges = 0;
+      register_latency = 0;
+      reset_met = !rst_reg_n || reg_in_reset || !rst_core_n || core_in_reset;
+      limit_write = request.write && request.address == ADDR_SURVIVOR_LIMIT;
+      if (limit_write) begin
+        limit_write_open = 1;
+        limit_write_value = request.data[10:0];
+        limit_write_met_core_reset = !rst_core_n || core_in_reset;
+      end
       while (!register_acked) begin
         @(negedge clk_reg);
-        waited = rst_reg_n ? waited + 1 : 0;
+        reset_met = reset_met || !rst_reg_n || reg_in_reset || !rst_core_n || core_in_reset;
+        register_latency++;
+
+        // Only a write of SURVIVOR_LIMIT waits for the core reset
+        waited = rst_reg_n && !(limit_write && (!rst_core_n || core_in_reset)) ? waited + 1 : 0;
         low_edges = rst_reg_n ? 0 : low_edges + 1;
         if (reg_ack) begin
           register_acked = 1;
           register_data = reg_rdata;
+          register_ack_time = $realtime;
         end else if (low_edges >= 4 && !keep_request_in_reset) begin
           break;
         end else if (waited > REGISTER_TIMEOUT) begin
@@ -559,6 +635,33 @@ module hzc_tb;
       if (register_acked && (register_data & request.care) != (request.expected & request.care))
         fail($sformatf("register %02h: expected %08h (care %08h), read %08h",
                        request.address, request.expected, request.care, register_data));
+      if (register_acked && request.write && register_data != 0)
+        fail($sformatf("write of register %02h acknowledged with read data %08h", request.address, register_data));
+
+      // Acknowledge time from the rise of reg_req, where no reset met the request
+      if (register_acked && !reset_met) begin
+        if ((request.address <= ADDR_CONTROL || request.address > ADDR_SURVIVOR_LIMIT ||
+             (request.write && request.address != ADDR_SURVIVOR_LIMIT)) &&
+            register_latency != LOCAL_ACK_CYCLES)
+          fail($sformatf("register %02h acknowledged after %0d cycles, not %0d",
+                         request.address, register_latency, LOCAL_ACK_CYCLES));
+        else if (register_latency > CORE_ACK_CYCLES)
+          fail($sformatf("register %02h acknowledged after %0d cycles, more than %0d",
+                         request.address, register_latency, CORE_ACK_CYCLES));
+      end
+
+      // The model takes a new limit at the acknowledge. One that met a core
+      // reset and was acknowledged before the logic left it may have been
+      // undone, and one that a register reset dropped may or may not have
+      // landed, so the test reads it back before the next bin.
+      if (limit_write) begin
+        if (register_acked && (!limit_write_met_core_reset || (rst_core_n && !core_in_reset))) begin
+          model.limit = request.data[10:0];
+          if (alternate_active)
+            alternate.limit = request.data[10:0];
+          limit_write_open = 0;
+        end
+      end
       registers_done++;
     end
   end
@@ -596,9 +699,29 @@ module hzc_tb;
     repeat (cycles) @(posedge clk_core);
   endtask
 
+  function automatic bit masks_due();
+    if (alternate_active)
+      return model.expected.size() != 0 && alternate.expected.size() != 0;
+    return model.expected.size() != 0;
+  endfunction
+
+  // Where one of the two expects masks that never came, the other is kept.
+  // Two that agree and have both closed their bins are the same from here on.
+  function automatic void settle_alternate_quiet();
+    if (model.expected.size() != 0 && alternate.expected.size() == 0) begin
+      model = alternate;
+      alternate_taken++;
+      alternate_active = 0;
+    end else if (model.expected.size() == 0 && alternate.expected.size() != 0) begin
+      alternate_active = 0;
+    end else if (model.expected.size() == 0 && !model.bin_open && !alternate.bin_open) begin
+      alternate_active = 0;
+    end
+  endfunction
+
   task automatic wait_quiet();
     int waited = 0;
-    while (send_queue.size() != 0 || model.expected.size() != 0) begin
+    while (send_queue.size() != 0 || masks_due()) begin
       @(posedge clk_core);
       waited++;
       if (waited > DRAIN_TIMEOUT) begin
@@ -609,6 +732,8 @@ module hzc_tb;
       end
     end
     wait_core(QUIET_CYCLES);
+    if (alternate_active)
+      settle_alternate_quiet();
     wait_registers();
   endtask
 
@@ -664,15 +789,74 @@ module hzc_tb;
     rst_reg_n = 1;
   endtask
 
-  task automatic power_up();
+  // SURVIVOR_LIMIT helpers. The model takes a written value at its acknowledge.
+  task automatic set_limit(bit [31:0] value);
+    register_access(1, ADDR_SURVIVOR_LIMIT, value, 0, '1);
+    wait_registers();
+    if (!register_acked)
+      fail($sformatf("write of SURVIVOR_LIMIT %08h was not acknowledged", value));
+  endtask
+
+  // A reset may leave either of two values. The read decides, and the
+  // bins that follow are then held to it.
+  task automatic settle_limit(bit [10:0] first, bit [10:0] second, string what);
+    register_access(0, ADDR_SURVIVOR_LIMIT, 0, 0, 0);
+    wait_registers();
+    if (!register_acked || register_data[31:11] != 0 ||
+        (register_data[10:0] != first && register_data[10:0] != second)) begin
+      fail($sformatf("%s: SURVIVOR_LIMIT read %08h (acknowledged %0b), expected %03h or %03h",
+                     what, register_data, register_acked, first, second));
+    end else begin
+      model.limit = register_data[10:0];
+      if (alternate_active)
+        alternate.limit = register_data[10:0];
+      limit_write_open = 0;
+    end
+  endtask
+
+  // Survivor candidates, each on a tile of its own, pass against the far
+  // clear depth and are all stored up to the limit. An ALWAYS write over the
+  // tile of an earlier candidate gives the retest something to cull.
+  function automatic int push_limit_bin(int candidates, bit close_bin = 1);
+    bit [5:0] x0, y0;
+    bit [15:0] zmin;
+    int tile;
+    push(bin_begin_word(16'hFFFF));
+    for (int i = 0; i < candidates; i++) begin
+      tile = (i * 37 + 5) % 4096;
+      x0 = 6'(tile % 64);
+      y0 = 6'(tile / 64);
+      zmin = 16'($urandom_range(16'h1000, 16'hFFFE));
+      push(primitive_word($urandom, i % 3 == 0 ? FUNC_LEQUAL : FUNC_LESS, 0, zmin, zmin, x0, y0, x0, y0));
+      if (i % 7 == 6) begin
+        tile = ((i - 3) * 37 + 5) % 4096;
+        x0 = 6'(tile % 64);
+        y0 = 6'(tile / 64);
+        push(primitive_word($urandom, FUNC_ALWAYS, 1, 16'h0800, 16'h0800, x0, y0, x0, y0, 1, x0, y0, x0, y0));
+      end
+    end
+    if (close_bin)
+      push(bin_end_word());
+    return candidates;
+  endfunction
+
+  // Survivors and spills of an open bin against the numbers worked by hand
+  task automatic check_limit_bin(int stored, int spilled, string what);
+    check_counts();
+    if (model.survivors.size() != stored || model.spill_count != spilled)
+      fail($sformatf("%s: model stored %0d and spilled %0d, by hand %0d and %0d",
+                     what, model.survivors.size(), model.spill_count, stored, spilled));
+  endtask
+
+  task automatic power_up(bit minimum = 0);
     fork
       begin
-        wait_core(20);
+        wait_core(minimum ? 16 : 20);
         #(core_period * 0.4);
         rst_core_n = 1;
       end
       begin
-        repeat (6) @(posedge clk_reg);
+        repeat (minimum ? 4 : 6) @(posedge clk_reg);
         #(reg_period * 0.4);
         rst_reg_n = 1;
       end
@@ -711,6 +895,14 @@ module hzc_tb;
 
     $display("FIGURE test_rate %.4f", window_rate(test_first + 200, 2000));
     $display("FIGURE update_rate %.4f", window_rate(update_first + 100, 1200));
+
+    // Rates at the reset value of SURVIVOR_LIMIT, with one cycle of jitter at each end
+    check_register(ADDR_SURVIVOR_LIMIT, 32'h400);
+    wait_registers();
+    if (window_rate(test_first + 200, 2000) < 2000.0 / 2002.0)
+      fail($sformatf("test-only stream at %.4f blocks per cycle, below 1", window_rate(test_first + 200, 2000)));
+    if (window_rate(update_first + 100, 1200) < 1200.0 / 2402.0)
+      fail($sformatf("updating stream at %.4f blocks per cycle, below 0.5", window_rate(update_first + 100, 1200)));
   endtask
 
   // Hand-worked cases checked against the model before they go to the block
@@ -854,7 +1046,7 @@ module hzc_tb;
         push(hzc_stimulus::random_primitive(i % 3 == 0 ? FUNC_LEQUAL : FUNC_LESS, i % 5 == 0, hzc_stimulus::BOX_SMALL));
     end
     check_counts();
-    if (model.survivors.size() != SURVIVOR_LIMIT || model.spill_count == 0)
+    if (model.survivors.size() != SURVIVOR_CAPACITY || model.spill_count == 0)
       fail($sformatf("spill case reached %0d survivors and %0d spills", model.survivors.size(), model.spill_count));
     repeat (40)
       push(hzc_stimulus::random_primitive(FUNC_GEQUAL, 1, hzc_stimulus::BOX_MEDIUM));
@@ -869,12 +1061,47 @@ module hzc_tb;
     check_counts();
     set_control(2'b11);
     push(bin_begin_word(16'h0000));
-    repeat (SURVIVOR_LIMIT)
+    repeat (SURVIVOR_CAPACITY)
       push(primitive_word($urandom, FUNC_GREATER, 0, 16'h1000, 16'h1000, 0, 0, 3, 3));
     check_counts();
     push(primitive_word($urandom, FUNC_GREATER, 0, 16'h1000, 16'h1000, 1, 1, 1, 1));
     check_counts();
     push(bin_end_word());
+
+    // SURVIVOR_LIMIT: written values, what they read back and what a bin stores
+    valid_percent = 100;
+    ready_percent = 100;
+    check_register(ADDR_SURVIVOR_LIMIT, 32'h400);
+    spill_limit(32'h0000_0003, 40, 3, 37, "limit 3");
+    spill_limit(32'h0000_0000, 1030, 0, 1030, "limit 0");
+    spill_limit(32'h0000_03FF, 1030, 1023, 7, "limit 1023");
+    spill_limit(32'hFFFF_F401, 1030, 1024, 6, "limit 1025");
+    spill_limit(32'h0000_07FF, 1030, 1024, 6, "limit 2047");
+    spill_limit(32'h0000_0005, 20, 5, 15, "limit 5");
+    spill_limit(32'h0000_0400, 1030, 1024, 6, "limit 1024 after 5");
+
+    // Retest off with a limit of 0, and the limit under backpressure
+    set_control(2'b01);
+    spill_limit(32'h0000_0000, 30, 0, 0, "limit 0, retest off");
+    set_control(2'b11);
+    set_limit(32'h0000_0002);
+    ready_percent = 30;
+    repeat (3) begin
+      push_limit_bin(12);
+      wait_quiet();
+    end
+    ready_percent = 100;
+    check_counts();
+  endtask
+
+  // One bin with a written limit, its survivors and spills checked while open
+  task automatic spill_limit(bit [31:0] value, int candidates, int stored, int spilled, string what);
+    set_limit(value);
+    check_register(ADDR_SURVIVOR_LIMIT, value & 32'h7FF);
+    void'(push_limit_bin(candidates, 0));
+    check_limit_bin(stored, spilled, what);
+    push(bin_end_word());
+    check_counts();
   endtask
 
   // Bin boundaries and words outside a bin
@@ -915,6 +1142,77 @@ module hzc_tb;
     push(bin_begin_word(16'h4321));
     push(bin_end_word());
     check_counts();
+
+    // A limit written while a bin is open applies from the next bin begin
+    set_limit(12);
+    void'(push_limit_bin(6, 0));
+    check_limit_bin(6, 0, "limit 12, bin open");
+    if (!model.bin_open)
+      fail("limit written in an open bin: the bin is not open");
+    set_limit(3);
+    repeat (14)
+      push(primitive_word($urandom, FUNC_LESS, 0, 16'h2000, 16'h2000, 9, 9, 10, 10));
+    check_limit_bin(12, 8, "limit 3 written in a bin begun with 12");
+    push(hzc_stimulus::block_primitive($urandom, FUNC_ALWAYS, 1, 16'h1000, 16'h1000, 2, 2));
+    void'(push_limit_bin(20, 0));
+    check_limit_bin(3, 17, "limit 3 from the next bin begin");
+    set_limit(12);
+    push(bin_begin_word(16'hFFFF));
+    check_counts();
+    set_limit(3);
+    void'(push_limit_bin(20));
+    check_counts();
+
+    // A limit write whose crossing meets a bin begin in each of its cycles
+    limit_crossing_sweep(3, 12, 20);
+    limit_crossing_sweep(11'h0F3, 11'h30C, 800);
+  endtask
+
+  // The write starts two clk_reg cycles after a clk_reg edge, and the bin
+  // begin goes out one more clk_core cycle later in each round, from nine
+  // cycles before the request to past its acknowledge. The two limits
+  // differ in several bits, so a bin that took a mix would store some other
+  // number. Before the acknowledge either limit is allowed, after it only
+  // the new one.
+  task automatic limit_crossing_sweep(bit [10:0] low, bit [10:0] high, int candidates);
+    bit [10:0] old_limit;
+    bit [10:0] new_limit;
+    int old_seen = 0;
+    int new_seen = 0;
+    int alternates = alternate_bins;
+    set_limit(low);
+    for (int offset = 0; offset < 72; offset++) begin
+      old_limit = offset % 2 ? high : low;
+      new_limit = offset % 2 ? low : high;
+      wait_idle();
+      @(posedge clk_reg);
+      limit_write_open = 1;
+      limit_write_value = new_limit;
+      fork
+        begin
+          repeat (2) @(posedge clk_reg);
+          register_access(1, ADDR_SURVIVOR_LIMIT, {21'($urandom), new_limit}, 0, '1);
+        end
+        begin
+          wait_core(offset);
+          void'(push_limit_bin(candidates));
+        end
+      join
+      wait_registers();
+      wait_quiet();
+      if (model.bin_limit == old_limit)
+        old_seen++;
+      else if (model.bin_limit == new_limit)
+        new_seen++;
+      else
+        fail($sformatf("crossing at offset %0d: bin stored up to %0d, limits %0d and %0d",
+                       offset, model.bin_limit, old_limit, new_limit));
+      check_counts();
+    end
+    $display("limits %0d and %0d against a bin begin: old %0d times, new %0d times, %0d bins began in the crossing",
+             low, high, old_seen, new_seen, alternate_bins - alternates);
+    if (old_seen < 4 || new_seen < 4)
+      fail($sformatf("limit crossing sweep saw the old limit %0d times and the new one %0d times", old_seen, new_seen));
   endtask
 
   // Long stretches of mask_ready low, inside a bin and during the retest
@@ -966,8 +1264,21 @@ module hzc_tb;
     check_register(ADDR_ID, ID_VALUE);
     check_counts();
 
+    // SURVIVOR_LIMIT keeps bits [10:0] as written
+    check_register(ADDR_SURVIVOR_LIMIT, 32'h400);
+    for (int i = 0; i < 32; i++) begin
+      register_access(1, ADDR_SURVIVOR_LIMIT, 32'h1 << i);
+      check_register(ADDR_SURVIVOR_LIMIT, i < 11 ? 32'h1 << i : 32'h0);
+    end
+    register_access(1, ADDR_SURVIVOR_LIMIT, 32'hFFFF_FFFF);
+    check_register(ADDR_SURVIVOR_LIMIT, 32'h7FF);
+    register_access(1, ADDR_SURVIVOR_LIMIT, 32'hFFFF_F800);
+    check_register(ADDR_SURVIVOR_LIMIT, 32'h0);
+    register_access(1, ADDR_SURVIVOR_LIMIT, 32'h400);
+    check_register(ADDR_SURVIVOR_LIMIT, 32'h400);
+
     // Unmapped addresses read 0 and ignore writes
-    for (int address = 6; address < 256; address++) begin
+    for (int address = 7; address < 256; address++) begin
       register_access(1, 8'(address), $urandom, 0, 0, $urandom_range(2));
       check_register(8'(address), 0);
     end
@@ -984,7 +1295,7 @@ module hzc_tb;
           check_register(ADDR_CONTROL, value & 32'h3);
         end
         2: register_access(0, 8'($urandom_range(2, 255)), 0, 0, 0, $urandom_range(1));
-        default: register_access(1, 8'($urandom_range(6, 255)), value);
+        default: register_access(1, 8'($urandom_range(7, 255)), value);
       endcase
     end
     wait_registers();
@@ -1003,6 +1314,28 @@ module hzc_tb;
       push(bin_end_word());
       check_counts();
     end
+
+    // SURVIVOR_LIMIT among back-to-back requests, then a bin with the last value
+    repeat (60) begin
+      value = $urandom;
+      case ($urandom_range(3))
+        0: check_register(ADDR_ID, ID_VALUE);
+        1: begin
+          register_access(1, ADDR_SURVIVOR_LIMIT, value, 0, '1, $urandom_range(1));
+          check_register(ADDR_SURVIVOR_LIMIT, value & 32'h7FF);
+        end
+        2: register_access(0, 8'($urandom_range(0, 7)), 0, 0, 0, $urandom_range(1));
+        default: begin
+          register_access(1, ADDR_SURVIVOR_LIMIT, value & 32'h1F);
+          register_access(1, ADDR_CONTROL, 32'h3);
+          check_register(ADDR_SURVIVOR_LIMIT, value & 32'h1F);
+        end
+      endcase
+    end
+    wait_registers();
+    set_control(2'b11);
+    void'(push_limit_bin(40));
+    check_counts();
   endtask
 
   // A read of a core register with a reset at one offset from its request
@@ -1128,6 +1461,205 @@ module hzc_tb;
       read_across_reset(1, 1, offset, offset % 8 == 4);
     end
     check_counts();
+
+    limit_resets();
+  endtask
+
+  // SURVIVOR_LIMIT access raised in the first clk_reg cycle after the core
+  // logic leaves reset, three clk_core cycles after the pin rises
+  task automatic limit_after_core_reset(bit write, bit [10:0] value);
+    wait_core(3);
+    @(posedge clk_reg);
+    if (write)
+      set_limit(value);
+    check_register(ADDR_SURVIVOR_LIMIT, write ? value : 32'h400);
+    wait_registers();
+  endtask
+
+  // SURVIVOR_LIMIT access held high through a register reset, taken as a
+  // new request in the first cycle after it
+  task automatic limit_across_reg_reset(int cycles, bit write, bit [10:0] value, bit [10:0] previous);
+    fork
+      pulse_reg_reset(cycles);
+      begin
+        wait (!rst_reg_n);
+        keep_request_in_reset = 1;
+        if (write)
+          register_access(1, ADDR_SURVIVOR_LIMIT, value, 0, '1);
+        else
+          check_register(ADDR_SURVIVOR_LIMIT, previous);
+        wait_registers();
+        keep_request_in_reset = 0;
+        if (!register_acked)
+          fail("SURVIVOR_LIMIT request held across a register reset was not acknowledged");
+      end
+    join
+    check_register(ADDR_SURVIVOR_LIMIT, write ? value : previous);
+    wait_registers();
+  endtask
+
+  // Acknowledged before the core reset, in it, after it, dropped
+  int transfer_outcomes [4];
+
+  // Limit write with a reset at one offset, in clk_core cycles, from two
+  // clk_reg cycles before its request. A write acknowledged before the core
+  // reset is undone, one acknowledged after the core logic leaves reset has
+  // the new value, and anything between, or dropped, leaves one whole value.
+  task automatic limit_write_across_reset(bit core_reset, bit reg_reset, int offset,
+                                          bit [10:0] old_limit, bit [10:0] new_limit);
+    realtime leave_time;
+    bit [10:0] first;
+    bit [10:0] second;
+    set_limit(old_limit);
+    @(posedge clk_reg);
+    fork
+      begin
+        @(posedge clk_reg);
+        register_access(1, ADDR_SURVIVOR_LIMIT, new_limit, 0, '1);
+        wait_registers();
+      end
+      begin
+        wait_core(offset);
+        fork
+          if (core_reset)
+            pulse_core_reset(16);
+          if (reg_reset)
+            pulse_reg_reset(4);
+        join
+      end
+    join
+    wait_core(4);
+    repeat (5) @(posedge clk_reg);
+
+    // Outcome by the time of the acknowledge against the core reset
+    leave_time = core_reset_rise_time + 3 * core_period;
+    first = new_limit;
+    second = new_limit;
+    if (!register_acked)
+      transfer_outcomes[3]++;
+    else if (core_reset && register_ack_time < core_reset_fall_time)
+      transfer_outcomes[0]++;
+    else if (core_reset && register_ack_time < leave_time)
+      transfer_outcomes[1]++;
+    else
+      transfer_outcomes[2]++;
+    if (core_reset) begin
+      if (register_acked && register_ack_time < core_reset_fall_time) begin
+        first = 11'h400;
+        second = 11'h400;
+      end else if (!register_acked || register_ack_time < leave_time) begin
+        first = 11'h400;
+      end else begin
+
+        // A request held through a register reset starts again as it ends
+        if (reg_reset && reg_reset_rise_time + 3 * reg_period > leave_time)
+          leave_time = reg_reset_rise_time + 3 * reg_period;
+        if (register_ack_time > leave_time + 7.5 * reg_period)
+          fail($sformatf("limit write acknowledged %.3f ns after the core logic left reset (offset %0d, resets %0b%0b)",
+                         register_ack_time - leave_time, offset, core_reset, reg_reset));
+      end
+    end else if (!register_acked) begin
+      first = old_limit;
+    end
+    if (!register_acked && !reg_reset)
+      fail($sformatf("limit write with a core reset at offset %0d was not acknowledged", offset));
+    settle_limit(first, second, $sformatf("limit write %03h after %03h, resets %0b%0b at offset %0d",
+                                          new_limit, old_limit, core_reset, reg_reset, offset));
+    void'(push_limit_bin(16));
+    check_counts();
+  endtask
+
+  task automatic limit_resets();
+    bit [10:0] values [6] = '{11'd3, 11'd12, 11'h7FF, 11'd5, 11'd0, 11'd20};
+    bit [31:0] previous;
+
+    // Each reset alone in mid-traffic with a limit set, then SURVIVOR_LIMIT
+    // in the first cycle after the reset ends
+    for (int round = 0; round < 6; round++) begin
+      set_limit(values[round]);
+      valid_percent = $urandom_range(1) ? 100 : 60;
+      ready_percent = $urandom_range(1) ? 100 : 50;
+      push(bin_begin_word(hzc_stimulus::clear_depth()));
+      repeat (30)
+        push_draw(0);
+      push(bin_end_word());
+      wait_core($urandom_range(20, 400));
+      if (round % 2 == 0) begin
+        pulse_core_reset(round == 0 ? 16 : $urandom_range(17, 60));
+        limit_after_core_reset(round == 2, 11'(round + 1));
+      end else begin
+        limit_across_reg_reset(round == 1 ? 4 : $urandom_range(5, 12), round == 3, 11'(round + 1), values[round]);
+      end
+      valid_percent = 100;
+      ready_percent = 100;
+      wait_quiet();
+      set_control(2'b11);
+      void'(push_limit_bin(24));
+      check_counts();
+    end
+
+    // A write raised while the core logic is held in reset waits for it, and
+    // a read in the reset is answered with 0 or the value from before
+    set_limit(3);
+    fork
+      pulse_core_reset(300);
+      begin
+        wait (core_in_reset);
+        wait_core(20);
+        register_access(0, ADDR_SURVIVOR_LIMIT, 0, 0, 0);
+        wait_registers();
+        if (!register_acked || rst_core_n || (register_data != 0 && register_data != 3))
+          fail($sformatf("SURVIVOR_LIMIT read in a long core reset: acknowledged %0b, reset pin %0b, data %08h",
+                         register_acked, rst_core_n, register_data));
+        set_limit(12);
+        if (register_ack_time < core_reset_rise_time + 2 * core_period)
+          fail("limit write acknowledged while the core logic was in reset");
+        else if (register_ack_time > core_reset_rise_time + 3 * core_period + 7.5 * reg_period)
+          fail($sformatf("limit write acknowledged %.3f ns after the core reset pin rose",
+                         register_ack_time - core_reset_rise_time));
+      end
+    join
+    check_register(ADDR_SURVIVOR_LIMIT, 12);
+    void'(push_limit_bin(20));
+    check_counts();
+
+    // Minimum resets in each cycle of the limit's transfer, alone and together
+    for (int resets = 1; resets < 4; resets++) begin
+      transfer_outcomes = '{0, 0, 0, 0};
+      for (int offset = 0; offset < 44; offset++)
+        limit_write_across_reset(resets[0], resets[1], offset,
+                                 offset % 2 ? 11'd12 : 11'd3, offset % 2 ? 11'd3 : 11'd12);
+      $display("limit write with %s: %0d acknowledged before the core reset, %0d in it, %0d after, %0d dropped",
+               resets == 1 ? "core reset" : resets == 2 ? "register reset" : "both resets",
+               transfer_outcomes[0], transfer_outcomes[1], transfer_outcomes[2], transfer_outcomes[3]);
+    end
+
+    // Minimum resets from a busy state with a limit write in flight
+    for (int round = 0; round < 6; round++) begin
+      previous = model.limit;
+      push(bin_begin_word(hzc_stimulus::clear_depth()));
+      repeat (20)
+        push_draw(0);
+      register_access(1, ADDR_SURVIVOR_LIMIT, 11'($urandom_range(1, 40)), 0, '1, $urandom_range(4));
+      wait_core($urandom_range(0, 60));
+      case (round % 3)
+        0: pulse_core_reset(16);
+        1: pulse_reg_reset(4);
+        default: fork
+          pulse_core_reset(16);
+          pulse_reg_reset(4);
+        join
+      endcase
+      wait_registers();
+      wait_quiet();
+      if (round % 3 == 1)
+        settle_limit(11'(previous), limit_write_value, "limit write in traffic with a register reset");
+      else
+        settle_limit(11'h400, limit_write_value, "limit write in traffic with a core reset");
+      set_control(2'b11);
+      void'(push_limit_bin(48));
+      check_counts();
+    end
   endtask
 
   task automatic push_lane_words();
@@ -1279,7 +1811,7 @@ module hzc_tb;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    power_up();
+    power_up(test_name == "resets");
 
     case (test_name)
       "workload": test_workload();
