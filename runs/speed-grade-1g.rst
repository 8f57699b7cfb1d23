1 GHz speed grade: trial and closure
====================================

Release 1.2 builds release 1.1's function again at a 1.000 ns core clock,
on release 1.1's outlines and top pins. The levels are ``cab_part_1g``
and ``cab_top_1g`` (``grade/grade.mk``, ``flow/cab_part_1g/``,
``flow/cab_top_1g/``). Slack is sign-off's where a row names a sign-off
run, and otherwise the flow's own at the slow corner, with estimated wires
until routing. Path classes come from ``make path-classes-<level>``
(``scripts/path_classes.tcl``), which counts the endpoints within 50 ps of
failing, or the failing ones where the row says so.

Trial with release 1.1's settings
---------------------------------

Synthesis at 1.000 ns gave 16,690 partition cells (estimate 17 ps short)
and 16,358 top cells (22 ps short), against 15,851 and 16,052 at
1.176 ns. The partition then met timing through the whole flow with
release 1.1's settings: 0 failing endpoints at placement, after the tree
and after routing. Sign-off of that layout (commit 4853c4f) gave SIGNOFF
PASS at +29.0 ps setup and +12.5 ps hold, with 3,273 um\ :sup:`2` of cells
against 3,214 in release 1.1, 52.7% placed utilization and 1.1% SLVT. The
plan's estimate of about -146 ps took release 1.1's +30 ps as the limit of
the logic, but repair at 850 MHz stops once every path meets, so that
figure was the margin left and not the slack the logic could reach.

The top missed. Its failing endpoints at the slow corner:

===========  =========  ==========  =====================================  ==========
Stage        Worst      TNS         Class: endpoints, worst                SLVT
===========  =========  ==========  =====================================  ==========
placement    -47.1 ps   -47.1 ps    SRAM read: 1, -47.1 ps                 0.4%
tree         -181.2 ps  -6,309 ps   ports: 61, -181.2 ps; egress: 5,       0.1%
                                    -53.7 ps
routing      -31.2 ps   -430.5 ps   ports: 25, -31.2 ps; egress: 1,        0.0%
                                    -16.6 ps
===========  =========  ==========  =====================================  ==========

The port class is ``scan_in`` broadcast to the four partitions' scan
inputs, which the test budget (40% of the period outside) times at
speed, and ``msg_ready`` into the egress's output clock gate. The egress
path runs from a republish age to the publish store's address. No bank,
root, descent or register-port path failed at either level.

Closure steps
-------------

=================================  =========  =========  ==========  ======  ========
Step (top unless named)            Placement  Tree       Routing     SLVT    Cells um2
=================================  =========  =========  ==========  ======  ========
Release 1.1 settings               -47.1      -181.2     -31.2       0.0%    3,630
SLVT allowed in repair             n/a        n/a        +14.1       5.3%    3,476
Pins kept from release 1.1         +4.0       -15.9      +4.1        7.9%    3,429
=================================  =========  =========  ==========  ======  ========

1. VT mix. Repair had SLVT barred at both levels, as at 850 MHz. The top
   now lets repair swap to SLVT, which keeps the footprint. The routed top
   met with 5.3% SLVT and 4% less cell area, since swaps replaced buffers.
   The partition needed no SLVT.
2. Pins. The first layouts placed the top's pins by connection, which
   moved 263 of 283 signal pins. The grade must drop into release 1.1's
   slot, so ``flow/kept_pins.tcl`` places every signal pin from a table
   written from the routed release 1.1 top (``scripts/pin_table.py``,
   ``flow/cab_top_1g/pins.tsv``). The routed top still met (+4.1 ps), at
   7.9% SLVT.
3. Sign-off of that top passed every check but ``exceptions``: setup
   +8.6 ps (capture, SS), hold +16.8 ps (FF), IR 1.113% against 1.6%,
   ``frozen`` with ports, pins, order and outline equal to release 1.1.
   The false path from ``rclk`` to ``scan_out`` matched nothing, because
   no chain of this layout ends on an ``rclk`` flop. The constraints now
   set it only where the timer finds such a path (commit 5bb4887).
4. Clock tree. Flat timing of that layout failed on skew: 119.2 ps at SS
   from ``u_part2/u_level1/u_macro/clk`` (313.3 ps) to a top spine
   register (432.4 ps), against 100 ps. Without SRAMs the skew was 57.2 ps.
   The partition's SRAM taps hung two levels above their leaf, which at
   this layout put the level 1 SRAM 110 ps before the latest register
   (release 1.1: 88 ps). The grade's partition now lets each tap take one
   or two levels, whichever is nearer the registers' mean, and lets repair
   use SLVT (commit 0172806). Every tap kept two levels, but the changed
   repair and placement moved the earliest SRAM to 153 ps and the latest
   register to 211 ps, so the SRAMs keep a 57 ps advance. Flat skew fell to
   74.6 ps at SS.

Sign-off of the closed layout
-----------------------------

The layout of commit 0172806 (both levels built by ``make
finish-cab_top_1g``) gave SIGNOFF PASS for ``cab_part_1g`` (28 checks)
and ``cab_top_1g`` (30 checks), written with ``--record``:

=====================================  ================  ===========================
Figure                                 ``cab_part_1g``   ``cab_top_1g``
=====================================  ================  ===========================
Setup, worst of all modes (SS)         +9.8 ps           +39.0 ps
Hold, worst of all modes (FF)          +11.4 ps          +17.7 ps
Cell area                              3,198 um2         3,443 um2
Power at 1.0 times the workload        23.18 mW          116.54 mW
IR drop at 1.0 times (limit)           0.57% (0.8%)      1.11% (1.6%)
Mean clock arrival SS / TT / FF        n/a               411.9 / 313.0 / 257.7 ps
=====================================  ================  ===========================

The partition's IR share then failed the project's check (next
section), and the grade's partition took the row-end strap pairs (commit
2589341). Sign-off of that layout gave SIGNOFF PASS for ``cab_part_1g``
(setup +10.3 ps, hold +10.5 ps, IR 0.23%) and, for ``cab_top_1g``, every
check but ``routing`` (setup +12.8 ps, hold +16.4 ps, IR 1.12%, mean
arrivals 416.7, 315.4 and 258.6 ps)::

  fail rules/Lef58CutSpacingTable/V5: 1 in .../routing/violations.txt: net5370 at 435.756 117.680 um

The router had changed ``msg_ready``'s buffered net from one M6 track to
the next, over ``u_publish_a``'s SRAM where only M5 to M7 are free, by an
M5 jog between two VIA56 cuts 64 nm apart. It reported the fault in its
own report (``router_violations 1`` in the route summary) but found no
other track, and the routing stage does not stop on a router fault, so
only sign-off stopped it. The grade top's routed repair
(``flow/cab_top_1g/eco.tcl``, commit b484031) now reroutes each net of
each cut-spacing fault in the router's report with the metal under the
cut closed in a box around the fault, up to four rounds, and then opens
the metal again. A first box of one cut's size only moved the jog
0.34 um west; the box now spans three M6 tracks either way. One round
rerouted the net with no fault; no other net's wiring changed. Sign-off
of that layout (commit b484031) passed ``routing`` and every other check,
and failed only on the pending row, which had nothing left to hold:
setup +13.2 ps (capture, SS), hold +16.4 ps (FF), IR 1.12%, 117.29 mW.
Commit cde10da drops the row. The release run of cde10da from a clean
checkout gave SIGNOFF PASS with the release bars at both levels, with the
same figures (``release-1.2.rst``).
The own checks on the same layout (``make TOP_LEVEL=cab_top_1g``) all
passed again with the figures below, since only that net's wiring
changed: flat setup +4.3 ps (SS), hold +10.7 ps (FF), insertion 457.9 ps,
skew 72.7 ps; IR func 2.334% summed (VSS); shift simulation 64 chains, 80
loads, 0 errors; targets as below. Each failure run failed.

Flat timing of
the layout of commit 2589341 passed every mode: setup +4.3 ps (SS), hold +10.7 ps (FF),
insertion 457.9 ps, skew 72.7 ps (43.5 ps without SRAMs), shift edges
within 56.8 ps (SS) and 31.5 ps (FF). The IR check passed: func 1.847%
top, 0.497% partition and 2.334% summed (VSS), and at most 1.834% for a
shift group alone. The partition's worst node is now the SRAM
``u_level2`` itself. The layout and scan targets, the shift simulation
and the four-state reset check passed on the last layout (SLVT 6.0% and
5.4%, utilization 53.3%, 361 + 4 shift cycles, 64 chains and 80 loads
with 0 errors, no unknown control output after reset). Release 1.1's
mean arrivals were 415.1, 313.8 and 257.1 ps, so the chip can clock the
neighbours as before. On the earlier layout of commit 0172806, before
the partition's row-end straps, flat timing (``make flat-timing
TOP_LEVEL=cab_top_1g``) had passed every mode at SS and FF with setup
+8.8 ps, hold +11.3 ps, insertion 463.4 ps, skew 74.6 ps (36.5 ps without
SRAMs, from ``u_publish_b``'s SRAM clock at 356.6 ps to the ring counter
at 431.1 ps) and shift edges within 56.8 ps (SS) and 31.5 ps (FF), and
the layout and scan targets with SLVT 5.9% and 5.6%, partition
utilization 53.1%, channels at most 5.62 um, 362 + 4 shift cycles, and
all 283 signal pins at release 1.1's places. The +4.3 ps above is the
last layout's figure.

IR drop
-------

On the layout of step 3 the project's IR check (``make
TOP_LEVEL=cab_top_1g ir-drop``, 1.25 times the 1 GHz workload with the
scaled SRAM figures) passed: func 1.624% top, 0.607% partition and
2.231% summed on VDD, and 1.794% for the worst shift group. On the closed
layout of commit 0172806 the partition's own drop failed its share::

  ir_drop: cab_part u_part0 func VDD: 30.13 mW, worst 8.07 mV (1.153%) at clock_macro_buffer_3 (79.1640, 96.9300)

The worst node is the buffer that clocks an SRAM, at a row end beside
the macro, which is the case the grid trial below found on release 1.1.
Sign-off's own ``ir`` (1.0 times, fed at every M6 pin) gave 0.57% and
passed, because it feeds the partition at all its pins, not at the top's
joins. The grade's partition therefore takes the trial's grid
(``flow/cab_part_1g/grid.tcl``).

Grid trial
----------

The plan asked for a stronger grid at the SRAMs, trialled on the release
1.1 partition at 1.176 times its power, before any RTL change. The trial
rebuilt that partition in a scratch tree and ran the IR check's
partition step with the power scaled (30.3 mW a copy).

========================  ======  ======  ===================================
Run                       VDD     VSS     Hot spot
========================  ======  ======  ===================================
Release 1.1, 1.0x         0.783%  0.960%  row end at (54.5, 100.4) um
Release 1.1, 1.176x       0.860%  1.053%  same
Pairs at row ends         0.477%  0.467%  SRAM ``u_level2``
========================  ======  ======  ===================================

The hot spot was not the SRAMs' own feed but the BUFx12f that clocks
``u_level1``'s SRAM, at the end of the top row in the channel beside it.
The core's M5 straps stop at the macro halo, so the nearest pair was 5 um
away, and about 4 of its 7.4 mV came from the M1 and M2 rails. One M5 pair
at each row end beside a macro, over the rows beside it only, cut the drop
to 0.48% at 1.176 times the power, cost 2 ps of setup and routed with no
violation. M5 and M6 over the SRAMs carry signal wires (5.3 mm and 8.1 mm
in release 1.1), so a denser mesh there was not built. The grade's own
layout of step 3 had no clock buffer at such a row end and met its share
without the pairs, but the closed layout put one there (above), so the
grade takes the pairs. SRAM clock gating was not needed.

What stays open
---------------

- The flat setup slack (+4.3 ps) and the partition's sign-off setup
  (+10.3 ps) are thin. The top's worst paths are ``scan_in`` broadcast and
  ``msg_ready`` port paths.
- The routing stage counts the router's faults but does not stop on
  them; sign-off is the first to stop such a layout.
