Closure, class 1: clock trees
=============================

Before
------

The first full pass (run pass3) missed every clock target. The clock report
at the slow corner, on the extracted routed database::

  FAIL  insertion:clk_core: max 615.0 ps at the slow corner, registers and SRAMs, limit 350 ps
  FAIL  skew:clk_core: 265.8 ps over 15628 registers at the slow corner
  cross-ratio alignment: 2 of 6 clock pairs within 80 ps at SS, worst -269.3 ps (clk_q to clk_core)

The latest core register sat below 12 buffer levels and three gates. The
tree builder made a tree for every gate output, so the trees stacked: two
root buffers ahead of the gates, three levels below the core gate, the
channel gate with three more, then an enable gate with four levels below it
for as few as 11 registers. The segments of that path are in the plan's
insertion budget (Clock trees section). The divided trees were shallower, so
they were padded at their roots with delay buffers, and the root registers
with a chain of 15 BUFx4, which then launched the core reset late (class 2).
The skew made the first placed pass take 12,639 hold buffers.

Cause and fix
-------------

The stacked levels came from letting a tree hang below each gate. The new
trees (commit 4bc38f7) have no level below a gate. Each enable gate is
copied once per cluster of at most 16 registers and 30 um, at the cluster's
centroid, and drives the cluster directly. Above the 1,650 leaf drivers every
clock has the same four levels (a driver at its gate, two H-levels at fixed
centres, and region buffers at the centroids of up to 12 leaves), so clk_h
and clk_q are built like clk_core instead of padded. Each level is then sized
toward the mean of all three clocks. The core reset register became a core
leaf and the root registers keep a chain of 11 delay buffers, since the
phase counter is read in every domain. The plan's Clock trees section gives
the structure.

Three designs were measured on the same frozen RTL:

A. The tree builder's trees with delay chains at the roots (pass3).
B. The trees above, with clock wires allowed on M4 to M7 (pass4b).
C. B with clock wires on M5 to M7 only, on the same clock-tree database.

Figures after
-------------

Arrivals at the register clock pins at the slow corner, in ps. Runs pass4a
and pass4b are the flow of 4bc38f7 on the frozen RTL with the reset copies
(pass4a with one cell size per sizing round, pass4b with up to three).
"Placement" is the flow's estimate with clock wires at M5's resistance,
"global route" the estimate on the global routes. All are estimates: no
extracted figure exists yet for these trees.

.. list-table::
   :header-rows: 1

   * - Run
     - Parasitics
     - clk_core min to max
     - clk_h min to max
     - clk_q min to max
     - Latest SRAM
     - Hold cells, func / shift
   * - pass3 (A)
     - extracted
     - 349.2 to 615.0
     - 478.8 to 591.8
     - 537.9 to 627.5
     - not recorded
     - not recorded (pass1: 12,639)
   * - pass4a (B)
     - placement
     - 377.6 to 470.3
     - 365.4 to 455.1
     - 321.3 to 418.2
     - 
     - 3,621 / 0
   * - pass4b (B)
     - placement
     - 409.0 to 463.5
     - 415.3 to 466.1
     - 359.7 to 490.4 (with SRAMs)
     - 490.4
     - 3,343 / 0
   * - pass4b (B)
     - global route
     - 430.9 to 475.9 (1st to 99th percentile)
     - 420.8 to 474.3
     - 421.3 to 481.4 (percentiles)
     - 505.9 (orbit SRAM)
     - 
   * - pass4b tree, C
     - global route
     - 390.5 to 433.0 (percentiles)
     - 385.6 to 437.7
     - 376.2 to 435.8 (percentiles)
     - 460.3 (orbit SRAM)
     - 
   * - pass4c (C)
     - global route
     - 394.0 to 436.7 (percentiles), 449.2 latest
     - 384.7 to 449.2
     - 391.0 to 444.1 (percentiles)
     - 447.3 (orbit SRAM)
     - 3,771 / 0

pass4c is the flow with clock wires on M5 to M7 and the SRAM gates sized
with their SRAMs, built again from the floorplan at 4 threads, with the same
placement as pass4b (legalized HPWL 623,006 um in both).

The spread within each clock came down from 266 ps to about 50 ps on the
estimates, and the means of the three clocks lie within 9 ps of each other
(pass4b, placement: 437.9, 445.3 and 436.9 ps), so hold at the fast corner
took 3,343 cells instead of 12,639, and shift hold none. Setup at the slow
corner met after repair on both estimates (+0.03 ps placement, +0.17 ps
global route).

Insertion stays over the 350 ps of the specification in all three designs.
Design C is 46 ps faster than B on the same tree and becomes the flow's
setting (``set_routing_layers -clock M5-M7``), but it has not yet been built
through detailed routing. The best figure is 449.2 ps (pass4c, global-route
estimate). What limits it: about 140 ps pass before the core tree starts (pin
buffer, 133 um trunk, mux, gate), and the four levels that cross 227 um from
the centre to the farthest corner take about 250 ps on the global routes.
In pass4b the latest sinks were the orbit SRAMs, whose gates were left out
of the sizing; pass4c sizes them with their SRAMs.

The upper levels of pass4b ran at double width on M5 to M7, which those
layers' width tables do not allow, and the router left 18 rect-only
violations at the jogs of three such nets. From pass4c on the rule has
double spacing alone.

Cloning the enable gates put up to 22 gates on one test-enable net that the
placement stage had buffered for one, and the extracted routed database of
pass4b showed 2,027 pins over the slew limit, mostly gate SE pins at up to
959 ps. The ECO stage's repair did not see them on its own estimate and
left 1,986 at SS; the clock stage must buffer the gates' enable and
test-enable nets itself after cloning.

Routed and extracted
--------------------

The clock report (``make targets``) was run on pass4b's detailed-routed
database (design B), with the parasitics that the ECO stage's first step
extracted from it::

  PASS  skew:clk_core: 69.4 ps over 15636 registers at the slow corner (383.3 to 452.7 ps), limit 80 ps
  PASS  skew:clk_h: 72.9 ps over 4557 registers at the slow corner (401.8 to 474.7 ps), limit 80 ps
  FAIL  skew:clk_q: 104.4 ps over 298 registers at the slow corner (338.0 to 442.3 ps), limit 80 ps
  FAIL  insertion:clk_core: max 452.7 ps at the slow corner, registers and SRAMs, limit 350 ps

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - clk_core
     - clk_h
     - clk_q
   * - Insertion, max at SS (limit 350 / 420 / 420)
     - 452.7
     - 474.7
     - 466.8 (SRAM)
   * - Skew at SS (limit 80)
     - 69.4
     - 72.9
     - 104.4
   * - Skew at FF (limit 80)
     - 41.9
     - 50.6
     - 62.7

Cross-ratio alignment is within 80 ps for all six clock pairs at both
corners (worst 75.0 ps, clk_q to clk_core at SS; pass3: 2 of 6 at SS, worst
-269.3 ps). The summary is kept in ``cross-ratio-pass4b.txt``. Skew of clk_q
at SS is the one skew miss: its 298 registers hang on 32 leaf drivers, and
the earliest (338.0 ps) are the ingest's capture registers on small clusters
whose gates reached the smallest size. Insertion misses in every clock.

Still open: design C (clocks on M5 to M7, SRAM gates sized) through
detailed routing, the clk_q skew at SS, and insertion against the
specification's 350 ps and 420 ps.
