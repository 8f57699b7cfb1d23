// Order book partition
module cab_part (
  input  logic clk,
  input  logic rst,
  input  logic upd_valid,
  input  logic [1:0] upd_instr,
  input  logic [7:0] upd_offset,
  input  logic upd_side,
  input  logic [20:0] upd_change,
  output logic upd_credit,
  output logic res_valid,
  output logic [1:0] res_instr,
  output logic res_found,
  output logic [7:0] res_offset,
  output logic [31:0] res_volume,
  output logic [31:0] res_imbalance,
  output logic res_side,
  output logic clear_busy,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic local_reset;
  logic read_hold;
  logic in_valid;
  logic [1:0] in_instr;
  logic [7:0] in_offset;
  logic in_side;
  logic [20:0] in_change;
  logic issue_valid;
  logic [1:0] issue_instr;
  logic [7:0] issue_offset;
  logic issue_side;
  logic [20:0] issue_change;
  logic level2_upd_valid;
  logic [1:0] level2_upd_instr;
  logic [7:0] level2_upd_offset;
  logic level2_upd_side;
  logic [20:0] level2_upd_change;
  logic level3_upd_valid;
  logic [1:0] level3_upd_instr;
  logic [7:0] level3_upd_offset;
  logic level3_upd_side;
  logic [20:0] level3_upd_change;
  logic [255:0] root_word;
  logic level1_desc_valid;
  logic [3:0] level1_desc_row;
  logic [255:0] level1_word;
  logic level2_desc_valid;
  logic [5:0] level2_desc_row;
  logic [255:0] level2_word;
  logic level3_desc_valid;
  logic [7:0] level3_desc_row;
  logic [255:0] level3_word;
  logic clear_valid;
  logic [7:0] clear_row;
  logic level1_ce;
  logic level1_we;
  logic [5:0] level1_addr;
  logic [255:0] level1_wdata;
  logic [255:0] level1_rdata;
  logic level2_ce;
  logic level2_we;
  logic [5:0] level2_addr;
  logic [255:0] level2_wdata;
  logic [255:0] level2_rdata;
  logic level3_ce;
  logic level3_we;
  logic [7:0] level3_addr;
  logic [255:0] level3_wdata;
  logic [255:0] level3_rdata;
  logic result_valid;
  logic [1:0] result_instr;
  logic [7:0] result_offset;
  logic [31:0] result_volume;
  logic [31:0] result_imbalance;
  logic result_side;
  logic result_found;

  // Register the reset at the pin
  // Every reset below takes this copy one cycle later, so the pin drives
  // three flops. The top holds rst long enough to cover the extra cycle.
  always_ff @(posedge clk) begin
    local_reset <= rst;
  end

  // Hold the SRAM read registers in a capture after a shift
  // The flag stays off the chains, sets in every shift cycle and clears
  // only at a reset, so patterns must load the reset flops inactive.
  always_ff @(posedge clk) begin
    if (test_mode & scan_en) begin
      read_hold <= 1'b1;
    end else if (local_reset) begin
      read_hold <= 1'b0;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (local_reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      in_instr <= upd_instr;
      in_offset <= upd_offset;
      in_side <= upd_side;
      in_change <= upd_change;
    end
  end

  // Input queue and issue
  cab_part_queue u_queue (
    .clk(clk),
    .rst(local_reset),
    .in_valid(in_valid),
    .in_instr(in_instr),
    .in_offset(in_offset),
    .in_side(in_side),
    .in_change(in_change),
    .issue_valid(issue_valid),
    .issue_instr(issue_instr),
    .issue_offset(issue_offset),
    .issue_side(issue_side),
    .issue_change(issue_change)
  );

  // Return a credit per issued event
  // Take the pin as well as the registered reset, so that the pulse is low
  // from the first reset edge until the next issue and the top's four
  // credits match the four empty entries.
  always_ff @(posedge clk) begin
    if (rst | local_reset) begin
      upd_credit <= 1'b0;
    end else begin
      upd_credit <= issue_valid;
    end
  end

  // Root words
  cab_part_root u_root (
    .clk(clk),
    .rst(local_reset),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_instr(issue_instr),
    .issue_offset(issue_offset),
    .issue_side(issue_side),
    .event_change(level2_upd_change),
    .snapshot(root_word)
  );

  // Tree clearing
  cab_part_clear u_clear (
    .clk(clk),
    .rst(local_reset),
    .reset_pin(rst),
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .clear_busy(clear_busy)
  );

  // Level 1 bank
  cab_part_bank #(
    .LEVEL(1),
    .ADDR_BITS(6),
    .SPLIT(1'b0)
  ) u_bank1 (
    .clk(clk),
    .rst(local_reset),
    .scan_en(scan_en),
    .read_hold(read_hold),
    .upd_valid(issue_valid),
    .upd_instr(issue_instr),
    .upd_offset(issue_offset),
    .upd_side(issue_side),
    .upd_change(issue_change),
    .next_valid(level2_upd_valid),
    .next_instr(level2_upd_instr),
    .next_offset(level2_upd_offset),
    .next_side(level2_upd_side),
    .next_change(level2_upd_change),
    .desc_valid(level1_desc_valid),
    .desc_row(level1_desc_row),
    .read_word(level1_word),
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .mem_ce(level1_ce),
    .mem_we(level1_we),
    .mem_addr(level1_addr),
    .mem_wdata(level1_wdata),
    .mem_rdata(level1_rdata)
  );

  cab_sram_64x256 u_level1 (
    .clk(clk),
    .ce(level1_ce),
    .we(level1_we),
    .addr(level1_addr),
    .wdata(level1_wdata),
    .rdata(level1_rdata)
  );

  // Level 2 bank
  cab_part_bank #(
    .LEVEL(2),
    .ADDR_BITS(6),
    .SPLIT(1'b0)
  ) u_bank2 (
    .clk(clk),
    .rst(local_reset),
    .scan_en(scan_en),
    .read_hold(read_hold),
    .upd_valid(level2_upd_valid),
    .upd_instr(level2_upd_instr),
    .upd_offset(level2_upd_offset),
    .upd_side(level2_upd_side),
    .upd_change(level2_upd_change),
    .next_valid(level3_upd_valid),
    .next_instr(level3_upd_instr),
    .next_offset(level3_upd_offset),
    .next_side(level3_upd_side),
    .next_change(level3_upd_change),
    .desc_valid(level2_desc_valid),
    .desc_row(level2_desc_row),
    .read_word(level2_word),
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .mem_ce(level2_ce),
    .mem_we(level2_we),
    .mem_addr(level2_addr),
    .mem_wdata(level2_wdata),
    .mem_rdata(level2_rdata)
  );

  cab_sram_64x256 u_level2 (
    .clk(clk),
    .ce(level2_ce),
    .we(level2_we),
    .addr(level2_addr),
    .wdata(level2_wdata),
    .rdata(level2_rdata)
  );

  // Level 3 bank, bid and ask halves
  cab_part_bank #(
    .LEVEL(3),
    .ADDR_BITS(8),
    .SPLIT(1'b1)
  ) u_bank3 (
    .clk(clk),
    .rst(local_reset),
    .scan_en(scan_en),
    .read_hold(read_hold),
    .upd_valid(level3_upd_valid),
    .upd_instr(level3_upd_instr),
    .upd_offset(level3_upd_offset),
    .upd_side(level3_upd_side),
    .upd_change(level3_upd_change),
    .next_valid(),
    .next_instr(),
    .next_offset(),
    .next_side(),
    .next_change(),
    .desc_valid(level3_desc_valid),
    .desc_row(level3_desc_row),
    .read_word(level3_word),
    .clear_valid(clear_valid),
    .clear_row(clear_row),
    .mem_ce(level3_ce),
    .mem_we(level3_we),
    .mem_addr(level3_addr),
    .mem_wdata(level3_wdata),
    .mem_rdata(level3_rdata)
  );

  cab_sram_256x128 u_level3_bid (
    .clk(clk),
    .ce(level3_ce),
    .we(level3_we),
    .addr(level3_addr),
    .wdata(level3_wdata[255:128]),
    .rdata(level3_rdata[255:128])
  );

  cab_sram_256x128 u_level3_ask (
    .clk(clk),
    .ce(level3_ce),
    .we(level3_we),
    .addr(level3_addr),
    .wdata(level3_wdata[127:0]),
    .rdata(level3_rdata[127:0])
  );

  // Descent
  // The root step starts with the level 2 update read, three cycles after
  // the issue, and takes the instrument from the level 1 event register.
  cab_part_descent u_descent (
    .clk(clk),
    .rst(local_reset),
    .scan_en(scan_en),
    .start_valid(level2_upd_valid),
    .start_instr(level2_upd_instr),
    .root_word(root_word),
    .level1_valid(level1_desc_valid),
    .level1_row(level1_desc_row),
    .level1_word(level1_word),
    .level2_valid(level2_desc_valid),
    .level2_row(level2_desc_row),
    .level2_word(level2_word),
    .level3_valid(level3_desc_valid),
    .level3_row(level3_desc_row),
    .level3_word(level3_word),
    .result_valid(result_valid),
    .result_instr(result_instr),
    .result_offset(result_offset),
    .result_volume(result_volume),
    .result_imbalance(result_imbalance),
    .result_side(result_side),
    .result_found(result_found)
  );

  // Output register
  always_ff @(posedge clk) begin
    if (local_reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      res_instr <= 2'd0;
      res_found <= 1'b0;
      res_offset <= 8'd0;
      res_volume <= 32'd0;
      res_imbalance <= 32'd0;
      res_side <= 1'b0;
    end else if (result_valid) begin
      res_instr <= result_instr;
      res_found <= result_found;
      res_offset <= result_offset;
      res_volume <= result_volume;
      res_imbalance <= result_imbalance;
      res_side <= result_side;
    end
  end

  // Chains are stitched at insertion
  assign scan_out = 16'd0;

endmodule
