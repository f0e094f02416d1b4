Release 1.2
===========

Release 1.2 is one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of main at commit 6ba161f, with ``build/`` a link to an empty folder, on 8
threads (the flow's default ``NUM_CORES``, the run pinned to 8 cores). It
ran from 21:55:12 UTC on 2026-12-26 to 02:44:07 UTC on 2026-12-27 (4 h 49
min) and ended with exit status 2. In that one command it synthesized the frozen RTL, ran the frozen
flow to release 1.1's final database and checked that database's checksum,
applied the patches of ``eco/`` to a copy of the sources, synthesized the
patched RTL, ran the ECO's steps from release 1.1's database to a GDS and
the hand-off views, and then ran ``signoff run signoff/crepe_hse_eco.toml
--record``, the scan shift and reset simulations, the clock report
(``make targets``) and ``make worst-paths`` on the ECO's database.

The sign-off command's verdict line for the ECO's configuration, the only
configuration that ``make signoff`` runs::

  SIGNOFF FAIL crepe_hse_eco (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is not signed off. Every check that measures the design passed
(28), and the own scripts all passed: the scan shift simulation, the reset
simulation, the clock report at both corners and the worst path listing.
Two items stand:

- ``goals`` is open on the ECO's net target: 52 nets routed again against
  at most 44, listed in ``signoff/pending`` (below).
- ``record`` failed, and made the verdict FAIL where it would otherwise be
  OPEN. The commit carried a pending row ``crepe_hse_eco:record`` for the
  missing record row, written before this run. A ``--record`` run has
  nothing to compare, so nothing failed under that row, and the command
  fails a pending row that covers nothing ("remove the row"). The row is
  removed and the run's record row is committed with this record, so the
  next whole run compares its figures with this one. That run has not been
  made.

``make signoff`` went on after the sign-off run, ran every own script, and
ended with exit status 2 because the sign-off run had failed.

What the run rebuilt
--------------------

The run's products were compared by checksum with release 1.1's recorded
checksum and with run eco3 (b0a1580, ``eco2.rst``), which made the same ECO
in a working build:

- Release 1.1's ``6_final.odb`` was rebuilt byte for byte. Its SHA-256
  equals ``eco/release-1.1.sha256``, which the ECO's start step checks
  before it reads the database, so nothing of this release changed release
  1.1.
- The ECO's databases (``eco_1_logic.odb``, ``eco_2_hold.odb``,
  ``eco_2_shift.odb``, ``eco_3_route.odb`` and ``6_final.odb``), its DEF,
  its netlist and both timing models are byte for byte eco3's. The
  synthesized netlist of the patched RTL differs from eco3's only in the
  source paths that Yosys writes into its attributes, the parasitics only in
  their date line, and the GDS only in the time stamps of its library and
  structure records (1,768 bytes, all in those records).
- The route step ended exactly as in eco3: 0 violations, the two held nets
  ``mem_req_wdata[3]`` and ``net10675`` routed again, 46 nets routed in all
  (``logs/eco_route.log``).

The figures of the sign-off run therefore equal eco3's; the report's
figures differ from eco3's only in the RTL simulation time (13.7 s against
15.4 s), and its items only in the record check. The layout picture drawn
from the run's final database with the ECO's cells marked (``make image``
with ``IMAGE_DB`` and ``IMAGE_MARKED`` set to the ECO's database and its
list of added cells) is byte for byte the committed ``layout.png``.

Stage times
-----------

From ``build/crepe_hse/logs/stage_times.txt`` and
``build/eco/crepe_hse/logs/stage_times.txt`` of the run, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 367 s
     - 0.8 GB
   * - floorplan, taps, grid, scan
     - 128 s
     - 2.1 GB
   * - global placement, stitching, detailed placement
     - 262 s
     - 2.1 GB
   * - clock tree
     - 56 s
     - 1.8 GB
   * - balancing
     - 522 s
     - 2.5 GB
   * - hold (func, shift, check)
     - 149 s
     - 2.5 GB
   * - global route
     - 360 s
     - 3.5 GB
   * - detailed route
     - 2,493 s
     - 23.7 GB
   * - closure ECO repairs (9 steps)
     - 2,334 s
     - 5.6 GB
   * - closure ECO routing
     - 2,718 s
     - 25.2 GB
   * - threshold swaps (find, apply)
     - 191 s
     - 4.0 GB
   * - finish of release 1.1's database
     - 92 s
     - 3.3 GB
   * - synthesis of the patched RTL
     - 392 s
     - 0.8 GB
   * - ECO logic step
     - 233 s
     - 4.0 GB
   * - ECO hold steps (func, shift)
     - 492 s
     - 4.0 GB
   * - ECO route step
     - 1,460 s
     - 25.1 GB
   * - ECO check step
     - 158 s
     - 3.2 GB
   * - ECO finish and stream
     - 115 s
     - 3.3 GB
   * - timing models of the views
     - 185 s
     - 3.3 GB
   * - ``signoff run``
     - 4,057 s
     - 17.8 GB
   * - scan shift simulation
     - 131 s
     - 3.5 GB
   * - reset simulation
     - 57 s
     - 1.9 GB
   * - clock report (``make targets``)
     - 172 s
     - 3.4 GB

The frozen flow took 9,672 s (2 h 41 min) to release 1.1's final database,
against 8,633 s for the same work in release 1.1's run, whose final
database this run rebuilt byte for byte. Most stages ran longer on the same
inputs, up to 19% (the closure ECO repairs, 2,334 s against 1,963 s); the
cause was not looked into. The ECO took 3,035 s (51 min) from the
patched synthesis to the views, 1,460 s of it in the route step (1,219 s in
eco3 on the same inputs). The sign-off run took 4,057 s (1 h 08 min), the
own scripts 360 s. The whole run took 4 h 49 min, within the 5 hours
allowed; the peak, 25.2 GB, is in the frozen flow's closure ECO routing,
and the ECO's own route step peaked at 25.1 GB.

ECO figures against the targets
-------------------------------

The ``[frozen]`` table of ``signoff/crepe_hse_eco.toml`` starts from
release 1.1's final database and keeps ports, pins, pin order, outline,
placement and clock tree, with the 6 removed gates named under ``except``.
The targets are the goals that were set from the ECO's estimate before its
first run.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Target (at most)
     - Release 1.2
   * - ports, pins, pin order, outline, placement, clock tree
     - unchanged
     - unchanged, 7 of 7 items pass; the placement changes are the 6 removed gates named under ``except``
   * - cells added
     - 13
     - 13, met
   * - cells removed
     - 6
     - 6, met
   * - cells resized
     - 0
     - 0, met
   * - cells moved
     - 0
     - 0, met
   * - nets routed again
     - 44
     - 52, missed

The net target counted only the 44 nets that the ECO touches. Sign-off's
comparison also counts the 6 nets of the removed gates, which the estimate
left out, and the router took two held nets whose M2 and M3 wires cross the
pins of the new cell ``u_axi_regs/eco_5737_`` to clear its last violation
(``eco2.rst``). The miss stays open in ``signoff/pending``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, crossings
     - pass. The locked limits file unchanged, 12 bench runs, 154,955
       logic cells of the patched synthesis (166,784 synthesized), 10
       reset crossings, none unlisted.
   * - bench, coverage, mutants
     - pass. Bench 16 of 16 on the patched RTL and bench, coverage 98.6% of
       lines and 97.3% of branches, mutants 93.3% (28 of 30) and 85.0% of
       control (17 of 20), with the five survivors of release 1.1's draw
       (``bench.rst``).
   * - gatesim, equiv, rtl
     - pass. Gatesim 24 of 24 on the patched synthesis and the ECO's
       routed netlist, ``reset_alone`` with the R19 case among them. Equiv
       6 of 6 against the patched synthesis (20,500 registers' next states
       and 45 outputs proved equal). The rtl check against the patched RTL
       notes that it is not a full proof: 252 of 62,298 compare points
       (tap registers of the channels) rest on 20,000 random cycles.
   * - frozen
     - pass, 7 of 7: no change of ports, pins, pin order, outline or clock
       tree, and the placement changes are the 6 removed gates that
       ``except`` names.
   * - placement, macros, grid, routing, drc, lvs, corners, parasitics
     - pass. 0 router violations, 0 opens of 169,033 signal nets, 0
       shorts. DRC 0 markers judged in 108 windows of 540 (47,897 in the 18
       rules that stock blocks break too, not judged; release 1.1 had
       47,892), LVS traced to the cell pins (the kit has no LVS deck), 0 of
       169,006 loaded nets without parasitics at any corner.
   * - slack
     - pass. Func setup +10.0 / +174.0 / +221.7 ps and hold +13.2 / +8.4 /
       +1.3 ps at SS / TT / FF. Shift hold +13.2 / +8.4 / +1.3 ps, shift
       output hold +46.1 / +25.4 / +11.6 ps. Func output setup +539.4 ps at
       SS and output hold +13.6 ps at FF. Paths that touch an SRAM are
       estimates (typical-only SRAM timing views).
   * - clocks
     - pass. Clock pin slew 52.4 ps at TT against the kit's 60 ps. Port
       skew 56.2 ps (``scan_clk``, SS), 52.8 ps for clk_q and 11.2 ps for
       clk_h at SS.
   * - electrical
     - pass. No pin over its slew or capacitance limit at any corner;
       worst slew 267.8 ps at FF against 320 ps. Port buffers pass.
   * - power, ir
     - pass. 41.93 mW in the workload at TT (leakage 1.63 mW, clock
       network 6.81 mW), drop 0.68% (4.75 mV) on VDD and 0.59% (4.15 mV)
       on VSS. SRAM power and drop are estimates.
   * - sdc, constrained, exceptions
     - pass. 8 exceptions, each with its reason.
   * - goals
     - open. 6 of 7 goals met: ``bench_pass_cycles`` 4,096 (at most 4,096), the die area at its goal, cells added 13, removed 6, resized 0, moved 0. ``nets_rerouted`` 52 against at most 44 fails and is on the pending list.
   * - record
     - fail. ``pending/*``: nothing failed under the pending row ``crepe_hse_eco:record``, and the command fails a pending row that has nothing to cover. The run wrote its 15 figures to ``runs/signoff.csv`` (committed here).
   * - antenna, rebuilt, levels, faults
     - not applicable (no antenna rules in the kit, no rebuilt view, no
       hardened macro, no fault listed).

Own checks
----------

- Scan shift simulation of the ECO's final netlist with release 1.1's chain
  list: PASS, 8 chains of 2,560 or 2,561 flops, every bit shown after
  exactly its chain length.
- Four-state reset simulation of the patched RTL and the ECO's synthesis:
  PASS, all 8 runs.
- Clock report (``make targets``) with the parasitics that sign-off
  extracted for SS and FF: all passed. The cross-ratio report,
  ``cross-ratio-release-1.2.txt``, is line for line eco3's.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Limit
     - clk_core
     - clk_h
     - clk_q
   * - insertion, latest sink at SS
     - 350 / 420 / 420
     - 336.9 (SRAM; latest register 334.1)
     - 337.7
     - 334.5 (SRAM; latest register 322.3)
   * - skew at SS
     - 80
     - 49.1
     - 48.1
     - 67.1
   * - skew at FF
     - 80
     - 40.7
     - 40.0
     - 51.6

All six cross-ratio pairs pass at both corners, worst 53.9 ps at SS and
47.7 ps at FF (clk_q to clk_core). clk_core to clk_h has 1,329 register
pairs (1,327 in release 1.1): the two new paths from ``pass_active``. SLVT
is 17.8% of 168,292 standard cells, and utilization 59.9%.

- Worst path listing (``make worst-paths``): written, below.

Worst paths
-----------

``make worst-paths`` lists the five worst setup and hold paths of each mode
at SS and FF from the run's sign-off reports in
``worst-paths-release-1.2.txt``, with the launch and capture clock
arrivals, the data path and its largest stages. No path through the ECO's
cells is among them. The worst of each:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - Path
   * - func SS setup
     - +10.0
     - ``g_chan[3].u_rst_copy/rst`` to ``g_chan[3].u_channel/u_gold/g2[9]``
       (clk_core), 13 stages, 854.1 ps of data path, as in release 1.1
   * - func SS hold
     - +13.2
     - ``g_chan[3].u_channel/dump_bank[5][30]`` to
       ``u_pass_ctrl/ch_rd_addr[19]`` SI (clk_core, scan path)
   * - func FF setup
     - +221.7
     - ``scan_lockup_6_0`` (clk_core) to ``u_predictor/u_sqrt/root[12]``
       SI (clk_h)
   * - func FF hold
     - +1.3
     - ``g_chan[2].u_channel/buffer[208]`` to
       ``g_chan[2].u_channel/buffer[205]`` SI (clk_core, scan path)
   * - shift SS setup
     - +789.9
     - ``scan_clk`` to ``clk_h_out`` (output)
   * - shift SS hold
     - +13.2
     - as func SS hold, on scan_clk
   * - shift FF setup
     - +855.3
     - ``scan_clk`` to ``clk_h_out`` (output)
   * - shift FF hold
     - +1.3
     - as func FF hold, on scan_clk

Every worst path is release 1.1's, with the same start and end points.
Through the ECO's own cells the ECO's check step gives setup +399.1 ps and
hold +112.6 ps at SS on the routed database with the flow's extraction.

Against release 1.1
-------------------

The figures of release 1.1 are those of its release run (``release-1.1.rst``),
and those of release 1.2 are this run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (478b1ec)
     - Release 1.2 (6ba161f)
   * - verdict of the clean-checkout ``make signoff``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL, 28 passed; failed: record (a stale pending row); open: goals (nets routed again)
   * - placed cells, utilization
     - 168,285, 59.9%
     - 168,292 (13 added, 6 removed), 59.9%
   * - func setup at SS / TT / FF (ps)
     - +10.1 / +174.0 / +221.7
     - +10.0 / +174.0 / +221.7
   * - func hold at SS / TT / FF (ps)
     - +13.3 / +8.4 / +1.3
     - +13.2 / +8.4 / +1.3
   * - shift hold at SS / TT / FF (ps)
     - +13.3 / +8.4 / +1.3
     - +13.2 / +8.4 / +1.3
   * - shift output hold at SS / TT / FF (ps)
     - +45.9 / +25.1 / +12.3
     - +46.1 / +25.4 / +11.6
   * - func output setup at SS, output hold at FF (ps)
     - +545.1, +13.6
     - +539.4, +13.6
   * - clk_core insertion at SS (ps), limit 350
     - 336.9
     - 336.9
   * - clk_h / clk_q insertion at SS (ps), limit 420
     - 337.7 / 334.5
     - 337.7 / 334.5
   * - skew at SS, core / h / q (ps), limit 80
     - 49.1 / 48.1 / 67.1
     - 49.1 / 48.1 / 67.1
   * - skew at FF, core / h / q (ps), limit 80
     - 40.7 / 40.0 / 51.6
     - 40.7 / 40.0 / 51.6
   * - worst cross-ratio pair (ps), limit 80
     - 53.9
     - 53.9
   * - worst slew (ps, FF), limit 320
     - 267.8
     - 267.8
   * - clock pin slew at TT (ps), limit 60
     - 52.4
     - 52.4
   * - port skew (ps)
     - 56.2
     - 56.2
   * - power at TT (mW): total / leakage / clock
     - 41.93 / 1.63 / 6.81
     - 41.93 / 1.63 / 6.81
   * - IR drop on VDD
     - 0.68% (4.75 mV)
     - 0.68% (4.75 mV)
   * - SLVT share
     - 17.8%
     - 17.8%
   * - wire length, vias
     - 776,054 um, 1,686,943
     - 776,328 um, 1,687,333
   * - whole run from a clean checkout
     - 3 h 28 min, exit 0
     - 4 h 49 min, exit 2

The func output setup at SS fell by 5.7 ps, on the path from
``u_rst_h/rst`` to ``s_axi_awready``: ``rst_h`` is one of the touched nets,
a leaf of the new cones that gained a load and a new wire. The shift output
hold of ``clk_q_out`` fell by 0.7 ps at FF and rose by 0.2 and 0.3 ps at SS
and TT; the ECO routed no clock net, and the cause of this change was not
traced.

Release bars
------------

``signoff run --release`` was not run. It is run only on a release that
passed, and with ``goals`` open it could not pass, since nothing may be
open under it.

Open and noticed
----------------

- The net target: 52 nets routed again against 44 (above), in
  ``signoff/pending``. Release 1.2 is therefore not signed off.
- The ECO's route step took 1,460 s and 25.1 GB for 46 nets, because the
  router works over the whole block (``eco2.rst``).
- Review rows R32 (the bound of the crossing derived, not run), R33 (the ID
  register reads the same in both releases) and R35 (writes of
  FREQ_OFFSET, CTRL.SYSTEM or THRESHOLD while BUSY are not specified) are
  open.
- Each channel is placed as two loosely joined parts, up to 169 um apart
  (plan, section Placement); keeping them together was not tried.
- The forwarded clocks leave the block 52 to 58 ps after their domains'
  means at SS (measured on release 1.1's database, not again on 1.2's).
- The worst func hold at FF is +1.3 ps, on a scan path between two flops
  of one channel's sample buffer, as in release 1.1.
- The rtl check is not a full proof for 252 tap registers (above).
- Where the views' cross-ratio report is made, ``make views`` ignores the
  clock report's exit status (frozen ``flow/flow.mk``); the release's
  ``make targets`` is the check itself.
- The model-arc table of the integration notes is still release 1.0's.
