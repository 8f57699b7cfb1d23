Luino-CAB integration notes
===========================

Luino-CAB is delivered as one hard block, ``cab_top``, with its four
partitions placed inside. You connect its clocks, resets, event and message
streams, register port, test port and supplies as described here. The
ports themselves are listed in `Interface <interface.rst>`_.


Clocks
------

Both clock pins, ``clk`` and ``rclk``, sit at the southwest corner of the
block, where the chip's clock spine ends. ``clk`` runs at 850 MHz in
function and capture and carries a 500 MHz test clock in shift. ``rclk``
runs at 100 MHz and is asynchronous to ``clk``. It is used only in
functional mode. In capture and shift the register port runs on the
block's own group 0 clock.

The block's clock tree reaches its registers with an insertion delay of at
most 600 ps and a skew of at most 100 ps. The port budgets below count from
the block's mean clock arrival at its port registers, not from the clock
pin.

=========== ============================= ================================
Ports       Budget outside the block      Clock
=========== ============================= ================================
``evt_*``   530 ps input and output delay ``clk``
``msg_*``   640 ps input and output delay ``clk``
``reg_*``   4 ns input and output delay   ``rclk``
=========== ============================= ================================

The setup uncertainty is 35 ps and the hold uncertainty 8 ps. The
neighbours on ``evt_*`` and ``msg_*`` must receive ``clk`` at the block's
mean register arrival, at each corner, and the register port's neighbour
must receive ``rclk`` the same way. The arrivals below are those of the
tops that the project builds, from sign-off's timing of each routed top
(``runs/reset-entry.rst``). Release 1.2 builds only from its release
commit, cde10da, and its arrivals were measured on its final layout by
``make handoff`` in its release run, where they equalled sign-off's.

========= ============== ============== ============== ============
Clock     SS             TT             FF             Release
========= ============== ============== ============== ============
``clk``   422.1 ps       321.0 ps       264.7 ps       1.0
``clk``   423.4 ps       321.9 ps       265.3 ps       1.1
``rclk``  178.3 ps       132.2 ps       106.7 ps       1.0, 1.1
``clk``   416.7 ps       315.4 ps       258.6 ps       1.2 (1 GHz)
``rclk``  175.8 ps       130.4 ps       105.2 ps       1.2 (1 GHz)
``clk``   419.3 ps       318.4 ps       261.5 ps       1.3 (1 GHz)
``rclk``  161.2 ps       121.0 ps       99.0 ps        1.3 (1 GHz)
========= ============== ============== ============== ============

Release 1.3's ``clk`` arrives within 4.1 ps of release 1.1's at every
corner, and its ``rclk`` 7.7 to 17.1 ps earlier. A chip that takes
release 1.3 in release 1.1's slot must clock the neighbours on ``evt_*``,
``msg_*`` and ``reg_*`` at these arrivals, or give up that much of their
budgets. Because the port budgets count from this arrival, a shorter
tree would not give the messages more time.


Resets
------

Both resets are asynchronous at the pins and act synchronously inside, so
their clocks must run while they are low.

========== ============== ===================================================
Reset      Minimum low    After the release
========== ============== ===================================================
``rst_n``  8 ``clk``      The block clears its memories. ``evt_ready``
           cycles         stays low and register accesses wait until then.
                          The specification, section Resets, gives the
                          edge at which ``evt_ready`` rises.
``rrst_n`` 4 ``rclk``     The register port can take a new request at the
           cycles         fourth or fifth ``rclk`` edge after the release,
                          once the core has dropped the acknowledge of any
                          earlier request.
========== ============== ===================================================

You may assert either reset alone or both together, but at power-up you
must assert both. The core side's acknowledge level has no reset, and it
settles only once ``rrst_n`` has cleared the ``rclk`` side's request.
After a core reset, every counter, ``ENABLE`` and every ``BASE`` are 0,
and with ``test_mode`` low the scan masks observe nothing. Software must
write the collar bases and then the enables before events are sent.


Test port
---------

Hold ``test_mode`` high for the whole test and ``scan_mask_en`` low
except while the masks load. Load the masks after raising ``test_mode``,
since they take no reset in test mode. In shift, the block passes every fifth test
clock pulse to each of its five shift groups in turn, so one shift cycle
is five ``clk`` cycles. ``scan_phase`` is high in the ``clk`` cycle before
the edge that clocks group 0, and it is high whenever ``scan_en`` is low.

====== =========================================================================
Step   Action
====== =========================================================================
1      With ``clk`` stopped low, raise ``scan_en`` and let it settle. The first
       rising edge of ``clk`` then clocks group 0, and groups 1 to 4 follow on
       the next four edges.
2      To load the masks, raise ``scan_mask_en`` for 4 shift cycles. On
       channel c, drive the bit for partition 3's chain c first and the bit
       for partition 0's chain c last. A mask bit of 1 observes the chain.
       These 4 cycles also shift every chain, so count them as shift cycles
       whose ``scan_out`` is not compared.
3      Change ``scan_in`` and ``scan_mask_en`` only at the rising edge of
       ``clk`` that ends a cycle in which ``scan_phase`` is high, which is
       the edge that clocks group 0. Groups 1 to 4 take the new value on
       the next four edges and the masks at the following group 0 edge, so
       every group takes the same value.
4      Strobe ``scan_out`` at the rising edge of ``clk`` that clocks group
       4, after which ``scan_phase`` rises. Channel c carries chain
       (c+p) mod 16 of partition p, for p from 0 to 3, each through its
       mask bit.
5      After the last shift cycle, which ends with an edge that clocks group
       4, stop ``clk`` low and lower ``scan_en``. Every following edge of
       ``clk`` is a capture edge of every group.
====== =========================================================================

The test inputs and outputs keep 40% of the ``clk`` period outside the
block, counted from its mean clock arrival, which is 800 ps on the test
clock. The masks hold through capture and later loads until
``scan_mask_en`` rises again or a core reset with ``test_mode`` low
clears them.

After the last shift cycle, give one or two capture pulses at 850 MHz with
``scan_en`` low. A read hold flag in each partition, in the order table
and in the egress is set by every shift cycle, and while it is set the
flops that capture SRAM read data (the X chains) keep their load through
capture. No unknown then reaches any chain after one or two capture
pulses, and every mask may stay open. Load the reset synchronizers and the
partitions' reset registers inactive, as the scan description says,
because a reset clears the flags. The SRAM read paths themselves are
tested by no logic pattern.

The scan description is generated by the flow from the stitched chains
and copied into the repository by ``make scan-doc``.

=================================== =================================================
File                                Content
=================================== =================================================
``doc/scan/cab_part_chains.txt``    the 16 partition chains flop by flop, their
                                    lengths and parities, and the X chains 13, 14
                                    and 15
``doc/scan/cab_top_segments.txt``   the 64 top segments flop by flop, each chain's
                                    total length, parity and channel, the mask bit
                                    order, the capture procedure and the 71 flops on no chain
=================================== =================================================

Every chain flop inverts the bit that it passes on, because the scan
cells have only an inverted output. A chain whose parity is 1 delivers
every bit inverted at the compactor, so take the parity into account
when you form the load and the expected response. The shift length of
a load is given in the `Specification <spec.rst>`_, section Scan
description.


Outline
-------

The block is a 2:1 rectangle of 457.92 x 228.96 um (104,845 um\ :sup:`2`),
inside the frozen outline of 459.0 x 229.5 um. Each partition is 174.528 x
102.600 um (17,907 um\ :sup:`2`). The abstract ``cab_top.lef`` gives the
pins and obstructions.


Power
-----

The block's supplies are ``VDD`` and ``VSS``. The top carries a mesh on M8
and M9 under bumps at a 50 um pitch that cover the outline, alternating
``VDD`` and ``VSS``, with the first bump 25 um from the lower left corner.
Connect every bump site of the outline. The block routes no signal above
M7. The static IR-drop limit of 3% per rail covers the block from its bumps
down, so the drop of the package and bumps is counted outside it.

The IR-drop results below are from ``make ir-drop`` on the release 1.0
top of commit 444f1dc, at the typical corner, fed at the bump points that
sign-off uses. The functional case is at 1.25 times the sustained workload, and
each shift case runs one group alone with half its flops toggling at the
500 MHz edge rate. The worst top and partition drops need not lie at the
same place, so their sum is an upper bound.

=========  ====  ==============  ================  ============
Case       Rail  Top (limit 2%)  Partition (1%)    Sum (3%)
=========  ====  ==============  ================  ============
func       VDD   1.15%           0.78%             1.93%
func       VSS   1.40%           0.96%             2.36%
shift_g0   VDD   1.30%           0.29%             1.59%
shift_g0   VSS   1.24%           0.34%             1.58%
shift_g1   VDD   0.85%           0.51%             1.36%
shift_g1   VSS   0.90%           0.66%             1.56%
shift_g2   VDD   1.05%           0.57%             1.62%
shift_g2   VSS   1.14%           0.68%             1.82%
shift_g3   VDD   0.86%           0.51%             1.37%
shift_g3   VSS   0.89%           0.66%             1.55%
shift_g4   VDD   1.04%           0.57%             1.61%
shift_g4   VSS   1.15%           0.68%             1.83%
=========  ====  ==============  ================  ============

Sign-off, at 1.0 times the workload, read 0.95% at the top and
0.43% in the partition (limits 1.6% and 0.8%). The SRAMs' power is
their views' clock power plus the specification's figure, so every IR
figure is an estimate. The hand-off carries the table and a drop map of
each level's worst case.


Hand-off views
--------------

``make handoff`` builds the views of each release from its final layouts,
reads each back with a tool, and lists every file with its checksum in
``MANIFEST.txt``. ``README.txt`` in each folder says what each view
covers in detail. Releases 1.0 and 1.1 carry the same partition. Release
1.3 hands off two tops of the 1 GHz grade with the grade's partition: the
base top, which carries spare cells, and the top after the metal-only
change, each in a folder of its own. The grade's levels keep the names
``cab_part`` and ``cab_top``, so their files are named as in release 1.1
and you can swap the folders.

``make handoff-1.3`` builds both tops of release 1.3, and
``make handoff-<release>`` builds one folder. ``make handoff`` builds
release 1.3, and it builds releases 1.0 and 1.1 again only if a file that
their layouts or views read has changed since the release run that last
built them (cde10da). It prints its decision for each, with the files
that changed. Release 1.3's base replaced release 1.2's layout, so the
views of release 1.2 are built by ``make handoff-1.2`` in a checkout of
its release commit, cde10da.

=========== ============================== ======================== ============================ ==================== ==========
Release     Views                          Partition layout         Top layout                   Scan description     Core clock
=========== ============================== ======================== ============================ ==================== ==========
1.0         ``build/handoff/``             ``build/cab_part/``      ``build/cab_top/``           ``doc/scan/``        1.176 ns
1.1         ``build/handoff-1.1/``         ``build/cab_part/``      ``build/cab_top_eco/``       ``doc/scan-1.1/``    1.176 ns
1.3-base    ``build/handoff-1.3/base/``    ``build/cab_part_1g/``   ``build/cab_top_1g/``        ``doc/scan-1.3/``    1.000 ns
1.3-change  ``build/handoff-1.3/change/``  ``build/cab_part_1g/``   ``build/cab_top_1g_eco/``    ``doc/scan-1.3/``    1.000 ns
=========== ============================== ======================== ============================ ==================== ==========

The folders are set by the variables ``HANDOFF_DIR_<release>``,
``HANDOFF_PART_<release>``, ``HANDOFF_TOP_<release>`` and
``HANDOFF_SCAN_<release>`` of ``flow/handoff.mk``. Each hand-off runs
the IR-drop check on its own layouts and carries the results, and it
fails if they were computed on another layout or if its scan description
does not equal the one made again from the chains of its final layouts.
The changed top keeps the base's scan chains, so both tops of release 1.3
carry the same scan description.

=============== ======================================= =====================================
View            Files                                   Content
=============== ======================================= =====================================
Layout          ``gds/<level>.gds``                     the top's has the partition merged
Abstract        ``lef/<level>.lef``                     pins, obstructions by layer, supplies
                                                        (the top's on M8 and M9)
Timing model    ``lib/cab_part_<corner>.lib``,          SS, TT and FF, the top's for each of
                ``lib/cab_top_<mode>_<corner>.lib``     func, shift and capture
Netlist         ``netlist/<level>.v``                   final netlist with scan
Parasitics      ``spef/<level>.spef``                   one file for every corner
Constraints     ``sdc/<level>_<mode>.sdc``              func, shift and capture
Scan            ``scan/``                               chains, segments and procedure
IR drop         ``ir/``                                 the table above and drop maps
=============== ======================================= =====================================

Timing models
~~~~~~~~~~~~~

The top has one model for each mode and corner, from
``cab_top_func_SS.lib`` to ``cab_top_capture_FF.lib``, and each holds the
cell ``cab_top``. Bind the model of the mode and corner that you analyse.
A timer that takes one model per corner for every mode needs a run per
mode. The models hold the arcs at the block's pins and no power data.
The mode's case analysis holds ``test_mode``, ``scan_en`` and, outside
shift, ``scan_mask_en``, so these pins have no arc.

In the shift models the five group clocks are folded into ``clk``. Every
group edge falls on an edge of the 2 ns test clock, so each arc holds its
group's own latency and is checked against the nearest ``clk`` edge, as
the signed-off constraints check it.

The models were written with the edge that a BUFx4 makes at each input,
but without its delay, so your timer adds the delay of your own driver.
Delay arcs hold the corner's own delays without derates, and your timer
derates them early and late, with an early arc beside each output arc.
Setup and hold arcs hold the block's own derates (late data against an
early clock, 5% and 10% on the SRAMs), because a timer derates no check
arc. Do not derate them again with ``-cell_check``.

The partition's models come from the layout flow and time the functional
and scan paths at the core clock.

The models and constraints of the 1 GHz grade are written at its
1.000 ns core clock. The grade's constraints take that period from
``CORE_PERIOD_PS=1000``, which the headers of the grade's constraint
files and of its top's models name. The shift test clock stays at 2 ns
and the register port at 10 ns.

Each model was compared with flat timing of both netlists with the same
parasitics and the signed-off constraints of its mode. Both sides gave
every port a zero budget on its clock, without uncertainty, and the
signed-off driving cell and load. For an input the figure is the setup or
hold that the pin needs around the edge at the clock pin, for an output
the arrival after that edge. The worst figure of each group in func for
release 1.0, in ps, model against flat:

============= ====== ============= ============= =============
Ports         Figure SS            TT            FF
============= ====== ============= ============= =============
``evt_*``     setup  12.7 / 13.0   -22.2 / -22.6 -39.3 / -39.9
``evt_*``     hold   296.8 / 297.9 239.5 / 240.5 207.2 / 207.9
``msg_ready`` setup  -46.7 / -44.9 -52.7 / -51.6 -56.0 / -55.2
``msg_ready`` hold   258.1 / 258.4 213.6 / 213.7 190.2 / 190.3
``reg_*``     setup  354.7 / 357.0 234.9 / 237.0 169.5 / 171.0
``reg_*``     hold   -27.2 / -27.9 -1.0 / -2.0   14.6 / 13.6
``scan_in``   setup  99.4 / 101.2  47.1 / 47.0   21.8 / 21.1
``scan_in``   hold   220.8 / 221.6 178.2 / 179.4 158.6 / 160.9
``msg_*``     output 764.4 / 764.7 561.7 / 562.0 448.5 / 448.8
``reg_*``     output 497.1 / 497.2 345.4 / 345.3 261.9 / 261.4
============= ====== ============= ============= =============

The ``reg_*`` figures are against ``rclk``, the others against ``clk``.
At every port of every mode and corner the model and flat timing agree
within 7.3 ps (``scan_in[1]`` setup in shift at FF, where the model is the
more pessimistic). The build fails where they differ by more than 10 ps.
What the models leave out:

- Their setup and hold arcs are single values. A driver with a much slower
  edge than a BUFx4 lengthens the input paths beyond what the model
  gives.
- The reset pins (``rst_n``, ``rrst_n``) have setup arcs to their
  clocks. The constraints bound them by a path delay of one core period
  instead, which was not compared.
- In func, ``scan_out[4]`` also has an arc from ``rclk``, through a chain
  end in the register port. The constraints declare that path false,
  since no data crosses there outside shift.

The models of release 1.0 as first handed over were written without
these corrections. Their setup and hold arcs were up to 41 ps smaller
than flat timing at SS, and their output arcs up to 11 ps early. Take the
rebuilt 1.0 models in their place.

The kit has one RC extraction set, so one SPEF serves the slow and the
fast corner. The SRAMs' timing views are typical only, and sign-off
derates paths through them by 10%. Every figure that rests on an SRAM's
timing or power (the read paths' slack, the SRAMs' share of power and IR
drop) is therefore an estimate.
