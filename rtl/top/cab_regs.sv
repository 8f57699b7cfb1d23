// Configuration registers and counters
module cab_regs (
  input  logic clk,
  input  logic rst,
  input  logic ready,
  input  logic access_valid,
  input  logic access_we,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  input  logic count_accept,
  input  logic [6:0] count_reject,
  input  logic count_message,
  input  logic resting_inc,
  input  logic resting_dec,
  input  logic [3:0] resting_instr,
  input  logic [15:0] inflight_busy,
  output logic [15:0] enable,
  output logic [15:0][13:0] base
);

  localparam int NUM_INSTR = cab_pkg::NUM_INSTR;
  localparam int NUM_COUNTER = 10;
  localparam logic [15:0] INSTR_MASK = 16'((32'd1 << NUM_INSTR) - 32'd1);
  localparam logic [2:0] PART_SIZE = 3'(cab_pkg::INSTR_PER_PART);

  logic write_valid;
  logic [3:0] index;
  logic status_select;
  logic enable_select;
  logic base_select;
  logic counter_select;
  logic resting_select;
  logic instr_present;
  logic base_write;
  logic base_blocked;
  logic base_refused;
  logic base_accept;
  logic [15:0][12:0] resting;
  logic [NUM_COUNTER-1:0][31:0] counter;
  logic [15:0] blocked;
  logic [NUM_COUNTER-1:0] counter_step;

  // Decode the address
  assign index = access_addr[3:0];
  assign status_select = access_addr == cab_pkg::ADDR_STATUS;
  assign enable_select = access_addr == cab_pkg::ADDR_ENABLE;
  assign base_select = access_addr[11:4] == cab_pkg::ADDR_BASE[11:4];
  assign counter_select = access_addr[11:4] == cab_pkg::ADDR_ACCEPTED[11:4] && index < 4'(NUM_COUNTER);
  assign resting_select = access_addr[11:4] == cab_pkg::ADDR_RESTING[11:4];
  assign instr_present = 5'(index) < 5'(NUM_INSTR);
  assign write_valid = access_valid & access_we;

  // Enables
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= '0;
    end else if (write_valid && enable_select) begin
      enable <= access_wdata[15:0] & INSTR_MASK;
    end
  end

  // Register the use of each instrument
  // The in-flight counts come from dispatch across the die. A view one cycle
  // old is safe: a base write follows an enable write by a whole register
  // transfer, and no event of a disabled instrument is dispatched.
  for (genvar i = 0; i < 16; i++) begin : g_blocked
    always_ff @(posedge clk) begin
      blocked[i] <= enable[i] | (resting[i] != '0) | inflight_busy[i];
    end
  end

  // Refuse a base change while the instrument is in use
  assign base_write = write_valid & base_select & instr_present;
  assign base_blocked = blocked[index];
  assign base_refused = base_write & (base_blocked | (access_wdata > 32'(cab_pkg::BASE_MAX)));
  assign base_accept = base_write & !base_refused;

  // Collar bases
  for (genvar i = 0; i < 16; i++) begin : g_base
    if (i < NUM_INSTR) begin : g_present
      always_ff @(posedge clk) begin
        if (rst) begin
          base[i] <= '0;
        end else if (base_accept && index == 4'(i)) begin
          base[i] <= access_wdata[13:0];
        end
      end
    end else begin : g_absent
      assign base[i] = '0;
    end
  end

  // Resting orders per instrument
  for (genvar i = 0; i < 16; i++) begin : g_resting
    if (i < NUM_INSTR) begin : g_present
      logic add_hit;
      logic remove_hit;

      assign add_hit = resting_inc && resting_instr == 4'(i);
      assign remove_hit = resting_dec && resting_instr == 4'(i);

      always_ff @(posedge clk) begin
        if (rst) begin
          resting[i] <= '0;
        end else if (add_hit && !remove_hit) begin
          resting[i] <= resting[i] + 13'd1;
        end else if (remove_hit && !add_hit) begin
          resting[i] <= resting[i] - 13'd1;
        end
      end
    end else begin : g_absent
      assign resting[i] = '0;
    end
  end

  // Count pulses in address order
  assign counter_step = {base_refused, count_message, count_reject, count_accept};

  // Event counters
  for (genvar k = 0; k < NUM_COUNTER; k++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[k] <= '0;
      end else if (counter_step[k]) begin
        counter[k] <= counter[k] + 32'd1;
      end
    end
  end

  // Read the selected register
  always_comb begin
    access_rdata = '0;
    if (status_select) begin
      access_rdata = {28'd0, PART_SIZE, ready};
    end else if (enable_select) begin
      access_rdata = {16'd0, enable};
    end else if (base_select) begin
      access_rdata = {18'd0, base[index]};
    end else if (counter_select) begin
      for (int k = 0; k < NUM_COUNTER; k++) begin
        if (index == 4'(k)) begin
          access_rdata = counter[k];
        end
      end
    end else if (resting_select) begin
      access_rdata = {19'd0, resting[index]};
    end
  end

endmodule
