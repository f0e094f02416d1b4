# Crepe-HSE

Crepe-HSE is the hot-start engine of a low-power GNSS receiver. It captures a
4 ms snapshot of 2-bit I and Q samples, predicts each visible satellite's code
phase and Doppler from stored orbit polynomials and the last fix, verifies the
predictions with a bank of correlator channels, and refines position, clock
bias and coarse time by least squares until the fix converges. It is one flat
block, `crepe_hse`, in ASAP7, with a 1.0625 GHz core clock at SS (0.63 V,
100 C), on-block 2:1 and 4:1 divided clocks, and nine SRAMs.

![Routed layout](runs/layout.png)

The picture shows the cells of release 1.3's final database, drawn from
run eco4 (458be08). `make image` on the database of release 1.3's
clean-checkout run (0c4d95f) draws it byte for byte. Each channel is drawn in its own colour, with the snapshot SRAMs
along the north edge and the orbit and fix SRAMs in the south-west. The 31
cells that release 1.3's ECO adds to the host interface, the sequencer and
the solver are drawn as magenta squares of 3 um, enlarged so that they can
be seen at this scale.

The design is signed off at release 1.1, commit 478b1ec
(`runs/release-1.1.rst`). One `make signoff` from a clean clone of that
commit, with an empty build folder and 8 threads, took 3 h 28 min and gave
`SIGNOFF PASS crepe_hse: 28 passed` (frozen, antenna, rebuilt, levels,
faults and record not applicable), and every own script passed: the scan
shift simulation, the four-state reset simulation, the clock report at both
corners and the worst path listing. `signoff run --release` on the same
build then gave `SIGNOFF PASS crepe_hse: 29 passed`, its record check
finding every recorded figure again. The specification's clock targets are
met: clk_core's insertion is 336.9 ps at SS against 350 ps, and its skew
over registers and SRAMs 51.9 ps at SS and 40.7 ps at FF against 80 ps
(release 1.3's clock report with sign-off's parasitics; its ECO routed no
clock net). The release's databases from the clock tree on are byte for byte those of pass9
(`runs/clock-tree-4.rst`), where the fourth clock tree design was built.

Release 1.2 fixes review row R19 by a functional ECO on release 1.1's routed
database: after a reset of the clk_h domain during a pass, the host
interface now holds ARM_CAPTURE until the cut pass has been replayed
(`doc/interface.rst`, section Reset of the clk_h domain). The frozen RTL and
scripts are unchanged, the change is a patch in `eco/`, and `make signoff`
rebuilds release 1.1's database, checks its checksum, runs the ECO and signs
off the ECO's configuration `signoff/crepe_hse_eco.toml`. **Release 1.2 is
not signed off.** Its one `make signoff SIGNOFF_ARGS=--record` from a clean
clone of commit 6ba161f, with an empty build folder and 8 threads, took
4 h 49 min and gave `SIGNOFF FAIL crepe_hse_eco: 28 passed; failed: record;
open: goals` (`runs/release-1.2.rst`). Every check that measures the design
passed, and every own script passed. `goals` is open because the ECO routed
52 nets again against its target of 44. `record` failed because the commit
carried a pending row for the record check, which a `--record` run leaves
with nothing to cover; that row is now removed and the run's record row
committed. Release 1.1's final database was rebuilt byte for byte, and the
ECO's databases are byte for byte those of run eco3 (`runs/eco2.rst`).
`signoff run --release` was not run on release 1.2. From commit 57fa827 on,
`make signoff` makes release 1.3, so release 1.2 alone is made by commit
088444f.

Release 1.3 mends three faults of release 1.2 and one measurement (review
rows R36 to R40). A clk_q reset during START's finish no longer leaves the
result rows half written, ABORT no longer replaces an outcome that is
settled, an accepted ARM_CAPTURE met by a clk_q reset always ends with
CAPTURE or ERROR, and the clock report's skew counts every clock sink,
SRAMs included. The RTL change is a second patch, `eco/rtl-1.3.patch`, and
`make signoff` makes the ECO of both patches on release 1.1's database.
**Release 1.3 is not signed off.** Its one `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit 0c4d95f, with an empty
build folder and 8 threads, took 5 h 09 min and gave `SIGNOFF OPEN crepe_hse_eco: 28 passed; open: goals`
(`runs/release-1.3.rst`). Every check that measures the design passed, and
every own script passed: the scan shift simulation, the reset simulation,
the clock report at both corners and the worst path listing. `make` exited
0. The one open item is the ECO's net goal, 110 nets routed again
against 101, which stands in `signoff/pending`. Release 1.1's database was
rebuilt byte for byte, and the ECO's databases, netlist and timing models
are byte for byte those of run eco4, the same ECO in a working build
(`runs/eco4.rst`). `signoff run --release` was not run, since nothing may
be open under it.

The RTL was frozen at commit 42c7728 (`runs/rtl-freeze.rst`). Two changes
followed, each with its reason in its commit: the core reset copies
(43f4740, for the setup misses of pass3, reviewed before it was built,
review rows R10 to R18) and the BeiDou residual (9e3600c, for a start that
never converged, row R9). Die 267.516 x 191.700 um and core (1.080, 1.080)
to (266.436, 190.620) um are fixed; the floorplan draws them and prints the
starting utilization, 56.0% for the current netlist.

## Targets and results

Run names are in `runs/README.rst`; a ci- run is `.ci/run` on a clean clone of
that commit. Figures marked "estimate" use parasitics estimated from
placement or global routes, not extracted ones.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| whole `make signoff` from a clean checkout, both modes | SIGNOFF PASS | SIGNOFF PASS, 28 passed (frozen, antenna, rebuilt, levels, faults, record not applicable); every own script passed; 3 h 28 min at 8 threads, exit 0 | release 1.1, 478b1ec |
| `signoff run --release` on the release | SIGNOFF PASS | SIGNOFF PASS, 29 passed (record: the 15 recorded figures within 2%; frozen, antenna, rebuilt, levels, faults not applicable); 1 h 02 min, 15.7 GB | release 1.1, 478b1ec |
| bench on RTL, 12 runs | all pass | all pass (sign-off's bench, 16 of 16 items) | release 1.1, 478b1ec |
| pass interval (`bench_pass_cycles`) | at most 4,096 core cycles | 4,096 | release 1.1, 478b1ec |
| iteration of one group (`bench_iteration_cycles`) | no goal | 8,496 core cycles | release 1.1, 478b1ec |
| mutants caught, all modules / control | 85% / 70% | 93.3% / 85.0% (sign-off's draw); the five survivors of testgaps cannot change an output (`runs/bench.rst`) | release 1.1, 478b1ec; testgaps, 7f5021c |
| coverage, lines / branches | 90% / 90% | 98.6% / 97.3% | release 1.1, 478b1ec |
| gatesim, equiv | all pass | pass (24 of 24, 6 of 6) | release 1.1, 478b1ec |
| RTL against the routed netlist (`rtl`) | pass | pass; 261 of 62,298 compare points (channel tap registers) rest on 20,000 random cycles, not on a proof | release 1.1, 478b1ec |
| logic cells (specification's `cells` = 310,000) | signoff's size check | 154,919, pass | release 1.1, 478b1ec |
| channels | 8 to 16 | 8 | trial-synth-12 |
| setup WNS, SS | 0 ps | func +10.1 / +174.0 / +221.7 ps at SS / TT / FF, after 12 threshold swaps | release 1.1, 478b1ec |
| hold WNS | 0 ps | func +13.3 / +8.4 / +1.3 ps, shift +13.3 / +8.4 / +1.3 ps, shift output hold +45.9 / +25.1 / +12.3 ps at SS / TT / FF, all pass | release 1.1, 478b1ec |
| slew, capacitance, port buffers | none over | none over at any corner (worst slew 267.8 ps at FF against 320); port buffers pass | release 1.1, 478b1ec |
| clock pin slew at TT | 60 ps (kit) | 52.4 ps, pass; port skew 56.2 ps | release 1.1, 478b1ec |
| router violations, DRC, LVS | 0, clean | 0 router violations, 0 DRC markers judged in 108 windows, LVS traced to the cell pins, all pass | release 1.1, 478b1ec |
| detailed routing, 8 threads | fits the machine | 37.6 min and 23.9 GB (first routing), 40.2 min and 25.1 GB (ECO routing) | release 1.1, 478b1ec |
| static IR drop | 3% per rail | 0.68% (4.75 mV) on VDD, 0.59% (4.15 mV) on VSS, an estimate (SRAM power) | release 1.1, 478b1ec |
| power in the workload, TT | none | 41.93 mW (leakage 1.63 mW, clock network 6.81 mW), an estimate (SRAM power) | release 1.1, 478b1ec |
| SLVT share of cells | at most 25% | 17.8% (every clock cell is SLVT) | release 1.1, 478b1ec |
| insertion delay, max at SS | 350 ps core, 420 ps divided | 336.9 / 337.7 / 334.5 ps (core / h / q), pass, with sign-off's parasitics | release 1.1, 478b1ec |
| skew within a domain | 80 ps at both corners | registers only, as the clock report then measured: SS 49.1 / 48.1 / 67.1 ps, FF 40.7 / 40.0 / 51.6 ps (core / h / q); with the SRAMs see release 1.3 | release 1.1, 478b1ec |
| cross-ratio alignment, worst pair | 80 ps at both corners | all 6 pairs pass at both corners, worst 53.9 ps (clk_q to clk_core, SS) (`runs/cross-ratio-release-1.1.txt`) | release 1.1, 478b1ec |
| scan shift simulation, 8 chains | every bit after the chain length | pass, chains of 2,560 or 2,561 flops | release 1.1, 478b1ec |
| four-state reset simulation | no unknown control output | pass, 8 runs on the RTL and the synthesized netlist | release 1.1, 478b1ec |
| hand-off views (`make views`) | every view from the final database | built in 376 s by `make views` in the release's clone after its `make signoff`, and checked as `doc/integration.rst` lists | release 1.1, 478b1ec |

### Release 1.2

The ECO's figures from release 1.2's clean-checkout run
(`runs/release-1.2.rst`, with a table against release 1.1). Its databases
are byte for byte those of run eco3, the same ECO in a working build
(`runs/eco2.rst`), so every figure below is eco3's too.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| whole `make signoff` from a clean checkout | SIGNOFF PASS | SIGNOFF FAIL, 28 passed; failed: record (a pending row with nothing to cover, now removed); open: goals (nets routed again, in `signoff/pending`); every own script passed; 4 h 49 min at 8 threads, exit 2 | release 1.2, 6ba161f |
| `signoff run --release` on release 1.2 | SIGNOFF PASS | not run: `goals` is open | release 1.2, 6ba161f |
| R19 case in `reset_alone` | fails on release 1.1, passes on release 1.2 | fails on release 1.1's RTL (`smp_ready` at edge 440), passes on release 1.2's RTL, and on its netlists in sign-off's gatesim (24 of 24) | eco-bench, ae59327; release 1.2, 6ba161f |
| R27 and R28 cases in `reset_alone` and `failures` | pass on release 1.2 | pass: q reset on each of eight clk_q edges around the passing edge, and an arm in the first cycle after BUSY falls from ABORT and from a memory error (`runs/eco-bench.rst`) | eco-bench2, 39bd87e; release 1.2, 6ba161f |
| mutants of the changed logic | all caught | 16 of 17 caught, the survivor proved equivalent by k-induction (`runs/eco-bench.rst`); sign-off's draw 93.3% / 85.0% | eco-bench, ae59327; release 1.2, 6ba161f |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged | pass (7 of 7), the 6 removed gates listed under `except` | release 1.2, 6ba161f |
| cells added / removed / resized / moved | 13 / 6 / 0 / 0 | 13 / 6 / 0 / 0, met | release 1.2, 6ba161f |
| nets routed again | 44 | 52, missed: the comparison also counts the 6 nets of the removed gates, and the router took 2 held nets whose wires cross a new cell's pins | release 1.2, 6ba161f |
| equiv with the patched synthesis, rtl with the patched RTL | pass | pass (6 of 6, 7 of 7) | release 1.2, 6ba161f |
| setup WNS, func, SS / TT / FF | 0 ps | +10.0 / +174.0 / +221.7 ps (release 1.1: +10.1 / +174.0 / +221.7) | release 1.2, 6ba161f |
| hold WNS, func and shift, SS / TT / FF | 0 ps | +13.2 / +8.4 / +1.3 ps in both modes (release 1.1: +13.3 / +8.4 / +1.3) | release 1.2, 6ba161f |
| new paths through the ECO's cells, SS | met | setup +399.1 ps, hold +112.6 ps (flow extraction) | release 1.2, 6ba161f |
| router violations, DRC, LVS | 0, clean | 0 violations in sign-off's routing check, 0 DRC markers, LVS 7 of 7 | release 1.2, 6ba161f |
| IR drop, power grid, power at TT | pass | 0.68% on VDD, grid 7 of 7, 41.93 mW, estimates (SRAM power) | release 1.2, 6ba161f |
| insertion delay, max at SS | 350 ps core, 420 ps divided | 336.9 / 337.7 / 334.5 ps (core / h / q), with sign-off's parasitics, as release 1.1 | release 1.2, 6ba161f |
| skew within a domain | 80 ps at both corners | registers only: SS 49.1 / 48.1 / 67.1 ps, FF 40.7 / 40.0 / 51.6 ps, as release 1.1 | release 1.2, 6ba161f |
| cross-ratio alignment | 80 ps at both corners | all 6 pairs pass, worst 53.9 ps; clk_core to clk_h has 1,329 register pairs against release 1.1's 1,327, two more, which the two new paths from `pass_active` account for (`runs/cross-ratio-release-1.2.txt`) | release 1.2, 6ba161f |
| SLVT share, utilization | at most 25% | 17.8%, 59.9% | release 1.2, 6ba161f |
| scan shift simulation with release 1.1's chains | every bit after the chain length | pass, 8 chains of 2,560 or 2,561 flops | release 1.2, 6ba161f |
| four-state reset simulation | no unknown control output | pass, 8 runs on the patched RTL and the ECO's synthesis | release 1.2, 6ba161f |
| ECO route step, 8 threads | fits the machine | 46 nets routed in 1,460 s, peak 25.1 GB (the router works over the whole block) | release 1.2, 6ba161f |
| hand-off views | every view from the ECO's database | built by `make eco-views`, byte for byte eco3's views except dates, time stamps and paths; the checks of `doc/integration.rst`, run on eco3's views, give release 1.1's results | release 1.2, 6ba161f; eco3, b0a1580 |

### Release 1.3

The ECO's figures from release 1.3's clean-checkout run
(`runs/release-1.3.rst`). Its databases are byte for byte those of run
eco4, the same ECO in a working build (`runs/eco4.rst`, with a table
against release 1.2), so every figure below is eco4's too. The bench
figures are from `runs/eco-bench-1.3.rst` and `runs/eco-mutants-1.3.rst`.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| whole `make signoff` from a clean checkout | SIGNOFF PASS | SIGNOFF OPEN, 28 passed (routing 6 of 6, slack 39 of 39, gatesim 24 of 24 among them); open: goals (nets routed again, in `signoff/pending`); antenna, rebuilt, levels, faults, record not applicable; every own script passed; 5 h 09 min at 8 threads, exit 0 | release 1.3, 0c4d95f |
| whole `make signoff`, working build | SIGNOFF PASS | the same verdict and figures | eco4, 458be08 |
| `signoff run --release` on release 1.3 | SIGNOFF PASS | not run: `goals` is open | release 1.3, 0c4d95f |
| R36 to R39 sweeps in `reset_alone`, `failures` and `reset_crossing` | fail on release 1.2, pass on release 1.3 | 19 of 32, 22 of 35, 1 of 15 and 12 of 48 runs wrong on release 1.2's RTL, none on release 1.3's | eco-bench3, b3362e0 |
| mutants of the changed logic | all caught or proved | 25 of 32 caught, 6 proved unable to change an output, 1 (the tag check) proved to change only the finish's length after a clk_q reset, which the interface leaves free (`runs/eco-mutants-1.3.rst`) | eco-mutants-1.3, d437dfe |
| mutants and coverage, sign-off's draw | 85% / 70%, 90% / 90% | 93.3% / 85.0%, lines 98.8%, branches 97.4% | eco-bench3, b3362e0 |
| bench on RTL, 12 runs | all pass, under 40 s | all pass, `rtl_simulation_s` 21.3 | eco-bench3, b3362e0 |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged | pass (7 of 7), the 11 removed gates listed under `except` | eco4, 458be08 |
| cells added / removed / resized / moved | 31 / 11 / 0 / 0 | 31 / 11 / 0 / 0 (ECO steps; no repair cell) | eco4, 458be08 |
| nets routed again | 101 | 110 (ECO route step: 99 routed, 9 of them held nets whose M2 wires lie over new cells; with the 11 nets of the removed gates), missed, in `signoff/pending` | eco4, 458be08 |
| equiv, rtl, gatesim | pass | pass (6 of 6, 7 of 7, 24 of 24) | eco4, 458be08 |
| setup WNS, func, SS / FF | 0 ps | +10.1 / +221.7 ps (release 1.2: +10.0 / +221.7) | eco4, 458be08 |
| hold WNS, func and shift, SS / FF | 0 ps | +13.2 / +1.3 ps in both modes, as release 1.2 | eco4, 458be08 |
| new paths through the ECO's cells, SS | met | setup +214.3 ps, hold +112.2 ps (flow extraction) | eco4, 458be08 |
| routing, DRC, LVS, IR drop, power grid, power at TT | clean, 3% | routing 6 of 6, DRC 3 of 3, LVS 7 of 7, IR 0.68% on VDD, grid 7 of 7, 41.93 mW, estimates (SRAM power) | eco4, 458be08 |
| insertion delay, max at SS | 350 ps core, 420 ps divided | 336.9 / 337.7 / 334.5 ps (core / h / q), as release 1.1 | eco4, 458be08 |
| skew within a domain, every clock sink | 80 ps at both corners | SS 51.9 / 48.1 / 79.3 ps, FF 40.7 / 40.0 / 56.6 ps (core / h / q), pass; clk_q at SS by 0.7 ps | eco4, 458be08 |
| cross-ratio alignment | 80 ps at both corners | all 6 pairs pass, worst 53.9 ps (clk_q to clk_core, SS); 1,342 and 1,916 register pairs from clk_core and clk_q to clk_h, against 1,329 and 1,755 in release 1.2, from the new paths (`runs/cross-ratio-eco4.txt`) | eco4, 458be08 |
| scan shift simulation with release 1.1's chains | every bit after the chain length | pass, 8 chains of 2,560 or 2,561 flops (run by hand on eco4's netlist) | eco4, 458be08 |
| four-state reset simulation | no unknown control output | pass, 8 runs on the patched RTL and the ECO's synthesis | eco4, 458be08 |
| ECO route step, 8 threads | fits the machine | 99 nets routed in 1,633 s, peak 25.2 GB | eco4, 458be08 |
| hand-off views | every view from the ECO's database | built by `make eco-views`; the release run's views equal eco4's except dates, time stamps and paths; every check of `doc/integration.rst` passed on eco4's views, and the model arcs were measured on them at SS and FF | release 1.3, 0c4d95f; eco4, 458be08 |

Open: releases 1.2 and 1.3 are not signed off, so `signoff run --release`
has not been run on either. Release 1.3's net target is missed (110 nets
routed again against 101), because the router also routed 9 held nets whose M2 wires lie
over the new cells. The mutant of release 1.3's change without the tag check
survives the bench, because it only lengthens the finish after a clk_q
reset (`runs/eco-mutants-1.3.rst`). clk_q's skew over every clock
sink is 79.3 ps at SS against 80 ps, set by the fix SRAM's clock pin
against the ingest's capture registers. The ECO's route step peaks at
25.2 GB for 99 nets, because the router works over the whole block. Review
row R33 (the ID register does not tell the releases apart) is open, no
bench case writes the engine settings while BUSY (R35), and the bound of
R32 is derived, not run. Each channel is placed as two loosely joined parts
up to 169 um apart (`doc/plan.rst`, section Placement); keeping them
together was not tried. The forwarded clocks leave the block 52 to 58 ps
after their domains' means at SS, because the ECO stage delays them for
their shift output hold. The repository keeps no tags, so the passes and
releases are marked by this table and their records.

## Using the repository

You need these tools on the PATH: `signoff` (the sign-off command), OpenROAD
and OpenROAD-flow-scripts (at `$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of the flow.
The mutant proofs also need SymbiYosys (`sby`) with `yices-smt2` and
`yosys-abc`.
Python 3 with NumPy runs the reference model.

| Command | What it does |
|---|---|
| `make test` | the checks of every landing (the command that CI runs) |
| `make bench` | the bench on the RTL through `signoff run --only lock,design,bench` |
| `make cases` | regenerates the bench's case files from the reference model |
| `make place` | synthesis and the flow through placement, into `build/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make eco`, `make final` | the flow to clock trees, to detailed routing, through the closure ECO stage, and to the GDS of release 1.1 |
| `make eco-src`, `make eco-synth` | the patched copy of `rtl/` and `tb/` under `build/eco/src`, and its synthesis with the frozen settings |
| `make eco-final`, `make eco-views` | release 1.1's database, its checksum, the ECO's steps and the GDS, and the hand-off views of the ECO's database in `build/eco/crepe_hse/views/` |
| `make eco-mutants` | release 1.3 and the 32 mutants of its change against the twelve bench runs, one run per CPU of `MUTANT_CPUS` (default `0-3`), into `build/eco/mutants/` |
| `make eco-proofs` | the proofs of the mutants that the bench does not catch, each with its wrong variant, one per CPU of `PROOF_CPUS` (default `0-1`); fails unless every one ends as expected |
| `make signoff` | release 1.3: the ECO's GDS and views, the whole `signoff run` of `signoff/crepe_hse_eco.toml`, and the scan, reset and clock checks below on the ECO's database; `SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv` |
| `make signoff-frozen` | the same for release 1.1 alone, with `signoff/crepe_hse.toml` |
| `make scan-sim` | flushes a pattern through every scan chain of the final netlist |
| `make reset-sim` | four-state reset simulation of the RTL and a netlist (`RESET_SIM_NETLIST`, default the synthesized one) |
| `make targets` | insertion, skew, cross-ratio alignment, utilization and SLVT share at both corners |
| `make worst-paths` | the five worst setup and hold paths of each mode at SS and FF from the sign-off run's reports (`make signoff` runs it last) |
| `make views` | the hand-off views: GDS, abstract, netlist, SPEF and timing models of both corners, both SDCs and the cross-ratio report |
| `make image` | draws `runs/layout.png` from a database (`IMAGE_DB`), with the cells listed in `IMAGE_MARKED` drawn as squares |

`make test` runs `scripts/ci.sh`: `signoff run signoff/crepe_hse.toml --only
lock,design,bench,mutants,coverage`, `make eco-src` (the patches must apply
exactly) with `signoff run signoff/crepe_hse_eco.toml --only
lock,design,bench`, the flow through placement (which stops
on an unconstrained endpoint, an SDC name that matches nothing, an illegal
macro or an unconnected supply pin), `signoff run --early` on the placed
database, and the floorplan and scan check. It took 23 min 43 s on 4 cores
in run ci-eco12 (commit ca1262a).
Each flow stage is redone only when the content of its inputs changes.

The clock report (`make targets`) is the project's own check of the targets
that `signoff` does not measure. With `PARASITICS=global_route` and
`FINAL_DB` set to a clock-tree database it judges a tree on a global route
made in its own session, as the fourth tree design was judged before it was
routed (`runs/clock-tree-4.rst`). Its cross-ratio report,
`build/crepe_hse/reports/cross_ratio.txt`, is a hand-off deliverable.

`build/` is a local folder, or a link to one, and is never committed. The
`signoff` command is the project's sign-off: only its SIGNOFF PASS signs the
design off.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: ports and registers
- `doc/predictor.rst`, `doc/solver.rst`: the arithmetic of the predictor and the solver
- `doc/design_review.rst`: the review of the plan
- `doc/integration.rst`: integration notes
- `runs/`: the run table and the records of the runs that decided something
