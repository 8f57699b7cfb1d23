First routing and sign-off
==========================

Both levels were taken from placement through the clock trees, routing
and the GDS, and sign-off ran on the partition and then on the top in
func, shift and capture at every corner. The partition passed every check
on its first whole run. The top needed five changes, four to constraints
and layout and one to the RTL, which the scan shift simulation called
for.

Partition
---------

The partition routed with no overflow and no router violation. Its first
whole sign-off run (commit 6bf428e) passed every check:

====================  ==========================
Figure                Value
====================  ==========================
Setup slack           +34.7 ps (SS)
Hold slack            +8.1 ps (FF)
Utilization           53.2% (die 174.53 x 102.60 um)
Power at the workload 19.83 mW (TT)
Static IR drop        0.26% (limit 0.8%)
Port skew at clk      22 ps (SS, limit 59 ps)
====================  ==========================

Top
---

The top's first timing run on the routed layout failed in three places::

  fail setup/capture/SS: -0.148 ns, reg_req to u_reg_port/req_wdata[12]/D; 38 endpoints
  fail hold/shift/FF:    -0.007 ns, reg_req to u_reg_port/req_level/D; 24 endpoints
  fail port_buffers:     reg_wdata[0], [2], [4] and [7] meet logic with no buffer

The flow has one constraint set for every mode. It timed the register
port only on ``rclk``, with the 4 ns budget of func, so nothing repaired
the capture-mode path from ``reg_req`` through the load enable of 45 field
flops, which has 470 ps outside the block in capture. The flow
constraints now time the register port on the core clock too, with the
test budget, and the top repairs hold with 15 ps of margin, since sign-off
read the shift and capture clocks up to 10 ps worse than the flow. The
port buffers had been taken out by placement repair. Each port buffer is
now kept from ``buffer_ports`` on.

The second timing run left one path in func, from an ``rclk`` flop at a
chain end to ``scan_out[1]`` (-72 ps at SS). That path runs through a mask
bit that reset clears and only shift loads, so it carries nothing in func
and has a false path with its reason.

The first whole run (commit 4408c6e) then failed in four checks:

=============  ================================================================
Check          Failure
=============  ================================================================
ir             drop 4.14% on VDD and 4.81% on VSS, limit 1.6%
crossings      the shift-mode entry for the reset pins matched no crossing
constrained    scan links between ``rclk`` and core flops had no bound in func
exceptions     the two false paths written through the scan inputs matched nothing
=============  ================================================================

The drop map showed a grid, not a hot spot. With one VDD and one VSS
strap of 1.6 um under each row and column of bumps, M9's 0.4 ohm a square
gave up to 29 mV across the die. The M8 and M9 straps now alternate every
4 um at the layers' 2 um maximum, which brought the drop to 2.04% (a
trial build outside the main folder). The rest sat at the two 6 um wide
publish macros, which met at most one core M5 strap. A macro grid of M5
straps at a 1.08 um pitch now crosses every M4 supply strap of each
macro. The reset pins meet no register in shift, where the synchronizers
take their scan inputs, so the shift entry was removed. The scan links
now take a one-period maximum delay from the launching clock to the other
domain's scan inputs, as the bridge wires do.

The second whole run (commit 5821b2b) passed every check but ``levels``,
which failed because the partition's run had read the top RTL before the
compactor fix below:

====================  ==============================
Figure                Value
====================  ==============================
Setup slack           +65.0 ps (capture, SS)
Hold slack            +3.9 ps (shift and capture, FF)
Power at the workload 99.4 mW (TT)
Static IR drop        1.56% on VDD, 1.41% on VSS (limit 1.6%)
Utilization           79.4% (die 457.92 x 228.96 um)
====================  ==============================

Hierarchy-wide flat timing then read 135 ps of clock skew, from the
publish macros' early clock (``flat-timing.rst``). With the top's SRAM
clocks one tree level later (commit b1fe607) the top's third whole run,
after a new run of the partition, passed every check, ``levels``
included. ``make signoff`` at commit f828c94 rebuilt both levels from the
committed files into the same layout and gave SIGNOFF PASS for both:

====================  ==============================
Figure (top)          Value
====================  ==============================
Setup slack           +107.8 ps (SS)
Hold slack            +2.7 ps (FF)
Static IR drop        1.56% on VDD, 1.41% on VSS (limit 1.6%)
Power at the workload 99.4 mW (TT)
Lines, branches       99.8%, 99.6%
Mutants               100%, control 100%
====================  ==============================

Scan shift simulation
---------------------

The shift simulation of the routed netlists lost 16 of the 64 mask bits on
every load, so every unload through the compactor failed. The core reset
synchronizer is on a scan chain, and in test mode each 1 shifted through
it cleared the masks. The masks now take reset only while ``test_mode`` is
low (commit 7aa14b7). After the fix every check passes except one: after
two capture pulses, unknown SRAM data captured at the first pulse reaches
12 plain chains through one more register stage. Over the four
two-pulse captures of the run, plain-chain flops held 135 unknown states,
and the check counts 1,613 unknown values with the unloads. The X chains
hold every flop that captures an SRAM output, which covers patterns with
one capture pulse only. This stays listed in ``signoff/pending``. ``make shift-sim-fault`` shows
the bench failing on a netlist with two chain links swapped.

Not checked
-----------

Sign-off's slack check reads the partition through its Liberty views.
Flat timing of the whole netlist is the project's own script
(``flat-timing.rst``).
