diff -ruN a/rtl/cab_pkg.sv b/rtl/cab_pkg.sv
--- a/rtl/cab_pkg.sv
+++ b/rtl/cab_pkg.sv
@@ -38,6 +38,7 @@
   // Register map (word addresses)
   localparam logic [11:0] ADDR_STATUS = 12'h000;
   localparam logic [11:0] ADDR_ENABLE = 12'h001;
+  localparam logic [11:0] ADDR_REPUBLISH = 12'h002;
   localparam logic [11:0] ADDR_BASE = 12'h010;
   localparam logic [11:0] ADDR_ACCEPTED = 12'h020;
   localparam logic [11:0] ADDR_REJ_RESERVED = 12'h021;
@@ -49,6 +50,7 @@
   localparam logic [11:0] ADDR_REJ_DISABLED = 12'h027;
   localparam logic [11:0] ADDR_MESSAGES = 12'h028;
   localparam logic [11:0] ADDR_REFUSED = 12'h029;
+  localparam logic [11:0] ADDR_REPUBLISHED = 12'h02A;
   localparam logic [11:0] ADDR_RESTING = 12'h030;
 
   // Reject reasons, in order of precedence
diff -ruN a/rtl/top/cab_egress.sv b/rtl/top/cab_egress.sv
--- a/rtl/top/cab_egress.sv
+++ b/rtl/top/cab_egress.sv
@@ -14,6 +14,7 @@
   input  logic head_side,
   output logic dequeue,
   input  logic [15:0][13:0] base,
+  input  logic [15:0] republish_request,
   output logic publish_ce,
   output logic publish_we,
   output logic [4:0] publish_addr,
@@ -27,7 +28,8 @@
   output logic msg_valid,
   input  logic msg_ready,
   output logic [95:0] msg_data,
-  output logic count_message
+  output logic count_message,
+  output logic count_republish
 );
 
   logic [15:0][13:0] local_base;
@@ -68,11 +70,27 @@
   logic slot;
   logic clear_active;
   logic [4:0] clear_row;
+  logic [15:0] republish_pending;
+  logic [15:0][4:0] republish_age;
+  logic [15:0] republish_aged;
+  logic [3:0] aged_instr;
+  logic [3:0] pending_instr;
+  logic [15:0] republish_taken;
+  logic [3:0] republish_instr;
+  logic republish_choice;
+  logic republish_take;
+  logic aged_last;
+  logic read_slot;
+  logic read_open;
+  logic read_take;
+  logic [3:0] read_instr;
   logic [2:0] pending;
   logic read_valid;
+  logic read_republish;
   logic read_clock;
   result_t read_result;
   logic compare_valid;
+  logic compare_republish;
   logic compare_clock;
   logic read_hold;
   logic stored_clock;
@@ -97,7 +115,9 @@
   logic spare_load;
   logic spare_clock;
   message_t spare;
+  logic spare_republish;
   message_t output_message;
+  logic output_republish;
 
   // Alternate store read and write slots, in step with the ingress
   always_ff @(posedge clk) begin
@@ -123,11 +143,75 @@
 
   assign clear_busy = clear_active;
 
-  // Take a result only when its message is sure of a place
-  // The output register and its spare hold two messages, and every result
+  // Mark the read slots, with or without room
+  assign read_slot = slot & !clear_active;
+
+  // Hold republish requests until their read
+  for (genvar i = 0; i < 16; i++) begin : g_republish
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        republish_pending[i] <= 1'b0;
+      end else begin
+        republish_pending[i] <= republish_request[i] | (republish_pending[i] & !republish_taken[i]);
+      end
+    end
+
+    // Age each request in read slots, up to 16
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        republish_age[i] <= '0;
+      end else if (republish_taken[i]) begin
+        republish_age[i] <= '0;
+      end else if (republish_pending[i] && read_slot && !republish_aged[i]) begin
+        republish_age[i] <= republish_age[i] + 5'd1;
+      end
+    end
+
+    assign republish_aged[i] = republish_age[i][4];
+    assign republish_taken[i] = republish_take && republish_instr == 4'(i);
+  end
+
+  // Choose between a waiting result and the requests
+  // An aged request goes ahead of a waiting result at most every other read
+  // slot, so a result is held back by one slot at a time.
+  assign republish_choice = head_valid ? (republish_aged != '0) & !aged_last : republish_pending != '0;
+
+  // Find the lowest aged and the lowest pending request
+  always_comb begin
+    aged_instr = '0;
+    pending_instr = '0;
+    for (int i = 15; i >= 0; i--) begin
+      if (republish_aged[i]) begin
+        aged_instr = 4'(i);
+      end
+      if (republish_pending[i]) begin
+        pending_instr = 4'(i);
+      end
+    end
+  end
+
+  assign republish_instr = head_valid ? aged_instr : pending_instr;
+
+  // Take a read only when its message is sure of a place
+  // The output register and its spare hold two messages, and every read
   // already between the queue and the compare may still make one.
   assign pending = 3'(msg_valid) + 3'(spare_valid) + 3'(read_valid) + 3'(compare_valid);
-  assign dequeue = head_valid & slot & !clear_active & (pending < 3'd2);
+  assign read_open = read_slot & (pending < 3'd2);
+  assign dequeue = read_open & head_valid & !republish_choice;
+  assign republish_take = read_open & republish_choice;
+  assign read_take = dequeue | republish_take;
+  assign read_instr = republish_choice ? republish_instr : head_instr;
+
+  // Note an aged request taken while a result waits
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      aged_last <= 1'b0;
+    end else if (dequeue) begin
+      aged_last <= 1'b0;
+    end else if (republish_take) begin
+      aged_last <= head_valid;
+    end
+  end
 
   // Drive the store
   // Reads take the cycles with the slot high and each write follows its read
@@ -135,7 +219,7 @@
   always_comb begin
     publish_ce = 1'b0;
     publish_we = 1'b0;
-    publish_addr = {1'b0, head_instr};
+    publish_addr = {1'b0, read_instr};
     publish_wdata_a = {write_record.value.tick, write_record.value.volume};
     publish_wdata_b = {write_record.value.imbalance, write_record.value.side, write_record.value.found, write_record.serial};
     if (clear_active) begin
@@ -148,29 +232,33 @@
       publish_ce = 1'b1;
       publish_we = 1'b1;
       publish_addr = {1'b0, write_instr};
-    end else if (dequeue) begin
+    end else if (read_take) begin
       publish_ce = 1'b1;
     end
   end
 
   // Read stage
+  // A republish sets the valid bit too, so that it counts against the message
+  // room. Its own flag keeps it out of the queue's and dispatch's counts.
   always_ff @(posedge clk) begin
     if (rst) begin
       read_valid <= 1'b0;
+      read_republish <= 1'b0;
     end else begin
-      read_valid <= dequeue;
+      read_valid <= read_take;
+      read_republish <= republish_take;
     end
   end
 
   cab_clock_gate u_read_gate (
     .clk(clk),
-    .enable(dequeue),
+    .enable(read_take),
     .test_enable(scan_en),
     .gclk(read_clock)
   );
 
   always_ff @(posedge read_clock) begin
-    read_result <= '{instr: head_instr, found: head_found, offset: head_offset, volume: head_volume, imbalance: head_imbalance, side: head_side};
+    read_result <= '{instr: read_instr, found: head_found, offset: head_offset, volume: head_volume, imbalance: head_imbalance, side: head_side};
     read_base <= local_base[head_instr];
   end
 
@@ -187,8 +275,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       compare_valid <= 1'b0;
+      compare_republish <= 1'b0;
     end else begin
       compare_valid <= read_valid;
+      compare_republish <= read_republish;
     end
   end
 
@@ -238,12 +328,13 @@
     stored <= forward ? write_record : read_record;
   end
 
-  // Publish on any change
-  assign change = compare_valid & (compare_value != stored.value);
-  assign fresh = '{value: compare_value, serial: stored.serial + 12'd1};
-  assign message = '{instr: compare_instr, found: compare_value.found, side: compare_value.side, tick: compare_value.tick, volume: compare_value.volume, imbalance: compare_value.imbalance, serial: fresh.serial};
+  // Publish on any change and on every republish
+  // A republish sends the stored record again with the next serial.
+  assign change = compare_valid & (compare_republish | compare_value != stored.value);
+  assign fresh = '{value: compare_republish ? stored.value : compare_value, serial: stored.serial + 12'd1};
+  assign message = '{instr: compare_instr, found: fresh.value.found, side: fresh.value.side, tick: fresh.value.tick, volume: fresh.value.volume, imbalance: fresh.value.imbalance, serial: fresh.serial};
 
-  assign publish_done = compare_valid;
+  assign publish_done = compare_valid & !compare_republish;
   assign publish_instr = compare_instr;
 
   // Store write, sampled in the cycle after the compare
@@ -308,10 +399,12 @@
 
   always_ff @(posedge output_clock) begin
     output_message <= spare_valid ? spare : message;
+    output_republish <= spare_valid ? spare_republish : compare_republish;
   end
 
   always_ff @(posedge spare_clock) begin
     spare <= message;
+    spare_republish <= compare_republish;
   end
 
   assign msg_data = output_message;
@@ -321,8 +414,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       count_message <= 1'b0;
+      count_republish <= 1'b0;
     end else begin
       count_message <= output_take;
+      count_republish <= output_take & output_republish;
     end
   end
 
diff -ruN a/rtl/top/cab_regs.sv b/rtl/top/cab_regs.sv
--- a/rtl/top/cab_regs.sv
+++ b/rtl/top/cab_regs.sv
@@ -11,16 +11,18 @@
   input  logic count_accept,
   input  logic [6:0] count_reject,
   input  logic count_message,
+  input  logic count_republish,
   input  logic resting_inc,
   input  logic resting_dec,
   input  logic [3:0] resting_instr,
   input  logic [15:0] inflight_busy,
   output logic [15:0] enable,
+  output logic [15:0] republish_request,
   output logic [15:0][13:0] base
 );
 
   localparam int NUM_INSTR = cab_pkg::NUM_INSTR;
-  localparam int NUM_COUNTER = 10;
+  localparam int NUM_COUNTER = 11;
   localparam logic [15:0] INSTR_MASK = 16'((32'd1 << NUM_INSTR) - 32'd1);
   localparam logic [2:0] PART_SIZE = 3'(cab_pkg::INSTR_PER_PART);
 
@@ -28,6 +30,7 @@
   logic [3:0] index;
   logic status_select;
   logic enable_select;
+  logic republish_select;
   logic base_select;
   logic counter_select;
   logic resting_select;
@@ -45,6 +48,7 @@
   assign index = access_addr[3:0];
   assign status_select = access_addr == cab_pkg::ADDR_STATUS;
   assign enable_select = access_addr == cab_pkg::ADDR_ENABLE;
+  assign republish_select = access_addr == cab_pkg::ADDR_REPUBLISH;
   assign base_select = access_addr[11:4] == cab_pkg::ADDR_BASE[11:4];
   assign counter_select = access_addr[11:4] == cab_pkg::ADDR_ACCEPTED[11:4] && index < 4'(NUM_COUNTER);
   assign resting_select = access_addr[11:4] == cab_pkg::ADDR_RESTING[11:4];
@@ -60,6 +64,17 @@
     end
   end
 
+  // Pulse the republish requests for one cycle
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      republish_request <= '0;
+    end else if (write_valid && republish_select) begin
+      republish_request <= access_wdata[15:0] & INSTR_MASK;
+    end else begin
+      republish_request <= '0;
+    end
+  end
+
   // Register the use of each instrument
   // The in-flight counts come from dispatch across the die. A view one cycle
   // old is safe: a base write follows an enable write by a whole register
@@ -115,7 +130,7 @@
   end
 
   // Count pulses in address order
-  assign counter_step = {base_refused, count_message, count_reject, count_accept};
+  assign counter_step = {count_republish, base_refused, count_message, count_reject, count_accept};
 
   // Event counters
   for (genvar k = 0; k < NUM_COUNTER; k++) begin : g_counter
diff -ruN a/rtl/top/cab_top.sv b/rtl/top/cab_top.sv
--- a/rtl/top/cab_top.sv
+++ b/rtl/top/cab_top.sv
@@ -77,6 +77,7 @@
   logic count_accept;
   logic [6:0] count_reject;
   logic count_message;
+  logic count_republish;
   logic resting_inc;
   logic resting_dec;
   logic [3:0] resting_instr;
@@ -132,6 +133,7 @@
   logic publish_clear_busy;
   logic publish_done;
   logic [3:0] publish_instr;
+  logic [15:0] republish_request;
 
   // Group clocks
   cab_clock_ctrl u_clock_ctrl (
@@ -229,11 +231,13 @@
     .count_accept(count_accept),
     .count_reject(count_reject),
     .count_message(count_message),
+    .count_republish(count_republish),
     .resting_inc(resting_inc),
     .resting_dec(resting_dec),
     .resting_instr(resting_instr),
     .inflight_busy(inflight_busy),
     .enable(enable),
+    .republish_request(republish_request),
     .base(base)
   );
 
@@ -508,6 +512,7 @@
     .head_side(head_side),
     .dequeue(dequeue),
     .base(base),
+    .republish_request(republish_request),
     .publish_ce(publish_ce),
     .publish_we(publish_we),
     .publish_addr(publish_addr),
@@ -521,7 +526,8 @@
     .msg_valid(msg_valid),
     .msg_ready(msg_ready),
     .msg_data(msg_data),
-    .count_message(count_message)
+    .count_message(count_message),
+    .count_republish(count_republish)
   );
 
   cab_sram_32x46 u_publish_a (
