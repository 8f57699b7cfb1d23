First placement
===============

Both levels were floorplanned from the data flow and placed from the first
netlists, the top with the partition's abstract and timing views written
from its placement. Timing is at the slow corner with ideal clocks and
estimated wires.

Result
------

The partition met with 26 ps to spare at 51.9% utilization on a die of
173.66 x 102.06 um. The top missed by 456 ps (TNS -38.8 ns). Its worst
paths crossed the die in one cycle::

  u_egress/read_result[76] -> u_egress/compare_value[77]   -425 ps
  u_reg_port/req_addr[1]   -> u_regs/base[181]              -99 ps
  u_dispatch/read_pointer  -> u_ingress/held[2]            -364 ps
  u_order_table/resting_instr -> u_dispatch/inflight[19]    -47 ps

Each path started or ended in a unit that the floorplan puts far from the
other. The collar bases sit in ``u_regs`` in the west column and the
egress compare in the east, the register-port flops share the core clock
with ``u_regs`` in capture mode, and the dispatch, ingress and egress
counters exchange pulses along the spine. Slews of 150 to 340 ps on the
long nets confirmed wire, not logic, as the cause.

Fixes
-----

All in the RTL (commit aec0137), each adding a cycle only where a window
is already conservative:

- The egress keeps a copy of the collar bases, one cycle behind the
  registers, and selects the base at its read stage. A base write is
  refused while the instrument has an event in flight, so the copy is never
  stale for a result.
- The register core captures the request fields before decoding them.
- The base-write refusal reads a registered busy vector.
- The in-flight counts take registered start and finish pulses.
- The ingress counts the dispatch release one cycle late.

The placement stage also gained setup repair before legalization, and the
flow constraints bound ``scan_en`` and ``scan_mask_en`` by one shift-group
period, since the test procedure changes them only with the clock stopped.

Before and after
----------------

========  ===========  =======  =========  =============
Level     Run          WNS      TNS        Worst hold
========  ===========  =======  =========  =============
cab_top   first        -456 ps  -38.8 ns   +5 ps
cab_top   6e9be91      -1 ps    -1 ps      +11 ps
cab_part  first        +26 ps   0          +22 ps
cab_part  6e9be91      0        0          -4 ps
========  ===========  =======  =========  =============

The runs at 6e9be91 include scan stitching. Both levels are within the
5% (59 ps) of the period that placement aims for. The partition's utilization is
52.2% on a die of 174.53 x 102.60 um (core 17,313 um2), with SLVT at 2.6%
of cells, and the top's die is 457.92 x 228.96 um with a 5.62 um channel
between the partition pairs.

Not checked
-----------

Clocks are ideal. The partition's -4 ps hold is a scan input into a scan
flop, which hold repair after the clock tree takes up. Insertion, skew,
routing and extracted parasitics come with the next stages.
