// Partition unknown-state bench
`timescale 1ns / 1ps

module cab_part_xsim_tb;

  // Clock and reset length
  localparam real CLOCK_PERIOD = 1.176;
  localparam int RESET_CYCLES = 8;

  // Limits in cycles
  localparam int CLEAR_LIMIT = 400;
  localparam int RESULT_LIMIT = 200;
  localparam int TAIL_CYCLES = 50;

  // Input queue entries
  localparam int CREDITS = 4;

  // Errors printed in full
  localparam int PRINT_LIMIT = 10;

  // Ports
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic upd_valid = 1'b0;
  logic [1:0] upd_instr = '0;
  logic [7:0] upd_offset = '0;
  logic upd_side = 1'b0;
  logic [20:0] upd_change = '0;
  logic upd_credit;
  logic res_valid;
  logic [1:0] res_instr;
  logic res_found;
  logic [7:0] res_offset;
  logic [31:0] res_volume;
  logic [31:0] res_imbalance;
  logic res_side;
  logic clear_busy;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Bench state
  int errors = 0;
  int unknown_cycles [string];
  logic [15:0] unknown_bits [string];
  int cycles = 0;
  int results = 0;
  int credits = CREDITS;
  logic checking = 1'b0;

  cab_part dut (
    .clk(clk),
    .rst(rst),
    .upd_valid(upd_valid),
    .upd_instr(upd_instr),
    .upd_offset(upd_offset),
    .upd_side(upd_side),
    .upd_change(upd_change),
    .upd_credit(upd_credit),
    .res_valid(res_valid),
    .res_instr(res_instr),
    .res_found(res_found),
    .res_offset(res_offset),
    .res_volume(res_volume),
    .res_imbalance(res_imbalance),
    .res_side(res_side),
    .clear_busy(clear_busy),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock
  always #(CLOCK_PERIOD / 2.0) clk = ~clk;

  // Count cycles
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

  // Check controls, take results and credits
  // Outputs are sampled at the falling edge, half a cycle from any change.
  always @(negedge clk) begin
    if (checking) begin
      check_known("upd_credit", 16'(upd_credit));
      check_known("res_valid", 16'(res_valid));
      check_known("clear_busy", 16'(clear_busy));
      // The chains end on data registers without reset, so scan_out is
      // unknown until the first shift. The top reads it only at scan inputs,
      // which functional mode ignores, and masks it at its own scan_out.
      if (upd_credit === 1'b1) begin
        credits++;
      end
      if (res_valid === 1'b1) begin
        results++;
        $display("cycle %0d: result %0d instr %0d found %b side %b offset %0d volume %0d imbalance %0d",
                 cycles, results, res_instr, res_found, res_side, res_offset, res_volume, res_imbalance);
        if ($isunknown({res_instr, res_found, res_side, res_offset, res_volume, res_imbalance})) begin
          $display("cycle %0d: note, result has unknown bits with res_valid high", cycles);
        end
      end
    end
  end

  // List unknown data bits
  task automatic report_data(string when);
    $display("cycle %0d: %s, unknown bits res_instr %0d, res_found %0d, res_side %0d, res_offset %0d, res_volume %0d, res_imbalance %0d",
             cycles, when, unknown_count(32'(res_instr)), unknown_count(32'(res_found)),
             unknown_count(32'(res_side)), unknown_count(32'(res_offset)), unknown_count(res_volume),
             unknown_count(res_imbalance));
  endtask

  // Count unknown bits
  function automatic int unknown_count(logic [31:0] value);
    int count = 0;
    for (int i = 0; i < 32; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Send one update
  // Inputs move at the falling edge, so the partition takes them at the next
  // rising edge. A credit is spent per update.
  task automatic send_update(input int instrument, input int offset, input logic side, input int change);
    int waited = 0;
    while (credits == 0 && waited < RESULT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (credits == 0) begin
      fail("no credit returned");
    end
    @(negedge clk);
    upd_valid = 1'b1;
    upd_instr = 2'(instrument);
    upd_offset = 8'(offset);
    upd_side = side;
    upd_change = 21'(change);
    credits--;
    @(negedge clk);
    upd_valid = 1'b0;
    upd_instr = '0;
    upd_offset = '0;
    upd_side = 1'b0;
    upd_change = '0;
  endtask

  // Main sequence
  initial begin
    int start;
    int waited;

    // Reset
    if ($test$plusargs("no_reset")) begin
      rst = 1'b0;
      $display("bad input: reset never asserted");
    end
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    checking = 1'b1;
    $display("cycle %0d: reset released after %0d cycles, checking controls", cycles, RESET_CYCLES);

    // Wait for clearing
    start = cycles;
    @(negedge clk);
    while (clear_busy !== 1'b0 && cycles - start < CLEAR_LIMIT) begin
      @(negedge clk);
    end
    if (clear_busy !== 1'b0) begin
      fail($sformatf("clear_busy not low within %0d cycles of the reset", CLEAR_LIMIT));
    end
    $display("cycle %0d: clearing done", cycles);
    report_data("after clearing");

    // Send updates
    send_update(0, 100, 1'b1, 50);
    send_update(0, 90, 1'b0, 30);
    send_update(1, 20, 1'b1, 7);
    send_update(3, 200, 1'b0, 12);
    send_update(0, 90, 1'b0, -30);
    send_update(2, 0, 1'b1, 1);
    $display("cycle %0d: 6 updates sent", cycles);

    // Wait for results
    waited = 0;
    while (results < 6 && waited < RESULT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (results < 6) begin
      fail($sformatf("%0d of 6 results seen", results));
    end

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
