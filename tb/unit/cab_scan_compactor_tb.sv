// Scan compactor unit bench
`timescale 1ns / 1ps

module cab_scan_compactor_tb;

  // Shift group period
  localparam real PERIOD = 10.0;

  // Errors printed in full
  localparam int PRINT_LIMIT = 20;

  logic clk = 1'b0;
  logic rst = 1'b0;
  logic test_mode = 1'b0;
  logic scan_mask_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [3:0][15:0] part_scan_out = '0;
  logic [15:0] scan_out;

  // Bench copy of the masks, [partition][chain]
  logic [3:0][15:0] mask_model = '0;

  int seed = 0;
  int errors = 0;
  int checks = 0;

  cab_scan_compactor dut (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .scan_mask_en(scan_mask_en),
    .scan_in(scan_in),
    .part_scan_out(part_scan_out),
    .scan_out(scan_out)
  );

  // Group 0 clock
  always begin
    #(PERIOD / 2.0);
    clk = ~clk;
  end

  // Report a failure
  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endfunction

  // Draw random chain values
  function automatic logic [3:0][15:0] random_chains();
    logic [3:0][15:0] chains;

    for (int p = 0; p < 4; p++) begin
      chains[p] = 16'($urandom());
    end
    return chains;
  endfunction

  // Channel of partition p's chain k
  function automatic int channel_of(input int p, input int k);
    return (k - p + 16) % 16;
  endfunction

  // Expected channels from the masks
  function automatic logic [15:0] compacted(input logic [3:0][15:0] chains,
                                            input logic [3:0][15:0] masks);
    logic [15:0] result;
    int chain;

    result = '0;
    for (int c = 0; c < 16; c++) begin
      for (int p = 0; p < 4; p++) begin
        chain = (c + p) % 16;
        result[c] = result[c] ^ (chains[p][chain] & masks[p][chain]);
      end
    end
    return result;
  endfunction

  // Plain XOR of chain c over the partitions
  function automatic logic [15:0] plain_xor(input logic [3:0][15:0] chains);
    return chains[0] ^ chains[1] ^ chains[2] ^ chains[3];
  endfunction

  // Count set bits
  function automatic int ones(input logic [15:0] value);
    int count;

    count = 0;
    for (int c = 0; c < 16; c++) begin
      count += int'(value[c]);
    end
    return count;
  endfunction

  // Drive one group 0 cycle
  // Inputs change while clk is low, and the bench's mask copy follows the rule
  // of the specification at the rising edge.
  task automatic clock_cycle(input logic reset, input logic mask_enable, input logic [15:0] channels);
    @(negedge clk);
    rst = reset;
    scan_mask_en = mask_enable;
    scan_in = channels;

    @(posedge clk);
    if (reset && !test_mode) begin
      mask_model = '0;
    end
    else if (mask_enable) begin
      mask_model = {mask_model[2:0], channels};
    end
    #1;
  endtask

  // Apply chain values and compare the channels
  task automatic check_chains(input string name, input logic [3:0][15:0] chains);
    logic [15:0] expected;

    part_scan_out = chains;
    #0.5;
    expected = compacted(chains, mask_model);
    checks++;
    if (scan_out !== expected) begin
      fail($sformatf("%s: chains %h masks %h gave scan_out %h, expected %h",
                     name, chains, mask_model, scan_out, expected));
    end
  endtask

  // Load 64 mask bits, partition 3's first
  task automatic load_masks(input logic [3:0][15:0] masks);
    for (int p = 3; p >= 0; p--) begin
      clock_cycle(1'b0, 1'b1, masks[p]);
    end
    clock_cycle(1'b0, 1'b0, 16'($urandom()));
    if (mask_model !== masks) begin
      fail($sformatf("bench mask copy %h after loading %h", mask_model, masks));
    end
  endtask

  // Read every mask bit through its own channel
  task automatic read_masks(input string name);
    logic [3:0][15:0] chains;
    logic [15:0] expected;

    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 16; k++) begin
        chains = '0;
        chains[p][k] = 1'b1;
        part_scan_out = chains;
        #0.5;
        expected = '0;
        expected[channel_of(p, k)] = mask_model[p][k];
        checks++;
        if (scan_out !== expected) begin
          fail($sformatf("%s: chain %0d of partition %0d alone gave scan_out %h, expected %h",
                         name, k, p, scan_out, expected));
        end
      end
    end
  endtask

  initial begin
    logic [3:0][15:0] masks;
    logic [3:0][15:0] chains;
    logic [3:0][15:0] faulty;
    logic [15:0] good_out;
    logic [15:0] changed;
    logic [15:0] expected;
    int plain_changed;
    int shifts;
    int errors_before;

    void'($value$plusargs("verilator+seed+%d", seed));
    $display("scan compactor bench, seed %0d", seed);

    // Show the random start
    part_scan_out = '1;
    #1;
    $display("start: scan_out %h with every chain end at 1", scan_out);

    // Clear the masks by reset
    clock_cycle(1'b1, 1'b0, 16'($urandom()));
    clock_cycle(1'b1, 1'b0, 16'($urandom()));
    clock_cycle(1'b0, 1'b0, 16'($urandom()));
    read_masks("after reset");
    check_chains("after reset", '1);
    for (int i = 0; i < 200; i++) begin
      check_chains("after reset", random_chains());
    end
    for (int i = 0; i < 20; i++) begin
      clock_cycle(1'b0, 1'b0, 16'($urandom()));
      check_chains("after reset, scan_mask_en low", random_chains());
    end
    $display("reset: every channel 0 with any chain values, %0d errors", errors);

    // Load one set of masks and hold it
    errors_before = errors;
    masks[0] = 16'($urandom());
    masks[1] = 16'($urandom());
    masks[2] = 16'($urandom());
    masks[3] = 16'($urandom());
    load_masks(masks);
    read_masks("loaded");
    for (int i = 0; i < 50; i++) begin
      clock_cycle(1'b0, 1'b0, 16'($urandom()));
      check_chains("held", random_chains());
    end
    read_masks("held");
    $display("load: masks %h read back bit by bit and held for 50 cycles, %0d errors",
             masks, errors - errors_before);

    // Compare random chains and masks
    errors_before = errors;
    for (int load = 0; load < 40; load++) begin
      shifts = (load < 20) ? 4 : 1 + int'($urandom() % 6);
      for (int s = 0; s < shifts; s++) begin
        clock_cycle(1'b0, 1'b1, 16'($urandom()));
      end
      clock_cycle(1'b0, 1'b0, 16'($urandom()));
      for (int i = 0; i < 50; i++) begin
        check_chains("random", random_chains());
      end
    end
    $display("random: 40 mask loads, 2000 chain values, %0d errors", errors - errors_before);

    // Flip one flop in all four copies
    // The copies take identical loads, so their good chain ends are identical.
    // A plain XOR of chain c over the partitions would give 0 for both.
    errors_before = errors;
    load_masks('1);
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 8; i++) begin
        chains = {4{16'($urandom())}};
        check_chains("identical copies", chains);
        good_out = scan_out;

        faulty = chains;
        for (int p = 0; p < 4; p++) begin
          faulty[p][k] = ~faulty[p][k];
        end
        check_chains("identical copies, one flop failing", faulty);
        changed = good_out ^ scan_out;
        plain_changed = ones(plain_xor(chains) ^ plain_xor(faulty));

        expected = '0;
        for (int p = 0; p < 4; p++) begin
          expected[channel_of(p, k)] = 1'b1;
        end
        if (changed != expected) begin
          fail($sformatf("chain %0d failing in all four copies changed channels %b, expected %b",
                         k, changed, expected));
        end
        if (i == 0 && (k == 0 || k == 15)) begin
          $display("common fault on chain %0d: %0d channels change (%b), a plain XOR changes %0d",
                   k, ones(changed), changed, plain_changed);
        end
      end
    end
    $display("common fault: 16 chains, %0d errors", errors - errors_before);

    // Observe one partition at a time
    for (int q = 0; q < 4; q++) begin
      errors_before = errors;
      masks = '0;
      masks[q] = '1;
      load_masks(masks);
      for (int k = 0; k < 16; k++) begin
        chains = random_chains();
        chains[q] = '0;
        chains[q][k] = 1'b1;
        check_chains($sformatf("partition %0d alone", q), chains);
        if (scan_out !== (16'b1 << channel_of(q, k))) begin
          fail($sformatf("chain %0d of partition %0d alone gave scan_out %h", k, q, scan_out));
        end

        chains = random_chains();
        chains[q] = '1;
        chains[q][k] = 1'b0;
        check_chains($sformatf("partition %0d alone", q), chains);
        if (scan_out !== ~(16'b1 << channel_of(q, k))) begin
          fail($sformatf("chain %0d of partition %0d low alone gave scan_out %h", k, q, scan_out));
        end
      end
      $display("partition %0d alone: each chain k on channel (k - %0d) mod 16, %0d errors", q, q,
               errors - errors_before);
    end

    // Hold the masks through reset in test mode
    // The reset synchronizer shifts scan data in test mode, so its output
    // must not clear the masks. Outside test mode it clears them as usual.
    errors_before = errors;
    masks[0] = 16'($urandom());
    masks[1] = 16'($urandom());
    masks[2] = 16'($urandom());
    masks[3] = 16'($urandom());
    masks[1][5] = 1'b1;
    @(negedge clk);
    test_mode = 1'b1;
    load_masks(masks);
    for (int i = 0; i < 20; i++) begin
      clock_cycle(1'($urandom()), 1'b0, 16'($urandom()));
    end
    clock_cycle(1'b1, 1'b0, 16'($urandom()));
    read_masks("test mode, reset toggling");
    if (mask_model !== masks) begin
      fail($sformatf("bench mask copy %h changed in test mode, loaded %h", mask_model, masks));
    end
    @(negedge clk);
    test_mode = 1'b0;
    clock_cycle(1'b1, 1'b0, 16'($urandom()));
    clock_cycle(1'b0, 1'b0, 16'($urandom()));
    read_masks("reset after test mode");
    $display("test mode: masks %h held through 21 reset cycles, cleared by reset outside it, %0d errors",
             masks, errors - errors_before);

    // Verdict
    $display("checks: %0d", checks);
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
