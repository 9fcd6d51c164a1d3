diff --git a/rtl/hzc.v b/rtl/hzc.v
index 5f38a04..d09975a 100644
--- a/rtl/hzc.v
+++ b/rtl/hzc.v
@@ -427,6 +427,7 @@ module hzc (
     wire [10:0] survivors;
     wire [31:0] culled_count;
     wire [31:0] spill_count;
+    wire [10:0] survivor_limit;
 
     hzc_mask_unit u_mask_unit (
         .clk            (clk_core),
@@ -441,6 +442,7 @@ module hzc (
         .pass           (pass),
         .bin_begin      (bin_begin),
         .bin_close      (bin_close),
+        .survivor_limit (survivor_limit),
         .push           (mask_push),
         .push_bits      (mask_push_bits),
         .push_tag       (mask_push_tag),
@@ -513,7 +515,9 @@ module hzc (
     wire        cull_enable;
     wire        retest_enable;
     wire        read_request;
-    wire [1:0]  read_select;
+    wire [2:0]  read_select;
+    wire        core_write;
+    wire [10:0] core_data;
     wire        read_done;
     wire [31:0] read_data;
 
@@ -531,6 +535,8 @@ module hzc (
         .retest_enable (retest_enable),
         .read_request  (read_request),
         .read_select   (read_select),
+        .core_write    (core_write),
+        .core_data     (core_data),
         .read_done     (read_done),
         .read_data     (read_data)
     );
@@ -542,12 +548,15 @@ module hzc (
         .core_reset         (core_reset),
         .read_request       (read_request),
         .read_select        (read_select),
+        .core_write         (core_write),
+        .core_data          (core_data),
         .read_done          (read_done),
         .read_data          (read_data),
         .cull_enable        (cull_enable),
         .retest_enable      (retest_enable),
         .core_cull_enable   (core_cull_enable),
         .core_retest_enable (core_retest_enable),
+        .survivor_limit     (survivor_limit),
         .status             (status),
         .prim_count         (prim_count),
         .culled_count       (culled_count),
diff --git a/rtl/hzc_mask_unit.v b/rtl/hzc_mask_unit.v
index ae38d95..d5671b5 100644
--- a/rtl/hzc_mask_unit.v
+++ b/rtl/hzc_mask_unit.v
@@ -2,7 +2,8 @@
 // block are ORed into the block's region bit in cycle 4, and at the last
 // block of a primitive the mask is either pushed to the output queue or, for
 // a passing less-type or greater-type primitive of an open bin, stored as a
-// survivor record in cycle 5.
+// survivor record in cycle 5. Each bin stores at most the survivor limit
+// that it took at its bin begin.
 module hzc_mask_unit (
     input  wire        clk,
     input  wire        reset,
@@ -16,6 +17,7 @@ module hzc_mask_unit (
     input  wire [15:0] pass,
     input  wire        bin_begin,
     input  wire        bin_close,
+    input  wire [10:0] survivor_limit,
     output wire        push,
     output wire [63:0] push_bits,
     output wire [23:0] push_tag,
@@ -118,11 +120,35 @@ module hzc_mask_unit (
     reg [31:0] culled;
     reg [31:0] spilled;
 
-    wire full = stored[10];
+    reg [10:0] bin_limit;
+    reg        at_limit;
+
+    wire [10:0] limit_taken = survivor_limit[10] ? 11'd1024 : survivor_limit;
+
+    always @(posedge clk) begin
+        if (reset)
+            bin_limit <= 11'd1024;
+        else if (bin_begin)
+            bin_limit <= limit_taken;
+    end
+
     wire candidate = decide4 & storable4 & !zero4;
-    wire keep = candidate & !full;
+    wire keep = candidate & !at_limit;
     wire emit = decide4 & !keep;
 
+    // The count is 0 at every bin begin and rises by one, so the memories
+    // are full once a store brings it to the limit. The flag is kept as a
+    // flop, because the decision above drives the mask queue's write
+    // enables and has no time for the comparison.
+    always @(posedge clk) begin
+        if (reset)
+            at_limit <= 1'b0;
+        else if (bin_begin)
+            at_limit <= limit_taken == 11'd0;
+        else if (keep)
+            at_limit <= stored == bin_limit - 11'd1;
+    end
+
     always @(posedge clk) begin
         if (reset | bin_close)
             stored <= 11'd0;
@@ -137,7 +163,7 @@ module hzc_mask_unit (
         end else begin
             if (emit & zero4)
                 culled <= culled + 32'd1;
-            if (candidate & full)
+            if (candidate & at_limit)
                 spilled <= spilled + 32'd1;
         end
     end
diff --git a/rtl/hzc_reg_cdc.v b/rtl/hzc_reg_cdc.v
index f6dc3a2..93c8172 100644
--- a/rtl/hzc_reg_cdc.v
+++ b/rtl/hzc_reg_cdc.v
@@ -3,21 +3,27 @@
 // its acknowledge, and the register side takes the holding register once it
 // sees that acknowledge. The core side of the handshake keeps running through
 // a core reset and answers with data 0 then, so a core reset never breaks the
-// handshake and a read never waits for it. CONTROL reaches the core through a
-// plain synchronizer.
+// handshake and a read never waits for it. A write of SURVIVOR_LIMIT rides
+// the same handshake, and the core loads the limit from the held write data
+// on the edge at which it loads the holding register. Such a write is not
+// taken while the core is in reset, so it waits for the reset to end and is
+// never lost to it. CONTROL reaches the core through a plain synchronizer.
 module hzc_reg_cdc (
     input  wire        reg_clk,
     input  wire        reg_reset,
     input  wire        core_clk,
     input  wire        core_reset,
     input  wire        read_request,
-    input  wire [1:0]  read_select,
+    input  wire [2:0]  read_select,
+    input  wire        core_write,
+    input  wire [10:0] core_data,
     output wire        read_done,
     output wire [31:0] read_data,
     input  wire        cull_enable,
     input  wire        retest_enable,
     output wire        core_cull_enable,
     output wire        core_retest_enable,
+    output wire [10:0] survivor_limit,
     input  wire [31:0] status,
     input  wire [31:0] prim_count,
     input  wire [31:0] culled_count,
@@ -69,23 +75,38 @@ module hzc_reg_cdc (
     );
 
     reg [31:0] selected;
+    reg [10:0] limit;
 
     always @(*) begin
         case (read_select)
-            2'd0:    selected = status;
-            2'd1:    selected = prim_count;
-            2'd2:    selected = culled_count;
-            default: selected = spill_count;
+            3'd0:    selected = status;
+            3'd1:    selected = prim_count;
+            3'd2:    selected = culled_count;
+            3'd3:    selected = spill_count;
+            default: selected = {21'd0, limit};
         endcase
     end
 
+    wire blocked = core_write & core_reset;
+    wire take = request_seen & !acknowledge & !blocked;
+
     always @(posedge core_clk) begin
-        if (request_seen & !acknowledge)
+        if (take)
             hold <= core_reset ? 32'd0 : selected;
     end
 
+    // SURVIVOR_LIMIT
+    always @(posedge core_clk) begin
+        if (core_reset)
+            limit <= 11'd1024;
+        else if (take & core_write)
+            limit <= core_data;
+    end
+
+    assign survivor_limit = limit;
+
     always @(posedge core_clk) begin
-        acknowledge <= request_seen;
+        acknowledge <= request_seen & (acknowledge | !blocked);
     end
 
     // CONTROL into the core
diff --git a/rtl/hzc_regs.v b/rtl/hzc_regs.v
index a514ac4..6811552 100644
--- a/rtl/hzc_regs.v
+++ b/rtl/hzc_regs.v
@@ -1,7 +1,7 @@
 // The register file on clk_reg holds ID, CONTROL and the register port's pin
 // registers. A local register is answered in the cycle after its request is
-// seen, and a read of a core register is handed to the crossing as a level
-// and answered when the crossing returns. The request pin is sampled gated
+// seen. A read of a core register, or a write of SURVIVOR_LIMIT, is handed to
+// the crossing as a level and answered when the crossing returns. The request pin is sampled gated
 // by reg_ack, so a request still high in its acknowledge cycle is never
 // taken again.
 module hzc_regs (
@@ -11,7 +11,7 @@ module hzc_regs (
     input  wire        reg_req,
     input  wire        reg_write,
     input  wire [7:0]  reg_addr,
-    // Only CONTROL is writable, and it has two bits
+    // CONTROL has two writable bits and SURVIVOR_LIMIT eleven
     /* verilator lint_off UNUSEDSIGNAL */
     input  wire [31:0] reg_wdata,
     /* verilator lint_on UNUSEDSIGNAL */
@@ -20,7 +20,9 @@ module hzc_regs (
     output wire        cull_enable,
     output wire        retest_enable,
     output wire        read_request,
-    output wire [1:0]  read_select,
+    output wire [2:0]  read_select,
+    output wire        core_write,
+    output wire [10:0] core_data,
     input  wire        read_done,
     input  wire [31:0] read_data
 );
@@ -30,27 +32,30 @@ module hzc_regs (
     reg        pin_request;
     reg        pin_write;
     reg [7:0]  pin_address;
-    reg [1:0]  pin_write_data;
+    reg [10:0] pin_write_data;
     reg        acknowledge;
     reg [31:0] acknowledge_data;
     reg [1:0]  control;
     reg        core_read;
-    reg [1:0]  core_select;
+    reg [2:0]  core_select;
+    reg        core_request_write;
+    reg [10:0] core_write_data;
 
     // Pin registers
     always @(posedge clk) begin
         pin_request <= reg_req & !acknowledge;
         pin_write <= reg_write;
         pin_address <= reg_addr;
-        pin_write_data <= reg_wdata[1:0];
+        pin_write_data <= reg_wdata[10:0];
     end
 
     // Decode
     // Nothing starts in the cycle before the reset, so a write is never
     // applied without its acknowledge.
     wire start = pin_request & !core_read & !acknowledge & !reset_early;
-    wire core_register = (pin_address >= 8'h02) & (pin_address <= 8'h05);
-    wire core_start = start & !pin_write & core_register;
+    wire core_register = (pin_address >= 8'h02) & (pin_address <= 8'h06);
+    wire limit_address = pin_address == 8'h06;
+    wire core_start = start & core_register & (!pin_write | limit_address);
     wire local_done = start & !core_start;
     wire control_write = start & pin_write & (pin_address == 8'h01);
 
@@ -69,7 +74,7 @@ module hzc_regs (
         if (reset)
             control <= 2'b11;
         else if (control_write)
-            control <= pin_write_data;
+            control <= pin_write_data[1:0];
     end
 
     // Core register read
@@ -82,9 +87,14 @@ module hzc_regs (
             core_read <= 1'b0;
     end
 
+    // The request's select, write flag and data cross to the core as held
+    // data. They load only as a request starts and stay until it ends.
     always @(posedge clk) begin
-        if (core_start)
-            core_select <= pin_address[1:0] - 2'd2;
+        if (core_start) begin
+            core_select <= pin_address[2:0] - 3'd2;
+            core_request_write <= pin_write;
+            core_write_data <= pin_write_data;
+        end
     end
 
     // Acknowledge and read data
@@ -96,7 +106,7 @@ module hzc_regs (
             acknowledge <= local_done | read_done;
             if (local_done & !pin_write)
                 acknowledge_data <= local_data;
-            else if (read_done)
+            else if (read_done & !core_request_write)
                 acknowledge_data <= read_data;
             else
                 acknowledge_data <= 32'd0;
@@ -109,5 +119,7 @@ module hzc_regs (
     assign retest_enable = control[1];
     assign read_request = core_read;
     assign read_select = core_select;
+    assign core_write = core_request_write;
+    assign core_data = core_write_data;
 
 endmodule
