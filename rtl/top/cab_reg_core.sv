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
  logic start;

  // Synchronize the port request
  cab_sync2 u_req_sync (
    .clk(clk),
    .d(req_level),
    .q(req_synced)
  );

  // Take the request once
  assign start = ready & req_synced & !ack_level & !access_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
    end
  end

  // Capture the request fields
  // They are stable from before the request level rises until it falls, and
  // are taken only once the synchronized level is seen, so they cross
  // without synchronizers. Registering them here keeps the port-side flops,
  // which share the core clock in capture mode, off the decode paths.
  always_ff @(posedge clk) begin
    if (start) begin
      access_we <= req_we;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // Acknowledge level
  // A core reset leaves it, so that a request performed before the reset is
  // not started again after clearing while its level is still high. It
  // falls only once the request is withdrawn, which the rclk side's reset
  // does too.
  always_ff @(posedge clk) begin
    if (access_valid) begin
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
