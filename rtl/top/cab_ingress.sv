// Order event ingress
module cab_ingress #(
  parameter int HOLD_LIMIT = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_early,
  input  logic ready,
  input  logic evt_valid,
  output logic evt_ready,
  input  logic [63:0] evt_data,
  input  logic release_reject,
  input  logic release_dispatch,
  output logic event_valid,
  output logic [1:0] event_op,
  output logic [11:0] event_id,
  output logic [3:0] event_instr,
  output logic event_side,
  output logic [13:0] event_tick,
  output logic [19:0] event_quantity
);

  localparam int HOLD_BITS = $clog2(HOLD_LIMIT + 1);

  logic slot;
  logic accept;
  logic [HOLD_BITS-1:0] held;
  logic release_late;
  logic [63:11] event_word;

  // Alternate table read and write slots
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
    end else begin
      slot <= !slot;
    end
  end

  assign accept = evt_valid & evt_ready;

  // Register the dispatch release
  // Dispatch sits in the spine, a cycle's wire away. Counting its release a
  // cycle late only holds the count high for that cycle, which errs on the
  // safe side of the dispatch queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_late <= 1'b0;
    end else begin
      release_late <= release_dispatch;
    end
  end

  // Count events accepted and not yet dispatched or rejected
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= held + HOLD_BITS'(accept) - HOLD_BITS'(release_reject) - HOLD_BITS'(release_late);
    end
  end

  // Offer one acceptance per two cycles. The count is taken before this
  // edge's releases, which keeps the decision off the release paths.
  // It falls at the edge at which rst rises, so no event is taken by
  // logic in reset.
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= !slot & ready & (held < HOLD_BITS'(HOLD_LIMIT));
    end
  end

  // Register the event at the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    event_word <= evt_data[63:11];
  end

  // Split the fields
  assign event_op = event_word[63:62];
  assign event_id = event_word[61:50];
  assign event_instr = event_word[49:46];
  assign event_side = event_word[45];
  assign event_tick = event_word[44:31];
  assign event_quantity = event_word[30:11];

endmodule
