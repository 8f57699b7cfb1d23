Own checks on the routed layout
===============================

These are the project's checks beside sign-off, run by ``make signoff`` at
commit f828c94 on the routed layout, which is that of commit b1fe607. Each has a failure run on a bad input
(``make <check>-fault``), and each failed there as it must.

IR drop
-------

``make ir-drop`` solves the static drop of each level's grid at the
typical corner. The top is fed at the 50 um bump array, and each
partition copy at the vias where the top's straps join it. The functional
case takes its activity from the testbench's sustained spread run (2,200
events, mean flop toggle rate 0.02 a cycle in the partition and 0.04 in
the top) and scales the power by 1.25, SRAMs included. Each shift case
runs one group's 2 ns clock with half its flops toggling each cycle and
the other groups stopped.

=========  ====  ==============  ================  ============
Case       Rail  Top (limit 2%)  Partition (1%)    Sum (3%)
=========  ====  ==============  ================  ============
func       VDD   1.408%          0.504%            1.912%
func       VSS   1.377%          0.468%            1.845%
shift_g0   VDD   1.402%          idle              1.402%
shift_g0   VSS   1.419%          idle              1.419%
shift_g1   VDD   0.337%          0.567%            0.904%
shift_g2   VDD   0.301%          0.703%            1.004%
shift_g3   VDD   0.298%          0.567%            0.865%
shift_g4   VDD   0.317%          0.703%            1.020%
=========  ====  ==============  ================  ============

VSS follows VDD within 0.06 points in every shift case. The sum adds the
worst top and the worst partition drop, which need not lie at the same
place. The solver would draw a partition's whole current from the middle
of its pins, which read 22 mV where a spread load reads 9 mV, so each
partition's power enters the top grid through small loads on its 304
joins per rail. Parasitics of this check are placement estimates.

Before the top grid was made denser, the functional case read 4.2 to 4.6%
at the top, at the publish macros, which agrees with sign-off's first run
(``first-signoff.rst``).

Layout and scan targets
-----------------------

``make check-targets`` reads the final layouts::

  cab_part PASS slvt_share: 478 of 19468 logic cells are SLVT, 2.5%, at most 25%
  cab_part PASS utilization: 53.2% of the 17312.6 um2 core (3288.9 um2 cells with taps, 5921.2 um2 macros), goal 53% within 1.5
  cab_part die_at_goal: 175.0 x 102.7 um, 17972.8 um2 at 53% (layout 17906.6 um2)

The top's SLVT share is 0.1% (18 of 22,307 cells). The plain channel
between the partition pairs is 5.62 um, the channels to the order-table
and publish macros 3.86 and 5.62 um, and the spine, which holds logic,
21.6 um. Both levels have 16 ``scan_in`` and 16 ``scan_out`` ports, the 64
chains feed the 16 outputs four each, and a load takes 359 shift cycles
plus 4 for the masks.

Reset with unknown start
------------------------

``make xsim`` runs both routed netlists from unknown state in four states
and found no unknown control output after reset at either level. The
failure runs cut one control flop's reset in the partition and never
assert the top's resets, and both ended in BENCH FAIL naming the output
that the fault reaches.
