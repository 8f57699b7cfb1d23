// Two-flop synchronizer
module cab_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_first;
  logic sync_last;

  always_ff @(posedge clk) begin
    sync_first <= d;
    sync_last <= sync_first;
  end

  assign q = sync_last;

endmodule
