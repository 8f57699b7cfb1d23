# Luino-CAB

Luino-CAB is the call-auction book and indicative-price publisher of an
exchange matching engine. It takes add, cancel and modify events, keeps
4,096 resting orders in an order table, keeps a radix-4 segment tree of bid
and ask volume over a 256-tick collar for each of 16 instruments, and after
every event publishes the tick that maximizes executable volume whenever it
changes. It is hardened in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as a top,
`cab_top`, and a partition, `cab_part`, that the top places four times.

![cab_top routed](doc/images/cab_top_final.png)

The order table and register port sit in the west column, the four
partitions on either side of the spine, and the publish store and message
port in the east column. The specification is in [doc/spec.rst](doc/spec.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

Both levels are routed, streamed to GDS and signed off: `signoff run` gives
SIGNOFF PASS for `cab_part` and for `cab_top` in func, shift and capture at
every corner. The RTL is frozen at commit 7aa14b7; a later RTL change needs
a reason from a report, a review or a failing test. One of the project's
own checks stays open: after two capture pulses with unknown SRAM data,
unknowns reach plain scan chains (see `signoff/pending`).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels, all modes | PASS, PASS | `make signoff`, f828c94 |
| Spread workload | at most 2.0 cycles per event | 2.000 | testbench `workload`, f828c94 |
| Single instrument | at most 4.0 cycles per event | 3.000 | testbench `single`, f828c94 |
| Event-to-message latency | at most 32 cycles | 28 | testbench `latency`, f828c94 |
| Setup and hold, routed, all modes | not negative at SS and FF | partition +34.7 / +8.1 ps, top +107.8 / +2.7 ps | [sign-off](runs/first-signoff.rst), f828c94 |
| Flat timing through the hierarchy | not negative | setup +32.7 ps (SS), hold +2.6 ps (FF) | [flat timing](runs/flat-timing.rst), 1c9640d |
| Clock insertion, skew | at most 600 ps, 100 ps | 474 ps, 97 ps (SS) | [flat timing](runs/flat-timing.rst), 1c9640d |
| Shift group edges | 2.0 ns apart within 150 ps | within 82 ps (SS), 43 ps (FF) | [flat timing](runs/flat-timing.rst), 1c9640d |
| Static IR drop, functional at 1.25x | 3% per rail (2% top, 1% partition) | 1.91% (1.41% + 0.50%) | [`make ir-drop`](runs/own-checks.rst), f828c94 |
| Static IR drop, each shift group | 3% per rail | at most 1.42% | [`make ir-drop`](runs/own-checks.rst), f828c94 |
| Partition cells | about 24,000 (ceiling 48,000) | 15,781 | [first-synthesis](runs/first-synthesis.rst), 44ddb2d |
| Top cells | about 14,000 (ceiling 28,000) | 15,128 | sign-off, f828c94 |
| SLVT share | at most 25% | partition 2.5%, top 0.1% | [`make check-targets`](runs/own-checks.rst), f828c94 |
| Partition utilization | 53% at the final layout | 53.2% on 174.53 x 102.60 um | [`make check-targets`](runs/own-checks.rst), f828c94 |
| Plain top channels | at most 12 um | 5.62 um | [`make check-targets`](runs/own-checks.rst), f828c94 |
| Scan channels, shift length | 16 in, 16 out, at most 800 cycles | 16, 16, 363 cycles with the mask load | [`make check-targets`](runs/own-checks.rst), f828c94 |
| Scan shift through every chain | every chain whole, unknowns only on X chains | whole; unknowns leave the X chains after two capture pulses | [`make shift-sim`](runs/first-signoff.rst), f828c94 |
| No unknown control output after reset | four-state simulation | none at either level | [`make xsim`](runs/own-checks.rst), f828c94 |
| Coverage | 90% of lines and branches | top 99.8% and 99.6%, partition 100% and 100% | sign-off, f828c94 |

The SRAMs have typical-only timing views and no power figures in the kit,
so paths through them are derated by 10% and their power is the
specification's budget. `make signoff` at f828c94 rebuilt the layout of
commit b1fe607 unchanged, and flat timing ran again at 1c9640d, after its
input check was fixed. `runs/README.rst` holds the table of runs and a
record of each one that decided something.

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD and OpenSTA, KLayout, Verilator, Yosys and the project's sign-off
command `signoff`, which judges every check that sign-off covers. The
synthesis, place-and-route, simulation and equivalence tools, their
versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst).

The test command is:

    make ci

It runs sign-off's function checks (lock, design, testbench, coverage and
mutants) at both levels and the unit benches of the scan clock control and
compactor with their failure checks. It then places the partition, writes
its views from that placement and places the top with them. Both placed
levels are held to their floorplan and scan-chain checks (outline,
utilization, pin sides and clock pins, channel width, macro orientation,
keep-outs, routing layers and chains). On the top, each of these checks
must also fail on a test case in `tests/cases` that breaks one rule. The
equivalence checker proves the partition's stitched netlist equal to its
RTL, the four-state reset check runs on both placed netlists with its
failure runs, and sign-off's early checks run on both placed layouts, the
top's with the partition's views from the same placement. It takes about
ten minutes on 15 cores, of which the function checks take six.

    make signoff

builds both levels to GDS from the committed files, runs `signoff` on the
partition and then on the top, and runs the project's own checks on the
routed netlists: the four-state reset check (`xsim`), the scan shift
simulation (`shift-sim`), flat timing across the hierarchy
(`flat-timing`), the IR-drop cases (`ir-drop`) and the layout and scan
targets (`check-targets`), each with its failure run on a bad input. It
takes about 70 minutes and up to 36 GB. `make help` lists the stage
targets (`synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `finish-` for
each level). Every stage saves its database under `build/<level>/` and
reruns only when the content of its inputs changes. The hand-off views are
`build/<level>/final.gds`, `final.def`, `final.v` and `route.spef`, and the
partition's abstract and timing views in `build/cab_part/views/`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL: package, wrappers, `part/` and `top/` |
| `sim/macros/` | behavioural models of the four SRAMs |
| `model/`, `tb/` | reference model, top-level and partition testbenches, unit benches |
| `constraints/` | SDC of both levels, all three modes |
| `flow/` | floorplan, placement, scan, clock, routing and ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and locked limits |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `doc/`, `runs/` | specification and run records |
