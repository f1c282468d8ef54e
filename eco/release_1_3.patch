Release 1.3's RTL change against release 1.2 (280ebc4), written with git diff 280ebc4 -- rtl; make takes it off rtl/ to rebuild the base.

diff --git a/rtl/mmu_bridge.sv b/rtl/mmu_bridge.sv
index 6e9eef2..55a8cce 100644
--- a/rtl/mmu_bridge.sv
+++ b/rtl/mmu_bridge.sv
@@ -42,7 +42,7 @@ module mmu_bridge (
 
   localparam int REQUEST_WIDTH = 68;
   localparam int RESPONSE_WIDTH = 57;
-  localparam logic [9:0] MMU_DRAIN = 10'd512;
+  localparam logic [11:0] MMU_DRAIN = 12'd2048;
 
   logic core_hold;
   logic mmu_hold;
@@ -61,7 +61,7 @@ module mmu_bridge (
   logic                      port_response_ready;
   logic [RESPONSE_WIDTH-1:0] port_response_data;
 
-  logic [9:0]                drain_count;
+  logic [11:0]               drain_count;
   logic                      draining;
 
   // Hold both crossings while either reset is seen
@@ -111,11 +111,11 @@ module mmu_bridge (
     if (!mmu_logic_rst_n) begin
       drain_count <= MMU_DRAIN;
     end else if (draining) begin
-      drain_count <= drain_count - 10'd1;
+      drain_count <= drain_count - 12'd1;
     end
   end
 
-  assign draining = drain_count != 10'd0;
+  assign draining = drain_count != 12'd0;
 
   // Request port
   assign fifo_request_ready = !draining && port_request_ready;
