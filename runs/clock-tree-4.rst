Fourth clock tree design
========================

Pass8's clock report missed two targets on clk_core at SS: insertion
431.5 ps against 350, and skew 88.9 ps against 80. Two causes were found on
pass8's own databases, and the fourth tree design (commit 7aec2c0) answers
both. The plan gives the design in section Clock trees, with the segment
costs of pass8's latest path and the list of designs.

Causes
------

Skew. The 12 sinks on the ungated root (the core reset synchronizer, the
phase counter, the settle count, ``core_enable`` and ``scan_lockup_0_0``) are
the 12 latest clk_core sinks of pass8, at 429.7 to 431.5 ps. The next is the
snapshot SRAM ``u_snapshot/u_ram2`` at 394.6 ps and the latest tree register
393.2 ps. The tree stage sized their chain of delay buffers to the core mean
on the placement estimate, which reads the tree's long wires slower than
extraction does, while the chain is nearly all cell delay.

Insertion. Without the root sinks the tree still ends at 393.2 ps, and
15,597 of 15,640 clk_core sinks arrive after 350 ps. The path to the latest
tree register spends 130.5 ps before the top driver, 216.5 ps in the four
levels to the leaf drivers and 46.2 ps in the leaf, and 82% of it is cell
delay (the plan's table). The largest cells are the mux (50.1 ps), H1
(56.0 ps with its wire, on a 76 ps input slew) and H2 (57.6 ps, 14 region
buffers). A shorter wire cannot recover 45 ps when the wires take 69 ps in
all, so the design cuts cell delay.

Design
------

- Every clock cell is SLVT: pin buffers, mux, divider gates, every tree
  level, leaf gates and buffers, and the root and forwarded chains.
- A leaf or region group of four or fewer is split beyond twice its span.
  One clone in pass8's tree drove 4 registers of channel 6 over 155 um.
- The ECO stage aligns the root registers on the extracted wires. A new
  step, ``root_fast``, measures the root and core means at FF, and the
  design step sets the chain to the length whose larger offset, at SS or at
  FF, is smallest.

Calibration of the global-route estimate
----------------------------------------

Designs were judged on the clock-tree database with the global-route
estimate (``PARASITICS=global_route`` in the clock report), against pass8's
tree on the same placement. Pass8's clock-tree database was read that way
and compared, sink by sink, with the same sinks on pass8's final database
with sign-off's SS parasitics.

.. list-table::
   :header-rows: 1

   * - Sinks (pass8, SS)
     - Estimate mean (ps)
     - Extracted mean (ps)
     - Extracted less estimate, mean (ps)
     - Least reduction (ps)
   * - clk_core tree, 15,628
     - 422.4
     - 372.3
     - -50.1
     - -38.1
   * - clk_core, latest 1% on the estimate, 156
     -
     -
     - -52.5
     - -47.8
   * - clk_h, 4,557
     - 422.1
     - 382.1
     - -40.0
     - -32.3
   * - clk_q, 303
     -
     -
     - -46.1
     - -39.2
   * - root sinks, 12
     - 449.3
     - 431.5
     - -17.9
     -

The estimate's latest clk_core figure is therefore read as at least 47.8 ps
high. The placement and the tree stage's inputs are the same in every row
below (legalized HPWL 623,006 um in all).

Trees on the estimate
---------------------

Global-route estimate at SS, clock report on the clock-tree database.
Skew counts registers only, and insertion takes SRAMs as well.

.. list-table::
   :header-rows: 1

   * - Tree
     - clk_core mean / latest (ps)
     - clk_core skew SS / FF (ps)
     - clk_h latest, skew SS (ps)
     - clk_q latest, skew SS (ps)
     - Worst alignment (ps)
   * - pass8 (design 3)
     - 422.4 / 455.5
     - 71.9 / 51.0
     - 437.2, 45.7
     - 444.9 (SRAM), 77.1
     - not compared
   * - SLVT cells
     - 360.0 / 388.9
     - 57.3 / 43.6
     - 371.9, 40.5
     - 372.7 (SRAM), 66.3
     - 65.7
   * - SLVT, top driver removed
     - 342.2 / 367.1
     - 77.0 / 71.3
     - 353.5, 65.3
     - 359.8 (SRAM), 97.4
     - 89.9 (fails)
   * - SLVT, small groups split, BUFx24 pin buffer
     - 363.7 / 380.2 (SRAM)
     - 48.6 / 39.6
     - 375.7, 40.5
     - 377.1 (SRAM), 67.1
     - 68.7
   * - design 4 as built, pass9 (7aec2c0)
     - 360.2 / 376.6 (SRAM)
     - 48.6 / 39.6
     - 372.1, 40.5
     - 373.5 (SRAM), 67.1
     - 68.7

The SLVT tree's latest sink, four registers of one spread group in channel
6 (388.9 ps), was 8.8 ps after the next. Splitting such groups took it out.
The BUFx24 pin buffer was reverted to BUFx16f before the pass. At its
16.5 fF load the larger buffer is about 3 ps slower, and the mean rose by
3.7 ps with it and fell by 3.5 ps without it. With the top driver removed, the H1 buffers beside the gate drive
their arms directly. That saves one stage, but clk_q's few leaves could not
be slowed to the mean, and clk_q failed skew at both corners.
Calibrated, design 4's 376.6 ps (an SRAM clock pin, with the latest
register at 376.1 ps) reads 328.8 ps or less,
21.2 ps inside the 350 ps target, so the full pass went on to detailed
routing. Its hold repair before routing took 2,822 cells for functional
hold and 18 for shift hold (pass8: 3,309 and 21).

Pass9
-----

Pass9 is the flow of c1ba315 from the clock-tree stage on, on pass8's
placement (the placed database was rebuilt in the pass's build folder and
came out byte for byte equal to pass8's), at 8 threads, 21:01 to 00:15
UTC. Three faults stopped it on the way, and each was fixed in the flow
and the pass resumed from the stage that changed:

- The ``root_fast`` step called its procedures before they were defined
  (f77eebe).
- The root alignment, first run inside the design step, deleted a chain
  buffer by script, and the second round's repair_design then crashed on a
  stale pin (signal 11 in repairDriver). The alignment now has a step of its
  own with no repair after the edit (961c6dc).
- The threshold swap stage's repair_timing sized 3 cells up in its last
  gasp, and the apply step stopped on the changed footprint, as it must. The
  last gasp is now skipped (c1ba315).

Stages:

- Clock tree and balance: 57 s and 498 s. Hold repair before routing took
  2,822 cells for functional hold and 18 for shift hold (pass8: 3,309 and
  21). The clock slew pass made 23 cells stronger.
- Global route: 0 overflow, setup -2.06 ps on the estimate (pass8 -3.79).
- Detailed routing: 39.8 min, 24.0 GB, 0 violations.
- ECO: the root step took 1 buffer off the chain. At SS the root registers
  went from 344.3 ps to 322.7 ps against a core mean of 315.2 ps (+29.0 to
  +7.5 ps), and the hold step read them at FF at -7.7 ps from the mean
  (+6.1 before; -8.1 expected). Setup after the design step +12.6 ps. The
  forwarded step added 2 delay buffers on ``clk_h_out`` and 1 on
  ``clk_q_out`` (shift output hold then +14.6 and +14.1 ps at FF). Hold
  repair took 372 cells (pass8: 568). ECO routing 38.9 min, 25.1 GB.
- Routed setup -17.61 ps on 2 endpoints in channel 7, and +10.06 ps after
  12 threshold swaps, with no cell moved and every net keeping its wires.

Clock report on pass9's final database (``make targets``, all passed),
with the flow's own extraction (``6_final.spef``):

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Limit
     - clk_core
     - clk_h
     - clk_q
     - pass8 clk_core
   * - insertion, latest sink at SS
     - 350 / 420 / 420
     - 336.9 (SRAM ``u_snapshot/u_ram0``), 334.1 (register)
     - 337.7
     - 334.5 (SRAM)
     - 431.5
   * - mean at SS
     -
     - 316.2
     - 322.8
     - 311.7
     - 372.4
   * - skew at SS
     - 80
     - 49.1
     - 48.1
     - 67.1
     - 88.9
   * - skew at FF
     - 80
     - 40.7
     - 40.0
     - 51.6
     - 42.3
   * - worst cross-ratio pair, SS / FF
     - 80
     - 53.9 / 47.7 (clk_q to clk_core)
     -
     -
     - 63.8

The clock report gives the same figures with the parasitics that sign-off
extracted for SS and FF (run below), and passes at both corners. The SLVT
share is 17.8% of the standard cells (pass8: 16.6%). The scan
shift simulation passed on 8 chains of 2,560 or 2,561 flops and the reset
simulation passed 8 runs.

The forwarded clocks arrive after their domains' means: ``clk_h_out`` by
51.8 ps at SS and 18.6 ps at FF, ``clk_q_out`` by 58.1 and 31.2 ps (pass8:
61.9 and 68.9 ps at SS). The tree stage sets them to the mean on the
placement estimate and the ECO stage then delays them for their shift
output hold.

Where the time went, pass8 against pass9, on each pass's latest clk_core
register (pass8 ``g_chan[6].u_channel/car_inc[26]``, pass9
``g_chan[3].u_channel/power[131]``), with sign-off's extraction of each
corner. Each figure is the cell's own arc plus the wire to the next input.

.. list-table::
   :header-rows: 1

   * - Segment
     - pass8 SS (ps)
     - pass9 SS (ps)
     - pass8 FF (ps)
     - pass9 FF (ps)
   * - ``clk_in`` pin and pin buffer
     - 35.4
     - 31.6
     - 18.9
     - 17.9
   * - trunk wire
     - 14.2
     - 13.6
     - 13.7
     - 13.2
   * - clock mux
     - 50.1
     - 40.8
     - 28.4
     - 24.7
   * - core gate
     - 30.8
     - 24.3
     - 16.5
     - 14.4
   * - top driver
     - 31.8
     - 26.7
     - 17.6
     - 16.5
   * - arm to the quarter's centre
     - 22.3
     - 21.5
     - 22.3
     - 21.7
   * - H1
     - 56.0
     - 47.0
     - 36.5
     - 33.6
   * - H2
     - 57.6
     - 51.2
     - 39.8
     - 38.6
   * - region
     - 48.8
     - 42.6
     - 31.0
     - 30.3
   * - leaf
     - 46.2
     - 34.8
     - 27.3
     - 22.3
   * - total
     - 393.2
     - 334.1
     - 252.0
     - 233.2

The cells gave 59 ps at SS and the wires about the same as before. At FF
the gain is 19 ps, because wires are a larger share there. The 22 leaves of
one or two registers that the tree has (R22 of the review) sit at most
22.6 ps before their domain's mean at SS and 31.3 ps at FF, inside both
skews.

Sign-off on pass9
-----------------

``signoff run signoff/crepe_hse.toml --only slack,clocks,electrical`` on
pass9's final database, 00:15 to 00:48 UTC (1,935 s, 5.1 GB)::

  PASS  electrical   13 of 13 items passed, 1140 s
  PASS  slack        39 of 39 items passed, 1141 s
  PASS  clocks       13 of 13 items passed, 1933 s
  SIGNOFF PARTIAL crepe_hse (not signed off): 3 passed; not run: lock, ...

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - TT
     - FF
     - pass8 SS / TT / FF
   * - func setup
     - +10.1
     - +174.0
     - +221.7
     - +9.2 / +171.5 / +222.2
   * - func hold
     - +13.3
     - +8.4
     - +1.3
     - +10.5 / +6.9 / +3.3
   * - shift hold
     - +13.3
     - +8.4
     - +1.3
     - +4.1 / +5.5 / +1.9
   * - shift output hold
     - +45.9
     - +25.1
     - +12.3
     - +58.5 / +31.2 / +13.9
   * - worst slew (limit 320)
     - 261.9
     - 257.4
     - 267.8
     - worst 309.6 at FF

Clock pin slew is 52.4 ps at TT against the kit's 60 ps (pass8: 53.6 ps),
and port skew at most 56.2 ps. The five worst setup and hold paths of each
mode at SS and FF are in ``worst-paths-pass9.txt``. The worst functional
setup path runs from channel 3's reset copy into its gold code generator,
and the worst hold paths at FF are scan paths inside channel 2, met by
1.3 ps.

Still open after pass9
----------------------

- No whole sign-off run and no clean-checkout ``make signoff`` of this flow.
  Release 1.1 is that run.
- Channels 0, 1, 5 and 6 are each placed in two regions (layout picture).
  Pass9 reused pass8's placement, so this was not changed, and whether it
  costs wire, clock clusters or hold cells was not measured.
- The forwarded clocks are set to their domains' means on the placement
  estimate and then delayed for shift output hold in the ECO stage, so
  they leave the block 51.8 ps and 58.1 ps after the means at SS.
- The 2x signal resistance of the ECO stage's estimates was calibrated on
  pass6's nets. Pass9's ECO routing moved setup from +12.6 ps to -17.6 ps,
  and 12 threshold swaps recovered it.
