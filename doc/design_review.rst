Luino-CAB design review
=======================

Before any design work, the plan was checked against the requirements by
working concrete cases through it step by step: ordinary operation,
limits, errors and mode changes, and the budgets across boundaries and
corners. Each row below
is a fault that was shown with a failing case, the fix now in the
`Specification <spec.rst>`_, and the test or run that covers it. The
testbench runs are named as the testbench names them (``make bench``).
The unit benches in ``tb/unit`` check the clock control and the scan
compactor (``make unit``), and ``make unit-faults`` shows that each of
them fails on a broken copy of its unit. The scan shift simulation
(``make shift-sim``) and flat timing across the hierarchy
(``make flat-timing``) run on the routed netlists, and their results are
in ``runs/first-signoff.rst`` and ``runs/flat-timing.rst``.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A credit taken at dispatch returns only after the result has crossed
       the partition, about 24 cycles. With 2 result credits per partition,
       one instrument runs at 12 cycles per event and an even spread at 3,
       against the required 4 and 2.
     - serious
     - A shared result queue of 16 entries sized to the dispatch loop, and
       a dispatch rule on its free entries.
     - testbench runs workload, single and backpressure
   * - 2
     - Nothing spaces the events of one partition. Instruments 0, 4, 8
       and 12 sent back to back arrive every 2 cycles against a 3-cycle
       issue slot, and the single input register is overwritten.
     - serious
     - A 4-entry input queue per partition, with a credit per entry held
       by dispatch.
     - testbench runs hazards, single and random
   * - 3
     - Orders outside the collar are dropped. With base 1000, an ask of 10
       at 1100 and a bid of 10 at 1300 give volume 0, where the bid at or
       above 1100 is 10 and the volume is 10.
     - serious
     - A bid above the collar counts at offset 255 and an ask below it at
       offset 0. A bid below or an ask above carries a change of 0.
     - testbench run collar
   * - 4
     - The publish store is read before the previous write lands. On one
       instrument, add an ask, add a bid, cancel the bid. The third result
       reads the row as the first left it, compares equal and sends
       nothing, so the crossed volume stays published.
     - serious
     - The store write follows its compare by one cycle, and a result
       that meets the previous write on the same instrument takes its
       data.
     - testbench runs hazards and single
   * - 5
     - A result does not say which of the partition's instruments it
       belongs to, so the egress can neither address the store nor fill
       the message's instrument.
     - minor
     - The result carries the local instrument (``res_instr``).
     - testbench run workload
   * - 6
     - A collar base changes while a result waits at the egress. With
       ``msg_ready`` low, the instrument's orders are cancelled, it is
       disabled and its base rewritten, and the waiting result is
       published against the new base.
     - serious
     - A ``BASE`` write is refused while the instrument is enabled, has
       resting orders or has an event in flight.
     - testbench run regs
   * - 7
     - The shift-group ring counter has no start phase. One capture pulse
       advances it, so the next load starts with group 1, the partitions
       shift before the top has taken their chain ends, and every chain
       loses a bit.
     - serious
     - The ring is held at the state that pulses group 0 first while
       ``scan_en`` is low, and it returns to one-hot from any state.
     - clock-control unit bench, and the shift simulation of the routed
       netlists, which enters shift after one and after two capture
       pulses and finds every chain whole
   * - 8
     - Broadcast puts the SRAM unknowns at the same chain places in all
       four copies. The 768 read-data flops per partition make chain c's
       compacted output unknown unless all four copies are masked, which
       blanks chain c everywhere.
     - serious
     - Flops that capture SRAM outputs are stitched into 3 X chains per
       partition and behind them in the top segments, and only those are
       masked in patterns that read the SRAMs.
     - shift simulation with unknown SRAM contents: after one capture
       pulse unknowns reach only the X chains. After two pulses 12 plain
       chains hold unknowns, one register stage further, which stays
       open (``signoff/pending``)
   * - 9
     - The cell ceilings are twice the estimates (48,000 and 28,000), so
       72,000 and 42,000 synthesized cells would not be caught at the
       planned sizes.
     - serious
     - None. The requirements give the sizes as estimates, and synthesis
       settings alone move the count by half. The ceiling catches gross
       growth, ``INSTR_PER_PART`` is chosen to come nearest 24,000, and
       the counts are reported against 24,000 and 14,000.
     - ``runs/first-synthesis.rst``
   * - 10
     - The latency table had no margin. Counting every register with
       slot alignment gave 32 to 33 cycles against 32.
     - minor
     - A store or partition with nothing pending starts at once, and the
       register-level table gives 28 cycles for an isolated event.
     - testbench run latency
   * - 11
     - The 690 um from the southwest clock pins to the far corner costs
       590 to 620 ps of insertion with RVT buffers, against 600 ps.
     - minor
     - LVT clock buffers on a trunk on M6 and M7.
     - flat timing: 474 ps of insertion at SS through the hierarchy
   * - 12
     - The margin of a shift crossing was overstated. ``u_part3`` launches
       8 ns after group 0 and the top captures at 10 ns, which leaves
       2 ns of setup, not 8.
     - minor
     - Wording corrected. The margin is positive at both corners.
     - flat timing in shift: setup slack 418 ps at SS and hold slack
       2.6 ps at FF, with group edges 1,933 to 2,082 ps apart

Further cases
-------------

A second reading of the plan found four more faults.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 13
     - The four partitions are identical and take identical loads, so a
       plain XOR of their chain c always gives 0 when they agree. A
       failure that all four share flips four bits and cancels.
     - serious
     - Fixed with a rotated compactor, in which channel c takes chain
       (c+p) mod 16 of partition p.
     - compactor unit bench, and the shift simulation, which observes one
       partition at a time and each chain alone through the compactor
   * - 14
     - The rule "stop while free entries are fewer than events in flight"
       lets dispatch go on with as many free entries as events in flight,
       which admits one result more than the queue holds.
     - serious
     - Fixed. Dispatch only while the free entries exceed the events in
       flight, counting the event being dispatched, so one entry always
       stays free.
     - testbench run backpressure, with ``msg_ready`` low until ingress
       stops
   * - 15
     - A clock insertion of about 500 ps uses up the message outputs'
       budget of 1176 - 640 - 35 = 501 ps, unless the receiver's clock is
       as late.
     - serious
     - Handled by counting the port budgets from the block's mean clock
       arrival, with the rule in the integration notes that the
       neighbours receive their clock at that arrival per corner.
     - flat timing after the top's tree: the message register launches
       at 440 ps against a mean arrival of 409 ps, with 243 ps of setup
       slack at SS
   * - 16
     - The scan ports are on divided clocks whose phase is not visible at
       the boundary, so the tester cannot tell when ``scan_in`` may change
       or ``scan_out`` is valid.
     - serious
     - Fixed with an output ``scan_phase`` that carries the ring's group 0
       phase. ``scan_in``, ``scan_out`` and ``scan_mask_en`` are specified
       against it.
     - clock-control unit bench, and the testbench's ``scan_phase`` check


Cases found by the shift simulation
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 17
     - The core reset synchronizer is a scan cell on a chain, so in test
       mode its output carries scan data. Each 1 shifted through it
       cleared the 64 compactor masks, and every unload through the
       compactor failed.
     - serious
     - Fixed. The masks take reset only while ``test_mode`` is low.
     - compactor unit bench, and the shift simulation's mask-hold check
   * - 18
     - After two capture pulses with unknown SRAM data, the unknowns
       captured by the X-chain flops at the first pulse reach 12 plain
       chains of every partition at the second, so two-pulse (at-speed)
       patterns must mask nearly every chain.
     - serious
     - Fixed. A read hold flag, set by every shift cycle and cleared only
       by a reset, closes the clock gates of every register that captures
       SRAM read data in a capture after a shift. The SRAM read paths are
       then observed by no logic pattern, as the specification states.
     - shift simulation with one and two capture pulses and unknown SRAM
       data, and its failure run with the partition's flag stuck clear


Cases found on the republish request
------------------------------------

The republish request of release 1.1 was checked in the same way,
against the requirements, the specification and the RTL of the parts
that it touches. Release 1.1 adds eight testbench tests for it:
``republish_idle``, ``republish_spread``, ``republish_single``,
``republish_offsets``, ``republish_stall``, ``republish_resets``,
``republish_collar`` and ``republish_ageing``. Each runs after one of the
release 1.0 tests in the same run, from a core reset, so the run count
stays at twelve. The ECO's netlist is proved equal to the patched
RTL by sign-off's ``rtl`` and ``equiv`` checks on ``cab_top_eco``, and
sign-off's ``gatesim`` check runs the republish runs on the ECO's final
netlist.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - A republish ends an in-flight count that it never started.
       Instrument 5 is idle with an in-flight count of 0. After a
       ``REPUBLISH`` write of 0x0020 the republish reaches the publish
       compare, which ends an in-flight count, and the count wraps to 31,
       so every later ``BASE[5]`` write is refused until a reset. If the
       instrument's last cancel is still in flight behind ``msg_ready``
       low, the count reaches 0 early, a base write is accepted, and the
       cancel's result is published with the new base.
     - serious
     - Fixed. A republish flag travels with the read and compare stages.
       A republish keeps their valid bits set, so the room rule counts
       it, but it neither reads the result queue nor ends an in-flight
       count (``publish_done`` pulses for results only).
     - testbench test ``republish_collar``, which republishes an idle
       instrument and then moves its collar, and republishes while the
       last cancel waits behind ``msg_ready`` low, where the base write
       must be refused and the message carry the old tick. The queue's
       and the in-flight counts are checked never to wrap
   * - 20
     - The ageing rule cannot meet both bounds with several requests. With
       a result waiting in every read slot and ``REPUBLISH`` = 0xFFFF, one
       age shared by all requests lets the 16 take 16 read slots in a row,
       so a result waits 32 cycles. An age kept only by the request next
       in line lets instrument 15 wait 272 read slots.
     - medium
     - Fixed. Each request has its own age, and aged requests take at
       most every other read slot while a result waits. A result then
       waits at most one read slot at a time, and the k-th request of one
       write is taken by read slot 17 + 2k.
     - testbench test ``republish_ageing``, 0xFFFF during the spread
       workload, which measures every request's wait against 17 + 2k read
       slots and every result's extra wait against 2 cycles
   * - 21
     - Copying the fan-in cones of the changed registers alone misses the
       points that are not registers. The publish store's enable, address
       and write data and the clock-gate enables are combinational, so
       the store stays addressed by the head of the result queue
       (``head_instr``). A republish of instrument 7 after a message of
       instrument 3 sends 3's message again and writes a stale record,
       and equivalence fails at the macro inputs.
     - serious
     - Fixed. The ECO copies the cone of every changed compare point,
       macro input pins and clock-gate enables included, and connects
       each new flop to the clock net that it has in the patched netlist.
     - equivalence of the ECO's netlist with the patched RTL (``rtl`` and
       ``equiv`` on ``cab_top_eco``), and every republish run on the ECO's
       final netlist (``gatesim`` on ``cab_top_eco``)


Cases found on the 1 GHz grade
------------------------------

The 1 GHz grade of release 1.2 was checked against the requirements, its
limits and the figures of the release 1.1 run, by recomputing its
budgets. The limits, the scan and shift figures and the grade's slack
and IR arithmetic held. Five faults were shown with a failing case, and
a sixth came from running the top testbench with the republish tests at
other clock periods. The last column names the check or run of the
grade that covers each fault.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 22
     - Less insertion delay buys no slack on the message outputs. The
       port budgets count from the mean register arrival, so a shorter
       tree moves the launch and the budget together. It also moves the
       arrival at which the chip clocks the neighbours. With 100 ps less
       insertion at SS the FF arrival falls by about 62 ps, and at a
       neighbour still clocked at release 1.1's arrival the message
       outputs' hold falls from +57.5 to about -4.5 ps.
     - serious
     - Insertion is not spent on message slack. The port budgets count
       from the grade's own mean arrival, which the integration notes
       give per corner beside release 1.1's 415.1, 313.8 and 257.1 ps.
     - port timing in sign-off of ``cab_top_1g`` in every mode, flat
       timing of the ports, and the arrival table of the integration
       notes from the grade's run
   * - 23
     - At 1 GHz and 1.25 times the workload one partition copy draws
       about 30.3 mW (4.2 mW of logic, 14.3 mW of SRAM clock power from
       the views and 11.8 mW of SRAM figures), an estimated 1.13% against
       its 1% share. With no logic power at all it would still drop
       0.97%, so VT, sizing and placement cannot bring it under.
     - serious
     - The partition's SRAM clocks are gated in cycles with no access to
       that macro (about 0.80%), an RTL change with the IR report as its
       reason, or its grid is strengthened at the SRAMs, tried first on
       the release 1.1 partition at 1.176 times its power, or both. The
       top's remaining 0.12 points are kept for the power that closure
       adds.
     - the IR check's functional case at 1 GHz, per level and summed,
       and sign-off's ``ir`` on ``cab_part_1g`` and ``cab_top_1g``
   * - 24
     - The partition's kept outline, at most 17,975 um\ :sup:`2`, is at
       53.2% utilization already. The 1.5 points that the layout check
       allows are a tolerance, not area for upsizing and repair, and the
       top's outline and pins are fixed, so neither level can grow.
     - serious
     - Timing closes at zero net area. VT swaps keep the footprint, and
       downsizing off the critical paths pays for upsizing and repair.
       A trial synthesis and placement at 1.000 ns sets an area budget
       for each step.
     - the layout check's utilization at each stage, and the area
       column of ``runs/README.rst``
   * - 25
     - Release 1.1's skew is 85.3 ps over every clock pin but 59.8 ps
       among registers alone. The difference is the early SRAM taps,
       which the partitions use on purpose. Pulling them to the
       registers' mean arrival takes up to about 25 ps from the SRAM
       read paths, which start at about -146 ps at 1.000 ns.
     - serious
     - The SRAM taps keep their advance, register-to-register skew is
       cut only on the critical paths, and the tree is judged by the
       setup of the worst paths.
     - flat timing (insertion, and skew with and without the SRAMs), and
       the worst paths in ``runs/speed-grade-1g.rst``
   * - 26
     - An isolated event takes 28 cycles, and slot alignment under load
       adds up to 4, which is exactly the bound of 32. One more register
       stage gives 29 cycles isolated, which the testbench's latency
       figure accepts, and 33 under load.
     - serious
     - No register stage is added between an event and its message.
       Logic may move between the existing stages.
     - ``FIGURE latency_max_cycles`` against its goal of 32, and the
       latency table of the `Specification <spec.rst>`_ for each RTL
       change
   * - 27
     - The testbench test ``republish_collar``, seed 1, passes at 1.176,
       1.1 and 0.95 ns but fails at 1.000 ns ("cancel of instrument 5
       made no waiting message") and at 1.05 ns ("setup: the adds made
       the wrong number of messages", after which the refused base write
       reads back wrong). At 1.000 ns the model owed instrument 5 a
       republish but expected no message for the cancel. At 1.05 ns the
       setup add of instrument 14 made no message. The test uses fixed
       order ids (970 to 976) after random traffic that may leave them
       resting, which would reject the adds. That cause is not confirmed.
       The release 1.0 testbench passed every run at 1.000 ns.
     - serious
     - Find the cause, and fix the test's setup, or the design if the
       fault lies there, without removing or loosening a check. The
       republish tests join the grade's testbench after the fix.
     - the whole top testbench at 0.95, 1.0, 1.05, 1.1 and 1.176 ns with
       seeds 1 to 3, recorded in ``runs/bench-clock-periods.rst``

Cases found on the spare cells and the metal-only change
--------------------------------------------------------

The plan for release 1.3 was checked by working the change request
through the release 1.2 netlist, the flow's checks and the time of the
release run. Five faults held up. Four are fixed in the plan; the fifth
keeps it and gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 28
     - Beside ``cab_regs`` in the west column lie leaves of ``rclk``'s
       tree and of the order table's gated clock. A spare flop joined to
       the nearest leaf in metal would miss one-cycle ``base_refused``
       pulses on ``rclk``, and the equivalence check would fail on its
       clock.
     - serious
     - Spare flops take the level's ungated core clock in the base, so
       the tree balances them and a change touches no clock net.
       ``[frozen]`` keeps ``clock_tree``.
     - sign-off's ``frozen``, ``equiv`` and ``crossings`` on
       ``cab_top_1g_eco``, and flat skew
   * - 29
     - The range compare is no net of the base as a whole, so a change
       might have to rebuild a 32-bit compare: about 31 two-input gates
       over five or more clusters.
     - serious
     - Clusters carry 4-input gates, the change is tried on the base
       netlist first, and the clusters around the register block are
       made dense enough. The trial found three of the compare's terms
       as nets, and the change takes 8 gates of one cluster.
     - the trial in ``runs/spare-cells.rst``, the ``refusal`` test, and
       sign-off's ``equiv``
   * - 30
     - Unclocked plain spare flops stop the placement stage's clock
       check and fail the scan check, and a used spare off the chains
       would hold an unknown state in capture and pass it through
       ``ack_rdata[4]`` into a chain.
     - serious
     - Spare flops are ``SDFHx1``, clocked in the base with D tied, and
       stitched into the chains, so a used spare stays scanned.
     - the placement stage's clock check, the scan checks and the shift
       simulation on both grade tops
   * - 31
     - The release 1.2 run took 344 minutes one step after another, and
       release 1.3 adds a top configuration and a hand-off of two tops,
       about 440 minutes, more than a session.
     - serious
     - ``make signoff`` runs the 850 MHz and 1 GHz chains side by side on
       their own cores, with the one link between them, and an older
       release's hand-off is built again only where a file it uses has
       changed.
     - the step times of the release record
   * - 32
     - About 15 clusters of 15 cells a level, 780 spare cells in the four
       partition copies, serve no function of the base.
     - medium
     - Kept. Spare cells are physical resources that the layout flow
       adds, like taps and fill, not logic added to reach a size. Every
       size figure gives them apart from the function's cells.
     - the cell counts in the README and the spare cluster check
