// Lane pair sums of a tree word
module cab_part_pairs #(
  parameter bit LEAF = 1'b1
) (
  input  logic [255:0] word,
  output logic [255:0] paired
);

  logic [3:0][31:0] ask;
  logic [3:0][31:0] bid;
  logic [3:0][31:0] ask_pair;
  logic [3:0][31:0] bid_pair;

  // Split the lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign ask[lane] = word[64 * lane +: 32];
    assign bid[lane] = word[64 * lane + 32 +: 32];
  end

  // Pair the ask lanes from the bottom and the bid lanes from the top
  assign ask_pair[0] = ask[0];
  assign ask_pair[1] = ask[0] + ask[1];
  assign ask_pair[2] = ask[2];
  assign bid_pair[3] = bid[3];
  assign bid_pair[2] = bid[3] + bid[2];
  assign bid_pair[1] = bid[1];

  // Only the leaf level reads the four-lane totals. Above it the descent
  // never reads these two slots, so they carry the plain word's bits in the
  // same places, and the bank's read register needs no select for them.
  if (LEAF) begin : g_leaf
    assign ask_pair[3] = ask[2] + ask[3];
    assign bid_pair[0] = bid[1] + bid[0];
  end else begin : g_upper
    assign ask_pair[3] = word[96 +: 32];
    assign bid_pair[0] = word[128 +: 32];
  end

  // Ask pairs in the low half, bid pairs in the high half
  assign paired = {bid_pair, ask_pair};

endmodule
