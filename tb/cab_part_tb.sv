// Partition testbench
`timescale 1ns / 1ps

module cab_part_tb;

  // Sizes
  localparam int INSTRUMENTS = cab_pkg::INSTR_PER_PART;
  localparam int TICKS = 256;
  localparam int CLEAR_CYCLES = cab_pkg::LEVEL3_ROWS;
  localparam int CREDITS = cab_pkg::PART_QUEUE_DEPTH;

  // Latency in edges, from the edge that takes upd_valid into the input
  // register to the edge that raises res_valid (edges 6 and 22 of the
  // latency table)
  localparam int LATENCY = 16;

  // Stimulus limits
  localparam longint MAX_CHANGE = 64'd1048575;
  localparam longint BOOK_LIMIT = 64'd4200000000;
  localparam longint LARGE_SUM = 64'd2097152;
  localparam longint HIGH_SUM = 64'd2147483648;
  localparam int MIN_RESET_CYCLES = 7;
  localparam int MAX_ERRORS = 10;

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

  // Event and result records
  typedef struct {
    int instr;
    int offset;
    bit side;
    longint change;
    longint arrive;
    int tag;
  } update_t;

  typedef struct {
    longint due;
    longint arrive;
    bit optional;
    bit uncontended;
    int tag;
    int instr;
    bit found;
    int offset;
    longint volume;
    longint imbalance;
    bit side;
  } result_t;

  // Run settings
  string test_name = "random";
  int seed = 1;
  real period_ns = 1.176;
  longint max_edges = 200000;

  // Books at issue (model) and at send (stimulus)
  longint model_bid [INSTRUMENTS][TICKS];
  longint model_ask [INSTRUMENTS][TICKS];
  longint plan_bid [INSTRUMENTS][TICKS];
  longint plan_ask [INSTRUMENTS][TICKS];

  // Partition state as the specification predicts it
  update_t pending [$];
  result_t expected [$];
  update_t driven;
  longint edge_index = 0;
  longint last_issue = -1000;
  longint clear_low_at = 0;
  longint hold_exempt_until = 0;
  bit reset_seen = 1'b0;
  bit reset_active = 1'b0;
  longint unjudged_edge = -1;
  bit credit_expected = 1'b0;
  logic [75:0] held_data = '0;

  // Top side
  int credits = 0;
  bit busy_seen = 1'b1;
  longint last_send_edge = -1000;
  int next_tag = 0;

  // Tallies
  int errors = 0;
  int sent_count = 0;
  int result_count = 0;
  int uncontended_count = 0;
  int contended_count = 0;
  int latency_max = 0;
  int latency_by_tag [16];
  int reset_count = 0;

  // Clock from the run's period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // End the run with its verdict
  function automatic void finish_run();
    $display("summary: %0d events, %0d results, %0d resets, %0d errors, edge %0d",
             sent_count, result_count, reset_count, errors, edge_index);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Report a mismatch
  function automatic void fail(string text);
    errors++;
    $display("ERROR edge %0d: %s", edge_index, text);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  // Compute a result from one book
  // Try every tick, so that the rule is applied as written and not through
  // the running sums that the descent relies on.
  function automatic result_t compute(input int instr);
    result_t result;
    longint bid_at_or_above [TICKS + 1];
    longint ask_below;
    longint ask_at_or_below_best;
    int best;
    bid_at_or_above[TICKS] = 0;
    for (int tick = TICKS - 1; tick >= 0; tick--) begin
      bid_at_or_above[tick] = bid_at_or_above[tick + 1] + model_bid[instr][tick];
    end
    ask_below = 0;
    best = 0;
    ask_at_or_below_best = 0;
    for (int tick = 0; tick < TICKS; tick++) begin
      if (ask_below <= bid_at_or_above[tick]) begin
        best = tick;
        ask_at_or_below_best = ask_below + model_ask[instr][tick];
      end
      ask_below = ask_below + model_ask[instr][tick];
    end
    result = '{default: 0};
    result.instr = instr;
    result.offset = best;
    if (ask_at_or_below_best < bid_at_or_above[best]) begin
      result.volume = ask_at_or_below_best;
      result.imbalance = bid_at_or_above[best] - ask_at_or_below_best;
      result.side = 1'b1;
    end else begin
      result.volume = bid_at_or_above[best];
      result.imbalance = ask_at_or_below_best - bid_at_or_above[best];
      result.side = 1'b0;
    end
    result.found = result.volume > 0;
    return result;
  endfunction

  // Check the model on worked cases
  function automatic void check_model_case(string name, int offset, longint volume,
                                           longint imbalance, bit side);
    result_t result;
    result = compute(0);
    if (result.offset != offset || result.volume != volume || result.imbalance != imbalance
        || result.side != side || result.found != (volume > 0)) begin
      fail($sformatf("model case %s gives p* %0d volume %0d imbalance %0d side %0d",
                     name, result.offset, result.volume, result.imbalance, result.side));
    end
  endfunction

  function automatic void clear_model();
    for (int instr = 0; instr < INSTRUMENTS; instr++) begin
      for (int tick = 0; tick < TICKS; tick++) begin
        model_bid[instr][tick] = 0;
        model_ask[instr][tick] = 0;
        plan_bid[instr][tick] = 0;
        plan_ask[instr][tick] = 0;
      end
    end
  endfunction

  function automatic void check_model();
    clear_model();
    check_model_case("empty", 255, 0, 0, 1'b0);
    model_bid[0][10] = 100;
    model_ask[0][5] = 60;
    check_model_case("crossed", 10, 60, 40, 1'b1);
    clear_model();
    model_ask[0][200] = 50;
    check_model_case("ask only", 200, 0, 50, 1'b0);
    clear_model();
    model_bid[0][100] = 30;
    model_ask[0][100] = 30;
    check_model_case("balanced", 100, 30, 0, 1'b0);
    model_ask[0][90] = 45;
    check_model_case("ask surplus", 90, 30, 15, 1'b0);
    clear_model();
    $display("model: worked cases checked");
  endfunction

  // Sum of one side of a book
  function automatic longint plan_total(int instr, bit side);
    longint total;
    total = 0;
    for (int tick = 0; tick < TICKS; tick++) begin
      total += side ? plan_bid[instr][tick] : plan_ask[instr][tick];
    end
    return total;
  endfunction

  function automatic longint plan_at(int instr, int offset, bit side);
    return side ? plan_bid[instr][offset] : plan_ask[instr][offset];
  endfunction

  // Keep every tick at zero or above and every side below 2^32
  function automatic longint legal_change(int instr, int offset, bit side, longint change);
    longint now;
    now = plan_at(instr, offset, side);
    if (change > MAX_CHANGE) begin
      change = MAX_CHANGE;
    end
    if (change < -now) begin
      change = -now;
    end
    if (change < -MAX_CHANGE) begin
      change = -MAX_CHANGE;
    end
    if (change > 0 && plan_total(instr, side) + change > BOOK_LIMIT) begin
      change = -now;
      if (change < -MAX_CHANGE) begin
        change = -MAX_CHANGE;
      end
    end
    return change;
  endfunction

  // Draw a change of any kind
  function automatic longint random_change(int instr, int offset, bit side);
    int kind;
    longint now;
    longint change;
    kind = $urandom_range(99);
    now = plan_at(instr, offset, side);
    if (kind < 8) begin
      change = 0;
    end else if (kind < 45) begin
      change = $urandom_range(1000, 1);
    end else if (kind < 65) begin
      change = $urandom_range(MAX_CHANGE, 1);
    end else if (kind < 90) begin
      change = -longint'($urandom_range(int'(now > MAX_CHANGE ? MAX_CHANGE : now)));
    end else begin
      change = -now;
    end
    return legal_change(instr, offset, side, change);
  endfunction

  function automatic int random_offset();
    int kind;
    kind = $urandom_range(99);
    if (kind < 8) begin
      return 0;
    end else if (kind < 16) begin
      return 255;
    end else if (kind < 50) begin
      return $urandom_range(159, 96);
    end
    return $urandom_range(255);
  endfunction

  function automatic int random_gap();
    int kind;
    kind = $urandom_range(99);
    if (kind < 25) begin
      return 1;
    end else if (kind < 35) begin
      return 2;
    end else if (kind < 60) begin
      return 3;
    end else if (kind < 85) begin
      return $urandom_range(7, 4);
    end
    return $urandom_range(30, 8);
  endfunction

  // Issue one event into the model
  function automatic void issue(update_t update);
    result_t result;
    if (update.side) begin
      model_bid[update.instr][update.offset] += update.change;
    end else begin
      model_ask[update.instr][update.offset] += update.change;
    end
    result = compute(update.instr);
    result.due = edge_index + LATENCY - 1;
    result.arrive = update.arrive;
    result.uncontended = edge_index == update.arrive + 1;
    result.tag = update.tag;
    expected.push_back(result);
    credit_expected = 1'b1;
    last_issue = edge_index;
  endfunction

  // Advance the model at a clock edge
  // An event issues at the edge after the one that takes it into the input
  // register, oldest first, when the previous issue was exactly 3 edges
  // earlier or at least 6.
  function automatic void model_edge();
    result_t kept [$];
    longint since;
    credit_expected = 1'b0;
    if (rst) begin
      if (!reset_active) begin
        foreach (expected[index]) begin
          if (expected[index].due == edge_index) begin
            kept.push_back(expected[index]);
            kept[kept.size() - 1].optional = 1'b1;
          end
        end
        expected = kept;
        reset_count++;
      end else begin
        expected.delete();
      end
      pending.delete();
      for (int instr = 0; instr < INSTRUMENTS; instr++) begin
        for (int tick = 0; tick < TICKS; tick++) begin
          model_bid[instr][tick] = 0;
          model_ask[instr][tick] = 0;
          plan_bid[instr][tick] = 0;
          plan_ask[instr][tick] = 0;
        end
      end
      if (!reset_seen) begin
        unjudged_edge = edge_index;
      end
      last_issue = -1000;
      clear_low_at = edge_index + 1 + CLEAR_CYCLES;
      hold_exempt_until = edge_index + 1;
      credits = CREDITS;
      reset_seen = 1'b1;
      reset_active = 1'b1;
      return;
    end
    reset_active = 1'b0;
    since = edge_index - last_issue;
    if (pending.size() != 0 && pending[0].arrive < edge_index && (since == 3 || since >= 6)) begin
      issue(pending.pop_front());
    end
    if (upd_valid) begin
      driven.arrive = edge_index;
      pending.push_back(driven);
    end
  endfunction

  // Check the outputs after an edge
  function automatic void check_outputs();
    logic [75:0] data;
    bit due;
    result_t result;
    int latency;
    data = {res_instr, res_found, res_offset, res_volume, res_imbalance, res_side};
    if (!reset_seen) begin
      return;
    end

    // Clearing flag
    // Expect it from the first edge that samples rst high until one row per
    // edge has been cleared after the first edge that samples it low.
    if (clear_busy !== (edge_index < clear_low_at)) begin
      fail($sformatf("clear_busy %b, expected %b (clearing ends at edge %0d)",
                     clear_busy, edge_index < clear_low_at, clear_low_at));
    end
    busy_seen = clear_busy !== 1'b0;

    // Credit pulse at each issue edge
    if (upd_credit !== credit_expected) begin
      fail($sformatf("upd_credit %b, expected %b", upd_credit, credit_expected));
    end
    if (upd_credit === 1'b1) begin
      credits++;
      if (credits > CREDITS) begin
        fail("credit returned beyond the four entries");
      end
    end

    // Results in issue order
    due = expected.size() != 0 && expected[0].due == edge_index;
    if (expected.size() != 0 && expected[0].due < edge_index) begin
      fail("expected result missed its edge");
      void'(expected.pop_front());
    end
    // Judge res_valid from the second edge of the first reset, since the
    // edge that first samples rst may still move a pipeline of any state.
    if (edge_index == unjudged_edge) begin
      due = 1'b0;
    end else if (res_valid === 1'b1) begin
      if (!due) begin
        fail($sformatf("unexpected result instr %0d offset %0d", res_instr, res_offset));
      end else begin
        result = expected.pop_front();
        latency = int'(edge_index - result.arrive);
        result_count++;
        if (res_instr != 2'(result.instr) || res_found != result.found
            || res_offset != 8'(result.offset) || longint'(res_volume) != result.volume
            || longint'(res_imbalance) != result.imbalance || res_side != result.side) begin
          fail($sformatf({"result instr %0d found %0d p* %0d volume %0d imbalance %0d side %0d,",
                          " expected instr %0d found %0d p* %0d volume %0d imbalance %0d side %0d"},
                         res_instr, res_found, res_offset, res_volume, res_imbalance, res_side,
                         result.instr, result.found, result.offset, result.volume,
                         result.imbalance, result.side));
        end
        if (result.uncontended) begin
          uncontended_count++;
          if (latency != LATENCY) begin
            fail($sformatf("uncontended latency %0d", latency));
          end
        end else begin
          contended_count++;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (result.tag > 0 && result.tag < 16) begin
          latency_by_tag[result.tag] = latency;
        end
      end
    end else if (res_valid === 1'b0) begin
      if (due) begin
        result = expected.pop_front();
        if (!result.optional) begin
          fail($sformatf("missing result for instr %0d", result.instr));
        end
      end
    end else begin
      fail("res_valid unknown");
    end

    // Data held while not valid
    // Let the data change up to the edge after rst, since the partition
    // registers rst before its output registers take it.
    if (res_valid !== 1'b1 && edge_index > hold_exempt_until && data !== held_data) begin
      fail($sformatf("res_* data changed while res_valid low (offset %0d to %0d)",
                     held_data[72:65], data[72:65]));
    end
    held_data = data;
  endfunction

  // One clock edge
  task automatic tick();
    @(posedge clk);
    edge_index++;
    model_edge();
    @(negedge clk);
    check_outputs();
    if (edge_index > max_edges) begin
      fail("watchdog: run exceeded its edge budget");
      finish_run();
    end
  endtask

  // Idle edge with changing payload
  task automatic idle();
    upd_valid = 1'b0;
    upd_instr = 2'($urandom());
    upd_offset = 8'($urandom());
    upd_side = 1'($urandom());
    upd_change = 21'($urandom());
    tick();
  endtask

  // Send one event as the top does
  // The top sends only with a credit and never while clear_busy is high.
  task automatic send(input int instr, input int offset, input bit side, input longint change,
                      input int gap, input int tag = 0);
    int waited;
    waited = 0;
    while (edge_index + 1 - last_send_edge < gap || credits == 0 || busy_seen || rst) begin
      idle();
      waited++;
      if (waited > 4 * CLEAR_CYCLES + 100) begin
        fail("no credit or clearing never ends");
        finish_run();
      end
    end
    driven.instr = instr;
    driven.offset = offset;
    driven.side = side;
    driven.change = change;
    driven.tag = tag;
    upd_valid = 1'b1;
    upd_instr = 2'(instr);
    upd_offset = 8'(offset);
    upd_side = side;
    upd_change = 21'(change);
    credits--;
    if (side) begin
      plan_bid[instr][offset] += change;
    end else begin
      plan_ask[instr][offset] += change;
    end
    sent_count++;
    tick();
    last_send_edge = edge_index;
    upd_valid = 1'b0;
  endtask

  task automatic send_random(input int instr, input int offset, input int gap,
                             input int tag = 0);
    bit side;
    side = 1'($urandom());
    send(instr, offset, side, random_change(instr, offset, side), gap, tag);
  endtask

  // Wait for every result and credit
  task automatic drain();
    int waited;
    waited = 0;
    while (pending.size() != 0 || expected.size() != 0 || credits != CREDITS) begin
      idle();
      waited++;
      if (waited > 200) begin
        fail($sformatf("drain: %0d waiting, %0d results, %0d credits",
                       pending.size(), expected.size(), credits));
        finish_run();
      end
    end
    repeat (8) begin
      idle();
    end
  endtask

  // Hold rst for a number of edges
  task automatic apply_reset(input int cycles);
    upd_valid = 1'b0;
    rst = 1'b1;
    repeat (cycles) begin
      tick();
    end
    rst = 1'b0;
  endtask

  task automatic wait_clear();
    while (busy_seen || rst) begin
      idle();
    end
  endtask

  // Fill every used row of every level with large volumes
  // A bid and an ask land in each level 3 row, so every row of every level
  // and every root lane holds both sides.
  task automatic fill_rows();
    int order [$];
    int row;
    int offset;
    for (int index = 0; index < INSTRUMENTS * 64 * 2; index++) begin
      order.push_back(index);
    end
    order.shuffle();
    foreach (order[index]) begin
      row = order[index] / 2;
      offset = (row % 64) * 4 + $urandom_range(3);
      send(row / 64, offset, 1'(order[index] % 2),
           legal_change(row / 64, offset, 1'(order[index] % 2),
                        longint'($urandom_range(MAX_CHANGE, MAX_CHANGE / 2))),
           $urandom_range(3, 1));
    end
    for (int instr = 0; instr < INSTRUMENTS; instr++) begin
      for (int group = 0; group < 64; group++) begin
        longint bid_sum;
        longint ask_sum;
        bid_sum = 0;
        ask_sum = 0;
        for (int lane = 0; lane < 4; lane++) begin
          bid_sum += plan_bid[instr][group * 4 + lane];
          ask_sum += plan_ask[instr][group * 4 + lane];
        end
        if (bid_sum == 0 || ask_sum == 0) begin
          fail($sformatf("stimulus left row %0d of instrument %0d empty", group, instr));
        end
      end
    end
  endtask

  // Visit every tick with the descent
  // Asks placed from the top tick down move p* onto each new tick in turn,
  // so the descent and the update read every row of every level, and a row
  // that kept data across the reset changes the result.
  task automatic sweep_ticks();
    for (int instr = INSTRUMENTS - 1; instr >= 0; instr--) begin
      for (int tick = TICKS - 1; tick >= 0; tick--) begin
        send(instr, tick, 1'b0, longint'($urandom_range(16, 1)), ($urandom_range(3) == 0) ? 1 : 3);
      end
    end
  endtask

  // Traffic with random spacing
  task automatic random_traffic(input int count);
    int instr;
    for (int index = 0; index < count; index++) begin
      instr = $urandom_range(INSTRUMENTS - 1);
      send_random(instr, random_offset(), random_gap());
    end
  endtask

  // Predict the next edge
  function automatic bit issue_next();
    longint since;
    since = edge_index + 1 - last_issue;
    return pending.size() != 0 && pending[0].arrive <= edge_index && (since == 3 || since >= 6);
  endfunction

  function automatic bit result_next();
    return expected.size() != 0 && expected[0].due == edge_index + 1;
  endfunction

  // Reset while events wait and results are in flight
  // The first reset edge is aimed at an issue (aim 1), at a result (aim 2)
  // or at a random edge (aim 0).
  task automatic reset_in_traffic(input int cycles, input int aim);
    int waited;
    for (int index = 0; index < CREDITS; index++) begin
      send_random($urandom_range(INSTRUMENTS - 1), random_offset(), 1);
    end
    if (aim == 0) begin
      repeat ($urandom_range(12)) begin
        idle();
      end
    end else begin
      waited = 0;
      while (waited < 40 && !(aim == 1 ? issue_next() : result_next())) begin
        idle();
        waited++;
      end
      if (waited >= 40) begin
        fail("no issue or result to aim the reset at");
      end
    end
    $display("reset at edge %0d for %0d edges, issue %0d, result %0d, %0d waiting, %0d in flight",
             edge_index + 1, cycles, issue_next(), result_next(), pending.size(), expected.size());
    apply_reset(cycles);
  endtask

  // Isolated events and pairs at every spacing
  task automatic test_latency();
    $display("phase isolated: events on an idle partition");
    for (int index = 0; index < 200; index++) begin
      send_random($urandom_range(INSTRUMENTS - 1), random_offset(), 1);
      drain();
    end
    $display("uncontended latency %0d edges for %0d events (input register to res_valid)",
             LATENCY, uncontended_count);
    $display("phase spacing: pairs of events 1 to 7 edges apart");
    for (int gap = 1; gap <= 7; gap++) begin
      for (int repeat_index = 0; repeat_index < 10; repeat_index++) begin
        int instr;
        instr = $urandom_range(INSTRUMENTS - 1);
        send_random(instr, random_offset(), 1);
        send_random(($urandom_range(1) == 0) ? instr : $urandom_range(INSTRUMENTS - 1),
                    random_offset(), gap, gap);
        drain();
      end
      $display("second event %0d edges after the first: latency %0d", gap, latency_by_tag[gap]);
    end
  endtask

  // Back-to-back events on one tree word
  task automatic test_forward();
    int instr;
    int offset;
    int keep;
    int gap;
    int mode;
    instr = 0;
    offset = 128;
    for (int block = 0; block < 150; block++) begin
      mode = $urandom_range(3);
      for (int index = 0; index < 20; index++) begin
        keep = 2 * $urandom_range(4);
        if ($urandom_range(4) != 0) begin
          offset = ((offset >> (8 - keep)) << (8 - keep)) | ($urandom_range(255) & (255 >> keep));
        end else begin
          offset = $urandom_range(255);
        end
        if ($urandom_range(4) == 0) begin
          instr = $urandom_range(INSTRUMENTS - 1);
        end
        case (mode)
          0: gap = 3;
          1: gap = 1;
          2: gap = random_gap();
          default: gap = ($urandom_range(1) == 0) ? 3 : 6;
        endcase
        send_random(instr, offset, gap);
      end
      if (block % 30 == 29) begin
        $display("forward: %0d events, %0d results checked", sent_count, result_count);
      end
    end
  endtask

  // Large quantities
  task automatic test_large();
    int order [$];
    int instr;
    int offset;
    bit side;
    $display("phase fill: every tick above 2^21 on both sides of every instrument");
    for (int pass = 0; pass < 3; pass++) begin
      order.delete();
      for (int index = 0; index < INSTRUMENTS * TICKS * 2; index++) begin
        order.push_back(index);
      end
      order.shuffle();
      foreach (order[index]) begin
        instr = order[index] / (TICKS * 2);
        offset = (order[index] / 2) % TICKS;
        side = 1'(order[index] % 2);
        send(instr, offset, side,
             legal_change(instr, offset, side, MAX_CHANGE - longint'($urandom_range(4095))),
             ($urandom_range(2) == 0) ? 1 : 3);
      end
      $display("fill pass %0d: %0d events, %0d results checked", pass, sent_count, result_count);
    end
    for (int check_instr = 0; check_instr < INSTRUMENTS; check_instr++) begin
      for (int tick = 0; tick < TICKS; tick++) begin
        if (plan_bid[check_instr][tick] <= LARGE_SUM || plan_ask[check_instr][tick] <= LARGE_SUM) begin
          fail($sformatf("stimulus left tick %0d of instrument %0d below 2^21", tick, check_instr));
        end
      end
    end
    $display("phase high: one side of one instrument above 2^31");
    while (plan_total(0, 1'b1) <= HIGH_SUM) begin
      send(0, $urandom_range(255), 1'b1, MAX_CHANGE, ($urandom_range(1) == 0) ? 1 : 3);
    end
    instr = (INSTRUMENTS > 1) ? 1 : 0;
    while (plan_total(instr, 1'b0) <= HIGH_SUM) begin
      send(instr, $urandom_range(255), 1'b0, MAX_CHANGE, ($urandom_range(1) == 0) ? 1 : 3);
    end
    $display("phase cancel: large removals and random traffic");
    for (int index = 0; index < 1500; index++) begin
      instr = $urandom_range(INSTRUMENTS - 1);
      offset = $urandom_range(255);
      side = 1'($urandom());
      if ($urandom_range(3) == 0) begin
        send_random(instr, offset, random_gap());
      end else begin
        send(instr, offset, side, legal_change(instr, offset, side, -MAX_CHANGE), random_gap());
      end
    end
  endtask

  // Resets in mid-traffic over full trees
  task automatic test_reset();
    for (int round = 0; round < 3; round++) begin
      $display("round %0d: fill every row", round);
      fill_rows();
      random_traffic(100);
      reset_in_traffic((round == 0) ? MIN_RESET_CYCLES : $urandom_range(16, MIN_RESET_CYCLES),
                       (round + 1) % 3);
      if (round == 2) begin
        repeat ($urandom_range(CLEAR_CYCLES - 2, 2)) begin
          idle();
        end
        $display("reset again at edge %0d, during clearing", edge_index + 1);
        apply_reset(MIN_RESET_CYCLES);
      end
      $display("round %0d: sweep every tick from an empty book", round);
      sweep_ticks();
      random_traffic(200);
      $display("round %0d: %0d events, %0d results checked", round, sent_count, result_count);
    end
  endtask

  // Random traffic with resets
  task automatic test_random();
    for (int round = 0; round < 3; round++) begin
      random_traffic(1500);
      $display("random: %0d events, %0d results checked", sent_count, result_count);
      if (round < 2) begin
        reset_in_traffic($urandom_range(12, MIN_RESET_CYCLES), round + 1);
      end
    end
  endtask

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s seed %0d period %.3f ns, %0d instruments", test_name, seed, period_ns,
             INSTRUMENTS);
    for (int index = 0; index < 16; index++) begin
      latency_by_tag[index] = 0;
    end
    check_model();

    // Reset and clearing
    apply_reset(8);
    wait_clear();
    $display("clearing done at edge %0d", edge_index);

    case (test_name)
      "latency": test_latency();
      "forward": test_forward();
      "large": test_large();
      "reset": test_reset();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    $display("latency: %0d uncontended at %0d edges, %0d contended, longest %0d",
             uncontended_count, LATENCY, contended_count, latency_max);
    finish_run();
  end

endmodule
