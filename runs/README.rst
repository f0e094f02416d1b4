Runs
====

Each row is one run of the flow or the bench that decided something. Slack
figures are at the slow corner (SS, 0.63 V, 100 C) in ps, hold at the fast
corner. A dash means that the stage was not reached or the figure was not
measured. The records below the table give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core / clk_h / clk_q
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial-synth-12
     - scratch, before the first commit
     - global placement, stopped
     - not measured
     - not measured
     - not measured
     - 0.98, not converging
     - not measured
     - 35,587 (with 5,850 of SRAM)
   * - ci-65300d1
     - 65300d1
     - detailed placement, scan stitched
     - -226.9 / -103.6 / met
     - -253,229 / -954 / 0
     - not run
     - 0.0999 (placement), routing estimate 0
     - not run
     - 29,842 (59%)
   * - ci-fd41a09 (same figures as place-2037e79)
     - fd41a09
     - detailed placement, scan stitched
     - -51.1 / -36.6 / met
     - -5,805 / -354 / 0
     - not run
     - not recorded
     - not run
     - 30,554 (59%)
   * - ci-e5a96b9
     - e5a96b9
     - detailed placement, scan stitched
     - -46.7 / met / met
     - -105.7 / 0 / 0
     - not run
     - not recorded
     - not run
     - 30,020 (59%)
   * - pass1-54a6a7d
     - 54a6a7d
     - global route; detailed route stopped on DRT-0509
     - -150.6 after global route (functional SDC, placement estimate)
     - -46,276
     - +6.6 (flow SDC, slow corner)
     - 0
     - not run
     - not recorded
   * - pass2-e5a96b9
     - e5a96b9
     - detailed route, stopped after two iterations
     - -4.0 after global route (functional SDC, placement estimate)
     - -5.8
     - +6.6 (flow SDC, slow corner)
     - 0
     - 6,292 router markers
     - not recorded
   * - pass3
     - 4aff1cd (0f6ca96 with 23eabe1 and baa36db)
     - GDS and the whole sign-off run (``full-pass.rst``)
     - -50.9 / met / met (extracted, sign-off, functional mode)
     - -6,331 over 327 endpoints
     - -17.2 func, -28.6 shift (FF)
     - 0
     - 0 router violations, 0 DRC violations
     - 25,527 (61.9%)
   * - power3-dc60250
     - dc60250
     - ``--only power,ir`` on the pass3 database with the derived ``macro_mw``
     - -
     - -
     - -
     - -
     - -
     - 44.1 mW, drop 0.83%
   * - frz-42c7728
     - 42c7728
     - clock trees of the frozen RTL, and its size (``rtl-freeze.rst``)
     - not measured
     - not measured
     - not measured
     - not measured
     - not run
     - 154,703 logic cells
   * - pass4a
     - 4bc38f7, sizing one cell size a round
     - hold repair (``closure-clocks.rst``)
     - met after repair (placement estimate)
     - 0
     - 3,621 hold cells (func), 0 (shift)
     - not run
     - not run
     - not recorded
   * - pass4b
     - 4bc38f7 (frozen RTL with reset copies, 43f4740)
     - ECO stage; its final routing left 266 nets open (``closure-clocks.rst``,
       ``route-memory.rst``, ``cross-ratio-pass4b.txt``)
     - +0.17 after global route (estimate); -42.1 on the routed database and
       +9.5 after the ECO repairs (the flow's extraction, functional mode)
     - -550.4 over 27 endpoints before the ECO repairs, 0 after
     - 3,343 hold cells (func), 0 (shift); at FF on the routed database -12.3
       func, +12.8 shift; +5.0 func after the ECO repairs
     - 0
     - 18 rect-only on three double-width clock nets, after 64 iterations
       (73 min, 23.9 GB peak)
     - 22,082 in 43,608 of rows at placement (56.0% start)
   * - pass4c
     - 4bc38f7 with clocks on M5 to M7 and SRAM gates sized
     - global route (``closure-clocks.rst``)
     - -2.4 after repair (global-route estimate)
     - -4.7
     - 3,771 hold cells (func), 0 (shift)
     - 0
     - not run
     - as pass4b
   * - pass5
     - f549d66 and ed7af4b, 8b6cff8 for the threshold swaps (RTL of
       43f4740 and 9e3600c)
     - GDS and a whole ``make signoff`` (``closure-pass5.rst``)
     - -6.2 after global route (estimate); -26.7 routed, +1.6 after the ECO
       repairs, -63.8 after the ECO routing, +5.0 after the threshold swaps
       (sign-off, SS)
     - 0 after the swaps
     - 3,780 hold cells and 582 in the ECO stage; sign-off func +2.6 at FF,
       shift -60.2 at SS
     - 0
     - 0 router violations in both routings (47.6 and 51.3 min, 24.0 and
       25.7 GB); sign-off's DRC failed on lost router patches, fixed
     - 23,989 (59.9% of the core)
   * - pass5-shift
     - 5832862's ECO stage on pass5's ``5_3_eco_hold.odb``
     - the shift and shift_slow steps (``release-1.0.rst``)
     - not measured
     - not measured
     - shift -37.8 at FF before, +1.3 after; -39.9 at SS before, +5.1 after
     - not measured
     - not run
     - as pass5
   * - pass5-balance
     - 5832862's balance and hold stages on pass5's clock tree
     - balance and hold (``release-1.0.rst``)
     - +0.0 after repair (placement estimate)
     - 0
     - 3,309 hold cells (func), 21 (shift)
     - not measured
     - not run
     - as pass5
   * - release 1.0
     - 5832862 (RTL of 43f4740 and 9e3600c), clean clone
     - GDS, views and a whole ``make signoff`` (``release-1.0.rst``)
     - -3.8 after global route (estimate); +10.5 routed, -62.7 after the
       ECO routing, +8.6 after the threshold swaps (sign-off, SS)
     - 0 after the swaps
     - 3,309 hold cells and 559 in the ECO stage; sign-off func +2.3 at FF,
       shift -5.4 at SS and -10.7 at FF (``clk_h_out``)
     - 0
     - 0 router violations in both routings (46.1 and 49.0 min, 23.8 and
       25.2 GB); sign-off's DRC and LVS pass
     - 23,954 (59.9% of the core)
   * - pass6
     - 9a88bd7 (sign-off with bc72709's pending list), the ECO stage and all
       after it redone on release 1.0's routed database
     - GDS and a whole ``make signoff`` (``closure-eco.rst``)
     - -68.6 after the ECO routing, +10.8 after the threshold swaps
       (sign-off, SS)
     - 0 after the swaps
     - 569 in the ECO stage; sign-off func +3.4 at FF, shift -3.9 at SS on
       one scan input
     - 0
     - 0 router violations (ECO routing 48.8 min, 25.2 GB); sign-off's DRC
       and LVS pass
     - 23,955 (59.9% of the core)
   * - pass7
     - b0eb1a7, the ECO stage on release 1.0's routed database
     - ECO design step, stopped (GRT-0703) (``closure-eco.rst``)
     - -228.5 at the design step (estimate)
     - -23,418 over 311 endpoints
     - not reached
     - not reached
     - not reached
     - not recorded
   * - pass8
     - 5cd7a3d (sign-off with f239740's pending list), the ECO stage and all
       after it redone on release 1.0's routed database
     - GDS, views and a whole sign-off run, SIGNOFF PASS (``closure-eco.rst``)
     - +6.8 before the ECO routing (estimate), +9.2 routed, no swap needed
     - 0
     - 568 in the ECO stage; sign-off func +3.3 at FF, shift +4.1 at SS and
       +1.9 at FF
     - 0
     - 0 router violations (ECO routing 50.2 min, 25.4 GB); sign-off's DRC
       and LVS pass
     - 24,027 (60.0% of the core)
   * - tree-pass8, tree-slvt, tree-notop, tree-split, tree-pass9
     - pass8's clock-tree database, then 7aec2c0 and its forerunners from
       the clock-tree stage on pass8's placement
     - clock-tree database read on a global route in the clock report, no
       detailed routing (``clock-tree-4.rst``)
     - clk_core latest sink 455.5 / 388.9 / 367.1 / 380.2 / 376.6 (estimate,
       clock insertion, not slack); tree-notop failed clk_q skew
     - not measured
     - 2,822 cells before routing in tree-pass9 (pass8: 3,309)
     - 0 in tree-pass9's global-route stage
     - not reached
     - not recorded
   * - pass9
     - c1ba315 from the clock-tree stage on, on pass8's placement
     - GDS; ``signoff run --only slack,clocks,electrical``, all three pass;
       clock report all pass (``clock-tree-4.rst``)
     - -2.06 at global route (estimate), +12.6 before the ECO routing
       (estimate), -17.6 routed, +10.1 after 12 threshold swaps (sign-off)
     - 0
     - 2,822 + 18 before routing, 372 in the ECO stage; sign-off func +1.3
       at FF, shift +13.3 at SS and +1.3 at FF
     - 0
     - 0 router violations (first routing 39.8 min, 24.0 GB; ECO routing
       38.9 min, 25.1 GB); DRC and LVS not run
     - not recorded
   * - release 1.1
     - 478b1ec, clean clone
     - GDS and a whole ``make signoff``, SIGNOFF PASS, every own script
       passed; ``signoff run --release`` SIGNOFF PASS, 29 passed
       (``release-1.1.rst``)
     - -2.06 at global route (estimate), +12.6 before the ECO routing
       (estimate), -17.6 routed, +10.1 after 12 threshold swaps (sign-off);
       every database from the clock tree on byte for byte pass9's
     - 0
     - 2,822 + 18 before routing, 376 in the ECO stage; sign-off func +1.3
       at FF, shift +13.3 at SS and +1.3 at FF
     - 0
     - 0 router violations (first routing 37.6 min, 23.9 GB; ECO routing
       40.2 min, 25.1 GB); sign-off's DRC and LVS pass
     - 23,968 (59.9% of the core)
   * - eco-bench
     - ae59327, working tree
     - bench only: release 1.2's ``reset_alone`` fails on release 1.1's RTL
       and all twelve runs pass on release 1.2's (``eco-bench.rst``)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - ci-eco12
     - ca1262a, clean clone
     - ``.ci/run`` with an empty HOME, exit 0 in 23 min 43 s on 4 cores, the
       ECO configuration's lock, design and bench included
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - eco1
     - 56bfb8c, working build on release 1.1's database
     - ECO's GDS and views; ``signoff run signoff/crepe_hse_eco.toml``
       SIGNOFF FAIL, 26 passed, failed routing, drc, goals and record
       (``eco1.rst``)
     - +10.0 at SS, +221.9 at FF (sign-off)
     - 0
     - func and shift +13.2 at SS and +1.3 at FF (sign-off)
     - 0
     - router 0 violations (77 nets routed in 305 s, 6.1 GB); sign-off 37
       spacing violations and 3 DRC markers
     - 23,969 (13 cells added, 6 removed)
   * - eco-bench2
     - 39bd87e, working tree
     - bench only: the R27 and R28 cases pass on release 1.2's RTL, each new
       check fails once on a scratch mutation, and release 1.1's RTL still
       fails ``reset_alone`` at R19 (``eco-bench.rst``)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - eco2
     - route step of b0a1580 before its last change, working build of eco1
     - ECO route with the held nets marked dont_touch; sign-off's routing
       and DRC items passed, but 40 held clock nets lost their taper marks
       (``eco2.rst``)
     - +10.0 at SS (sign-off)
     - 0
     - +1.3 at FF (sign-off)
     - 0
     - router 0 violations (46 nets routed in 1,300 s, 25.3 GB); sign-off's
       routing and DRC items pass
     - 23,969
   * - eco3
     - b0a1580, working build of eco1
     - ECO's GDS and views; ``make signoff`` SIGNOFF OPEN, 28 passed, open
       goals (52 nets routed again against 44) and record; every own script
       passed (``eco2.rst``)
     - +10.0 at SS, +221.7 at FF (sign-off)
     - 0
     - func and shift +13.2 at SS and +1.3 at FF (sign-off)
     - 0
     - router 0 violations (46 nets routed in 1,219 s, 25.3 GB); sign-off's
       routing and DRC pass
     - 23,969 (13 cells added, 6 removed)
   * - ci-b0a1580
     - b0a1580, clean clone
     - ``.ci/run`` with an empty HOME, exit 0 in 22 min 30 s on 7 cores,
       the ECO configuration's lock, design and bench included
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - ci-6ba161f
     - 6ba161f, clean clone
     - ``.ci/run`` with an empty HOME, exit 0 in 21 min 00 s, the ECO
       configuration's lock, design and bench included
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - release 1.2
     - 6ba161f, clean clone
     - release 1.1's database rebuilt byte for byte, the ECO's GDS and
       views byte for byte eco3's; ``make signoff SIGNOFF_ARGS=--record``
       SIGNOFF FAIL, 28 passed, failed record (a pending row with nothing
       to cover), open goals (52 nets routed again against 44); every own
       script passed; 4 h 49 min, exit 2 (``release-1.2.rst``)
     - +10.0 at SS, +221.7 at FF (sign-off)
     - 0
     - func and shift +13.2 at SS and +1.3 at FF (sign-off)
     - 0
     - router 0 violations (frozen flow 41.6 and 45.3 min, 25.2 GB; ECO
       route step 46 nets in 1,460 s, 25.1 GB); sign-off's routing, DRC
       and LVS pass
     - 23,969 (13 cells added, 6 removed)
   * - eco-bench3
     - b3362e0, working build
     - bench only: the release 1.3 sweeps fail on release 1.2's RTL and pass
       on release 1.3's; 25 of 32 mutants of the change caught (first
       given as 27, a miscount), 2 proved, 5 misses; sign-off's bench, coverage and mutants pass
       (``eco-bench-1.3.rst``)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - ci-b3362e0
     - b3362e0, clean clone
     - ``.ci/run`` with an empty HOME, exit 0 in 27 min 11 s on 7 cores
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - ci-458be08
     - 458be08, clean clone
     - ``.ci/run`` with an empty HOME, exit 0 in 24 min 31 s on 7 cores
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - ci-56e67e7
     - 56e67e7, clean clone
     - ``.ci/run`` with an empty HOME, exit 0 in 27 min 34 s on 7 cores
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - eco4
     - 458be08, working build
     - release 1.1's database rebuilt byte for byte, release 1.3's ECO, GDS
       and views; ``make signoff SIGNOFF_ARGS=--record`` SIGNOFF OPEN, 28 passed,
       open goals (110 nets routed again against 101); scan, reset and
       clock scripts passed by hand
       (``eco4.rst``)
     - +10.1 at SS, +221.7 at FF (sign-off)
     - 0
     - func and shift +13.2 at SS and +1.3 at FF (sign-off)
     - 0
     - router 0 violations (99 nets routed in 1,633 s, 25.2 GB); sign-off's routing,
       DRC and LVS pass
     - 23,970 (31 cells added, 11 removed)
   * - eco-mutants-1.3
     - d437dfe, working build
     - mutants and proofs only: ``make eco-mutants``, 25 of 32 mutants of
       release 1.3's change caught in 12 min 53 s; ``make eco-proofs``, 21
       of 21 proofs and wrong variants decided as expected in 2 min 44 s,
       six mutants proved unable to change an output, the tag check's
       mutant changes only the finish's length (``eco-mutants-1.3.rst``)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - ci-831402f
     - 831402f, clean clone
     - ``.ci/run`` with an empty HOME, exit 0 in 26 min 55 s on 7 cores
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - ci-3407f06
     - 3407f06, clean clone
     - ``.ci/run`` with an empty HOME, exit 0 in 25 min 24 s on 7 cores
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - release 1.3
     - 0c4d95f, clean clone
     - release 1.1's database rebuilt byte for byte, the ECO's databases,
       netlist and timing models byte for byte eco4's; ``make signoff
       SIGNOFF_ARGS=--record`` SIGNOFF OPEN, 28 passed, open goals (110
       nets routed again against 101); every own script passed; 5 h 09
       min, exit 0 (``release-1.3.rst``)
     - +10.1 at SS, +221.7 at FF (sign-off)
     - 0
     - func and shift +13.2 at SS and +1.3 at FF (sign-off)
     - 0
     - router 0 violations (frozen flow 40.2 and 46.3 min, 25.0 GB; ECO
       route step 99 nets in 1,740 s, 25.2 GB); sign-off's routing, DRC
       and LVS pass
     - 23,970 (31 cells added, 11 removed)
   * - ci-ab52269
     - ab52269, clean clone
     - ``.ci/run`` with an empty HOME, exit 0 in 31 min 31 s on 7 cores
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured

Checks by signoff with ``--only`` and ``-D stage=3_place``, on the placed
database of pass2-e5a96b9 standing in for the final one: gatesim-pass2 (96 of
96 runs pass on the synthesized and placed netlists, 24 minutes on 4 cores),
equiv-pass2 (pass, 104 s), rtl-pass2 (fails on register correspondence,
3,151 s, see ``rtl-check.rst``), size-pass2 (fails at 157,254 logic cells against
150,000), and logic-pass2 at e842b04 (structure and crossings pass, once
the AXI response and address bits were listed and the shift-mode reset entry
was dropped).

Records
-------

- ``trial-synthesis.rst``: first synthesis at 12 channels and the choice of
  ``NUM_CHANNELS``
- ``placement.rst``: the stalled global placement, and the two RTL paths
  that set placed timing
- ``bench.rst``: the bench's build time, the lost PASS command, and the
  mutants
- ``clock-tree.rst``: the tool's latency balancer, the weak gates and the
  early root registers, from the first two routed passes
- ``first-routed-pass.rst``: global and detailed routing of pass2-e5a96b9,
  and the project's own checks on its netlist
- ``rtl-check.rst``: why signoff's RTL-against-netlist check fails, and the
  planned RTL and synthesis change
- ``closure-clocks.rst``: the clock trees built to an insertion budget, and
  three designs against the clock targets
- ``route-memory.rst``: where detailed routing's memory went, and the
  halved memory and time of pass4b
- ``cross-ratio-pass4b.txt``: the cross-ratio alignment summary of pass4b's
  routed database at both corners
- ``closure-pass5.rst``: the enable-net repair, the ECO stage's routing, the
  threshold swaps and the whole sign-off run of pass5
- ``cross-ratio-pass5.txt``: the cross-ratio alignment report of pass5's
  final database at both corners
- ``release-1.0.rst``: the shift timing, shift hold and clock slew fixes,
  and release 1.0's clean-checkout ``make signoff``
- ``cross-ratio-release-1.0.txt``: the cross-ratio alignment report of
  release 1.0's final database at both corners
- ``closure-eco.rst``: the ECO stage's estimate of the nets it changes, the
  moved clock sinks, the forwarded clocks' shift hold, and passes 6 to 8
- ``cross-ratio-pass6.txt``: the cross-ratio alignment report of pass6's
  final database at both corners
- ``cross-ratio-pass8.txt``: the cross-ratio alignment report of pass8's
  final database at both corners
- ``clock-tree-4.rst``: the causes of pass8's clock misses by segment, the
  global-route estimate's calibration, the fourth tree design and pass9
- ``release-1.1.rst``: release 1.1's clean-checkout ``make signoff``, its
  stage times, worst paths and release bars, against pass8
- ``cross-ratio-release-1.1.txt``: the cross-ratio alignment report of
  release 1.1's final database at both corners, with sign-off's parasitics
- ``worst-paths-release-1.1.txt``: the five worst setup and hold paths of
  each mode at SS and FF from release 1.1's sign-off run
- ``eco-bench.rst``: release 1.2's bench case for review row R19, on release
  1.1's and release 1.2's RTL, and the mutants of the changed logic
- ``eco1.rst``: release 1.2's functional ECO on release 1.1's database, its
  routing with the other nets held, and its sign-off run
- ``eco2.rst``: runs eco2 and eco3, the ECO's routing against held routed
  nets, and eco3's sign-off run
- ``cross-ratio-eco3.txt``, ``worst-paths-eco3.txt``: eco3's cross-ratio
  report and worst paths
- ``release-1.2.rst``: release 1.2's clean-checkout ``make signoff``, its
  stage times, ECO figures against the targets and worst paths, against
  release 1.1
- ``cross-ratio-release-1.2.txt``: the cross-ratio alignment report of
  release 1.2's final database at both corners, with sign-off's parasitics
- ``worst-paths-release-1.2.txt``: the five worst setup and hold paths of
  each mode at SS and FF from release 1.2's sign-off run
- ``eco-bench-1.3.rst``: release 1.3's bench sweeps for review rows R36 to
  R39 on release 1.2's and release 1.3's RTL, and the mutants of the change
- ``eco-mutants-1.3.rst``: the mutants of release 1.3's change from the
  committed runner, and the proofs of the mutants that survive
- ``release-1.3.rst``: release 1.3's clean-checkout ``make signoff``, its
  stage times, sign-off items and own checks, against release 1.2
- ``eco4.rst``: release 1.3's ECO on release 1.1's database, its route and
  its ``make signoff`` in a working build, against release 1.2
- ``cross-ratio-eco4.txt``, ``worst-paths-eco4.txt``: eco4's cross-ratio
  report and worst paths
