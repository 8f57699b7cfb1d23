Release 1.3
===========

Release 1.3 adds spare cells to both levels of the 1 GHz grade (the base,
``cab_part_1g`` and ``cab_top_1g``) and the metal-only change
``cab_top_1g_eco`` made from them (``spare-cells.rst``,
``metal-eco.rst``). The release run is of commit 5ab2455. A clean clone
of that commit, with an empty ``build/`` on a 15-core machine and the
locked limits beside it, went through ``.ci/run`` (which runs ``make
ci``, here with ``CI=true`` and an empty ``HOME``), then ``make signoff
SIGNOFF_FLAGS=--release``, then ``make -j2 handoff``. With the flag,
``make signoff`` runs ``signoff run --release`` on all six
configurations in place of the plain runs, in its two chains side by
side (the 850 MHz levels on cores 0 to 6, the grade on cores 7 to 14).
Releases 1.0 and 1.1 were built again in the same run from their frozen
sources, with the shared scripts as release 1.3 changed them. The
commits after 5ab2455 change only records and documents.

Results
-------

==================================================  =========================================================
Step                                                Result
==================================================  =========================================================
``.ci/run`` (``make ci``)                           passed, 475 s
``make signoff SIGNOFF_FLAGS=--release``            passed, 10,491 s (174.9 minutes)
``signoff run --release`` on ``cab_part``           SIGNOFF PASS, 29 checks passed
``signoff run --release`` on ``cab_top``            SIGNOFF PASS, 30 checks passed
``signoff run --release`` on ``cab_top_eco``        SIGNOFF PASS, 31 checks passed
``signoff run --release`` on ``cab_part_1g``        SIGNOFF PASS, 29 checks passed
``signoff run --release`` on ``cab_top_1g``         SIGNOFF PASS, 31 checks passed
``signoff run --release`` on ``cab_top_1g_eco``     SIGNOFF PASS, 31 checks passed
Own checks on the four tops (in ``make signoff``)   every check passed, and each failure run failed
Spare checks, tap finder (in ``make signoff``)      passed, and each failure run failed
``make -j2 handoff``                                passed, 8,460 s; all four hand-offs complete
==================================================  =========================================================

``lock`` ran in each of the six release runs and passed: ``signoff/``,
the testbench and the reference model equal the locked files, and no
pending row is open. The checks that were not applicable were
``antenna`` (the kit's technology LEF has no antenna rules), ``rebuilt``
and ``faults`` everywhere, ``frozen`` at the partitions and release
1.0's top, which start from no layout, and ``levels`` at the partitions.
The last sign-off verdict came 58 minutes into ``make signoff``; the
own checks on the four tops took the rest. Memory in use was not
measured in this run (34.8 GB at most in the measured run of 88d97af,
``README.md``).

Sign-off figures
----------------

==========================  ==============  ==============  ==============  ==============  ==============  ==================
Figure                      ``cab_part``    ``cab_top``     ``cab_top_eco`` ``cab_part_1g`` ``cab_top_1g``  ``cab_top_1g_eco``
==========================  ==============  ==============  ==============  ==============  ==============  ==================
Core clock                  1.176 ns        1.176 ns        1.176 ns        1.000 ns        1.000 ns        1.000 ns
Setup, all modes (SS)       +30.0 ps        +85.0 ps        +52.3 ps        +42.7 ps        +24.3 ps        +21.9 ps
Hold, all modes (FF)        +9.0 ps         +13.3 ps        +12.7 ps        +9.7 ps         +17.6 ps        +17.6 ps
IR drop at 1.0x             0.43%           0.95%           0.95%           0.23%           1.11%           1.11%
Power at the workload (TT)  19.82 mW        99.49 mW        99.74 mW        23.22 mW        117.18 mW       117.18 mW
Cells (synthesis)           15,847          15,197          16,044          16,690          16,350          15,992
Cell area, placed           3,214 um2       3,314 um2       3,445 um2       3,193 um2       3,600 um2       3,600 um2
Spare cells in the area     none            none            none            195, 26.5 um2   630, 85.7 um2   630, 85.7 um2
Wire length                 177,495 um      234,591 um      252,561 um      163,389 um      239,156 um      239,369 um
Mean clk arrival SS/TT/FF   n/a             415.1/313.8/    415.9/314.4/    n/a             425.5/323.7/    425.5/323.7/
                                            257.1 ps        257.6 ps                        266.9 ps        266.9 ps
Exceptions, endpoints       2, 0            20, 277         20, 277         2, 0            20, 240         20, 240
Router and deck faults      0, 0            0, 0            0, 0            0, 0            0, 0            0, 0
==========================  ==============  ==============  ==============  ==============  ==============  ==================

The ``record`` check passed at all six configurations, and every figure
in ``runs/signoff.csv`` equals the run's to the six significant digits
that the file keeps: the 850 MHz levels came out as at release 1.2, and
the grade's as in the measured run that recorded them (99f2baa).
``release-1.2.rst`` gives ``cab_top``'s cell area as 3,315 um2; the
figure is 3,314.46 um2 in both runs. The change's synthesis count is that
of the patched RTL, which sign-off's ``equiv`` and ``rtl`` compare with
its netlist; its placed cells are the base's (23,875), and ``frozen``
found 0 cells added, removed, resized or moved and 23 nets rerouted
(goal 23). Its wire is 213 um longer than the base's.

Own checks
----------

==================================  ======================  ======================  ======================  ======================
Check                               ``cab_top``             ``cab_top_eco``         ``cab_top_1g``          ``cab_top_1g_eco``
==================================  ======================  ======================  ======================  ======================
Flat setup (SS), hold (FF)          +26.5 ps, +9.4 ps       +26.5 ps, +9.4 ps       +28.9 ps, +10.1 ps      +28.1 ps, +10.1 ps
Insertion, skew (SS)                464.9 ps, 85.3 ps       465.8 ps, 85.8 ps       472.4 ps, 70.3 ps       472.4 ps, 70.3 ps
Skew without SRAM clock pins (SS)   59.8 ps                 60.3 ps                 41.1 ps                 41.1 ps
Shift group edges (SS, FF)          80.5 ps, 43.1 ps        81.5 ps, 43.7 ps        59.4 ps, 35.2 ps        59.4 ps, 35.2 ps
IR func at 1.25x, summed (VSS)      2.553%                  2.557%                  2.072%                  2.072%
  top grid, partition grid          1.593%, 0.960%          1.597%, 0.960%          1.585%, 0.487%          1.585%, 0.487%
IR, worst shift group               1.828% (``shift_g4``)   1.828% (``shift_g4``)   1.643% (``shift_g0``)   1.643% (``shift_g0``)
Shift simulation                    64 chains, 80 loads,    64 chains, 80 loads,    64 chains, 80 loads,    64 chains, 80 loads,
                                    0 errors                0 errors                0 errors                0 errors
Shift cycles a load                 362                     374                     371                     371
SLVT share, top and partition       0.0%, 1.9%              0.0%, 1.9%              6.2%, 7.1%              6.2%, 7.1%
Partition utilization               53.2%                   53.2%                   53.1%                   53.1%
Top pins against release 1.1        n/a                     n/a                     283 of 283 equal        283 of 283 equal
Four-state reset check              pass                    pass                    pass                    pass
==================================  ======================  ======================  ======================  ======================

The figures of ``cab_top`` and ``cab_top_eco`` equal those of
``release-1.2.rst``, and those of the grade's two tops equal those of the
measured run of 88d97af in ``README.md``. Each failure run failed as it
must: the four-state reset check with a cut reset at the partition and
with no reset at the top; the shift simulation with two links of one
chain swapped, and with the read-hold flag tied clear; flat timing with a
missing parasitics file and with a late clock (insertion 1,164.9 to
1,168.8 ps); the IR check with the first partition fed at one join a
rail; the targets with an 808-flop chain and, at the grade's tops, with
two of release 1.1's pins swapped.

The spare check passed on the routed levels (13 clusters, farthest cell
34.0 um; 42 clusters, 37.9 um, on the base and on the change), and failed
as it must on the placed partition with its corner cluster removed
(67.2 um). The tap finder passed on the base top and failed on its
failure netlist.

Hand-off
--------

``make -j2 handoff`` built four hand-offs in two chains: release 1.0
(4,597 s) then 1.1 (3,743 s) in one, release 1.3's base top (4,676 s)
then its changed top (3,756 s) in the other. Releases 1.0 and 1.1 were
built again because files that they read changed since the release run
of cde10da: ``flow/flow.mk``, ``flow/handoff.mk``, ``flow/place.tcl``,
``flow/route_faults.tcl``, ``flow/spares.tcl`` and ``tb/cab_tb.sv``, and
for 1.1 also ``eco/eco.mk``. Each hand-off ran the IR check on its own
layouts. Each folder holds every view listed in its ``MANIFEST.txt``,
and in each the top's timing models agreed with flat timing in func, shift and
capture at SS, TT and FF (nine comparisons, 144 port groups a hand-off).
The largest differences:

=====================  ==========  ==================================================
Hand-off               Largest     Where
=====================  ==========  ==================================================
1.0                    7.1 ps      setup of ``scan_in[1]`` in shift at FF
1.1                    7.1 ps      setup of ``scan_in[1]`` in shift at FF
1.3, base top          6.4 ps      hold of the ``scan`` group (``scan_mask_en``) in
                                   shift at SS
1.3, changed top       6.2 ps      the same
=====================  ==========  ==================================================

Releases 1.0 and 1.1 gave the same largest differences as in
``release-1.2.rst``. The constraints of both 1.3 hand-offs give the mean
``clk`` arrival as 425.5, 323.7 and 266.9 ps and the mean ``rclk``
arrival as 166.0, 123.3 and 100.1 ps at SS, TT and FF, as sign-off
measured, and their IR results are those of the own check above (func
1.735% on VDD and 2.072% on VSS, summed). The whole release run, from the
clone to the last hand-off, took 5 hours 24 minutes.

Report excerpts
---------------

The verdicts of ``make signoff SIGNOFF_FLAGS=--release``, in the order
they came::

  SIGNOFF PASS cab_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cab_part_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cab_top_1g: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS cab_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cab_top_1g_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS cab_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: every level and every own check on every top passed

Some checks of the ``cab_top_1g_eco`` run, with the items of ``frozen``
and ``goals``, as its ``report.json`` gives them::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 138 s
        base_layers 0 changes; ports 0 changes; pins 0 changes;
        pin_order 0 changes; outline 0 changes; clock_tree 0 changes
  PASS  goals        7 of 7 items passed, 0 s
        nets_rerouted 23 (at most 23)
  PASS  equiv        6 of 6 items passed, 108 s
  PASS  slack        42 of 42 items passed, 141 s
  PASS  routing      5 of 5 items passed, 546 s
  PASS  drc          3 of 3 items passed, 1235 s
  PASS  lvs          7 of 7 items passed, 423 s
  PASS  record       20 of 20 items passed, 0 s

The spare check and its failure run::

  check_spares: PASS reach: 28487 cells, farthest PHY_EDGE_ROW_839_1_Left_1823 at 37.9 um from a cluster, limit 40.0 um
  check_spares: failed as it must: check_spares: FAIL reach: 20676 cells, farthest PHY_EDGE_ROW_0_Left_1126 at 67.2 um from a cluster, limit 40.0 um

The changed top's hand-off, with the largest gap between its models and
flat timing::

  handoff 1.3, changed top: the top's timing models in a harness, against flat timing (worst of each port group, ps)
    mode     corner ports  figure             count    model     flat    gap  at
    shift    SS     scan   hold                  18    303.1    304.4   -6.2  scan_mask_en
  handoff 1.3-change: build/handoff-1.3/change holds every view, listed in build/handoff-1.3/change/MANIFEST.txt
  handoff 1.3-change: built in 3756 s

Not checked
-----------

What releases 1.0 to 1.2 left unchecked holds here too
(``release-1.0.rst``, ``release-1.1.rst``, ``release-1.2.rst``), but for
three items of release 1.2 that no longer stand: the grade's flat setup
slack is +28.9 ps (it was +4.3 ps) and its partition's sign-off setup
+42.7 ps (+10.3 ps); the top bench's ``latency`` test passes at every
period and seed (``bench-clock-periods.rst``); and the grade's routing
stops on any router fault. Release 1.3 adds:

- Spare cells are checked for count, content and reach, and the change
  proves that one request can be made from them. No other change was
  tried, so whether the mix serves other late fixes rests on the plan's
  reasoning (``spare-cells.rst``).
- The mean ``clk`` arrival at the grade's top is 8 to 9 ps later than
  at release 1.2 and the mean ``rclk`` arrival 5 to 10 ps earlier (the
  spare flops add 84 sinks at the top and 26 in each partition);
  ``doc/integration.rst`` gives the new arrivals, which the chip must
  take in place of release 1.2's.
- ``flow/cab_top_1g_eco/find_taps.py`` repeats about 11 lines of the
  locked ``tb/shift/netlist_logic.py``'s Liberty reading, and the
  change's ``route.tcl`` repeats the extraction lines of
  ``flow/route.tcl``.
- The picture rules in ``flow/eco_1g.mk`` make that file an input of the
  change's stage stamps, so editing a picture rule runs the change's
  layout stages again (with the same result).
- Peak memory of this run was not measured.
- ``flow/handoff.mk`` still names cde10da as the release run that last
  built releases 1.0 and 1.1. Naming 5ab2455 there would itself change a
  file that those hand-offs read, so the next release run builds them
  again in any case.
