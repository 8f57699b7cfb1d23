// Call-auction book top-level testbench
`timescale 1ns / 1ps

module cab_tb;

  import cab_ref_pkg::*;

  // Clocks and resets
  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b0;
  logic rrst_n = 1'b0;

  // Event port
  logic evt_valid = 1'b0;
  logic evt_ready;
  logic [63:0] evt_data = '0;

  // Message port
  logic msg_valid;
  logic msg_ready = 1'b0;
  logic [95:0] msg_data;

  // Register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Scan, held off
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mask_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_phase;

  cab_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .rclk(rclk),
    .rrst_n(rrst_n),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready),
    .msg_data(msg_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_mask_en(scan_mask_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

  // Run settings
  string test_name = "workload";
  string mode_name = "func";
  int seed = 1;
  real period_ns = 1.176;
  localparam real RCLK_PERIOD_NS = 10.0;
  int max_cycles = 150000;
  localparam int QUIET_CYCLES = 120;
  localparam int CLEAR_CYCLES = 2048;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int PORT_RESET_CYCLES = 4;
  localparam int ISOLATED_LATENCY = 28;
  localparam int READY_EDGE_AFTER_RELEASE = 2053;

  cab_ref_model model;
  longint cycle = 0;
  int errors = 0;
  bit [31:0] random_state = 32'h1234_5678;

  // Core clock from the run's period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Register clock, asynchronous phase
  initial begin
    #3.3;
    forever begin
      #(RCLK_PERIOD_NS / 2.0);
      rclk = ~rclk;
    end
  end

  // Count core edges
  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      fail("watchdog: run exceeded its cycle budget");
      finish_run();
    end
  end

  // Report a failure
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Draw a pseudo-random number
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Draw within lo..hi
  function automatic int random_range(int lo, int hi);
    return lo + int'(next_random() % (hi - lo + 1));
  endfunction

  // End the run with its verdict
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Event driver state
  bit [63:0] send_queue[$];
  int live_ids [16][$];
  longint last_accept_edge [16];
  longint accept_edges[$];
  int taken_count = 0;
  int generator_remaining = 0;
  int generator_instrument = -1;
  int reject_percent = 0;
  int idle_percent = 0;
  int hazard_percent = 0;
  bit random_instruments = 1'b0;
  int max_live = 40;
  int previous_id = 0;
  bit core_reset_active = 1'b0;
  bit offer_after_reset = 1'b0;
  bit core_ready_seen = 1'b0;
  longint core_reset_fall = 0;
  longint core_reset_rise = 0;
  longint first_ready_edge = 0;
  longint first_accept_after_reset = -1;
  int next_instrument = 0;

  // Instrument that an event names or finds in the table
  function automatic int event_instrument(bit [63:0] data);
    int id;
    id = data[61:50];
    if (data[63:62] == OP_ADD || data[63:62] == OP_RESERVED) begin
      return data[49:46];
    end
    return model.entry_instrument[id];
  endfunction

  // Apply an accepted transfer to the model
  function automatic void take_event(bit [63:0] data, longint taken_edge);
    int outcome;
    int instrument;
    int id;
    bit [1:0] op;
    op = data[63:62];
    id = data[61:50];
    instrument = event_instrument(data);
    outcome = model.process_event(data, taken_edge);
    taken_count++;
    accept_edges.push_back(taken_edge);
    if (first_accept_after_reset < 0) begin
      first_accept_after_reset = taken_edge;
    end
    if (outcome != ACCEPTED) begin
      return;
    end
    last_accept_edge[instrument] = taken_edge;
    if (op == OP_ADD) begin
      live_ids[instrument].push_back(id);
    end
    else if (op == OP_CANCEL) begin
      foreach (live_ids[instrument][k]) begin
        if (live_ids[instrument][k] == id) begin
          live_ids[instrument].delete(k);
          break;
        end
      end
    end
  endfunction

  // Drive events; a transfer decided here happens at the next rising edge
  always @(negedge clk) begin
    if (send_queue.size() == 0 && generator_remaining > 0 && next_random() % 100 >= idle_percent) begin
      push_event(generate_event());
      generator_remaining--;
    end
    if (send_queue.size() > 0) begin
      evt_valid = 1'b1;
      evt_data = send_queue[0];
      if (evt_ready === 1'b1) begin
        take_event(send_queue.pop_front(), cycle + 1);
      end
    end
    else begin
      evt_valid = 1'b0;
      evt_data = {next_random(), next_random()};
    end
  end

  // Queue an event with random bits in the fields that its operation ignores
  function automatic void push_event(bit [63:0] data);
    bit [63:0] noise;
    noise = {next_random(), next_random()};
    data[10:0] = noise[10:0];
    if (data[63:62] == OP_CANCEL) begin
      data[49:11] = noise[49:11];
    end
    else if (data[63:62] == OP_MODIFY) begin
      data[49:31] = noise[49:31];
    end
    send_queue.push_back(data);
  endfunction

  // Wait until the queued events are taken
  task automatic wait_sent();
    while (send_queue.size() > 0 || generator_remaining > 0) begin
      @(negedge clk);
    end
  endtask

  // Find a free order id
  function automatic int free_id();
    int id;
    do begin
      id = random_range(0, NUM_IDS - 1);
    end while (model.entry_quantity[id] != 0);
    return id;
  endfunction

  // Draw a quantity
  function automatic int draw_quantity();
    int roll;
    roll = random_range(0, 99);
    if (roll < 2) begin
      return random_range(1, (1 << 20) - 1);
    end
    if (roll < 10) begin
      return random_range(1, 5);
    end
    return random_range(1, 2000);
  endfunction

  // Draw a tick: bids lean high and asks low so that the book crosses
  function automatic int draw_tick(int instrument, bit side);
    int offset;
    int tick;
    if (next_random() % 100 < 30) begin
      offset = random_range(-30, 290);
    end
    else if (side) begin
      offset = random_range(40, 290);
    end
    else begin
      offset = random_range(-30, 210);
    end
    tick = int'(model.base[instrument]) + offset;
    if (tick < 0) begin
      tick = 0;
    end
    if (tick > 16383) begin
      tick = 16383;
    end
    return tick;
  endfunction

  // Draw an event that a check rejects
  function automatic bit [63:0] reject_event(int instrument);
    int kind;
    int id;
    kind = random_range(0, 6);
    id = free_id();
    case (kind)
      0: return make_event(OP_RESERVED, random_range(0, 4095), instrument, 1'b1, 100, 7);
      1: return make_event(OP_ADD, random_range(0, 4095), instrument, 1'b0, 100, 0);
      2: begin
        if (live_ids[instrument].size() > 0) begin
          id = live_ids[instrument][0];
        end
        return make_event(OP_ADD, id, instrument, 1'b1, 100, 5);
      end
      3: return make_event(OP_CANCEL, id, instrument, 1'b0, 0, 0);
      4: return make_event(OP_MODIFY, id, instrument, 1'b0, 0, 9);
      5: begin
        if (live_ids[instrument].size() > 0) begin
          id = live_ids[instrument][$];
        end
        return make_event(OP_MODIFY, id, instrument, 1'b0, 0, 0);
      end
      default: begin
        for (int i = 0; i < 16; i++) begin
          if (!model.instrument_enabled(i)) begin
            return make_event(OP_ADD, id, i, 1'b1, draw_tick(i, 1'b1), 3);
          end
        end
        return make_event(OP_RESERVED, id, instrument, 1'b0, 0, 0);
      end
    endcase
  endfunction

  // Draw the next event of the running traffic
  function automatic bit [63:0] generate_event();
    int instrument;
    int live;
    int roll;
    int id;
    int index;
    bit side;
    if (generator_instrument >= 0) begin
      instrument = generator_instrument;
    end
    else if (random_instruments) begin
      instrument = random_range(0, NUM_INSTR - 1);
    end
    else begin
      instrument = next_instrument;
      next_instrument = (next_instrument + 1) % NUM_INSTR;
    end

    // Rejects
    if (next_random() % 100 < reject_percent) begin
      return reject_event(instrument);
    end

    // Back-to-back event on the previous id
    if (next_random() % 100 < hazard_percent && model.entry_quantity[previous_id] != 0 &&
        model.instrument_enabled(model.entry_instrument[previous_id])) begin
      id = previous_id;
      if (next_random() % 2 == 0) begin
        return make_event(OP_CANCEL, id, 0, 1'b0, 0, 0);
      end
      return make_event(OP_MODIFY, id, 0, 1'b0, 0, draw_quantity());
    end

    // Add, cancel or modify
    live = live_ids[instrument].size();
    roll = random_range(0, 99);
    if (live == 0 || (live < max_live && roll < 45)) begin
      id = free_id();
      side = next_random() % 2;
      previous_id = id;
      return make_event(OP_ADD, id, instrument, side, draw_tick(instrument, side),
                        draw_quantity());
    end
    index = random_range(0, live - 1);
    id = live_ids[instrument][index];
    previous_id = id;
    if (roll < 75) begin
      return make_event(OP_CANCEL, id, 0, 1'b0, 0, 0);
    end
    if (roll < 80) begin
      return make_event(OP_MODIFY, id, 0, 1'b0, 0, model.entry_quantity[id]);
    end
    return make_event(OP_MODIFY, id, 0, 1'b0, 0, draw_quantity());
  endfunction

  // Start generated traffic
  task automatic start_traffic(int count, int instrument = -1);
    generator_instrument = instrument;
    generator_remaining = count;
  endtask

  // Message monitor state
  int ready_mode = 0;
  int stall_percent = 0;
  bit message_previous_valid = 1'b0;
  bit message_previous_taken = 1'b0;
  bit [95:0] message_previous_data = '0;
  longint message_first_seen = 0;
  bit measure_latency = 1'b0;
  longint latency_max = 0;
  int latency_count = 0;
  int messages_taken = 0;
  bit monitor_suspended = 1'b0;
  bit powered_up = 1'b0;
  bit deferring = 1'b0;
  bit [95:0] deferred_messages[$];

  // Take and check one cycle's message
  function automatic void monitor_step();
    longint event_edge;
    longint latency;
    string problem;

    // Stand aside before the first reset has acted and while scan shifts
    if (monitor_suspended || !powered_up) begin
      msg_ready = 1'b0;
      message_previous_valid = 1'b0;
      message_previous_taken = 1'b0;
      return;
    end

    // Choose msg_ready
    case (ready_mode)
      0: msg_ready = 1'b1;
      1: msg_ready = 1'b0;
      default: msg_ready = (next_random() % 100) >= stall_percent;
    endcase

    // Check the reset window
    if (core_reset_active && cycle - core_reset_fall >= 3) begin
      if (msg_valid === 1'b1) begin
        fail("msg_valid high during core reset or clearing");
      end
      if (evt_ready === 1'b1 && rst_n === 1'b0) begin
        fail("evt_ready high during core reset");
      end
    end

    // Check the handshake
    if (msg_valid === 1'b1) begin
      if (!message_previous_valid || message_previous_taken) begin
        message_first_seen = cycle;
      end
      else if (msg_data !== message_previous_data && !core_reset_active) begin
        fail("msg_data changed while msg_valid waited for msg_ready");
      end
      if (msg_ready && deferring) begin
        deferred_messages.push_back(msg_data);
      end
      else if (msg_ready) begin
        problem = model.check_message(msg_data, event_edge);
        messages_taken++;
        if (problem != "") begin
          fail(problem);
        end
        else begin
          latency = message_first_seen - event_edge;
          if (measure_latency) begin
            latency_count++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
            if (latency != ISOLATED_LATENCY) begin
              fail($sformatf("isolated event took %0d cycles to its message, expected %0d", latency,
                             ISOLATED_LATENCY));
            end
          end
        end
      end
    end
    else if (msg_valid !== 1'b0 && core_ready_seen) begin
      fail("msg_valid unknown");
    end
    else if (message_previous_valid && !message_previous_taken && !core_reset_active) begin
      fail("msg_valid dropped before msg_ready");
    end
    message_previous_valid = msg_valid === 1'b1;
    message_previous_taken = msg_valid === 1'b1 && msg_ready;
    message_previous_data = msg_data;
  endfunction

  // Take and check messages
  always @(negedge clk) begin
    monitor_step();
  end

  int scan_en_low_cycles = 0;

  // Check scan_phase high outside shift
  always @(negedge clk) begin
    if (scan_en_low_cycles >= 2 && core_ready_seen && scan_phase !== 1'b1) begin
      fail("scan_phase low outside shift");
    end
    scan_en_low_cycles = scan_en === 1'b1 ? 0 : scan_en_low_cycles + 1;
  end


  longint last_ack_cycle = 0;

  // One four-phase transfer; returns 0 when a port reset cut it
  task automatic reg_transfer(bit write, bit [11:0] address, bit [31:0] data,
                              output bit [31:0] read_data, output bit completed,
                              input int timeout_cycles = 2000);
    int waited;
    completed = 1'b0;
    read_data = '0;
    @(negedge rclk);
    if (reg_ack === 1'b1) begin
      fail("reg_ack high before the request");
    end

    // Raise the request
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    // Wait for the acknowledge
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge rclk);
      waited++;
      if (rrst_n === 1'b0) begin
        reg_req = 1'b0;
        return;
      end
      if (waited > timeout_cycles) begin
        fail($sformatf("register access 0x%03x: no reg_ack", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    last_ack_cycle = cycle;

    // Drop the request and wait for the acknowledge to fall
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge rclk);
      waited++;
      if (rrst_n === 1'b0) begin
        return;
      end
      if (waited > timeout_cycles) begin
        fail($sformatf("register access 0x%03x: reg_ack stays high", address));
        return;
      end
    end
    completed = 1'b1;
  endtask

  // Instrument has an event between ingress and its message, as far as the bench can tell.
  // Base writes are only issued where this is certain either way.
  function automatic bit in_flight(int instrument);
    longint oldest;

    // Find the oldest event whose message has not been taken
    oldest = cycle;
    for (int i = 0; i < 16; i++) begin
      if (model.pending(i) > 0 && model.expected_cycle[i][0] < oldest) begin
        oldest = model.expected_cycle[i][0];
      end
    end

    // A result without a message waits too when an older message is still held
    return model.pending(instrument) > 0 || cycle - last_accept_edge[instrument] < QUIET_CYCLES ||
           last_accept_edge[instrument] > oldest;
  endfunction

  // Write a register and apply it to the model
  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] read_data;
    bit completed;
    bit busy;
    busy = address[11:4] == 8'h01 && in_flight(address[3:0]);
    reg_transfer(1'b1, address, data, read_data, completed);
    if (!completed) begin
      fail($sformatf("register write 0x%03x did not complete", address));
      return;
    end
    if (read_data != 0) begin
      fail($sformatf("register write 0x%03x: reg_rdata 0x%08x, expected 0", address, read_data));
    end
    model.write_register(address, data, busy);
  endtask

  // Read a register and compare it with the model
  task automatic reg_check(bit [11:0] address);
    bit [31:0] read_data;
    bit completed;
    bit [31:0] wanted;
    reg_transfer(1'b0, address, '0, read_data, completed);
    wanted = model.read_register(address);
    if (!completed) begin
      fail($sformatf("register read 0x%03x did not complete", address));
    end
    else if (read_data !== wanted) begin
      fail($sformatf("register 0x%03x read 0x%08x, expected 0x%08x", address, read_data, wanted));
    end
  endtask

  // Read a counter while traffic runs; it must lie between the model's counts around the access
  task automatic reg_check_running(bit [11:0] address, int slack);
    bit [31:0] read_data;
    bit completed;
    bit [31:0] low;
    bit [31:0] high;
    low = model.read_register(address);
    reg_transfer(1'b0, address, '0, read_data, completed);
    high = model.read_register(address);
    if (!completed) begin
      fail($sformatf("register read 0x%03x did not complete", address));
    end
    else if (read_data + slack < low || read_data > high) begin
      fail($sformatf("register 0x%03x read %0d while traffic ran, expected %0d..%0d", address,
                     read_data, low, high));
    end
  endtask

  // Check every counter
  task automatic check_counters();
    for (int address = 'h020; address <= 'h029; address++) begin
      reg_check(address);
    end
  endtask

  // Check every mapped register and some unmapped ones
  task automatic check_all_registers();
    reg_check(12'h000);
    reg_check(12'h001);
    for (int i = 0; i < 16; i++) begin
      reg_check(12'h010 + i);
      reg_check(12'h030 + i);
    end
    check_counters();
    reg_check(12'h002);
    reg_check(12'h02a);
    reg_check(12'h040);
    reg_check(12'hfff);
  endtask

  // Restart the model and the bench's own view after a core reset
  function automatic void model_reset();
    model.reset();
    for (int i = 0; i < 16; i++) begin
      live_ids[i].delete();
      last_accept_edge[i] = -QUIET_CYCLES;
    end
  endfunction

  // Hold rst_n low for a number of core cycles, starting between edges
  task automatic pulse_core_reset(int low_cycles);
    @(negedge clk);
    #(period_ns * real'(random_range(0, 40)) / 100.0);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_ready_seen = 1'b0;
    core_reset_fall = cycle;
    #(period_ns * real'(low_cycles));
    rst_n = 1'b1;
    core_reset_rise = cycle;
    model_reset();
    first_accept_after_reset = -1;
    if (offer_after_reset && send_queue.size() == 0) begin
      push_event(make_event(OP_ADD, 4000, 3, 1'b1, 100, 1));
    end
  endtask

  // Hold rrst_n low for a number of register clock cycles
  task automatic pulse_port_reset(int low_cycles);
    rrst_n = 1'b0;
    #(RCLK_PERIOD_NS * real'(low_cycles));
    rrst_n = 1'b1;
  endtask

  // Check that the register port outputs move only after rising rclk edges
  logic reg_ack_after_rise;
  logic [31:0] reg_rdata_after_rise;
  logic test_mode_after_rise = 1'b1;
  always @(posedge rclk) begin
    #(RCLK_PERIOD_NS / 4.0);
    reg_ack_after_rise = reg_ack;
    reg_rdata_after_rise = reg_rdata;
    test_mode_after_rise = test_mode;
  end
  always @(negedge rclk) begin
    #(RCLK_PERIOD_NS / 4.0);
    if (test_mode === 1'b0 && test_mode_after_rise === 1'b0 && core_ready_seen &&
        (reg_ack !== reg_ack_after_rise || reg_rdata !== reg_rdata_after_rise)) begin
      fail("register port output changed after a falling rclk edge");
    end
  end

  // Count register clock edges in and after a port reset
  int port_edges_low = 0;
  int port_edges_high = 0;
  always @(posedge rclk) begin
    if (rrst_n === 1'b0) begin
      if (port_edges_high > 0) begin
        port_edges_low = 0;
      end
      port_edges_low++;
      port_edges_high = 0;
    end
    else begin
      port_edges_high++;
    end
  end

  // Check reg_ack low and reg_rdata 0 from the third edge of a port reset until it has
  // passed the synchronizer (specification, section Resets)
  always @(negedge rclk) begin
    if (port_edges_low >= 3 && port_edges_high <= 2) begin
      if (reg_ack === 1'b1) begin
        fail("reg_ack high during register port reset");
      end
      if (reg_rdata !== '0) begin
        fail($sformatf("reg_rdata 0x%08x during register port reset", reg_rdata));
      end
    end
  end

  // Wait for the end of clearing after a core reset
  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (evt_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * CLEAR_CYCLES) begin
        fail("evt_ready never rose after core reset");
        finish_run();
      end
    end
    first_ready_edge = cycle;
    if (cycle - core_reset_rise < CLEAR_CYCLES) begin
      fail($sformatf("evt_ready rose %0d cycles after rst_n, before clearing could end",
                     cycle - core_reset_rise));
    end
    core_reset_active = 1'b0;
    core_ready_seen = 1'b1;
  endtask

  // Power-up reset of both domains
  task automatic reset_all();
    fork
      pulse_port_reset(6);
      pulse_core_reset(20);
    join
    powered_up = 1'b1;
    wait_core_ready();
  endtask

  // Collar base of each instrument in ordinary runs
  function automatic int default_base(int instrument);
    return 1000 + 500 * instrument;
  endfunction

  // Set every base and enable every instrument
  task automatic configure();
    for (int i = 0; i < 16; i++) begin
      reg_write(12'h010 + i, default_base(i));
    end
    reg_write(12'h001, 32'h0000_ffff);
  endtask

  // Wait until every expected message came and the pipeline had time to drain
  task automatic wait_quiet(int limit = 20000);
    int waited;
    int idle;
    wait_sent();
    waited = 0;
    idle = 0;
    while (idle < QUIET_CYCLES) begin
      @(negedge clk);
      waited++;
      if (model.pending() == 0) begin
        idle++;
      end
      else begin
        idle = 0;
      end
      if (waited > limit) begin
        fail($sformatf("%0d messages never came", model.pending()));
        for (int i = 0; i < 16; i++) begin
          if (model.pending(i) > 0) begin
            $display("  missing for instrument %0d: %s", i,
                     message_text(model.expected[i][0]));
          end
        end
        finish_run();
      end
    end
  endtask

  // Wait a number of core cycles
  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // Print cycles per event over a window of taken events
  function automatic void print_rate(string name, int first, int last);
    real rate;
    if (last >= accept_edges.size() || first >= last) begin
      fail($sformatf("too few events for %s", name));
      return;
    end
    rate = real'(accept_edges[last] - accept_edges[first]) / real'(last - first);
    $display("FIGURE %s %.3f", name, rate);
  endfunction

  // Sustained traffic spread over every instrument
  task automatic run_workload();
    configure();
    ready_mode = 0;
    start_traffic(2600);
    wait_sent();
    print_rate("spread_cycles_per_event", 300, accept_edges.size() - 1);
    wait_quiet();
    check_counters();
  endtask

  // Sustained traffic on one instrument
  task automatic run_single();
    configure();
    ready_mode = 0;
    start_traffic(7000, 5);
    wait_sent();

    // Run on until the sequence number has wrapped
    for (int round = 0; round < 20 && model.messages + model.pending() < 4200; round++) begin
      start_traffic(200, 5);
      wait_sent();
    end
    print_rate("single_cycles_per_event", 200, accept_edges.size() - 1);
    wait_quiet();
    if (model.stored_sequence[5] >= model.messages) begin
      fail("sequence numbers did not wrap");
    end
    check_counters();
  endtask

  // Draw an event of one instrument that changes its result
  // Each draw is tried on a copy of the model, because many events (a bid
  // below the collar, a modify to the same quantity) leave the result as it is.
  function automatic bit [63:0] changing_event(int instrument);
    cab_ref_model trial;
    bit [63:0] data;
    generator_instrument = instrument;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      data = generate_event();
      trial = new model;
      void'(trial.process_event(data));
      if (trial.pending(instrument) > model.pending(instrument)) begin
        return data;
      end
    end
    fail($sformatf("no drawn event changes the result of instrument %0d", instrument));
    return data;
  endfunction

  // Isolated events, latency to the message
  task automatic run_latency();
    configure();
    ready_mode = 0;
    measure_latency = 1'b1;
    for (int n = 0; n < 96; n++) begin
      push_event(changing_event(n % 16));
      wait_sent();
      wait_quiet(2000);
    end
    measure_latency = 1'b0;
    if (latency_count != 96) begin
      fail($sformatf("%0d of 96 isolated events made a message", latency_count));
    end
    $display("FIGURE latency_max_cycles %0d", latency_max);
    check_counters();
  endtask

  // Queue an add
  function automatic void queue_add(int id, int instrument, bit side, int offset, int quantity);
    push_event(make_event(OP_ADD, id, instrument, side,
                                    int'(model.base[instrument]) + offset, quantity));
  endfunction

  // Queue a cancel
  function automatic void queue_cancel(int id);
    push_event(make_event(OP_CANCEL, id, 0, 1'b0, 0, 0));
  endfunction

  // Queue a modify
  function automatic void queue_modify(int id, int quantity);
    push_event(make_event(OP_MODIFY, id, 0, 1'b0, 0, quantity));
  endfunction

  // Back-to-back events on one id, one tree word, one partition and one publish row
  task automatic run_hazards();
    configure();
    ready_mode = 0;

    // One order id
    $display("cycle %0d: one order id", cycle);
    queue_add(100, 1, 1'b1, 50, 10);
    queue_cancel(100);
    queue_add(100, 1, 1'b0, 40, 7);
    queue_modify(100, 9);
    queue_modify(100, 9);
    queue_modify(100, 3);
    queue_add(101, 1, 1'b1, 45, 4);
    queue_cancel(100);
    queue_cancel(101);
    queue_add(100, 2, 1'b1, 60, 12);
    queue_add(101, 2, 1'b0, 60, 12);
    queue_modify(100, 1);
    queue_modify(101, 30);
    queue_cancel(101);
    queue_cancel(100);
    wait_sent();
    wait_quiet();

    // One tree word at each level
    $display("cycle %0d: one tree word", cycle);
    for (int k = 0; k < 8; k++) begin
      queue_add(200 + k, 2, k % 2, 16 + (k % 4), 3 + k);
    end
    for (int k = 0; k < 8; k++) begin
      queue_add(210 + k, 2, k % 2, 32 + 3 * k, 5 + k);
    end
    for (int k = 0; k < 8; k++) begin
      queue_add(220 + k, 2, k % 2 == 0, 64 + 7 * k, 11 + k);
    end
    for (int k = 0; k < 8; k++) begin
      queue_modify(200 + k, 20 - k);
      queue_cancel(210 + k);
    end
    for (int k = 0; k < 8; k++) begin
      queue_cancel(200 + k);
      queue_cancel(220 + k);
    end
    wait_sent();
    wait_quiet();

    // Every lane and side of every level, twice in a row, in each partition
    $display("cycle %0d: every lane and side", cycle);
    for (int instrument = 0; instrument < 16; instrument += 5) begin
      for (int t = 0; t < 16; t++) begin
        int offset;
        int id;
        offset = (t * 17 + instrument * 64) % 256;
        id = 1000 + 8 * t;
        queue_add(id, instrument, 1'b1, offset, 1 + t);
        queue_add(id + 1, instrument, 1'b1, offset, 100 + t);
        queue_add(id + 2, instrument, 1'b0, offset, 3 + t);
        queue_add(id + 3, instrument, 1'b0, offset, 200 + t);
        queue_modify(id, 50 + t);
        queue_modify(id + 2, 70 + t);
        queue_cancel(id + 1);
        queue_cancel(id + 3);
      end
      for (int t = 0; t < 16; t++) begin
        queue_cancel(1000 + 8 * t);
        queue_cancel(1000 + 8 * t + 2);
      end
      wait_sent();
    end
    wait_quiet();

    // Instruments 0, 4, 8 and 12, all in partition 0
    $display("cycle %0d: one partition", cycle);
    for (int k = 0; k < 32; k++) begin
      queue_add(300 + k, 4 * (k % 4), k % 3 == 0, random_range(0, 255), random_range(1, 50));
    end
    for (int k = 0; k < 32; k++) begin
      queue_modify(300 + k, random_range(1, 50));
    end
    for (int k = 0; k < 32; k++) begin
      queue_cancel(300 + k);
    end
    wait_sent();
    wait_quiet();

    // Bursts skewed over the partitions, so that results of several partitions meet at the queue
    $display("cycle %0d: skewed bursts", cycle);
    for (int burst = 0; burst < 40; burst++) begin
      int pattern[$];
      int rotation;
      pattern = '{1, 0, 1, 1, 1, 1, 0, 1, 0, 2};
      rotation = random_range(0, 3);
      if (burst > 0) begin
        pattern.delete();
        for (int k = random_range(6, 14); k > 0; k--) begin
          pattern.push_back(random_range(0, 5) / 2 + (random_range(0, 5) == 0 ? 1 : 0));
        end
      end
      foreach (pattern[k]) begin
        queue_add(1500 + k, (pattern[k] + rotation) % 4 + 4 * random_range(0, 3), next_random() % 2,
                  random_range(0, 255), random_range(1, 99));
      end
      foreach (pattern[k]) begin
        queue_cancel(1500 + k);
      end
      wait_sent();
    end
    wait_quiet();

    // Results of three partitions in one cycle
    // Taken back to back from an idle block, this order (-1 is a reject)
    // issues the last events of three partitions at one edge, through the
    // dispatch credits and the partitions' 3-cycle issue slots, so their
    // results enter the queue together. Random bursts reach it rarely.
    $display("cycle %0d: three results at once", cycle);
    for (int rotation = 0; rotation < 4; rotation++) begin
      int order[$];
      order = '{0, -1, 0, 0, 0, 0, 1, 0, 1, 2};
      foreach (order[k]) begin
        if (order[k] < 0) begin
          push_event(make_event(OP_RESERVED, 1700 + k, 1, 1'b1, 1000, 5));
        end
        else begin
          queue_add(1700 + k, (order[k] + rotation) % 4 + 4 * (k % 4), k % 2, 20 * k, 5 + k);
        end
      end
      wait_sent();
      wait_quiet();
      foreach (order[k]) begin
        if (order[k] >= 0) begin
          queue_cancel(1700 + k);
        end
      end
      wait_sent();
      wait_quiet();
    end

    // Publish store: the third result must see the second one's write
    $display("cycle %0d: one publish row", cycle);
    queue_add(400, 3, 1'b0, 100, 5);
    queue_add(401, 3, 1'b1, 100, 5);
    queue_cancel(401);
    wait_sent();
    wait_quiet();
    if (messages_taken < 3) begin
      fail("publish case made too few messages");
    end
    queue_add(402, 3, 1'b1, 120, 5);
    queue_add(403, 7, 1'b0, 110, 5);
    queue_add(404, 7, 1'b1, 110, 5);
    queue_cancel(402);
    queue_cancel(404);
    queue_add(404, 3, 1'b1, 120, 5);
    queue_cancel(404);
    queue_cancel(403);
    queue_cancel(400);
    wait_sent();
    wait_quiet();

    // Random bursts with back-to-back ids
    $display("cycle %0d: random bursts", cycle);
    hazard_percent = 40;
    start_traffic(400, 6);
    wait_sent();
    start_traffic(600);
    wait_sent();
    hazard_percent = 0;
    wait_quiet();
    check_counters();
    for (int i = 0; i < 16; i++) begin
      reg_check(12'h030 + i);
    end
  endtask

  // Orders above and below the collar
  task automatic run_collar();
    bit [95:0] result;
    reg_write(12'h017, 1000);
    reg_write(12'h010, 0);
    reg_write(12'h01f, 16128);
    reg_write(12'h019, 5000);
    for (int i = 0; i < 16; i++) begin
      if (i != 0 && i != 7 && i != 9 && i != 15) begin
        reg_write(12'h010 + i, default_base(i));
      end
    end
    reg_write(12'h001, 32'h0000_ffff);
    ready_mode = 0;

    // Ask inside, bid above: volume 10
    push_event(make_event(OP_ADD, 10, 7, 1'b0, 1100, 10));
    push_event(make_event(OP_ADD, 11, 7, 1'b1, 1300, 10));
    wait_sent();
    result = model.last_result[7];
    if (result[75:44] != 10 || result[91] != 1'b1) begin
      fail($sformatf("model gives %s for the collar case", message_text(result)));
    end
    wait_quiet();

    // Bid below and ask above carry nothing; ask below counts at the base
    push_event(make_event(OP_ADD, 12, 7, 1'b1, 900, 20));
    push_event(make_event(OP_ADD, 13, 7, 1'b0, 1400, 15));
    push_event(make_event(OP_ADD, 14, 7, 1'b0, 999, 5));
    push_event(make_event(OP_ADD, 15, 7, 1'b1, 1255, 5));
    push_event(make_event(OP_ADD, 16, 7, 1'b0, 1255, 6));
    push_event(make_event(OP_ADD, 17, 7, 1'b1, 1256, 7));
    push_event(make_event(OP_ADD, 18, 7, 1'b0, 1256, 8));
    push_event(make_event(OP_ADD, 19, 7, 1'b1, 999, 9));
    push_event(make_event(OP_ADD, 20, 7, 1'b0, 1000, 2));
    push_event(make_event(OP_MODIFY, 12, 0, 1'b0, 0, 40));
    push_event(make_event(OP_MODIFY, 13, 0, 1'b0, 0, 1));
    push_event(make_event(OP_MODIFY, 11, 0, 1'b0, 0, 30));
    push_event(make_event(OP_MODIFY, 14, 0, 1'b0, 0, 50));
    push_event(make_event(OP_CANCEL, 12, 0, 1'b0, 0, 0));
    push_event(make_event(OP_CANCEL, 13, 0, 1'b0, 0, 0));
    push_event(make_event(OP_CANCEL, 11, 0, 1'b0, 0, 0));
    push_event(make_event(OP_CANCEL, 14, 0, 1'b0, 0, 0));
    push_event(make_event(OP_CANCEL, 17, 0, 1'b0, 0, 0));
    wait_sent();
    wait_quiet();

    // Base 0 and the highest base
    push_event(make_event(OP_ADD, 30, 0, 1'b1, 16383, 4));
    push_event(make_event(OP_ADD, 31, 0, 1'b0, 16383, 4));
    push_event(make_event(OP_ADD, 32, 0, 1'b0, 0, 3));
    push_event(make_event(OP_ADD, 33, 0, 1'b1, 256, 2));
    push_event(make_event(OP_ADD, 34, 0, 1'b0, 255, 1));
    push_event(make_event(OP_ADD, 40, 15, 1'b1, 16383, 4));
    push_event(make_event(OP_ADD, 41, 15, 1'b0, 0, 4));
    push_event(make_event(OP_ADD, 42, 15, 1'b1, 0, 6));
    push_event(make_event(OP_ADD, 43, 15, 1'b0, 16127, 3));
    push_event(make_event(OP_ADD, 44, 15, 1'b1, 16128, 2));
    push_event(make_event(OP_ADD, 45, 15, 1'b0, 16200, 1));
    push_event(make_event(OP_ADD, 50, 9, 1'b1, 6000, 1000));
    push_event(make_event(OP_ADD, 51, 9, 1'b0, 4000, 900));
    push_event(make_event(OP_MODIFY, 51, 0, 1'b0, 0, 1100));
    wait_sent();
    wait_quiet();

    // Random traffic with wide ticks on these instruments
    for (int k = 0; k < 4; k++) begin
      start_traffic(150, k == 0 ? 0 : k == 1 ? 7 : k == 2 ? 9 : 15);
      wait_sent();
    end
    wait_quiet();
    check_counters();
    for (int i = 0; i < 16; i++) begin
      reg_check(12'h030 + i);
    end
  endtask

  // Every reject class
  task automatic run_rejects();
    for (int i = 0; i < 16; i++) begin
      reg_write(12'h010 + i, default_base(i));
    end
    reg_write(12'h001, 32'h0000_3fff);
    ready_mode = 0;
    queue_add(500, 13, 1'b1, 10, 5);
    queue_add(501, 1, 1'b0, 10, 5);
    wait_sent();
    wait_quiet();

    // Reserved operation
    push_event(make_event(OP_RESERVED, 500, 1, 1'b1, 1000, 5));
    push_event(make_event(OP_RESERVED, 600, 14, 1'b0, 0, 0));

    // Zero-quantity add, also to a used id and a disabled instrument
    push_event(make_event(OP_ADD, 601, 1, 1'b1, 1600, 0));
    push_event(make_event(OP_ADD, 500, 1, 1'b1, 1600, 0));
    push_event(make_event(OP_ADD, 602, 14, 1'b1, 1600, 0));

    // Add to a used id, also on a disabled instrument
    push_event(make_event(OP_ADD, 501, 1, 1'b1, 1510, 3));
    push_event(make_event(OP_ADD, 500, 15, 1'b1, 1510, 3));

    // Cancel and modify of a free id
    push_event(make_event(OP_CANCEL, 603, 1, 1'b0, 0, 0));
    push_event(make_event(OP_MODIFY, 604, 1, 1'b0, 0, 4));
    push_event(make_event(OP_MODIFY, 605, 1, 1'b0, 0, 0));

    // Modify to zero
    push_event(make_event(OP_MODIFY, 501, 1, 1'b0, 0, 0));

    // Disabled instruments
    push_event(make_event(OP_ADD, 606, 14, 1'b0, 8000, 4));
    push_event(make_event(OP_ADD, 607, 15, 1'b1, 8600, 4));
    wait_sent();

    // Back-to-back rejects that depend on the previous event
    queue_add(610, 2, 1'b1, 20, 8);
    push_event(make_event(OP_ADD, 610, 2, 1'b0, 2000, 8));
    queue_cancel(610);
    queue_cancel(610);
    push_event(make_event(OP_MODIFY, 610, 0, 1'b0, 0, 3));
    queue_add(611, 2, 1'b0, 20, 8);
    push_event(make_event(OP_MODIFY, 611, 0, 1'b0, 0, 0));
    queue_modify(611, 2);
    queue_cancel(611);
    push_event(make_event(OP_MODIFY, 611, 0, 1'b0, 0, 0));
    wait_sent();
    wait_quiet();
    check_counters();

    // Disabled through the table's instrument
    reg_write(12'h001, 32'h0000_1fff);
    queue_cancel(500);
    queue_modify(500, 9);
    push_event(make_event(OP_CANCEL, 500, 1, 1'b0, 0, 0));
    wait_sent();
    wait_quiet();
    check_counters();
    reg_check(12'h03d);
    reg_write(12'h001, 32'h0000_3fff);
    queue_cancel(500);
    queue_cancel(501);
    wait_sent();
    wait_quiet();

    // Fill the table over four partitions at offsets 0, 85, 170 and 255.
    // Each of these offsets takes the same lane at every level, so every lane
    // of every level carries large sums.
    $display("cycle %0d: full table over four partitions", cycle);
    for (int id = 0; id < NUM_IDS; id++) begin
      queue_add(id, 8 + id % 4, (id / 4) % 2, 85 * ((id / 8) % 4), (1 << 20) - 1 - id % 13);
    end
    wait_sent();
    wait_quiet();
    push_event(make_event(OP_ADD, 99, 3, 1'b0, 4000, 5));
    for (int id = 0; id < NUM_IDS; id++) begin
      queue_cancel(id);
    end
    wait_sent();
    wait_quiet();

    // Fill it again with asks under a larger bid at the top, so that every ask sum reaches the volume
    for (int id = 0; id < NUM_IDS; id++) begin
      if ((id / 4) % 3 == 0) begin
        queue_add(id, 8 + id % 4, 1'b0, 85 * ((id / 12) % 4), (1 << 20) - 1 - id % 11);
      end
      else begin
        queue_add(id, 8 + id % 4, 1'b1, 255, (1 << 20) - 1 - id % 5);
      end
    end
    wait_sent();
    wait_quiet();
    for (int id = 0; id < NUM_IDS; id++) begin
      queue_cancel(id);
    end
    wait_sent();
    wait_quiet();

    // Fill the table on one instrument with the largest quantities.
    // Three quarters are bids at one tick, so that the tick's sum passes 2^31.
    $display("cycle %0d: full table on one instrument", cycle);
    for (int id = 0; id < NUM_IDS; id++) begin
      queue_add(id, 11, id % 4 != 0, id % 4 != 0 ? 255 : 3, (1 << 20) - 1 - id % 7);
    end
    wait_sent();
    wait_quiet();
    reg_check(12'h03b);
    push_event(make_event(OP_ADD, 77, 4, 1'b1, 2100, 5));
    for (int id = 0; id < NUM_IDS; id += 2) begin
      queue_cancel(id);
    end
    for (int id = 1; id < NUM_IDS; id += 2) begin
      queue_modify(id, 1 + id % 5);
      queue_cancel(id);
    end
    wait_sent();
    wait_quiet();
    check_counters();

    // Random traffic with rejects, two instruments disabled
    reject_percent = 25;
    hazard_percent = 20;
    start_traffic(700);
    wait_sent();
    wait_quiet();
    check_counters();
    for (int i = 0; i < 16; i++) begin
      reg_check(12'h030 + i);
    end
  endtask

  // Rebuild the bench's lists of live orders from the model's table
  function automatic void rebuild_live_ids();
    for (int i = 0; i < 16; i++) begin
      live_ids[i].delete();
    end
    for (int id = 0; id < NUM_IDS; id++) begin
      if (model.entry_quantity[id] != 0) begin
        live_ids[model.entry_instrument[id]].push_back(id);
      end
    end
  endfunction

  // Switch one instrument's enable in the middle of a burst on it
  task automatic enable_switch(int instrument, bit turn_on, int first_id);
    cab_ref_model snapshot;
    bit [63:0] burst[$];
    bit [31:0] read_data;
    bit completed;
    bit [31:0] new_enable;
    int rejected;
    int split;
    int count;
    longint unused_edge;
    string problem;
    ready_mode = 0;
    wait_quiet();
    snapshot = new model;

    // Adds on fresh ids and modifies of orders that rest before the burst
    count = 0;
    for (int k = 0; k < 160; k++) begin
      if (k % 3 == 2 && live_ids[instrument].size() > 0) begin
        burst.push_back(make_event(OP_MODIFY, live_ids[instrument][k % live_ids[instrument].size()],
                                   0, 1'b0, 0, draw_quantity()));
      end
      else begin
        burst.push_back(make_event(OP_ADD, first_id + k, instrument, k % 2, draw_tick(instrument, k % 2),
                                   draw_quantity()));
      end
    end
    for (int k = 0; k < 160; k++) begin
      if (model.entry_quantity[first_id + k] != 0) begin
        fail("burst ids not free");
      end
    end

    // Write ENABLE while the burst runs, holding the messages for the replay
    deferring = 1'b1;
    deferred_messages.delete();
    foreach (burst[k]) begin
      push_event(burst[k]);
    end
    new_enable = model.enable;
    new_enable[instrument] = turn_on;
    wait_cycles(random_range(60, 200));
    reg_transfer(1'b1, 12'h001, new_enable, read_data, completed);
    wait_sent();
    wait_cycles(400);
    deferring = 1'b0;

    // Find the split from the reject counter
    reg_transfer(1'b0, 12'h027, '0, read_data, completed);
    rejected = read_data - snapshot.rejected[REJ_DISABLED];
    split = turn_on ? rejected : burst.size() - rejected;
    $display("cycle %0d: enable of instrument %0d switched after %0d of %0d events", cycle,
             instrument, split, burst.size());
    if (rejected < 0 || rejected > burst.size()) begin
      fail($sformatf("%0d events rejected as disabled in a burst of %0d", rejected, burst.size()));
      return;
    end
    if (split == 0 || split == burst.size()) begin
      fail("ENABLE write landed outside the burst");
    end

    // Replay the burst with the switch at the split
    model = snapshot;
    foreach (burst[k]) begin
      if (k == split) begin
        model.enable = new_enable[15:0];
      end
      void'(model.process_event(burst[k], 0));
    end
    model.enable = new_enable[15:0];
    rebuild_live_ids();
    foreach (deferred_messages[k]) begin
      problem = model.check_message(deferred_messages[k], unused_edge);
      if (problem != "") begin
        fail(problem);
      end
    end
    if (model.pending() != 0) begin
      fail($sformatf("%0d messages missing after the enable switch", model.pending()));
    end
    check_counters();
    reg_check(12'h030 + instrument);
  endtask

  // Register accesses
  task automatic run_regs();
    bit [31:0] enable_mask;
    int id;
    check_all_registers();

    // Writes to read-only and unmapped words are ignored
    reg_write(12'h000, 32'hffff_ffff);
    reg_write(12'h020, 32'h1234_5678);
    reg_write(12'h029, 32'h1);
    reg_write(12'h035, 32'h7);
    reg_write(12'h002, 32'hffff_ffff);
    reg_write(12'h03f + 1, 32'hffff_ffff);
    reg_write(12'h7ff, 32'hffff_ffff);
    check_all_registers();
    reg_check(12'h00f);
    reg_check(12'h02f);
    reg_check(12'h100);
    reg_check(12'h800);

    // ENABLE keeps 16 bits
    reg_write(12'h001, 32'hffff_ffff);
    reg_check(12'h001);
    reg_write(12'h001, 32'h0000_a5a5);
    reg_check(12'h001);

    // BASE range on a disabled instrument
    reg_write(12'h011, 16128);
    reg_check(12'h011);
    reg_write(12'h011, 16129);
    reg_write(12'h011, 16383);
    reg_check(12'h011);
    reg_write(12'h011, 500);
    reg_check(12'h011);

    // Any bit above the field makes the word too large
    for (int position = 14; position < 32; position++) begin
      reg_write(12'h011, (32'h1 << position) | 32'd5);
    end
    reg_check(12'h011);

    // Refused while enabled
    reg_write(12'h012, 77);
    reg_check(12'h012);
    reg_check(12'h029);
    reg_write(12'h001, 32'h0);
    for (int i = 0; i < 16; i++) begin
      reg_write(12'h010 + i, default_base(i) + 3 * i);
    end
    for (int i = 0; i < 16; i++) begin
      reg_check(12'h010 + i);
    end
    reg_write(12'h001, 32'h0000_ffff);
    enable_mask = 32'h0000_ffff;

    // Refused with resting orders
    ready_mode = 0;
    queue_add(700, 6, 1'b1, 30, 4);
    queue_add(701, 6, 1'b0, 20, 4);
    queue_add(702, 6, 1'b1, 300, 4);
    wait_sent();
    wait_quiet();
    enable_mask[6] = 1'b0;
    reg_write(12'h001, enable_mask);
    reg_write(12'h016, 3000);
    reg_check(12'h016);
    reg_check(12'h036);
    reg_check(12'h029);
    enable_mask[6] = 1'b1;
    reg_write(12'h001, enable_mask);

    // Refused while a result of instrument 5 waits behind msg_ready low
    $display("cycle %0d: base write while a result waits", cycle);
    queue_add(710, 5, 1'b0, 40, 6);
    wait_sent();
    wait_quiet();
    ready_mode = 1;
    queue_add(711, 1, 1'b1, 10, 3);
    queue_add(712, 2, 1'b1, 10, 3);
    queue_add(713, 9, 1'b1, 10, 3);
    queue_add(714, 10, 1'b1, 10, 3);
    queue_cancel(710);
    wait_sent();
    wait_cycles(200);
    if (model.pending(5) != 1) begin
      fail("instrument 5 result not waiting");
    end
    enable_mask[5] = 1'b0;
    reg_write(12'h001, enable_mask);
    reg_write(12'h015, 2000);
    reg_check(12'h015);
    reg_check(12'h029);
    reg_check(12'h035);
    ready_mode = 0;
    wait_quiet();

    // Accepted once the result is through
    reg_write(12'h015, 2000);
    reg_check(12'h015);
    reg_check(12'h029);
    queue_add(715, 5, 1'b0, 40, 6);
    wait_sent();
    enable_mask[5] = 1'b1;
    reg_write(12'h001, enable_mask);
    queue_add(716, 5, 1'b1, 60, 6);
    queue_add(717, 5, 1'b0, 50, 2);
    wait_sent();
    wait_quiet();

    // Enable switched in mid-burst
    queue_add(720, 8, 1'b1, 100, 50);
    queue_add(721, 8, 1'b0, 90, 40);
    wait_sent();
    enable_switch(8, 1'b0, 3000);
    enable_switch(8, 1'b1, 3200);
    enable_switch(8, 1'b0, 3400);
    enable_switch(8, 1'b1, 3600);

    // Counters while traffic runs
    $display("cycle %0d: counters while traffic runs", cycle);
    ready_mode = 2;
    stall_percent = 20;
    reject_percent = 10;
    start_traffic(1500);
    for (int k = 0; k < 6; k++) begin
      reg_check_running(12'h020, 8);
      reg_check_running(12'h028, 8);
      reg_check_running(12'h024, 8);
      reg_check(12'h001);
      reg_check(12'h013);
    end
    wait_sent();
    ready_mode = 0;
    wait_quiet();
    check_all_registers();

    // Every instrument takes a new base once it is quiet, disabled and empty
    for (int i = 0; i < 16; i++) begin
      while (live_ids[i].size() > 0) begin
        queue_cancel(live_ids[i].pop_front());
      end
    end
    wait_sent();
    wait_quiet();
    reg_write(12'h001, 32'h0);
    for (int i = 0; i < 16; i++) begin
      reg_write(12'h010 + i, 16128 - 100 * i);
    end
    check_all_registers();

    // Every instrument refuses a base while its results wait behind msg_ready low
    $display("cycle %0d: base writes refused in flight", cycle);
    enable_mask = 32'h0000_ffff;
    reg_write(12'h001, enable_mask);
    for (int i = 0; i < 16; i++) begin
      ready_mode = 1;
      for (int k = 1; k <= 3; k++) begin
        queue_add(3800 + k, (i + k) % 16, 1'b0, 10 * k + i, 1 + k);
      end
      queue_add(3810, i, 1'b1, 30, 4);
      queue_cancel(3810);
      wait_sent();
      wait_cycles(100);
      enable_mask[i] = 1'b0;
      reg_write(12'h001, enable_mask);
      reg_write(12'h010 + i, 1000 + i);
      reg_check(12'h010 + i);
      ready_mode = 0;
      for (int k = 1; k <= 3; k++) begin
        queue_cancel(3800 + k);
      end
      wait_sent();
      wait_quiet();
      reg_write(12'h010 + i, 1000 + i);
      enable_mask[i] = 1'b1;
      reg_write(12'h001, enable_mask);
    end
    check_all_registers();
  endtask

  // Wait until ingress has stopped for a while
  task automatic wait_ingress_stopped(int stop_cycles);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < stop_cycles) begin
      @(negedge clk);
      waited++;
      low = evt_ready === 1'b1 ? 0 : low + 1;
      if (waited > 5000) begin
        fail("ingress never stopped with msg_ready low");
        return;
      end
    end
  endtask

  // msg_ready held low in full traffic
  task automatic run_backpressure();
    int taken;
    configure();
    ready_mode = 0;
    hazard_percent = 10;
    start_traffic(3000);
    while (taken_count < 400) begin
      @(negedge clk);
    end

    // Low for 200 cycles
    ready_mode = 1;
    wait_cycles(200);
    ready_mode = 0;
    while (taken_count < 1200) begin
      @(negedge clk);
    end

    // Low until ingress stops
    ready_mode = 1;
    wait_ingress_stopped(64);
    taken = taken_count;
    $display("cycle %0d: ingress stopped, %0d messages waiting", cycle, model.pending());
    wait_cycles(300);
    if (taken_count != taken) begin
      fail("events taken while ingress should be stopped");
    end
    ready_mode = 2;
    stall_percent = 40;
    wait_sent();
    ready_mode = 0;
    wait_quiet();
    check_counters();
  endtask

  // Keep one event offered across a core reset
  function automatic void offer_across_reset();
    generator_remaining = 0;
    offer_after_reset = 1'b1;
  endfunction

  // Check the first cycles after a core reset
  task automatic check_after_core_reset();
    bit [31:0] read_data;
    bit completed;
    fork
      wait_core_ready();
      begin
        reg_transfer(1'b0, 12'h000, '0, read_data, completed, 4000);
        if (!completed || read_data != model.read_register(12'h000)) begin
          fail($sformatf("STATUS read across clearing gave 0x%08x", read_data));
        end
        if (last_ack_cycle - core_reset_rise < CLEAR_CYCLES) begin
          fail("register access acknowledged during clearing");
        end
      end
    join
    wait_cycles(4);
    offer_after_reset = 1'b0;
    if (first_accept_after_reset != first_ready_edge + 1) begin
      fail($sformatf("event offered at evt_ready taken at edge %0d, ready seen at %0d",
                     first_accept_after_reset, first_ready_edge));
    end
    wait_quiet();
    check_counters();
    configure();
  endtask

  // Shift for a while, then leave through both resets from that state
  task automatic shift_excursion();
    int last_high;
    int highs;
    generator_remaining = 0;
    wait_sent();
    wait_quiet();
    $display("cycle %0d: shift", cycle);
    monitor_suspended = 1'b1;
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    last_high = -1;
    highs = 0;

    // Shift random data and masks
    for (int k = 0; k < 60; k++) begin
      @(negedge clk);
      scan_in = 16'(next_random());
      scan_mask_en = next_random() % 2;
      if (k >= 2 && scan_phase === 1'b1) begin
        if (last_high >= 0 && k - last_high != 5) begin
          fail($sformatf("scan_phase high %0d cycles after the previous high", k - last_high));
        end
        last_high = k;
        highs++;
      end
    end
    if (highs < 10) begin
      fail($sformatf("scan_phase high %0d times in 58 shift cycles", highs));
    end

    // Back to functional mode through both resets
    scan_en = 1'b0;
    scan_mask_en = 1'b0;
    test_mode = mode_name == "capture";
    offer_across_reset();
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_port_reset(PORT_RESET_CYCLES);
    join
    monitor_suspended = 1'b0;
    check_after_core_reset();
  endtask

  // Cross the book at every leaf row of every instrument, so that stale tree data would show
  task automatic probe_every_row();
    $display("cycle %0d: probe every leaf row", cycle);
    for (int row = 0; row < 64; row++) begin
      for (int i = 0; i < 16; i++) begin
        queue_add(2000 + 2 * i, i, 1'b0, 4 * row + (row + i) % 4, 1 + row);
        queue_add(2001 + 2 * i, i, 1'b1, 4 * row + (row + 2 * i) % 4, 2 + i);
      end
      for (int i = 0; i < 16; i++) begin
        queue_cancel(2000 + 2 * i);
        queue_cancel(2001 + 2 * i);
      end
    end
    wait_sent();
    wait_quiet();
  endtask

  // Resets alone and together in mid-traffic, at their minimum length
  task automatic run_resets();
    bit [31:0] read_data;
    bit completed;
    configure();
    hazard_percent = 10;
    ready_mode = 2;
    stall_percent = 30;

    // Core reset alone, the first time from a full book
    for (int round = 0; round < 2; round++) begin
      $display("cycle %0d: core reset alone", cycle);
      max_live = round == 0 ? 200 : 40;
      start_traffic(100000);
      wait_cycles(round == 0 ? 6000 : random_range(300, 900));
      offer_across_reset();
      pulse_core_reset(CORE_RESET_CYCLES);
      check_after_core_reset();
      if (round == 0) begin
        probe_every_row();
      end
    end
    max_live = 40;

    // Port reset alone, with a transfer open and traffic running
    for (int round = 0; round < 3; round++) begin
      $display("cycle %0d: port reset alone", cycle);
      start_traffic(100000);
      wait_cycles(random_range(100, 300));
      fork
        reg_transfer(1'b0, 12'h012, '0, read_data, completed);
        begin
          #(RCLK_PERIOD_NS * real'(random_range(1, 8)) + real'(random_range(0, 9)) + 0.5);
          pulse_port_reset(PORT_RESET_CYCLES);
        end
      join
      if (completed && read_data != model.read_register(12'h012)) begin
        fail($sformatf("read cut by port reset gave 0x%08x", read_data));
      end
      reg_check(12'h001);
      reg_check_running(12'h020, 8);
      generator_remaining = 0;
      wait_quiet();
      check_counters();
    end

    // Both together
    for (int round = 0; round < 2; round++) begin
      $display("cycle %0d: both resets", cycle);
      start_traffic(100000);
      wait_cycles(random_range(200, 600));
      offer_across_reset();
      fork
        pulse_core_reset(CORE_RESET_CYCLES);
        begin
          #(real'(random_range(0, 12)) + 0.3);
          pulse_port_reset(PORT_RESET_CYCLES);
        end
      join
      check_after_core_reset();
    end

    // From a shifted state
    shift_excursion();
    start_traffic(300);
    wait_sent();
    ready_mode = 0;
    wait_quiet();
    check_all_registers();

    // Handshakes at reset entry, and requests held across a core reset
    run_reset_entry();
    run_reset_request();
  endtask

  // Lower rst_n at a random phase between two clk edges for a number of cycles
  // Edge n of the reset is then edge core_reset_fall + n.
  task automatic pulse_core_reset_at_phase(int low_cycles);
    @(posedge clk);
    #(period_ns * real'(random_range(5, 95)) / 100.0);
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_ready_seen = 1'b0;
    core_reset_fall = cycle;
    #(period_ns * real'(low_cycles));
    rst_n = 1'b1;
    core_reset_rise = cycle;
    model_reset();
    first_accept_after_reset = -1;
  endtask

  // Core resets at random phases with an event offered in every cycle
  // The last event taken must be taken by edge 3 of the reset, at which the
  // internal reset rises, and none after it until clearing ends.
  task automatic core_reset_entry(int trials);
    int first_index;
    longint edge_number;
    longint last_taken;
    int taken_at_third = 0;
    ready_mode = 0;
    idle_percent = 0;
    for (int trial = 0; trial < trials; trial++) begin
      configure();
      start_traffic(100000);
      wait_cycles(random_range(200, 400));
      first_index = accept_edges.size();
      pulse_core_reset_at_phase(CORE_RESET_CYCLES);
      wait_core_ready();
      generator_remaining = 0;

      // Count edges from the first that samples rst_n high, as edge 0
      if (first_ready_edge - core_reset_rise - 1 != READY_EDGE_AFTER_RELEASE) begin
        fail($sformatf("evt_ready rose at edge %0d after the core reset's release, expected %0d",
                       first_ready_edge - core_reset_rise - 1, READY_EDGE_AFTER_RELEASE));
      end

      // Find the events taken in the reset and in clearing
      last_taken = 0;
      for (int k = first_index; k < accept_edges.size(); k++) begin
        edge_number = accept_edges[k] - core_reset_fall;
        if (accept_edges[k] > first_ready_edge) begin
          break;
        end
        if (edge_number >= 4) begin
          fail($sformatf("event taken at edge %0d of a core reset, before clearing ended", edge_number));
        end
        else begin
          last_taken = edge_number;
        end
      end
      if (last_taken < 2) begin
        fail($sformatf("last event before the core reset taken at edge %0d, expected 2 or 3", last_taken));
      end
      if (last_taken == 3) begin
        taken_at_third++;
      end
      wait_quiet();
    end
    $display("core reset entry: %0d of %0d resets took an event at edge 3", taken_at_third, trials);
    if (taken_at_third == 0) begin
      fail("no core reset met an event at edge 3");
    end
  endtask

  // Read answers met by a port reset just before each of the four edges after the take
  // Edge T takes reg_req and the answer would rise at edge T+3. reg_ack must
  // be low from edge 3 of the reset, which the port reset check watches.
  task automatic port_reset_entry(int trials);
    int lead;
    int low_cycles;
    for (int trial = 0; trial < trials; trial++) begin
      lead = trial % 4 + 1;
      low_cycles = random_range(PORT_RESET_CYCLES, PORT_RESET_CYCLES + 2);
      @(negedge rclk);
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high before a read");
      end
      reg_we = 1'b0;
      reg_addr = 12'h010 + 12'(trial % 16);
      reg_req = 1'b1;

      // Lower rrst_n just before edge T + lead
      @(posedge rclk);
      #(RCLK_PERIOD_NS * real'(lead) - 0.5);
      fork
        pulse_port_reset(low_cycles);
        begin
          @(negedge rclk);
          reg_req = 1'b0;
        end
      join
      wait_port_cycles(8);
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high after a port reset");
      end
      reg_check(12'h010 + 12'(trial % 16));
    end
  endtask

  // Wait a number of register clock cycles
  task automatic wait_port_cycles(int count);
    repeat (count) begin
      @(negedge rclk);
    end
  endtask

  // Handshake outputs at reset entry
  task automatic run_reset_entry();
    $display("cycle %0d: core resets with an event offered in every cycle", cycle);
    core_reset_entry(12);
    $display("cycle %0d: port resets before a read's answer", cycle);
    port_reset_entry(64);
    configure();
    check_all_registers();
  endtask

  // Write a register and hold reg_req well past a core reset and its clearing
  // The write was acknowledged before the reset, so the reset undoes it, and
  // the core must not perform it again after clearing.
  task automatic held_write_across_core_reset(bit [11:0] address, bit [31:0] data);
    int waited;
    int hold_cycles;
    int reset_delay;
    @(negedge rclk);
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    // Wait for the acknowledge
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge rclk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register write 0x%03x: no reg_ack", address));
        reg_req = 1'b0;
        return;
      end
    end

    // Reset the core while the request stays high
    hold_cycles = random_range(300, 600);
    reset_delay = random_range(1, 100);
    fork
      begin
        repeat (reset_delay) begin
          @(negedge clk);
        end
        pulse_core_reset(CORE_RESET_CYCLES);
        wait_core_ready();
      end
      begin
        repeat (hold_cycles) begin
          @(negedge rclk);
          if (reg_ack !== 1'b1) begin
            fail("reg_ack fell while reg_req was held");
          end
        end
      end
    join
    if (first_ready_edge >= cycle - 2) begin
      fail("clearing did not end while reg_req was held");
    end

    // Drop the request and wait for the acknowledge to fall
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge rclk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register write 0x%03x: reg_ack stays high", address));
        return;
      end
    end
  endtask

  // Register requests held across a core reset
  task automatic run_reset_request();
    bit [31:0] value;
    configure();
    for (int trial = 0; trial < 4; trial++) begin
      $display("cycle %0d: ENABLE write held across a core reset", cycle);
      reg_write(12'h001, 32'h0000_0000);
      value = {16'h0, 16'(next_random() | 1)};
      held_write_across_core_reset(12'h001, value);
      reg_check(12'h001);
      configure();
    end
    start_traffic(300);
    wait_quiet();
    check_all_registers();
  endtask

  // Register transfers cut by each reset in each of their cycles
  task automatic run_sweep();
    bit [31:0] read_data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit completed;
    bit read_completed;
    real span;
    realtime start;
    configure();

    // Measure one transfer
    start = $realtime;
    reg_check(12'h001);
    span = $realtime - start;
    $display("transfer takes %.1f ns", span);

    // Port reset over a write of ENABLE
    for (real offset = 0.0; offset < span + 10.0; offset += 3.7) begin
      old_value = model.enable;
      new_value = {16'h0, 16'(next_random())};
      fork
        reg_transfer(1'b1, 12'h001, new_value, read_data, completed);
        begin
          @(negedge rclk);
          #(offset);
          pulse_port_reset(PORT_RESET_CYCLES);
        end
      join
      reg_transfer(1'b0, 12'h001, '0, read_data, read_completed);
      if (!read_completed) begin
        fail("read right after port reset did not complete");
      end
      else if (completed && read_data != new_value) begin
        fail($sformatf("write done before port reset lost: 0x%08x", read_data));
      end
      else if (read_data != old_value && read_data != new_value) begin
        fail($sformatf("ENABLE 0x%08x after a write cut by port reset, expected 0x%08x or 0x%08x",
                       read_data, old_value, new_value));
      end
      model.enable = read_data[15:0];
      reg_check(12'h001);
    end

    // Port reset over a read
    for (real offset = 0.0; offset < span + 10.0; offset += 4.3) begin
      fork
        reg_transfer(1'b0, 12'h014, '0, read_data, completed);
        begin
          @(negedge rclk);
          #(offset);
          pulse_port_reset(PORT_RESET_CYCLES);
        end
      join
      if (completed && read_data != model.read_register(12'h014)) begin
        fail($sformatf("read cut by port reset gave 0x%08x", read_data));
      end
      reg_check(12'h014);
    end

    // Core reset over a write, then over a read
    for (int step = 0; real'(step) * 4.7 < span + 10.0; step++) begin
      begin
        int kind;
        real offset;
        kind = step % 2;
        offset = real'(step) * 4.7;
        reg_write(12'h001, 32'h0000_5a5a);
        old_value = model.enable;
        new_value = kind == 0 ? {16'h0, 16'(next_random() | 1)} : old_value;
        fork
          reg_transfer(kind == 0, 12'h001, new_value, read_data, completed, 4000);
          begin
            @(negedge rclk);
            #(offset);
            pulse_core_reset(CORE_RESET_CYCLES);
          end
        join
        if (!completed) begin
          fail("transfer cut by core reset did not complete");
        end
        else if (kind == 1 && read_data != old_value && read_data != 0) begin
          fail($sformatf("read cut by core reset gave 0x%08x", read_data));
        end
        wait_core_ready();
        reg_transfer(1'b0, 12'h001, '0, read_data, read_completed);
        if (kind == 0 && read_data != 0 && read_data != new_value) begin
          fail($sformatf("ENABLE 0x%08x after a write cut by core reset, expected 0 or 0x%08x",
                         read_data, new_value));
        end
        if (kind == 1 && read_data != 0) begin
          fail($sformatf("ENABLE 0x%08x after core reset", read_data));
        end
        model.enable = read_data[15:0];
        check_counters();
      end
    end
    configure();
    start_traffic(200);
    wait_sent();
    wait_quiet();
    check_all_registers();
  endtask

  // Quiet an instrument, then move its collar
  task automatic move_collar(int instrument);
    bit [31:0] enable_mask;
    int value;
    while (live_ids[instrument].size() > 0) begin
      queue_cancel(live_ids[instrument].pop_front());
    end
    wait_sent();
    wait_quiet();
    enable_mask = model.enable;
    enable_mask[instrument] = 1'b0;
    reg_write(12'h001, enable_mask);
    value = next_random() % 8 == 0 ? random_range(16100, 16383) : random_range(0, 16128);
    reg_write(12'h010 + instrument, value);
    reg_check(12'h010 + instrument);
    if (next_random() % 4 != 0) begin
      enable_mask[instrument] = 1'b1;
    end
    reg_write(12'h001, enable_mask);
  endtask

  // Random mix
  task automatic run_random();
    for (int i = 0; i < 16; i++) begin
      reg_write(12'h010 + i, random_range(0, 16128));
    end
    reg_write(12'h001, 32'h0000_ffff & ~(1 << random_range(0, 15)));
    for (int phase = 0; phase < 8; phase++) begin
      reject_percent = random_range(0, 10);
      idle_percent = random_range(0, 3) == 0 ? random_range(10, 70) : 0;
      hazard_percent = random_range(0, 30);
      max_live = random_range(4, 60);
      ready_mode = random_range(0, 2);
      if (ready_mode == 1) begin
        ready_mode = 2;
      end
      stall_percent = random_range(5, 70);
      random_instruments = next_random() % 2;
      $display("cycle %0d: phase %0d rejects %0d idle %0d hazard %0d stalls %0d", cycle, phase,
               reject_percent, idle_percent, hazard_percent, ready_mode == 2 ? stall_percent : 0);
      start_traffic(random_range(300, 600), random_range(0, 3) == 0 ? random_range(0, 15) : -1);
      reg_check_running(12'h020, 8);
      reg_check(12'h001);
      wait_sent();
      wait_quiet();
      check_counters();
      move_collar(random_range(0, 15));
    end
    ready_mode = 0;
    check_all_registers();
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mode=%s", mode_name));
    if (mode_name == "capture") begin
      test_mode = 1'b1;
    end
    if (test_name == "sweep" || test_name == "resets") begin
      max_cycles = 300000;
    end
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 7);
    model = new();
    for (int i = 0; i < 16; i++) begin
      last_accept_edge[i] = -QUIET_CYCLES;
    end
    $display("run %s seed %0d mode %s period %.3f ns", test_name, seed, mode_name, period_ns);

    // Power up
    reset_all();
    $display("cycle %0d: clearing done", cycle);

    case (test_name)
      "workload": run_workload();
      "single": run_single();
      "latency": run_latency();
      "hazards": run_hazards();
      "collar": run_collar();
      "rejects": run_rejects();
      "regs": run_regs();
      "backpressure": run_backpressure();
      "resets": run_resets();
      "sweep": run_sweep();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("cycle %0d: %0d events taken, %0d messages checked", cycle, taken_count,
             messages_taken);
    finish_run();
  end

endmodule
