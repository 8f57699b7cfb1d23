Release 1.0
===========

The release is commit 84eb69c. It was checked out clean, with an empty
``build/``, and run through ``make ci``, ``make signoff``, ``make handoff``
and ``signoff run --release`` at both levels. The layout is the one signed
off at commit e586e36 (the strengthened top grid); the commits since
changed only documents and the scan description, and the rebuilt
``final.def`` of both levels equals that build's.

A first clean run at commit 7b3c0b2 gave SIGNOFF PASS at both levels but
failed the shift simulation::

  check flop places: FAIL (129481 errors)
  FAIL scan shift: chain unloads, flop places, first shift after capture, compaction, X after two capture pulses, X chains held through capture

The grid change of e586e36 re-placed the top, and the stitching by
location moved a few flops between top segments, while ``doc/scan`` still
described the earlier placement. Commit 84eb69c regenerated it with
``make scan-doc``; the layout did not change. ``make ci`` also passed at
7b3c0b2.

Results
-------

=======================================  ================================================
Step                                     Result
=======================================  ================================================
``make ci`` (``.ci/run``, empty HOME)    passed, 490 s
``make signoff``                         SIGNOFF PASS ``cab_part`` (29 checks) and
                                         ``cab_top`` (30, levels and record included);
                                         every own check and failure run passed; 50 min
``signoff run --release``                SIGNOFF PASS ``cab_part`` (29 checks) and
                                         ``cab_top`` (30)
``make handoff``                         every view built and read back; the top's
                                         model within 5.2 ps (SS) and 1.7 ps (FF) of
                                         flat timing; 15 min with ``-j3``
=======================================  ================================================

The main figures of the run:

==========================================  =========================================
Figure                                      Release run
==========================================  =========================================
Partition setup, hold (sign-off)            +30.0 ps (SS), +9.0 ps (FF)
Top setup, hold (sign-off)                  +85.0 ps (SS), +13.3 ps (FF)
Flat setup, hold                            +26.5 ps (SS), +9.4 ps (FF)
Insertion, skew (flat, SS)                  464.9 ps, 85.3 ps (59.8 ps among registers)
Shift group edges from 2.0 ns               80.5 ps (SS), 43.1 ps (FF)
IR drop at 1.0x (sign-off)                  top 0.95%, partition 0.43%
IR drop, func at 1.25x (own check)          2.55% (top 1.59% + partition 0.96%, VSS)
IR drop, worst shift group (own check)      1.83% (shift_g4, VSS)
Power at the workload (TT)                  partition 19.8 mW, top 99.5 mW
Die area                                    partition 17,907 um2, top 104,845 um2
Cells (synthesis)                           partition 15,847, top 15,197
Coverage, lines and branches                partition 100%, 100%; top 99.9%, 99.6%
Mutants, all and control (release bars)     partition 29/30, 18/20; top 30/30, 20/20
Shift length                                358 + 4 cycles a load
Unknowns after one or two capture pulses    none, all 64 masks open
==========================================  =========================================


After the release, commit eaa5ea0 moved the hand-off's check of drivers
without parasitics into one procedure (``scripts/unannotated_drivers.tcl``)
that two scripts had repeated. ``make -j3 handoff`` on the release build
with that commit passed again in 848 s with the same comparison, and the
procedure listed 21,033 drivers on the top's netlist read without a SPEF.
``.ci/run`` in a clean clone of commit 6f89e95 passed in 341 s.

A second clean build repeated the release result. A clean checkout of
commit 18a2af6, with an empty ``build/`` on a 15-core machine, gave
SIGNOFF PASS for ``cab_part`` and ``cab_top`` and passed every own check
in one ``make signoff`` of 54.7 minutes. Every figure in the README's
table came out the same, among them setup and hold of +30.0 / +9.0 ps
(partition), +85.0 / +13.3 ps (top) and +26.5 / +9.4 ps (flat), an
insertion of 464.9 ps with 85.3 ps of skew, shift group edges within
80.5 ps (SS) and 43.1 ps (FF) of 2.0 ns, IR drop of 2.55% in func and
1.83% in shift by the own check and 0.43% (partition) and 0.95% (top) by
sign-off, and the same die areas and cell counts.

Against the previous run
------------------------

The previous full run was ``make signoff`` at commit f828c94 (layout of
b1fe607).

====================================  ======================  ======================
Figure                                f828c94                 84eb69c
====================================  ======================  ======================
Partition setup, hold (sign-off)      +34.7 ps, +8.1 ps       +30.0 ps, +9.0 ps
Top setup, hold (sign-off)            +107.8 ps, +2.7 ps      +85.0 ps, +13.3 ps
Top IR drop at 1.0x (sign-off)        1.56% VDD, 1.41% VSS    0.86% VDD, 0.95% VSS
Partition IR drop at 1.0x (sign-off)  0.26%                   0.43% VSS
Flat setup (SS), hold (FF)            +32.7 ps, +2.6 ps       +26.5 ps, +9.4 ps
Clock skew (SS), insertion            97.0 ps, 474 ps         85.3 ps, 465 ps
Own IR check, func at 1.25x, sum      1.91% (understated)     2.55% VSS
Unknowns after two capture pulses     12 plain chains         none
Shift cycles a load                   359 + 4                 358 + 4
Power at the workload (TT)            99.4 mW                 99.5 mW
Partition, top cells (synthesis)      15,781, 15,128          15,847, 15,197
====================================  ======================  ======================

The top's hold margin grew from 2.7 ps to 13.3 ps and its IR drop fell by
almost half, since the grid was made denser. The partition lost 4.7 ps of
setup to the read hold's placement, and the top's setup fell with the
SRAM taps and the denser M7. The own IR check reads more than before
because it now draws at least sign-off's power (``ir-drop.rst``).

Not checked
-----------

- The SRAMs have typical-only timing views and only clock power in the
  kit. Paths through them are derated by 10%, their power adds the
  specification's figure, and every figure that rests on them is an
  estimate.
- No metal fill was inserted, only filler cells. ASAP7 has no antenna
  rules, so the antenna check had nothing to judge. Sign-off's DRC deck ran
  on 40 of the partition's 198 windows and 212 of the top's 1,058.
- The kit has one RC set, so one SPEF serves the slow and the fast
  corner. The own IR check takes its parasitics from the placement.
- The shift simulation checks one and two capture pulses; longer captures
  rest on the hold flags clearing only at a reset. The SRAM read paths are
  observed by no logic pattern.
- The partition's own IR drop in func at 1.25x, 0.96% on VSS, is close to
  its 1% share.
- The top's timing models covered functional mode only, and their input
  arcs were not compared with flat timing. Release 1.1's hand-off closes
  both gaps, and its comparison found the 1.0 models up to 41 ps
  optimistic on their input checks (doc/integration.rst).
