// Clock control unit bench
`timescale 1ns / 1ps

module cab_clock_ctrl_tb;

  // Mode periods
  localparam real FUNC_PERIOD = 1.176;
  localparam real SHIFT_PERIOD = 2.0;

  // Errors printed in full
  localparam int PRINT_LIMIT = 20;

  // Shift is held from time 0, so the ring starts from its random state.
  logic clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [4:0] clk_group;
  logic scan_phase;

  real period = SHIFT_PERIOD;
  int seed = 0;
  int errors = 0;
  int edges = 0;
  logic [31:0] pulse_count [5];
  logic [31:0] last_count [5] = '{default: '0};

  cab_clock_ctrl dut (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_group(clk_group),
    .scan_phase(scan_phase)
  );

  // Test clock
  always begin
    #(period / 2.0);
    clk = ~clk;
  end

  // Count pulses per group
  for (genvar n = 0; n < 5; n++) begin : g_counter
    logic [31:0] count = '0;

    always @(posedge clk_group[n]) begin
      count <= count + 1;
    end

    assign pulse_count[n] = count;
  end

  // Report a failure
  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR edge %0d: %s", edges, text);
    end
  endfunction

  // Report the end of a section
  function automatic void report(string name, int count, int errors_before);
    $display("edge %0d: %s, %s, %0d errors", edges, name, counted(count, "edge"),
             errors - errors_before);
  endfunction

  // Write a count with its noun
  function automatic string counted(int count, string noun);
    if (count == 1) begin
      return $sformatf("1 %s", noun);
    end
    return $sformatf("%0d %ss", count, noun);
  endfunction

  // Rotate a group pattern
  function automatic logic [4:0] next_group(input logic [4:0] groups);
    return {groups[3:0], groups[4]};
  endfunction

  // Test for a single group
  function automatic logic single_group(input logic [4:0] groups);
    return groups != 5'b00000 && (groups & (groups - 5'b00001)) == 5'b00000;
  endfunction

  // Drive one clk cycle and observe its closing edge
  // The inputs change while clk is low, as they do at the test port. The pulse
  // counts are read a tenth of a nanosecond after the rising edge, so each
  // reading covers exactly one rising edge of clk.
  task automatic clock_edge(input logic mode_test, input logic mode_scan,
                            output logic [4:0] pulsed, output logic phase);
    logic [31:0] delta;

    if (edges > 0) begin
      @(negedge clk);
    end
    test_mode = mode_test;
    scan_en = mode_scan;
    period = (mode_test && mode_scan) ? SHIFT_PERIOD : FUNC_PERIOD;
    #0.01;
    phase = scan_phase;

    @(posedge clk);
    #0.1;
    edges++;
    for (int n = 0; n < 5; n++) begin
      delta = pulse_count[n] - last_count[n];
      last_count[n] = pulse_count[n];
      pulsed[n] = delta != 0;
      if (delta > 1) begin
        fail($sformatf("group %0d pulsed %0d times in one clk cycle", n, delta));
      end
    end
  endtask

  // Run edges with every gate open
  task automatic run_open(input string name, input logic mode_test, input int count);
    logic [4:0] pulsed;
    logic phase;
    int errors_before;

    errors_before = errors;
    for (int i = 1; i <= count; i++) begin
      clock_edge(mode_test, 1'b0, pulsed, phase);
      if (pulsed != 5'b11111) begin
        fail($sformatf("%s edge %0d pulsed groups %b, expected 11111", name, i, pulsed));
      end

      // Expect the phase high once scan_en has been low for an edge
      if (i > 1 && phase !== 1'b1) begin
        fail($sformatf("%s edge %0d: scan_phase %b with scan_en low", name, i, phase));
      end
    end
    report(name, count, errors_before);
  endtask

  // Run a shift load from its first edge
  task automatic run_shift(input string name, input int count);
    logic [4:0] pulsed;
    logic [4:0] expected;
    logic phase;
    int errors_before;

    errors_before = errors;
    expected = 5'b00001;
    for (int i = 1; i <= count; i++) begin
      clock_edge(1'b1, 1'b1, pulsed, phase);
      if (pulsed != expected) begin
        fail($sformatf("shift edge %0d pulsed groups %b, expected %b", i, pulsed, expected));
      end
      if (phase !== pulsed[0]) begin
        fail($sformatf("shift edge %0d: scan_phase %b before an edge that pulsed groups %b",
                       i, phase, pulsed));
      end
      expected = next_group(expected);
    end
    report(name, count, errors_before);
  endtask

  // Shift loads and the capture pulses before each
  int load_captures [7] = '{1, 2, 1, 2, 3, 1, 2};
  int load_shifts [7] = '{10, 12, 13, 15, 5, 10, 20};

  initial begin
    logic [4:0] pulsed;
    logic [4:0] previous;
    logic phase;
    int order_start;
    int errors_before;

    void'($value$plusargs("verilator+seed+%d", seed));
    $display("clock control bench, seed %0d", seed);

    // Start shift from the random ring
    // A run of single pulses in rotation from edge order_start on marks the
    // settled ring, and every later edge must extend that run.
    $display("random start with scan_en high");
    errors_before = errors;
    order_start = 0;
    previous = 5'b00000;
    for (int e = 1; e <= 25; e++) begin
      clock_edge(1'b1, 1'b1, pulsed, phase);
      if (e == 1) begin
        $display("edge 1: groups %b pulsed", pulsed);
      end
      if (!single_group(pulsed)) begin
        order_start = 0;
      end
      else if (order_start == 0 || pulsed != next_group(previous)) begin
        order_start = e;
      end
      if (phase !== pulsed[0]) begin
        fail($sformatf("random start edge %0d: scan_phase %b before an edge that pulsed groups %b",
                       e, phase, pulsed));
      end
      previous = pulsed;
    end
    if (order_start == 0 || order_start > 5) begin
      fail($sformatf("no one-hot order within five edges of a random start (run starts at %0d)",
                     order_start));
    end
    else begin
      $display("one-hot order from edge %0d", order_start);
    end
    report("random start", 25, errors_before);

    // Functional mode
    run_open("func", 1'b0, 12);

    // Capture mode
    run_open("capture", 1'b1, 12);

    // Enter shift from capture and from functional mode
    run_shift("shift after capture", 23);
    run_open("func", 1'b0, 6);
    run_shift("shift after func", 10);

    // Enter shift after one to three capture pulses
    for (int i = 0; i < 7; i++) begin
      run_open("capture", 1'b1, load_captures[i]);
      run_shift($sformatf("shift after %s", counted(load_captures[i], "capture pulse")),
                load_shifts[i]);
    end

    // Pulse totals
    $display("pulses: g0 %0d g1 %0d g2 %0d g3 %0d g4 %0d over %0d edges",
             pulse_count[0], pulse_count[1], pulse_count[2], pulse_count[3], pulse_count[4],
             edges);

    // Verdict
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
