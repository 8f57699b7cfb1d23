// Deliberately broken copy of the clock control for its unit bench's own failure check
module cab_clock_ctrl (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic [4:0] clk_group,
  output logic scan_phase
);

  logic [4:0] ring;
  logic [4:0] ring_next;
  logic ring_onehot;
  logic shift_mode;
  logic [4:0] group_enable;

  // Check for a single set bit
  always_comb begin
    case (ring)
      5'b00001: ring_onehot = 1'b1;
      5'b00010: ring_onehot = 1'b1;
      5'b00100: ring_onehot = 1'b1;
      5'b01000: ring_onehot = 1'b1;
      5'b10000: ring_onehot = 1'b1;
      default: ring_onehot = 1'b0;
    endcase
  end

  // Rotate on every edge, so the ring is not held while scan_en is low
  always_comb begin
    if (ring_onehot) begin
      ring_next = {ring[3:0], ring[4]};
    end else begin
      ring_next = 5'b00001;
    end
  end

  // The ring runs on the ungated clock and has no reset, because it makes the
  // shift clocks and must not sit on a chain. It reaches one-hot within a cycle.
  always_ff @(posedge clk) begin
    ring <= ring_next;
  end

  assign scan_phase = ring[0];

  // Open every gate outside shift
  assign shift_mode = test_mode & scan_en;
  assign group_enable = {5{!shift_mode}} | ring;

  // Group gates
  cab_clock_gate u_group_gate0 (
    .clk(clk),
    .enable(group_enable[0]),
    .test_enable(1'b0),
    .gclk(clk_group[0])
  );

  cab_clock_gate u_group_gate1 (
    .clk(clk),
    .enable(group_enable[1]),
    .test_enable(1'b0),
    .gclk(clk_group[1])
  );

  cab_clock_gate u_group_gate2 (
    .clk(clk),
    .enable(group_enable[2]),
    .test_enable(1'b0),
    .gclk(clk_group[2])
  );

  cab_clock_gate u_group_gate3 (
    .clk(clk),
    .enable(group_enable[3]),
    .test_enable(1'b0),
    .gclk(clk_group[3])
  );

  cab_clock_gate u_group_gate4 (
    .clk(clk),
    .enable(group_enable[4]),
    .test_enable(1'b0),
    .gclk(clk_group[4])
  );

endmodule
