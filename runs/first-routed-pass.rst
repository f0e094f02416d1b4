First routed pass: global route clean, detailed route not converged
==================================================================

Run pass2-e5a96b9 took the full-size design from synthesis through the
clock trees and global routing to detailed routing, with the RTL of 09cceb0
and the flow of e5a96b9. Detailed routing was stopped after its second
iteration, with 6,292 violations left, because each iteration took about
35 minutes and the work had to be landed. So no GDS was streamed and the
whole sign-off run was not made. This record gives what was measured.

Global route
------------

The global router left no overflow, with 20% of the routing resource used
(M2 46%, M3 33%, M4 20%, M5 and M6 under 7%, M7 0.1%)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1140430        521976           45.77%             0 /  0 /  0
  M3             1594945        519624           32.58%             0 /  0 /  0
  ...
  Total          6951654       1389996           20.00%             0 /  0 /  0

With the functional SDC at the slow corner, parasitics estimated from
placement, the global-routed database had a WNS of -4.0 ps and a TNS of
-5.8 ps on clk_core, and clk_h and clk_q met. Hold in the flow's own session
was +6.6 ps at the slow corner after 4,327 hold buffers there and 7,965 at the
fast corner.

Detailed route
--------------

The first iteration of the detailed router took 33.6 minutes on 8 threads
and left 49,423 violations, most of them on M2::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4
  Metal Spacing      246      0   1199      0   2406      0    446
  Recheck             27      0  10229      0   5834      0    937
  Short                0      1   4166     75    692     15    329
  eolKeepOut           0      0  16749      0   1243      0    543

The second iteration took 36 minutes and left 6,292 violations (M2 eolKeepOut
2,463, M3 metal spacing 847, M2 shorts 229). The router's memory reached
47.8 GB, the whole of the machine, and a swap file was added so that it would
not be stopped. The global router had put nearly all
wiring on M2 to M4 with one layer adjustment of 0.25 for all layers. 49f047b
reserves 0.45 of M2, 0.35 of M3 and 0.15 of M4 to M7, so that the longer
wires move up. It has not been run yet.

The first pass (pass1-54a6a7d) never reached the router: detailed routing
stopped at once on ``-bottom_routing_layer`` (DRT-0509), which e5a96b9
removed.

Own checks on the global-routed netlist
---------------------------------------

The netlist written from the global-routed database would not build in the
scan shift simulation, because each buffer that the balance stage inserted
had an output net of its own name, and the divider gates' output nets still
had the forwarded ports' names. 709d246 renames them in the flow. The
simulation then ran on a copy of the netlist with those nets renamed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation, global-routed netlist (renamed copy)
     - pass: 8 chains of 2,629 or 2,630 flops, every bit seen after
       exactly its chain's length, 0 mismatches
   * - four-state reset simulation, RTL and synthesized netlist of 09cceb0
     - pass: 8 runs, no unknown control output (the netlist failed on
       IRQ ERROR before 09cceb0)
   * - SLVT share
     - 16.4% of 180,579 cells (limit 25%)
   * - utilization (cells, taps and SRAMs over the core)
     - 61.9%

The clock report ran on the global-routed database with clock parasitics
estimated from placement at the platform's wire resistance, so its figures
are estimates:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion, mean / max at SS (ps)
     - Skew SS / FF (ps)
   * - clk_core (limit 350 ps, skew 80 ps)
     - 649.7 / 798.8
     - 365.4 / 260.3
   * - clk_h (limit 420 ps)
     - 638.7 / 693.6
     - 128.0 / 89.4
   * - clk_q (limit 420 ps)
     - 660.6 / 745.6
     - 122.2 / 90.2

Cross-ratio alignment passed for clk_core to clk_q and clk_q to clk_h at
both corners and for clk_core to clk_h at the fast corner. It failed for
clk_h to clk_core (-164.3 ps at SS), clk_h to clk_q (139.7 ps), clk_q to
clk_core (-304.7 ps) and clk_core to clk_h at SS (-100.9 ps). The worst
clk_core to clk_h pairs run from ``u_pass_ctrl/rd_data`` (launched at
669 ps) to ``u_axi_regs/host_sh_data`` (captured at 568 ps).

Not run
-------

Fill, the GDS, the whole sign-off run in either mode, the power and drop
analysis, and the clock report on extracted parasitics.
