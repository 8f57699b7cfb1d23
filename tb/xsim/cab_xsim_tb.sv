// Top unknown-state bench
`timescale 1ns / 1ps

module cab_xsim_tb;

  // Clocks and reset lengths
  localparam real CLOCK_PERIOD = 1.176;
  localparam real REGISTER_PERIOD = 10.0;
  localparam int RESET_CYCLES = 8;
  localparam int REGISTER_RESET_CYCLES = 4;

  // Limits in core cycles
  localparam int CLEAR_LIMIT = 2400;
  localparam int MESSAGE_LIMIT = 400;
  localparam int TAIL_CYCLES = 100;

  // Limit in register cycles
  localparam int ACCESS_LIMIT = 40;

  // Errors printed in full
  localparam int PRINT_LIMIT = 10;

  // Register addresses
  localparam logic [11:0] ADDR_STATUS = 12'h000;
  localparam logic [11:0] ADDR_ENABLE = 12'h001;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h020;
  localparam logic [11:0] ADDR_MESSAGES = 12'h028;

  // Event operations
  localparam logic [1:0] OP_ADD = 2'b01;
  localparam logic [1:0] OP_CANCEL = 2'b10;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rclk = 1'b0;
  logic rrst_n = 1'b0;
  logic evt_valid = 1'b0;
  logic evt_ready;
  logic [63:0] evt_data = '0;
  logic msg_valid;
  logic msg_ready = 1'b1;
  logic [95:0] msg_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mask_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic scan_phase;

  // Bench state
  int errors = 0;
  int unknown_cycles [string];
  logic [15:0] unknown_bits [string];
  int cycles = 0;
  int messages = 0;
  logic core_checking = 1'b0;
  logic register_checking = 1'b0;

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

  // Clocks
  always #(CLOCK_PERIOD / 2.0) clk = ~clk;
  always #(REGISTER_PERIOD / 2.0) rclk = ~rclk;

  // Count core cycles
  always @(posedge clk) begin
    cycles <= cycles + 1;
  end

  // Report a failure
  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $error("cycle %0d: %s", cycles, text);
    end
  endfunction

  // Check one control output
  function automatic void check_known(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %b", name, value));
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        unknown_bits[name] = '0;
      end
      unknown_cycles[name]++;
      for (int i = 0; i < 16; i++) begin
        if ($isunknown(value[i])) begin
          unknown_bits[name][i] = 1'b1;
        end
      end
    end
  endfunction

  // List unknown controls
  task automatic report_controls();
    foreach (unknown_cycles[name]) begin
      $display("unknown %s in %0d checks, bits %b", name, unknown_cycles[name], unknown_bits[name]);
    end
  endtask

  // Check core-side controls
  // Outputs are sampled at the falling edge, half a cycle from any change.
  always @(negedge clk) begin
    if (core_checking) begin
      check_known("evt_ready", 16'(evt_ready));
      check_known("msg_valid", 16'(msg_valid));
      check_known("scan_phase", 16'(scan_phase));
      check_known("scan_out", scan_out);
    end
    if (register_checking) begin
      check_known("reg_ack", 16'(reg_ack));
    end
  end

  // Check the acknowledge on its own clock
  always @(negedge rclk) begin
    if (register_checking) begin
      check_known("reg_ack", 16'(reg_ack));
    end
  end

  // Take messages
  always @(negedge clk) begin
    if (core_checking && msg_valid === 1'b1 && msg_ready === 1'b1) begin
      messages++;
      $display("cycle %0d: message %0d data %h", cycles, messages, msg_data);
      if ($isunknown(msg_data)) begin
        $display("cycle %0d: note, msg_data has unknown bits with msg_valid high", cycles);
      end
    end
  end

  // List unknown data bits
  task automatic report_data(string when);
    $display("cycle %0d: %s, unknown bits msg_data %0d of 96, reg_rdata %0d of 32, evt_ready %b msg_valid %b reg_ack %b",
             cycles, when, unknown_count(msg_data), unknown_count(96'(reg_rdata)), evt_ready, msg_valid,
             reg_ack);
  endtask

  // Count unknown bits
  function automatic int unknown_count(logic [95:0] value);
    int count = 0;
    for (int i = 0; i < 96; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Run one register access
  // The request moves at the falling edge of rclk, so the block takes it at
  // the next rising edge.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited = 0;
    @(negedge rclk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < ACCESS_LIMIT) begin
      @(negedge rclk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h within %0d register cycles", address, ACCESS_LIMIT));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACCESS_LIMIT) begin
      @(negedge rclk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("acknowledge for address %h stays high", address));
    end
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    $display("cycle %0d: register %s %h data %h", cycles, write ? "write" : "read", address,
             write ? data : read_data);
    if (!write && $isunknown(read_data)) begin
      $display("cycle %0d: note, reg_rdata has unknown bits in a read", cycles);
    end
  endtask

  // Send one event
  // The event is taken at the rising edge where evt_ready, which is stable
  // from the falling edge before it, is high.
  task automatic send_event(input logic [1:0] operation, input int id, input int instrument,
                            input logic side, input int tick, input int quantity);
    int waited = 0;
    @(negedge clk);
    evt_data = {operation, 12'(id), 4'(instrument), side, 14'(tick), 20'(quantity), 11'b0};
    evt_valid = 1'b1;
    while (evt_ready !== 1'b1 && waited < MESSAGE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (evt_ready !== 1'b1) begin
      fail("event not taken");
    end
    @(negedge clk);
    evt_valid = 1'b0;
    evt_data = '0;
  endtask

  // Release the core reset
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      $display("bad input: core reset never asserted");
    end
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;
    $display("cycle %0d: core reset released after %0d cycles, checking core controls", cycles,
             RESET_CYCLES);
  end

  // Release the register reset
  initial begin
    if ($test$plusargs("no_reset")) begin
      rrst_n = 1'b1;
    end
    repeat (REGISTER_RESET_CYCLES) @(posedge rclk);
    @(negedge rclk);
    rrst_n = 1'b1;
    register_checking = 1'b1;
    $display("cycle %0d: register reset released after %0d register cycles, checking reg_ack", cycles,
             REGISTER_RESET_CYCLES);
  end

  // Main sequence
  initial begin
    logic [31:0] read_data;
    int start;
    int expected_messages;
    int waited;

    // Wait for clearing
    wait (core_checking && register_checking);
    start = cycles;
    while (evt_ready !== 1'b1 && cycles - start < CLEAR_LIMIT) begin
      @(negedge clk);
    end
    if (evt_ready !== 1'b1) begin
      fail($sformatf("evt_ready not high within %0d cycles of the resets", CLEAR_LIMIT));
    end
    $display("cycle %0d: clearing done, evt_ready high", cycles);
    report_data("after clearing");

    // Read status and enable every instrument
    access(1'b0, ADDR_STATUS, '0, read_data);
    access(1'b1, ADDR_ENABLE, 32'h0000_ffff, read_data);

    // Send events
    // Each add changes its instrument's result, so each gives one message.
    send_event(OP_ADD, 1, 0, 1'b1, 100, 50);
    send_event(OP_ADD, 2, 0, 1'b0, 90, 30);
    send_event(OP_ADD, 3, 5, 1'b1, 20, 7);
    send_event(OP_ADD, 4, 10, 1'b0, 200, 12);
    send_event(OP_CANCEL, 2, 0, 1'b0, 0, 0);
    expected_messages = 5;
    $display("cycle %0d: 5 events sent", cycles);

    // Wait for messages
    waited = 0;
    while (messages < expected_messages && waited < MESSAGE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    $display("cycle %0d: %0d of %0d messages seen", cycles, messages, expected_messages);
    if (messages < expected_messages) begin
      fail($sformatf("%0d of %0d messages seen", messages, expected_messages));
    end

    // Read counters
    access(1'b0, ADDR_ACCEPTED, '0, read_data);
    access(1'b0, ADDR_MESSAGES, '0, read_data);

    // Run on and report
    repeat (TAIL_CYCLES) @(negedge clk);
    report_data("at the end");
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      report_controls();
      $display("%0d unknown or missing control values", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
