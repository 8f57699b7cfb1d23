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
mean register arrival, at each corner. The clock tree run reports that
arrival per corner with the timing views. Until that run it is an
estimate of about 500 ps. The register port's neighbour receives ``rclk``
the same way, and its budget leaves ample room.


Resets
------

Both resets are asynchronous at the pins and act synchronously inside, so
their clocks must run while they are low.

========== ============== ===================================================
Reset      Minimum low    After the release
========== ============== ===================================================
``rst_n``  8 ``clk``      The block clears its memories for a little over
           cycles         2048 ``clk`` cycles. ``evt_ready`` stays low and
                          register accesses wait until then.
``rrst_n`` 4 ``rclk``     The register port can take a new request at the
           cycles         fourth or fifth ``rclk`` edge after the release,
                          once the core has dropped the acknowledge of any
                          earlier request.
========== ============== ===================================================

You may assert either reset alone or both together. After a core reset,
every counter, ``ENABLE`` and every ``BASE`` are 0 and the scan masks
observe nothing. Software must write the collar bases and then the
enables before events are sent.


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
clock. The masks hold through capture and later loads until ``scan_mask_en``
rises again or the core is reset.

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
                                    order and the 69 flops on no chain
=================================== =================================================

Every chain flop inverts the bit that it passes on, because the scan
cells have only an inverted output. A chain whose parity is 1 delivers
every bit inverted at the compactor, so take the parity into account
when you form the load and the expected response. The shift length of
a load is given in the `Specification <spec.rst>`_, section Scan
description.


Outline
-------

The block is a 2:1 rectangle of 457.92 x 228.96 um at the
placement (run record ``runs/first-placement.rst``). That figure was
measured before routing and is an estimate of the final outline. The
hand-off abstract gives the final one.


Power
-----

The block's supplies are ``VDD`` and ``VSS``. The top carries a mesh on M8
and M9 under bumps at a 50 um pitch that cover the outline, alternating
``VDD`` and ``VSS``. Connect every bump site of the outline. The block
routes no signal above M7. The static IR-drop limit of 3% per rail covers
the block from its bumps down, so the drop of the package and bumps is
counted outside it.


Hand-off views
--------------

``make views`` builds the hand-off views of both levels from a clean
checkout into ``build/<level>/views/``.

=============== =============================== =====================================
View            Files                           Use
=============== =============================== =====================================
Layout          ``<level>.gds``                 the top's includes the partitions
Abstract        ``<level>.lef``                 placement and routing of the block
Timing model    ``<level>_<corner>.lib``        SS and FF, functional mode
Netlist         ``<level>.v``                   final netlist with scan
Parasitics      ``<level>_<corner>.spef``       SS and FF
Constraints     ``<level>_<mode>.sdc``          func, capture and shift
=============== =============================== =====================================

The partition's abstract and timing models are also what the top is built
with. The scan description and the IR-drop results are delivered with the
views.
