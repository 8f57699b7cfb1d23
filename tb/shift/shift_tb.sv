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

  // Unloads checked channel by channel, all masks open
  localparam int COMPACTOR = 0;
  localparam int OPEN1 = 1;
  localparam int OPEN2 = 2;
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
  localparam int X_CHAINS_HELD = 8;
  localparam int SRAM_UNKNOWN = 9;
  localparam int HOLD_FLAGS = 10;
  localparam int CHECKS = 11;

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
  import shift_probe_pkg::X_CHAIN_COUNT;
  import shift_probe_pkg::MACRO_COUNT;
  wire [PROBE_COUNT-1:0] chain_qn;
  wire [X_CHAIN_COUNT-1:0] x_chain_d;
  wire [PARTS*CHAINS-1:0] mask_qn;
  wire [MACRO_COUNT-1:0] macro_unknown;

  shift_probes probes (
    .chain_qn(chain_qn),
    .x_chain_d(x_chain_d),
    .mask_qn(mask_qn),
    .macro_unknown(macro_unknown)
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

  // Hold flags, reset flops and SRAM macros found in the netlists
  // A part of -1 is the top.
  int hold_part [$];
  string hold_name [$];
  int reset_chain [$];
  int reset_place [$];
  bit reset_qn [$];
  string reset_name [$];
  string macro_name [MACRO_COUNT];

  // Results by chain
  bit checked [PARTS][CHAINS][KINDS];
  int seen_length [PARTS][CHAINS][KINDS];
  int mismatches [PARTS][CHAINS][KINDS];
  int unknowns [PARTS][CHAINS][KINDS];
  int misplaced [PARTS][CHAINS];
  int slipped [PARTS][CHAINS];
  int held_unknowns [PARTS][CHAINS][KINDS];
  int held_shown [KINDS];
  int changed [PARTS][CHAINS];
  int stray_bits [PARTS][CHAINS];

  // Unknowns after capture by where the flop sits
  // Index PARTS counts the top segments.
  int plain_unknowns [PARTS+1][KINDS];
  int x_chain_unknowns [KINDS];

  // SRAM read data at the capture pulses
  int source_pulses = 0;
  int known_macros = 0;
  int data_unknown_least = -1;
  int data_unknown_most = 0;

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
  logic [PROBE_COUNT-1:0] loaded_qn;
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
    string holds_name;
    string resets_name;
    string macros_name;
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
    int state;
    int width;
    if (!$value$plusargs("chains=%s", chains_name) || !$value$plusargs("places=%s", places_name) ||
        !$value$plusargs("holds=%s", holds_name) || !$value$plusargs("resets=%s", resets_name) ||
        !$value$plusargs("macros=%s", macros_name)) begin
      $display("FAIL scan shift: not every table given (+chains +places +holds +resets +macros)");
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

    // Read the hold flags and the reset flops that patterns load inactive
    file = $fopen(holds_name, "r");
    if (file == 0) begin
      $display("FAIL scan shift: cannot open %s", holds_name);
      $finish;
    end
    while ($fscanf(file, "%d %d %s", p, state, name) == 3) begin
      hold_part.push_back(p);
      hold_name.push_back(name);
    end
    $fclose(file);

    file = $fopen(resets_name, "r");
    if (file == 0) begin
      $display("FAIL scan shift: cannot open %s", resets_name);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %s", k, place, state, name) == 4) begin
      reset_chain.push_back(k);
      reset_place.push_back(place);
      reset_qn.push_back(state[0]);
      reset_name.push_back(name);
    end
    $fclose(file);

    // Read the SRAM macros that the probes watch
    file = $fopen(macros_name, "r");
    if (file == 0) begin
      $display("FAIL scan shift: cannot open %s", macros_name);
      $finish;
    end
    count = 0;
    while (count < MACRO_COUNT && $fscanf(file, "%d %d %s", p, width, name) == 3) begin
      macro_name[count] = name;
      count++;
    end
    $fclose(file);
    if (count != MACRO_COUNT) begin
      $display("FAIL scan shift: %s holds %0d macros, the probes read %0d", macros_name, count, MACRO_COUNT);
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

  // Check that every partition and the top hold their read registers
  // The top needs a flag only if X chains run through its segments.
  task automatic check_holds();
    int flags [PARTS+1];
    bit top_x_chain;
    string names;
    top_x_chain = 1'b0;
    foreach (unknown_chain[p, k]) begin
      if (unknown_chain[p][k] && segment_length[p][k] > 0) begin
        top_x_chain = 1'b1;
      end
    end
    foreach (hold_part[h]) begin
      flags[(hold_part[h] < 0) ? PARTS : hold_part[h]]++;
    end
    for (int p = 0; p < PARTS; p++) begin
      if (flags[p] == 0) begin
        fail(HOLD_FLAGS, $sformatf("u_part%0d has no read hold flag", p));
      end
    end
    if (top_x_chain && flags[PARTS] == 0) begin
      fail(HOLD_FLAGS, "the top has X chain flops but no read hold flag");
    end
    names = "";
    foreach (reset_name[r]) begin
      names = {names, " ", reset_name[r]};
    end
    $display("shift: %0d read hold flags, %0d reset flops loaded inactive:%s", hold_name.size(), reset_name.size(), names);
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
  // pulse on every group. The SRAM read data is sampled 0.5 ns before
  // each pulse, once scan_en has settled low.
  task automatic capture(input int pulses, input int kind, input string when);
    loaded_qn = chain_qn;
    scan_en = 1'b0;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      if (pulse > 0) begin
        @(negedge clk);
      end
      #0.5;
      check_sources(capture_pulses + pulse + 1);
      @(posedge clk);
    end
    capture_pulses += pulses;
    enter_shift();
    captured_qn = chain_qn;
    captured = 1'b1;
    check_held(kind, when);
    check_x_chains(when);
  endtask

  // Check that unknown SRAM data waits at the read registers
  // Every macro output must be unknown at a pulse, or the capture would not
  // show that the hold keeps unknowns out.
  task automatic check_sources(input int pulse);
    int data_unknown;
    source_pulses++;
    for (int m = 0; m < MACRO_COUNT; m++) begin
      if (macro_unknown[m] !== 1'b1) begin
        known_macros++;
        show($sformatf("SRAM read data of %s is not all unknown at capture pulse %0d", macro_name[m], pulse));
      end
    end
    data_unknown = 0;
    for (int i = 0; i < X_CHAIN_COUNT; i++) begin
      if ($isunknown(x_chain_d[i])) begin
        data_unknown++;
      end
    end
    if (data_unknown_least < 0 || data_unknown < data_unknown_least) begin
      data_unknown_least = data_unknown;
    end
    if (data_unknown > data_unknown_most) begin
      data_unknown_most = data_unknown;
    end
  endtask

  // Check that every X-chain flop kept its load through capture
  task automatic check_x_chains(input string when);
    int p;
    int k;
    for (int i = 0; i < PROBE_COUNT; i++) begin
      p = place_part[i];
      k = place_chain[i];
      if (unknown_chain[p][k] && chain_qn[i] !== loaded_qn[i]) begin
        changed[p][k]++;
        if (changed[p][k] == 1) begin
          show($sformatf("chain %0d.%0d flop at place %0d (%s) shows %b %s, it was loaded with %b",
                         p, k, place_number[i], place_name[i], chain_qn[i], when, loaded_qn[i]));
        end
      end
    end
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
      end
    end

    // Load every reset flop inactive, so that no capture clears a hold flag
    foreach (reset_chain[r]) begin
      pattern[reset_chain[r]][flush_cycles - reset_place[r]] = reset_qn[r] ^ reset_place[r][0];
    end

    for (int t = 0; t < flush_cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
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
        if (unknown_chain[p][k]) begin
          x_chain_unknowns[kind]++;
        end
        else if (place_number[i] <= part_length[p][k]) begin
          plain_unknowns[p][kind]++;
        end
        else begin
          plain_unknowns[PARTS][kind]++;
        end
        if (x_check != 0 && held_shown[kind] < 3) begin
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
  // Bits before the chain length carry what the chain held and must be
  // known; the rest must be the pattern, with the chain's parity.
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
      if ($isunknown(value)) begin
        unknowns[p][k][kind]++;
      end
      else if (t >= total && value !== (pattern[k][t - total] ^ parity[p][k])) begin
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

    capture(1, CAPTURE1, "after one capture pulse");
    check_masks("in capture");
    flush(part * 3 + 2);
    for (int k = 0; k < CHAINS; k++) begin
      check_chain(part, k, CAPTURE1);
    end
    progress($sformatf("partition %0d after one capture pulse", part));

    capture(2, CAPTURE2, "after two capture pulses");
    check_masks("in capture");
    flush(part * 3 + 3);
    for (int k = 0; k < CHAINS; k++) begin
      check_chain(part, k, CAPTURE2);
    end
    progress($sformatf("partition %0d after two capture pulses", part));
  endtask

  // Observe every chain at once through the compactor
  // All 64 masks stay open through both captures, X chains included.
  task automatic run_compactor();
    bit [CHAINS-1:0] wanted [PARTS];
    foreach (wanted[p]) begin
      wanted[p] = '1;
    end
    load_masks(wanted);
    flush(101);
    check_compactor(COMPACTOR);
    progress("all 64 chains observed through the compactor");

    capture(1, CAPTURE1, "after one capture pulse, all masks open");
    check_masks("in capture");
    flush(103);
    check_compactor(OPEN1);
    progress("all masks open, after one capture pulse");

    capture(2, CAPTURE2, "after two capture pulses, all masks open");
    check_masks("in capture");
    flush(104);
    check_compactor(OPEN2);
    progress("all masks open, after two capture pulses");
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
    string channel_names [CHANNEL_KINDS] = '{"compactor", "open1", "open2"};
    int x_checks [CHANNEL_KINDS] = '{COMPACTION, X_ONE_PULSE, X_TWO_PULSES};
    int unload_checks [KINDS] = '{CHAIN_UNLOADS, X_ONE_PULSE, X_TWO_PULSES, CHAIN_UNLOADS};
    string line;
    int chain_errors;
    int flop_errors;
    int channel_mismatches_seen;
    int channel_unknowns_seen [CHANNEL_KINDS];
    $display("summary: chain, channel, length, parity, X; per unload: length seen/mismatches/unknowns; flops holding X after 1 and 2 capture pulses; X-chain flops that lost their load in capture; misplaced flops; flops off by a place after capture; stray bits");
    for (int p = 0; p < PARTS; p++) begin
      for (int k = 0; k < CHAINS; k++) begin
        chain_errors = stray_bits[p][k] + misplaced[p][k] + slipped[p][k];
        errors[CHAIN_UNLOADS] += stray_bits[p][k];
        errors[FLOP_PLACES] += misplaced[p][k];
        errors[FIRST_SHIFT] += slipped[p][k];
        line = "";
        for (int kind = 0; kind < KINDS; kind++) begin
          if (kind == ALONE && alone == 0) begin
            continue;
          end
          if (!checked[p][k][kind] || seen_length[p][k][kind] != length[p][k]) begin
            errors[CHAIN_UNLOADS]++;
            chain_errors++;
          end
          errors[CHAIN_UNLOADS] += mismatches[p][k][kind];
          errors[unload_checks[kind]] += unknowns[p][k][kind];
          chain_errors += mismatches[p][k][kind] + unknowns[p][k][kind];
          line = {line, $sformatf(" %s %0d/%0d/%0d", names[kind], seen_length[p][k][kind],
                                  mismatches[p][k][kind], unknowns[p][k][kind])};
        end
        if (x_check != 0) begin
          flop_errors = held_unknowns[p][k][CAPTURE1] + held_unknowns[p][k][CAPTURE2] + changed[p][k];
          errors[X_ONE_PULSE] += held_unknowns[p][k][CAPTURE1];
          errors[X_TWO_PULSES] += held_unknowns[p][k][CAPTURE2];
          errors[X_CHAINS_HELD] += changed[p][k];
          chain_errors += flop_errors;
        end
        $display("chain %0d.%0d channel %0d length %0d (%0d + %0d) parity %0d %s |%s | held X %0d %0d | changed %0d | misplaced %0d | slipped %0d | stray %0d | %s",
                 p, k, channel[p][k], length[p][k], part_length[p][k], segment_length[p][k], parity[p][k],
                 unknown_chain[p][k] ? "X" : "-", line, held_unknowns[p][k][CAPTURE1],
                 held_unknowns[p][k][CAPTURE2], changed[p][k], misplaced[p][k], slipped[p][k], stray_bits[p][k],
                 (chain_errors == 0) ? "ok" : "FAIL");
      end
    end

    for (int kind = 0; kind < CHANNEL_KINDS; kind++) begin
      line = "";
      channel_mismatches_seen = channel_checked[kind] ? 0 : 1;
      channel_unknowns_seen[kind] = 0;
      for (int c = 0; c < CHAINS; c++) begin
        line = {line, $sformatf(" %0d/%0d", channel_mismatches[kind][c], channel_unknowns[kind][c])};
        channel_mismatches_seen += channel_mismatches[kind][c];
        channel_unknowns_seen[kind] += channel_unknowns[kind][c];
      end
      errors[COMPACTION] += channel_mismatches_seen;
      errors[x_checks[kind]] += channel_unknowns_seen[kind];
      $display("channels %s mismatches/unknowns by channel:%s | %s", channel_names[kind], line,
               (channel_mismatches_seen + channel_unknowns_seen[kind] == 0) ? "ok" : "FAIL");
    end

    // Count the unknowns that capture left, by partition and in the top
    for (int kind = CAPTURE1; kind <= CAPTURE2; kind++) begin
      $display("unknowns after %s: plain chain flops in u_part0 %0d, u_part1 %0d, u_part2 %0d, u_part3 %0d, top %0d; X chain flops %0d",
               (kind == CAPTURE1) ? "one capture pulse" : "two capture pulses", plain_unknowns[0][kind],
               plain_unknowns[1][kind], plain_unknowns[2][kind], plain_unknowns[3][kind], plain_unknowns[PARTS][kind],
               x_chain_unknowns[kind]);
    end

    // Show that the unknowns were there to be kept out
    // A capture without unknown SRAM data would pass for any hold.
    if (x_check != 0) begin
      $display("unknowns at capture: SRAM read data of %0d macros sampled at %0d pulses, %0d times not all unknown; X-chain flops with unknown data %0d to %0d of %0d",
               MACRO_COUNT, source_pulses, known_macros, data_unknown_least, data_unknown_most, X_CHAIN_COUNT);
      errors[SRAM_UNKNOWN] += known_macros;
      if (source_pulses == 0 || MACRO_COUNT == 0) begin
        fail(SRAM_UNKNOWN, "no SRAM read data was sampled in capture, so the X checks proved nothing");
      end
      if (data_unknown_least <= 0) begin
        fail(SRAM_UNKNOWN, "at some capture pulse no X-chain flop had unknown data, so that capture proved nothing");
      end
    end

    // Name the pattern types that run without masks
    line = "";
    for (int kind = OPEN1; kind <= OPEN2; kind++) begin
      line = {line, (kind == OPEN1) ? "one-pulse capture " : ", two-pulse capture ",
              (channel_checked[kind] && channel_unknowns_seen[kind] == 0) ? "needs no mask" : "needs masks",
              $sformatf(" (%0d unknown bits at scan_out with all 64 masks open)", channel_unknowns_seen[kind])};
    end
    $display("masks: after a shift with SRAM data unknown, %s; the masks serve to observe one partition alone (%0d runs) or one chain alone (%0d runs)",
             line, PARTS, (alone != 0) ? PARTS * CHAINS : 0);
  endtask

  // Print the verdict of every check
  task automatic judge();
    string check_names [CHECKS] = '{"channel map", "mask hold", "chain unloads", "flop places", "first shift after capture",
                                    "compaction", "X after one capture pulse", "X after two capture pulses",
                                    "X chains held through capture", "unknown SRAM data at capture", "hold flags"};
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
    check_holds();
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

    // Fill every chain once, so that no unload shows the power-up unknowns
    flush(0);
    progress("every chain filled after power-up");

    // Observe one partition at a time
    for (int p = 0; p < PARTS; p++) begin
      run_partition(p);
    end

    // Observe through the compactor
    run_compactor();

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
