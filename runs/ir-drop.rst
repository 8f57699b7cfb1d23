IR drop against sign-off
========================

``make ir-drop`` solves the static drop of both grids at the typical
corner: each partition copy fed at the joins of the top's straps, and the
top fed at its bumps with each partition drawing its own power. The figures
below were made by ``make ir-drop`` with the check of commit 47612bb.
Unless a table says otherwise, check and sign-off read
the same layout, the one signed off by the whole sign-off run at commit
f828c94, whose top sign-off gave 1.56% on VDD and 1.41% on VSS at 1.0 times
the workload.

Cause
-----

The check read 1.41% on the top's VDD at 1.25 times the workload, less than
sign-off at 1.0 times. It put 69.1 mW on the top where sign-off puts
99.4 mW, so it drew 56% of sign-off's current before its scale. Each kit
SRAM view carries 2.43 mW of clock power, and sign-off adds the
specification's SRAM figure to it. The check gave each SRAM the figure in
place of its view's power. Its cells drew more than sign-off's, since its
activity window holds only taken events.

=================================  ===============  ================  ================
Power in mW                        Sign-off, 1.0x   Check before,     Check after,
                                                    1.25x             1.25x
=================================  ===============  ================  ================
Partition cells                    2.00             3.60              3.60
Partition SRAMs (4)                17.83            10.00             22.13
Partition, one copy                19.83            13.60             25.73
Top cells                          4.40             6.99              7.02
Top SRAMs (2048x39 and 32x46)      15.71            7.50              19.65
Partitions (4)                     79.32            54.62             103.13
Top, whole                         99.43            69.12             129.80
=================================  ===============  ================  ================

Two more differences lay in where the current enters. Sign-off draws each
partition's 28 mA at the middle of each of its 19 M6 pin strips, and the
current runs along the strips to the joins 5 um either side (its current
map shows 0.78 to 0.89 mA on the strip segments next to the middle). The
check spread each partition cell's power over the nearest of the 304 joins.
Sign-off feeds each bump at three 2 um points on each M9 strap under the
pad (116 points on VDD, 108 on VSS). The check fed each whole 16 um pad.

Fix
---

The check now takes each SRAM's view power with the specification's
figure added and scales both. Each partition copy draws the power that its
own step found, over its pins as the solver spreads it, which is sign-off's
model. The bump points come from ``scripts/bump_sources.py``, which also
writes the top configuration's sources and says whether the configuration
still holds them. The partitions' idle drop while group 0 shifts is solved
too, so every case has a figure at both levels. The check fails when a
level's functional power, before
the scale, falls below sign-off's figure in ``runs/signoff.csv``. This
floor was seen to fail once, in a run outside make with a record of 110 mW
for the top::

  ir_drop: power cab_top .: 103.84 mW at 1.0 times the workload, sign-off's record 110.00 mW, FAIL

``make ir-drop-fault`` still feeds one partition copy at a single join a
rail, and the check fails there (140.8% on VDD).

You find the results in ``build/irdrop``: ``summary.txt`` with the verdict,
``ir_drop.csv`` with the worst drop of every case, rail and level and their
sum, and ``drop_map_cab_part.png`` and ``drop_map_cab_top.png``, the drop
of the worst case of each level with its legend in mV (named in
``summary.txt``).

Each step of the fix moved the top's functional case as follows.

================================  ========  ============================  ============================
Check                             Power     VDD                           VSS
================================  ========  ============================  ============================
Before                            69.1 mW   1.408% clock_macro_buffer_2   1.377% u_publish_a
SRAMs at view power and figure    129.8 mW  1.759% u_publish_b            2.651% u_publish_a
Partitions over their pins        129.8 mW  1.748% u_publish_b            2.634% u_publish_a
Sign-off's bump points (after)    129.8 mW  1.925% u_part2                2.660% u_publish_a
================================  ========  ============================  ============================

Fed with sign-off's own instance powers at 1.0 times, the check's grid
model read 11.0 mV on VDD (sign-off 10.9 mV) and 16.4 mV on VSS (sign-off
9.84 mV). It read up to 7 mV more in the west and east columns and at the
publish macros, and 0.4 to 0.5 mV less at the middles of the partition
pins. There the check's own power, 4% above sign-off's per copy before its
scale, makes up the difference.

Results
-------

Percentages of the 0.7 V supply, at 1.25 times the workload in func.

=========  ====  ==============  ==============  ==============  ==============  ==============
Case       Rail  Top before      Top after       Partition       Partition       Sum after
                 (limit 2%)                      before (1%)     after           (3%)
=========  ====  ==============  ==============  ==============  ==============  ==============
func       VDD   1.408%          1.925%          0.504%          0.504%          2.429%
func       VSS   1.377%          **2.660%**      0.468%          0.477%          **3.137%**
shift_g0   VDD   1.402%          1.431%          idle            0.351%          1.782%
shift_g0   VSS   1.419%          1.620%          idle            0.334%          1.954%
shift_g1   VDD   0.337%          1.890%          0.567%          0.567%          2.457%
shift_g1   VSS   0.278%          1.722%          0.628%          0.628%          2.350%
shift_g2   VDD   0.301%          1.480%          0.703%          0.703%          2.183%
shift_g2   VSS   0.297%          1.536%          0.668%          0.668%          2.204%
shift_g3   VDD   0.298%          1.889%          0.567%          0.567%          2.456%
shift_g3   VSS   0.317%          1.738%          0.628%          0.628%          2.366%
shift_g4   VDD   0.317%          1.418%          0.703%          0.703%          2.121%
shift_g4   VSS   0.267%          1.598%          0.668%          0.668%          2.266%
=========  ====  ==============  ==============  ==============  ==============  ==============

The top's shift cases rose most, since the shifting partition's 26.5 mW
now enters at the middles of its pin strips. Sign-off on the same layout
gave 1.557% (VDD) and 1.405% (VSS) at the top and 0.244% and 0.256% in the
partition, at 1.0 times. The check failed on func VSS::

  ir_drop: cab_top . func VSS: 129.80 mW, worst 18.62 mV (2.660%) at u_publish_a\/u_macro (435.4720, 120.9600)
  ir_drop: power cab_top .: 103.84 mW at 1.0 times the workload, sign-off's record 99.52 mW, pass

Grid change
-----------

The hot spot is the publish macros on VSS. Each draws 2.9 mW on 68 um2,
and the nearest VSS bumps lie 50 um north and south of them. The partition
middles on VDD come next, in func and in their own shift groups (1.9%).
Halving one layer's resistance at a time took 3.6 mV off the publish
macros' 18.6 mV for M8 and M9, 2.8 mV for M5 and M6, 1.7 mV for M7 and
1.2 mV for M1 to M4.

Rebuilding the top's grid on its routed layout (pdngen on the final DEF,
with the check's own functional case) gave these estimates:

==================================================  ==============================  ==========================
Grid                                                VDD                             VSS
==================================================  ==============================  ==========================
As built                                            1.925% u_part2                  2.660% u_publish_a
M8 and M9 at a 6 um pitch                           1.737% u_publish_b              2.303% u_publish_a
M7 at a 5.4 um pitch                                1.591% u_publish_b              2.280% u_publish_a
Both                                                1.505% u_publish_b              1.974% u_publish_a
Own M6 and M7 grid over the publish macros          1.925% u_part2                  1.965% u_publish_a
M7 and the publish grid                             1.452% clock_macro_buffer_2     1.854% u_publish_a
All three (``flow/cab_top/grid.tcl``)               1.395% clock_macro_buffer_2     1.341% u_publish_a
==================================================  ==============================  ==========================

``flow/cab_top/grid.tcl`` now takes all three. M8 and M9 keep their 2 um
straps with the 1 um spacing that straps this wide need, so each bump pad
covers two or three straps of its own net. M7 at 5.4 um puts a join within
0.4 um of the middle of each partition pin strip, where the solver draws
the partition's current. Part of its gain at the partitions therefore rests
on that model. The publish macros get a grid of their own, with M6 straps
at 1.08 um and M7 straps at 2.18 um from their M5 straps up to M8.

The trial built the top from the tree of commit e586e36 with
``make finish-cab_top``, once with the grid as it was and once changed, on
the same partition (the main build's, rebuilt from the read-hold RTL).

==============================  ==================  ==================
Figure                          Grid as it was      Grid changed
==============================  ==================  ==================
Routing overflow, violations    0, 0                0, 0
Setup slack SS (flow)           +114.2 ps           +73.1 ps
Hold slack FF (flow)            +16.9 ps            +16.9 ps
Partition joins per rail        304                 608
func VDD, top                   1.928%              1.301%
func VSS, top                   **2.663%**          1.586%
func VSS, partition             0.965%              0.960%
func VSS, sum                   **3.628%**          2.546%
Worst shift case, top           1.902% (g1 VDD)     1.289% (g0 VSS)
Worst shift case, sum           2.440% (g3 VSS)     1.828% (g4 VSS)
==============================  ==================  ==================

With the change every case passes::

  func      VDD  1.301% 9.11 mV pass        0.783% 5.48 mV u_part1  pass       2.084% pass      PASS
  func      VSS  1.586% 11.11 mV pass       0.960% 6.72 mV u_part1  pass       2.546% pass      PASS
  IR drop PASSED

Grid in the build
-----------------

Commit e586e36 took the change into the flow, and the sign-off
configuration took the new layout's bump points (150 on VDD, 146 on VSS).
Sign-off of that layout gave SIGNOFF PASS for ``cab_top`` with 0.86% on
VDD and 0.95% on VSS at 1.0 times the workload, against 1.56% and 1.41%
before, setup +85.0 ps and hold +13.3 ps (``runs/signoff.csv``).
``make ir-drop`` on the same layout::

  ir_drop: func      VDD  1.289% 9.03 mV pass        0.783% 5.48 mV u_part1  pass       2.072% pass      PASS
  ir_drop: func      VSS  1.593% 11.15 mV pass       0.960% 6.72 mV u_part1  pass       2.553% pass      PASS
  ir_drop: shift_g4  VSS  1.145% 8.02 mV pass        0.683% 4.78 mV u_part3  pass       1.828% pass      PASS

The worst shift case sums to 1.83%. The release run repeats these figures
(``release-1.0.rst``).

Open points
-----------

The M7 gain at the partitions rests partly on the solver drawing each
partition's current at the middle of its pin strips, where the 5.4 um
pitch puts a join. The power floor of the check compares with
``runs/signoff.csv``, which holds the last recorded sign-off rather than
necessarily the layout being checked, and it was seen to fail only in a
run outside make.

The partition rebuilt from the read-hold RTL reads 0.96% on VSS in func,
against 0.48% before, with either top grid. Its hot spot lies at the
partition's north edge between ``u_level1`` and ``u_level3_bid``
(54.5, 100.4 um), which more joins do not reach. It passes, but with
little margin under the partition's 1%.

The check estimates wires from the placement for the cells' power, and the
SRAM power rests on the kit's views and the specification's figures, so
all figures here are estimates. The solver takes the layers' resistances
from the wire estimate: without it the same grid read 52%.
