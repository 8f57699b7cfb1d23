// Publish compare and message egress
module cab_egress (
  input  logic clk,
  input  logic rst,
  input  logic rst_early,
  input  logic test_mode,
  input  logic scan_en,
  input  logic head_valid,
  input  logic [3:0] head_instr,
  input  logic head_found,
  input  logic [7:0] head_offset,
  input  logic [31:0] head_volume,
  input  logic [31:0] head_imbalance,
  input  logic head_side,
  output logic dequeue,
  input  logic [15:0][13:0] base,
  output logic publish_ce,
  output logic publish_we,
  output logic [4:0] publish_addr,
  output logic [45:0] publish_wdata_a,
  output logic [45:0] publish_wdata_b,
  input  logic [45:0] publish_rdata_a,
  input  logic [45:0] publish_rdata_b,
  output logic clear_busy,
  output logic publish_done,
  output logic [3:0] publish_instr,
  output logic msg_valid,
  input  logic msg_ready,
  output logic [95:0] msg_data,
  output logic count_message
);

  logic [15:0][13:0] local_base;
  logic [13:0] read_base;

  typedef struct packed {
    logic found;
    logic side;
    logic [13:0] tick;
    logic [31:0] volume;
    logic [31:0] imbalance;
  } value_t;

  typedef struct packed {
    logic [3:0] instr;
    logic found;
    logic [7:0] offset;
    logic [31:0] volume;
    logic [31:0] imbalance;
    logic side;
  } result_t;

  typedef struct packed {
    value_t value;
    logic [11:0] serial;
  } record_t;

  typedef struct packed {
    logic [3:0] instr;
    logic found;
    logic side;
    logic [13:0] tick;
    logic [31:0] volume;
    logic [31:0] imbalance;
    logic [11:0] serial;
  } message_t;

  logic slot;
  logic clear_active;
  logic [4:0] clear_row;
  logic [2:0] pending;
  logic read_valid;
  logic read_clock;
  result_t read_result;
  logic compare_valid;
  logic compare_clock;
  logic read_hold;
  logic stored_clock;
  logic [3:0] compare_instr;
  value_t compare_value;
  record_t stored;
  record_t read_record;
  logic forward;
  logic change;
  record_t fresh;
  message_t message;
  logic write_valid;
  logic write_clock;
  logic [3:0] write_instr;
  record_t write_record;
  logic output_take;
  logic output_direct;
  logic output_shift;
  logic output_load;
  logic output_clock;
  logic spare_valid;
  logic spare_load;
  logic spare_clock;
  message_t spare;
  message_t output_message;

  // Alternate store read and write slots, in step with the ingress
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  // Clear the store after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_row <= '0;
    end else if (clear_active) begin
      clear_row <= clear_row + 5'd1;
      if (clear_row == '1) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clear_busy = clear_active;

  // Take a result only when its message is sure of a place
  // The output register and its spare hold two messages, and every result
  // already between the queue and the compare may still make one.
  assign pending = 3'(msg_valid) + 3'(spare_valid) + 3'(read_valid) + 3'(compare_valid);
  assign dequeue = head_valid & slot & !clear_active & (pending < 3'd2);

  // Drive the store
  // Reads take the cycles with the slot high and each write follows its read
  // by three cycles, so the two never meet.
  always_comb begin
    publish_ce = 1'b0;
    publish_we = 1'b0;
    publish_addr = {1'b0, head_instr};
    publish_wdata_a = {write_record.value.tick, write_record.value.volume};
    publish_wdata_b = {write_record.value.imbalance, write_record.value.side, write_record.value.found, write_record.serial};
    if (clear_active) begin
      publish_ce = 1'b1;
      publish_we = 1'b1;
      publish_addr = clear_row;
      publish_wdata_a = '0;
      publish_wdata_b = '0;
    end else if (write_valid) begin
      publish_ce = 1'b1;
      publish_we = 1'b1;
      publish_addr = {1'b0, write_instr};
    end else if (dequeue) begin
      publish_ce = 1'b1;
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= dequeue;
    end
  end

  cab_clock_gate u_read_gate (
    .clk(clk),
    .enable(dequeue),
    .test_enable(scan_en),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_result <= '{instr: head_instr, found: head_found, offset: head_offset, volume: head_volume, imbalance: head_imbalance, side: head_side};
    read_base <= local_base[head_instr];
  end

  // Unpack the stored record and forward the previous write
  assign read_record.value.tick = publish_rdata_a[45:32];
  assign read_record.value.volume = publish_rdata_a[31:0];
  assign read_record.value.imbalance = publish_rdata_b[45:14];
  assign read_record.value.side = publish_rdata_b[13];
  assign read_record.value.found = publish_rdata_b[12];
  assign read_record.serial = publish_rdata_b[11:0];
  assign forward = write_valid & (write_instr == read_result.instr);

  // Compare stage
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  // Copy collar bases beside the compare
  // The registers sit in the west column, a cycle's wire away. The copy is
  // one cycle late, which is safe because a base write is refused while its
  // instrument has an event in flight.
  always_ff @(posedge clk) begin
    local_base <= base;
  end

  cab_clock_gate u_compare_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gclk(compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_instr <= read_result.instr;
    compare_value.found <= read_result.found;
    compare_value.side <= read_result.side;
    compare_value.tick <= read_base + 14'(read_result.offset);
    compare_value.volume <= read_result.volume;
    compare_value.imbalance <= read_result.imbalance;
  end

  // Hold the stored record in a capture after a shift
  // As in the order table, the flag stays off the chains and clears only
  // at a reset, and the gate keeps the record's scan load through capture.
  always_ff @(posedge clk) begin
    if (test_mode & scan_en) begin
      read_hold <= 1'b1;
    end else if (rst) begin
      read_hold <= 1'b0;
    end
  end

  cab_clock_gate u_stored_gate (
    .clk(clk),
    .enable(read_valid & !read_hold),
    .test_enable(scan_en),
    .gclk(stored_clock)
  );

  always_ff @(posedge stored_clock) begin
    stored <= forward ? write_record : read_record;
  end

  // Publish on any change
  assign change = compare_valid & (compare_value != stored.value);
  assign fresh = '{value: compare_value, serial: stored.serial + 12'd1};
  assign message = '{instr: compare_instr, found: compare_value.found, side: compare_value.side, tick: compare_value.tick, volume: compare_value.volume, imbalance: compare_value.imbalance, serial: fresh.serial};

  assign publish_done = compare_valid;
  assign publish_instr = compare_instr;

  // Store write, sampled in the cycle after the compare
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= change;
    end
  end

  cab_clock_gate u_write_gate (
    .clk(clk),
    .enable(change),
    .test_enable(scan_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_instr <= compare_instr;
    write_record <= fresh;
  end

  // Message register and its spare
  assign output_take = msg_valid & msg_ready;
  assign output_direct = change & !spare_valid & (!msg_valid | output_take);
  assign output_shift = spare_valid & output_take;
  assign output_load = output_direct | output_shift;
  assign spare_load = change & !output_direct;

  // The message offer falls at the edge at which rst rises, so no message
  // is offered by logic in reset.
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      msg_valid <= 1'b0;
    end else begin
      msg_valid <= output_load | (msg_valid & !output_take);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_load | (spare_valid & !output_take);
    end
  end

  cab_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gclk(output_clock)
  );

  cab_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gclk(spare_clock)
  );

  always_ff @(posedge output_clock) begin
    output_message <= spare_valid ? spare : message;
  end

  always_ff @(posedge spare_clock) begin
    spare <= message;
  end

  assign msg_data = output_message;

  // Count a message one cycle after the port takes it. This keeps the ready
  // input off the counter's carry chain.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_message <= 1'b0;
    end else begin
      count_message <= output_take;
    end
  end

endmodule
