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

Every top that the tree builds carries the reset-entry mend of commit
4ba90c1, with which `evt_ready`, `msg_valid` and `reg_ack` fall at the
edge at which the reset behind them rises, and no register request is
performed twice across a core reset (specification, section Resets).
Releases 1.0, 1.1 and 1.3 are built with it. Each top was laid out again
from the mended RTL on the released pins, floorplan and partitions, and
release 1.1's change and release 1.3's metal-only change were made again
on the new layouts. The release commits, 84eb69c (1.0), 709a5e9 (1.1),
cde10da (1.2) and 5ab2455 (1.3), are without the mend, and release 1.2,
which builds only from its own commit, keeps the faults.

| Figure | Limit | `cab_top` (1.0) | `cab_top_eco` (1.1) | `cab_top_1g` (1.3 base) | `cab_top_1g_eco` (1.3) | Run, commit |
|---|---|---|---|---|---|---|
| Sign-off, all modes, release bars | SIGNOFF PASS | PASS (30 checks) | PASS (31 checks) | PASS (31 checks) | PASS (31 checks) | `make signoff SIGNOFF_FLAGS=--release`, release run, dd67627 |
| Setup, hold (sign-off) | not negative at SS, FF | +88.4 / +14.0 ps | +59.3 / +14.1 ps | +15.4 / +13.3 ps | +12.5 / +13.3 ps | sign-off, release run, dd67627 |
| Flat setup, hold | not negative | +26.5 / +9.4 ps | +26.5 / +9.4 ps | +10.8 / +10.1 ps | +10.8 / +10.1 ps | `make flat-timing`, release run, dd67627 |
| Insertion, skew (SS) | at most 600 ps, 100 ps | 472.2 ps, 92.4 ps | 472.5 ps, 92.5 ps | 463.5 ps, 80.0 ps | 463.5 ps, 80.0 ps | `make flat-timing`, release run, dd67627 |
| Shift group edges | within 150 ps | 91.8 ps (SS), 52.2 ps (FF) | 91.8 ps (SS), 52.2 ps (FF) | 65.5 ps (SS), 44.2 ps (FF) | 65.5 ps (SS), 44.2 ps (FF) | `make flat-timing`, release run, dd67627 |
| IR drop, functional at 1.25x | 3% per rail (2% top, 1% partition) | 2.357% (1.397% + 0.960%, VSS) | 2.360% (1.400% + 0.960%, VSS) | 2.076% (1.589% + 0.487%, VSS) | 2.076% (1.589% + 0.487%, VSS) | `make ir-drop`, release run, dd67627 |
| IR drop, each shift group | 3% per rail | at most 1.83% | at most 1.83% | at most 1.68% | at most 1.68% | `make ir-drop`, release run, dd67627 |
| IR drop at 1.0x (sign-off) | 1.6% top | 0.95% | 0.95% | 1.12% | 1.12% | sign-off, release run, dd67627 |
| Mean `clk` arrival SS, TT, FF | as stated for integration | 422.1, 321.0, 264.7 ps | 423.4, 321.9, 265.3 ps | 419.3, 318.4, 261.5 ps | 419.3, 318.3, 261.5 ps | sign-off, release run, dd67627 |
| Top cells, synthesis and placed | ceiling 28,000 in synthesis | 15,188 and 22,140 | 16,049 and 23,178 | 16,098 and 23,734 | 16,010 and 23,734 | sign-off, release run, dd67627 |
| SLVT share (partition, top) | at most 25% | 1.9%, 0.0% | 1.9%, 0.0% | 7.1%, 6.4% | 7.1%, 6.4% | `make check-targets`, release run, dd67627 |
| Shift length | at most 800 cycles | 358 + 4 | 370 + 4 | 365 + 4 | 365 + 4 | `make check-targets`, release run, dd67627 |
| Lines, branches covered | 90% | 99.85%, 99.61% | 99.86%, 99.65% | 99.86%, 99.65% | 99.86%, 99.65% | sign-off, release run, dd67627 |
| Top bench at 0.95 to 1.176 ns, seeds 1 to 3 | every run passes | 180 of 180 | 180 of 180 | 180 of 180 | 180 of 180 | bench sweep, sources of dd67627 |
| Hand-off models against flat timing | within 10 ps | within 7.3 ps | within 7.2 ps | within 6.7 ps | within 6.7 ps | `make handoff-<release>`, manifests of 76c9d1f (1.0, 1.3 base), 19e09a7 (1.3 change), 5fc0e89 (1.1) |

The release run of commit dd67627 is recorded in
[runs/reset-entry.rst](runs/reset-entry.rst). A clean checkout with an
empty `build/` passed `.ci/run` (641 s) and `make signoff
SIGNOFF_FLAGS=--release` (9,747 s), with SIGNOFF PASS at all six
configurations and every own check passing on the four tops, each
failure run failing. The partitions are the released ones and gave
their release figures again (`cab_part` +30.0 / +9.0 ps, `cab_part_1g`
+42.7 / +9.7 ps). The bench sweep is recorded in
[runs/bench-clock-periods.rst](runs/bench-clock-periods.rst). The
hand-offs were built in a build tree whose final DEFs, netlists and
sign-off extractions equal the release run's, and their constraints
carry sign-off's clock arrivals. `signoff/pending` is empty, so every
release bar is closed for releases 1.0, 1.1 and 1.3. Open: `make
handoff` has not run in a clean checkout of the mended tree; release
1.2 keeps the faults; the grade's flat setup (+10.8 ps) and the 1.0
top's skew (92.4 ps against 100) have little margin. The tables of the
release sections below give each release run's figures at its release
commit.

## Release 1.0

Release 1.0 is commit 84eb69c, and its release run signed it off. Points
that fail no check but stay open are listed in
[runs/release-1.0.rst](runs/release-1.0.rst). The partition's
own IR drop at 1.25 times the workload, 0.96% against its 1% share, has
the least margin. Captures of more than two pulses were not simulated,
the SRAM read paths are observed by no logic pattern, and the layout has
filler cells but no metal fill.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels, all modes | PASS, PASS | `make signoff`, 84eb69c |
| Spread workload | at most 2.0 cycles per event | 2.000 | testbench `workload`, 84eb69c |
| Single instrument | at most 4.0 cycles per event | 3.000 | testbench `single`, 84eb69c |
| Event-to-message latency | at most 32 cycles | 28 | testbench `latency`, 84eb69c |
| Setup and hold, routed, all modes | not negative at SS and FF | partition +30.0 / +9.0 ps, top +85.0 / +13.3 ps | sign-off, 84eb69c |
| Flat timing through the hierarchy | not negative | setup +26.5 ps (SS), hold +9.4 ps (FF) | `make flat-timing`, 84eb69c |
| Clock insertion, skew | at most 600 ps, 100 ps | 465 ps, 85 ps (SS) | `make flat-timing`, 84eb69c |
| Shift group edges | 2.0 ns apart within 150 ps | within 81 ps (SS), 43 ps (FF) | `make flat-timing`, 84eb69c |
| Static IR drop, functional at 1.25x | 3% per rail (2% top, 1% partition) | 2.55% (1.59% + 0.96%, VSS) | `make ir-drop`, 84eb69c |
| Static IR drop, each shift group | 3% per rail | at most 1.83% | `make ir-drop`, 84eb69c |
| Static IR drop at 1.0x, sign-off | 1.6% top, 0.8% partition | 0.95%, 0.43% | sign-off, 84eb69c |
| Partition cells | estimate 24,000, planned 16,000 (ceiling 32,000) | 15,847 | sign-off, 84eb69c |
| Top cells | estimate 14,000 (ceiling 28,000) | 15,197 | sign-off, 84eb69c |
| Partition die area | at most 17,975 um2 | 17,907 um2 (174.53 x 102.60 um) | sign-off, 84eb69c |
| Top die area | at most 105,400 um2 | 104,845 um2 (457.92 x 228.96 um) | sign-off, 84eb69c |
| SLVT share | at most 25% | partition 1.9%, top 0.0% | `make check-targets`, 84eb69c |
| Partition utilization | 53% at the final layout | 53.2% | `make check-targets`, 84eb69c |
| Plain top channels | at most 12 um | 5.62 um | `make check-targets`, 84eb69c |
| Scan channels, shift length | 16 in, 16 out, at most 800 cycles | 16, 16, 362 cycles with the mask load | `make check-targets`, 84eb69c |
| Scan shift through every chain | every chain whole, no unknown after capture | whole; no unknown after one or two capture pulses | `make shift-sim`, 84eb69c |
| No unknown control output after reset | four-state simulation | none at either level | `make xsim`, 84eb69c |
| Coverage | 90% of lines and branches | top 99.9% and 99.6%, partition 100% and 100% | sign-off, 84eb69c |

Every figure comes from the release run of commit 84eb69c (`make signoff` in
a clean checkout with an empty `build/`), recorded in
[runs/release-1.0.rst](runs/release-1.0.rst). The partition's size was
planned from the requirements' estimate of 24,000 cells; at its largest
setting of 4 instruments it synthesizes to about 16,000, and the plan was
corrected to that. The SRAMs have typical-only timing views and only clock
power in the kit, so paths through them are derated by 10%, their power
adds the specification's budget, and every figure that rests on them is an
estimate. `runs/README.rst` holds the table of runs and a record of each
one that decided something.

## Release 1.1: republish request

Release 1.1 adds the republish request, with which market data has the
current indicative state of chosen instruments sent again after a
restart (`REPUBLISH` at 0x002, `REPUBLISHED` at 0x02A, see
[doc/interface.rst](doc/interface.rst)). It is built as a functional ECO
on the routed top of release 1.0. The RTL and testbench changes are the
patches in `eco/`, which make applies to a copy of the sources,
and the layout stage in `flow/cab_top_eco/` brings the patched netlist
into the released database with every released cell locked. The
partition and its GDS are the released ones, and `make` builds
release 1.0 too. The sign-off configuration is
`signoff/cab_top_eco.toml`, with a `[frozen]` table on the released top
and goals on the change's size.

![cab_top after the ECO](doc/images/cab_top_eco_final.png)

| Figure | Limit or goal | ECO top | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS in all modes | PASS | `signoff run --record`, 0dd3e7c layout |
| Cells added, moved | at most 1,464, 20 | 1,056, 8 (11 removed, 13 resized) | sign-off, 0dd3e7c |
| Nets rerouted | at most 1,952 | 1,635 | sign-off, 0dd3e7c |
| Setup, hold (sign-off) | not negative | +52.3 ps (SS), +12.7 ps (FF) | sign-off, 0dd3e7c |
| Flat setup, hold | not negative | +26.5 ps (SS), +9.4 ps (FF) | `make flat-timing TOP_LEVEL=cab_top_eco`, 0dd3e7c |
| Insertion, skew | at most 600 ps, 100 ps | 465.8 ps, 85.8 ps (SS) | same |
| Shift group edges | within 150 ps | 81.5 ps (SS), 43.7 ps (FF) | same |
| IR drop at 1.0x (sign-off) | 1.6% top | 0.95% (VSS) | sign-off, 0dd3e7c |
| Shift length | at most 800 cycles | 370 + 4 (was 358 + 4) | `make check-targets TOP_LEVEL=cab_top_eco`, 0dd3e7c |
| Republish wait, result's extra wait | 17 + 2k read slots, 2 cycles | 17 slots for k = 0, 2 cycles | testbench `republish_ageing`, 0dd3e7c |
| Rates, latency without requests | 2.0, 4.0 cycles per event, 32 cycles | 2.000, 3.000, 28 | testbench, 0dd3e7c |
| Top cells (synthesis) | ceiling 28,000 | 16,044 | sign-off, 0dd3e7c |

Release 1.1 is commit 709a5e9. A clean checkout with an empty `build/`
started at b10a95d, which differs from 709a5e9 only in `flow/handoff.mk`.
It passed `make ci`. In `make signoff` with the release bars
(`SIGNOFF_FLAGS=--release`) it gave SIGNOFF PASS for `cab_part`,
`cab_top` and `cab_top_eco`, and every own check passed on both tops.
`make handoff` then built both hand-offs, with the 1.1 hand-off run
again at 709a5e9. Every figure in the table came out the same. The run
is recorded in [runs/release-1.1.rst](runs/release-1.1.rst), and the
ECO in
[runs/eco-republish.rst](runs/eco-republish.rst). The worst setup path
of the ECO top is the new counter's carry chain, with 52.3 ps against
85.0 ps before the change. Everything left open in release 1.0 is
still open in 1.1.

## Release 1.2: 1 GHz speed grade

Release 1.2 is a faster grade of release 1.1 for the same slot: release
1.1's function, built again from synthesis at a 1.000 ns core clock, on
release 1.1's outlines and with its top pins at the same places. The
levels are `cab_part_1g` and `cab_top_1g`, built from a patched copy of
the sources into `build/cab_part_1g/` and `build/cab_top_1g/` with the
settings in `flow/cab_part_1g/` and `flow/cab_top_1g/`; at the top the
partition is still the `cab_part` macro. The configurations are
`signoff/cab_part_1g.toml` and `signoff/cab_top_1g.toml`. The plan and
targets are in the specification's section on the grade, and the closure
in [runs/speed-grade-1g.rst](runs/speed-grade-1g.rst).

![cab_top_1g routed](doc/images/cab_top_1g_final.png)
![cab_top_1g SLVT cells](doc/images/cab_top_1g_slvt.png)

The pictures show the routed grade top, and its SLVT cells in green, of
the mended layout of commit 444f1dc, drawn by `make pictures`.

| Figure | Limit or goal | 1 GHz grade | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels, all modes | PASS, PASS, with the release bars | release run, cde10da |
| Core clock | 1.000 ns at SS | 1.000 ns | same |
| Setup, hold (sign-off) | not negative | partition +10.3 / +10.5 ps, top +13.2 / +16.4 ps | same |
| Flat setup, hold | not negative | +4.3 ps (SS), +10.7 ps (FF) | `make flat-timing TOP_LEVEL=cab_top_1g`, same |
| Insertion, skew | at most 600 ps, 100 ps | 457.9 ps, 72.7 ps (43.5 ps without SRAMs, SS) | same |
| Shift group edges | within 150 ps | 56.8 ps (SS), 31.5 ps (FF) | same |
| Mean clock arrival at SS, TT, FF | as stated for integration | 416.7, 315.4, 258.6 ps (1.1: 415.1, 313.8, 257.1) | sign-off, same |
| IR drop, functional at 1.25x | 3% per rail (2% top, 1% partition) | 2.33% (1.85% + 0.49%, VSS) | `make ir-drop TOP_LEVEL=cab_top_1g`, same |
| IR drop, each shift group | 3% per rail | at most 1.83% | same |
| IR drop at 1.0x (sign-off) | 1.6% top, 0.8% partition | 1.12%, 0.23% | sign-off, same |
| Rates, latency | 2.0, 4.0 cycles per event, 32 cycles | 2.000, 3.000, 28 | testbench at 1.0 ns, sign-off, same |
| Republish wait, result's extra wait | 17 + 2k read slots, 2 cycles | 17 slots for k = 0, 2 cycles | same |
| Die areas | at most 17,975 and 105,400 um2 | 17,907 and 104,845 um2 | same |
| Top pins | release 1.1's names, edges, order and places | equal (sign-off's `frozen`, and the targets) | same |
| SLVT share, partition utilization | at most 25%, 53% | 6.0% and 5.4%, 53.3% | `make check-targets TOP_LEVEL=cab_top_1g`, same |
| Shift length, scan shift | at most 800 cycles, every chain whole | 361 + 4; 64 chains, 0 errors | `make shift-sim` and `check-targets`, same |

Release 1.2 is commit cde10da, and the grade is signed off. A clean
checkout of that commit with an empty `build/` passed `make ci`; `make
signoff` with the release bars (`SIGNOFF_FLAGS=--release`) gave SIGNOFF
PASS for all five configurations (`cab_part`, `cab_top`, `cab_top_eco`,
`cab_part_1g`, `cab_top_1g`), and every own check passed on all three
tops, each failure run failing; `make handoff` built the hand-off of
every release, the grade's in `build/handoff-1.2/`, with its timing
models within 7.7 ps of flat timing in every mode at SS, TT and FF.
Releases 1.0 and 1.1, built again in the same run, gave every figure of
their own release runs. The run is recorded in
[runs/release-1.2.rst](runs/release-1.2.rst). The last fault to close
was a V5 cut-spacing fault that the router left on `msg_ready`'s input
net over a publish SRAM; the top's routed repair reroutes it
([runs/speed-grade-1g.rst](runs/speed-grade-1g.rst)). Open: flat setup
slack is thin (+4.3 ps, on the top's port paths) and the partition's
sign-off setup is +10.3 ps; the locked top bench's `latency` test misses
its random threshold at seed 2 and 1.05 ns
([runs/bench-clock-periods.rst](runs/bench-clock-periods.rst)); the
routing stage does not stop on a router fault.

## Release 1.3: spare cells and a metal-only change

Release 1.3 puts spare cells into both levels of the 1 GHz grade, which
is the layout of the next tapeout, and proves the metal-only route with
one change request: `STATUS[4]` (`RANGE_REFUSED`) tells a refusal for a
word above 16128 from one for a busy instrument. The grade's levels
`cab_part_1g` and `cab_top_1g` keep their names and now carry the spares
(the base); the change is the level `cab_top_1g_eco`, made on the base
top's routed database from spare cells and wires alone
(`flow/cab_top_1g_eco/`, `signoff/cab_top_1g_eco.toml`). The plan is in
the specification's section on spare cells, the trial and the base's
closure in [runs/spare-cells.rst](runs/spare-cells.rst), and the change
in [runs/metal-eco.rst](runs/metal-eco.rst).

![cab_top_1g spare clusters](doc/images/cab_top_1g_spares.png)
![cab_top_1g_eco changed nets](doc/images/cab_top_1g_eco_nets.png)

The pictures show the base top with its 43 spare clusters and the
changed top with the 23 nets that the change routed, in green, from the
mended layouts of commit 444f1dc (`make pictures`).

| Figure | Limit or goal | Base `cab_top_1g` | Change `cab_top_1g_eco` | Run, commit |
|---|---|---|---|---|
| Sign-off, all modes | SIGNOFF PASS with the release bars | PASS, partition PASS | PASS | release run of 5ab2455 (`make signoff SIGNOFF_FLAGS=--release`) |
| Setup, hold (sign-off) | not negative | partition +42.7 / +9.7 ps, top +24.3 / +17.6 ps | +21.9 / +17.6 ps | same |
| Flat setup, hold | not negative | +28.9 ps (SS), +10.1 ps (FF) | +28.1 ps (SS), +10.1 ps (FF) | `make flat-timing TOP_LEVEL=<top>` in the release run of 5ab2455 |
| Insertion, skew | at most 600 ps, 100 ps | 472.4 ps, 70.3 ps (41.1 ps without SRAMs) | 472.4 ps, 70.3 ps | same |
| Shift group edges | within 150 ps | 59.4 ps (SS), 35.2 ps (FF) | the same | same |
| IR drop, functional at 1.25x | 3% per rail | 2.07% (1.59% + 0.49%, VSS) | 2.07% | `make ir-drop`, same |
| IR drop, each shift group | 3% per rail | at most 1.64% | at most 1.64% | same |
| IR drop at 1.0x (sign-off) | 1.6% top, 0.8% partition | 1.11%, 0.23% | 1.11% | sign-off, same |
| SLVT share, partition utilization | at most 25%, 53% | 7.1% and 6.2%, 53.1% | same cells | `make check-targets`, same |
| Shift length, scan shift | at most 800 cycles, every chain whole | 367 + 4; 64 chains, 80 loads, 0 errors | same chains | `make shift-sim`, `check-targets`, same |
| Top pins | release 1.1's | equal | equal (`frozen`) | sign-off and targets, same |
| Spare clusters, cells, area | every cell within 40 um | partition 13, 195, 26.5 um2 (34.0 um); top 42, 630, 85.7 um2 (37.9 um) | 9 cells used | `make check-spares-<level>`, same |
| Function cells | about 24,000 and 14,000 | partition 19,186 placed, top 23,245 placed, without the spares | the same cells | sign-off's `placement`, same |
| Change's size | only connections and wires | 0 cells added, removed, resized or moved | 23 nets rerouted (goal 23) | sign-off's `frozen` and `goals`, same |
| Masks of the change | metal and via masks only | no base layer (`frozen`) | 11: M1 to M6 and V1 to V5 | `build/cab_top_1g_eco/reports/eco_layers.rpt`, release run of 5ab2455 |
| Top bench | passes at 0.95 to 1.176 ns, seeds 1 to 3 | 15 of 15 period and seed runs | 15 of 15, with the `refusal` test | `runs/bench-clock-periods.rst`, 3dce1be |

Release 1.3 is signed off. Its release run, of commit 5ab2455 from one
clean checkout, passed `make ci` (475 s), `make signoff
SIGNOFF_FLAGS=--release` with SIGNOFF PASS for all six configurations
and every own check on all four tops with its failure run (10,491 s),
and `make -j2 handoff`, which built releases 1.0, 1.1 and 1.3's two
tops with their models within 7.1 ps of flat timing (8,460 s)
([runs/release-1.3.rst](runs/release-1.3.rst)). Every figure above but
the bench's is that run's, and equals that of the measured run of
88d97af, which recorded the grade's rows of `runs/signoff.csv`; the
bench's runs are of 3dce1be, whose RTL, testbench and patches equal the
release commit's. Open: the chip takes
the new clock arrivals of [doc/integration.rst](doc/integration.rst)
(`clk` about 9 ps later than release 1.2's); the tap finder and the
change's routing script each repeat a few lines of another file; the
picture rules of the change are inputs of its stage stamps.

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
compactor with their failure checks. On each of the four tops the top
bench runs again on a one-line fault of the RTL from `tests/cases` and
must fail with the message of the check that the fault breaks
(`make bench-faults`; [runs/mutants.rst](runs/mutants.rst)). It then places the
partition, writes its views from that placement and places the top with
them. Both placed levels are held to their floorplan and scan-chain checks
(outline, utilization, pin sides and clock pins, channel width, macro
orientation, keep-outs, routing layers and chains). On the top, each of
these checks must also fail on a test case in `tests/cases` that breaks
one rule. The equivalence checker proves the partition's stitched netlist
equal to its RTL, the four-state reset check runs on both placed netlists
with its failure runs, and sign-off's early checks run on both placed
layouts, the top's with the partition's views from the same placement. For
release 1.1 it also runs the function checks of `signoff/cab_top_eco.toml`
on the patched sources and proves the patched synthesis equal to the
patched RTL. For the 1 GHz grade it runs the function checks of both grade
configurations and of release 1.3's change at 1.0 ns, and places the
grade's partition with the same floorplan and chain checks, the spare
cluster check and its failure run, and sign-off's early checks. The
function checks run beside the layout steps. On 15 cores it took 8.2
minutes in the release 1.0 run and 9.9 minutes in the release 1.1 run,
18.4 minutes with the grade's steps on a clean clone of 96bf3bb, 7.5
minutes with release 1.3's steps and the parallel parts on a clean clone
of 124960c, 7.9 minutes in the release 1.3 run, 16.4 minutes on a clean
clone of 444f1dc while two sign-off chains shared the machine, 10.7
minutes in the release run of dd67627, and 15.4 minutes on a clean clone
of f6408b1 with the bench's failure runs on the four tops.

    make signoff

builds every level to GDS from the committed files, runs `signoff` on
each partition and then on its tops, and runs the project's own checks on
the routed netlists: the four-state reset check (`xsim`), the scan shift
simulation with one and two capture pulses (`shift-sim`), flat timing
across the hierarchy (`flat-timing`), the IR-drop cases (`ir-drop`) and the
layout and scan targets (`check-targets`), each with its failure run on a
bad input. `TOP_LEVEL` selects the top for any of them (`cab_top`,
`cab_top_eco`, `cab_top_1g`, `cab_top_1g_eco`). Two chains run side by
side on their own cores: the 850 MHz levels with release 1.1's change
(`cab_part`, `cab_top`, `cab_top_eco`) and the 1 GHz grade with release
1.3's change (`cab_part_1g`, `cab_top_1g`, `cab_top_1g_eco`), which also
runs the spare cluster check and the tap finder's failure run. The
grade's base top waits for the release 1.1 top's final DEF, whose pins it
keeps. In the release 1.0 run it took 50 minutes, in the release 1.1 run
116 minutes, and serially with the grade in the release 1.2 run 219
minutes. With the two chains and release 1.3's change it took 179
minutes on a clean clone of 88d97af (the last sign-off after 70
minutes), with at most 34.8 GB in use on the machine, and 175 minutes in
the release 1.3 run (the last sign-off after 58 minutes), and 162
minutes in the release run of dd67627 while two hand-offs shared the
machine; a top's sign-off took up to 9.6 GB in its largest process.
`make help` lists the stage targets (`synth-`, `floorplan-`, `place-`,
`cts-`, `route-`, `finish-` for each level). Every stage saves its database
under `build/<level>/` and reruns only when the content of its inputs
changes. After a placement, run `make scan-doc` to copy the new scan
description into `doc/scan`, and after an ECO run `make scan-doc-eco` to
copy it into `doc/scan-1.1` (`make scan-doc-1g` into `doc/scan-1.3` for
the grade), since the shift simulation and the targets check hold the
layout to it.

    make handoff

builds the hand-off views from the signed-off layouts (GDS, LEF, Liberty,
netlists, SPEF, an SDC per mode, the scan description, the IR results and
a manifest with checksums), reads the top's abstract and models back into
the timer and compares them with flat timing. It builds release 1.3's two
tops into `build/handoff-1.3/base/` and `build/handoff-1.3/change/`, and
releases 1.0 and 1.1 into `build/handoff/` and `build/handoff-1.1/` only
where a file that they read has changed since the release run that last
built them; run it with `-j2` to build both chains side by side.
`handoff-1.0`, `handoff-1.1`, `handoff-1.3-base` and `handoff-1.3-change`
build one folder each. Release 1.2's views build from its release commit,
cde10da. The views are described in
[doc/integration.rst](doc/integration.rst).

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
