First full pass: routed GDS and a whole sign-off run
====================================================

Run pass3 took the RTL and flow of 0f6ca96, with the filler list of 23eabe1
and the stream name of baa36db applied (run commit 4aff1cd on its own
branch), from the clock trees to a routed GDS, and then ran
``signoff run signoff/crepe_hse.toml --record`` whole, in ``func`` and
``shift`` at SS, TT and FF. The verdict is::

  SIGNOFF FAIL crepe_hse (not signed off): 24 passed; failed: size, rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each failure is now a row of ``signoff/pending``, which did not exist when
the run was made, so no whole run has yet given the OPEN verdict with that
list in place. The run took about 90 minutes on 11 cores, and its figures are
in ``runs/signoff.csv``.

Routing
-------

The global-route adjustments of 49f047b (0.45 on M2, 0.35 on M3, 0.15 on M4
to M7) left no overflow, with M2 at 52%, M3 37%, M4 24% and M5 to M7 under
7% of their reduced resource. Detailed routing on 8 threads then converged:

.. list-table::
   :header-rows: 1

   * - Iteration
     - pass2-e5a96b9 (0.25 on every layer)
     - pass3
     - Time in pass3 (min)
   * - 0
     - 49,423
     - 44,558
     - 38
   * - 1
     - 6,292, stopped
     - 4,933
     - 54
   * - 2
     -
     - 2,906
     - 28
   * - 3
     -
     - 55
     - 12
   * - 4 to 6
     -
     - 6, 6, 0
     - 12

The router took 2 h 25 min and peaked at 47.5 GB, so the machine swapped
up to 16 GB. 671,949 fillers of all three flavours were placed. The first
fill stopped on DPL-0050 because only LVT fillers were offered (23eabe1), and
the first stream on an output name without a .gds extension.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, equiv, structure, crossings
     - pass (coverage 98.6% / 97.2%, mutants 93% / 85%, gatesim on the
       synthesized and routed netlists)
   * - placement, macros, grid, routing, drc, lvs, parasitics, corners
     - pass: 0 router violations, 0 DRC violations in the 108 windows that
       the deck ran on (48,144 markers in rules that stock blocks break too),
       LVS by tracing metal to the cell pins
   * - clocks, sdc, constrained, exceptions
     - pass, port skew 106 ps, clock slew 50 ps
   * - power, ir
     - pass: 46.2 mW in the workload at TT, drop 0.87% (6.1 mV) with each
       SRAM charged its whole stated power on top of its Liberty power
   * - size
     - fail: 157,254 logic cells, ceiling 150,000
   * - rtl
     - fail: 3,711 of 20,327 registers unpaired, the renaming of
       ``rtl-check.rst``, fixed in the frozen RTL
   * - slack
     - fail: setup -50.9 ps at SS (327 endpoints), hold -17.2 ps in
       ``func`` and -28.6 ps in ``shift`` at FF, output hold -7.4 ps on the
       forwarded clocks in ``shift``
   * - electrical
     - fail: 61 pins over the 320 ps slew limit at SS (worst 402 ps), one
       pin 0.2 fF over its capacitance, 72 ports with no buffer

With ``macro_mw`` derived from the Liberty power of this run (plan,
Floorplan section), run power3-dc60250 repeated ``--only power,ir`` on the
same database: 44.1 mW, drop 0.83% (5.8 mV), both passing.

Cause of the setup misses
-------------------------

All of the worst paths start at the core logic reset ``rst_core_logic``,
which sits on the ungated root. The balance stage delays that branch by 15
BUFx4 cells (about 400 ps) so that its registers reach the core tree's mean,
and the reset then crosses the block to every channel through about 750 ps
of buffers::

  0.5724 ^ u_clkgen/rst_core_logic$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
  0.6782 v u_clkgen/_36_/Y (CKINVDCx16_ASAP7_75t_SL)
  1.0559 v load_slew5320/Y (BUFx16f_ASAP7_75t_SL)
  1.4133 ^ g_chan[2].u_channel/dump_bank[5][19]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L)
  -0.0509   slack (VIOLATED)

The next pass should leave the reset register out of the root delay chain,
or launch a copy of the reset near each channel row. The hold misses are on
scan inputs in ``func``, on the ``smp_data`` capture registers in ``shift``
and on the forwarded clocks, and the slew misses are on the nets that repair
cloned. The ECO stage (5fe4c56) repairs all of these kinds on its dry run;
it was not run on pass3, because its incremental detailed route would have
pushed the whole sign-off run past the time that was left.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation, routed netlist
     - pass: 8 chains of 2,629 or 2,630 flops, 0 mismatches
   * - four-state reset simulation
     - pass on the synthesized and the routed netlist (the routed one with the
       empty filler and tap models of 31e6f9c), 4 scenarios each
   * - SLVT share
     - 16.4% of 180,539 cells
   * - utilization
     - 61.9%
   * - insertion max clk_core / clk_h / clk_q, SS
     - 615.0 / 591.8 / 627.5 ps (limits 350 / 420 / 420), missed
   * - skew clk_core / clk_h / clk_q, SS / FF
     - 265.8 / 113.0 / 89.6 ps and 162.5 / 73.3 / 60.6 ps (limit 80)
   * - cross-ratio alignment
     - 2 of 6 pairs within 80 ps at SS, 4 at FF; worst clk_q to clk_core
       -269.3 ps (``cross-ratio-pass3.txt``)

The clock report read signoff's extracted parasitics, so these figures are
lower than the estimates from placement in ``first-routed-pass.rst``.

Not run
-------

The ECO stage on the routed database, the hand-off views (``make views``),
and ``make signoff`` from a clean checkout. The SRAM timing and power rest on
the typical-only fakeram views, so those figures are estimates.
