// Call-auction book reference model
package cab_ref_pkg;

  localparam int INSTR_PER_PART = cab_pkg::INSTR_PER_PART;
  localparam int NUM_INSTR = 4 * INSTR_PER_PART;
  localparam int NUM_IDS = 4096;
  localparam int NUM_TICKS = 256;
  localparam int BASE_LIMIT = 16128;

  // Event outcomes
  localparam int ACCEPTED = -1;
  localparam int REJ_RESERVED = 0;
  localparam int REJ_ADD_ZERO = 1;
  localparam int REJ_ADD_USED = 2;
  localparam int REJ_CANCEL_FREE = 3;
  localparam int REJ_MODIFY_FREE = 4;
  localparam int REJ_MODIFY_ZERO = 5;
  localparam int REJ_DISABLED = 6;
  localparam int NUM_REJECT = 7;

  // Operations
  localparam bit [1:0] OP_RESERVED = 2'b00;
  localparam bit [1:0] OP_ADD = 2'b01;
  localparam bit [1:0] OP_CANCEL = 2'b10;
  localparam bit [1:0] OP_MODIFY = 2'b11;

  // Build an event word
  function automatic bit [63:0] make_event(bit [1:0] op, int id, int instrument, bit side,
                                            int tick, int quantity);
    bit [63:0] data;
    data = '0;
    data[63:62] = op;
    data[61:50] = id[11:0];
    data[49:46] = instrument[3:0];
    data[45] = side;
    data[44:31] = tick[13:0];
    data[30:11] = quantity[19:0];
    return data;
  endfunction

  // Build a message word
  function automatic bit [95:0] make_message(int instrument, bit found, bit side, bit [13:0] tick,
                                             bit [31:0] volume, bit [31:0] imbalance,
                                             bit [11:0] sequence_number);
    return {instrument[3:0], found, side, tick, volume, imbalance, sequence_number};
  endfunction

  // Print a message word
  function automatic string message_text(bit [95:0] data);
    return $sformatf("instr %0d found %0d side %0d tick %0d volume %0d imbalance %0d seq %0d",
                     data[95:92], data[91], data[90], data[89:76], data[75:44], data[43:12],
                     data[11:0]);
  endfunction

  class cab_ref_model;

    // Order table
    bit [3:0] entry_instrument [NUM_IDS];
    bit entry_side [NUM_IDS];
    bit [13:0] entry_tick [NUM_IDS];
    bit [19:0] entry_quantity [NUM_IDS];

    // Configuration
    bit [15:0] enable;
    bit [13:0] base [16];

    // Counters
    bit [31:0] accepted;
    bit [31:0] rejected [NUM_REJECT];
    bit [31:0] messages;
    bit [31:0] refused;
    bit [12:0] resting [16];

    // Books
    bit [31:0] bid_book [16][NUM_TICKS];
    bit [31:0] ask_book [16][NUM_TICKS];

    // Publish store
    bit stored_found [16];
    bit stored_side [16];
    bit [13:0] stored_tick [16];
    bit [31:0] stored_volume [16];
    bit [31:0] stored_imbalance [16];
    bit [11:0] stored_sequence [16];

    // Expected messages per instrument, with the acceptance cycle of their event
    bit [95:0] expected [16][$];
    longint expected_cycle [16][$];

    // Last result per instrument, published or not
    bit [95:0] last_result [16];

    function new();
      reset();
    endfunction

    // Core reset
    function void reset();
      for (int id = 0; id < NUM_IDS; id++) begin
        entry_instrument[id] = '0;
        entry_side[id] = 1'b0;
        entry_tick[id] = '0;
        entry_quantity[id] = '0;
      end
      enable = '0;
      accepted = '0;
      messages = '0;
      refused = '0;
      for (int reason = 0; reason < NUM_REJECT; reason++) begin
        rejected[reason] = '0;
      end
      for (int instrument = 0; instrument < 16; instrument++) begin
        base[instrument] = '0;
        resting[instrument] = '0;
        stored_found[instrument] = 1'b0;
        stored_side[instrument] = 1'b0;
        stored_tick[instrument] = '0;
        stored_volume[instrument] = '0;
        stored_imbalance[instrument] = '0;
        stored_sequence[instrument] = '0;
        last_result[instrument] = '0;
        expected[instrument].delete();
        expected_cycle[instrument].delete();
        for (int tick = 0; tick < NUM_TICKS; tick++) begin
          bid_book[instrument][tick] = '0;
          ask_book[instrument][tick] = '0;
        end
      end
    endfunction

    // Instrument usable for events
    function bit instrument_enabled(int instrument);
      return instrument < NUM_INSTR && enable[instrument];
    endfunction

    // Event outcome without applying it
    function int classify(bit [63:0] data);
      bit [1:0] op;
      int id;
      int instrument;
      int quantity;
      op = data[63:62];
      id = data[61:50];
      instrument = data[49:46];
      quantity = data[30:11];

      // Check in order of precedence
      if (op == OP_RESERVED) begin
        return REJ_RESERVED;
      end
      if (op == OP_ADD && quantity == 0) begin
        return REJ_ADD_ZERO;
      end
      if (op == OP_ADD && entry_quantity[id] != 0) begin
        return REJ_ADD_USED;
      end
      if (op == OP_CANCEL && entry_quantity[id] == 0) begin
        return REJ_CANCEL_FREE;
      end
      if (op == OP_MODIFY && entry_quantity[id] == 0) begin
        return REJ_MODIFY_FREE;
      end
      if (op == OP_MODIFY && quantity == 0) begin
        return REJ_MODIFY_ZERO;
      end
      if (op != OP_ADD) begin
        instrument = entry_instrument[id];
      end
      if (!instrument_enabled(instrument)) begin
        return REJ_DISABLED;
      end
      return ACCEPTED;
    endfunction

    // Apply one event; returns the outcome and queues any message
    function int process_event(bit [63:0] data, longint cycle = 0);
      int outcome;
      bit [1:0] op;
      int id;
      int instrument;
      bit side;
      int tick;
      int change;
      int offset;
      op = data[63:62];
      id = data[61:50];

      // Reject
      outcome = classify(data);
      if (outcome != ACCEPTED) begin
        rejected[outcome] += 1;
        return outcome;
      end

      // Table update and volume change
      if (op == OP_ADD) begin
        instrument = data[49:46];
        side = data[45];
        tick = data[44:31];
        change = data[30:11];
        entry_instrument[id] = instrument[3:0];
        entry_side[id] = side;
        entry_tick[id] = tick[13:0];
        entry_quantity[id] = data[30:11];
        resting[instrument] += 1;
      end
      else begin
        instrument = entry_instrument[id];
        side = entry_side[id];
        tick = entry_tick[id];
        if (op == OP_CANCEL) begin
          change = -int'(entry_quantity[id]);
          entry_quantity[id] = '0;
          resting[instrument] -= 1;
        end
        else begin
          change = int'(data[30:11]) - int'(entry_quantity[id]);
          entry_quantity[id] = data[30:11];
        end
      end
      accepted += 1;

      // Clamp to the collar
      offset = tick - int'(base[instrument]);
      if (offset > NUM_TICKS - 1) begin
        if (side) begin
          offset = NUM_TICKS - 1;
        end
        else begin
          change = 0;
        end
      end
      else if (offset < 0) begin
        if (!side) begin
          offset = 0;
        end
        else begin
          change = 0;
        end
      end

      // Update the book
      if (change != 0) begin
        if (side) begin
          bid_book[instrument][offset] += change;
        end
        else begin
          ask_book[instrument][offset] += change;
        end
      end

      // Price and publish
      publish(instrument, cycle);
      return outcome;
    endfunction

    // Result of one instrument from its book
    function void compute_result(int instrument, output bit found, output bit side,
                                 output bit [13:0] tick, output bit [31:0] volume,
                                 output bit [31:0] imbalance);
      longint bid_total;
      longint ask_below;
      longint bid_at_or_above;
      longint ask_at_or_below;
      longint bid_at_best;
      longint ask_at_best;
      longint smaller;
      int best;

      // Sum bids over the collar
      bid_total = 0;
      for (int t = 0; t < NUM_TICKS; t++) begin
        bid_total += bid_book[instrument][t];
      end

      // Find the highest tick with ask below it at most bid at or above it
      best = 0;
      ask_below = 0;
      bid_at_or_above = bid_total;
      for (int p = 0; p < NUM_TICKS; p++) begin
        if (ask_below <= bid_at_or_above) begin
          best = p;
          ask_at_best = ask_below + ask_book[instrument][p];
          bid_at_best = bid_at_or_above;
        end
        ask_below += ask_book[instrument][p];
        bid_at_or_above -= bid_book[instrument][p];
      end

      // Volume, imbalance and side at that tick
      ask_at_or_below = ask_at_best;
      smaller = (ask_at_or_below < bid_at_best) ? ask_at_or_below : bid_at_best;
      volume = smaller[31:0];
      found = smaller > 0;
      if (bid_at_best > ask_at_or_below) begin
        side = 1'b1;
        imbalance = 32'(bid_at_best - ask_at_or_below);
      end
      else begin
        side = 1'b0;
        imbalance = 32'(ask_at_or_below - bid_at_best);
      end
      tick = 14'(int'(base[instrument]) + best);
    endfunction

    // Compare with the publish store and queue a message on change
    function void publish(int instrument, longint cycle);
      bit found;
      bit side;
      bit [13:0] tick;
      bit [31:0] volume;
      bit [31:0] imbalance;
      compute_result(instrument, found, side, tick, volume, imbalance);
      last_result[instrument] = make_message(instrument, found, side, tick, volume, imbalance, 0);
      if (found == stored_found[instrument] && side == stored_side[instrument] &&
          tick == stored_tick[instrument] && volume == stored_volume[instrument] &&
          imbalance == stored_imbalance[instrument]) begin
        return;
      end
      stored_found[instrument] = found;
      stored_side[instrument] = side;
      stored_tick[instrument] = tick;
      stored_volume[instrument] = volume;
      stored_imbalance[instrument] = imbalance;
      stored_sequence[instrument] += 1;
      expected[instrument].push_back(make_message(instrument, found, side, tick, volume, imbalance,
                                                  stored_sequence[instrument]));
      expected_cycle[instrument].push_back(cycle);
    endfunction

    // Check one message taken from the port; returns an empty string when it matches
    function string check_message(bit [95:0] data, output longint cycle);
      int instrument;
      bit [95:0] wanted;
      instrument = data[95:92];
      cycle = 0;
      if (expected[instrument].size() == 0) begin
        return $sformatf("unexpected message (%s)", message_text(data));
      end
      wanted = expected[instrument].pop_front();
      cycle = expected_cycle[instrument].pop_front();
      messages += 1;
      if (wanted != data) begin
        return $sformatf("message (%s), expected (%s)", message_text(data), message_text(wanted));
      end
      return "";
    endfunction

    // Messages still expected
    function int pending(int instrument = -1);
      int total;
      if (instrument >= 0) begin
        return expected[instrument].size();
      end
      total = 0;
      for (int i = 0; i < 16; i++) begin
        total += expected[i].size();
      end
      return total;
    endfunction

    // Register read
    function bit [31:0] read_register(bit [11:0] address);
      bit [31:0] value;
      value = '0;
      if (address == 12'h000) begin
        value[0] = 1'b1;
        value[3:1] = INSTR_PER_PART[2:0];
      end
      else if (address == 12'h001) begin
        value[15:0] = enable;
      end
      else if (address >= 12'h010 && address <= 12'h01f) begin
        value[13:0] = base[address[3:0]];
      end
      else if (address == 12'h020) begin
        value = accepted;
      end
      else if (address >= 12'h021 && address <= 12'h027) begin
        value = rejected[address - 12'h021];
      end
      else if (address == 12'h028) begin
        value = messages;
      end
      else if (address == 12'h029) begin
        value = refused;
      end
      else if (address >= 12'h030 && address <= 12'h03f) begin
        value[12:0] = resting[address[3:0]];
      end
      return value;
    endfunction

    // Register write; the caller says whether the instrument has an event in flight
    function void write_register(bit [11:0] address, bit [31:0] data, bit in_flight = 1'b0);
      int instrument;
      if (address == 12'h001) begin
        for (int i = 0; i < 16; i++) begin
          enable[i] = data[i] && i < NUM_INSTR;
        end
      end
      else if (address >= 12'h010 && address <= 12'h01f) begin
        instrument = address[3:0];
        if (enable[instrument] || resting[instrument] != 0 || in_flight || data > BASE_LIMIT) begin
          refused += 1;
        end
        else begin
          base[instrument] = data[13:0];
        end
      end
    endfunction

    // Base write outcome without applying it
    function bit base_write_refused(int instrument, bit [31:0] data, bit in_flight);
      return enable[instrument] || resting[instrument] != 0 || in_flight || data > BASE_LIMIT;
    endfunction

  endclass

endpackage
