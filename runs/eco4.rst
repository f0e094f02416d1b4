Release 1.3 ECO (eco4)
======================

Run eco4 is release 1.3's ``make signoff SIGNOFF_ARGS=--record`` in a working
build at commit 458be08: release 1.1's database rebuilt by the frozen flow,
the ECO of ``eco/rtl.patch`` and ``eco/rtl-1.3.patch`` on it, the GDS and
views, the whole sign-off run of ``signoff/crepe_hse_eco.toml`` and the own
scripts. It is not the release's clean-checkout run, which has not been made.

Cause
-----

Release 1.2 had three faults that the host can see (review rows R36 to R38),
a fourth was found while the interface text for ABORT was corrected (R39),
and the clock report measured skew over register clock pins alone (R40).
The faults and their bench sweeps are in ``eco-bench-1.3.rst``, and the
logic change in the plan, section Release 1.3 functional ECO.

Copying each changed register's cone, as release 1.2's ECO did, took 345
cells for release 1.3, 166 of them for one state bit of the sequencer,
because narrowing the abort condition reaches every register that ABORT
sets. ``eco/cones.py`` now reads one new net in place of a register output
or a module input where that gives every new function, and the RTL keeps the
two new conditions as nets of their own (``waiting``, ``abort_request``).
It also matches clock gates by the registers they clock and pairs the
registers that synthesis merged under another name. The ECO then takes 31
cells.

Two faults of the ECO's own scripts were found on the way, each in a run
that was stopped:

- The logic step aborted in ``dbNet_destroy`` (a double free) when a net
  stood twice among the orphans of the removed gates, as the shared inputs
  of the host interface's old cones do. The orphans are now kept by name
  (f9237b2).
- The first complete ECO at f9237b2 named the solver's new inverter like its
  output net, and reading the SPEF for the views gave 90 warnings STA-1652
  (``pin u_solver/ecowaiting_inverse:14 not found``), so that net lost part
  of its parasitics. The run was stopped before its sign-off run, and the
  inverter now has a name of its own (458be08).

Frozen rebuild
--------------

On a machine new to the project, the frozen flow rebuilt release 1.1's
``6_final.odb`` byte for byte (``sha256sum --check eco/release-1.1.sha256``:
OK) in 10,030 s of stages (2 h 45 min from the start of synthesis), against
9,672 s in release 1.2's run and 8,633 s in release 1.1's. Detailed routing
took 2,745 s at 23.7 GB and the closure ECO's routing 2,625 s at 25.1 GB, the
run's peak.

ECO
---

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - cones
     - 28 clock gates matched to their frozen names, ``rd_word[2:0]`` paired
       with ``tap[2:0]``; 6 endpoints (four host interface registers) and two
       reads in place of ``cmd_abort`` and ``memory_waiting``; 31 cells
   * - logic
     - 31 cells placed, 11 removed, 90 nets touched; repair at SS added no
       cell; through the new cells on the global route, setup +219.9 ps and
       hold +107.9 ps at SS
   * - hold, shift
     - no cell added; through the new cells at FF, hold +57.2 ps in both
       modes
   * - route
     - 90 touched nets and 9 held nets routed, 0 violations after 51
       iterations (493 after the first, then 37, 12, 6 and 1), 1,633 s,
       25.2 GB
   * - check
     - setup WNS +10.1 ps and hold WNS +13.3 ps at SS with the flow's
       extraction; through the new cells setup +214.3 ps, hold +112.2 ps

The router routed 9 held nets again to clear its last violations:
``u_axi_regs/_0016_``, ``u_axi_regs/_0024_``, ``u_seq/_1559_``,
``u_seq/_1567_``, ``u_seq/_1572_``, ``u_solver/_00360_``,
``u_solver/_01127_``, ``u_solver/net828`` and ``net10652``. A scratch
script on the route step's database found that each of their release 1.1
wires has M2 shapes (and for most M3 shapes too) within 0.1 um of a new
cell, as the two held nets of release 1.2's run eco3 did. The stopped run at
f9237b2 routed the same 99 nets in the same 51 iterations.

Sign-off
--------

The sign-off run of ``make signoff`` started at 16:00 UTC and took 4,762 s
(routing last)::

    SIGNOFF OPEN crepe_hse_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 110 (at most 101) [open: ...]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    PASS  routing      6 of 6 items passed, 4762 s

    PASS  frozen       7 of 7 items passed, 444 s
    PASS  equiv        6 of 6 items passed, 453 s
    PASS  gatesim      24 of 24 items passed, 2065 s
    PASS  lvs          7 of 7 items passed, 2162 s
    PASS  mutants      2 of 2 items passed, 2220 s
    PASS  drc          3 of 3 items passed, 2424 s
    PASS  rtl          7 of 7 items passed, 2724 s
    PASS  slack        39 of 39 items passed, 2926 s
    PASS  ir           2 of 2 items passed, 4268 s

The other passes: lock, size, bench, structure, design,
coverage, crossings, grid, placement, power, macros, electrical,
parasitics, corners, exceptions, clocks, constrained and sdc. The worst
paths from its timing reports (``scripts/worst_paths.py``, in
``worst-paths-eco4.txt``): func setup +10.1 ps at SS and +221.7 ps at FF,
hold +13.2 ps at SS and +1.3 ps at FF in both modes. The goals check
fails only ``nets_rerouted``, 110 against 101 (99 routed and the 11 nets of
the removed gates), which ``signoff/pending`` lists; cells added 31, removed
11, resized 0 and moved 0 are met. Power is 41.93 mW and IR drop 0.68% on
VDD, estimates (SRAM power), cell area 23,970 um2 and ``rtl_simulation_s``
19.2. The run's record row is in ``signoff.csv``. The own scripts that
``make signoff`` runs after it all passed, and the command exited 0: scan
shift simulation, reset simulation, and the clock report with sign-off's
parasitics, whose figures equal those below.

Own scripts
-----------

Run by hand on eco4's databases while the sign-off run went on:

- reset simulation on the patched RTL and the ECO's synthesis: PASS all 8
  runs;
- scan shift simulation of eco4's netlist with release 1.1's chain list:
  PASS, 8 chains of 2,560 or 2,561 flops, every bit after exactly its chain
  length;
- clock report at both corners with the flow's extraction (the views
  step's run): every check passed. Skew over every clock sink is 51.9 /
  48.1 / 79.3 ps at SS and 40.7 / 40.0 / 56.6 ps at FF (core / h / q), and
  over registers alone 49.1 / 48.1 / 67.1 and 40.7 / 40.0 / 51.7 ps. clk_q's
  latest sink is the fix SRAM's clock pin (334.5 ps at SS) and its earliest
  the ingest's capture registers (255.2 ps). With ``SKEW_PS=79`` the slow
  corner's report fails ``skew:clk_q`` and exits 1, as it should. The
  worst cross-ratio pair is 53.9 ps (clk_q to clk_core, SS), over 1,342 and
  1,916 pairs from clk_core and clk_q to clk_h against release 1.2's 1,329
  and 1,755 (``cross-ratio-eco4.txt``).

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release 1.2 run)
     - Release 1.3 (eco4)
   * - cells added / removed
     - 13 / 6
     - 31 / 11
   * - nets routed again (routed, and with removed gates' nets)
     - 46, 52
     - 99, 110
   * - ECO route step
     - 1,460 s, 25.1 GB
     - 1,633 s, 25.2 GB
   * - setup WNS at SS / FF
     - +10.0 / +221.7 ps
     - +10.1 / +221.7 ps
   * - hold WNS at SS / FF, both modes
     - +13.2 / +1.3 ps
     - +13.2 / +1.3 ps
   * - through the new cells, setup / hold at SS
     - +399.1 / +112.6 ps
     - +214.3 / +112.2 ps
   * - skew at SS, clk_q
     - 67.1 ps (registers only)
     - 79.3 ps (every sink), 67.1 ps (registers)
   * - ``rtl_simulation_s``
     - 13.7
     - 21.3

Commit 56e67e7, after the run, joins two loops of the logic step; its
output on eco4's cones is byte for byte eco4's ``eco_1_logic.odb``.

Open
----

- The clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of release 1.3
  and ``signoff run --release``.
- The net goal, 110 against 101.
- clk_q meets the skew target at SS by 0.7 ps.
