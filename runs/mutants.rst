Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic,
and runs every testbench run against each. The bars are 85% and 70%.

Results
-------

=====================  ========  ==========  ===================================
Level                  All       Control     Run, commit
=====================  ========  ==========  ===================================
cab_top, first         29 of 30  19 of 20    before commit f011a1d
cab_top                30 of 30  20 of 20    ``make ci``, 44ddb2d
cab_part, first        29 of 30  18 of 20    ``make ci``, 44ddb2d
cab_part               29 of 30  19 of 20    with the partition bench, 8e94837
cab_top, release       30 of 30  20 of 20    ``signoff run --release``, 84eb69c
cab_part, release      29 of 30  18 of 20    ``signoff run --release``, 84eb69c
=====================  ========  ==========  ===================================

Survivors and answers
---------------------

``u_root.snapshot[149]`` stuck at 0 (cab_top, first). The bit is an ask
field of lane 2 above 2^21. The descent never reads the bid of lane 0 or
the ask of lane 3 above the leaves, which showed that 256 root flops per
partition served nothing. They were removed (commit f011a1d), and the
testbench's ``rejects`` run fills all 4,096 ids with maximum quantities, so
every root field now carries sums above 2^21.

``u_reg_core.start`` inverted in the capture of the request fields
(cab_top, first). The port side sets the request fields two synchronizer
stages before the core can see the request, and holds them until the
acknowledge returns, so the fields are equal in every cycle in which the
capture could differ. No input sequence that keeps the four-phase protocol
tells the two apart. The later draw of the same RTL did not pick it.

``res_offset`` updating while ``res_valid`` is low (cab_part, first). The
top reads the partition's results only when valid, so the top-level
testbench could not see it. The partition bench ``tb/cab_part_tb.sv``,
written from the specification as an extra bench of the partition, checks
every result output in every cycle and catches it.

``u_clear.clear_row[1]`` inverted (cab_part). The clearing then visits the
rows in another order but still visits every row once in the same number
of cycles, so the tree is zero when ``clear_busy`` falls. The partition
bench fills every row before each reset and reads every row after it, and
passes with this mutant as it must.

``clear_row < ROWS`` stuck at 1 in level 1 (cab_part). Level 1 uses 16 of
the macro's 64 rows. The mutant also writes zeros into rows 16 to 63,
which no event ever addresses, so no port shows it.

At a release, sign-off counts the design's own testbench alone, without
the partition bench. The ``res_offset`` survivor above then stands again
(``u_descent.u_leaf.result_valid`` stuck at 1 in the logic of
``res_offset``), beside the two below it, and the partition keeps 18 of 20
control mutants against the bar of 14.

Named faults
------------

Faults named outside the draw are kept in ``tests/cases`` as sed scripts
that change one line of the RTL. ``make bench-faults`` builds the top
bench with the changed copy and runs the design file's line of the
fault's test, which must end in BENCH FAIL with the message of the check
that the fault breaks. CI runs it on all four tops.

``cab_reg_port_rdata_and``: the port's read data clears on
``rrst & rrst_early`` in place of ``rrst | rrst_early``
(``rtl/top/cab_reg_port.sv``). It leaves the last read value, or a read
answered at edge 3, on ``reg_rdata`` for one cycle after the port's
internal reset rises, while ``reg_ack`` is already low, against the
specification's section Resets. The bench holds ``reg_rdata`` at 0 from
edge 3 of a port reset until the second edge after it ends, over the same
edges as its ``reg_ack`` check.

================  ===========================  ======================================
Top               Reports in the resets line   Run, commit
================  ===========================  ======================================
cab_top           3                            ``make bench-faults``, f6408b1
cab_top_eco       6                            same, ``TOP_LEVEL=cab_top_eco``
cab_top_1g        6                            same, ``TOP_LEVEL=cab_top_1g``
cab_top_1g_eco    6                            same, ``TOP_LEVEL=cab_top_1g_eco``
================  ===========================  ======================================

All 12 bench lines of each top were also run with the fault, on the
sources of b9c492c. The resets and sweep lines fail on every top (26
reports in sweep), and so does the regs line of release 1.3's change,
which resets the port right after reading ``REFUSAL_CAUSE``. The other
lines pass: none of their port resets meets a nonzero ``reg_rdata`` or a
read answered at edge 3. Without the fault every line of every top
passes.

Not checked
-----------

The last two survivors rest on the reasoning above and were not proved by a
tool. The draw changes with the RTL, so each later run can bring others.
