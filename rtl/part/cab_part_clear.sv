// Tree clearing after reset
module cab_part_clear (
  input  logic clk,
  input  logic rst,
  input  logic reset_pin,
  output logic clear_valid,
  output logic [7:0] clear_row,
  output logic clear_busy
);

  localparam int ROWS = cab_pkg::LEVEL3_ROWS;

  // Raise busy from the pin, one cycle ahead of the registered reset
  always_ff @(posedge clk) begin
    if (reset_pin | rst) begin
      clear_busy <= 1'b1;
    end else if (32'(clear_row) == ROWS - 1) begin
      clear_busy <= 1'b0;
    end
  end

  // Walk every level 3 row, one per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_row <= 8'd0;
    end else if (clear_busy) begin
      clear_row <= clear_row + 8'd1;
    end
  end

  // Hold the writes while reset lasts, because in-flight updates may still
  // write their rows then.
  assign clear_valid = clear_busy & !rst;

endmodule
