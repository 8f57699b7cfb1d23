// Descent step of one tree level
module cab_part_step #(
  parameter int PATH_BITS = 2,
  parameter bit ROOT = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic word_valid,
  input  logic [255:0] word,
  input  logic [31:0] lower_in,
  input  logic [31:0] upper_in,
  input  logic [PATH_BITS-1:0] path_in,
  output logic choice_valid,
  output logic [PATH_BITS+1:0] choice_path,
  output logic step_valid,
  output logic [31:0] step_lower,
  output logic [31:0] step_upper,
  output logic [PATH_BITS+1:0] step_path
);

  logic [3:0][31:0] lower_sum;
  logic [4:1][31:0] upper_sum;
  logic sum_clock;
  logic [3:0][31:0] sum_lower;
  logic [4:1][31:0] sum_upper;
  logic [PATH_BITS-1:0] sum_path;
  logic [3:1] crossing;
  logic [1:0] choice;
  logic [31:0] chosen_lower;
  logic [31:0] chosen_upper;
  logic step_clock;

  // Sums at each child boundary
  assign lower_sum[0] = lower_in;
  assign upper_sum[4] = upper_in;

  if (ROOT) begin : g_root
    logic [3:0][31:0] ask;
    logic [3:0][31:0] bid;

    // Start from the plain root word, with nothing below or above it
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign ask[lane] = word[64 * lane +: 32];
      assign bid[lane] = word[64 * lane + 32 +: 32];
    end

    assign lower_sum[1] = ask[0];
    assign lower_sum[2] = ask[0] + ask[1];
    assign upper_sum[3] = bid[3];
    assign upper_sum[2] = bid[3] + bid[2];

    cab_part_add3 u_lower3 (
      .first(ask[0]),
      .second(ask[1]),
      .third(ask[2]),
      .total(lower_sum[3])
    );

    cab_part_add3 u_upper1 (
      .first(bid[3]),
      .second(bid[2]),
      .third(bid[1]),
      .total(upper_sum[1])
    );
  end else begin : g_level
    logic [3:0][31:0] ask_pair;
    logic [3:0][31:0] bid_pair;

    // Start from lane pair sums formed as the word was read
    assign ask_pair = word[127:0];
    assign bid_pair = word[255:128];
    assign lower_sum[1] = lower_in + ask_pair[0];
    assign lower_sum[2] = lower_in + ask_pair[1];
    assign upper_sum[3] = upper_in + bid_pair[3];
    assign upper_sum[2] = upper_in + bid_pair[2];

    cab_part_add3 u_lower3 (
      .first(lower_in),
      .second(ask_pair[1]),
      .third(ask_pair[2]),
      .total(lower_sum[3])
    );

    cab_part_add3 u_upper1 (
      .first(upper_in),
      .second(bid_pair[2]),
      .third(bid_pair[1]),
      .total(upper_sum[1])
    );
  end

  // Sum register
  cab_clock_gate u_sum_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gclk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_lower <= lower_sum;
    sum_upper <= upper_sum;
    sum_path <= path_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= word_valid;
    end
  end

  // Compare at each child boundary
  for (genvar child = 1; child <= 3; child++) begin : g_crossing
    assign crossing[child] = sum_lower[child] <= sum_upper[child];
  end

  // Default to child 0 without a compare. The running sums carry the
  // parent's crossing into its first child, so that child always qualifies.
  always_comb begin
    if (crossing[3]) begin
      choice = 2'd3;
    end else if (crossing[2]) begin
      choice = 2'd2;
    end else if (crossing[1]) begin
      choice = 2'd1;
    end else begin
      choice = 2'd0;
    end
  end

  assign choice_path = {sum_path, choice};

  // Running sums past the chosen child
  always_comb begin
    case (choice)
      2'd0: begin
        chosen_lower = sum_lower[0];
        chosen_upper = sum_upper[1];
      end
      2'd1: begin
        chosen_lower = sum_lower[1];
        chosen_upper = sum_upper[2];
      end
      2'd2: begin
        chosen_lower = sum_lower[2];
        chosen_upper = sum_upper[3];
      end
      default: begin
        chosen_lower = sum_lower[3];
        chosen_upper = sum_upper[4];
      end
    endcase
  end

  // Step register
  cab_clock_gate u_step_gate (
    .clk(clk),
    .enable(choice_valid),
    .test_enable(scan_en),
    .gclk(step_clock)
  );

  always_ff @(posedge step_clock) begin
    step_lower <= chosen_lower;
    step_upper <= chosen_upper;
    step_path <= choice_path;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= choice_valid;
    end
  end

endmodule
