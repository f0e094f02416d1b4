Release 1.3
===========

Release 1.3 is one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of main at commit 0c4d95f, with ``build/`` a link to an empty folder, on 8
threads (the flow's default ``NUM_CORES``, the run pinned to 8 cores). It
ran from 17:53:33 to 23:02:49 UTC on 2026-12-27 (5 h 09 min) and ended with
exit status 0. In that one command it synthesized the frozen RTL, ran
the frozen flow to release 1.1's final database and checked that
database's checksum, applied both RTL patches and the bench patch of
``eco/`` to a copy of the sources, synthesized the patched RTL, ran the
ECO's steps from release 1.1's database to a GDS and the hand-off views,
and then ran ``signoff run signoff/crepe_hse_eco.toml --record``, the scan
shift and reset simulations, the clock report (``make targets``) and
``make worst-paths`` on the ECO's database.

The sign-off command's verdict line for the ECO's configuration, the only
configuration that ``make signoff`` runs::

  SIGNOFF OPEN crepe_hse_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Release 1.3 is not signed off. Every check that measures the design passed
(28), and the own scripts all passed: the scan shift simulation, the reset
simulation, the clock report at both corners and the worst path listing.
``goals`` is open on the ECO's net target alone: 110 nets routed again
against at most 101, listed in ``signoff/pending``. The record check wrote
the run's figures to ``runs/signoff.csv`` and compared nothing, as a
``--record`` run does.

What the run rebuilt
--------------------

The run's products were compared by checksum with release 1.1's recorded
checksum and with run eco4 (458be08, ``eco4.rst``), which made the same ECO
in a working build:

- Release 1.1's ``6_final.odb`` was rebuilt byte for byte. Its SHA-256
  equals ``eco/release-1.1.sha256``, which the ECO's start step checks
  before it reads the database.
- The ECO's databases (``eco_1_logic.odb``, ``eco_2_hold.odb``,
  ``eco_2_shift.odb``, ``eco_3_route.odb`` and ``6_final.odb``), its DEF,
  its netlist and both timing models are byte for byte eco4's. The
  synthesized netlist of the patched RTL differs only in the source paths
  that Yosys writes into its attributes, the parasitics only in their date
  line, and the GDS only in the time stamps of its library and structure
  records (1,326 bytes).
- The layout picture drawn from the run's final database with the ECO's
  cells marked (``make image``) is byte for byte the committed
  ``layout.png``.
- The route step routed the same 99 nets as eco4, 9 of them held nets,
  to 0 violations.

Commit 56e67e7, which eco4 did not have, joins two loops of the ECO's logic
step. This run made its logic database with that commit's script, and the
database equals eco4's byte for byte.

Stage times
-----------

From the run's ``logs/stage_times.txt`` of both design folders, at 8
threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - This run
     - Peak memory
     - eco4
   * - synthesis
     - 422 s
     - 0.8 GB
     - 398 s
   * - floorplan, taps, grid, scan
     - 160 s
     - 2.1 GB
     - 147 s
   * - global placement, stitching, detailed placement
     - 311 s
     - 2.1 GB
     - 308 s
   * - clock tree
     - 74 s
     - 1.8 GB
     - 63 s
   * - balancing
     - 648 s
     - 2.5 GB
     - 598 s
   * - hold (func, shift, check)
     - 166 s
     - 2.5 GB
     - 156 s
   * - global route
     - 412 s
     - 3.5 GB
     - 442 s
   * - detailed route
     - 2,412 s
     - 23.9 GB
     - 2,745 s
   * - closure ECO repairs (9 steps)
     - 2,237 s
     - 5.6 GB
     - 2,283 s
   * - closure ECO routing
     - 2,778 s
     - 25.0 GB
     - 2,625 s
   * - threshold swaps (find, apply)
     - 239 s
     - 4.0 GB
     - 157 s
   * - finish of release 1.1's database
     - 112 s
     - 3.3 GB
     - 85 s
   * - synthesis of the patched RTL
     - 503 s
     - 0.8 GB
     - -
   * - ECO logic step
     - 257 s
     - 4.0 GB
     - 244 s
   * - ECO hold step (func)
     - 265 s
     - 3.8 GB
     - 187 s
   * - ECO hold step (shift)
     - 228 s
     - 4.0 GB
     - 211 s
   * - ECO route step
     - 1,740 s
     - 25.2 GB
     - 1,633 s
   * - ECO check step
     - 132 s
     - 3.2 GB
     - 132 s
   * - ECO finish
     - 93 s
     - 3.3 GB
     - 81 s
   * - ECO stream
     - 26 s
     - 1.5 GB
     - 18 s
   * - timing model, SS
     - 105 s
     - 3.3 GB
     - 94 s
   * - timing model, FF
     - 89 s
     - 2.7 GB
     - 79 s
   * - ``signoff run``
     - 4,546 s
     - 20.0 GB
     - 4,788 s
   * - scan shift simulation
     - 159 s
     - 3.6 GB
     - 156 s
   * - reset simulation
     - 59 s
     - 1.9 GB
     - 51 s
   * - clock report (``make targets``)
     - 155 s
     - 3.4 GB
     - 165 s

The frozen flow took 9,971 s (2 h 46 min) to release 1.1's final database,
against 10,007 s for the same stages in eco4 and 8,633 s in release 1.1's run, whose
database this run rebuilt byte for byte. The ECO took 3,438 s (57 min) from
the patched synthesis to the views, 1,740 s of it in the route step. The
sign-off run took 4,546 s (1 h 16 min) and the own scripts 373 s. The whole
run took 5 h 09 min, and its peak, 25.2 GB, was in the ECO's route step.

ECO figures against the targets
-------------------------------

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Target (at most)
     - Release 1.3
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - unchanged, 7 of 7 items pass; the placement changes are the 11
       removed gates named under ``except``
   * - cells added
     - 31
     - 31, met
   * - cells removed
     - 11
     - 11, met
   * - cells resized
     - 0
     - 0, met
   * - cells moved
     - 0
     - 0, met
   * - nets routed again
     - 101
     - 110, missed

The net target counted the 90 nets that the ECO touches and the 11 nets of
the removed gates. To clear its last violations the router also routed 9
held nets whose release 1.1 wires have M2 shapes within 0.1 um of a new
cell (``eco4.rst``). The miss stays open in ``signoff/pending``.

Sign-off
--------

The sign-off run took 4,546 s. Its item lines, in the order in which the
checks ended, with lock, size, bench and structure ahead of them::

    PASS  design       14 of 14 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  placement    4 of 4 items passed, 357 s
    PASS  frozen       7 of 7 items passed, 490 s
    PASS  equiv        6 of 6 items passed, 834 s
    PASS  crossings    3 of 3 items passed, 1431 s
    PASS  gatesim      24 of 24 items passed, 2154 s
    PASS  drc          3 of 3 items passed, 2326 s
    PASS  power        3 of 3 items passed, 2346 s
    PASS  mutants      2 of 2 items passed, 2438 s
    PASS  electrical   13 of 13 items passed, 2530 s
    PASS  parasitics   3 of 3 items passed, 2535 s
    PASS  slack        39 of 39 items passed, 2541 s
    PASS  corners      11 of 11 items passed, 2544 s
    PASS  lvs          7 of 7 items passed, 2634 s
    PASS  rtl          7 of 7 items passed, 2916 s
    PASS  exceptions   3 of 3 items passed, 3514 s
    PASS  constrained  19 of 19 items passed, 3514 s
    PASS  clocks       13 of 13 items passed, 3515 s
    PASS  sdc          21 of 21 items passed, 3515 s
    PASS  grid         7 of 7 items passed, 3605 s
    PASS  ir           2 of 2 items passed, 4130 s
    PASS  macros       11 of 11 items passed, 4200 s
    PASS  routing      6 of 6 items passed, 4519 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 110 (at most 101) [open: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The figures equal eco4's. Func setup +10.1 / +174.0 / +221.7 ps and hold
+13.2 / +8.4 / +1.3 ps at SS / TT / FF, and shift hold the same. Power is
41.93 mW in the workload at TT (leakage 1.63 mW, clock network 6.81 mW) and
IR drop 0.68% (4.75 mV) on VDD, estimates (SRAM power). 0 router
violations, 0 DRC markers judged (47,896 in the rules that stock blocks
break too), cell area 23,970 um2, 168,305 placed cells, utilization 59.9%,
wire length 776,707 um. Coverage is 98.8% of lines and 97.4% of branches,
mutants 93.3% and 85.0% of control, and ``rtl_simulation_s`` 17.8. The 15
figures that the record check wrote to ``runs/signoff.csv`` are exactly
those of eco4's committed rows, so the file did not change. The worst
paths of each mode and corner are eco4's (``worst-paths-eco4.txt``, line
for line but for its title).

Own checks
----------

- Scan shift simulation of the ECO's final netlist with release 1.1's chain
  list: PASS, 8 chains of 2,560 or 2,561 flops, every bit shown after
  exactly its chain length.
- Four-state reset simulation of the patched RTL and the ECO's synthesis:
  PASS, all 8 runs.
- Clock report (``make targets``) with the parasitics that sign-off
  extracted for SS and FF: every check passed. Its figures equal eco4's
  (below), and its cross-ratio report is line for line
  ``cross-ratio-eco4.txt``.
- Worst path listing (``make worst-paths``): line for line
  ``worst-paths-eco4.txt`` but for its title line.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Limit
     - clk_core
     - clk_h
     - clk_q
   * - insertion, latest sink at SS
     - 350 / 420 / 420
     - 336.9
     - 337.7
     - 334.5
   * - skew over every clock sink at SS
     - 80
     - 51.9
     - 48.1
     - 79.3
   * - skew over every clock sink at FF
     - 80
     - 40.7
     - 40.0
     - 56.6

clk_q's skew at SS is set by the fix SRAM's clock pin (334.5 ps) against
the ingest's capture registers (255.2 ps), and meets the target by 0.7 ps.
All six cross-ratio pairs pass at both corners, worst 53.9 ps (clk_q to
clk_core, SS).

Against release 1.2
-------------------

The figures of release 1.2 are those of its release run
(``release-1.2.rst``), and those of release 1.3 are this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (6ba161f)
     - Release 1.3 (0c4d95f)
   * - verdict of the clean-checkout ``make signoff``
     - SIGNOFF FAIL, 28 passed; failed: record (a stale pending row); open: goals
     - SIGNOFF OPEN, 28 passed; open: goals
   * - cells added / removed by the ECO
     - 13 / 6
     - 31 / 11
   * - nets routed again (target)
     - 52 (44)
     - 110 (101)
   * - func setup at SS / FF (ps)
     - +10.0 / +221.7
     - +10.1 / +221.7
   * - hold at SS / FF, both modes (ps)
     - +13.2 / +1.3
     - +13.2 / +1.3
   * - skew at SS, core / h / q (ps), limit 80
     - 49.1 / 48.1 / 67.1, registers only
     - 51.9 / 48.1 / 79.3, every clock sink
   * - IR drop on VDD, power at TT
     - 0.68%, 41.93 mW
     - 0.68%, 41.93 mW
   * - ECO route step
     - 46 nets, 1,460 s, 25.1 GB
     - 99 nets, 1,740 s, 25.2 GB
   * - whole run from a clean checkout
     - 4 h 49 min, exit 2
     - 5 h 09 min, exit 0

Release bars
------------

``signoff run --release`` was not run. With ``goals`` open it cannot pass,
since nothing may be open under it.

Open and noticed
----------------

- The net target: 110 nets routed again against 101 (above), in
  ``signoff/pending``. Release 1.3 is therefore not signed off.
- clk_q's skew over every clock sink is 79.3 ps at SS against 80 ps, set
  by the fix SRAM's clock pin (334.5 ps) against the ingest's capture
  registers (255.2 ps). No clock net was routed again by the ECO, so the
  figure is release 1.1's tree measured over every sink.
- The ECO's route step takes 25.2 GB and about half an hour for 99 nets,
  because the router works over the whole block.
- The mutant without the tag check in the solver's ``waiting`` survives the
  bench. It only lengthens the finish after a clk_q reset, for which the
  interface gives no bound (``eco-mutants-1.3.rst``).
- Review rows R32 (the bound of the crossing derived, not run), R33 (the ID
  register reads the same in every release) and R35 (no bench case writes
  the engine settings while BUSY) are open.
- Each channel is placed as two loosely joined parts, up to 169 um apart
  (plan, section Placement).
- The forwarded clocks leave the block 52 to 58 ps after their domains'
  means at SS (measured on release 1.1's database).
- The worst func hold at FF is +1.3 ps, on a scan path between two flops
  of one channel's sample buffer, as in release 1.1.
- Where the views' cross-ratio report is made, ``make views`` ignores the
  clock report's exit status (frozen ``flow/flow.mk``); the release's
  ``make targets`` is the check itself.
- The frozen flow took 9,971 s, against 8,633 s in release 1.1's run on
  the same inputs; the cause was not looked into.
