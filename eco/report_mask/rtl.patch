--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -74,6 +74,7 @@
   localparam logic [9:0] ADDR_LANE_COUNT = 10'h30A;
   localparam logic [9:0] ADDR_MBIST_RESULT = 10'h30B;
   localparam logic [9:0] ADDR_DROP_COUNT = 10'h30C;
+  localparam logic [9:0] ADDR_REPORT_MASK = 10'h30F;
   localparam logic [9:0] ADDR_LANE_CORE = 10'h310;
   localparam logic [9:0] ADDR_DISAGREE = 10'h320;
 
@@ -100,6 +101,7 @@
   logic             config_clk;
   logic [23:0]      watchdog;
   logic [23:0]      hard_limit;
+  logic [LANES-1:0] report_mask;
   logic             seeds_loaded;
   logic             signatures_loaded;
   logic [15:0]      flags;
@@ -166,6 +168,7 @@
   assign seed_write = cfg_write && !cfg_addr[9];
   assign signature_write = cfg_write && cfg_addr[9:8] == 2'b10;
   assign test_register = (cfg_addr >= ADDR_GROUP && cfg_addr <= ADDR_HARD_LIMIT)
+                         || cfg_addr == ADDR_REPORT_MASK
                          || (cfg_addr >= ADDR_LANE_CORE && cfg_addr < ADDR_LANE_CORE + 10'(LANES));
   // test registers stay closed until an expired test's reports have left, because a report reads LANE_CORE
   assign test_busy = running || any_pending;
@@ -200,6 +203,7 @@
       threshold <= '0;
       watchdog <= 24'd65536;
       hard_limit <= 24'd1048576;
+      report_mask <= '1;
       for (int j = 0; j < LANES; j++) begin
         lane_core[j*6 +: 6] <= 6'(j);
       end
@@ -231,6 +235,9 @@
       if (test_write && cfg_addr == ADDR_HARD_LIMIT) begin
         hard_limit <= cfg_data;
       end
+      if (test_write && cfg_addr == ADDR_REPORT_MASK) begin
+        report_mask <= cfg_data[LANES-1:0];
+      end
       for (int j = 0; j < LANES; j++) begin
         if (test_write && cfg_addr == ADDR_LANE_CORE + 10'(j)) begin
           lane_core[j*6 +: 6] <= cfg_data[5:0];
@@ -342,7 +349,7 @@
       protocol_pending <= '0;
     end else begin
       signature_pending <= mismatch && running;
-      threshold_pending <= (threshold_pending & ~threshold_grant) | (threshold_hit & {LANES{running}});
+      threshold_pending <= (threshold_pending & ~threshold_grant) | (threshold_hit & report_mask & {LANES{running}});
       timeout_pending <= (timeout_pending & ~timeout_grant) | (lane_pending & {LANES{expire && !silent}});
       protocol_pending <= (protocol_pending & ~protocol_grant) | protocol_new;
     end
@@ -488,6 +495,7 @@
       ADDR_DROP_COUNT: read_value = 24'(drop_count[0]);
       ADDR_DROP_COUNT + 10'd1: read_value = 24'(drop_count[1]);
       ADDR_DROP_COUNT + 10'd2: read_value = 24'(drop_count[2]);
+      ADDR_REPORT_MASK: read_value = 24'(report_mask);
       default: read_value = '0;
     endcase
     for (int j = 0; j < LANES; j++) begin
