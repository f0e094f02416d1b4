ECO closure: passes 6 to 8
==========================

Passes 6 to 8 redid only the ECO stage and what follows it, each from the
routed database of release 1.0 (``5_2_route.odb`` of 5832862, whose earlier
stages were kept because their inputs did not change), in one build folder
at 8 threads. Slack is in ps, setup at SS, hold at FF unless named.

Release 1.0 left four classes open: shift hold at SS on one endpoint, shift
output hold at FF on ``clk_h_out``, clock pin slew on 4 pins, and slew on 34
pins at SS. Each was traced on release 1.0's own databases before the next
run.

Causes found
------------

Nets timed as ideal wires. Each ECO step extracts the database, writes a
SPEF and reads it back. A net that an earlier step changed has no wires
until the last step routes it, so the extraction leaves it out, and every
later step timed it with pin capacitance alone. On release 1.0's shift
database 1,535 nets were so, among them the reset net ``rst_h`` with
16.1 fF of wire read as none. The steps now estimate every net from
placement first and let the SPEF replace the estimate where it has one.
In this state an edit made by script stopped the next repair with EST-0104
(inconsistent parasitics state) unless a repair ran first, so each step
that edits by script repairs before it edits.

Forwarded clocks in shift mode. Shift mode times ``clk_h_out`` and
``clk_q_out`` as data against the mean clock arrival of all registers,
while the balance stage delays each port to its own clock's mean. A new ECO
step, ``forwarded``, adds delay buffers ahead of each port's chain until its
output hold at FF has 10 ps. In functional mode these ports clock the AXI
and sample interfaces, whose output hold had 46.9 ps and more at FF and
whose input setup had over 600 ps at SS in release 1.0.

Clock pin slew. One clone of an enable gate in channel 6 drove 4 registers
across 145 um. The ECO's first step now hangs a register on another clone
of its gate when that clone is at least 20 um nearer and its own is over
30 um away; on release 1.0's routed database that moved 17 registers and
removed the emptied clone.

Setup and slew after the ECO routing. Release 1.0 and pass6 both lost about
70 ps of setup when the ECO stage routed its changes, and left slew misses
on a few nets. In pass6's sign-off the 66 slew pins at SS lay on two
repeater nets of 96 and 104 loads that the first step's repair had made,
and the 114 at FF on six nets of 55 to 104 loads, five of them made by that
step; the worst setup path crossed the net of 96 loads. Against pass6's routed
extraction, the load slew of each net that the ECO changed read as follows
on the estimate of pass6's setup step (1,557 nets):

.. list-table::
   :header-rows: 1

   * - Signal resistance of the estimate
     - all 1,557 nets, median of routed / estimated slew
     - the 107 nets over 200 ps routed: median (min, max)
     - setup on the estimate, slew misses
   * - the platform's (pass6)
     - 0.99
     - 1.81 (1.04, 2.59)
     - +10.6 ps, 0
   * - twice the platform's
     - 0.99
     - 1.15 (0.74, 2.07)
     - -9.2 ps, 3
   * - three times
     - 0.98
     - 0.83 (0.51, 1.72)
     - -77.5 ps, 768

The worst of them, 96 loads on a BUFx24 in channel 7, read 136 ps on the
estimate and 348 ps routed; the inverter behind it took 161.9 ps routed
against 65.3 ps estimated, which is most of the 79 ps that the worst setup
path lost.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - ECO change
     - Result
   * - pass6
     - 9a88bd7, sign-off with bc72709's pending list
     - estimate of the unwired nets, clock sinks moved, forwarded step,
       20% slew margin in every repairing step, shift hold at SS to 10 ps
     - whole sign-off run: SIGNOFF FAIL, 26 passed (below)
   * - pass7
     - b0eb1a7
     - twice the resistance, and every net split to 40 loads at most
     - stopped: the split took 1,703 buffers in 359 nets and left -228.5 ps
       of setup at the design step, whose repair then stopped with GRT-0703
       while it removed a buffer on the routed database
   * - pass8
     - 5cd7a3d
     - twice the resistance, a 30% slew margin in the first step (768
       buffers in 468 nets), and no buffer removal in the design step
     - routed setup within 2.4 ps of the ECO's estimate, no slew pin over,
       no threshold swap needed; whole sign-off run below

ECO steps
---------

The ``before`` and last-round lines of each step (setup WNS at the step's
corner, hold WNS, endpoints):

.. list-table::
   :header-rows: 1

   * - Step
     - pass6
     - pass8
   * - electrical (SS, flow SDC)
     - 229 buffers; 17 registers moved
     - 768 buffers, 31 cells resized; 17 registers moved
   * - design (SS, func)
     - +10.5 before and after
     - -8.1 before, +6.6 after
   * - forwarded (FF, shift)
     - ``clk_h_out`` -10.8 to +16.5 ps with 2 buffers, ``clk_q_out`` +1.5
       to +15.9 ps with 1
     - ``clk_h_out`` -10.4 to +16.9 ps with 2 buffers, ``clk_q_out`` +1.8
       to +16.3 ps with 1
   * - hold (FF, func)
     - -7.4 ps on 92 endpoints to +5.0; 554 hold buffers
     - -7.3 ps on 97 endpoints to +5.0; 551 hold buffers
   * - shift (FF)
     - -16.0 ps on 1 endpoint to +5.0; 9 hold buffers
     - -14.8 ps on 1 endpoint to +5.0; 9 hold buffers
   * - shift_slow (SS)
     - -2.5 ps on 1 endpoint to +10.2; 6 hold buffers
     - -3.1 ps on 2 endpoints to +10.3; 8 hold buffers
   * - setup (SS, func)
     - +10.6, nothing to repair
     - +6.8, nothing to repair
   * - route, extracted (SS, func)
     - setup -68.6 ps on 44 endpoints, hold +8.8, 83 slew pins
     - setup +9.2 ps, hold +10.6, 0 slew pins; routing 50.2 min, 25.4 GB,
       0 violations, 0 antenna violations
   * - threshold swaps
     - 11 swaps: setup +10.8, 66 slew pins
     - none needed: setup +9.2, 0 slew pins

Pass6 sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` with the ECO stage and all after it
redone, 08:53 to 11:37 UTC on 2026-12-25 (the sign-off run itself 4,568 s)::

  SIGNOFF FAIL crepe_hse (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - release 1.0
     - pass6
   * - func setup, SS / TT / FF
     - +8.6 / +165.2 / +219.8
     - +10.8 / +170.3 / +221.0
   * - func hold, SS / TT / FF
     - +6.2 / +6.4 / +2.3
     - +8.8 / +6.7 / +3.4
   * - shift hold, SS / TT / FF
     - -5.4 (1 endpoint) / pass / pass
     - -3.9 (1 endpoint, the same) / +4.8 / +2.6
   * - shift output hold at FF
     - -10.7 (``clk_h_out``)
     - +14.3 (``clk_q_out``, the worst of the two)
   * - clock pin slew at TT, worst
     - 77.0 ps, 4 pins over 60
     - 54.2 ps, none over
   * - slew pins over 320 ps, SS / TT / FF
     - 34 / 62 / 125 (worst 339 ps)
     - 66 / 83 / 114 (worst 338 ps at SS, all on nets of 55 loads or more)
   * - power, IR drop
     - 41.0 mW, 0.64%
     - 41.0 mW, 0.64% (SRAM power an estimate)

The clocks check passes for the first time, and the forwarded clocks' output
hold with it. The remaining shift hold miss is the long net from the
``scan_in[7]`` port buffer at the die's upper left corner to the first
register of its chain, 185 um away, with one load. The flow's own extraction
of pass6's final database gives the same -3.90 ps as sign-off. The ECO's
shift_slow step read -2.5 ps on it, inserted 6 hold buffers and then read
+10.2 ps, yet no buffer stands on that net in the final database. Most
likely one of the step's repairs estimated the net again from placement and
read it slower than routed, so that the hold repair took it as met; that
was not shown.

Pass8
-----

``make final`` with the ECO stage and all after it redone (10:51 to 12:29
UTC), then the sign-off run and the project's own checks on its final
database. The ECO stage's routing now moves setup by +2.4 ps (+6.8 ps on
the estimate, +9.2 ps routed) where pass6 and release 1.0 lost about 70 ps,
and leaves no slew pin over at SS.

The flow's own timing of the final database, on its extraction (which gave
the same -3.90 ps as sign-off on pass6's database), one session for each
mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup
     - hold
     - slew pins over 320 ps
   * - func, SS
     - +9.2
     - +10.6
     - 0
   * - func, FF
     - +222.2
     - +3.3
     - 0
   * - shift, SS
     - +766.8
     - +4.1 (``u_clkgen/u_rst_core/rst$_DFF_P_/SI``)
     - 0
   * - shift, FF
     - +852.2
     - +1.9 (``u_axi_regs/aw_full$_SDFFE_PP0P_/D``)
     - 0

The project's own checks on pass8's final database: the scan shift
simulation passed (8 chains of 2,560 or 2,561 flops, every bit after exactly
its chain length), the four-state reset simulation passed (8 runs on the RTL
and the synthesized netlist), and the clock report (``make targets``)
failed only on clk_core's insertion (431.5 ps at SS against 350) and skew
(88.9 ps at SS against 80; 42.3 ps at FF), both pending after three tree
designs. clk_h and clk_q pass at 399.0 / 398.9 ps of insertion and 55.7 /
78.5 ps of skew at SS, and all six cross-ratio pairs pass at both corners,
worst 63.8 ps (clk_q to clk_core, SS; ``cross-ratio-pass8.txt``). SLVT is
16.6% of the cells, utilization 60.0%.

Pass8 sign-off
--------------

``signoff run signoff/crepe_hse.toml --record`` on pass8's final database,
12:31 to 13:47 UTC on 2026-12-25 (4,384 s), with f239740's pending list, in
which no sign-off row was left::

  SIGNOFF PASS crepe_hse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - pass6
     - pass8
   * - func setup, SS / TT / FF
     - +10.8 / +170.3 / +221.0
     - +9.2 / +171.5 / +222.2
   * - func hold, SS / TT / FF
     - +8.8 / +6.7 / +3.4
     - +10.5 / +6.9 / +3.3
   * - shift hold, SS / TT / FF
     - -3.9 / +4.8 / +2.6
     - +4.1 / +5.5 / +1.9
   * - shift output hold, SS / TT / FF
     - +59.5 / +32.4 / +14.3
     - +58.5 / +31.2 / +13.9
   * - slew pins over 320 ps, SS / TT / FF
     - 66 / 83 / 114
     - 0 / 0 / 0 (worst 309.6 ps at FF)
   * - clock pin slew at TT, worst
     - 54.2 ps
     - 53.6 ps
   * - port skew, worst
     - 60.6 ps
     - 60.8 ps
   * - power, IR drop on VDD / VSS
     - 41.0 mW, 0.64%
     - 41.0 mW, 0.63% / 0.56% (SRAM power an estimate)
   * - cell area, utilization
     - 23,955 um2, 59.9%
     - 24,027 um2, 60.0%

The shift hold endpoint that pass6 and release 1.0 missed is no longer among
the worst: the worst shift hold at SS is now ``scan_in[0]`` to
``u_clkgen/u_rst_core/rst$_DFF_P_/SI`` at +4.1 ps. Which of pass8's changes
mended it was not traced.

The hand-off views were built from pass8's final database by ``make views``
(579 s).

