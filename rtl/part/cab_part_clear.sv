// Tree clearing after reset
module cab_part_clear (
  input  logic clk,
  input  logic rst,
  output logic clear_valid,
  output logic [7:0] clear_row,
  output logic clear_busy
);

  localparam int ROWS = cab_pkg::LEVEL3_ROWS;

  // Walk every level 3 row, one per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b1;
      clear_row <= 8'd0;
    end else if (clear_busy) begin
      clear_row <= clear_row + 8'd1;
      if (32'(clear_row) == ROWS - 1) begin
        clear_busy <= 1'b0;
      end
    end
  end

  // Hold the writes while reset lasts, because the modify registers are
  // still being zeroed and supply the write data.
  assign clear_valid = clear_busy & !rst;

endmodule
