// Reset synchronizer
module cab_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst
);

  logic reset_request;
  logic reset_synced;

  // Synchronize the request
  assign reset_request = !rst_n;

  cab_sync2 u_sync (
    .clk(clk),
    .d(reset_request),
    .q(reset_synced)
  );

  // Output register
  always_ff @(posedge clk) begin
    rst <= reset_synced;
  end

  // The second stage rises one edge before rst. The handshake outputs clear
  // on it too, so that they are low from the edge at which rst rises.
  assign rst_early = reset_synced;

endmodule
