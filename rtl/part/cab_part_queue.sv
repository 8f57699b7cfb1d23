// Partition input queue and issue
module cab_part_queue (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  logic [1:0] in_instr,
  input  logic [7:0] in_offset,
  input  logic in_side,
  input  logic [20:0] in_change,
  output logic issue_valid,
  output logic [1:0] issue_instr,
  output logic [7:0] issue_offset,
  output logic issue_side,
  output logic [20:0] issue_change
);

  localparam int DEPTH = cab_pkg::PART_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][31:0] entry;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [POINTER_BITS:0] count;
  logic [2:0] since_issue;
  logic waiting;
  logic slot_open;
  logic push;
  logic pop;
  logic [31:0] arriving;
  logic [31:0] candidate;

  // Issue slot
  // A bank sees read, write and descent read 0, 4 and 5 cycles after its
  // update read, so a new event may follow 3 cycles after the previous one
  // or 6 and more, never 1, 2, 4 or 5.
  assign slot_open = since_issue == 3'd3 || since_issue == 3'd6;

  // Oldest event first
  assign waiting = count != '0;
  assign arriving = {in_instr, in_offset, in_side, in_change};
  assign candidate = waiting ? entry[head] : arriving;
  assign issue_valid = (waiting | in_valid) & slot_open;
  assign {issue_instr, issue_offset, issue_side, issue_change} = candidate;

  // Queue moves
  assign push = in_valid & (waiting | !slot_open);
  assign pop = waiting & slot_open;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Cycles since the last issue, held at 6
  always_ff @(posedge clk) begin
    if (rst) begin
      since_issue <= 3'd6;
    end else if (issue_valid) begin
      since_issue <= 3'd1;
    end else if (since_issue != 3'd6) begin
      since_issue <= since_issue + 3'd1;
    end
  end

endmodule
