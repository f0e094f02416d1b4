Functional ECO for release 1.2 (eco1)
=====================================

Run eco1 built release 1.2's ECO on release 1.1's final database (checksum
``29086f0a...`` of ``6_final.odb``, the database that ``make`` rebuilds from
478b1ec) with ``make eco-views`` at 8 threads, and signed it off with
``signoff run signoff/crepe_hse_eco.toml`` in the same build. The working
build reused release 1.1's build folder, so the frozen flow was not run
again here. Release 1.2's clean-checkout run is recorded in
``release-1.2.rst``.

Cones
-----

``eco/cones.py`` compared the frozen and the patched synthesis module by
module. Only the host interface and the top differ in text. With the same
65,536 random values at every register, port and submodule output of both
netlists, two endpoints take a new next-state function::

    cones: crepe_axi_regs$crepe_hse.u_axi_regs: arm_capture$_SDFFE_PP0P_/D has a new function
    cones: crepe_axi_regs$crepe_hse.u_axi_regs: arm_pending$_SDFFE_PP0P_/D has a new function
    cones: crepe_hse: connection u_axi_regs.pass_active is new or changed, followed through the hierarchy
    cones: 2 endpoints, 13 cells copied

ABC restructured the whole module, so 523 of its 801 endpoints differ in
structure. A first version of the comparison that compared structure would
have copied all of them, and was replaced by the functional comparison.
Where a net of a new cone has the values of a net that release 1.1's final
netlist still drives, the cone takes that net and is not copied further, so
each new cone stops at 3 and 11 cells. That match rests on the random
values, and sign-off's equiv check proves the result.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - logic (SS, func)
     - 13 cells added, 6 removed, 44 nets touched, no repair; incremental
       global route: setup WNS +10.06 ps, hold +13.26 ps; through the new
       cells setup +418.8 ps, hold +106.6 ps
     - 267 s
   * - hold (FF, func)
     - no buffer; setup WNS +221.73 ps, hold +1.26 ps; through the new cells
       hold +57.6 ps
     - 242 s
   * - shift (FF, shift)
     - no buffer; hold +1.26 ps; through the new cells hold +57.6 ps
     - 248 s
   * - route
     - 77 nets routed, 0 violations, peak 6.1 GB
     - 305 s
   * - check (SS, own extraction)
     - setup WNS +10.04 ps, hold +13.25 ps, no slew or capacitance over;
       through the new cells setup +410.7 ps, hold +114.2 ps
     - 163 s
   * - finish, GDS, views
     - frozen finish stage and rules
     - 101 s, 23 s, 202 s

The whole-block figures of each step equal release 1.1's (+10.1 ps setup at
SS, +1.3 ps hold at FF), so the worst paths are those of release 1.1 and the
new paths have large margins.

Routing
-------

The first route step took the wires off the 44 touched nets and ran
``detailed_route`` on the whole database, as the frozen flow does in its
closure ECO. It stopped with a segmentation fault after 998 s at 28.2 GB,
as run pass4b's did::

    Command terminated by signal 11
    eco_3_route.odb 998.49 s 28249300 kB

The route step became ``eco/route.py``, which holds every other net as a
special net with its wires copied as special wires. Four more faults were
found and fixed on the way:

- The router read the held nets' guides and stopped with DRT-0218 (guide
  not connected to the design). The guides are kept aside during the run
  and put back after it.
- The router's update of the access points stopped with a segmentation
  fault in ``dbITerm::setAccessPoint``. The held nets' pins are made special
  for the run and lose their stored access points.
- One short stayed after 64 iterations, between held net
  ``mem_req_wdata[3]`` and new net ``u_axi_regs/eco_2963_`` on M2. Every net
  with a wire on M1 or M2 over a new cell is now routed again too: 33 nets,
  among them the clock leaf net ``clk_h_leaf_240_clock``. The route then
  ended with 0 violations.
- The router deleted the regular wires of the held nets when it wrote its
  result (extraction then found 2,388 segments in place of 1.35 million).
  Their wires are now detached for the run.

Checking the result against release 1.1's DEF showed a fault of the earlier
steps as well: their extractions reorder every wire and drop the router's
patches (the frozen flow's closure ECO notes the DRC misses that this
gives), so the DEF was 157 MB against release 1.1's 246 MB. Each held net
now takes its wire again from release 1.1's database after the route. The
final DEF is 245.9 MB and the GDS 274.9 MB, against 245.9 and 274.8 MB.

A second pass was tried for the spacing faults that sign-off found (below):
after the first route, every held net with a shape within 60 nm of a new
wire on M1 to M4 (1,584 nets) was made regular again with its wire and
guides, and the router ran once more. The router stopped with DRT-0218
(guide not connected to the design) on those nets, and ``evalTclString``
gave the Python script no error, so the route step of this run is the
single pass. After the run the route step was made to stop when the router
ends with an error, and a repeat of the step with that check gave the same
77 routed nets.

Sign-off
--------

``signoff run signoff/crepe_hse_eco.toml -j 8`` took 1 h 20 min::

    SIGNOFF FAIL crepe_hse_eco (not signed off): 26 passed; failed: routing, drc, goals, record; not applicable: antenna, rebuilt, levels, faults
    fail rules/Corner_Spacing/M2: 17 ... capture_count[2] and rst_q at 117.673 53.361 um ...
    fail rules/Corner_Spacing/M3: 15 ...
    fail rules/Corner_Spacing/M4: 1 ...
    fail rules/Lef58EolKeepOut/M3: 3 ...
    fail rules/Lef58SpacingEndOfLine/M3: 1 ...
    fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' ... stock blocks have none
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    fail nets_rerouted: 83 (at most 44)
    error run: runs/signoff.csv has no row for crepe_hse_eco: run once with --record, and commit it

Each of the 37 routing violations pairs one of the 77 nets that the route
step routed with a held net (checked against the step's list). The router
keeps the corner and end-of-line rules between regular nets, as release
1.1's routing shows, but not against the special wires that stand in for the
held nets, and its own check reported 0 violations. The first sign-off
attempt of this run also failed the frozen check on the six removed gates,
which are now listed under ``except`` with their reason, and was stopped
and started again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - eco1
   * - setup WNS, func, SS / FF (ps)
     - +10.1 / +221.7
     - +10.0 / +221.9
   * - hold WNS, func and shift, SS / FF (ps)
     - +13.3 / +1.3
     - +13.2 / +1.3
   * - insertion max at SS, core / h / q (ps)
     - 336.9 / 337.7 / 334.5
     - 336.9 / 337.8 / 334.7
   * - skew at SS, core / h / q (ps)
     - 49.1 / 48.1 / 67.1
     - 49.1 / 48.1 / 67.3
   * - clk_core to clk_h register pairs, worst alignment at SS (ps)
     - 1,327, 29.0
     - 1,329, 29.3
   * - power at TT, leakage (mW)
     - 41.93, 1.63
     - 41.93, 1.63
   * - IR drop on VDD
     - 0.68%
     - 0.68%
   * - cells added / removed / resized / moved
     - none
     - 13 / 6 / 0 / 0
   * - nets routed again (sign-off's count)
     - none
     - 83

Every other check passed, among them bench (16 of 16), gatesim (24 of 24,
with ``reset_alone``'s R19 case on the patched synthesis and on the routed
netlist), mutants, coverage, equiv (6 of 6), rtl (7 of 7), frozen (7 of 7),
slack (39 of 39), clocks, crossings, electrical, LVS, grid, IR and power.
The project's own scripts passed on the ECO's database: the scan shift
simulation with release 1.1's chain list (8 chains of 2,560 or 2,561 flops),
the reset simulation on the patched RTL and the ECO's synthesis (8 runs),
the clock report at both corners with sign-off's parasitics
(``cross-ratio-eco1.txt``) and the worst path listing
(``worst-paths-eco1.txt``).

Open
----

- The 37 spacing violations and the 3 DRC markers. The next attempt routes
  the held neighbours of the new wires as regular nets; its DRT-0218 on
  their restored guides is not understood yet. Runs eco2 and eco3 cleared
  both by holding the other nets as routed dont_touch nets (``eco2.rst``).
- The net target: 83 against 44.
- Release 1.2's clean-checkout run with ``--record``.
