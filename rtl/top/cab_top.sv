// Call-auction book top
module cab_top (
  input  logic clk,
  input  logic rst_n,
  input  logic rclk,
  input  logic rrst_n,
  input  logic evt_valid,
  output logic evt_ready,
  input  logic [63:0] evt_data,
  output logic msg_valid,
  input  logic msg_ready,
  output logic [95:0] msg_data,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  input  logic test_mode,
  input  logic scan_en,
  input  logic scan_mask_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic scan_phase
);

  // Dispatch queue depth, also the ingress hold limit
  localparam int DISPATCH_DEPTH = 4;

  // Clocks and resets
  logic [4:0] clk_group;
  logic core_clk;
  logic rclk_int;
  logic rst;
  logic rst_early;
  logic rrst;
  logic rrst_early;
  logic core_ready;
  logic [3:0] part_reset;

  // Register bridge
  logic req_level;
  logic req_we;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic ack_level;
  logic [31:0] ack_rdata;
  logic access_valid;
  logic access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [15:0] enable;
  logic [15:0][13:0] base;
  logic [15:0] inflight_busy;

  // Ingress and table
  logic event_valid;
  logic [1:0] event_op;
  logic [11:0] event_id;
  logic [3:0] event_instr;
  logic event_side;
  logic [13:0] event_tick;
  logic [19:0] event_quantity;
  logic [1:0] table_ce;
  logic [1:0] table_we;
  logic [10:0] table_addr;
  logic [38:0] table_wdata;
  logic [1:0][38:0] table_rdata;
  logic table_clear_busy;
  logic decide_accept;
  logic [3:0] decide_instr;
  logic decide_side;
  logic [13:0] decide_tick;
  logic [13:0] decide_base;
  logic [20:0] decide_change;
  logic count_accept;
  logic [6:0] count_reject;
  logic count_message;
  logic resting_inc;
  logic resting_dec;
  logic [3:0] resting_instr;
  logic release_reject;
  logic release_dispatch;

  // Dispatch and spine
  logic [3:0] send_valid;
  logic [1:0] send_instr;
  logic [7:0] send_offset;
  logic send_side;
  logic [20:0] send_change;
  logic [3:0] upd_valid;
  logic [3:0][1:0] upd_instr;
  logic [3:0][7:0] upd_offset;
  logic [3:0] upd_side;
  logic [3:0][20:0] upd_change;
  logic [3:0] upd_credit;
  logic [3:0] credit_return;
  logic [3:0] res_valid;
  logic [3:0][1:0] res_instr;
  logic [3:0] res_found;
  logic [3:0][7:0] res_offset;
  logic [3:0][31:0] res_volume;
  logic [3:0][31:0] res_imbalance;
  logic [3:0] res_side;
  logic [3:0] part_clear_busy;
  logic [3:0][15:0] part_scan_out;

  // Results and egress
  logic [3:0] result_coming;
  logic [3:0][1:0] result_instr;
  logic [3:0] result_found;
  logic [3:0][7:0] result_offset;
  logic [3:0][31:0] result_volume;
  logic [3:0][31:0] result_imbalance;
  logic [3:0] result_side;
  logic head_valid;
  logic [3:0] head_instr;
  logic head_found;
  logic [7:0] head_offset;
  logic [31:0] head_volume;
  logic [31:0] head_imbalance;
  logic head_side;
  logic dequeue;
  logic publish_ce;
  logic publish_we;
  logic [4:0] publish_addr;
  logic [45:0] publish_wdata_a;
  logic [45:0] publish_wdata_b;
  logic [45:0] publish_rdata_a;
  logic [45:0] publish_rdata_b;
  logic publish_clear_busy;
  logic publish_done;
  logic [3:0] publish_instr;

  // Group clocks
  cab_clock_ctrl u_clock_ctrl (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_group(clk_group),
    .scan_phase(scan_phase)
  );

  assign core_clk = clk_group[0];

  // Register port clock
  cab_clock_mux u_rclk_mux (
    .clk0(rclk),
    .clk1(core_clk),
    .select(test_mode),
    .clk_out(rclk_int)
  );

  // Reset synchronizers
  cab_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .rst_early(rst_early),
    .rst(rst)
  );

  cab_reset_sync u_rreset_sync (
    .clk(rclk_int),
    .rst_n(rrst_n),
    .rst_early(rrst_early),
    .rst(rrst)
  );

  // Hold the port closed until every store is cleared
  always_ff @(posedge core_clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !table_clear_busy & !publish_clear_busy & (part_clear_busy == '0);
    end
  end

  // Partition resets
  always_ff @(posedge core_clk) begin
    part_reset <= {4{rst}};
  end

  // Register port
  cab_reg_port u_reg_port (
    .rclk(rclk_int),
    .rrst(rrst),
    .rrst_early(rrst_early),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .req_level(req_level),
    .req_we(req_we),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_level(ack_level),
    .ack_rdata(ack_rdata)
  );

  cab_reg_core u_reg_core (
    .clk(core_clk),
    .rst(rst),
    .ready(core_ready),
    .req_level(req_level),
    .req_we(req_we),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack_level(ack_level),
    .ack_rdata(ack_rdata),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  cab_regs u_regs (
    .clk(core_clk),
    .rst(rst),
    .ready(core_ready),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .count_accept(count_accept),
    .count_reject(count_reject),
    .count_message(count_message),
    .resting_inc(resting_inc),
    .resting_dec(resting_dec),
    .resting_instr(resting_instr),
    .inflight_busy(inflight_busy),
    .enable(enable),
    .base(base)
  );

  // Ingress
  assign release_reject = count_reject != '0;

  cab_ingress #(
    .HOLD_LIMIT(DISPATCH_DEPTH)
  ) u_ingress (
    .clk(core_clk),
    .rst(rst),
    .rst_early(rst_early),
    .ready(core_ready),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .release_reject(release_reject),
    .release_dispatch(release_dispatch),
    .event_valid(event_valid),
    .event_op(event_op),
    .event_id(event_id),
    .event_instr(event_instr),
    .event_side(event_side),
    .event_tick(event_tick),
    .event_quantity(event_quantity)
  );

  // Order table
  cab_order_table u_order_table (
    .clk(core_clk),
    .rst(rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .event_valid(event_valid),
    .event_op(event_op),
    .event_id(event_id),
    .event_instr(event_instr),
    .event_side(event_side),
    .event_tick(event_tick),
    .event_quantity(event_quantity),
    .enable(enable),
    .base(base),
    .table_ce(table_ce),
    .table_we(table_we),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata0(table_rdata[0]),
    .table_rdata1(table_rdata[1]),
    .clear_busy(table_clear_busy),
    .decide_accept(decide_accept),
    .decide_instr(decide_instr),
    .decide_side(decide_side),
    .decide_tick(decide_tick),
    .decide_base(decide_base),
    .decide_change(decide_change),
    .count_accept(count_accept),
    .count_reject(count_reject),
    .resting_inc(resting_inc),
    .resting_dec(resting_dec),
    .resting_instr(resting_instr)
  );

  cab_sram_2048x39 u_table0 (
    .clk(core_clk),
    .ce(table_ce[0]),
    .we(table_we[0]),
    .addr(table_addr),
    .wdata(table_wdata),
    .rdata(table_rdata[0])
  );

  cab_sram_2048x39 u_table1 (
    .clk(core_clk),
    .ce(table_ce[1]),
    .we(table_we[1]),
    .addr(table_addr),
    .wdata(table_wdata),
    .rdata(table_rdata[1])
  );

  // Dispatch
  cab_dispatch #(
    .QUEUE_DEPTH(DISPATCH_DEPTH)
  ) u_dispatch (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .decide_accept(decide_accept),
    .decide_instr(decide_instr),
    .decide_side(decide_side),
    .decide_tick(decide_tick),
    .decide_base(decide_base),
    .decide_change(decide_change),
    .credit_return(credit_return),
    .result_dequeue(dequeue),
    .inflight_start(count_accept),
    .inflight_instr(resting_instr),
    .publish_done(publish_done),
    .publish_instr(publish_instr),
    .send_valid(send_valid),
    .send_instr(send_instr),
    .send_offset(send_offset),
    .send_side(send_side),
    .send_change(send_change),
    .release_dispatch(release_dispatch),
    .inflight_busy(inflight_busy)
  );

  // Spine, one lane per partition
  for (genvar p = 0; p < 4; p++) begin : g_spine
    cab_spine u_spine (
      .clk(core_clk),
      .rst(rst),
      .scan_en(scan_en),
      .send_valid(send_valid[p]),
      .send_instr(send_instr),
      .send_offset(send_offset),
      .send_side(send_side),
      .send_change(send_change),
      .upd_valid(upd_valid[p]),
      .upd_instr(upd_instr[p]),
      .upd_offset(upd_offset[p]),
      .upd_side(upd_side[p]),
      .upd_change(upd_change[p]),
      .upd_credit(upd_credit[p]),
      .credit_return(credit_return[p]),
      .res_valid(res_valid[p]),
      .res_instr(res_instr[p]),
      .res_found(res_found[p]),
      .res_offset(res_offset[p]),
      .res_volume(res_volume[p]),
      .res_imbalance(res_imbalance[p]),
      .res_side(res_side[p]),
      .result_coming(result_coming[p]),
      .result_instr(result_instr[p]),
      .result_found(result_found[p]),
      .result_offset(result_offset[p]),
      .result_volume(result_volume[p]),
      .result_imbalance(result_imbalance[p]),
      .result_side(result_side[p])
    );
  end

  // Partitions
  cab_part u_part0 (
    .clk(clk_group[1]),
    .rst(part_reset[0]),
    .upd_valid(upd_valid[0]),
    .upd_instr(upd_instr[0]),
    .upd_offset(upd_offset[0]),
    .upd_side(upd_side[0]),
    .upd_change(upd_change[0]),
    .upd_credit(upd_credit[0]),
    .res_valid(res_valid[0]),
    .res_instr(res_instr[0]),
    .res_found(res_found[0]),
    .res_offset(res_offset[0]),
    .res_volume(res_volume[0]),
    .res_imbalance(res_imbalance[0]),
    .res_side(res_side[0]),
    .clear_busy(part_clear_busy[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(part_scan_out[0])
  );

  cab_part u_part1 (
    .clk(clk_group[2]),
    .rst(part_reset[1]),
    .upd_valid(upd_valid[1]),
    .upd_instr(upd_instr[1]),
    .upd_offset(upd_offset[1]),
    .upd_side(upd_side[1]),
    .upd_change(upd_change[1]),
    .upd_credit(upd_credit[1]),
    .res_valid(res_valid[1]),
    .res_instr(res_instr[1]),
    .res_found(res_found[1]),
    .res_offset(res_offset[1]),
    .res_volume(res_volume[1]),
    .res_imbalance(res_imbalance[1]),
    .res_side(res_side[1]),
    .clear_busy(part_clear_busy[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(part_scan_out[1])
  );

  cab_part u_part2 (
    .clk(clk_group[3]),
    .rst(part_reset[2]),
    .upd_valid(upd_valid[2]),
    .upd_instr(upd_instr[2]),
    .upd_offset(upd_offset[2]),
    .upd_side(upd_side[2]),
    .upd_change(upd_change[2]),
    .upd_credit(upd_credit[2]),
    .res_valid(res_valid[2]),
    .res_instr(res_instr[2]),
    .res_found(res_found[2]),
    .res_offset(res_offset[2]),
    .res_volume(res_volume[2]),
    .res_imbalance(res_imbalance[2]),
    .res_side(res_side[2]),
    .clear_busy(part_clear_busy[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(part_scan_out[2])
  );

  cab_part u_part3 (
    .clk(clk_group[4]),
    .rst(part_reset[3]),
    .upd_valid(upd_valid[3]),
    .upd_instr(upd_instr[3]),
    .upd_offset(upd_offset[3]),
    .upd_side(upd_side[3]),
    .upd_change(upd_change[3]),
    .upd_credit(upd_credit[3]),
    .res_valid(res_valid[3]),
    .res_instr(res_instr[3]),
    .res_found(res_found[3]),
    .res_offset(res_offset[3]),
    .res_volume(res_volume[3]),
    .res_imbalance(res_imbalance[3]),
    .res_side(res_side[3]),
    .clear_busy(part_clear_busy[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(part_scan_out[3])
  );

  // Result queue
  cab_result_queue u_result_queue (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .result_coming(result_coming),
    .result_instr(result_instr),
    .result_found(result_found),
    .result_offset(result_offset),
    .result_volume(result_volume),
    .result_imbalance(result_imbalance),
    .result_side(result_side),
    .dequeue(dequeue),
    .head_valid(head_valid),
    .head_instr(head_instr),
    .head_found(head_found),
    .head_offset(head_offset),
    .head_volume(head_volume),
    .head_imbalance(head_imbalance),
    .head_side(head_side)
  );

  // Egress and publish store
  cab_egress u_egress (
    .clk(core_clk),
    .rst(rst),
    .rst_early(rst_early),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_instr(head_instr),
    .head_found(head_found),
    .head_offset(head_offset),
    .head_volume(head_volume),
    .head_imbalance(head_imbalance),
    .head_side(head_side),
    .dequeue(dequeue),
    .base(base),
    .publish_ce(publish_ce),
    .publish_we(publish_we),
    .publish_addr(publish_addr),
    .publish_wdata_a(publish_wdata_a),
    .publish_wdata_b(publish_wdata_b),
    .publish_rdata_a(publish_rdata_a),
    .publish_rdata_b(publish_rdata_b),
    .clear_busy(publish_clear_busy),
    .publish_done(publish_done),
    .publish_instr(publish_instr),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready),
    .msg_data(msg_data),
    .count_message(count_message)
  );

  cab_sram_32x46 u_publish_a (
    .clk(core_clk),
    .ce(publish_ce),
    .we(publish_we),
    .addr(publish_addr),
    .wdata(publish_wdata_a),
    .rdata(publish_rdata_a)
  );

  cab_sram_32x46 u_publish_b (
    .clk(core_clk),
    .ce(publish_ce),
    .we(publish_we),
    .addr(publish_addr),
    .wdata(publish_wdata_b),
    .rdata(publish_rdata_b)
  );

  // Scan response
  cab_scan_compactor u_scan_compactor (
    .clk(core_clk),
    .rst(rst),
    .test_mode(test_mode),
    .scan_mask_en(scan_mask_en),
    .scan_in(scan_in),
    .part_scan_out(part_scan_out),
    .scan_out(scan_out)
  );

endmodule
