Top testbench at other clock periods
====================================

The 1 GHz grade runs the release 1.1 top testbench, with the republish
patch, at ``+period_ns=1.0``. Its run ``+test=collar,republish_collar``
failed there with seed 1, while it passed at 1.176, 1.1 and 0.95 ns.
This record gives the cause, the fix in ``eco/republish-bench.patch``
and the runs at five clock periods with three seeds. The RTL, the model
and the release 1.0 testbench are unchanged. Release 1.3 then fixed the
one run that still failed, in the latency test that every release
shares, and ran the grade and its metal-only change the same way (the
sections Latency count and Release 1.3).

Failing runs
------------

The test ``republish_collar`` checks that a ``BASE`` write is refused
while the last cancel of instrument 5 waits behind ``msg_ready`` low, in
two variants. Before the check, adds of instrument 14 (and 13 in the
second variant) fill the message register and its spare, so that the
result of the cancel must wait in the result queue. At 1.000 ns the
simulator reported::

  ERROR cycle 23995: cancel of instrument 5 made no waiting message
  ERROR cycle 25477: setup: the adds made the wrong number of messages

and at 1.05 ns::

  ERROR cycle 23394: setup: the adds made the wrong number of messages
  ERROR cycle 23832: register 0x015 read 0x00000bb8, expected 0x00000dac
  ERROR cycle 23917: register 0x029 read 0x00000000, expected 0x00000001

Cause
-----

The test's setup assumed an order table and books that the random
traffic before it does not leave. The driver draws a random number in
every idle core cycle, and a register access lasts a fixed time on
``rclk``, which is a different number of core cycles at each period. The
same seed therefore gives different traffic at each period, and the
failures moved with the period and the seed.

Two faults of the setup showed. A copy of the testbench that printed the
model's order table and books at each step of the test gave the
evidence.

- At 1.000 ns, order id 970 rested as a bid of instrument 9 (quantity
  700,920) from the traffic. The add of id 970 to instrument 5 was
  rejected as an add to a used id, and the cancel of id 970 then removed
  instrument 9's bid. Instrument 5 got no result, and the model owed it
  only the republish.
- An add that must fill the message register can leave the result
  unchanged. At 1.05 ns instrument 14 held asks of 310 and 1,877 at
  offsets 6 and 14 and a bid of 1,778 at offset 82, so the crossing stayed
  at offset 14. The new ask at offset 30 lies above it and made no
  message. The republish then took the message register and the cancel's
  result the spare, so the cancel was compared and no longer in flight.
  The design accepted the ``BASE[5]`` write, as the specification
  gives once the in-flight count falls one cycle after the compare,
  while the bench expected it to be refused. The read-back and ``REFUSED`` errors follow from this. At
  1.000 ns the second variant failed the same way on instrument 13.

The design behaved as the specification says in every failing run, and
the model matched every message.

Fix
---

The bench patch adds a task ``free_ids`` that cancels the resting orders
on a range of order ids. At the start of each variant the test now frees
ids 970 to 976 and empties the books of instruments 5, 13 and 14. An ask
added to an empty book always changes the imbalance, so each add makes
exactly one message. The first part of the test, which uses ids 962 and
963 after random traffic, frees them too. No check was removed or
changed. The patch still applies with no fuzz after the RTL patch.

Results
-------

Each line of the patched ``design.json`` was run with the bench binary
that ``make TOP_LEVEL=cab_top_eco bench`` builds, with its own ``+seed``
removed and ``+seed=S +period_ns=P`` added, for seeds 1, 2 and 3 and the
five periods below. That is 180 runs. Each cell gives seeds 1, 2 and 3,
where P is BENCH PASS and F is BENCH FAIL.

=================================================  ========  ========  ========  ========  ========
Run                                                0.95 ns   1.000 ns  1.05 ns   1.1 ns    1.176 ns
=================================================  ========  ========  ========  ========  ========
``workload``                                       P P P     P P P     P P P     P P P     P P P
``single,republish_single``                        P P P     P P P     P P P     P P P     P P P
``latency,republish_idle``                         P P P     P P P     P F P     P P P     P P P
``hazards,republish_offsets``                      P P P     P P P     P P P     P P P     P P P
``collar,republish_collar``                        P P P     P P P     P P P     P P P     P P P
``rejects``                                        P P P     P P P     P P P     P P P     P P P
``regs``                                           P P P     P P P     P P P     P P P     P P P
``backpressure,republish_stall``                   P P P     P P P     P P P     P P P     P P P
``resets,republish_resets``                        P P P     P P P     P P P     P P P     P P P
``sweep``                                          P P P     P P P     P P P     P P P     P P P
``random,republish_spread``                        P P P     P P P     P P P     P P P     P P P
``random,republish_ageing +mode=capture``          P P P     P P P     P P P     P P P     P P P
=================================================  ========  ========  ========  ========  ========

Before the fix the same 180 runs gave 7 failures. After it they give 1.

====================================  ======================================  ==============
Run, seed, period                     Before the fix                          After the fix
====================================  ======================================  ==============
``collar,republish_collar`` 1, 1.0    no waiting message, wrong add count     BENCH PASS
``collar,republish_collar`` 1, 1.05   wrong add count, 0x015 and 0x029        BENCH PASS
``collar,republish_collar`` 3, 1.05   wrong add count                         BENCH PASS
``collar,republish_collar`` 2, 1.1    wrong add count                         BENCH PASS
``collar,republish_collar`` 3, 1.1    wrong add count, 0x015 and 0x029        BENCH PASS
``collar,republish_collar`` 2, 1.176  wrong add count, 0x015 and 0x029        BENCH PASS
``latency,republish_idle`` 2, 1.05    47 isolated events made a message       unchanged
====================================  ======================================  ==============

At 1.176 ns with the plusargs of ``design.json`` (``make
TOP_LEVEL=cab_top_eco bench``), all 12 runs passed before and after the
fix, with the same figures:

==============================================  ======  =====
Figure                                          Before  After
==============================================  ======  =====
``spread_cycles_per_event``                     2.000   2.000
``single_cycles_per_event``                     3.000   3.000
``latency_max_cycles``                          28      28
``republish_wait_max_slots``                    17      17
``republish_result_extra_wait_max_cycles``      2       2
==============================================  ======  =====

The 15 runs of each line gave these same five figures at every period
and seed.

Latency count
-------------

The run ``latency,republish_idle`` failed with seed 2 at 1.05 ns::

  ERROR cycle 16554: only 47 isolated events made a message

The check lies in the ``latency`` test of the top testbench, which
releases 1.0 to 1.3 share. It drew 96 random isolated events and required
48 of them to make a message. Many such events leave the result as it is
(a second lone bid, or a bid below the collar), so the count depended on
the draw, and the draw moves with the period as described above. The
release 1.0 testbench alone failed the same way at the same cycle.

The test now tries each drawn event on a copy of the model and sends it
only if it changes its instrument's result, so every isolated event
makes a message, and it requires all 96. Each message is still checked
against the model and for exactly 28 cycles of latency. No other test
changed. The republish bench patch still applies with no fuzz, with its
last two hunks 19 lines further down.

The ``latency`` run of the release 1.0 testbench, at the 15 pairs of
period and seed:

======================  ==============  ===============
Testbench               Messages        Runs passed
======================  ==============  ===============
Before the fix          47 to 67        14 of 15
After the fix           96              15 of 15
======================  ==============  ===============

``make bench`` of release 1.0 (seed 1, 1.176 ns) gave the same figures
before and after the change, and every log but the latency run's is
unchanged apart from the simulator's timing lines. The latency run took
96 messages instead of 56.

=============================  ======  =====
Figure                         Before  After
=============================  ======  =====
``spread_cycles_per_event``    2.000   2.000
``single_cycles_per_event``    3.000   3.000
``latency_max_cycles``         28      28
=============================  ======  =====

Release 1.3
-----------

The grade's copy and the copy of the changed 1 GHz top
(``cab_top_1g_eco``, with ``eco/refusal-cause-rtl.patch`` and
``eco/refusal-cause-bench.patch``) were run in the same way, with the
testbench change above: 180 runs each. The changed top's bench adds the
test ``refusal`` (the cause of a refused ``BASE`` write in ``STATUS[4]``)
to the line ``regs``. Each cell gives seeds 1, 2 and 3 of the grade's
copy and then of the changed top.

=================================================  ===========  ===========  ===========  ===========  ===========
Run                                                0.95 ns      1.000 ns     1.05 ns      1.1 ns       1.176 ns
=================================================  ===========  ===========  ===========  ===========  ===========
``workload``                                       PPP PPP      PPP PPP      PPP PPP      PPP PPP      PPP PPP
``single,republish_single``                        PPP PPP      PPP PPP      PPP PPP      PPP PPP      PPP PPP
``latency,republish_idle``                         PPP PPP      PPP PPP      PPP PPP      PPP PPP      PPP PPP
``hazards,republish_offsets``                      PPP PPP      PPP PPP      PPP PPP      PPP PPP      PPP PPP
``collar,republish_collar``                        PPP PPP      PPP PPP      PPP PPP      PPP PPP      PPP PPP
``rejects``                                        PPP PPP      PPP PPP      PPP PPP      PPP PPP      PPP PPP
``regs`` (changed top: ``regs,refusal``)           PPP PPP      PPP PPP      PPP PPP      PPP PPP      PPP PPP
``backpressure,republish_stall``                   PPP PPP      PPP PPP      PPP PPP      PPP PPP      PPP PPP
``resets,republish_resets``                        PPP PPP      PPP PPP      PPP PPP      PPP PPP      PPP PPP
``sweep``                                          PPP PPP      PPP PPP      PPP PPP      PPP PPP      PPP PPP
``random,republish_spread``                        PPP PPP      PPP PPP      PPP PPP      PPP PPP      PPP PPP
``random,republish_ageing +mode=capture``          PPP PPP      PPP PPP      PPP PPP      PPP PPP      PPP PPP
=================================================  ===========  ===========  ===========  ===========  ===========

All 360 runs passed. Every run printed the same five figures as in
release 1.2 (2.000, 3.000, 28, 17 and 2).

Reset-entry mend
----------------

The mend of ``runs/reset-entry.rst`` added parts to the ``resets`` test
(random reset phases, reads cut by a port reset, writes held across a
core reset) and the test ``republish_held`` to the republish bench. The
four tops' benches, built from the sources of commit dd67627, were run in
the same way, with both ``+seed`` and ``+period_ns`` taken out of each
line of the design file (the grade's lines carry ``+period_ns=1.0``,
which would win over a later one). That is 12 lines, 5 periods and 3
seeds, 180 runs for each top.

=========================  ======================  ========================
Top                        Runs passed             Figures at every run
=========================  ======================  ========================
``cab_top`` (1.0)          180 of 180              2.000, 3.000, 28
``cab_top_eco`` (1.1)      180 of 180              2.000, 3.000, 28, 17, 2
``cab_top_1g`` (1.3)       180 of 180              2.000, 3.000, 28, 17, 2
``cab_top_1g_eco`` (1.3)   180 of 180              2.000, 3.000, 28, 17, 2
=========================  ======================  ========================

A first pass of the grade's two tops kept the lines' ``+period_ns=1.0``,
so its 360 runs all ran at 1.000 ns (all passed). They were run again
as above.

Not checked
-----------

- The benches were run on the RTL only, not on netlists.
- Periods other than the five above and seeds other than 1 to 3 were not
  run.
- ``republish_stall`` also adds orders on fixed ids (1100 to 1111) after
  random traffic. No check there depends on those adds being accepted,
  so it was left as it is.
