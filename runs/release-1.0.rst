Release 1.0
===========

Release 1.0 is one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of main at commit 5832862, with ``build/`` an empty folder, on 8 threads. It
ran from 03:37 to 07:35 UTC on 2026-12-25 (3 h 57 min) and ended with exit
status 2. It synthesized the RTL of 43f4740 and 9e3600c (the frozen RTL with
the reset copies and the BeiDou fix) and ran the whole flow to a GDS, then
``signoff run signoff/crepe_hse.toml --record``, the scan shift and reset
simulations and the clock report. ``make views`` ran once on its final
database while the sign-off run went on.

The design is not signed off. The verdict is SIGNOFF FAIL, with 25 checks
passed::

  SIGNOFF FAIL crepe_hse (not signed off): 25 passed; failed: slack, record; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Changes since pass5
-------------------

Three faults of pass5 were traced to the flow and fixed in 5832862, each
tried first on pass5's own databases.

Shift timing in the flow. The kit's enable gates pass the clock only under
``(ENA) + (!ENA * SE)``, and with ``scan_en`` held at 1 OpenSTA passes no
edge through such a gate. Every register behind a gate was therefore untimed
in the flow's shift sessions, so the ECO stage's shift step read hold met
while sign-off, which times the gates unconditionally, found -37.3 ps at FF
and -60.2 ps at SS. The stages now read a run-time copy of each sequential
library without that condition. The shift step then saw the misses, and a
new step repairs shift hold at SS after the FF step (run pass5-shift, on
pass5's ``5_3_eco_hold.odb``)::

  eco: before  ... | hold WNS   -37.77 ps, TNS    -321.87 ps,    72 endpoints   (shift, FF)
  eco: round 1 ... | hold WNS     1.30 ps, TNS       0.00 ps,     0 endpoints
  eco: before  ... | hold WNS   -39.86 ps, TNS     -71.55 ps,     4 endpoints   (shift_slow, SS)
  eco: round 1 ... | hold WNS     5.05 ps, TNS       0.00 ps,     0 endpoints

Each stage also reads its SDC after the parasitics, so that the register
that the port delays count from is chosen on the wires, as sign-off chooses
it after reading its SPEF. The hold steps of the ECO stage repair slew with
the same 20% margin as its first step.

Clock pin slew. Sizing the tree toward one mean arrival made 354 enable
gates ICGx1, some with 16 registers, and 1,671 clock pins missed the kit's
60 ps at TT. Those pins read 88.6 ps or more at SS, and their TT slew was
0.67 times their SS slew. The balance stage now weakens a cell only while
its loads see under 45 ps at SS, and a last pass strengthens any cell whose
loads see more than 75 ps (run pass5-balance, on pass5's clock tree, SS,
placement estimate):

.. list-table::
   :header-rows: 1

   * - Figure
     - pass5
     - pass5-balance
   * - worst slew at a tree cell's loads
     - 177.7 ps
     - 96.4 ps (one ICGx5 whose four loads span 145 um)
   * - late mean, clk_core / clk_h / clk_q
     - 440.2 / 447.6 / 437.3 ps
     - 432.1 / 421.3 / 422.0 ps
   * - late spread, clk_core
     - 408.4 to 465.3 ps
     - 394.4 to 470.2 ps
   * - hold cells before routing, func / shift
     - 3,780 / 0
     - 3,309 / 21

Stage times
-----------

From ``build/crepe_hse/logs/stage_times.txt`` of the run, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 447 s
     - 0.8 GB
   * - floorplan, taps, grid, scan
     - 142 s
     - 2.1 GB
   * - global placement, stitching, detailed placement
     - 322 s
     - 2.1 GB
   * - clock tree
     - 71 s
     - 1.8 GB
   * - balancing
     - 645 s
     - 2.6 GB
   * - hold (func, shift, check)
     - 191 s
     - 2.5 GB
   * - global route
     - 478 s
     - 3.6 GB
   * - detailed route
     - 2,764 s
     - 23.8 GB
   * - ECO repairs (electrical, design, hold, shift, shift_slow, setup)
     - 1,716 s
     - 5.6 GB
   * - ECO routing
     - 2,940 s
     - 25.2 GB
   * - threshold swaps (find, apply)
     - 184 s
     - 4.0 GB
   * - finish and stream
     - 119 s
     - 3.3 GB
   * - ``signoff run``
     - 3,876 s
     - 16.6 GB
   * - scan shift and reset simulations
     - 185 s
     - 3.5 GB
   * - views (``make views``, beside the sign-off run)
     - 446 s
     - 3.4 GB

Flow figures
------------

Slack in ps on the flow's own extraction, func mode, setup at SS and hold
at FF unless named.

.. list-table::
   :header-rows: 1

   * - Point
     - pass5
     - release 1.0
   * - global route, setup (estimate), overflow
     - -6.2, 0
     - -3.8, 0
   * - detailed routing
     - 47.6 min, 24.0 GB, 0 violations
     - 46.1 min, 23.8 GB, 0 violations
   * - routed, setup
     - -26.7
     - +10.5
   * - ECO hold cells, func / shift
     - 582 / 0
     - 550 / 9
   * - ECO routing, setup / slew pins at SS
     - -63.8 / 58
     - -62.7 / 64
   * - threshold swaps, setup / slew pins at SS
     - +5.0 / 26 (13 cells)
     - +8.6 / 34 (21 cells)

The ECO stage's routing again moved setup by about 70 ps over the routing
that its repairs were made on, and the swaps again recovered it.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, bench, structure, design, coverage, crossings, mutants,
       equiv, grid, drc, lvs, gatesim, placement, rtl, power, parasitics,
       corners, exceptions, constrained, sdc, ir, macros, routing, goals
     - pass. 154,919 logic cells (166,727 synthesized). Bench 16 of 16,
       coverage 98.6% of lines and 97.3% of branches, mutants 93.3% (85.0%
       of control), gatesim 24 of 24, equiv 6 of 6. DRC 0 markers judged in
       108 windows (47,871 in the 18 rules that stock blocks break too), LVS
       traced to the cell pins, 0 router violations, 0 opens. Power 41.0 mW
       in the workload at TT, drop 0.64% (4.45 mV) on VDD and 0.56% on VSS;
       SRAM power and drop are estimates.
   * - slack
     - fail. Func setup +8.6 / +165.2 / +219.8 ps and hold +6.2 / +6.4 /
       +2.3 ps at SS / TT / FF pass. Shift hold -5.4 ps at SS on one
       endpoint (``scan_in[7]`` to ``u_seq/iterations[6]$_SDFFE_PP0P_/SI``),
       under a pending row. Shift output hold -10.7 ps at FF from
       ``scan_clk`` to ``clk_h_out``, on no pending row.
   * - clocks
     - open. Clock pin slew 77.0 ps at TT on 4 of 20,491 pins, against the
       kit's 60 ps. Port skew 59.8 ps, pass.
   * - electrical
     - open. Slew on 34 / 62 / 125 pins at SS / TT / FF, worst
       ``clone10709/A`` at 339 ps at SS. Capacitance and port buffers pass.
   * - record
     - fail, only because the pending row for it no longer had anything
       under it. The run wrote its 15 figures to ``runs/signoff.csv``.

Own checks
----------

- Scan shift simulation of the final netlist passed: 8 chains of 2,560 or
  2,561 flops, every bit shown after exactly its chain length.
- Four-state reset simulation passed all 8 runs on the RTL and the
  synthesized netlist.
- The clock report on the final database with sign-off's parasitics failed
  on clk_core's insertion and skew at SS. Its figures, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - clk_core
     - clk_h
     - clk_q
     - Limit
   * - insertion, SS (pass5)
     - 432.3 (430.6)
     - 399.4 (426.6)
     - 399.3 (414.0)
     - 350 / 420 / 420
   * - skew, SS (pass5)
     - 90.5 (84.1)
     - 55.7 (69.9)
     - 78.2 (88.7)
     - 80
   * - skew, FF
     - 46.3
     - 42.6
     - 56.8
     - 80

Cross-ratio alignment passed all six pairs at both corners, worst 72.1 ps
(clk_q to clk_core at SS). SLVT is 16.6% of 168,531 cells, and utilization
is 59.9%.

Pending
-------

The run read ``signoff/pending`` of 5832862, whose rows were pass5's: shift
hold, slew, clock pin slew, record, and the project's own rows for
insertion, divided insertion and skew. After the run the record row was
removed, the row for divided insertion went because clk_h and clk_q now
pass, an output hold row for shift mode was added, and the other rows carry
this run's figures.

Not done
--------

- ``signoff run --release`` was not run, because items are open.
- Shift output hold on ``clk_h_out`` at FF has no repair. The forwarded
  clock is delayed to the mean of clk_h's registers, which now arrive about
  10 ps before the mean of all registers that shift mode counts from.
- The shift step at SS read its last miss as met without changing a cell,
  and sign-off found it at -5.4 ps.
- The 34 slew pins at SS sit on a few nets (one AXI register net and the
  ``clone107xx`` buffers) that the ECO routing lengthened after the repairs.
- The four clock pins over the limit hang on one cloned enable gate whose
  four loads span 145 um.
- clk_core's insertion (432.3 ps) and skew (90.5 ps at SS) miss their
  targets.
- The bench of this run is that of 5832862. The loop changes of 3ac7c33
  came after it, and gave the same 16 of 16 with equal run logs.
