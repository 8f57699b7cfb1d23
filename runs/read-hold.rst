Read hold through capture
=========================

Cause
-----

The shift simulation of the routed netlists (``make shift-sim`` on the
layout of b1fe607, last run at a74be03) failed one check. After two capture
pulses with unknown SRAM data, the unknowns that the X-chain flops took at
the first pulse reached the next register stage at the second. Over the
run's four two-pulse captures, plain-chain flops on 12 chains of every
partition held 135 unknown states, and the check counted 1,613 unknown
values with the unloads. The flops hit were the banks' modify registers,
the descent's sum registers and the top's order-table decision logic. An
at-speed pattern with two pulses would have had to mask nearly every
chain.

Fix
---

Commit 8d0d97d adds a flag ``read_hold`` in each partition, in the order
table and in the egress. It sets in every shift cycle, clears only at a
reset and stays off the chains. While it is set, the clock gates of the
registers that capture SRAM read data are closed outside the shift: the
banks' read-data and changed-field registers, the order table's decision
registers and the egress's stored record. These are exactly the X-chain
flops. They keep their scan load through capture, so no unknown enters the
logic. The specification gives the reasons for this choice over a
test-mode read path and wider X chains.

Capture mode entered through a reset, as the testbench's capture-mode run
does, leaves the flag clear, and that run passes unchanged. A pattern must
load the reset registers inactive, or the flag clears in the capture.

Results
-------

The layout was rebuilt from 8d0d97d with the same outlines.

=================================  ======================  ======================
Figure                             Before (b1fe607)        After (8d0d97d)
=================================  ======================  ======================
Plain-chain flops with unknowns,   135 (12 chains)         0
two capture pulses
Unknown bits at ``scan_out``       1,613                   0, all masks open
Partition cells (synthesis)        15,781                  15,847
Top cells (synthesis)              15,128                  15,197
Partition setup, hold (sign-off)   +34.7 ps, +8.1 ps       +30.0 ps, +9.0 ps
Top setup, hold (sign-off)         +107.8 ps, +2.7 ps      +113.4 ps, +11.8 ps
Top IR drop (sign-off)             1.56% VDD, 1.41% VSS    1.56% VDD, 1.41% VSS
Partition wire length              165,377 um              177,495 um
=================================  ======================  ======================

The shift simulation now checks one-pulse and two-pulse captures with
unknown SRAM data. It reports::

  unknowns after one capture pulse: plain chain flops in u_part0 0, u_part1 0, u_part2 0, u_part3 0, top 0; X chain flops 0
  unknowns after two capture pulses: plain chain flops in u_part0 0, u_part1 0, u_part2 0, u_part3 0, top 0; X chain flops 0
  unknowns at capture: SRAM read data of 20 macros sampled at 15 pulses, 0 times not all unknown; X-chain flops with unknown data 3292 to 3601 of 3601

Its new failure run, ``make shift-sim-hold-fault``, ties the partition's
flag clear in a copy of the netlist. The bench then fails with 1,408
plain-chain flops holding unknowns after two pulses in each of the four
partitions. The same bench on the netlists from before the fix fails on
the two capture checks and finds no hold flag.

The testbench passed all 12 runs, mutants stayed at 29 of 30 in the
partition (the two survivors of ``mutants.rst``) and 30 of 30 at the top,
and the equivalence checker proved both synthesized netlists equal to the
RTL. Both levels gave SIGNOFF PASS (``runs/signoff.csv``).

Not checked
-----------

The SRAM models of the shift simulation always read unknown, so the check
that their outputs are unknown at each pulse holds by construction. The
count of X-chain flops whose data input is unknown, and the failure run,
are what show that the hold works. Captures of more than two pulses were
not simulated. They rest on the flag clearing only at a reset. The SRAM
read paths themselves are observed by no logic pattern.
