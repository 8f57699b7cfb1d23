// Register port bridge, core side
module cab_reg_core (
  input  logic clk,
  input  logic rst,
  input  logic ready,
  input  logic req_level,
  input  logic req_we,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic ack_level,
  output logic [31:0] ack_rdata,
  output logic access_valid,
  output logic access_we,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic req_synced;

  // Synchronize the port request
  cab_sync2 u_req_sync (
    .clk(clk),
    .d(req_level),
    .q(req_synced)
  );

  // Perform once per request
  assign access_valid = !rst & ready & req_synced & !ack_level;

  // The request fields come straight from the port-side flops. They are
  // stable from before the request level rises until it falls, so they
  // cross without synchronizers.
  assign access_we = req_we;
  assign access_addr = req_addr;
  assign access_wdata = req_wdata;

  // Acknowledge level
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_level <= 1'b0;
    end else if (access_valid) begin
      ack_level <= 1'b1;
    end else if (!req_synced) begin
      ack_level <= 1'b0;
    end
  end

  // Keep the read data through a core reset, so that an acknowledge the port
  // side catches just before the reset still returns the value read.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      ack_rdata <= access_rdata;
    end
  end

endmodule
