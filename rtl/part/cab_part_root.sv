// Root words
module cab_part_root (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic issue_valid,
  input  logic [1:0] issue_instr,
  input  logic [7:0] issue_offset,
  input  logic issue_side,
  input  logic [20:0] event_change,
  output logic [255:0] snapshot
);

  localparam int INSTR_PER_PART = cab_pkg::INSTR_PER_PART;

  // Fields kept in flops
  // Above the leaf the descent always keeps the first child and carries
  // only the bids above the chosen one, so lane 0 bid (field 1) and lane 3
  // ask (field 6) never reach a result. The root holds no register for them
  // and reads them as zero.
  localparam logic [7:0] KEPT_FIELDS = 8'b1011_1101;

  logic [INSTR_PER_PART-1:0][7:0][31:0] root;
  logic select_valid;
  logic add_valid;
  logic [INSTR_PER_PART-1:0][7:0] field_select;
  logic [INSTR_PER_PART-1:0] instr_select;
  logic [7:0] lane_select;
  logic [31:0] current_field;
  logic [31:0] change_wide;
  logic [31:0] updated_field;
  logic [7:0][31:0] instr_word;
  logic snapshot_clock;

  // Update stages
  // The update adds one cycle after the issue and writes the field in the
  // next, which keeps the queue out of these paths. The descent starts in
  // the third cycle from the snapshot written with the field.
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      add_valid <= 1'b0;
    end else begin
      select_valid <= issue_valid;
      add_valid <= select_valid;
    end
  end

  // Decode the field at issue
  // A registered one-hot select keeps the decode and its fanout to the
  // root flops out of the add and write cycles. An event on a field that is
  // not kept still selects its instrument for the snapshot.
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      for (int instr = 0; instr < INSTR_PER_PART; instr++) begin
        for (int field = 0; field < 8; field++) begin
          field_select[instr][field] <= issue_instr == 2'(instr) && {issue_offset[7:6], issue_side} == 3'(field);
        end
      end
    end
  end

  for (genvar instr = 0; instr < INSTR_PER_PART; instr++) begin : g_instr_select
    assign instr_select[instr] = |field_select[instr];
  end

  always_comb begin
    lane_select = '0;
    for (int instr = 0; instr < INSTR_PER_PART; instr++) begin
      lane_select = lane_select | field_select[instr];
    end
  end

  // Read the chosen field
  always_comb begin
    current_field = '0;
    for (int instr = 0; instr < INSTR_PER_PART; instr++) begin
      for (int field = 0; field < 8; field++) begin
        current_field = current_field | ({32{field_select[instr][field]}} & root[instr][field]);
      end
    end
  end

  // Add the change
  assign change_wide = {{11{event_change[20]}}, event_change};

  // Zero the sum during reset, so that the fields clear from it on the
  // following reset cycles without a reset gate on each of their flops.
  // Reset lasts at least 8 cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      updated_field <= 32'd0;
    end else if (select_valid) begin
      updated_field <= current_field + change_wide;
    end
  end

  // One gated register per kept field, loaded by its update or during reset
  for (genvar instr = 0; instr < INSTR_PER_PART; instr++) begin : g_instr
    for (genvar field = 0; field < 8; field++) begin : g_field
      if (KEPT_FIELDS[field]) begin : g_kept
        logic field_enable;
        logic field_clock;
        logic [31:0] field_value;

        assign field_enable = rst | (add_valid & field_select[instr][field]);

        cab_clock_gate u_field_gate (
          .clk(clk),
          .enable(field_enable),
          .test_enable(scan_en),
          .gclk(field_clock)
        );

        always_ff @(posedge field_clock) begin
          field_value <= updated_field;
        end

        assign root[instr][field] = field_value;
      end else begin : g_dropped
        assign root[instr][field] = 32'd0;
      end
    end
  end

  // Snapshot for the descent
  // Take the issuing instrument's word with the new field at the write, so
  // that the descent's first cycle starts from a register instead of a mux.
  always_comb begin
    instr_word = '0;
    for (int instr = 0; instr < INSTR_PER_PART; instr++) begin
      instr_word = instr_word | ({256{instr_select[instr]}} & root[instr]);
    end
  end

  cab_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(add_valid),
    .test_enable(scan_en),
    .gclk(snapshot_clock)
  );

  for (genvar field = 0; field < 8; field++) begin : g_snapshot
    if (KEPT_FIELDS[field]) begin : g_kept
      always_ff @(posedge snapshot_clock) begin
        snapshot[32 * field +: 32] <= lane_select[field] ? updated_field : instr_word[field];
      end
    end else begin : g_dropped
      assign snapshot[32 * field +: 32] = 32'd0;
    end
  end

endmodule
