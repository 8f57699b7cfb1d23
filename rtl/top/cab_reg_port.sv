// Register port bridge, port side
module cab_reg_port (
  input  logic rclk,
  input  logic rrst,
  input  logic rrst_early,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic req_level,
  output logic req_we,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic ack_level,
  input  logic [31:0] ack_rdata
);

  logic ack_synced;
  logic request_accept;
  logic answer_take;
  logic request_release;
  logic answer_close;

  // Synchronize the core acknowledge
  cab_sync2 u_ack_sync (
    .clk(rclk),
    .d(ack_level),
    .q(ack_synced)
  );

  // Take a new request only once the core acknowledge reads low. After a port
  // reset the core can still hold the acknowledge of the request it was serving.
  assign request_accept = reg_req & !req_level & !reg_ack & !ack_synced;

  // Handshake steps
  assign answer_take = req_level & !reg_ack & ack_synced;
  assign request_release = req_level & reg_ack & !reg_req;
  assign answer_close = !req_level & reg_ack & !ack_synced;

  // Request level
  always_ff @(posedge rclk) begin
    if (rrst) begin
      req_level <= 1'b0;
    end else if (request_accept) begin
      req_level <= 1'b1;
    end else if (request_release) begin
      req_level <= 1'b0;
    end
  end

  // Hold the request for the core
  always_ff @(posedge rclk) begin
    if (request_accept) begin
      req_we <= reg_we;
      req_addr <= reg_addr;
      req_wdata <= reg_wdata;
    end
  end

  // Acknowledge and read data
  // Both clear at the edge at which rrst rises, so no answer leaves a port
  // in reset.
  always_ff @(posedge rclk) begin
    if (rrst | rrst_early) begin
      reg_ack <= 1'b0;
    end else if (answer_take) begin
      reg_ack <= 1'b1;
    end else if (answer_close) begin
      reg_ack <= 1'b0;
    end
  end

  // Read data, zero for a write
  always_ff @(posedge rclk) begin
    if (rrst | rrst_early) begin
      reg_rdata <= '0;
    end else if (answer_take) begin
      reg_rdata <= req_we ? '0 : ack_rdata;
    end
  end

endmodule
