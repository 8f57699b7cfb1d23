# Luino-CAB

Luino-CAB is the call-auction book and indicative-price publisher of an
exchange matching engine. It takes add, cancel and modify events, keeps
4,096 resting orders in an order table, keeps a radix-4 segment tree of bid
and ask volume over a 256-tick collar for each of 16 instruments, and after
every event publishes the tick that maximizes executable volume whenever it
changes. It is hardened in ASAP7 at 850 MHz (SS, 0.63 V, 100 C) as a top,
`cab_top`, and a partition, `cab_part`, that the top places four times.

![cab_top placed](doc/images/cab_top_place.png)

The order table and register port sit in the west column, the four
partitions on either side of the spine, and the publish store and message
port in the east column. The specification is in [doc/spec.rst](doc/spec.rst),
the ports and registers in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the
review of the plan in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is not signed off. Both levels are placed on their floorplans
with scan stitched. The clock trees, routing, GDS and the sign-off runs of
the whole design are the next work.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Spread workload | at most 2.0 cycles per event | 2.000 | testbench `workload`, 44ddb2d |
| Single instrument | at most 4.0 cycles per event | 3.000 | testbench `single`, 44ddb2d |
| Event-to-message latency | at most 32 cycles | 28 | testbench `latency`, 44ddb2d |
| Setup at SS, placed, ideal clocks | within 59 ps of 1.176 ns | partition 0 ps, top -1 ps | [placement-after-fixes](runs/first-placement.rst), 6e9be91 |
| Partition cells | about 24,000 (ceiling 48,000) | 15,781 | [first-synthesis](runs/first-synthesis.rst), 44ddb2d |
| Top cells | about 14,000 (ceiling 28,000) | 15,139 | [first-synthesis](runs/first-synthesis.rst), 44ddb2d |
| SLVT share | at most 25% | partition 2.6%, top 0.0% | placement-after-fixes, 6e9be91 |
| Partition utilization | 53% at the final layout | 52.2% placed (estimate) | placement-after-fixes, 6e9be91 |
| Plain top channels | at most 12 um | 5.62 um | placement-after-fixes, 6e9be91 |
| Scan channels, shift length | 16 in, 16 out, at most 800 cycles | 16, 16, 359 cycles | [doc/scan](doc/scan), 8e94837 |
| Constraints by mode | uncertainty, derates, port budgets | sign-off's early checks pass at both levels | `make ci`, 6e9be91 |
| Insertion, skew | at most 600 ps, 100 ps | not measured yet | |
| Shift group edges | 2.0 ns apart within 150 ps | not measured yet | |
| Static IR drop | at most 3% per rail | not measured yet | |
| Sign-off | SIGNOFF PASS at both levels, all modes | not run yet | |

Placed figures rest on ideal clocks, estimated wires and the SRAMs'
typical-only timing views, so they are estimates. `runs/README.rst` holds
the table of runs and a record of each one that decided something.

## Building and testing

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, KLayout, Verilator, Yosys and the project's sign-off command
`signoff`, which judges every check that sign-off covers. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step each one runs are listed in [tools/README.rst](tools/README.rst).

The test command is:

    make ci

It runs sign-off's function checks (lock, design, testbench and mutants)
at both levels, the unit benches of the scan clock control and compactor
with their failure checks, the partition through placement with its
floorplan and scan-chain checks, the equivalence of its stitched netlist
with the RTL, and sign-off's early checks of both levels' constraints. It
takes about ten minutes on 15 cores. `make help` lists the stage targets
(`synth-`, `floorplan-`, `place-`, `cts-`, `route-`, `finish-` for each
level). Every stage saves its database under `build/<level>/` and reruns
only when the content of its inputs changes.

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
