// Scan shift testbench
`timescale 1ns/1ps
module shift_tb;

  localparam int PARTS = 4;
  localparam int CHAINS = 16;
  localparam int MARGIN = 40;
  localparam int PRINT_LIMIT = 8;

  // The first sample of a load comes before the edge that takes the last
  // mask bits, so checks that rely on the masks start one sample later.
  localparam int FIRST_SAMPLE = 1;

  // Unloads checked chain by chain
  localparam int LOAD = 0;
  localparam int CAPTURE1 = 1;
  localparam int CAPTURE2 = 2;
  localparam int ALONE = 3;
  localparam int KINDS = 4;

  // Unloads checked channel by channel
  localparam int COMPACTOR = 0;
  localparam int MASKED1 = 1;
  localparam int MASKED2 = 2;
  localparam int CHANNEL_KINDS = 3;

  // Checks that judge the run
  localparam int CHANNEL_MAP = 0;
  localparam int MASK_HOLD = 1;
  localparam int CHAIN_UNLOADS = 2;
  localparam int FLOP_PLACES = 3;
  localparam int FIRST_SHIFT = 4;
  localparam int COMPACTION = 5;
  localparam int X_ONE_PULSE = 6;
  localparam int X_TWO_PULSES = 7;
  localparam int CHECKS = 8;

  logic clk = 1'b0;
  logic rclk = 1'b0;
  logic rst_n = 1'b0;
  logic rrst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mask_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire scan_phase;
  logic evt_valid = 1'b0;
  logic [63:0] evt_data = '0;
  wire evt_ready;
  logic msg_ready = 1'b1;
  wire msg_valid;
  wire [95:0] msg_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  cab_top dut (.*);

  // Read every chain flop and mask flop
  import shift_probe_pkg::PROBE_COUNT;
  wire [PROBE_COUNT-1:0] chain_qn;
  wire [PARTS*CHAINS-1:0] mask_qn;

  shift_probes probes (
    .chain_qn(chain_qn),
    .mask_qn(mask_qn)
  );

  // Run the 500 MHz test clock
  always #1 clk = ~clk;
  always #5 rclk = ~rclk;

  // Scan description
  int part_length [PARTS][CHAINS];
  int segment_length [PARTS][CHAINS];
  int length [PARTS][CHAINS];
  bit parity [PARTS][CHAINS];
  int channel [PARTS][CHAINS];
  bit unknown_chain [PARTS][CHAINS];
  int place_part [];
  int place_chain [];
  int place_number [];
  string place_name [];
  int longest;
  int flush_cycles;

  // Results by chain
  bit checked [PARTS][CHAINS][KINDS];
  int seen_length [PARTS][CHAINS][KINDS];
  int mismatches [PARTS][CHAINS][KINDS];
  int unknowns [PARTS][CHAINS][KINDS];
  int captured_unknowns [PARTS][CHAINS][KINDS];
  int misplaced [PARTS][CHAINS];
  int slipped [PARTS][CHAINS];
  int held_unknowns [PARTS][CHAINS][KINDS];
  int held_shown [KINDS];
  int stray_bits [PARTS][CHAINS];

  // Results by channel
  bit channel_checked [CHANNEL_KINDS];
  int channel_mismatches [CHANNEL_KINDS][CHAINS];
  int channel_unknowns [CHANNEL_KINDS][CHAINS];

  // Run state
  int x_check;
  int alone;
  int errors [CHECKS];
  int printed = 0;
  int loads = 0;
  int shift_cycles = 0;
  int capture_pulses = 0;
  bit [CHAINS-1:0] masks [PARTS];
  logic [PROBE_COUNT-1:0] captured_qn;
  bit captured = 1'b0;
  bit pattern [CHAINS][];
  logic [15:0] observed [];

  // Print the first few errors
  function automatic void show(string message);
    if (printed < PRINT_LIMIT) begin
      printed++;
      $display("error: %s", message);
    end
  endfunction

  // Count one error
  function automatic void fail(int check, string message);
    errors[check]++;
    show(message);
  endfunction

  // Read the chain table and the flop places
  task automatic read_tables();
    string chains_name;
    string places_name;
    int file;
    int p;
    int k;
    int part_flops;
    int segment_flops;
    int total;
    int odd;
    int lane;
    int x_flag;
    int place;
    string name;
    int count;
    if (!$value$plusargs("chains=%s", chains_name) || !$value$plusargs("places=%s", places_name)) begin
      $display("FAIL scan shift: no chain table or place table given (+chains=FILE +places=FILE)");
      $finish;
    end

    file = $fopen(chains_name, "r");
    if (file == 0) begin
      $display("FAIL scan shift: cannot open %s", chains_name);
      $finish;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d %d %d %d %d %d", p, k, part_flops, segment_flops, total, odd, lane, x_flag) == 8) begin
      part_length[p][k] = part_flops;
      segment_length[p][k] = segment_flops;
      length[p][k] = total;
      parity[p][k] = odd[0];
      channel[p][k] = lane;
      unknown_chain[p][k] = x_flag[0];
      count++;
    end
    $fclose(file);
    if (count != PARTS * CHAINS) begin
      $display("FAIL scan shift: %s holds %0d chains, not %0d", chains_name, count, PARTS * CHAINS);
      $finish;
    end

    file = $fopen(places_name, "r");
    if (file == 0) begin
      $display("FAIL scan shift: cannot open %s", places_name);
      $finish;
    end
    place_part = new[PROBE_COUNT];
    place_chain = new[PROBE_COUNT];
    place_number = new[PROBE_COUNT];
    place_name = new[PROBE_COUNT];
    count = 0;
    while (count < PROBE_COUNT && $fscanf(file, "%d %d %d %s", p, k, place, name) == 4) begin
      place_part[count] = p;
      place_chain[count] = k;
      place_number[count] = place;
      place_name[count] = name;
      count++;
    end
    $fclose(file);
    if (count != PROBE_COUNT) begin
      $display("FAIL scan shift: %s holds %0d flops, the probes read %0d", places_name, count, PROBE_COUNT);
      $finish;
    end

    longest = 0;
    foreach (length[p, k]) begin
      if (length[p][k] > longest) begin
        longest = length[p][k];
      end
    end
    flush_cycles = longest + MARGIN;
  endtask

  // Check the channel of every chain against the compactor
  // Partition p's chain (c + p) mod 16 lands on channel c.
  task automatic check_channels();
    foreach (channel[p, k]) begin
      if (channel[p][k] != (k - p + CHAINS) % CHAINS) begin
        fail(CHANNEL_MAP, $sformatf("chain %0d.%0d is described on channel %0d, the compactor puts it on %0d",
                       p, k, channel[p][k], (k - p + CHAINS) % CHAINS));
      end
    end
  endtask

  // Wait for the falling edge before a group 0 edge
  task automatic wait_phase();
    do begin
      @(negedge clk);
    end while (scan_phase !== 1'b1);
  endtask

  // Run one shift cycle
  // It starts and ends at the falling edge before a group 0 edge, samples
  // scan_out there, and changes scan_in after the group 0 edge, ahead of
  // the partitions' edges 2 to 8 ns later.
  task automatic shift_cycle(input logic [15:0] data, input logic mask_enable, output logic [15:0] sample);
    sample = scan_out;
    @(posedge clk);
    @(negedge clk);
    scan_in = data;
    scan_mask_en = mask_enable;
    wait_phase();
    shift_cycles++;
  endtask

  // Enter shift from capture
  task automatic enter_shift();
    @(negedge clk);
    if (scan_phase !== 1'b1) begin
      fail(CHAIN_UNLOADS, "the ring counter is not at group 0 after capture");
      wait_phase();
    end
    scan_en = 1'b1;
  endtask

  // Give capture pulses and enter shift again
  // Every group gate is open while scan_en is low, so each clk edge is one
  // pulse on every group.
  task automatic capture(input int pulses);
    scan_en = 1'b0;
    repeat (pulses) begin
      @(posedge clk);
    end
    capture_pulses += pulses;
    enter_shift();
    captured_qn = chain_qn;
    captured = 1'b1;
  endtask

  // Load the masks through scan_in
  // mask[3] goes first, since each pulse moves mask[p - 1] into mask[p].
  task automatic load_masks(input bit [CHAINS-1:0] wanted [PARTS]);
    logic [15:0] sample;
    masks = wanted;
    for (int step = PARTS - 1; step >= 0; step--) begin
      shift_cycle(masks[step], 1'b1, sample);
    end
  endtask

  // Check the mask flops against the loaded masks
  task automatic check_masks(input string when);
    int wrong;
    wrong = 0;
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (mask_qn[CHAINS * p + k] !== !masks[p][k]) begin
          wrong++;
        end
      end
    end
    if (wrong != 0) begin
      fail(MASK_HOLD, $sformatf("%0d of %0d mask bits lost %s", wrong, PARTS * CHAINS, when));
    end
  endtask

  // Shift a fresh pattern through every chain
  // The first cycle also takes the last mask bits.
  task automatic flush(input int seed);
    logic [15:0] data;
    int state;
    state = seed;
    observed = new[flush_cycles];
    foreach (pattern[c]) begin
      pattern[c] = new[flush_cycles];
    end
    for (int t = 0; t < flush_cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state = state * 1103515245 + 12345;
        pattern[c][t] = state[16];
        data[c] = pattern[c][t];
      end
      shift_cycle(data, 1'b0, observed[t]);
      if (t == 0 && captured) begin
        check_first_shift();
        captured = 1'b0;
      end
    end
    loads++;
    check_order();
    check_masks("during the shift");
  endtask

  // Check that the first shift after capture moves every bit one place
  // A ring counter that started at a later group would let a partition
  // shift before the top takes its chain end, and the top's first flop
  // would then show the partition's new bit instead of the captured one.
  task automatic check_first_shift();
    int p;
    int k;
    logic expected;
    for (int i = 0; i < PROBE_COUNT; i++) begin
      p = place_part[i];
      k = place_chain[i];
      expected = (place_number[i] == 1) ? !pattern[k][0] : !captured_qn[i - 1];
      if (chain_qn[i] !== expected) begin
        slipped[p][k]++;
        if (slipped[p][k] == 1) begin
          show($sformatf("chain %0d.%0d flop at place %0d (%s) shows %b after the first shift, the bit before it needs %b",
                         p, k, place_number[i], place_name[i], chain_qn[i], expected));
        end
      end
    end
  endtask

  // Count the chain flops that hold X after capture
  // This reads the flops themselves, so it needs no mask.
  task automatic check_held(input int kind, input string when);
    int p;
    int k;
    for (int i = 0; i < PROBE_COUNT; i++) begin
      if ($isunknown(chain_qn[i])) begin
        p = place_part[i];
        k = place_chain[i];
        held_unknowns[p][k][kind]++;
        if (x_check != 0 && !unknown_chain[p][k] && held_shown[kind] < 3) begin
          held_shown[kind]++;
          $display("unknown: %s, chain %0d.%0d place %0d (%s)", when, p, k, place_number[i], place_name[i]);
        end
      end
    end
  endtask

  // Check every chain flop at its place
  // After the flush the flop at place j holds the bit loaded j cycles
  // before the end, inverted j - 1 times, so its QN shows it inverted j times.
  task automatic check_order();
    int p;
    int k;
    int place;
    logic expected;
    for (int i = 0; i < PROBE_COUNT; i++) begin
      p = place_part[i];
      k = place_chain[i];
      place = place_number[i];
      expected = pattern[k][flush_cycles - place] ^ place[0];
      if (chain_qn[i] !== expected) begin
        misplaced[p][k]++;
        if (misplaced[p][k] == 1) begin
          show($sformatf("chain %0d.%0d flop at place %0d (%s) shows %b, its place needs %b",
                         p, k, place, place_name[i], chain_qn[i], expected));
        end
      end
    end
  endtask

  // Compare one channel with one chain
  // Bits before the chain length carry what the chain held; the rest must
  // be the pattern, with the chain's parity.
  task automatic check_chain(input int p, input int k, input int kind);
    int lane;
    int total;
    logic value;
    lane = channel[p][k];
    total = length[p][k];
    checked[p][k][kind] = 1'b1;

    // Find the length that the chain shows
    seen_length[p][k][kind] = -1;
    for (int lag = 1; lag < flush_cycles - MARGIN / 2; lag++) begin
      int misses;
      misses = 0;
      for (int t = lag; t < flush_cycles && misses == 0; t++) begin
        if (observed[t][lane] !== (pattern[k][t - lag] ^ parity[p][k])) begin
          misses++;
        end
      end
      if (misses == 0) begin
        seen_length[p][k][kind] = lag;
        break;
      end
    end

    for (int t = FIRST_SAMPLE; t < flush_cycles; t++) begin
      value = observed[t][lane];
      if (t < total) begin
        if ($isunknown(value)) begin
          captured_unknowns[p][k][kind]++;
        end
      end
      else if ($isunknown(value)) begin
        unknowns[p][k][kind]++;
      end
      else if (value !== (pattern[k][t - total] ^ parity[p][k])) begin
        mismatches[p][k][kind]++;
      end
    end
  endtask

  // Compare every channel with the XOR of its unmasked chains
  // A bit is compared once every unmasked chain on the channel has been
  // shifted out; every bit, captured ones too, must be known.
  task automatic check_compactor(input int kind);
    int k;
    int start;
    logic expected;
    channel_checked[kind] = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      start = 0;
      for (int p = 0; p < PARTS; p++) begin
        k = (c + p) % CHAINS;
        if (masks[p][k] && length[p][k] > start) begin
          start = length[p][k];
        end
      end
      for (int t = FIRST_SAMPLE; t < flush_cycles; t++) begin
        if ($isunknown(observed[t][c])) begin
          channel_unknowns[kind][c]++;
        end
        else if (t >= start) begin
          expected = 1'b0;
          for (int p = 0; p < PARTS; p++) begin
            k = (c + p) % CHAINS;
            if (masks[p][k]) begin
              expected ^= pattern[k][t - length[p][k]] ^ parity[p][k];
            end
          end
          if (observed[t][c] !== expected) begin
            channel_mismatches[kind][c]++;
          end
        end
      end
    end
  endtask

  // Check that every other channel stays low
  task automatic check_quiet(input int p, input int k);
    for (int t = FIRST_SAMPLE; t < flush_cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (c != channel[p][k] && observed[t][c] !== 1'b0) begin
          stray_bits[p][k]++;
        end
      end
    end
  endtask

  // Report progress
  function automatic void progress(string step);
    $display("shift: %s (load %0d, %0d shift cycles, %0d capture pulses, %0t, %0d errors)",
             step, loads, shift_cycles, capture_pulses, $realtime, errors.sum());
  endfunction

  // Observe one partition, loading, and after one and two capture pulses
  task automatic run_partition(input int part);
    bit [CHAINS-1:0] wanted [PARTS];
    foreach (wanted[p]) begin
      wanted[p] = (p == part) ? '1 : '0;
    end
    load_masks(wanted);
    flush(part * 3 + 1);
    for (int k = 0; k < CHAINS; k++) begin
      check_chain(part, k, LOAD);
    end
    progress($sformatf("partition %0d observed, loaded", part));

    capture(1);
    check_held(CAPTURE1, "after one capture pulse");
    check_masks("in capture");
    flush(part * 3 + 2);
    for (int k = 0; k < CHAINS; k++) begin
      check_chain(part, k, CAPTURE1);
    end
    progress($sformatf("partition %0d after one capture pulse", part));

    capture(2);
    check_held(CAPTURE2, "after two capture pulses");
    check_masks("in capture");
    flush(part * 3 + 3);
    for (int k = 0; k < CHAINS; k++) begin
      check_chain(part, k, CAPTURE2);
    end
    progress($sformatf("partition %0d after two capture pulses", part));
  endtask

  // Observe every chain at once through the compactor
  task automatic run_compactor();
    bit [CHAINS-1:0] wanted [PARTS];
    foreach (wanted[p]) begin
      wanted[p] = '1;
    end
    load_masks(wanted);
    flush(101);
    check_compactor(COMPACTOR);
    progress("all 64 chains observed through the compactor");
  endtask

  // Mask the X chains, capture and observe the rest
  task automatic run_masked();
    bit [CHAINS-1:0] wanted [PARTS];
    foreach (wanted[p]) begin
      for (int k = 0; k < CHAINS; k++) begin
        wanted[p][k] = !unknown_chain[p][k];
      end
    end
    load_masks(wanted);
    flush(102);
    capture(1);
    check_masks("in capture");
    flush(103);
    check_compactor(MASKED1);
    progress("X chains masked, after one capture pulse");
    capture(2);
    check_masks("in capture");
    flush(104);
    check_compactor(MASKED2);
    progress("X chains masked, after two capture pulses");
  endtask

  // Observe one chain alone
  task automatic run_alone(input int part, input int chain);
    bit [CHAINS-1:0] wanted [PARTS];
    foreach (wanted[p]) begin
      wanted[p] = '0;
    end
    wanted[part][chain] = 1'b1;
    load_masks(wanted);
    flush(1000 + part * CHAINS + chain);
    check_chain(part, chain, ALONE);
    check_quiet(part, chain);
  endtask

  // Print one line per chain and judge it
  task automatic summarize();
    string names [KINDS] = '{"load", "capture1", "capture2", "alone"};
    string channel_names [CHANNEL_KINDS] = '{"compactor", "masked1", "masked2"};
    int x_checks [CHANNEL_KINDS] = '{COMPACTION, X_ONE_PULSE, X_TWO_PULSES};
    string line;
    int unload_errors;
    int plain_unknowns [2];
    int x_reached;
    int channel_mismatches_seen;
    int channel_unknowns_seen;
    $display("summary: chain, channel, length, parity, X; per unload: length seen/mismatches/unknowns; flops holding X after 1 and 2 capture pulses; misplaced flops; flops off by a place after capture; stray bits");
    x_reached = 0;
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < CHAINS; k++) begin
        unload_errors = stray_bits[p][k];
        line = "";
        for (int kind = 0; kind < KINDS; kind++) begin
          if (kind == ALONE && alone == 0) begin
            continue;
          end
          if (!checked[p][k][kind] || seen_length[p][k][kind] != length[p][k]) begin
            unload_errors++;
          end
          unload_errors += mismatches[p][k][kind] + unknowns[p][k][kind];
          line = {line, $sformatf(" %s %0d/%0d/%0d", names[kind], seen_length[p][k][kind],
                                  mismatches[p][k][kind], unknowns[p][k][kind])};
        end
        plain_unknowns = '{0, 0};
        if (unknown_chain[p][k]) begin
          x_reached += held_unknowns[p][k][CAPTURE1] + captured_unknowns[p][k][CAPTURE1];
        end
        else if (x_check != 0) begin
          plain_unknowns[0] = held_unknowns[p][k][CAPTURE1] + captured_unknowns[p][k][CAPTURE1];
          plain_unknowns[1] = held_unknowns[p][k][CAPTURE2] + captured_unknowns[p][k][CAPTURE2];
        end
        errors[CHAIN_UNLOADS] += unload_errors;
        errors[FLOP_PLACES] += misplaced[p][k];
        errors[FIRST_SHIFT] += slipped[p][k];
        errors[X_ONE_PULSE] += plain_unknowns[0];
        errors[X_TWO_PULSES] += plain_unknowns[1];
        $display("chain %0d.%0d channel %0d length %0d (%0d + %0d) parity %0d %s |%s | held X %0d %0d | misplaced %0d | slipped %0d | stray %0d | %s",
                 p, k, channel[p][k], length[p][k], part_length[p][k], segment_length[p][k], parity[p][k],
                 unknown_chain[p][k] ? "X" : "-", line, held_unknowns[p][k][CAPTURE1],
                 held_unknowns[p][k][CAPTURE2], misplaced[p][k], slipped[p][k], stray_bits[p][k],
                 (unload_errors + misplaced[p][k] + slipped[p][k] + plain_unknowns[0] + plain_unknowns[1] == 0) ? "ok" : "FAIL");
      end
    end

    for (int kind = 0; kind < CHANNEL_KINDS; kind++) begin
      line = "";
      channel_mismatches_seen = channel_checked[kind] ? 0 : 1;
      channel_unknowns_seen = 0;
      for (int c = 0; c < CHAINS; c++) begin
        line = {line, $sformatf(" %0d/%0d", channel_mismatches[kind][c], channel_unknowns[kind][c])};
        channel_mismatches_seen += channel_mismatches[kind][c];
        channel_unknowns_seen += channel_unknowns[kind][c];
      end
      errors[COMPACTION] += channel_mismatches_seen;
      errors[x_checks[kind]] += channel_unknowns_seen;
      $display("channels %s mismatches/unknowns by channel:%s | %s", channel_names[kind], line,
               (channel_mismatches_seen + channel_unknowns_seen == 0) ? "ok" : "FAIL");
    end

    // An X check that saw no X proves nothing
    if (x_check != 0) begin
      $display("unknowns: %0d X chain bits after one capture pulse", x_reached);
      if (x_reached == 0) begin
        fail(X_ONE_PULSE, "no unknown SRAM data reached the X chains, so the X check proved nothing");
      end
    end
  endtask

  // Print the verdict of every check
  task automatic judge();
    string check_names [CHECKS] = '{"channel map", "mask hold", "chain unloads", "flop places", "first shift after capture",
                                    "compaction", "X after one capture pulse", "X after two capture pulses"};
    string failed;
    failed = "";
    for (int check = 0; check < CHECKS; check++) begin
      if (errors[check] == 0) begin
        $display("check %s: ok", check_names[check]);
      end
      else begin
        $display("check %s: FAIL (%0d errors)", check_names[check], errors[check]);
        failed = (failed == "") ? check_names[check] : {failed, ", ", check_names[check]};
      end
    end
    if (failed == "") begin
      $display("PASS scan shift: %0d chains, %0d loads, %0d shift cycles, %0d capture pulses, X check %0d",
               PARTS * CHAINS, loads, shift_cycles, capture_pulses, x_check);
    end
    else begin
      $display("FAIL scan shift: %s", failed);
    end
  endtask

  initial begin
    if (!$value$plusargs("xcheck=%d", x_check)) begin
      x_check = 0;
    end
    if (!$value$plusargs("alone=%d", alone)) begin
      alone = 1;
    end
    $timeformat(-9, 0, " ns", 0);
    read_tables();
    check_channels();
    progress($sformatf("%0d chains, longest %0d, %0d flops read at their places, %0d shift cycles per load, X check %0d",
                       PARTS * CHAINS, longest, PROBE_COUNT, flush_cycles, x_check));

    // Reset in functional mode, which clears the masks, then enter test mode
    // The masks ignore reset in test mode, where the reset synchronizer
    // carries scan data.
    repeat (16) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    rrst_n = 1'b1;
    repeat (8) begin
      @(negedge clk);
    end
    foreach (masks[p]) begin
      masks[p] = '0;
    end
    check_masks("after the core reset");
    test_mode = 1'b1;
    repeat (8) begin
      @(negedge clk);
    end
    check_masks("after entering test mode");
    enter_shift();

    // Observe one partition at a time
    for (int p = 0; p < PARTS; p++) begin
      run_partition(p);
    end

    // Observe through the compactor
    run_compactor();
    run_masked();

    // Observe each chain alone
    if (alone != 0) begin
      for (int p = 0; p < PARTS; p++) begin
        for (int k = 0; k < CHAINS; k++) begin
          run_alone(p, k);
        end
        progress($sformatf("chains of partition %0d observed alone", p));
      end
    end

    summarize();
    judge();
    $finish;
  end

endmodule
