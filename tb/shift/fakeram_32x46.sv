// Unknown-content fakeram_32x46 for scan simulation
module fakeram_32x46 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [4:0] addr_in,
  input  logic [45:0] wd_in,
  output logic [45:0] rd_out
);

  // Return unknown read data on every edge, because a scan pattern never knows the contents
  always_ff @(posedge clk) begin
    rd_out <= 'x;
  end

endmodule
