Flat timing across the hierarchy
================================

``make flat-timing`` times the routed top with the partition's netlist
linked into all four instances and each level's parasitics read by path.
It runs each mode at SS and FF, one corner a session, and reports the
targets that sign-off does not measure through the hierarchy: clock
insertion and skew over every register and SRAM clock pin, the offsets
between the shift groups' edges, and the message outputs' slack against
the tree's real latency.

First run
---------

The first run, on the layout of commit 475f608 before the last clock
change, passed every target but skew::

  insertion_ps  492.4 at u_egress/compare_value[68]/CLK
  skew_ps       135.4 from u_publish_b/u_macro/clk to u_egress/compare_value[68]/CLK
  skew_without_srams_ps  83.0

The clock tree hangs each SRAM's clock a few levels above the registers'
leaves, so that its read paths start early. At the top two levels put the
publish macros 135 ps before the latest egress flop. One level up
(commit b1fe607) brings them to 97 ps. The partitions keep two levels,
since their SRAM read paths set the partition's worst setup slack
(+32.7 ps at SS).

Result
------

The run on the layout of commit b1fe607, which sign-off passed, met every
target, and the run at commit 1c9640d on the same layout rebuilt by
``make signoff`` gave the same figures. Figures are in picoseconds.

=========  ======  =====  =========  =====  ===============  ==============  ==============
Mode       Corner  Setup  Hold       Inser-  Skew (registers  Message setup   Shift group
                                     tion   only)            and hold        edges apart
=========  ======  =====  =========  =====  ===============  ==============  ==============
func       SS      32.7   27.3       474.0  97.0 (65.6)      242.6, 139.1
func       FF      307.2  10.0       293.4  55.9 (40.0)      381.7, 64.2
shift      SS      418.0  19.0       474.0  97.0 (65.6)                      1,933 to 2,082
shift      FF      757.2  2.6        293.4  55.9 (40.0)                      1,960 to 2,043
capture    SS      32.7   19.0       474.0  97.0 (65.6)      244.0, 140.4
capture    FF      307.6  2.6        293.4  55.9 (40.0)      381.3, 63.7
=========  ======  =====  =========  =====  ===============  ==============  ==============

Limits: insertion 600, skew 100, group edges 2,000 apart within 150. The
worst setup path runs from ``u_part1/u_level3_bid/u_macro`` to the bank's
read register, and the worst hold path in shift and capture from
``u_reg_port/req_wdata[9]`` to ``u_ingress/event_word[48]`` on a chain
link. Sign-off, which reads the partitions through their timing views,
gave 3.9 ps of hold on the same path.

Read-hold layout and SRAM taps
------------------------------

The layout of the read-hold RTL (commit 8d0d97d) failed skew at SS::

  skew_ps                      100.5 from u_publish_b/u_macro/clk to u_publish_a/u_macro/clk
  skew_without_srams_ps        49.0

The two publish macros sit side by side but hung on leaves at different
depths of the tree, one level above each, so one came after every register
and its twin 100 ps earlier. A tap chosen as the earliest nearby
register's arrival put ``u_publish_b`` 130 ps before the latest register.
Commit bca6123 gives each top SRAM the height above its register's leaf
(0 to 3) whose slow arrival at the clock-tree stage comes nearest the mean
arrival of the registers that shared its clock. Skew fell to 70.5 ps
(44.7 ps among registers) and insertion to 463.7 ps.

Release
-------

The release run (``make signoff`` at commit 84eb69c, layout of the
strengthened grid) met every target. Figures are in picoseconds.

=========  ======  =====  ====  =====  ===============  ==============  ==============
Mode       Corner  Setup  Hold  Inser-  Skew (registers  Message setup   Shift group
                                tion   only)            and hold        edges apart
=========  ======  =====  ====  =====  ===============  ==============  ==============
func       SS      26.5   27.3  464.9  85.3 (59.8)      212.2, 127.3
func       FF      288.4  9.4   287.3  44.2 (35.7)      363.7, 57.5
shift      SS      370.2  27.3  464.9  85.3 (59.8)                      1,920 to 2,070
shift      FF      731.5  9.4   287.3  44.2 (35.7)                      1,957 to 2,038
capture    SS      26.5   27.3  464.9  85.3 (59.8)      211.5, 126.4
capture    FF      288.8  9.4   287.3  44.2 (35.7)      363.2, 57.0
=========  ======  =====  ====  =====  ===============  ==============  ==============

The worst setup path now runs inside a partition, from
``u_part2/u_root/snapshot[64]`` to the root step's sum register, 6.2 ps
less than before the read hold, whose placement moved the partition's
logic. The worst hold path is the bank's changed-field register feeding
itself at FF. The denser top grid moved skew from 70.5 to 85.3 ps, still
11.7 ps under the first run's 97.0 ps, and the largest shift-edge
departure from 69.4 to 80.5 ps at SS.

Notes
-----

The kit's clock gate passes its rising edge only through an arc without a
condition, which the timer drops once a mode holds the gate's enable at 1.
The script sets every gate's enables to unknown before reading the
constraints, so the registers behind the five group gates in func and
capture, and behind the functional gates in shift, are timed. No gate is
held closed by a mode. The read hold closes the SRAM read registers'
gates only through a flop, which the timer treats as any enable. The kit has one RC set, so both corners read
the same parasitics. The ``rclk`` registers are left out of insertion and
skew, which concern the core clock.
