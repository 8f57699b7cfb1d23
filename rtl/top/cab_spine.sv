// Spine registers of one partition
module cab_spine (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic send_valid,
  input  logic [1:0] send_instr,
  input  logic [7:0] send_offset,
  input  logic send_side,
  input  logic [20:0] send_change,
  output logic upd_valid,
  output logic [1:0] upd_instr,
  output logic [7:0] upd_offset,
  output logic upd_side,
  output logic [20:0] upd_change,
  input  logic upd_credit,
  output logic credit_return,
  input  logic res_valid,
  input  logic [1:0] res_instr,
  input  logic res_found,
  input  logic [7:0] res_offset,
  input  logic [31:0] res_volume,
  input  logic [31:0] res_imbalance,
  input  logic res_side,
  output logic result_coming,
  output logic [1:0] result_instr,
  output logic result_found,
  output logic [7:0] result_offset,
  output logic [31:0] result_volume,
  output logic [31:0] result_imbalance,
  output logic result_side
);

  typedef struct packed {
    logic [1:0] instr;
    logic [7:0] offset;
    logic side;
    logic [20:0] change;
  } update_t;

  typedef struct packed {
    logic [1:0] instr;
    logic found;
    logic [7:0] offset;
    logic [31:0] volume;
    logic [31:0] imbalance;
    logic side;
  } result_t;

  logic [1:0] down_valid;
  logic [1:0] down_clock;
  update_t [1:0] down;
  logic [1:0] credit_stage;
  logic up_valid;
  logic [1:0] up_clock;
  result_t [1:0] up;

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      down_valid <= '0;
      credit_stage <= '0;
      up_valid <= '0;
    end else begin
      down_valid <= {down_valid[0], send_valid};
      credit_stage <= {credit_stage[0], upd_credit};
      up_valid <= res_valid;
    end
  end

  // Gate each stage on its incoming valid
  cab_clock_gate u_down_gate0 (
    .clk(clk),
    .enable(send_valid),
    .test_enable(scan_en),
    .gclk(down_clock[0])
  );

  cab_clock_gate u_down_gate1 (
    .clk(clk),
    .enable(down_valid[0]),
    .test_enable(scan_en),
    .gclk(down_clock[1])
  );

  cab_clock_gate u_up_gate0 (
    .clk(clk),
    .enable(res_valid),
    .test_enable(scan_en),
    .gclk(up_clock[0])
  );

  cab_clock_gate u_up_gate1 (
    .clk(clk),
    .enable(up_valid),
    .test_enable(scan_en),
    .gclk(up_clock[1])
  );

  // Towards the partition
  always_ff @(posedge down_clock[0]) begin
    down[0] <= '{instr: send_instr, offset: send_offset, side: send_side, change: send_change};
  end

  always_ff @(posedge down_clock[1]) begin
    down[1] <= down[0];
  end

  assign upd_valid = down_valid[1];
  assign upd_instr = down[1].instr;
  assign upd_offset = down[1].offset;
  assign upd_side = down[1].side;
  assign upd_change = down[1].change;

  // Credit return
  assign credit_return = credit_stage[1];

  // Towards the egress
  always_ff @(posedge up_clock[0]) begin
    up[0] <= '{instr: res_instr, found: res_found, offset: res_offset, volume: res_volume, imbalance: res_imbalance, side: res_side};
  end

  always_ff @(posedge up_clock[1]) begin
    up[1] <= up[0];
  end

  assign result_coming = up_valid;
  assign result_instr = up[1].instr;
  assign result_found = up[1].found;
  assign result_offset = up[1].offset;
  assign result_volume = up[1].volume;
  assign result_imbalance = up[1].imbalance;
  assign result_side = up[1].side;

endmodule
