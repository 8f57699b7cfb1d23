// Descent leaf and result
module cab_part_leaf (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic word_valid,
  input  logic [255:0] word,
  input  logic [31:0] lower_in,
  input  logic [31:0] upper_in,
  input  logic [7:0] path_in,
  output logic result_valid,
  output logic [1:0] result_instr,
  output logic [7:0] result_offset,
  output logic [31:0] result_volume,
  output logic [31:0] result_imbalance,
  output logic result_side,
  output logic result_found
);

  logic [3:0][31:0] ask_pair;
  logic [3:0][31:0] bid_pair;
  logic [4:1][31:0] lower_sum;
  logic [3:0][31:0] upper_sum;
  logic sum_clock;
  logic [4:1][31:0] sum_lower;
  logic [3:0][31:0] sum_upper;
  logic [7:0] sum_path;
  logic sum_valid;
  logic [3:1] crossing;
  logic [1:0] choice;
  logic [31:0] chosen_ask;
  logic [31:0] chosen_bid;
  logic hold_clock;
  logic [9:0] hold_path;
  logic [31:0] hold_ask;
  logic [31:0] hold_bid;
  logic [32:0] ask_excess;
  logic [31:0] bid_excess;

  // Sums at each tick, from lane pair sums formed as the word was read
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

  cab_part_add3 u_lower4 (
    .first(lower_in),
    .second(ask_pair[1]),
    .third(ask_pair[3]),
    .total(lower_sum[4])
  );

  cab_part_add3 u_upper1 (
    .first(upper_in),
    .second(bid_pair[2]),
    .third(bid_pair[1]),
    .total(upper_sum[1])
  );

  cab_part_add3 u_upper0 (
    .first(upper_in),
    .second(bid_pair[2]),
    .third(bid_pair[0]),
    .total(upper_sum[0])
  );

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
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= word_valid;
    end
  end

  // Compare at each tick
  for (genvar tick = 1; tick <= 3; tick++) begin : g_crossing
    assign crossing[tick] = sum_lower[tick] <= sum_upper[tick];
  end

  // Default to tick 0 without a compare. The running sums carry the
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

  // Totals at the chosen tick
  // Ask at or below tick j is the lower sum of tick j + 1.
  always_comb begin
    case (choice)
      2'd0: begin
        chosen_ask = sum_lower[1];
        chosen_bid = sum_upper[0];
      end
      2'd1: begin
        chosen_ask = sum_lower[2];
        chosen_bid = sum_upper[1];
      end
      2'd2: begin
        chosen_ask = sum_lower[3];
        chosen_bid = sum_upper[2];
      end
      default: begin
        chosen_ask = sum_lower[4];
        chosen_bid = sum_upper[3];
      end
    endcase
  end

  // Result register
  cab_clock_gate u_hold_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gclk(hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_path <= {sum_path, choice};
    hold_ask <= chosen_ask;
    hold_bid <= chosen_bid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= sum_valid;
    end
  end

  // Compare both ways in parallel
  // The two subtractions run side by side in the output register's cycle,
  // so that the result cycle holds only the compare and the choice.
  assign ask_excess = {1'b0, hold_ask} - {1'b0, hold_bid};
  assign bid_excess = hold_bid - hold_ask;

  // Result fields
  assign result_instr = hold_path[9:8];
  assign result_offset = hold_path[7:0];
  assign result_side = ask_excess[32];
  assign result_volume = ask_excess[32] ? hold_ask : hold_bid;
  assign result_imbalance = ask_excess[32] ? bid_excess : ask_excess[31:0];
  assign result_found = hold_ask != 32'd0 && hold_bid != 32'd0;

endmodule
