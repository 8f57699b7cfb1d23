// Tree level bank
module cab_part_bank #(
  parameter int LEVEL = 1,
  parameter int ADDR_BITS = 6,
  parameter bit SPLIT = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic read_hold,
  input  logic upd_valid,
  input  logic [1:0] upd_instr,
  input  logic [7:0] upd_offset,
  input  logic upd_side,
  input  logic [20:0] upd_change,
  output logic next_valid,
  output logic [1:0] next_instr,
  output logic [7:0] next_offset,
  output logic next_side,
  output logic [20:0] next_change,
  input  logic desc_valid,
  input  logic [2*LEVEL+1:0] desc_row,
  output logic [255:0] read_word,
  input  logic clear_valid,
  input  logic [7:0] clear_row,
  output logic mem_ce,
  output logic mem_we,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [255:0] mem_wdata,
  input  logic [255:0] mem_rdata
);

  localparam int ROW_BITS = 2 * LEVEL + 2;
  localparam int ROWS = cab_pkg::INSTR_PER_PART << (2 * LEVEL);
  localparam int LANE_LOW = 6 - 2 * LEVEL;

  logic [ROW_BITS-1:0] upd_row;
  logic upd_forward;
  logic [4:1] upd_stage;
  logic read_last;
  logic descent_last;
  logic [ROW_BITS-1:0] event_row;
  logic event_forward;
  logic [2:0] event_field;
  logic read_clock;
  logic [255:0] read_order;
  logic [255:0] read_paired;
  logic [7:0][31:0] read_field;
  logic [7:0][31:0] arriving_field;
  logic [7:0][31:0] modified;
  logic base_clock;
  logic [31:0] base_next;
  logic [31:0] base_field;
  logic [31:0] change_wide;
  logic [31:0] updated_field;
  logic [ROW_BITS-1:0] write_row;
  logic write_now;
  logic clear_write;
  logic [7:0][31:0] write_word;
  logic [ROW_BITS-1:0] row_select;

  // Row of the arriving update
  assign upd_row = {upd_instr, upd_offset[7 -: 2 * LEVEL]};

  // Forward when the previous update read this row exactly 3 cycles ago
  assign upd_forward = upd_stage[3] && upd_row == event_row;

  // Update stages
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_stage <= 4'b0000;
      read_last <= 1'b0;
      descent_last <= 1'b0;
    end else begin
      upd_stage <= {upd_stage[3:1], upd_valid};
      read_last <= upd_valid | desc_valid;
      descent_last <= desc_valid;
    end
  end

  // Event register
  always_ff @(posedge clk) begin
    if (upd_valid) begin
      event_row <= upd_row;
      event_forward <= upd_forward;
      next_instr <= upd_instr;
      next_offset <= upd_offset;
      next_side <= upd_side;
      next_change <= upd_change;
    end
  end

  // Hand the event on to the next level
  assign next_valid = upd_stage[3];

  // Read data register
  // The hold closes this gate and the changed-field gate in a capture
  // after a shift, so that both registers keep their scan load and
  // unknown SRAM data never enters the logic.
  cab_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_last & !read_hold),
    .test_enable(scan_en),
    .gclk(read_clock)
  );

  // Reorder the level 3 halves into lanes
  if (SPLIT) begin : g_split_read
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign read_order[64 * lane +: 32] = mem_rdata[32 * lane +: 32];
      assign read_order[64 * lane + 32 +: 32] = mem_rdata[128 + 32 * lane +: 32];
    end
  end else begin : g_whole_read
    assign read_order = mem_rdata;
  end

  // Store a descent read as lane pair sums
  // The macro output settles early in its cycle, so one add moves before
  // the register and shortens the descent's sum cycle.
  cab_part_pairs #(
    .LEAF(LEVEL == 3)
  ) u_pairs (
    .word(read_order),
    .paired(read_paired)
  );

  always_ff @(posedge read_clock) begin
    if (descent_last) begin
      read_word <= read_paired;
    end else begin
      read_word <= read_order;
    end
  end

  assign read_field = read_word;

  // Pick the changed field as the read data arrives
  // Selecting the field and the forward source here leaves only the add and
  // the field write in the modify cycle.
  assign event_field = {next_offset[LANE_LOW +: 2], next_side};
  assign arriving_field = read_order;
  assign base_next = event_forward ? modified[event_field] : arriving_field[event_field];

  cab_clock_gate u_base_gate (
    .clk(clk),
    .enable(upd_stage[1] & !read_hold),
    .test_enable(scan_en),
    .gclk(base_clock)
  );

  always_ff @(posedge base_clock) begin
    base_field <= base_next;
  end

  // Modify
  assign change_wide = {{11{next_change[20]}}, next_change};
  assign updated_field = base_field + change_wide;

  // A forwarded word is already in the modify register, so only the changed
  // field loads.
  for (genvar field = 0; field < 8; field++) begin : g_field
    logic field_enable;
    logic field_clock;
    logic [31:0] field_next;
    logic [31:0] field_value;

    assign field_enable = upd_stage[2] & (!event_forward | event_field == 3'(field));

    cab_clock_gate u_field_gate (
      .clk(clk),
      .enable(field_enable),
      .test_enable(scan_en),
      .gclk(field_clock)
    );

    assign field_next = event_field == 3'(field) ? updated_field : read_field[field];

    always_ff @(posedge field_clock) begin
      field_value <= field_next;
    end

    assign modified[field] = field_value;
  end

  // Write row
  always_ff @(posedge clk) begin
    if (upd_stage[2]) begin
      write_row <= event_row;
    end
  end

  // Macro port
  assign write_now = upd_stage[4];
  assign clear_write = clear_valid && 32'(clear_row) < ROWS;
  assign mem_ce = upd_valid | write_now | desc_valid | clear_write;
  assign mem_we = write_now | clear_write;

  // The issue rule keeps the four sources apart, so an AND-OR picks the row
  // and the late descent row passes a single gate level.
  assign row_select = ({ROW_BITS{upd_valid}} & upd_row)
                    | ({ROW_BITS{write_now}} & write_row)
                    | ({ROW_BITS{desc_valid}} & desc_row)
                    | ({ROW_BITS{clear_write}} & clear_row[ROW_BITS-1:0]);
  assign mem_addr = ADDR_BITS'(row_select);

  // Write zeros while clearing
  assign write_word = clear_valid ? '0 : modified;

  // Split the level 3 word into its bid and ask halves
  if (SPLIT) begin : g_split_write
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign mem_wdata[32 * lane +: 32] = write_word[2 * lane];
      assign mem_wdata[128 + 32 * lane +: 32] = write_word[2 * lane + 1];
    end
  end else begin : g_whole_write
    assign mem_wdata = write_word;
  end

endmodule
