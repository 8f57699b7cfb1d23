diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -53,7 +53,7 @@
       "+test=hazards,republish_offsets",
       "+test=collar,republish_collar",
       "+test=rejects",
-      "+test=regs",
+      "+test=regs,refusal",
       "+test=backpressure,republish_stall",
       "+test=resets,republish_resets,republish_held",
       "+test=sweep",
diff -ruN a/model/cab_ref_model.sv b/model/cab_ref_model.sv
--- a/model/cab_ref_model.sv
+++ b/model/cab_ref_model.sv
@@ -72,6 +72,9 @@
     bit [31:0] republished;
     bit [12:0] resting [16];
 
+    // Last refused base write was above the limit
+    bit range_refused;
+
     // Books
     bit [31:0] bid_book [16][NUM_TICKS];
     bit [31:0] ask_book [16][NUM_TICKS];
@@ -116,6 +119,7 @@
       accepted = '0;
       messages = '0;
       refused = '0;
+      range_refused = 1'b0;
       republished = '0;
       last_was_republish = 1'b0;
       for (int reason = 0; reason < NUM_REJECT; reason++) begin
@@ -438,6 +442,7 @@
       if (address == 12'h000) begin
         value[0] = 1'b1;
         value[3:1] = INSTR_PER_PART[2:0];
+        value[4] = range_refused;
       end
       else if (address == 12'h001) begin
         value[15:0] = enable;
@@ -481,6 +486,7 @@
         instrument = address[3:0];
         if (enable[instrument] || resting[instrument] != 0 || in_flight || data > BASE_LIMIT) begin
           refused += 1;
+          range_refused = data > BASE_LIMIT;
         end
         else begin
           base[instrument] = data[13:0];
diff -ruN a/tb/cab_tb.sv b/tb/cab_tb.sv
--- a/tb/cab_tb.sv
+++ b/tb/cab_tb.sv
@@ -3138,6 +3138,184 @@
     check_republish_counters();
   endtask
 
+  // Read STATUS once the model gives the refusal cause that the step sets up
+  task automatic check_refusal_cause(bit range_cause, string step);
+    bit [31:0] wanted;
+    wanted = model.read_register(12'h000);
+    if (wanted[4] != range_cause) begin
+      fail($sformatf("%s: the model gives STATUS[4] = %0d, the step sets up %0d", step, wanted[4],
+                     range_cause));
+    end
+    reg_check(12'h000);
+  endtask
+
+  // Refuse a word for range on idle instrument 2, then another while instrument 3 is enabled
+  task automatic refuse_both_ways(bit [31:0] range_word, bit [31:0] busy_word);
+    reg_write(12'h012, range_word);
+    check_refusal_cause(1'b1, $sformatf("0x%08x refused for range", range_word));
+    reg_write(12'h013, busy_word);
+    check_refusal_cause(1'b0, $sformatf("0x%08x refused while enabled", busy_word));
+  endtask
+
+  // Cause of a refused base write in STATUS[4]
+  task automatic run_refusal();
+    bit [31:0] enable_mask;
+    bit [31:0] range_words[$];
+    bit [31:0] busy_words[$];
+    configure();
+    ready_mode = 0;
+    check_refusal_cause(1'b0, "no refusal since the core reset");
+
+    // Busy, range and both in one write
+    $display("cycle %0d: refusal causes", cycle);
+    enable_mask = 32'h0000_ffff;
+    enable_mask[2] = 1'b0;
+    reg_write(12'h001, enable_mask);
+    reg_write(12'h013, 2000);
+    check_refusal_cause(1'b0, "refused while enabled");
+    reg_write(12'h012, 16129);
+    check_refusal_cause(1'b1, "refused for range");
+    reg_write(12'h013, 2000);
+    check_refusal_cause(1'b0, "refused while enabled after a range refusal");
+    reg_write(12'h013, 16129);
+    check_refusal_cause(1'b1, "refused for range while enabled");
+    reg_check(12'h012);
+    reg_check(12'h013);
+    reg_check(12'h029);
+
+    // Accepted writes leave the cause
+    reg_write(12'h012, 16128);
+    reg_check(12'h012);
+    check_refusal_cause(1'b1, "accepted write after a range refusal");
+    reg_write(12'h013, 16128);
+    check_refusal_cause(1'b0, "16128 refused while enabled");
+    reg_write(12'h012, 0);
+    reg_check(12'h012);
+    check_refusal_cause(1'b0, "accepted write after a busy refusal");
+
+    // Edges of the limit 16128 (0x3f00): above it when any of bits 31 to 14 is
+    // set, or bits 13 to 8 are all set and any of bits 7 to 0 is set
+    $display("cycle %0d: edges of the base limit", cycle);
+    range_words = '{16129, 16383, 16384, 32'h8000_0000, 32'hffff_ffff};
+    for (int position = 0; position < 8; position++) begin
+      range_words.push_back(32'h3f00 | (32'h1 << position));
+    end
+    for (int position = 14; position < 32; position++) begin
+      range_words.push_back(32'h1 << position);
+    end
+    busy_words = '{16128, 16127, 0};
+    for (int position = 8; position < 14; position++) begin
+      busy_words.push_back(32'h3fff & ~(32'h1 << position));
+    end
+    foreach (range_words[k]) begin
+      refuse_both_ways(range_words[k], busy_words[k % busy_words.size()]);
+    end
+    reg_check(12'h012);
+    reg_check(12'h013);
+    reg_check(12'h029);
+
+    // Busy with resting orders on a disabled instrument
+    $display("cycle %0d: refused with resting orders", cycle);
+    queue_add(800, 6, 1'b1, 30, 4);
+    wait_sent();
+    wait_quiet();
+    enable_mask[6] = 1'b0;
+    reg_write(12'h001, enable_mask);
+    reg_write(12'h012, 16129);
+    check_refusal_cause(1'b1, "refused for range");
+    reg_write(12'h016, 3000);
+    check_refusal_cause(1'b0, "refused with resting orders");
+    reg_write(12'h016, 16200);
+    check_refusal_cause(1'b1, "refused for range with resting orders");
+    reg_check(12'h016);
+    enable_mask[6] = 1'b1;
+    reg_write(12'h001, enable_mask);
+    queue_cancel(800);
+    wait_sent();
+    wait_quiet();
+
+    // Busy with a result that waits behind msg_ready low
+    $display("cycle %0d: refused while a result waits", cycle);
+    queue_add(810, 5, 1'b0, 40, 6);
+    wait_sent();
+    wait_quiet();
+    reg_write(12'h012, 16129);
+    check_refusal_cause(1'b1, "refused for range");
+    ready_mode = 1;
+    queue_add(811, 1, 1'b1, 10, 3);
+    queue_add(812, 9, 1'b1, 10, 3);
+    queue_add(813, 10, 1'b1, 10, 3);
+    queue_add(814, 11, 1'b1, 10, 3);
+    queue_cancel(810);
+    wait_sent();
+    wait_cycles(200);
+    if (model.pending(5) != 1 || model.pending() - model.pending(5) < 2) begin
+      fail("setup: the result of instrument 5 is not waiting behind two messages");
+    end
+    enable_mask[5] = 1'b0;
+    reg_write(12'h001, enable_mask);
+    reg_write(12'h015, 2000);
+    check_refusal_cause(1'b0, "refused while a result waits");
+    reg_check(12'h015);
+    ready_mode = 0;
+    wait_quiet();
+    reg_write(12'h015, 2000);
+    reg_check(12'h015);
+    check_refusal_cause(1'b0, "accepted once the result is through");
+    enable_mask[5] = 1'b1;
+    reg_write(12'h001, enable_mask);
+    for (int id = 811; id <= 814; id++) begin
+      queue_cancel(id);
+    end
+    wait_sent();
+    wait_quiet();
+
+    // A register port reset alone keeps the cause
+    reg_write(12'h012, 32'h8000_0000);
+    check_refusal_cause(1'b1, "refused for range");
+    pulse_port_reset(PORT_RESET_CYCLES);
+    check_refusal_cause(1'b1, "after a register port reset");
+    reg_write(12'h001, 32'h0000_ffff);
+
+    // The core reset in mid-traffic clears the cause. The STATUS read of
+    // check_after_core_reset is raised in the reset and performed after clearing.
+    $display("cycle %0d: core reset after a range refusal", cycle);
+    hazard_percent = 10;
+    ready_mode = 2;
+    stall_percent = 30;
+    start_traffic(100000);
+    wait_cycles(random_range(300, 900));
+    check_refusal_cause(1'b1, "range refusal kept in traffic");
+    offer_across_reset();
+    pulse_core_reset(CORE_RESET_CYCLES);
+    check_after_core_reset();
+
+    // Again with STATUS read in the first rclk cycle after clearing
+    $display("cycle %0d: core reset, then STATUS first", cycle);
+    reg_write(12'h012, 32'h0001_0000);
+    check_refusal_cause(1'b1, "refused for range while enabled");
+    start_traffic(100000);
+    wait_cycles(random_range(300, 900));
+    offer_across_reset();
+    pulse_core_reset(CORE_RESET_CYCLES);
+    wait_core_ready();
+    check_refusal_cause(1'b0, "first access after clearing");
+    offer_after_reset = 1'b0;
+    wait_quiet();
+
+    // Both causes again after the reset
+    configure();
+    reg_write(12'h014, 16384);
+    check_refusal_cause(1'b1, "refused for range after the reset");
+    reg_write(12'h014, 4000);
+    check_refusal_cause(1'b0, "refused while enabled after the reset");
+    start_traffic(300);
+    wait_sent();
+    ready_mode = 0;
+    wait_quiet();
+    check_all_registers();
+  endtask
+
   // Restart the core between the tests of one run
   task automatic restart_core();
     generator_remaining = 0;
@@ -3221,6 +3399,7 @@
         "republish_collar": run_republish_collar();
         "republish_ageing": run_republish_ageing();
         "republish_held": run_republish_held();
+        "refusal": run_refusal();
         default: fail($sformatf("unknown test %s", test_list[k]));
       endcase
     end
