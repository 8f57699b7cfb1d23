Own checks on the routed layout
===============================

These are the project's checks beside sign-off, run by ``make signoff`` in
the release run (commit 84eb69c, a clean checkout with an empty ``build/``).
Each has a failure run on a bad input (``make <check>-fault``), and each
failed there as it must. The scan shift simulation is recorded in
``read-hold.rst`` and flat timing in ``flat-timing.rst``.

IR drop
-------

``make ir-drop`` solves the static drop of each level's grid at the
typical corner. The top is fed at sign-off's bump points and each
partition copy draws its own power at its pins. The functional case takes
its activity from the testbench's sustained spread run, gives each SRAM
its view's power plus the specification's figure, and scales all power by
1.25. Each shift case runs one group's clock alone with half its flops
toggling at the 500 MHz edge rate. ``ir-drop.rst`` gives the reasons for
this model and the grid change that it called for.

=========  ====  ==============  ================  ============
Case       Rail  Top (limit 2%)  Partition (1%)    Sum (3%)
=========  ====  ==============  ================  ============
func       VDD   1.289%          0.783%            2.072%
func       VSS   1.593%          0.960%            2.553%
shift_g0   VDD   1.012%          0.286%            1.298%
shift_g0   VSS   1.062%          0.342%            1.404%
shift_g1   VDD   0.853%          0.505%            1.358%
shift_g1   VSS   0.902%          0.663%            1.565%
shift_g2   VDD   1.052%          0.571%            1.623%
shift_g2   VSS   1.140%          0.683%            1.823%
shift_g3   VDD   0.863%          0.505%            1.368%
shift_g3   VSS   0.889%          0.663%            1.552%
shift_g4   VDD   1.038%          0.571%            1.609%
shift_g4   VSS   1.145%          0.683%            1.828%
=========  ====  ==============  ================  ============

The sum adds the worst top and the worst partition drop, which need not
lie at the same place. In shift_g0 the partitions are idle. The
partition's worst functional drop, 0.96% on VSS against its 1% share,
lies at its north edge between ``u_level1`` and ``u_level3_bid``, where
the top's joins do not reach. Sign-off read 0.43% there at 1.0 times.
The check's power per level was above sign-off's record at 1.0 times
(partition 20.6 mW against 19.8 mW, top 104.0 mW against 99.5 mW).
Parasitics of this check are placement estimates.

Layout and scan targets
-----------------------

``make check-targets`` reads the final layouts::

  cab_part PASS slvt_share: 368 of 19417 logic cells are SLVT, 1.9%, at most 25%
  cab_part PASS utilization: 53.2% of the 17312.6 um2 core (3286.0 um2 cells with taps, 5921.2 um2 macros), goal 53% within 1.5
  cab_top PASS slvt_share: 4 of 21550 logic cells are SLVT, 0.0%, at most 25%
  cab_top PASS plain_channel: u_part0 east to u_part1: 5.62 um wide over 102.6 um, at most 12.0
  cab_top PASS shift_cycles: 362 cycles a load (358 for the longest stitched chain, 358 as described, and 4 for the masks), at most 800

No row of ``doc/scan/cab_top_segments.txt`` differs from the chain lists
of the layouts. The channels to the order-table and publish macros are
3.86 and 5.62 um,
and the spine, which holds logic, 21.6 um. Both levels have 16
``scan_in`` and 16 ``scan_out`` ports, and the 64 chains feed the 16
outputs four each.

Reset with unknown start
------------------------

``make xsim`` runs both routed netlists from unknown state in four states
and found no unknown control output after reset at either level. The
failure runs cut one control flop's reset in the partition and never
assert the top's resets, and both ended in BENCH FAIL naming the output
that the fault reaches.
