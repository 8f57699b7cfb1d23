// Collar and dispatch
module cab_dispatch #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic decide_accept,
  input  logic [3:0] decide_instr,
  input  logic decide_side,
  input  logic [13:0] decide_tick,
  input  logic [13:0] decide_base,
  input  logic [20:0] decide_change,
  input  logic [3:0] credit_return,
  input  logic result_dequeue,
  input  logic inflight_start,
  input  logic [3:0] inflight_instr,
  input  logic publish_done,
  input  logic [3:0] publish_instr,
  output logic [3:0] send_valid,
  output logic [1:0] send_instr,
  output logic [7:0] send_offset,
  output logic send_side,
  output logic [20:0] send_change,
  output logic release_dispatch,
  output logic [15:0] inflight_busy
);

  import cab_pkg::*;

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int CREDIT_BITS = $clog2(PART_QUEUE_DEPTH + 1);
  localparam int COMMIT_BITS = $clog2(RESULT_QUEUE_DEPTH + 1);
  localparam int INFLIGHT_BITS = 5;

  typedef struct packed {
    logic [1:0] part;
    logic [1:0] instr;
    logic [7:0] offset;
    logic side;
    logic [20:0] change;
  } item_t;

  logic [14:0] distance;
  logic below;
  logic above;
  logic [7:0] offset;
  logic [20:0] change;
  item_t item;
  item_t [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_DEPTH-1:0] entry_load;
  logic [QUEUE_DEPTH-1:0] entry_clock;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  item_t head;
  logic [3:0][CREDIT_BITS-1:0] credit;
  logic [COMMIT_BITS-1:0] committed;
  logic room;
  logic send;
  logic [15:0][INFLIGHT_BITS-1:0] inflight;

  // Offset from the collar base
  assign distance = {1'b0, decide_tick} - {1'b0, decide_base};
  assign below = distance[14];
  assign above = !below & (distance[13:8] != '0);

  // Clamp outside the collar
  // A bid above and an ask below are executable at every collar tick, so
  // they count at the edge. A bid below or an ask above never trades.
  always_comb begin
    offset = distance[7:0];
    change = decide_change;
    if (decide_side && above) begin
      offset = 8'd255;
    end else if (!decide_side && below) begin
      offset = 8'd0;
    end else if (below || above) begin
      offset = 8'd0;
      change = '0;
    end
  end

  assign item = '{part: decide_instr[1:0], instr: decide_instr[3:2], offset: offset, side: decide_side, change: change};

  // Dispatch queue entries
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    assign entry_load[e] = decide_accept & (write_pointer == POINTER_BITS'(e));

    cab_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[e]),
      .test_enable(scan_en),
      .gclk(entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      queue[e] <= item;
    end
  end

  // Check credit and result room
  // The result queue must keep a free entry beyond every result already
  // sent, this one included, so that no partition ever waits to deliver.
  assign head = queue[read_pointer];
  assign room = committed < COMMIT_BITS'(RESULT_QUEUE_DEPTH - 1);
  assign send = (count != '0) & (credit[head.part] != '0) & room;

  // Queue pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(decide_accept);
      read_pointer <= read_pointer + POINTER_BITS'(send);
      count <= count + (POINTER_BITS + 1)'(decide_accept) - (POINTER_BITS + 1)'(send);
    end
  end

  // Spine outputs
  for (genvar p = 0; p < 4; p++) begin : g_send
    assign send_valid[p] = send & (head.part == 2'(p));
  end

  assign send_instr = head.instr;
  assign send_offset = head.offset;
  assign send_side = head.side;
  assign send_change = head.change;
  assign release_dispatch = send;

  // Credits per partition
  for (genvar p = 0; p < 4; p++) begin : g_credit
    always_ff @(posedge clk) begin
      if (rst) begin
        credit[p] <= CREDIT_BITS'(PART_QUEUE_DEPTH);
      end else begin
        credit[p] <= credit[p] + CREDIT_BITS'(credit_return[p]) - CREDIT_BITS'(send_valid[p]);
      end
    end
  end

  // Count results sent and not yet out of the result queue
  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= '0;
    end else begin
      committed <= committed + COMMIT_BITS'(send) - COMMIT_BITS'(result_dequeue);
    end
  end

  // Events in flight per instrument
  // Counting starts one cycle after the registered accept pulse and ends one
  // cycle after the publish compare. Both pulses are registered first,
  // because they come from the west column and from the egress. The count
  // only blocks base writes, which also need the instrument disabled, so
  // the extra cycle at either end is safe.
  for (genvar i = 0; i < 16; i++) begin : g_inflight
    if (i < NUM_INSTR) begin : g_present
      logic start;
      logic finish;

      always_ff @(posedge clk) begin
        start <= inflight_start & (inflight_instr == 4'(i));
        finish <= publish_done & (publish_instr == 4'(i));
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          inflight[i] <= '0;
        end else begin
          inflight[i] <= inflight[i] + INFLIGHT_BITS'(start) - INFLIGHT_BITS'(finish);
        end
      end
    end else begin : g_absent
      assign inflight[i] = '0;
    end

    assign inflight_busy[i] = inflight[i] != '0;
  end

endmodule
