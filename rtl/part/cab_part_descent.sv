// Tree descent
module cab_part_descent (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic start_valid,
  input  logic [1:0] start_instr,
  input  logic [255:0] root_word,
  output logic level1_valid,
  output logic [3:0] level1_row,
  input  logic [255:0] level1_word,
  output logic level2_valid,
  output logic [5:0] level2_row,
  input  logic [255:0] level2_word,
  output logic level3_valid,
  output logic [7:0] level3_row,
  input  logic [255:0] level3_word,
  output logic result_valid,
  output logic [1:0] result_instr,
  output logic [7:0] result_offset,
  output logic [31:0] result_volume,
  output logic [31:0] result_imbalance,
  output logic result_side,
  output logic result_found
);

  logic [31:0] root_lower;
  logic [31:0] root_upper;
  logic [1:0] level1_wait;
  logic [31:0] level1_lower;
  logic [31:0] level1_upper;
  logic [5:0] level1_path;
  logic [1:0] level2_wait;
  logic [31:0] level2_lower;
  logic [31:0] level2_upper;
  logic [7:0] level2_path;
  logic [1:0] level3_wait;

  // Root step
  cab_part_step #(
    .PATH_BITS(2),
    .ROOT(1'b1)
  ) u_root_step (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .word_valid(start_valid),
    .word(root_word),
    .lower_in(32'd0),
    .upper_in(32'd0),
    .path_in(start_instr),
    .choice_valid(),
    .choice_path(),
    .step_valid(level1_valid),
    .step_lower(root_lower),
    .step_upper(root_upper),
    .step_path(level1_row)
  );

  // Wait for level 1 data
  always_ff @(posedge clk) begin
    if (rst) begin
      level1_wait <= 2'b00;
    end else begin
      level1_wait <= {level1_wait[0], level1_valid};
    end
  end

  // Level 1 step
  cab_part_step #(
    .PATH_BITS(4)
  ) u_level1_step (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .word_valid(level1_wait[1]),
    .word(level1_word),
    .lower_in(root_lower),
    .upper_in(root_upper),
    .path_in(level1_row),
    .choice_valid(level2_valid),
    .choice_path(level2_row),
    .step_valid(),
    .step_lower(level1_lower),
    .step_upper(level1_upper),
    .step_path(level1_path)
  );

  // Wait for level 2 data
  always_ff @(posedge clk) begin
    if (rst) begin
      level2_wait <= 2'b00;
    end else begin
      level2_wait <= {level2_wait[0], level2_valid};
    end
  end

  // Level 2 step
  cab_part_step #(
    .PATH_BITS(6)
  ) u_level2_step (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .word_valid(level2_wait[1]),
    .word(level2_word),
    .lower_in(level1_lower),
    .upper_in(level1_upper),
    .path_in(level1_path),
    .choice_valid(level3_valid),
    .choice_path(level3_row),
    .step_valid(),
    .step_lower(level2_lower),
    .step_upper(level2_upper),
    .step_path(level2_path)
  );

  // Wait for level 3 data
  always_ff @(posedge clk) begin
    if (rst) begin
      level3_wait <= 2'b00;
    end else begin
      level3_wait <= {level3_wait[0], level3_valid};
    end
  end

  // Leaf step and result
  cab_part_leaf u_leaf (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .word_valid(level3_wait[1]),
    .word(level3_word),
    .lower_in(level2_lower),
    .upper_in(level2_upper),
    .path_in(level2_path),
    .result_valid(result_valid),
    .result_instr(result_instr),
    .result_offset(result_offset),
    .result_volume(result_volume),
    .result_imbalance(result_imbalance),
    .result_side(result_side),
    .result_found(result_found)
  );

endmodule
