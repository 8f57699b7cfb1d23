// Switching activity of the sustained workload
`timescale 1ns / 1ps

module cab_activity_tb;

  // Window of taken events, after the traffic has settled
  localparam int FIRST_EVENT = 300;
  localparam int LAST_EVENT = 2500;

  cab_tb bench ();

  int taken = 0;
  longint first_cycle = 0;

  // Record the window's toggles and end the run at its close
  always @(posedge bench.clk) begin
    if (bench.evt_valid && bench.evt_ready) begin
      taken <= taken + 1;
      if (taken == FIRST_EVENT) begin
        first_cycle <= bench.cycle;
        $dumpfile("activity.saif");
        $dumpvars(0, bench.dut);
        $display("ACTIVITY start cycle %0d time %0t", bench.cycle, $time);
      end
      if (taken == LAST_EVENT) begin
        $display("ACTIVITY window_cycles %0d events %0d", bench.cycle - first_cycle, LAST_EVENT - FIRST_EVENT);
        $display("ACTIVITY end time %0t", $time);
        $finish;
      end
    end
  end

endmodule
