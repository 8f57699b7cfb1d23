diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -48,17 +48,17 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=single",
-      "+test=latency",
-      "+test=hazards",
-      "+test=collar",
+      "+test=single,republish_single",
+      "+test=latency,republish_idle",
+      "+test=hazards,republish_offsets",
+      "+test=collar,republish_collar",
       "+test=rejects",
       "+test=regs",
-      "+test=backpressure",
-      "+test=resets",
+      "+test=backpressure,republish_stall",
+      "+test=resets,republish_resets,republish_held",
       "+test=sweep",
-      "+test=random +seed=1",
-      "+test=random +seed=2 +mode=capture"
+      "+test=random,republish_spread +seed=1",
+      "+test=random,republish_ageing +seed=2 +mode=capture"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/model/cab_ref_model.sv b/model/cab_ref_model.sv
--- a/model/cab_ref_model.sv
+++ b/model/cab_ref_model.sv
@@ -69,6 +69,7 @@
     bit [31:0] rejected [NUM_REJECT];
     bit [31:0] messages;
     bit [31:0] refused;
+    bit [31:0] republished;
     bit [12:0] resting [16];
 
     // Books
@@ -90,6 +91,15 @@
     // Last result per instrument, published or not
     bit [95:0] last_result [16];
 
+    // Republish requests owed a message, and requests cut by a reset that may give one
+    int republish_owed [16];
+    bit republish_optional [16];
+
+    // Last message taken per instrument, and republish messages taken since the reset
+    bit [95:0] last_message [16];
+    bit [11:0] republish_offset [16];
+    bit last_was_republish;
+
     function new();
       reset();
     endfunction
@@ -106,6 +116,8 @@
       accepted = '0;
       messages = '0;
       refused = '0;
+      republished = '0;
+      last_was_republish = 1'b0;
       for (int reason = 0; reason < NUM_REJECT; reason++) begin
         rejected[reason] = '0;
       end
@@ -119,6 +131,10 @@
         stored_imbalance[instrument] = '0;
         stored_sequence[instrument] = '0;
         last_result[instrument] = '0;
+        republish_owed[instrument] = 0;
+        republish_optional[instrument] = 1'b0;
+        last_message[instrument] = make_message(instrument, 1'b0, 1'b0, '0, '0, '0, '0);
+        republish_offset[instrument] = '0;
         expected[instrument].delete();
         expected_cycle[instrument].delete();
         for (int tick = 0; tick < NUM_TICKS; tick++) begin
@@ -328,18 +344,61 @@
       expected_cycle[instrument].push_back(cycle);
     endfunction
 
+    // Message that a republish of an instrument sends next
+    function bit [95:0] republish_message(int instrument);
+      bit [95:0] data;
+      data = last_message[instrument];
+      data[11:0] = data[11:0] + 12'd1;
+      return data;
+    endfunction
+
+    // Set republish requests; a request already owed stays one
+    function void request_republish(bit [15:0] mask);
+      for (int i = 0; i < NUM_INSTR; i++) begin
+        if (mask[i] && republish_owed[i] == 0) begin
+          republish_owed[i] = 1;
+        end
+      end
+    endfunction
+
     // Check one message taken from the port; returns an empty string when it matches
     function string check_message(bit [95:0] data, output longint cycle);
       int instrument;
       bit [95:0] wanted;
       instrument = data[95:92];
       cycle = 0;
+      last_was_republish = 1'b0;
+
+      // A republish repeats the last message with the next sequence number
+      if ((republish_owed[instrument] > 0 || republish_optional[instrument]) &&
+          data == republish_message(instrument)) begin
+        if (republish_owed[instrument] > 0) begin
+          republish_owed[instrument] -= 1;
+        end
+        else begin
+          republish_optional[instrument] = 1'b0;
+        end
+        republish_offset[instrument] += 1;
+        last_message[instrument] = data;
+        last_was_republish = 1'b1;
+        messages += 1;
+        republished += 1;
+        return "";
+      end
+
+      // Results carry their own sequence number moved on by the republishes before them
       if (expected[instrument].size() == 0) begin
+        if (republish_owed[instrument] > 0) begin
+          return $sformatf("message (%s), expected republish (%s)", message_text(data),
+                           message_text(republish_message(instrument)));
+        end
         return $sformatf("unexpected message (%s)", message_text(data));
       end
       wanted = expected[instrument].pop_front();
+      wanted[11:0] = wanted[11:0] + republish_offset[instrument];
       cycle = expected_cycle[instrument].pop_front();
       messages += 1;
+      last_message[instrument] = wanted;
       if (wanted != data) begin
         return $sformatf("message (%s), expected (%s)", message_text(data), message_text(wanted));
       end
@@ -359,6 +418,19 @@
       return total;
     endfunction
 
+    // Republish requests still owed a message
+    function int republish_waiting(int instrument = -1);
+      int total;
+      if (instrument >= 0) begin
+        return republish_owed[instrument];
+      end
+      total = 0;
+      for (int i = 0; i < 16; i++) begin
+        total += republish_owed[i];
+      end
+      return total;
+    endfunction
+
     // Register read
     function bit [31:0] read_register(bit [11:0] address);
       bit [31:0] value;
@@ -385,6 +457,9 @@
       else if (address == 12'h029) begin
         value = refused;
       end
+      else if (address == 12'h02a) begin
+        value = republished;
+      end
       else if (address >= 12'h030 && address <= 12'h03f) begin
         value[12:0] = resting[address[3:0]];
       end
@@ -399,6 +474,9 @@
           enable[i] = data[i] && i < NUM_INSTR;
         end
       end
+      else if (address == 12'h002) begin
+        request_republish(data[15:0]);
+      end
       else if (address >= 12'h010 && address <= 12'h01f) begin
         instrument = address[3:0];
         if (enable[instrument] || resting[instrument] != 0 || in_flight || data > BASE_LIMIT) begin
diff -ruN a/tb/cab_tb.sv b/tb/cab_tb.sv
--- a/tb/cab_tb.sv
+++ b/tb/cab_tb.sv
@@ -405,6 +405,32 @@
   bit deferring = 1'b0;
   bit [95:0] deferred_messages[$];
 
+  // Republish timing state
+  // The write being timed, its core cycle, and the read slot that took each of its requests
+  bit timing_active = 1'b0;
+  bit timing_exact = 1'b0;
+  bit timing_ready_held = 1'b0;
+  longint timing_write_cycle = 0;
+  bit [15:0] timing_mask = '0;
+  longint timing_take [16];
+  bit expect_idle_slots = 1'b0;
+  bit time_republish = 1'b0;
+  bit show_slots = 1'b0;
+  int republish_wait_worst = 0;
+  int timed_writes = 0;
+  int republish_taken [16];
+  int republish_taken_at_reset [16];
+  bit [15:0] republish_after_reset = '0;
+
+  // Result takes and republish takes recorded for the extra-wait measure
+  bit record_takes = 1'b0;
+  longint result_edges[$];
+  longint result_slots[$];
+  longint republish_slots[$];
+  longint young_take_slots[$];
+  int young_take_numbers[$];
+  int young_take_instruments[$];
+
   // Take and check one cycle's message
   function automatic void monitor_step();
     longint event_edge;
@@ -425,6 +451,9 @@
       1: msg_ready = 1'b0;
       default: msg_ready = (next_random() % 100) >= stall_percent;
     endcase
+    if (!msg_ready) begin
+      timing_ready_held = 1'b0;
+    end
 
     // Check the reset window
     if (core_reset_active && cycle - core_reset_fall >= 3) begin
@@ -453,7 +482,11 @@
         if (problem != "") begin
           fail(problem);
         end
+        else if (model.last_was_republish) begin
+          note_republish_take(msg_data[95:92], message_first_seen);
+        end
         else begin
+          note_result_take(event_edge, message_first_seen);
           latency = message_first_seen - event_edge;
           if (measure_latency) begin
             latency_count++;
@@ -574,6 +607,11 @@
     bit completed;
     bit busy;
     busy = address[11:4] == 8'h01 && in_flight(address[3:0]);
+
+    // Owe the republish messages before the core can send them
+    if (address == 12'h002) begin
+      model.write_register(address, data, busy);
+    end
     reg_transfer(1'b1, address, data, read_data, completed);
     if (!completed) begin
       fail($sformatf("register write 0x%03x did not complete", address));
@@ -582,7 +620,9 @@
     if (read_data != 0) begin
       fail($sformatf("register write 0x%03x: reg_rdata 0x%08x, expected 0", address, read_data));
     end
-    model.write_register(address, data, busy);
+    if (address != 12'h002) begin
+      model.write_register(address, data, busy);
+    end
   endtask
 
   // Read a register and compare it with the model
@@ -647,6 +687,13 @@
       live_ids[i].delete();
       last_accept_edge[i] = -QUIET_CYCLES;
     end
+
+    // Allow the republish of a write that the core may perform after clearing
+    timing_active = 1'b0;
+    for (int i = 0; i < 16; i++) begin
+      model.republish_optional[i] = republish_after_reset[i];
+      republish_taken_at_reset[i] = republish_taken[i];
+    end
   endfunction
 
   // Hold rst_n low for a number of core cycles, starting between edges
@@ -769,19 +816,23 @@
     while (idle < QUIET_CYCLES) begin
       @(negedge clk);
       waited++;
-      if (model.pending() == 0) begin
+      if (model.pending() == 0 && model.republish_waiting() == 0) begin
         idle++;
       end
       else begin
         idle = 0;
       end
       if (waited > limit) begin
-        fail($sformatf("%0d messages never came", model.pending()));
+        fail($sformatf("%0d messages never came", model.pending() + model.republish_waiting()));
         for (int i = 0; i < 16; i++) begin
           if (model.pending(i) > 0) begin
             $display("  missing for instrument %0d: %s", i,
                      message_text(model.expected[i][0]));
           end
+          if (model.republish_waiting(i) > 0) begin
+            $display("  missing republish of instrument %0d: %s", i,
+                     message_text(model.republish_message(i)));
+          end
         end
         finish_run();
       end
@@ -2132,11 +2183,987 @@
     check_all_registers();
   endtask
 
+  // Republish write to the register port
+  task automatic republish(bit [31:0] mask);
+    reg_write(12'h002, mask);
+  endtask
+
+  // Check the counters with REPUBLISHED
+  task automatic check_republish_counters();
+    check_counters();
+    reg_check(12'h02a);
+  endtask
+
+  realtime last_clock_rise = 0.0;
+
+  // Note each rising core edge
+  always @(posedge clk) begin
+    last_clock_rise = $realtime;
+  end
+
+  // Time each REPUBLISH write from the port edge that takes its request.
+  // The request passes the core's two-flop synchronizer and the access
+  // register, so the core performs the write in the cycle after the third
+  // core edge. In capture mode the port side runs on the core clock. A port
+  // edge that meets a core edge leaves the cycle open. The timing ends long
+  // before the next request can rise, so it runs in this block.
+  always @(posedge reg_req) begin
+    if (rrst_n === 1'b1 && reg_ack === 1'b0 && reg_we === 1'b1 && reg_addr == 12'h002) begin
+      time_republish_write(reg_wdata[15:0]);
+    end
+  end
+
+  // Find the core cycle that performs a REPUBLISH write
+  task automatic time_republish_write(bit [15:0] mask);
+    real phase;
+    bit exact;
+    if (test_mode === 1'b1) begin
+      phase = $realtime - last_clock_rise;
+      @(posedge clk);
+    end
+    else begin
+      @(posedge rclk);
+      phase = $realtime - last_clock_rise;
+    end
+    exact = phase > 0.002 && phase < period_ns - 0.002;
+    repeat (3) @(posedge clk);
+    @(negedge clk);
+    note_republish_write(cycle, mask, exact);
+  endtask
+
+  // Start timing the requests of one write
+  function automatic void note_republish_write(longint write_cycle, bit [15:0] mask, bit exact);
+    if (!time_republish || mask == 0) begin
+      return;
+    end
+    if (timing_active) begin
+      timing_exact = 1'b0;
+      return;
+    end
+    timing_active = 1'b1;
+    timing_exact = exact;
+    timing_ready_held = ready_mode == 0;
+    timing_write_cycle = write_cycle;
+    timing_mask = mask;
+    for (int i = 0; i < 16; i++) begin
+      timing_take[i] = -1;
+    end
+  endfunction
+
+  // Record a republish taken on the port; its read slot is 3 cycles before it was first offered
+  function automatic void note_republish_take(int instrument, longint first_seen);
+    republish_taken[instrument]++;
+    if (record_takes) begin
+      republish_slots.push_back(first_seen - 3);
+    end
+    if (!timing_active || !timing_mask[instrument] || timing_take[instrument] >= 0) begin
+      return;
+    end
+    timing_take[instrument] = first_seen - 3;
+    for (int i = 0; i < 16; i++) begin
+      if (timing_mask[i] && timing_take[i] < 0) begin
+        return;
+      end
+    end
+    finish_timing();
+  endfunction
+
+  // Record a result taken on the port
+  function automatic void note_result_take(longint event_edge, longint first_seen);
+    if (record_takes) begin
+      result_edges.push_back(event_edge);
+      result_slots.push_back(first_seen - 3);
+    end
+  endfunction
+
+  // Check the read slot of each request of a timed write.
+  // Slots are counted from the first read slot in which the requests are
+  // pending (cycle W+2 or W+3); read slots come every other cycle, so the
+  // count is exact whichever of the two it is.
+  function automatic void finish_timing();
+    int rank;
+    longint slot_number;
+    longint previous;
+    timing_active = 1'b0;
+    if (!timing_exact || !timing_ready_held) begin
+      return;
+    end
+    timed_writes++;
+    rank = 0;
+    previous = -1;
+    for (int i = 0; i < 16; i++) begin
+      if (!timing_mask[i]) begin
+        continue;
+      end
+      slot_number = (timing_take[i] - timing_write_cycle - 2) / 2 + 1;
+      if (timing_take[i] < timing_write_cycle + 2) begin
+        fail($sformatf("republish of instrument %0d read in cycle %0d, before its request was pending (write in cycle %0d)",
+                       i, timing_take[i], timing_write_cycle));
+      end
+      else if (previous >= 0 && timing_take[i] <= previous) begin
+        fail($sformatf("republish of instrument %0d read in cycle %0d, before a lower instrument of its write (cycle %0d)",
+                       i, timing_take[i], previous));
+      end
+      else if (previous >= 0 && (timing_take[i] - previous) % 2 != 0) begin
+        fail($sformatf("republish of instrument %0d read in cycle %0d, off the read slots (previous %0d)",
+                       i, timing_take[i], previous));
+      end
+      if (slot_number > 17 + 2 * rank) begin
+        fail($sformatf("republish of instrument %0d (request %0d of its write) took read slot %0d, bound %0d",
+                       i, rank, slot_number, 17 + 2 * rank));
+      end
+      if (expect_idle_slots && slot_number != rank + 1) begin
+        fail($sformatf("republish of instrument %0d (request %0d of its write) took read slot %0d at idle, expected %0d",
+                       i, rank, slot_number, rank + 1));
+      end
+      if (show_slots) begin
+        $display("cycle %0d: write in cycle %0d, instrument %0d (request %0d) read in cycle %0d, read slot %0d",
+                 cycle, timing_write_cycle, i, rank, timing_take[i], slot_number);
+      end
+      if (record_takes && slot_number < 17) begin
+        young_take_slots.push_back(timing_take[i]);
+        young_take_numbers.push_back(int'(slot_number));
+        young_take_instruments.push_back(i);
+      end
+      if (slot_number - 2 * rank > republish_wait_worst) begin
+        republish_wait_worst = slot_number - 2 * rank;
+      end
+      previous = timing_take[i];
+      rank++;
+    end
+  endfunction
+
+  bit republish_writer_on = 1'b0;
+  bit republish_writer_running = 1'b0;
+  int republish_focus = -1;
+
+  // Draw a republish mask, often a single instrument
+  function automatic bit [15:0] draw_republish_mask();
+    int roll;
+    roll = random_range(0, 5);
+    if (roll < 2 && republish_focus >= 0) begin
+      return 16'(1 << republish_focus) | (roll == 0 ? 16'(next_random()) : 16'h0);
+    end
+    if (roll < 4) begin
+      return 16'(1 << random_range(0, NUM_INSTR - 1));
+    end
+    if (roll == 4) begin
+      return 16'hffff;
+    end
+    return 16'(next_random()) | 16'(1 << random_range(0, NUM_INSTR - 1));
+  endfunction
+
+  // Write REPUBLISH now and then while traffic runs, each time once the last write is served
+  task automatic republish_writer(int gap_low, int gap_high, bit every);
+    republish_writer_running = 1'b1;
+    while (republish_writer_on) begin
+      wait_cycles(random_range(gap_low, gap_high));
+      if (!republish_writer_on) begin
+        break;
+      end
+      republish(every ? 32'h0000_ffff : {16'(next_random()), draw_republish_mask()});
+      while (model.republish_waiting() > 0) begin
+        @(negedge clk);
+      end
+    end
+    republish_writer_running = 1'b0;
+  endtask
+
+  // Start and stop the background writer
+  task automatic start_republish_writer(int gap_low, int gap_high, bit every);
+    republish_writer_on = 1'b1;
+    fork
+      republish_writer(gap_low, gap_high, every);
+    join_none
+    @(negedge clk);
+  endtask
+
+  task automatic stop_republish_writer();
+    republish_writer_on = 1'b0;
+    while (republish_writer_running) begin
+      @(negedge clk);
+    end
+  endtask
+
+  // Republish at idle: one instrument, all of them, masks, disabled instruments
+  task automatic run_republish_idle();
+    configure();
+    ready_mode = 0;
+    start_traffic(400);
+    wait_sent();
+    wait_quiet();
+    time_republish = 1'b1;
+    expect_idle_slots = 1'b1;
+    timed_writes = 0;
+
+    // One instrument
+    $display("cycle %0d: republish one instrument", cycle);
+    republish(32'h0000_0020);
+    wait_quiet();
+    check_republish_counters();
+
+    // Every instrument, twice
+    $display("cycle %0d: republish every instrument", cycle);
+    republish(32'h0000_ffff);
+    wait_quiet();
+    check_republish_counters();
+    republish(32'h0000_ffff);
+    wait_quiet();
+
+    // Upper bits and zero do nothing
+    republish(32'hffff_0000);
+    republish(32'h0000_0000);
+    wait_quiet();
+    reg_check(12'h002);
+    check_republish_counters();
+
+    // Disabled instruments republish too
+    $display("cycle %0d: republish disabled instruments", cycle);
+    reg_write(12'h001, 32'h0000_00ff);
+    republish(32'h0000_ff00);
+    wait_quiet();
+    reg_write(12'h001, 32'h0000_ffff);
+
+    // Random masks between bursts of events
+    $display("cycle %0d: random masks", cycle);
+    for (int round = 0; round < 24; round++) begin
+      republish({16'(next_random()), draw_republish_mask()});
+      wait_quiet();
+      if (round % 4 == 3) begin
+        start_traffic(60);
+        wait_sent();
+        wait_quiet();
+      end
+    end
+    if (timed_writes < 24) begin
+      fail($sformatf("only %0d republish writes timed", timed_writes));
+    end
+    expect_idle_slots = 1'b0;
+    time_republish = 1'b0;
+    check_all_registers();
+  endtask
+
+  // Republish during spread traffic
+  task automatic run_republish_spread();
+    configure();
+    ready_mode = 0;
+    time_republish = 1'b1;
+    timed_writes = 0;
+    $display("cycle %0d: republish during spread traffic", cycle);
+    start_traffic(3000);
+    start_republish_writer(10, 250, 1'b0);
+    wait_sent();
+    stop_republish_writer();
+    wait_quiet();
+    $display("cycle %0d: %0d republish writes timed, worst wait %0d read slots over 2k", cycle,
+             timed_writes, republish_wait_worst);
+    if (timed_writes < 10) begin
+      fail($sformatf("only %0d republish writes timed", timed_writes));
+    end
+    time_republish = 1'b0;
+    check_republish_counters();
+  endtask
+
+  // Republish during traffic on one instrument, until its sequence number wraps
+  task automatic run_republish_single();
+    configure();
+    ready_mode = 0;
+    time_republish = 1'b1;
+    timed_writes = 0;
+    republish_focus = 5;
+    $display("cycle %0d: republish during single-instrument traffic", cycle);
+    start_traffic(6000, 5);
+    start_republish_writer(10, 250, 1'b0);
+    wait_sent();
+    for (int round = 0; round < 20 && model.messages + model.pending() < 4300; round++) begin
+      start_traffic(200, 5);
+      wait_sent();
+    end
+    stop_republish_writer();
+    wait_quiet();
+    $display("cycle %0d: %0d republish writes timed, %0d republishes of instrument 5", cycle,
+             timed_writes, republish_taken[5]);
+    if (timed_writes < 10) begin
+      fail($sformatf("only %0d republish writes timed", timed_writes));
+    end
+    if (model.last_message[5][11:0] >= model.messages) begin
+      fail("sequence numbers did not wrap");
+    end
+    republish_focus = -1;
+    time_republish = 1'b0;
+    check_republish_counters();
+  endtask
+
+  // Republish meeting a result of its instrument at each slot offset
+  task automatic run_republish_offsets();
+    int quantity;
+    bit seen [int];
+    int offset;
+    configure();
+    ready_mode = 0;
+
+    // Instrument 6 trades the bid's quantity, so that each modify changes the message
+    queue_add(900, 6, 1'b0, 100, 5000);
+    queue_add(901, 6, 1'b1, 150, 50);
+    wait_sent();
+    wait_quiet();
+    quantity = 50;
+    $display("cycle %0d: republish against a result of its instrument", cycle);
+
+    // Sweep the event against the write, with one changing, one unchanged or two events
+    for (int lag = -44; lag <= 14; lag++) begin
+      for (int variant = 0; variant < 3; variant++) begin
+        record_takes = 1'b1;
+        result_edges.delete();
+        result_slots.delete();
+        republish_slots.delete();
+        fork
+          begin
+            wait_cycles(48);
+            republish(32'h0000_0040);
+          end
+          begin
+            wait_cycles(48 + lag);
+            if (variant == 1) begin
+              queue_modify(901, quantity);
+            end
+            else begin
+              quantity = quantity % 97 + 1;
+              queue_modify(901, quantity);
+            end
+            if (variant == 2) begin
+              quantity = quantity % 97 + 1;
+              queue_modify(901, quantity);
+            end
+          end
+        join
+        wait_sent();
+        wait_quiet();
+        record_takes = 1'b0;
+
+        // Note the slot offsets met
+        if (republish_slots.size() != 1) begin
+          fail($sformatf("%0d republish messages for one request", republish_slots.size()));
+        end
+        else begin
+          foreach (result_slots[k]) begin
+            offset = int'(republish_slots[0] - result_slots[k]);
+            if (offset % 2 != 0) begin
+              fail($sformatf("republish and result read %0d cycles apart, off the read slots", offset));
+            end
+            seen[offset] = 1'b1;
+          end
+        end
+      end
+    end
+
+    // Every offset around the read, compare and write must have come up
+    for (offset = -6; offset <= 6; offset += 2) begin
+      if (offset != 0 && !seen.exists(offset)) begin
+        fail($sformatf("no republish read %0d cycles after a result of its instrument", offset));
+      end
+    end
+    begin
+      string text;
+      text = "";
+      foreach (seen[met]) begin
+        if (met >= -8 && met <= 8) begin
+          text = {text, $sformatf(" %0d", met)};
+        end
+      end
+      $display("cycle %0d: republish read this many cycles after a result:%s", cycle, text);
+    end
+    check_republish_counters();
+  endtask
+
+  // msg_ready held low with republish requests pending
+  task automatic run_republish_stall();
+    int taken;
+    configure();
+    ready_mode = 0;
+    start_traffic(300);
+    wait_sent();
+    wait_quiet();
+
+    // The first two requests fill the message register and its spare, the rest wait
+    $display("cycle %0d: republish behind msg_ready low", cycle);
+    ready_mode = 1;
+    wait_cycles(10);
+    republish(32'h0000_ffff);
+    wait_cycles(100);
+
+    // Instruments 0 and 1 already left their requests, so a second write sets
+    // theirs again; every other request merges with the one still pending.
+    republish(32'h0000_ffff);
+    model.republish_owed[0] += 1;
+    model.republish_owed[1] += 1;
+
+    // Results queue behind the requests while every request ages
+    for (int k = 0; k < 12; k++) begin
+      queue_add(1100 + k, (3 * k) % 16, k % 2, 60 + 7 * k, 10 + k);
+    end
+    taken = messages_taken;
+    wait_cycles(600);
+    if (messages_taken != taken) begin
+      fail("message taken while msg_ready was low");
+    end
+    ready_mode = 0;
+    wait_sent();
+    wait_quiet();
+    check_republish_counters();
+
+    // Random stalls with traffic and republish writes
+    $display("cycle %0d: republish with random stalls", cycle);
+    ready_mode = 2;
+    stall_percent = 50;
+    start_traffic(1500);
+    start_republish_writer(10, 200, 1'b0);
+    wait_sent();
+    stop_republish_writer();
+    ready_mode = 0;
+    wait_quiet();
+    check_republish_counters();
+
+    // Long stalls in full traffic, with every request written at once
+    $display("cycle %0d: republish in full traffic behind long stalls", cycle);
+    for (int round = 0; round < 4; round++) begin
+      ready_mode = 1;
+      start_traffic(80);
+      republish(32'h0000_ffff);
+      wait_cycles(200 + 100 * round);
+      ready_mode = 0;
+      wait_sent();
+      wait_quiet();
+    end
+    check_republish_counters();
+  endtask
+
+  // Count republish messages since the last core reset for a mask; all or none must come
+  function automatic int republish_after_count(bit [15:0] mask, string what);
+    int instruments;
+    int sent;
+    instruments = 0;
+    sent = 0;
+    for (int i = 0; i < 16; i++) begin
+      if (mask[i]) begin
+        instruments++;
+        if (republish_taken[i] - republish_taken_at_reset[i] > 1) begin
+          fail($sformatf("%s: instrument %0d republished %0d times", what, i,
+                         republish_taken[i] - republish_taken_at_reset[i]));
+        end
+        if (republish_taken[i] > republish_taken_at_reset[i]) begin
+          sent++;
+        end
+      end
+    end
+    if (sent != 0 && sent != instruments) begin
+      fail($sformatf("%s: %0d of %0d requests of one write republished", what, sent, instruments));
+    end
+    return sent;
+  endfunction
+
+  // REPUBLISH writes held across a core reset and its clearing
+  // Each write was acknowledged before the reset, which clears its requests,
+  // so it must send nothing after clearing.
+  task automatic run_republish_held();
+    bit [15:0] mask;
+    int sent;
+    configure();
+    ready_mode = 0;
+    start_traffic(300);
+    wait_sent();
+    wait_quiet();
+    for (int trial = 0; trial < 2; trial++) begin
+      $display("cycle %0d: REPUBLISH write held across a core reset", cycle);
+      mask = 16'hffff;
+      for (int i = 0; i < 16; i++) begin
+        model.republish_optional[i] = mask[i];
+      end
+      republish_after_reset = mask;
+      held_write_across_core_reset(12'h002, {16'h0, mask});
+      wait_cycles(300);
+      wait_quiet();
+      sent = republish_after_count(mask, "REPUBLISH write held across a core reset");
+      if (sent != 0) begin
+        fail($sformatf("REPUBLISH write acknowledged before the core reset sent %0d messages after clearing", sent));
+      end
+      clear_optional();
+      reg_check(12'h02a);
+      configure();
+    end
+    check_republish_counters();
+  endtask
+
+  // Drop the requests that a cut write may have left allowed
+  function automatic void clear_optional();
+    republish_after_reset = '0;
+    for (int i = 0; i < 16; i++) begin
+      model.republish_optional[i] = 1'b0;
+    end
+  endfunction
+
+  // Republish requests across each reset and in the first cycle after it
+  task automatic run_republish_resets();
+    bit [31:0] read_data;
+    bit completed;
+    bit [15:0] mask;
+    real span;
+    realtime start;
+    int sent;
+    configure();
+    ready_mode = 0;
+    start_traffic(300);
+    wait_sent();
+    wait_quiet();
+
+    // The core reset clears requests waiting behind msg_ready low
+    $display("cycle %0d: core reset with republish requests waiting", cycle);
+    ready_mode = 1;
+    republish(32'h0000_ffff);
+    wait_cycles(60);
+    pulse_core_reset(CORE_RESET_CYCLES);
+    wait_core_ready();
+    ready_mode = 0;
+    wait_cycles(300);
+    wait_quiet();
+    check_republish_counters();
+
+    // A write in the first cycle after the core reset takes effect after clearing
+    $display("cycle %0d: republish write in the first cycle after the core reset", cycle);
+    configure();
+    start_traffic(200);
+    wait_sent();
+    wait_quiet();
+    pulse_core_reset(CORE_RESET_CYCLES);
+    fork
+      wait_core_ready();
+      republish(32'h0000_a5c3);
+    join
+    if (last_ack_cycle - core_reset_rise < CLEAR_CYCLES) begin
+      fail("REPUBLISH write acknowledged during clearing");
+    end
+    wait_quiet();
+    check_republish_counters();
+
+    // Measure one transfer
+    start = $realtime;
+    reg_check(12'h001);
+    span = $realtime - start;
+
+    // Core reset over a REPUBLISH write, in each cycle of the transfer
+    $display("cycle %0d: core reset over republish writes", cycle);
+    for (int step = 0; real'(step) * 4.7 < span + 10.0; step++) begin
+      mask = 16'(next_random()) | 16'h0001;
+      for (int i = 0; i < 16; i++) begin
+        model.republish_optional[i] = mask[i];
+      end
+      republish_after_reset = mask;
+      fork
+        reg_transfer(1'b1, 12'h002, {16'h0, mask}, read_data, completed, 4000);
+        begin
+          @(negedge rclk);
+          #(real'(step) * 4.7);
+          pulse_core_reset(CORE_RESET_CYCLES);
+          wait_core_ready();
+        end
+      join
+      if (!completed) begin
+        fail("REPUBLISH write cut by core reset did not complete");
+      end
+      wait_quiet();
+      sent = republish_after_count(mask, "core reset over a write");
+      if (last_ack_cycle < core_reset_fall && sent != 0) begin
+        fail("REPUBLISH write acknowledged before the core reset was performed again after it");
+      end
+      if (last_ack_cycle >= core_reset_rise + CLEAR_CYCLES && sent == 0) begin
+        fail("REPUBLISH write acknowledged after clearing sent nothing");
+      end
+      clear_optional();
+      reg_check(12'h02a);
+    end
+
+    // The port reset alone keeps pending requests and REPUBLISHED
+    $display("cycle %0d: port reset with republish requests waiting", cycle);
+    republish(32'h0000_000f);
+    wait_quiet();
+    ready_mode = 1;
+    republish(32'h0000_ffff);
+    wait_cycles(60);
+    pulse_port_reset(PORT_RESET_CYCLES);
+    wait_cycles(20);
+    reg_check(12'h02a);
+    ready_mode = 0;
+    wait_quiet();
+    check_republish_counters();
+
+    // A write in the first cycle after the port reset
+    $display("cycle %0d: republish write in the first cycle after the port reset", cycle);
+    pulse_port_reset(PORT_RESET_CYCLES);
+    republish(32'h0000_3c3c);
+    wait_quiet();
+    check_republish_counters();
+
+    // Port reset over a REPUBLISH write, in each cycle of the transfer
+    $display("cycle %0d: port reset over republish writes", cycle);
+    for (real offset = 0.0; offset < span + 10.0; offset += 3.7) begin
+      mask = 16'(next_random()) | 16'h0001;
+      for (int i = 0; i < 16; i++) begin
+        model.republish_optional[i] = mask[i];
+        republish_taken_at_reset[i] = republish_taken[i];
+      end
+      fork
+        reg_transfer(1'b1, 12'h002, {16'h0, mask}, read_data, completed);
+        begin
+          @(negedge rclk);
+          #(offset);
+          pulse_port_reset(PORT_RESET_CYCLES);
+        end
+      join
+      wait_cycles(20);
+      wait_quiet();
+      sent = republish_after_count(mask, "port reset over a write");
+      if (completed && sent == 0) begin
+        fail("REPUBLISH write acknowledged across the port reset sent nothing");
+      end
+      clear_optional();
+      reg_check(12'h02a);
+    end
+
+    // Both resets clear the requests
+    $display("cycle %0d: both resets with republish requests waiting", cycle);
+    ready_mode = 1;
+    republish(32'h0000_ffff);
+    wait_cycles(60);
+    fork
+      pulse_core_reset(CORE_RESET_CYCLES);
+      pulse_port_reset(PORT_RESET_CYCLES);
+    join
+    wait_core_ready();
+    ready_mode = 0;
+    wait_cycles(300);
+    wait_quiet();
+    configure();
+    republish(32'h0000_8001);
+    wait_quiet();
+    check_all_registers();
+  endtask
+
+  // Cancel every resting order of an instrument
+  task automatic clear_book(int instrument);
+    while (live_ids[instrument].size() > 0) begin
+      queue_cancel(live_ids[instrument].pop_front());
+    end
+    wait_sent();
+    wait_quiet();
+  endtask
+
+  // Cancel the resting orders on a range of order ids
+  task automatic free_ids(int first, int last);
+    for (int id = first; id <= last; id++) begin
+      if (model.entry_quantity[id] != 0) begin
+        queue_cancel(id);
+      end
+    end
+    wait_sent();
+    wait_quiet();
+  endtask
+
+  // Republish against collar moves and in-flight counts
+  task automatic run_republish_collar();
+    bit [31:0] enable_mask;
+    configure();
+    ready_mode = 0;
+    start_traffic(300);
+    wait_sent();
+    wait_quiet();
+
+    // Republish an idle instrument, then move its collar
+    $display("cycle %0d: republish of an idle instrument, then a collar move", cycle);
+    free_ids(962, 963);
+    clear_book(9);
+    enable_mask = 32'h0000_ffff;
+    enable_mask[9] = 1'b0;
+    reg_write(12'h001, enable_mask);
+    republish(32'h0000_0200);
+    wait_quiet();
+    reg_write(12'h019, 7000);
+    reg_check(12'h019);
+    reg_check(12'h029);
+    enable_mask[9] = 1'b1;
+    reg_write(12'h001, enable_mask);
+    queue_add(962, 9, 1'b1, 50, 20);
+    queue_add(963, 9, 1'b0, 40, 25);
+    queue_modify(962, 30);
+    wait_sent();
+    wait_quiet();
+
+    // Republish every idle instrument three times, then move every collar
+    $display("cycle %0d: republish every idle instrument, then move every collar", cycle);
+    for (int i = 0; i < 16; i++) begin
+      clear_book(i);
+    end
+    reg_write(12'h001, 32'h0);
+    for (int round = 0; round < 3; round++) begin
+      republish(32'h0000_ffff);
+      wait_quiet();
+    end
+    for (int i = 0; i < 16; i++) begin
+      reg_write(12'h010 + i, 2000 + 300 * i);
+    end
+    check_all_registers();
+    reg_write(12'h001, 32'h0000_ffff);
+    start_traffic(300);
+    wait_sent();
+    wait_quiet();
+
+    // Republish taken while the last cancel of its instrument waits behind msg_ready low
+    for (int variant = 0; variant < 2; variant++) begin
+      $display("cycle %0d: base write while the last cancel waits, republish %s", cycle,
+               variant == 0 ? "taken first" : "waiting");
+
+      // Free the fixed ids and empty the books that the adds must change.
+      // The random traffic can leave an order on one of these ids, or a
+      // book whose result an ask at offset 30 or 31 does not move.
+      free_ids(970, 976);
+      clear_book(5);
+      clear_book(13);
+      clear_book(14);
+      queue_add(970, 5, 1'b0, 40, 9);
+      wait_sent();
+      wait_quiet();
+      ready_mode = 1;
+
+      // Fill the message register, or the register and its spare
+      for (int k = 0; k <= variant; k++) begin
+        queue_add(972 + k, 14 - k, 1'b0, 30 + k, 4321 + k);
+      end
+      wait_sent();
+      wait_cycles(60);
+      if (model.pending() != variant + 1) begin
+        fail("setup: the adds made the wrong number of messages");
+      end
+      if (variant == 0) begin
+        republish(32'h0000_0020);
+        queue_cancel(970);
+      end
+      else begin
+        queue_cancel(970);
+        wait_sent();
+        republish(32'h0000_0020);
+      end
+      wait_sent();
+      wait_cycles(100);
+      if (model.pending(5) != 1) begin
+        fail("cancel of instrument 5 made no waiting message");
+      end
+
+      // The base write is refused and the cancel keeps the old tick
+      enable_mask = 32'h0000_ffff;
+      enable_mask[5] = 1'b0;
+      reg_write(12'h001, enable_mask);
+      reg_write(12'h015, 3000 + variant);
+      reg_check(12'h015);
+      reg_check(12'h029);
+      ready_mode = 0;
+      wait_quiet();
+      for (int k = 0; k <= variant; k++) begin
+        queue_cancel(972 + k);
+      end
+      wait_sent();
+      wait_quiet();
+
+      // Accepted once the cancel is through, and later results use the new base
+      reg_write(12'h015, 3000 + variant);
+      reg_check(12'h015);
+      reg_check(12'h029);
+      enable_mask[5] = 1'b1;
+      reg_write(12'h001, enable_mask);
+      queue_add(975, 5, 1'b1, 70, 11);
+      queue_add(976, 5, 1'b0, 60, 12);
+      queue_cancel(975);
+      queue_cancel(976);
+      wait_sent();
+      wait_quiet();
+    end
+
+    // No base write stays refused
+    for (int i = 0; i < 16; i++) begin
+      clear_book(i);
+    end
+    reg_write(12'h001, 32'h0);
+    for (int i = 0; i < 16; i++) begin
+      reg_write(12'h010 + i, default_base(i));
+    end
+    check_all_registers();
+  endtask
+
+  // Worst wait of a result behind republishes in consecutive read slots.
+  // A result is surely at the head of the queue from 29 cycles after its
+  // earliest dispatch: 2 cycles after it was taken, after the event before
+  // it, and once fewer than 15 earlier results are left unread. A request
+  // read before it aged must not have passed such a result.
+  function automatic int result_extra_wait(output int delayed);
+    longint arrival [int];
+    int next_result;
+    int by_edge [longint];
+    bit republish_slot [longint];
+    longint recent[$];
+    longint ranked[$];
+    longint send_bound;
+    longint arrival_bound;
+    longint slot;
+    int waited;
+    int worst;
+    int index;
+    worst = 0;
+    delayed = 0;
+    send_bound = 0;
+    foreach (republish_slots[k]) begin
+      republish_slot[republish_slots[k]] = 1'b1;
+    end
+    foreach (result_edges[k]) begin
+      by_edge[result_edges[k]] = k;
+    end
+
+    // Walk the results in the order of their events
+    foreach (by_edge[accept_edge]) begin
+      index = by_edge[accept_edge];
+      send_bound = send_bound + 1 > accept_edge + 2 ? send_bound + 1 : accept_edge + 2;
+      if (recent.size() >= 15) begin
+        ranked = recent;
+        ranked.rsort();
+        if (ranked[14] + 1 > send_bound) begin
+          send_bound = ranked[14] + 1;
+        end
+      end
+      arrival_bound = send_bound + 29;
+      arrival[index] = arrival_bound;
+
+      // Count the republish slots just before its own in which it surely waited
+      waited = 0;
+      slot = result_slots[index] - 2;
+      while (slot >= arrival_bound && republish_slot.exists(slot)) begin
+        waited++;
+        slot -= 2;
+      end
+      if (waited > 0) begin
+        delayed++;
+      end
+      if (2 * waited > worst) begin
+        worst = 2 * waited;
+      end
+      recent.push_back(result_slots[index]);
+      if (recent.size() > 40) begin
+        void'(recent.pop_front());
+      end
+    end
+
+    // Check the requests read before they aged against the result next in the queue
+    next_result = 0;
+    foreach (young_take_slots[k]) begin
+      while (next_result < result_slots.size() && result_slots[next_result] <= young_take_slots[k]) begin
+        next_result++;
+      end
+      if (next_result < result_slots.size() && arrival[next_result] <= young_take_slots[k]) begin
+        fail($sformatf("republish of instrument %0d read in cycle %0d (read slot %0d, not aged) while a result waited from cycle %0d",
+                       young_take_instruments[k], young_take_slots[k], young_take_numbers[k],
+                       arrival[next_result]));
+      end
+    end
+    return worst;
+  endfunction
+
+  // Every request at once during the spread workload
+  task automatic run_republish_ageing();
+    int quantity [16];
+    int events;
+    int delayed;
+    int extra;
+    configure();
+    ready_mode = 0;
+
+    // Books whose volume is the bid's quantity, so that every event changes a message
+    for (int i = 0; i < 16; i++) begin
+      queue_add(1200 + 2 * i, i, 1'b0, 100, 5000);
+      queue_add(1201 + 2 * i, i, 1'b1, 150, 100);
+      quantity[i] = 100;
+    end
+    wait_sent();
+    wait_quiet();
+
+    // Spread modifies with REPUBLISH = 0xFFFF written again once each write is served
+    $display("cycle %0d: republish of every instrument during the spread workload", cycle);
+    time_republish = 1'b1;
+    timed_writes = 0;
+    republish_wait_worst = 0;
+    record_takes = 1'b1;
+    result_edges.delete();
+    result_slots.delete();
+    republish_slots.delete();
+    young_take_slots.delete();
+    young_take_numbers.delete();
+    young_take_instruments.delete();
+    events = 3000;
+    for (int n = 0; n < events; n++) begin
+      int i;
+      i = n % 16;
+      quantity[i] = (quantity[i] + random_range(1, 3000)) % 4000 + 1;
+      queue_modify(1201 + 2 * i, quantity[i]);
+    end
+    start_republish_writer(30, 120, 1'b1);
+    wait_sent();
+    stop_republish_writer();
+    wait_quiet();
+    record_takes = 1'b0;
+    time_republish = 1'b0;
+
+    // Wait of each request against 17 + 2k read slots, and of each result behind them
+    extra = result_extra_wait(delayed);
+    $display("cycle %0d: %0d writes timed, %0d results read one slot late behind a republish", cycle,
+             timed_writes, delayed);
+    $display("FIGURE republish_wait_max_slots %0d", republish_wait_worst);
+    $display("FIGURE republish_result_extra_wait_max_cycles %0d", extra);
+    if (result_slots.size() != events) begin
+      fail($sformatf("%0d of %0d events made a message", result_slots.size(), events));
+    end
+    if (timed_writes < 10) begin
+      fail($sformatf("only %0d republish writes timed", timed_writes));
+    end
+    if (extra > 2) begin
+      fail($sformatf("a result waited %0d cycles behind republishes", extra));
+    end
+    if (delayed == 0) begin
+      fail("no result waited behind a republish");
+    end
+    check_republish_counters();
+  endtask
+
+  // Restart the core between the tests of one run
+  task automatic restart_core();
+    generator_remaining = 0;
+    wait_sent();
+    ready_mode = 0;
+    wait_quiet();
+    $display("cycle %0d: core reset before the next test", cycle);
+    pulse_core_reset(CORE_RESET_CYCLES);
+    wait_core_ready();
+    reject_percent = 0;
+    idle_percent = 0;
+    hazard_percent = 0;
+    random_instruments = 1'b0;
+    max_live = 40;
+    stall_percent = 0;
+    next_instrument = 0;
+  endtask
+
+  string test_list[$];
+
   // Main sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("mode=%s", mode_name));
+    show_slots = $test$plusargs("show_slots");
     if (mode_name == "capture") begin
       test_mode = 1'b1;
     end
@@ -2154,20 +3181,49 @@
     reset_all();
     $display("cycle %0d: clearing done", cycle);
 
-    case (test_name)
-      "workload": run_workload();
-      "single": run_single();
-      "latency": run_latency();
-      "hazards": run_hazards();
-      "collar": run_collar();
-      "rejects": run_rejects();
-      "regs": run_regs();
-      "backpressure": run_backpressure();
-      "resets": run_resets();
-      "sweep": run_sweep();
-      "random": run_random();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Split the test list
+    begin
+      int start;
+      start = 0;
+      for (int k = 0; k <= test_name.len(); k++) begin
+        if (k == test_name.len() || test_name[k] == ",") begin
+          test_list.push_back(test_name.substr(start, k - 1));
+          start = k + 1;
+        end
+      end
+    end
+    max_cycles += 200000 * (test_list.size() - 1);
+
+    // Run each test, with a core reset between them
+    foreach (test_list[k]) begin
+      if (k > 0) begin
+        restart_core();
+        $display("cycle %0d: test %s", cycle, test_list[k]);
+      end
+      case (test_list[k])
+        "workload": run_workload();
+        "single": run_single();
+        "latency": run_latency();
+        "hazards": run_hazards();
+        "collar": run_collar();
+        "rejects": run_rejects();
+        "regs": run_regs();
+        "backpressure": run_backpressure();
+        "resets": run_resets();
+        "sweep": run_sweep();
+        "random": run_random();
+        "republish_idle": run_republish_idle();
+        "republish_spread": run_republish_spread();
+        "republish_single": run_republish_single();
+        "republish_offsets": run_republish_offsets();
+        "republish_stall": run_republish_stall();
+        "republish_resets": run_republish_resets();
+        "republish_collar": run_republish_collar();
+        "republish_ageing": run_republish_ageing();
+        "republish_held": run_republish_held();
+        default: fail($sformatf("unknown test %s", test_list[k]));
+      endcase
+    end
     $display("cycle %0d: %0d events taken, %0d messages checked", cycle, taken_count,
              messages_taken);
     finish_run();
