Spare cells in the 1 GHz grade
==============================

Release 1.3 adds spare cells to both levels of the 1 GHz grade, so that a
late function fix can be made in metal alone. This record gives the trial
of the first such change on the release 1.2 top, the cluster plan that
came from it, and the closure of the base with the spares against
release 1.2. The change itself is in ``metal-eco.rst``.

Trial on the release 1.2 top
----------------------------

The change request makes ``STATUS[4]`` the cause of the last refused
``BASE`` write: 1 if its word was above 16128. It needs one flop loaded on
``base_refused``, the range compare and one term in ``STATUS``'s read
data. The trial ran ``flow/cab_top_1g_eco/find_taps.py`` on the routed
release 1.2 top (release run of commit cde10da). The script simulates the
netlist's logic between registers with 2 sets of 8,192 biased vectors
against ``cab_regs``' function and finds the nets that carry each signal
or its complement. Register taps must trace back to their register
through buffers and inverters, and the compare's parts are proven over
every value of the bits that they read.

The synthesized compare is not a net of its own, but three of its terms
are:

========================================== ========= ============ ==================
Signal                                     Net       Polarity     Driver, place (um)
========================================== ========= ============ ==================
``base_refused``                           _09804_   complement   OR2, 43.9 130.5
``status_select``                          _06671_   complement   OR2, 43.7 144.0
read data bit 4 into ``ack_rdata[4]``      _06805_   true         INV, 40.6 155.4
core reset ``rst``                         net3147   complement   buffer, 34.9 158.6
any of write data bits 31 to 20 set        _07177_   complement   AND5, 40.3 130.3
any of bits 19 to 16 set                   _07178_   complement   AND4, 32.8 102.5
bits 13 to 8 all set and any of 7 to 0     _07183_   complement   OR3, 42.0 102.7
each ``access_wdata`` bit                  register  complement   register
each ``access_wdata`` bit                  inverter  true         INV
========================================== ========= ============ ==================

No net of ``base_refused`` or ``status_select`` has the true polarity.
With these taps the change needs 8 gates and a flop:

=============================================== ========== ==========
Design                                          Cells      Clusters
=============================================== ========== ==========
Compare terms tapped (the change as made)       8 + flop   1
Compare from the register bits, 4-input gates   20 + flop  5
Compare from the register bits, 3-input gates   28 + flop  5
=============================================== ========== ==========

Every design was checked by the same simulation, including the
acknowledge register after the read bit is spliced. The tapped design
uses a NAND4 as NAND3, a NOR4 as NOR3, two NOR2, a NAND2, an AO22, an
inverter and an XOR2. The XOR adds the new bit to the old one, which is 0
whenever ``STATUS`` is read. Should a later base lose the compare's
terms, the change falls back on the register bits, which take five
clusters' worth of 4-input gates, so the mix keeps NAND4 and NOR4 rather
than the 3-input gates.

The taps lie in the register block's column of the west side, the 22 um
channel at x 25.9 to 48.0 um between the two order-table SRAMs, over y
100 to 185 um, with the write data registers at y 94.6 to 131.6 um. One
cluster at the best point (34, 131) leaves the longest new connection at
30.7 um, two clusters 20 um apart 20.7 um. A column of clusters in that
channel at a 15 um pitch keeps it at or under 30 um for any offset of the
column, and at 10 um under 26 um. A plain 40 um grid over the die does
badly there: its nodes fall on the SRAMs and are dropped, and the channel
can be left without a cluster.

The test of the tap finder's failure replaced the OR2 that drives
``base_refused`` by an AND2 in a copy of the netlist
(``tests/cases/find_taps_refusal_and.sed``); the finder stopped with
``base_refused: no net of the refused cone carries it in either
polarity``, as ``make taps-fault-cab_top_1g_eco`` now checks.

Cluster plan
------------

A cluster holds the plan's mix in three rows of 2.7 um: two ``SDFHx1``;
a NAND4, a NOR4, an AO22 and an XOR2; two NAND2, two NOR2, two inverters, a
buffer and the tie cells. It is 15 cells and 2.04 um2 in RVT, which both
levels use most. Three rows keep it within the top's narrow channels.

``flow/spares.tcl`` places the clusters after the first global placement:

- one on each node of a grid of at most 40 um over the core that lies
  within 10 um of free rows,
- at the top, a column over the cells of ``u_reg_core`` at 15 um, the
  trial's pitch (``spare_dense_cells``),
- then one beside the row point farthest from any cluster, until every
  row lies within 36 um, which leaves 4 um for the cell's own size and
  the sampling of the rows.

The first top was built with the column at 20 um, which gave four
clusters from y 107 to 164 um; the 20-gate design then had a connection
of 110 um. At 15 um the column has six clusters, at y 104.4 to 167.5 um,
and the same design's longest connection was 52 um. The tapped design
reaches at most 45.4 um (``metal-eco.rst``).

Closure of the base
-------------------

Both levels were built again from their synthesis with the spares
(commits 63a40e5 to 69f77a9), and closed at 1.000 ns with no other
change. Sign-off passed every check at both levels but two that wait on
the record: ``record``, whose rows are release 1.2's, and at the top
``levels``, which reads the partition's verdict. Figures of sign-off
(release 1.2: its release run; release 1.3: runs of commit 69f77a9's
layouts):

===================================== =============== ===============
Partition ``cab_part_1g``             Release 1.2     Release 1.3 base
===================================== =============== ===============
Setup, hold (sign-off)                +10.3, +10.5 ps +42.7, +9.7 ps
Cell area (spares in it)              3,231.8 um2     3,193.1 um2 (26.5)
Utilization                           53.3%           53.1%
Wire length                           159,343 um      163,389 um
Power at 1.0 times the workload       23.31 mW        23.22 mW
IR drop (sign-off)                    0.23%           0.23%
Spare clusters, cells                 none            13, 195
Farthest cell from a cluster          -               34.0 um
===================================== =============== ===============

===================================== =============== ===============
Top ``cab_top_1g``                    Release 1.2     Release 1.3 base
===================================== =============== ===============
Setup, hold (sign-off)                +13.2, +16.4 ps +24.3, +17.6 ps
Cell area (spares in it)              3,386.2 um2     3,600.3 um2 (85.7)
Wire length                           227,631 um      239,160 um
Power at 1.0 times the workload       117.29 mW       117.18 mW
IR drop (sign-off)                    1.12%           1.11%
Mean clock arrival SS, TT, FF         416.7, 315.4,   425.5, 323.7,
                                      258.6 ps        266.9 ps
Flat setup (SS), hold (FF)            +4.3, +10.7 ps  +28.9, +10.1 ps
Insertion, skew (SS)                  457.9, 72.7 ps  472.4, 70.3 ps
Shift group edges, SS and FF          56.8, 31.5 ps   59.4, 35.2 ps
Shift cycles a load                   361 + 4         367 + 4
Spare clusters, cells                 none            42, 630
Farthest cell from a cluster          -               37.9 um
Exceptions, excepted endpoints        19, 236         20, 240
===================================== =============== ===============

The spare check on the routed levels (``make check-spares-<level>``)::

  check_spares: PASS clusters: 13 clusters, 26.5 um2 of spare cells
  check_spares: PASS reach: 21841 cells, farthest PHY_EDGE_ROW_123_1_Left_1248 at 34.0 um from a cluster, limit 40.0 um
  check_spares: PASS clusters: 42 clusters, 85.7 um2 of spare cells
  check_spares: PASS reach: 28487 cells, farthest PHY_EDGE_ROW_839_1_Left_1823 at 37.9 um from a cluster, limit 40.0 um

and its failure run, with the partition's corner cluster removed::

  check_spares: FAIL reach: 20676 cells, farthest PHY_EDGE_ROW_0_Left_1126 at 67.2 um from a cluster, limit 40.0 um

The top's standard cells lie in a thin frame of west column, spine and
east column around the four partitions, so it takes 42 clusters where
its area alone would take about 15. Ten of them were added for reach.

The spare flops sit on the clock tree in the base, so the tree grew by 84
sinks at the top and 26 in the partition. The mean arrival at the top's
port registers moved 8 to 9 ps later, within the block's own timing, and
the hand-off's constraints state the new arrivals. Setup improved at
both levels, with a new placement of the same netlists; the records give
no cause beyond that.

The top's constraints did not change, yet sign-off counts one exception
more. ``constraints/cab_top.sdc`` sets its false path from ``rclk`` to
``scan_out`` only when a chain ends on a register-port flop. At release
1.2 every chain of the grade's top ended on a core flop; with the spare
flops in the segments, the stitching ends chain (0, 6) on
``u_reg_port/req_addr[6]`` and chain (2, 0) on ``u_reg_port/req_wdata[29]``
(``doc/scan-1.3/cab_top_segments.txt``), so the false path applies, as it
does at the 850 MHz top (20 exceptions there since release 1.0). The
excepted endpoints rose from 236 to 240 in the same change.

What failed or stays open
-------------------------

- The spare placer first put a cluster across a tap cell where a free
  span was shorter than the cluster (detailed placement stopped on the
  overlap); it now takes only spans that hold the whole cluster.
- A first top run of sign-off read a partition report that another run
  was writing and failed ``power`` and ``ir``; sign-off of a top now
  follows its partition's in ``make signoff``, as before.
- ``record`` failed on the grade's configurations until their new
  figures were recorded (99f2baa); it passed at all six configurations in
  the release run of 5ab2455 (``release-1.3.rst``).
