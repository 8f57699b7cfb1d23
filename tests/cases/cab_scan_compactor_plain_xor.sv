// Deliberately broken copy of the scan compactor for its unit bench's own failure check
module cab_scan_compactor (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,
  input  logic scan_mask_en,
  input  logic [15:0] scan_in,
  input  logic [3:0][15:0] part_scan_out,
  output logic [15:0] scan_out
);

  logic [3:0][15:0] mask;
  logic [3:0][15:0] observed;

  // Shift the masks in from the channels
  always_ff @(posedge clk) begin
    if (rst && !test_mode) begin
      mask <= '0;
    end else if (scan_mask_en) begin
      mask <= {mask[2:0], scan_in};
    end
  end

  // Mask each chain end
  assign observed = part_scan_out & mask;

  // XOR chain c of every partition without the rotation
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      scan_out[c] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        scan_out[c] = scan_out[c] ^ observed[p][c];
      end
    end
  end

endmodule
