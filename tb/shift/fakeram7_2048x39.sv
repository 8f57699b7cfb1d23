// Unknown-content fakeram7_2048x39 for scan simulation
module fakeram7_2048x39 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  // Return unknown read data on every edge, because a scan pattern never knows the contents
  always_ff @(posedge clk) begin
    rd_out <= 'x;
  end

endmodule
