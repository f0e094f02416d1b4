Closure, pass5: the first routed pass to a GDS with the rebuilt trees
=====================================================================

Run pass5 is the flow of f549d66 and ed7af4b, with the stage of 8b6cff8 added
after the ECO stage and the write order of ccb85fd in its routing step, on the frozen RTL with the reset copies and the BeiDou
fix. It reused the synthesis and placement of pass4c (same RTL and scripts)
and was redone from the clock stage. It is the first pass since pass3 that
reached a GDS and a whole ``signoff run``.

Before
------

pass4b ended in the ECO stage. Its routed database kept 1,986 slew pins at SS
after every repair, and the ECO stage's last detailed routing left 266 nets
open, so ``make final`` stopped::

  eco: before  setup WNS  -42.09 ps, TNS  -550.40 ps,  27 endpoints | ... | max slew 2027 pins
  eco: round 1 setup WNS    9.47 ps, TNS     0.00 ps,   0 endpoints | ... | max slew 1986 pins
  max slew
  g_chan[2].u_channel/_25212__clone_22/SE  320.00  996.23 -676.23 (VIOLATED)

Causes and fixes
----------------

Test-enable nets. A copy of an enable gate shares the gate's test-enable net,
so after cloning one net reached up to 119 gates across a channel (net6788,
one BUFx24). Both sign-off modes hold ``scan_en`` constant, and the resizer
skips a constant net, so no repair after the clock stage saw these nets. The
clock stage now repairs slew and capacitance right after cloning under the
flow SDC, which leaves ``scan_en`` free (182 buffers in 68 nets in pass5), and
the ECO stage begins with a step that does the same on the extracted routed
database. Without a margin that step left 222 pins up to 46 ps over on
pass4b's database, because the resizer sizes buffers from its own shorter
estimate. With a 20% margin none were left.

ECO routing. A detailed route on the partly routed database, with only the
changed nets' wires taken off, left 266 nets open, and run again it stopped
with a segmentation fault at 29.6 GB. The ECO stage now takes the wires off
every signal net and routes them all again on their guides. That routing is
clean (0 violations in 51 min, 25.7 GB), but it is a new routing, and setup
at SS moved from +17.7 ps to -63.8 ps over 24 endpoints, with 58 slew pins.

Threshold swaps. A cell of another threshold flavour has the same footprint
and pins, so a new stage after the ECO stage swaps flavours only and keeps
every wire. It swaps cells on the failing paths (``repair_timing -sequence
vt_swap``) and the drivers of nets over the slew limit to SLVT. The resizer
takes the wires off the nets of every cell that it swaps, so the swaps are
chosen in one session and made by odb in a second one, which checks that no
cell moved and no net lost its wires::

  vt_swap: before setup WNS   -63.75 ps,   24 endpoints | max slew 58 pins, max capacitance 0 pins
  vt_swap: setup  setup WNS     5.04 ps,    0 endpoints | max slew 58 pins, max capacitance 0 pins
  vt_swap: round 1, 4 drivers of slew pins, 4 swapped
  vt_swap: 13 cells swapped, none moved, every net keeps its wires

Figures
-------

Slack in ps on the flow's own extraction (the kit's rule set), functional
mode, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Point
     - pass4b
     - pass5
   * - global route, setup (estimate)
     - +0.17
     - -6.2
   * - hold cells before routing (func / shift)
     - 3,343 / 0
     - 3,780 / 0
   * - detailed routing
     - 73 min, 23.9 GB, 18 violations
     - 47.6 min, 24.0 GB, 0 violations
   * - routed, setup
     - -42.1 (27 endpoints)
     - -26.7 (3 endpoints)
   * - routed, slew pins at SS (flow SDC)
     - 2,027
     - 1,394
   * - ECO repairs, setup / hold / slew pins at SS
     - +9.5 / +5.0 / 1,986
     - +1.6 / +5.0 / 0 (582 hold cells)
   * - ECO routing, setup / slew pins at SS
     - 266 nets open
     - -63.8 (24 endpoints) / 58
   * - threshold swaps, setup / slew pins at SS
     - not run
     - +5.0 / 26 (13 cells)

Stage times at 8 threads: clock stage 76 s, balancing 700 s, hold 178 s,
global route 468 s, detailed route 2,859 s, ECO repairs 1,415 s, ECO routing
3,077 s, threshold swaps about 240 s, finish 89 s, stream 24 s.

Clock figures from the project's clock report on the first routed database,
before the ECO stage (flow extraction), in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - clk_core
     - clk_h
     - clk_q
     - Limit
   * - insertion, SS (pass4b)
     - 431.3 (452.7)
     - 426.2 (474.7)
     - 413.9 (466.8)
     - 350 / 420 / 420
   * - skew, SS (pass4b)
     - 85.8 (69.4)
     - 69.2 (72.9)
     - 88.8 (104.4)
     - 80
   * - skew, FF
     - 39.4
     - 47.0
     - 60.0
     - 80

Cross-ratio alignment passed for all six pairs at both corners, worst 70.8 ps
(clk_q to clk_core at SS).

Sign-off
--------

``make signoff`` on the final database of commit 8b6cff8's flow (the ECO
stage then still wrote its database after extraction) ended in SIGNOFF FAIL
after 84.5 min: 21 checks passed, and rtl, routing, drc, lvs, slack, clocks,
electrical and record failed::

  SIGNOFF FAIL crepe_hse (not signed off): 21 passed; failed: rtl, routing, drc, lvs, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, bench, design, structure, placement, coverage, equiv,
       mutants, crossings, grid, gatesim, macros, power, parasitics, corners,
       exceptions, constrained, sdc, ir, goals
     - pass (154,919 logic cells, 41.1 mW in the workload at TT, drop 0.60%
       or 4.2 mV, SRAM power an estimate)
   * - slack
     - setup in func +5.0 ps at SS, hold in func +9.6 / +7.5 / +2.6 ps at
       SS / TT / FF, pass. Shift hold fails, -60.2 ps at SS on scan_in[4] to
       SI pins in channel 2 (8 endpoints), -37.3 ps at FF (51).
   * - electrical
     - capacitance and port buffers pass. Slew fails on 26 / 52 / 138 pins
       at SS / TT / FF, worst clone11177/A (331 ps at SS).
   * - clocks
     - clock pin slew at TT 118 ps against the kit's 60 ps on 1,671 of
       20,491 pins, fail. Port skew 68.9 ps, pass.
   * - rtl, slack, electrical
     - rows of ``signoff/pending`` under which nothing fails any more
       (registers, setup, hold in func, output hold, capacitance, port
       buffers), so they were removed
   * - routing, drc, lvs
     - 33,684 Min_Area markers on M2 and 10,291 Corner_Spacing on M3 from the
       router's checker, 35,189 V1.M2.EN.2 markers in the DRC windows, and 27
       M2 shapes of the database missing from the GDS. The ECO stage wrote
       its database after ``extract_parasitics``, which drops the router's
       patches. Fixed in the ECO stage, see below.
   * - record
     - the figures moved from pass3's record (setup, hold, power, cell area,
       cells, wire length); they are recorded with the next whole run

The project's own checks in the same ``make signoff``: the scan shift
simulation passed on the final netlist (8 chains of 2,560 or 2,561 flops),
the four-state reset simulation passed 8 runs, and the clock report failed
on insertion and skew as above.

With the database written before extraction, the ECO stage's routing step
was run again by hand on the same input (the same routing, 0 violations in
49 min, setup again -63.75 ps before the swaps), then the threshold swaps
(the same 13 cells, +5.0 ps), the finish stage and the stream.
``signoff run --only drc,lvs,routing`` on that GDS (run pass5-layout, flow of
ccb85fd) passed all three::

  PASS  lvs          7 of 7 items passed, 460 s
  PASS  drc          3 of 3 items passed, 746 s
  PASS  routing      6 of 6 items passed, 1386 s

The deck ran on 108 of the 540 windows, and 47,789 markers lie in the 18
rules that stock blocks break too. The database that those checks passed on
has the same cells and timing as the one of the whole run, but the whole run
was not repeated on it.

Not done
--------

- The 9 slew pins at FF on one net in channel 3 (up to 332 ps) stayed after
  the ECO stage's hold steps, whose repair works without a margin.
- The ECO stage routes every net again, so its repairs are judged on a
  routing that is then replaced. An in-place routing of the changed nets
  would keep them, but the router's behaviour on a partly routed database
  (266 open nets, then a crash) was not understood.
- The threshold swaps raise leakage on 13 cells only, and SLVT stays under
  its limit, but their effect on hold at FF was measured only by sign-off.
