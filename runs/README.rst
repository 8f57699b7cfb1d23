Runs
====

Each row is a run that decided something. Setup slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 35 ps of setup uncertainty, in
picoseconds. From routing on, the figures are sign-off's over all three
modes, with hold at the fast corner (FF), and DRC counts the router's
violations. Before the clock tree, clocks are ideal and wires are estimated
from the placement, so placed figures are estimates of the final layout.
Overflow and DRC are blank until global and detailed routing have run.

======================  ==========  ========  =====================  ======  =======  =========  ========  ===  =================
Run                     Commit      Level     Stage reached          WNS     TNS      Hold       Overflow  DRC  Core area (um2)
======================  ==========  ========  =====================  ======  =======  =========  ========  ===  =================
first-synthesis         (note 1)    cab_part  synthesis              -126                                            
first-synthesis         (note 1)    cab_top   synthesis              -39                                             
first-placement         (note 1)    cab_part  placement              +26     0        +22                       17,536
first-placement         (note 1)    cab_top   placement              -456    -38,800  +5                        104,351
placement-after-fixes   6e9be91     cab_part  placement              0       0        -4 (2)                    17,313
placement-after-fixes   6e9be91     cab_top   placement              -1      -1       +11                       103,366
first-signoff           6bf428e     cab_part  GDS, sign-off PASS     +34.7   0        +8.1       0         0    17,313
first-signoff           4408c6e     cab_top   GDS, sign-off FAIL     +126    0        +1.9       0         0    103,366
first-signoff           5821b2b     cab_top   GDS, sign-off (3)      +65     0        +3.9       0         0    103,366
first-signoff           b1fe607     cab_top   GDS, sign-off PASS     +107.8  0        +2.7       0         0    103,366
make-signoff            f828c94     cab_part  GDS, sign-off PASS     +34.7   0        +8.1       0         0    17,313
make-signoff            f828c94     cab_top   GDS, sign-off PASS     +107.8  0        +2.7       0         0    103,366
read-hold               8d0d97d     cab_part  GDS, sign-off PASS     +30.0   0        +9.0       0         0    17,313
read-hold               8d0d97d     cab_top   GDS, sign-off PASS     +113.4  0        +11.8      0         0    103,366
macro-taps              bca6123     cab_top   GDS, sign-off PASS     +76.8   0        +10.2      0         0    103,366
ir-drop                 e586e36     cab_top   GDS, sign-off PASS     +85.0   0        +13.3      0         0    103,366
release-1.0             84eb69c     cab_part  GDS, sign-off PASS     +30.0   0        +9.0       0         0    17,313
release-1.0             84eb69c     cab_top   GDS, sign-off PASS     +85.0   0        +13.3      0         0    103,366
eco-republish           0dd3e7c     top ECO   GDS, sign-off (4)      +52.3   0        +12.7      0         0    103,366
eco-republish           0dd3e7c     top ECO   GDS, sign-off PASS     +52.3   0        +12.7      0         0    103,366
release-1.1             b10a95d     cab_part  GDS, sign-off PASS     +30.0   0        +9.0       0         0    17,313
release-1.1             b10a95d     cab_top   GDS, sign-off PASS     +85.0   0        +13.3      0         0    103,366
release-1.1             b10a95d     top ECO   GDS, sign-off PASS     +52.3   0        +12.7      0         0    103,366
speed-grade-1g          4853c4f     part 1g   GDS, sign-off PASS     +29.0   0        +12.5      0         0    17,313
speed-grade-1g          (note 5)    top 1g    routing, flow          -31.2   -431                0              103,366
speed-grade-1g          (note 5)    top 1g    routing, flow          +14.1   0                   0              103,366
speed-grade-1g          4853c4f     top 1g    GDS, sign-off (6)      +8.6    0        +16.8      0         0    103,366
speed-grade-1g          0172806     part 1g   GDS, sign-off PASS     +9.8    0        +11.4      0         0    17,313
speed-grade-1g          0172806     top 1g    GDS, sign-off PASS     +39.0   0        +17.7      0         0    103,366
speed-grade-1g          2589341     part 1g   GDS, sign-off PASS     +10.3   0        +10.5      0         0    17,313
speed-grade-1g          2589341     top 1g    GDS, sign-off (7)      +12.8   0        +16.4      0         0    103,366
speed-grade-1g          b484031     top 1g    GDS, sign-off (8)      +13.2   0        +16.4      0         0    103,366
release-1.2             cde10da     cab_part  GDS, sign-off PASS     +30.0   0        +9.0       0         0    17,313
release-1.2             cde10da     cab_top   GDS, sign-off PASS     +85.0   0        +13.3      0         0    103,366
release-1.2             cde10da     top ECO   GDS, sign-off PASS     +52.3   0        +12.7      0         0    103,366
release-1.2             cde10da     part 1g   GDS, sign-off PASS     +10.3   0        +10.5      0         0    17,313
release-1.2             cde10da     top 1g    GDS, sign-off PASS     +13.2   0        +16.4      0         0    103,366
spare-cells             af8b7fa     top 1g    GDS, sign-off (9)      +20.5   0        +15.5      0         0    103,366
spare-cells             69f77a9     part 1g   GDS, sign-off (9)      +42.7   0        +9.7       0         0    17,313
spare-cells             69f77a9     top 1g    GDS, sign-off (9)      +24.3   0        +17.6      0         0    103,366
metal-eco               aa8f8c1     1g ECO    GDS, sign-off (9)      +21.9   0        +17.6      0         0    103,366
release-1.3             5ab2455     cab_part  GDS, sign-off PASS     +30.0   0        +9.0       0         0    17,313
release-1.3             5ab2455     cab_top   GDS, sign-off PASS     +85.0   0        +13.3      0         0    103,366
release-1.3             5ab2455     top ECO   GDS, sign-off PASS     +52.3   0        +12.7      0         0    103,366
release-1.3             5ab2455     part 1g   GDS, sign-off PASS     +42.7   0        +9.7       0         0    17,313
release-1.3             5ab2455     top 1g    GDS, sign-off PASS     +24.3   0        +17.6      0         0    103,366
release-1.3             5ab2455     1g ECO    GDS, sign-off PASS     +21.9   0        +17.6      0         0    103,366
reset-entry             4ba90c1     cab_top   GDS, sign-off (10)     +90.4   0        +4.6       0         0    103,366
reset-entry             444f1dc     cab_part  GDS, sign-off PASS     +30.0   0        +9.0       0         0    17,313
reset-entry             444f1dc     cab_top   GDS, sign-off PASS     +88.4   0        +14.0      0         0    103,366
reset-entry             444f1dc     top ECO   GDS, sign-off PASS     +3.6    0        +14.0      0         0    103,366
reset-entry             444f1dc     part 1g   GDS, sign-off PASS     +42.7   0        +9.7       0         0    17,313
reset-entry             444f1dc     top 1g    GDS, sign-off PASS     +15.4   0        +13.3      0         0    103,366
reset-entry             444f1dc     1g ECO    GDS, sign-off PASS     +12.5   0        +13.3      0         0    103,366
reset-entry             dd67627     top ECO   GDS, sign-off PASS     +59.3   0        +14.1      0         0    103,366
reset-entry-release     dd67627     cab_part  GDS, sign-off PASS     +30.0   0        +9.0       0         0    17,313
reset-entry-release     dd67627     cab_top   GDS, sign-off PASS     +88.4   0        +14.0      0         0    103,366
reset-entry-release     dd67627     top ECO   GDS, sign-off PASS     +59.3   0        +14.1      0         0    103,366
reset-entry-release     dd67627     part 1g   GDS, sign-off PASS     +42.7   0        +9.7       0         0    17,313
reset-entry-release     dd67627     top 1g    GDS, sign-off PASS     +15.4   0        +13.3      0         0    103,366
reset-entry-release     dd67627     1g ECO    GDS, sign-off PASS     +12.5   0        +13.3      0         0    103,366
======================  ==========  ========  =====================  ======  =======  =========  ========  ===  =================

Notes

1. The first synthesis and the first placement ran on the RTL as first
   integrated, before it was committed. The RTL that the records describe
   landed in commits 9d0d951 and 5741642, and their fixes in aec0137.
2. A scan input to a scan flop's SI pin, with ideal clocks. Hold is repaired
   after the clock tree.
3. Every check passed but ``levels``, because the partition's run predated
   the last RTL change of the top.
4. Every check of ``cab_top_eco`` passed but ``record``, which had no row of
   that configuration yet. The next run wrote it with ``--record``.
5. Layouts of the 1 GHz top before commit 4853c4f: with release 1.1's
   settings, and then with SLVT allowed in repair. Slack is the flow's
   after routing, at the slow corner.
6. Every check passed but ``exceptions``: a false path from ``rclk`` to
   ``scan_out`` matched no path, fixed in commit 5bb4887.
7. Every check passed but ``routing``: one V5 cut-spacing fault on
   ``msg_ready``'s input net, listed in ``signoff/pending``. The router
   had reported it, but the routing stage does not stop on a router
   fault.
8. The fault rerouted by the grade top's routed repair. Every check
   passed, ``routing`` too, but the run failed on the pending row, which
   then held nothing; commit cde10da drops it.
9. Every check passed but ``record``, whose rows were release 1.2's (and
   none for ``cab_top_1g_eco``), and at the tops ``levels``, which reads
   the partition's verdict. The first top (af8b7fa) had the spare column
   over the register bridge at 20 um, and its run read release 1.2's
   partition report, so its power figure left out the partitions.
10. The first layout of the mended 1.0 top placed its pins from the
    netlist and moved 260 of them. Its run with the release bars passed
    every check but ``record`` (excepted endpoints 339 against 277, wire
    2.9% shorter). The grade top's ``frozen`` check found the moved pins,
    and commit a1a4e88 keeps the released pins at every top.

Records
-------

- `first-synthesis.rst`: cell counts per level and the choice of
  ``INSTR_PER_PART``.
- `first-placement.rst`: the top's long wires, their RTL fixes and the
  placed timing of both levels.
- `mutants.rst`: the surviving mutants and what answered each.
- `first-signoff.rst`: routing, the first sign-off runs of both levels,
  the fixes to the top's constraints, power grid and clock tree, and the
  scan shift simulation.
- `flat-timing.rst`: flat timing across the hierarchy, the clock targets
  and the SRAM clock change.
- `own-checks.rst`: the IR-drop cases, the layout and scan targets and the
  four-state reset check on the routed layout.
- `read-hold.rst`: unknowns after two capture pulses, the read hold that
  keeps them out, and its cost in timing and cells.
- `eco-republish.rst`: the republish request as an ECO on the routed
  top, its cells, nets, timing, IR and scan before and after.
- `ir-drop.rst`: the IR check against sign-off, its power and feed, and
  the top's stronger grid.
- `release-1.0.rst`: the release run from a clean checkout, against the
  runs before it.
- `bench-clock-periods.rst`: the top testbench with the republish
  patch at clock periods from 0.95 to 1.176 ns, and the collar run's
  setup fault that showed there.
- `speed-grade-1g.rst`: the 1 GHz grade's trial with release 1.1's
  settings, its failing paths by class, the closure steps, the grid trial
  and the routing fault's reroute.
- `release-1.1.rst`: the release run of 1.1 from a clean checkout: both
  tops and the partition, their own checks and both hand-offs.
- `release-1.2.rst`: the release run of 1.2 from a clean checkout: all
  five configurations with the release bars, the own checks on three tops
  and three hand-offs.
- `spare-cells.rst`: release 1.3's trial of the change on the release
  1.2 top, the spare cluster plan and the base's closure against 1.2.
- `metal-eco.rst`: the metal-only change from spare cells, its nets and
  masks, the route and the checks.
- `release-1.3.rst`: the release run of 1.3 from a clean checkout: all
  six configurations with the release bars, the own checks on four tops
  and the hand-offs.
- `reset-entry.rst`: the handshakes at reset entry and the request
  performed twice across a core reset, their tests, the four tops laid
  out and signed off again with the mend, the sizing of release 1.1's
  new registers, and the release run of dd67627 with the hand-offs.
