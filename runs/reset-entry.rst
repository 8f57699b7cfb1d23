Handshakes at reset entry
=========================

Three faults of the RTL showed at the ports of ``cab_top`` in release 1.0
and in the 1 GHz grade. The mend (commit 4ba90c1) changes the RTL of
every laid-out top, so releases 1.0, 1.1 and 1.3 were laid out again from
it: both 850 MHz tops and both 1 GHz tops. The partitions do not change.
This record gives the causes, the tests, the new layouts and their
sign-off. The layouts were first made and signed off in one build tree at
commit 444f1dc. Release 1.1's change was made again at commit dd67627,
whose release run from a clean checkout gives the sign-off figures.

Faults and causes
-----------------

Edges of a reset are counted from the first edge that samples the pin low
(edge 1). The synchronizer's stages take the reset at edges 1 and 2, and
its output flop raises the internal reset at edge 3.

1. ``evt_ready`` and ``msg_valid`` were cleared only by the internal
   reset, so they fell at edge 4. At edge 3 ``evt_ready`` was loaded from
   the running logic, and an event taken at edge 4 was cleared from the
   ingress without being processed. A message could be offered in the
   cycle after edge 3 by an egress already in reset.
2. ``reg_ack`` had the same window on the ``rclk`` side. A read whose
   answer was due at edge 3 of ``rrst_n`` raised ``reg_ack`` there, and
   the requester saw it for one cycle.
3. ``cab_reg_core`` cleared its acknowledge level with the core reset
   while ``cab_reg_port`` held the request level until ``reg_req`` fell. A
   write acknowledged before ``rst_n`` and held past clearing was
   performed a second time: ``ENABLE`` read back the written value, and
   a ``REPUBLISH`` write sent its messages after clearing.

The reset synchronizer now also gives its second stage (``rst_early``).
``evt_ready``, ``msg_valid``, ``reg_ack`` and ``reg_rdata`` clear on it as
well as on the internal reset, so they fall at edge 3 and stay
registered. The core's acknowledge level has no reset and falls only
once the synchronized request is low. The specification (Resets) and the
interface (Where requests meet) give the edges and outcomes.

Tests
-----

The top bench's ``resets`` test gained three parts. Twelve core resets at
random phases meet an event offered in every cycle, and no event may be
taken at edge 4 or later, while the last one before the reset must be
taken at edge 2 or 3 (edge 3 in 3 of the 12 at 1.176 ns and 6 at 1.000
ns). Sixty-four reads are
met by a port reset just before each of the four edges after the take,
in turn. Four ``ENABLE`` writes are held 300 to 600 ``rclk`` cycles
across a core reset and its clearing, after which ``ENABLE`` must read 0.
The same test checks that ``evt_ready`` first rises at edge 2053 after
the release. The monitor's and the port's reset-window checks now start
at edge 3. Release 1.1's bench adds ``republish_held``, in which
``REPUBLISH`` 0xFFFF is held across a core reset and no message may leave
after clearing. The ``resets`` run now takes about 142,000 cycles, so its
cycle budget is 300,000 as for ``sweep``; sign-off allows 12 bench runs,
so the new parts join that run instead of adding runs.

=======================================  ===========================================  ==========
Run                                      RTL before the mend                          After
=======================================  ===========================================  ==========
``resets``, 1.176 ns                     FAIL: 6 of 12 resets took an event at edge   PASS
                                         4, 10 ``evt_ready`` and 4 ``msg_valid``
                                         window errors, 65 ``reg_ack`` window
                                         errors, ``ENABLE`` wrong in 4 of 4
``republish_held`` (release 1.1 bench)   FAIL: messages after clearing in 2 of 2      PASS
Every bench run of the four tops         not run                                      PASS
=======================================  ===========================================  ==========

The failures before the mend were seen with the new bench on the RTL of
commit 4a78288 (``tb/cab_tb.sv`` of 4ba90c1 over the old ``rtl/``). After
the mend the 12 bench runs of each top pass, with the figures unchanged
(2.000 and 3.000 cycles per event, 28 cycles, republish wait 17 slots and
2 cycles). Sign-off's function checks (lock, design, bench, coverage and
mutants) passed on all six configurations in ``.ci/run`` on a clean
clone of 444f1dc, and every mutant was killed; ``cab_top``'s bench covers
99.85% of lines and 99.61% of branches.

Each top's bench also passed all 180 runs at the five periods (0.95 to
1.176 ns) and three seeds of ``bench-clock-periods.rst``, with the same
figures at every run.

The release patches in ``eco/`` were made again over the mended sources
by a three-way merge of each patch; their own hunks are unchanged but
for the new test names.

Layouts
-------

Each top was built again from the mended RTL with the flows of release
1.3. The partitions' RTL did not change, and their layouts came out
equal to the released ones (the same DEF; the GDS differs only where it
records its date), so they were signed off again only to give the tops'
``levels`` check a report of the same GDS.

The first new layout of the 1.0 top placed its pins from the netlist, as
release 1.0's floorplan did, and 260 of its 283 pins moved. Sign-off of
that top with the release bars passed every check but ``record``, since
no check of its own holds the 850 MHz top to its released pins; the grade
top's ``frozen`` check, which compares its pins with release 1.1's,
failed on 260 pins and 251 pin-order changes. Commit a1a4e88 therefore
places every top's pins from the table of the routed release 1.1 top,
now ``flow/cab_top/pins.tsv``, and both 850 MHz tops were laid out again.
Their chains changed with the new placement, and ``doc/scan`` and
``doc/scan-1.1`` were copied from the layouts; the grade's base top came
out the same as on the first try, so ``doc/scan-1.3`` stands.

Release 1.1's change on the new top removed 20 cells, and its first run
hung 59 new flops on one released clock leaf and 38 on another.
Sign-off's clock slew check failed on that layout (75.2 ps at TT against
60, on 107 pins). Commit 444f1dc caps each released leaf at 16 new
registers, so that the rest hang on copies of the nearest leaf's buffer,
as on release 1.0's layout, where the change made three. The change then
made four copies, and ``clocks`` passed with at most 50.4 ps.

On the first change layout the worst setup path was again the
``REPUBLISHED`` counter's carry, from bit 323 to bit 351 through 25
gates, 1,127 ps from clock to data at SS. Sign-off read +3.6 ps on it,
but the flat timing of the own checks read -7.2 ps (-10.8 ps in total),
as the flow's own timing did (-7.3 ps), so ``make flat-timing
TOP_LEVEL=cab_top_eco`` failed. On release 1.0's layout the same path
had +52.3 ps at sign-off. Three more runs of the change's stage did not
recover it, and none is kept:

=================================================  ====================
Attempt                                            Flow's setup (SS)
=================================================  ====================
Wide new words on copies of one leaf buffer        -14.8 ps
Setup repair trading more area for slack           -6.6 ps
Setup repair allowed to rebuild logic              -7.3 ps
=================================================  ====================

The first attempt put each new register word of more than 8 bits on
copies of one leaf buffer, in case the carry's launch and capture leaves
differed. They share the tree down to one buffer, and the difference in
their arrivals was only the timing derate, which reconvergence removes.
The other two left the gates of the chain as they were, since these are
already sized up (OR2x6 and AND2x4 on most stages).

The path's first stage showed the cause. Each counter bit drives up to
seven gates of the carry, and its flop was the weakest scan flop,
``SDFHx1``, whose output took 178.7 ps with a 174.8 ps edge into
14.5 fF. The change's setup repair keeps every scan flop out of its
cells, as the released flow does, so it could not size the new flops.
Commit 1d285e5 (with f8e8f1b) marks the released registers untouchable
during the change's setup repair and lets it size the new ones; hold
repair runs after they are freed again. The repair then met its 30 ps
margin on global routes, and flat timing passes in every mode. It grew
one released gate, ``_16210_`` on the publish store's enable, which
moved 1 um as it grew and is listed in the frozen exceptions.

==========================================  ===================  ===================
Figure                                      First change layout  New registers sized
==========================================  ===================  ===================
Flow's setup, global route (SS)             -13.5 ps             +38.1 ps
Flow's setup, routed (SS)                   -7.3 ps              +42.1 ps
Sign-off setup, hold                        +3.6 / +14.0 ps      +59.3 / +14.1 ps
Flat setup (SS), hold (FF)                  -7.2 / +9.4 ps       +26.5 / +9.4 ps
Cells added, removed, resized, moved        1,057, 20, 0, 0      1,058, 20, 1, 1
Nets routed again (sign-off)                1,570                1,565
Clock slew at TT (sign-off)                 50.4 ps              50.0 ps
==========================================  ===================  ===================

The carry is still the change's worst path at sign-off, now with
+59.3 ps, and the flat timing's worst path is a partition path, as on
the released top. The new layout was made and signed off with
``--record`` at commit dd67627 in the same build tree, and flat timing
ran on it in all three modes at SS and FF.

Release 1.3's metal-only change, made again on the new base top, routed
the 23 nets of its goal, with no cell added, removed, resized or moved.
Its routes now use M7 and V6 as well (13 masks, ``eco_layers.rpt``).

==============================  ===========  ===============  ==============  ==================
Figure                          ``cab_top``  ``cab_top_eco``  ``cab_top_1g``  ``cab_top_1g_eco``
==============================  ===========  ===============  ==============  ==================
Cells placed (sign-off)         22,140       23,178           23,734          23,734
Top cells, synthesis            15,188       16,049           16,098          16,010
Router faults                   0            0                0               0
Flow's setup, routed (SS)       +98.8 ps     +42.1 ps         +10.8 ps        +10.8 ps
Change's cells                  \-           1,058 added,     \-              0 of each
                                             20 removed,
                                             1 moved
Nets routed again (sign-off)    \-           1,565            \-              23
==============================  ===========  ===============  ==============  ==================

Sign-off
--------

Every level was first signed off with ``signoff run`` in one build tree,
on the layouts of commit 444f1dc: the partitions with the release bars,
the tops with ``--record``, which wrote their rows of
``runs/signoff.csv``. All six gave SIGNOFF PASS, and every own check
passed but the flat timing of release 1.1's change (see Layouts). The
change's new layout was signed off with ``--record`` at dd67627.

A clean checkout of dd67627 with an empty ``build/`` then made the
release run. It passed ``.ci/run`` in 641 s (``CI=true``, an empty
``HOME``) and ``make signoff SIGNOFF_FLAGS=--release`` in 9,747 s, with
SIGNOFF PASS at all six configurations and every own check passing on
the four tops, each failure run failing. Its final DEFs and netlists
equal those of the build tree at every level, and so do sign-off's
extractions but for their date lines. The partitions gave +30.0 / +9.0
ps (``cab_part``) and +42.7 / +9.7 ps (``cab_part_1g``). The table gives
the tops' figures from that run, sign-off's and the own checks'.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``cab_top``
     - ``cab_top_eco``
     - ``cab_top_1g``
     - ``cab_top_1g_eco``
   * - Sign-off, all modes, release bars
     - SIGNOFF PASS
     - PASS (30 checks)
     - PASS (31 checks)
     - PASS (31 checks)
     - PASS (31 checks)
   * - Setup, hold (sign-off)
     - not negative at SS, FF
     - +88.4 / +14.0 ps
     - +59.3 / +14.1 ps
     - +15.4 / +13.3 ps
     - +12.5 / +13.3 ps
   * - Flat setup, hold
     - not negative
     - +26.5 / +9.4 ps
     - +26.5 / +9.4 ps
     - +10.8 / +10.1 ps
     - +10.8 / +10.1 ps
   * - Insertion, skew (SS)
     - at most 600 ps, 100 ps
     - 472.2 ps, 92.4 ps
     - 472.5 ps, 92.5 ps
     - 463.5 ps, 80.0 ps
     - 463.5 ps, 80.0 ps
   * - Shift group edges
     - within 150 ps
     - 91.8 ps (SS), 52.2 ps (FF)
     - 91.8 ps (SS), 52.2 ps (FF)
     - 65.5 ps (SS), 44.2 ps (FF)
     - 65.5 ps (SS), 44.2 ps (FF)
   * - IR drop, functional at 1.25x
     - 3% per rail (2% top, 1% partition)
     - 2.357% (1.397% + 0.960%, VSS)
     - 2.360% (1.400% + 0.960%, VSS)
     - 2.076% (1.589% + 0.487%, VSS)
     - 2.076% (1.589% + 0.487%, VSS)
   * - IR drop, each shift group
     - 3% per rail
     - at most 1.83%
     - at most 1.83%
     - at most 1.68%
     - at most 1.68%
   * - IR drop at 1.0x (sign-off)
     - 1.6% top
     - 0.95%
     - 0.95%
     - 1.12%
     - 1.12%
   * - Mean ``clk`` arrival SS, TT, FF
     - as stated for integration
     - 422.1, 321.0, 264.7 ps
     - 423.4, 321.9, 265.3 ps
     - 419.3, 318.4, 261.5 ps
     - 419.3, 318.3, 261.5 ps
   * - Top cells, synthesis and placed
     - ceiling 28,000 in synthesis
     - 15,188 and 22,140
     - 16,049 and 23,178
     - 16,098 and 23,734
     - 16,010 and 23,734
   * - SLVT share (partition, top)
     - at most 25%
     - 1.9%, 0.0%
     - 1.9%, 0.0%
     - 7.1%, 6.4%
     - 7.1%, 6.4%
   * - Shift length, scan shift
     - at most 800 cycles, every chain whole
     - 358 + 4; 64 chains, 80 loads
     - 370 + 4; 64 chains, 80 loads
     - 365 + 4; 64 chains, 80 loads
     - 365 + 4; 64 chains, 80 loads
   * - Lines, branches covered
     - 90%
     - 99.85%, 99.61%
     - 99.86%, 99.65%
     - 99.86%, 99.65%
     - 99.86%, 99.65%

From the release run's output::

    SIGNOFF PASS cab_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS cab_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS cab_top_1g_eco: 31 passed; not applicable: antenna, rebuilt, faults
    flat timing func SS: PASS setup: worst slack 26.5 ps, total 0.0 ps (82 s)
    flat timing func SS: RESULT PASS, summary in build/cab_top_eco/checks/flattiming/func_SS.summary (84 s)
    check_targets: cab_top PASS shift_cycles: 374 cycles a load (370 for the longest stitched chain, 370 as described, and 4 for the masks), at most 800
    signoff: every level and every own check on every top passed

On the first change layout (444f1dc) the own flat timing had read::

    flat timing func SS: FAIL setup: worst slack -7.2 ps, total -10.8 ps

The grade's spare checks passed (partition 13 clusters and 26.5 um2,
top 43 clusters and 87.8 um2, every cell within 37.9 um of a cluster),
and their failure run failed. The tap finder's failure case named the
old base's refusal gate, which the mended base no longer has, so that
run stopped on a case that changed nothing; commit 2b40390 names the new
gate, and the finder then stopped on ``base_refused`` as it must.

The exceptions' endpoints rose from 277 to 288 at the 850 MHz tops and
from 240 to 267 at the grade's. They follow the chain order at the
register bridge, where links between the register port's flops and the
core's flops went from 38 to 40 and from 27 to 33; the counts were not
reconciled endpoint by endpoint.

Hand-offs
---------

``make -j2 handoff`` in the build tree first stopped at the scan step of
1.0 and 1.3, whose chain check of the top reads the partition's chain
report that only ``make ci`` had written; commit 85c0521 runs the
partition's chain check first. Each release's hand-off was then built
by ``make handoff-<release>`` in the build tree, from the layouts that
the release run made again, with hand-off scripts equal to those of
dd67627 (unchanged since 85c0521). Every view was built, and every
model agreed with flat timing within 10 ps in every mode at SS, TT and
FF. The mean clock arrivals in their constraints equal sign-off's of
``doc/integration.rst``.

================  ============  ==================  ======================================
Release           Build time    Models against      Largest gap
                                flat timing
================  ============  ==================  ======================================
1.0               2,994 s       within 7.3 ps       ``scan_in[1]`` setup, shift, FF
1.1               4,592 s       within 7.2 ps       ``scan_in[1]`` setup, shift, FF
1.3 base          3,045 s       within 6.7 ps       ``scan_in[12]`` hold, shift, SS
1.3 change        4,021 s       within 6.7 ps       ``scan_in[12]`` hold, shift, SS
================  ============  ==================  ======================================

The 1.1 and 1.3 change hand-offs ran side by side with the release run,
which is why they took longer. Their manifests name the commit of the
tree when they were written: 76c9d1f for 1.0 and 1.3's base, 19e09a7 for
1.3's change and 5fc0e89 for 1.1, marked as changed because a picture of
the documents was not yet committed. No hand-off input differs between
those commits and dd67627 but the change's stage scripts, which 1.1 was
built with.

Not checked
-----------

- ``make -j2 handoff`` did not run in the clean checkout; the hand-offs
  come from the build tree, whose layouts and extractions equal the
  release run's.
- Release 1.2 builds only from its release commit and keeps the faults.
- Flat setup of the grade's top is +10.8 ps (+28.9 ps at release 1.3),
  and clock skew of the 1.0 top 92.4 ps against 100.
