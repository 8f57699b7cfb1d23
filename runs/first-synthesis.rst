First synthesis
===============

Both levels were synthesized at full size from the first integrated RTL,
with ``INSTR_PER_PART`` at 4, against the slow-corner libraries (LVT, RVT
and SLVT), with every register kept and the scan flops left to the scan
swap. The requirements plan about 24,000 cells for the partition and
14,000 for the top, and accept 2 to 4 instruments per partition.

Counts
------

=========================  ==========  ==========
Figure                     cab_part    cab_top
=========================  ==========  ==========
Standard cells             15,740      14,661
Registers                  4,301       4,263
Clock gates                67          46
SLVT share                 8.8%        1.1%
Worst slack, ideal clocks  -126 ps     -39 ps
=========================  ==========  ==========

The partition's worst path ran from a level-3 read-data register through
the leaf's prefix sums. The top's ran from the egress clearing state into
the result queue count.

Decision
--------

Synthesis of copies of the package gave 15.0k cells at 3 instruments per
partition and 14.5k at 2. The root words are the only part that scales with
the instrument count, so every setting lies below 24,000 and 4 comes
nearest. ``INSTR_PER_PART`` stays 4, which gives the planned 16 instruments.
The partition lies 34% under the plan and the top 5% over it.

After the fixes of the first placement and the removal of the partition's
dead root fields (commit 44ddb2d), synthesis gives 15,781 standard cells
(4,402 flops, 63 clock gates) for the partition and 15,139 (4,596 flops,
46 clock gates) for the top, with SLVT at 7.0% and 0.8%.

Not checked
-----------

The counts come from synthesis alone. Placement, the clock tree and repair
add buffers, and the figures at the routed layout are still to come.
