// Unknown-content fakeram7_64x256 for scan simulation
module fakeram7_64x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  // Return unknown read data on every edge, because a scan pattern never knows the contents
  always_ff @(posedge clk) begin
    rd_out <= 'x;
  end

endmodule
