diff -ruN a/rtl/top/cab_regs.sv b/rtl/top/cab_regs.sv
--- a/rtl/top/cab_regs.sv
+++ b/rtl/top/cab_regs.sv
@@ -39,6 +39,7 @@
   logic base_blocked;
   logic base_refused;
   logic base_accept;
+  logic range_refused;
   logic [15:0][12:0] resting;
   logic [NUM_COUNTER-1:0][31:0] counter;
   logic [15:0] blocked;
@@ -91,6 +92,15 @@
   assign base_refused = base_write & (base_blocked | (access_wdata > 32'(cab_pkg::BASE_MAX)));
   assign base_accept = base_write & !base_refused;
 
+  // Keep whether the last refusal was for range
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      range_refused <= 1'b0;
+    end else if (base_refused) begin
+      range_refused <= access_wdata > 32'(cab_pkg::BASE_MAX);
+    end
+  end
+
   // Collar bases
   for (genvar i = 0; i < 16; i++) begin : g_base
     if (i < NUM_INSTR) begin : g_present
@@ -147,7 +157,7 @@
   always_comb begin
     access_rdata = '0;
     if (status_select) begin
-      access_rdata = {28'd0, PART_SIZE, ready};
+      access_rdata = {27'd0, range_refused, PART_SIZE, ready};
     end else if (enable_select) begin
       access_rdata = {16'd0, enable};
     end else if (base_select) begin
