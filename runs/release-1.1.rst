Release 1.1
===========

Release 1.1 is one ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of main at commit 478b1ec, with ``build/`` a link to an empty folder, on 8
threads (the flow's default ``NUM_CORES``). It ran from 01:30:06 to 04:58:26
UTC on 2026-12-26 (3 h 28 min) and ended with exit status 0. It synthesized
the RTL and ran the whole flow to a GDS, then ``signoff run
signoff/crepe_hse.toml --record``, the scan shift and reset simulations, the
clock report (``make targets``) and ``make worst-paths``.

The design is signed off. The sign-off command's verdict line::

  SIGNOFF PASS crepe_hse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every own script passed: the scan shift simulation, the reset
simulation, the clock report at both corners and the worst path listing.

What the release holds
----------------------

Since pass8 (5cd7a3d), the last whole sign-off run, the flow changed from
the clock-tree stage on: the fourth tree design with every clock cell in
SLVT (7aec2c0), the ECO stage's root alignment at both corners (9d20234,
f77eebe, 961c6dc), the threshold swap stage without repair_timing's last
gasp (c1ba315), and one procedure for the delay buffers of the forwarded
clocks and the root chain (3050082). The RTL, synthesis, floorplan and
placement did not change. The other commits since pass8 change documents
and records, move the routing layers to ``flow/routing_layers.tcl`` for the
clock report's global-route mode (0216ab9), add the worst path listing
(c1d5822) and correct a comment of the floorplan script (478b1ec).

The run's databases were compared with those of earlier runs by checksum:

- ``1_synth.v`` and ``3_place.odb`` are byte for byte pass8's and pass9's.
- Every database from the clock tree to ``6_final.odb`` is byte for byte
  pass9's, so 3050082 changed no result. Pass9's clock figures and its
  partial sign-off (``clock-tree-4.rst``) are therefore figures of this
  release's final database too, and this run adds the checks that pass9
  left out.
- The layout picture drawn from this run's final database is byte for byte
  pass9's (``layout.png``).

Stage times
-----------

From ``build/crepe_hse/logs/stage_times.txt`` of the run, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 346 s
     - 0.8 GB
   * - floorplan, taps, grid, scan
     - 123 s
     - 2.1 GB
   * - global placement, stitching, detailed placement
     - 267 s
     - 2.1 GB
   * - clock tree
     - 55 s
     - 1.8 GB
   * - balancing
     - 488 s
     - 2.5 GB
   * - hold (func, shift, check)
     - 137 s
     - 2.5 GB
   * - global route
     - 315 s
     - 3.5 GB
   * - detailed route
     - 2,257 s
     - 23.9 GB
   * - ECO repairs (electrical, root_fast, root, design, forwarded, hold,
       shift, shift_slow, setup)
     - 1,963 s
     - 5.6 GB
   * - ECO routing
     - 2,413 s
     - 25.1 GB
   * - threshold swaps (find, apply)
     - 163 s
     - 4.0 GB
   * - finish and stream
     - 106 s
     - 3.3 GB
   * - ``signoff run``
     - 3,502 s
     - 16.9 GB
   * - scan shift simulation
     - 128 s
     - 3.5 GB
   * - reset simulation
     - 54 s
     - 1.8 GB
   * - clock report (``make targets``)
     - 178 s
     - 3.4 GB

The flow took 8,633 s (2 h 24 min) to the GDS. The peak of the whole run,
25.1 GB, is in the ECO routing.

Flow figures
------------

Slack in ps on the flow's own extraction, func mode, setup at SS and hold
at FF unless named. Pass9's figures are the same as this run's, since its
databases are the same.

.. list-table::
   :header-rows: 1

   * - Point
     - pass8
     - release 1.1
   * - hold cells before routing, func / shift
     - 3,309 / 21
     - 2,822 / 18
   * - global route, setup (estimate), overflow
     - -3.79, 0
     - -2.06, 0
   * - detailed routing
     - 0 violations (release 1.0's routing, reused)
     - 37.6 min, 23.9 GB, 0 violations
   * - ECO root step
     - not in the flow
     - 1 chain buffer taken off: root registers +29.0 to +7.5 ps from the
       core mean at SS, -7.7 ps at FF
   * - ECO forwarded step
     - 2 buffers on ``clk_h_out`` and 1 on ``clk_q_out``; shift output
       hold +16.9 and +16.3 ps at FF
     - 2 buffers on ``clk_h_out`` and 1 on ``clk_q_out``; shift output hold
       +14.6 and +14.1 ps at FF
   * - ECO hold cells, func / shift (FF) / shift (SS)
     - 551 / 9 / 8
     - 372 / 4 / 0
   * - before the ECO routing, setup (estimate)
     - +6.8
     - +12.6
   * - ECO routing
     - 50.2 min, 25.4 GB, 0 violations
     - 40.2 min, 25.1 GB, 0 violations
   * - routed setup, and after the threshold swaps
     - +9.2, no swap needed
     - -17.6 on 2 endpoints in channel 7, +10.1 after 12 swaps (no cell
       moved, every net keeps its wires)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, crossings
     - pass. 154,919 logic cells (166,727 synthesized).
   * - bench, coverage, mutants
     - pass. Bench 16 of 16, coverage 98.6% of lines and 97.3% of
       branches, mutants 93.3% (28 of 30) and 85.0% of control (17 of 20).
       The five survivors (``crepe_clkgen.sv:65``, ``crepe_channel.sv:738``,
       ``crepe_predictor.sv:335``, ``crepe_axi_regs.sv:570`` and ``:619``)
       are the five of the frozen RTL that ``bench.rst`` explains.
   * - gatesim, equiv, rtl
     - pass. Gatesim 24 of 24, equiv 6 of 6. The rtl check notes that it is
       not a full proof: 261 of 62,298 compare points (tap registers of the
       channels) rest on 20,000 random cycles.
   * - placement, macros, grid, routing, drc, lvs, corners, parasitics
     - pass. 0 router violations, 0 opens of 169,026 signal nets, 0
       shorts. DRC 0 markers judged in 108 windows of 540 (47,892 in the 18
       rules that stock blocks break too, not judged), LVS traced to the
       cell pins (the kit has no LVS deck), 0 of 168,999 loaded nets
       without parasitics at any corner.
   * - slack
     - pass. Func setup +10.1 / +174.0 / +221.7 ps and hold +13.3 / +8.4 /
       +1.3 ps at SS / TT / FF. Shift hold +13.3 / +8.4 / +1.3 ps, shift
       output hold +45.9 / +25.1 / +12.3 ps. Func output setup +545.1 ps at
       SS and output hold +13.6 ps at FF. Paths that touch an SRAM are
       estimates (typical-only SRAM timing views).
   * - clocks
     - pass. Clock pin slew 52.4 ps at TT against the kit's 60 ps. Port
       skew 56.2 ps (``scan_clk``, SS), 52.7 ps for clk_q and 11.2 ps for
       clk_h at SS.
   * - electrical
     - pass. No pin over its slew or capacitance limit at any corner;
       worst slew 267.8 ps at FF against 320 ps. Port buffers pass.
   * - power, ir
     - pass. 41.93 mW in the workload at TT (leakage 1.63 mW, clock
       network 6.81 mW), drop 0.68% (4.75 mV) on VDD and 0.59% (4.15 mV)
       on VSS. SRAM power and drop are estimates.
   * - sdc, constrained, exceptions, goals
     - pass. 8 exceptions, each with its reason; ``bench_pass_cycles``
       4,096 (at most 4,096) and the die area at its goal.
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable (nothing frozen, no antenna rules in the kit, no
       rebuilt view, no hardened macro, no fault listed; the record check
       compares nothing in a ``--record`` run, which wrote its 15 figures to
       ``runs/signoff.csv``).

Own checks
----------

- Scan shift simulation of the final netlist: PASS, 8 chains of 2,560 or
  2,561 flops, every bit shown after exactly its chain length.
- Four-state reset simulation: PASS, all 8 runs on the RTL and the
  synthesized netlist.
- Clock report (``make targets``) with the parasitics that sign-off
  extracted for SS and FF: all passed. The cross-ratio report is
  ``cross-ratio-release-1.1.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Limit
     - clk_core
     - clk_h
     - clk_q
   * - insertion, latest sink at SS
     - 350 / 420 / 420
     - 336.9 (SRAM ``u_snapshot/u_ram0``; latest register 334.1)
     - 337.7
     - 334.5 (SRAM)
   * - skew at SS
     - 80
     - 49.1 (285.0 to 334.1)
     - 48.1
     - 67.1
   * - skew at FF
     - 80
     - 40.7
     - 40.0
     - 51.6

All six cross-ratio pairs pass at both corners, worst 53.9 ps at SS and
47.7 ps at FF (clk_q to clk_core). SLVT is 17.8% of 168,285 standard
cells, and utilization 59.9%.

- Worst paths (``make worst-paths``): the five worst setup and hold paths
  of each mode at SS and FF are in ``worst-paths-release-1.1.txt``, with
  the launch and capture clock arrivals, the data path and its largest
  stages. The worst of each:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - Path
   * - func SS setup
     - +10.1
     - ``g_chan[3].u_rst_copy/rst`` to ``g_chan[3].u_channel/u_gold/g2[9]``
       (clk_core), 13 stages, 854.1 ps of data path
   * - func SS hold
     - +13.3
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
     - +789.7
     - ``scan_clk`` to ``clk_h_out`` (output)
   * - shift SS hold
     - +13.3
     - as func SS hold, on scan_clk
   * - shift FF setup
     - +855.9
     - ``scan_clk`` to ``clk_h_out`` (output)
   * - shift FF hold
     - +1.3
     - as func FF hold, on scan_clk

The worst hold paths at FF are the scan path of neighbouring flops, one
SDFH output straight into the next flop's SI pin, 31 ps of data path.

Views and CI
------------

``make views`` ran in the release's clone after ``make signoff`` had ended,
on the same final database: 376 s at 4 threads, 3.4 GB. The checks that the
integration notes list for each view were run on them: the GDS's top cell
``crepe_hse (0,0;267.516,191.7)``, the abstract's 267.516 x 191.7 um and 200
pins, 12 PASS lines in the cross-ratio report, unannotated drivers only on
the four unread address inputs and three cell outputs without a load, all
five clocks of the functional constraints and ``scan_clk`` alone in the
shift constraints, and 310 arc sets in each timing model, with arcs on 167
of the 173 AXI4-Lite, interrupt and sample ports. ``report_lib_cell``, which
the notes named before, stops with a segmentation fault on these models (and
on release 1.0's) at the clock tree path arcs of ``clk_in``, so the notes
now list the arcs with a short ``sta`` loop instead.

``.ci/run`` on a clean clone of 478b1ec with an empty HOME (run
ci-478b1ec) passed in about 25 minutes on 4 cores, beside the release run.

Against pass8
-------------

Pass8 (5cd7a3d) is the last whole sign-off run before this one, on the
third tree design and not from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass8
     - release 1.1
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - clk_core insertion at SS (ps), limit 350
     - 431.5, miss
     - 336.9, pass
   * - clk_h / clk_q insertion at SS (ps), limit 420
     - 399.0 / 398.9
     - 337.7 / 334.5
   * - clk_core skew at SS / FF (ps), limit 80
     - 88.9 (miss) / 42.3
     - 49.1 / 40.7
   * - worst cross-ratio pair (ps), limit 80
     - 63.8
     - 53.9
   * - func setup at SS / TT / FF (ps)
     - +9.2 / +171.5 / +222.2
     - +10.1 / +174.0 / +221.7
   * - func hold at SS / TT / FF (ps)
     - +10.5 / +6.9 / +3.3
     - +13.3 / +8.4 / +1.3
   * - shift hold at SS / TT / FF (ps)
     - +4.1 / +5.5 / +1.9
     - +13.3 / +8.4 / +1.3
   * - shift output hold at SS / TT / FF (ps)
     - +58.5 / +31.2 / +13.9
     - +45.9 / +25.1 / +12.3
   * - worst slew (ps, FF), limit 320
     - 309.6
     - 267.8
   * - clock pin slew at TT (ps), limit 60
     - 53.6
     - 52.4
   * - port skew (ps)
     - 60.8
     - 56.2
   * - power at TT (mW): total / leakage / clock
     - 40.99 / 1.57 / 5.83
     - 41.93 / 1.63 / 6.81
   * - IR drop on VDD
     - 0.63% (4.44 mV)
     - 0.68% (4.75 mV)
   * - placed cells, utilization
     - 169,081, 60.0%
     - 168,285, 59.9%
   * - SLVT share
     - 16.6%
     - 17.8%
   * - wire length, vias
     - 776,636 um, 1,688,682
     - 776,054 um, 1,686,943
   * - whole run from a clean checkout
     - not made (release 1.0's clean run of 5832862 took 3 h 57 min and
       failed)
     - 3 h 28 min, exit 0

The fourth tree design cost 0.94 mW of power at TT, 0.98 mW of it in the
clock network; leakage rose by 0.06 mW.

Release bars
------------

After the ``make signoff`` had ended with SIGNOFF PASS and every own script
had passed, ``signoff run signoff/crepe_hse.toml --release`` ran in the
same clone on the same build folder, with the ``runs/signoff.csv`` that the
``--record`` run had just written (committed here unchanged), and its own
``--out`` folder. It ran from 04:54:07 to 05:55:51 UTC (1 h 02 min, peak
15.7 GB, 12 cores) and gave::

  SIGNOFF PASS crepe_hse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed: all 15 recorded figures were measured again and lie
within 2% of the record (they are equal). Every figure of the run equals
the ``--record`` run's, except the RTL simulation time. The scan shift and
reset simulations and the clock report were not run again for it, since
they read the same files.

Open and noticed
----------------

- Each channel is placed as two loosely joined parts, up to 169 um apart.
  The plan (section Placement) gives the reason; whether placement guides
  would save wire, clock clusters or hold buffers was not tried.
- A clk_h reset during a pass can lose a capture armed right after it
  (review row R19); the RTL fix is not made, and the interface states a
  host rule instead.
- The ECO routing again cost setup over the routing that the repairs were
  made on (+12.6 ps on the estimate, -17.6 ps routed), and 12 threshold
  swaps recovered it.
- The worst func hold at FF is +1.3 ps, on a scan path between two flops
  of one channel's sample buffer.
- The rtl check is not a full proof for 261 tap registers (above).
