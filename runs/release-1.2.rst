Release 1.2
===========

Release 1.2 adds the 1 GHz grade (``cab_part_1g``, ``cab_top_1g``) to
releases 1.0 and 1.1. The release run is of commit cde10da. A clean clone
of that commit, with an empty ``build/`` on a 15-core machine and the
locked limits beside it, went through ``.ci/run`` (which runs ``make
ci``, here with ``CI=true`` and an empty ``HOME``), then ``make signoff
SIGNOFF_FLAGS=--release``, then ``make -j2 handoff``. With the flag,
``make signoff`` runs ``signoff run --release`` on all five
configurations in place of the plain runs. Releases 1.0 and 1.1 were
built again in the same run from their frozen sources, with the shared
scripts as the grade changed them. The commits after cde10da change only
records and documents, and ``runs/signoff.csv``, whose rows of
``cab_top_1g`` were written again with ``--record`` from the same layout
(commit 0b5fbaa).

Results
-------

==================================================  =========================================================
Step                                                Result
==================================================  =========================================================
``.ci/run`` (``make ci``)                           passed, 1,291 s
``make signoff SIGNOFF_FLAGS=--release``            passed, 13,122 s (218.7 minutes)
``signoff run --release`` on ``cab_part``           SIGNOFF PASS, 29 checks passed
``signoff run --release`` on ``cab_top``            SIGNOFF PASS, 30 checks passed
``signoff run --release`` on ``cab_top_eco``        SIGNOFF PASS, 31 checks passed
``signoff run --release`` on ``cab_part_1g``        SIGNOFF PASS, 29 checks passed
``signoff run --release`` on ``cab_top_1g``         SIGNOFF PASS, 31 checks passed
Own checks on the three tops (in ``make signoff``)  every check passed, and each failure run failed
``make -j2 handoff``                                passed, 6,243 s; all three hand-offs complete
==================================================  =========================================================

``lock`` ran in each of the five release runs and passed: ``signoff/``,
the testbench and the reference model equal the locked files. The checks
that were not applicable were ``antenna`` (the kit's technology LEF has
no antenna rules), ``rebuilt`` and ``faults`` everywhere, ``frozen`` at
the partitions and release 1.0's top, which start from no layout, and
``levels`` at the partitions. ``.ci/run`` took 1,291 s while the own
checks of the session's layout ran beside it on the same machine.

Sign-off figures
----------------

==========================  ================  ================  ================  ================  ================
Figure                      ``cab_part``      ``cab_top``       ``cab_top_eco``   ``cab_part_1g``   ``cab_top_1g``
==========================  ================  ================  ================  ================  ================
Core clock                  1.176 ns          1.176 ns          1.176 ns          1.000 ns          1.000 ns
Setup, all modes (SS)       +30.0 ps          +85.0 ps          +52.3 ps          +10.3 ps          +13.2 ps
Hold, all modes (FF)        +9.0 ps           +13.3 ps          +12.7 ps          +10.5 ps          +16.4 ps
IR drop at 1.0x             0.43%             0.95%             0.95%             0.23%             1.12%
Power at the workload (TT)  19.82 mW          99.49 mW          99.74 mW          23.31 mW          117.29 mW
Cells (synthesis)           15,847            15,197            16,044            16,690            16,350
Cell area                   3,214 um2         3,315 um2         3,445 um2         3,232 um2         3,386 um2
Mean clk arrival SS/TT/FF   n/a               415.1/313.8/      415.9/314.4/      n/a               416.7/315.4/
                                              257.1 ps          257.6 ps                            258.6 ps
Router and deck faults      0, 0              0, 0              0, 0              0, 0              0, 0
==========================  ================  ================  ================  ================  ================

Every figure of releases 1.0 and 1.1 equals that of ``release-1.1.rst``,
so the shared scripts as the grade changed them build the 850 MHz levels
as before; the ``record`` check of ``cab_part``, ``cab_top`` and
``cab_top_eco`` passed against their rows in ``runs/signoff.csv``.

Own checks
----------

==================================  =======================  =======================  =======================
Check                               ``cab_top``              ``cab_top_eco``          ``cab_top_1g``
==================================  =======================  =======================  =======================
Flat setup (SS), hold (FF)          +26.5 ps, +9.4 ps        +26.5 ps, +9.4 ps        +4.3 ps, +10.7 ps
Insertion, skew (SS)                464.9 ps, 85.3 ps        465.8 ps, 85.8 ps        457.9 ps, 72.7 ps
Shift group edges (SS, FF)          80.5 ps, 43.1 ps         81.5 ps, 43.7 ps         56.8 ps, 31.5 ps
IR func at 1.25x, summed (VSS)      2.553%                   2.557%                   2.334%
  top grid, partition grid          1.593%, 0.960%           1.597%, 0.960%           1.847%, 0.487%
IR, worst shift group               1.828% (``shift_g4``)    1.828% (``shift_g4``)    1.834% (``shift_g0``)
Shift simulation                    64 chains, 80 loads,     64 chains, 80 loads,     64 chains, 80 loads,
                                    0 errors                 0 errors                 0 errors
Shift cycles a load                 362                      374                      365
SLVT share, top and partition       0.0%, 1.9%               0.0%, 1.9%               5.4%, 6.0%
Partition utilization               53.2%                    53.2%                    53.3%
Top pins against release 1.1        n/a                      n/a                      283 of 283 equal
Four-state reset check              pass                     pass                     pass
==================================  =======================  =======================  =======================

Each failure run failed as it must: the four-state reset check with a
cut reset at the partition and with no reset at the top; the shift
simulation with two links of one chain swapped, and with the read-hold
flag tied clear, which leaves unknowns after capture; flat timing with a
missing parasitics file and with a late clock (insertion 1,153 to
1,166 ps); the IR check with the first partition fed at one join a rail;
the targets with an 808-flop chain and, at ``cab_top_1g``, with two of
release 1.1's pins swapped.

Hand-off
--------

``make -j2 handoff`` built releases 1.0, 1.1 and 1.2 in turn, each into
its own folder with every view listed in its ``MANIFEST.txt``. In each,
the top's timing models agreed with flat timing in func, shift and
capture at SS, TT and FF (nine comparisons a release). The largest
difference was 7.1 ps for releases 1.0 and 1.1 (setup of ``scan_in[1]``
in shift at FF, as in ``release-1.1.rst``) and 7.7 ps for release 1.2
(setup of ``scan_in[2]`` in shift at FF). The grade's hand-off
constraints give the mean ``clk`` arrival as 416.7, 315.4 and 258.6 ps
and the mean ``rclk`` arrival as 175.8, 130.4 and 105.2 ps at SS, TT and
FF, as sign-off measured, and its IR results are those of the own check
above (func 2.306% on VDD and 2.334% on VSS, summed).

Report excerpts
---------------

The verdicts of ``make signoff SIGNOFF_FLAGS=--release``::

  SIGNOFF PASS cab_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cab_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS cab_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS cab_part_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cab_top_1g: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: every level and every own check on every top passed

Some checks of the ``cab_top_1g`` run::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 148 s
  PASS  slack        42 of 42 items passed, 155 s
  PASS  routing      5 of 5 items passed, 414 s
  PASS  ir           2 of 2 items passed, 663 s
  PASS  drc          3 of 3 items passed, 914 s
  PASS  record       20 of 20 items passed, 0 s

The grade's hand-off, with the largest gap between its models and flat
timing::

  handoff 1.2: the top's timing models in a harness, against flat timing (worst of each port group, ps)
    mode     corner ports  figure             count    model     flat    gap  at
    shift    FF     scan   setup                 18     95.5     95.4   +7.7  scan_in[2]
  handoff 1.2: build/handoff-1.2 holds every view, listed in build/handoff-1.2/MANIFEST.txt

Not checked
-----------

What releases 1.0 and 1.1 left unchecked holds for the grade too
(``release-1.0.rst``, ``release-1.1.rst``). The grade adds:

- Flat setup slack at the top is +4.3 ps, on the ``scan_in`` broadcast
  and ``msg_ready`` port paths, and the partition's sign-off setup is
  +10.3 ps: little margin for the chip's own clock uncertainty beyond the
  35 ps that the constraints carry.
- The locked top bench's ``latency`` test misses its random-count
  threshold at seed 2 and 1.05 ns (47 isolated events against 48;
  ``bench-clock-periods.rst``). Sign-off runs seed 1, which passes.
- The routing stage counts the router's faults but does not stop on
  them. The grade top's routed repair reroutes cut-spacing faults; any
  other kind is left for sign-off to find.
- ``flow/cab_part_1g/grid.tcl`` repeats nine lines of
  ``flow/cab_part/grid.tcl``, and ``scripts/pin_table.py`` and the kept-pin
  check of ``scripts/check_targets.tcl`` both read release 1.1's pins from
  its DEF.
