// Order table lookup and update
module cab_order_table (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic scan_en,
  input  logic event_valid,
  input  logic [1:0] event_op,
  input  logic [11:0] event_id,
  input  logic [3:0] event_instr,
  input  logic event_side,
  input  logic [13:0] event_tick,
  input  logic [19:0] event_quantity,
  input  logic [15:0] enable,
  input  logic [15:0][13:0] base,
  output logic [1:0] table_ce,
  output logic [1:0] table_we,
  output logic [10:0] table_addr,
  output logic [38:0] table_wdata,
  input  logic [38:0] table_rdata0,
  input  logic [38:0] table_rdata1,
  output logic clear_busy,
  output logic decide_accept,
  output logic [3:0] decide_instr,
  output logic decide_side,
  output logic [13:0] decide_tick,
  output logic [13:0] decide_base,
  output logic [20:0] decide_change,
  output logic count_accept,
  output logic [6:0] count_reject,
  output logic resting_inc,
  output logic resting_dec,
  output logic [3:0] resting_instr
);

  import cab_pkg::*;

  typedef struct packed {
    logic [3:0] instr;
    logic side;
    logic [13:0] tick;
    logic [19:0] quantity;
  } entry_t;

  typedef struct packed {
    logic [1:0] op;
    logic [11:0] id;
    logic [3:0] instr;
    logic side;
    logic [13:0] tick;
    logic [19:0] quantity;
  } event_t;

  logic clear_active;
  logic [10:0] clear_row;
  logic read_valid;
  logic lookup_valid;
  event_t lookup_event;
  logic [38:0] read_word;
  logic forward;
  logic forward_next;
  entry_t entry;
  logic lookup_add;
  logic [3:0] target_instr;
  logic decide_valid;
  logic [1:0] decide_op;
  logic [11:0] decide_id;
  logic [19:0] decide_quantity;
  logic [19:0] stored_quantity;
  logic read_hold;
  logic entry_clock;
  logic used;
  logic [NUM_REJECT-1:0] reason;
  logic [NUM_REJECT-1:0] reject_first;
  logic found_reason;
  logic [20:0] change;
  entry_t new_entry;
  logic write_valid;
  logic [11:0] write_id;
  entry_t write_entry;

  // Clear every row of both banks after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_row <= '0;
    end else if (clear_active) begin
      clear_row <= clear_row + 11'd1;
      if (clear_row == '1) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clear_busy = clear_active;

  // Drive the banks
  // Reads and writes take alternate cycles, since events enter on one slot
  // phase only and each write trails its read by three cycles.
  assign read_valid = event_valid & !clear_active;

  always_comb begin
    table_ce = '0;
    table_we = '0;
    table_addr = event_id[11:1];
    table_wdata = write_entry;
    if (clear_active) begin
      table_ce = 2'b11;
      table_we = 2'b11;
      table_addr = clear_row;
      table_wdata = '0;
    end else if (write_valid) begin
      table_ce[write_id[0]] = 1'b1;
      table_we[write_id[0]] = 1'b1;
      table_addr = write_id[11:1];
    end else if (read_valid) begin
      table_ce[event_id[0]] = 1'b1;
    end
  end

  // Hold the event during the read
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_event <= {event_op, event_id, event_instr, event_side, event_tick, event_quantity};
  end

  // Pick the bank and forward the previous write
  // The match is found a cycle early, between the event in the decision
  // stage and the next one in the ingress register, so that the select
  // leaves a flop.
  assign forward_next = decide_accept & (decide_id == event_id);

  always_ff @(posedge clk) begin
    if (rst) begin
      forward <= 1'b0;
    end else begin
      forward <= forward_next;
    end
  end

  assign read_word = lookup_event.id[0] ? table_rdata1 : table_rdata0;
  assign entry = forward ? write_entry : entry_t'(read_word);

  // Take the target from the event for an add, else from the entry
  assign lookup_add = lookup_event.op == OP_ADD;
  assign target_instr = lookup_add ? lookup_event.instr : entry.instr;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= lookup_valid;
    end
  end

  // Read the collar base a cycle before dispatch to shorten that cycle.
  // A base write lands only while its instrument is disabled, so an event
  // that read the old base is rejected anyway.
  always_ff @(posedge clk) begin
    decide_op <= lookup_event.op;
    decide_id <= lookup_event.id;
    decide_quantity <= lookup_event.quantity;
  end

  // Hold the registers that take read data in a capture after a shift
  // The flag stays off the chains, sets in every shift cycle and clears
  // only at a reset. Its gate then keeps their scan load through capture,
  // so unknown SRAM data never enters the logic.
  always_ff @(posedge clk) begin
    if (test_mode & scan_en) begin
      read_hold <= 1'b1;
    end else if (rst) begin
      read_hold <= 1'b0;
    end
  end

  cab_clock_gate u_entry_gate (
    .clk(clk),
    .enable(!read_hold),
    .test_enable(scan_en),
    .gclk(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    stored_quantity <= entry.quantity;
    decide_instr <= target_instr;
    decide_side <= lookup_add ? lookup_event.side : entry.side;
    decide_tick <= lookup_add ? lookup_event.tick : entry.tick;
    decide_base <= base[target_instr];
  end

  // Check the reject reasons
  assign used = stored_quantity != '0;

  assign reason[REJ_RESERVED] = decide_op == OP_RESERVED;
  assign reason[REJ_ADD_ZERO] = decide_op == OP_ADD && decide_quantity == '0;
  assign reason[REJ_ADD_USED] = decide_op == OP_ADD && used;
  assign reason[REJ_CANCEL_FREE] = decide_op == OP_CANCEL && !used;
  assign reason[REJ_MODIFY_FREE] = decide_op == OP_MODIFY && !used;
  assign reason[REJ_MODIFY_ZERO] = decide_op == OP_MODIFY && decide_quantity == '0;
  assign reason[REJ_DISABLED] = !enable[decide_instr] || 5'(decide_instr) >= 5'(NUM_INSTR);

  // Keep the first reason only
  always_comb begin
    reject_first = '0;
    found_reason = 1'b0;
    for (int k = 0; k < NUM_REJECT; k++) begin
      if (reason[k] && !found_reason) begin
        reject_first[k] = 1'b1;
        found_reason = 1'b1;
      end
    end
  end

  assign decide_accept = decide_valid & !found_reason;

  // Form the change and the new entry
  always_comb begin
    change = 21'(decide_quantity);
    new_entry = '{instr: decide_instr, side: decide_side, tick: decide_tick, quantity: decide_quantity};
    if (decide_op == OP_CANCEL) begin
      change = -21'(stored_quantity);
      new_entry = '0;
    end else if (decide_op == OP_MODIFY) begin
      change = 21'(decide_quantity) - 21'(stored_quantity);
    end
  end

  assign decide_change = change;

  // Decision register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      count_accept <= 1'b0;
      count_reject <= '0;
      resting_inc <= 1'b0;
      resting_dec <= 1'b0;
    end else begin
      write_valid <= decide_accept;
      count_accept <= decide_accept;
      count_reject <= decide_valid ? reject_first : '0;
      resting_inc <= decide_accept & (decide_op == OP_ADD);
      resting_dec <= decide_accept & (decide_op == OP_CANCEL);
    end
  end

  always_ff @(posedge clk) begin
    write_id <= decide_id;
    write_entry <= new_entry;
    resting_instr <= decide_instr;
  end

endmodule
