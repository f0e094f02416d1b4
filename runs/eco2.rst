ECO routing against held routed nets (eco2, eco3)
=================================================

Runs eco2 and eco3 changed only the route step of release 1.2's ECO, in the
working build of run eco1 on release 1.1's database. The logic, hold and
shift steps kept their databases, because their inputs had not changed, and
the check, finish, stream and views steps ran again after the route.

Cause
-----

In run eco1 the route step held every net but the touched ones as a special
net, with its wire copied as special wires. The router takes special wires
as obstacles, and its own check ended at 0 violations, but sign-off's
routing check found 37 corner spacing and end-of-line violations, each
between a routed net and a held one. A second pass that made the held
neighbours of the new wires regular moved the violations outward (46, in a
scratch run made after eco1's record).

Scratch sessions on eco1's routed database showed how the router treats
existing wires (none of their scripts is committed):

- With every net regular and its wire in place, the router reads the wires
  as routed shapes: the wire length at the end of its set-up was the whole
  block's 776,351 um.
- Without a single guide it stops (DRT-0626, guide loading failed).
- Its single-step mode in the ripup-on-violation mode changed nothing,
  because it starts with no violation markers, and ``drt::check_drc`` found
  170 markers in the ECO's region (the 37 of sign-off among them) without
  passing them to it.
- With every net but the 77 routed ones marked dont_touch, without guides,
  and the 77 unwired with their guides, a normal ``detailed_route`` went
  from 459 violations after the first iteration to 11, 4 and 0 in 19.6 min
  at 8 threads, peak 23.4 GB. Only the 77 nets differed from release 1.1's
  wires afterwards.

Fix
---

``eco/route.py`` now gives every held net its wire from release 1.1's
database, sets its guides aside and marks it dont_touch, and routes the 44
touched nets alone. The 33 nets that eco1 routed again because their M2
wires cross a new cell are held too, because no wire on M1 or V1 lies over a
new cell.

Run eco2 (the route step of b0a1580 before its last change) ended the route at 0 violations
after 27 iterations (252 after the first, then 4, 2 and 1 from the fourth to
the 26th). The stubborn-tile iteration that cleared the last one routed two
held nets again, ``mem_req_wdata[3]`` and ``net10675``, whose M2 and M3
wires cross the pins of the new cell ``u_axi_regs/eco_5737_``. The step first
stopped on its check that no held net changed, and was then made to count
such nets as routed again. Sign-off's routing and DRC checks on eco2 passed
all their items (the run failed them only because their pending rows were
still in place), and its frozen comparison counted 75 nets routed again. In
the DEF the router had dropped the taper marks of 40 held clock nets' pin
segments, so their text differed from release 1.1's.

Run eco3 (b0a1580) gives each held net that the router left in place its
wire from release 1.1's database again after the route. Against release
1.1's DEF, 33 existing nets differ (the touched nets and the two that the
router took), 13 are new and 6 are gone (those of the removed gates), and no
other net differs.

The route step took 1,219 s in eco3 (1,300 s in eco2) at 8 threads, with a
peak of 25.3 GB, against 305 s and 6.1 GB in eco1. Most of the time goes to
pin access over the whole block (about 6 min) and to router iterations over
every tile, although only the touched nets are routed.

Sign-off of eco3
----------------

``make signoff SIGNOFF_ARGS="-j 8"`` in the working build (b0a1580 with the
pending rows of this record) ran the ECO's steps from the route on, the
sign-off run in 1 h 05 min (peak 19.6 GB) and the own scripts::

    PASS  routing      6 of 6 items passed, 3867 s
    PASS  drc          3 of 3 items passed, 1844 s
    PASS  frozen       7 of 7 items passed, 482 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 52 (at most 44) [open: ...]
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN crepe_hse_eco (not signed off): 28 passed; open: goals, record; not applicable: antenna, rebuilt, levels, faults

The two open items are listed in ``signoff/pending``. The net target of 44
was set from the touched nets alone, and the comparison also counts the 6
nets of the removed gates and the two held nets that the router took. The
record check needs the release run with ``--record``. The own scripts all
passed: the scan shift simulation with release 1.1's chain list (8 chains
of 2,560 or 2,561 flops, 128 s), the reset simulation on the patched RTL and
the ECO's synthesis (8 runs, 53 s), the clock report at both corners with
sign-off's parasitics (149 s, ``cross-ratio-eco3.txt``) and the worst path
listing (``worst-paths-eco3.txt``). The views' checks of the integration
notes gave the same results as on release 1.1's views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - eco1
     - eco3
   * - setup WNS, func, SS / TT / FF (ps)
     - +10.1 / +174.0 / +221.7
     - +10.0 / not recorded / +221.9
     - +10.0 / +174.0 / +221.7
   * - hold WNS, func and shift, SS / TT / FF (ps)
     - +13.3 / +8.4 / +1.3
     - +13.2 / not recorded / +1.3
     - +13.2 / +8.4 / +1.3
   * - insertion max at SS, core / h / q (ps)
     - 336.9 / 337.7 / 334.5
     - 336.9 / 337.8 / 334.7
     - 336.9 / 337.7 / 334.5
   * - skew at SS, core / h / q (ps)
     - 49.1 / 48.1 / 67.1
     - 49.1 / 48.1 / 67.3
     - 49.1 / 48.1 / 67.1
   * - skew at FF, core / h / q (ps)
     - 40.7 / 40.0 / 51.6
     - 40.7 / 40.0 / 51.7
     - 40.7 / 40.0 / 51.6
   * - clk_core to clk_h register pairs, worst alignment at SS (ps)
     - 1,327, 29.0
     - 1,329, 29.3
     - 1,329, 29.0
   * - nets routed by the ECO, sign-off's count
     - none
     - 77, 83
     - 46, 52
   * - routing violations, DRC markers
     - 0, 0
     - 37, 3
     - 0, 0
   * - power at TT, IR drop on VDD
     - 41.93 mW, 0.68%
     - 41.93 mW, 0.68%
     - 41.93 mW, 0.68%
   * - ECO route step, time and peak memory
     - none
     - 305 s, 6.1 GB
     - 1,219 s, 25.3 GB

No clock net is routed again in eco3, so its clock figures are release
1.1's. Through the new cells the ECO's own check gives setup +399.1 ps and
hold +112.6 ps at SS with the flow's extraction.

Open
----

- The net target: 52 against 44, listed in ``signoff/pending``.
- Release 1.2's clean-checkout run with ``--record`` was made afterwards
  (``release-1.2.rst``) and gave eco3's databases again; ``signoff run
  --release`` was not run.
- The route step peaks at 25.3 GB for 46 nets, more than the frozen
  flow's first detailed routing of every net (23.9 GB).
