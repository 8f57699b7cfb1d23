// Shared result queue
module cab_result_queue (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [3:0] result_coming,
  input  logic [3:0][1:0] result_instr,
  input  logic [3:0] result_found,
  input  logic [3:0][7:0] result_offset,
  input  logic [3:0][31:0] result_volume,
  input  logic [3:0][31:0] result_imbalance,
  input  logic [3:0] result_side,
  input  logic dequeue,
  output logic head_valid,
  output logic [3:0] head_instr,
  output logic head_found,
  output logic [7:0] head_offset,
  output logic [31:0] head_volume,
  output logic [31:0] head_imbalance,
  output logic head_side
);

  import cab_pkg::*;

  localparam int DEPTH = RESULT_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic [3:0] instr;
    logic found;
    logic [7:0] offset;
    logic [31:0] volume;
    logic [31:0] imbalance;
    logic side;
  } result_t;

  result_t [3:0] arriving;
  logic [3:0][2:0] rank;
  logic [2:0] arrivals;
  logic [2:0] arriving_count;
  logic [3:0][DEPTH-1:0] target;
  logic [DEPTH-1:0][3:0] pick;
  result_t [DEPTH-1:0] entry;
  logic [DEPTH-1:0] entry_clock;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] select_after;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  result_t head;

  // Tag each result with its full instrument
  for (genvar p = 0; p < 4; p++) begin : g_arriving
    assign arriving[p] = '{instr: {result_instr[p], 2'(p)}, found: result_found[p], offset: result_offset[p], volume: result_volume[p], imbalance: result_imbalance[p], side: result_side[p]};
  end

  // Rank the results due next cycle in partition order
  assign rank[0] = 3'd0;
  assign rank[1] = 3'(result_coming[0]);
  assign rank[2] = rank[1] + 3'(result_coming[1]);
  assign rank[3] = rank[2] + 3'(result_coming[2]);
  assign arrivals = rank[3] + 3'(result_coming[3]);

  // Move the one-hot write pointer past this cycle's arrivals
  always_comb begin
    case (arriving_count)
      3'd1: select_after = {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      3'd2: select_after = {write_select[DEPTH-3:0], write_select[DEPTH-1:DEPTH-2]};
      3'd3: select_after = {write_select[DEPTH-4:0], write_select[DEPTH-1:DEPTH-3]};
      3'd4: select_after = {write_select[DEPTH-5:0], write_select[DEPTH-1:DEPTH-4]};
      default: select_after = write_select;
    endcase
  end

  // Place each coming result by its rank
  for (genvar p = 0; p < 4; p++) begin : g_target
    always_comb begin
      case (rank[p])
        3'd1: target[p] = {select_after[DEPTH-2:0], select_after[DEPTH-1]};
        3'd2: target[p] = {select_after[DEPTH-3:0], select_after[DEPTH-1:DEPTH-2]};
        3'd3: target[p] = {select_after[DEPTH-4:0], select_after[DEPTH-1:DEPTH-3]};
        default: target[p] = select_after;
      endcase
    end
  end

  // Entry selects are registered a cycle ahead from the spine's first-stage
  // valids, so that the wide entry loads start from flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      pick <= '0;
      arriving_count <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        for (int p = 0; p < 4; p++) begin
          pick[e][p] <= result_coming[p] & target[p][e];
        end
      end
      arriving_count <= arrivals;
    end
  end

  // Entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic load;
    result_t source;

    assign load = pick[e] != '0;

    always_comb begin
      source = '0;
      for (int p = 0; p < 4; p++) begin
        source = source | (pick[e][p] ? arriving[p] : '0);
      end
    end

    cab_clock_gate u_entry_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gclk(entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      entry[e] <= source;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_select <= select_after;
      read_pointer <= read_pointer + POINTER_BITS'(dequeue);
      count <= count + (POINTER_BITS + 1)'(arriving_count) - (POINTER_BITS + 1)'(dequeue);
    end
  end

  // Head
  assign head = entry[read_pointer];
  assign head_valid = count != '0;
  assign head_instr = head.instr;
  assign head_found = head.found;
  assign head_offset = head.offset;
  assign head_volume = head.volume;
  assign head_imbalance = head.imbalance;
  assign head_side = head.side;

endmodule
