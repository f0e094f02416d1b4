Clock trees: the latency balancer, weak gates and early root registers
=====================================================================

The clock tree stage was brought up on the placed database of fa77ef9
(scratch runs cts-try1 to cts-try10, slow corner, parasitics estimated from
placement with the clock wires at M5's resistance). Then the first routed
pass, run pass1-54a6a7d, took commit 54a6a7d from synthesis to global
routing. Its detailed routing stopped at once on a deprecated option
(DRT-0509), and the pass was not resumed because of the timing below. Run
pass2-e5a96b9 repeated it from the balance stage with the fixes.

Tool's latency balancer
-----------------------

With the tree builder's defaults, the half-rate gate got a chain of 44
BUFx12f delay buffers in front of it::

     1    2.4    8.3   16.7  890.0 ^ u_clkgen/u_gate_h/delaybuf_380_clk_core/Y (BUFx12f_ASAP7_75t_L)
     ...
     2   19.7   69.0   38.6  931.4 ^ u_clkgen/u_gate_h/u_icg/GCLK (ICGx4_ASAP7_75t_L)

The clk_h registers then arrived at a mean of 1,171 ps and the core
registers at 644 ps. ``-delay_buffer_derate 0`` did not stop it;
``-no_insertion_delay`` did. The divided trees are now delayed at their roots
by the flow itself, to the mean of the core tree.

Weak gates and the clock port
-----------------------------

Synthesis maps every clock gate to ICGx1. The half-rate gate drove 19.5 fF at
a slew of 303 ps and took 140 ps, and ``clk_in`` drove the trunk to the
centre from the outside driver (103 ps, 189 ps slew). The three divider gates
are now ICGx4 and the clock mux AO22x2, fixed side by side at the core centre
before placement, every other gate is ICGx3, and both clock ports have a
BUFx12f at the pin.

Early root registers
--------------------

In run pass1-54a6a7d the trees were built as below (late arrivals at the
register clock pins, slow corner):

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean before / after root delay (ps)
     - Minimum and maximum after (ps)
     - Root delay buffers
   * - clk_core
     - 15,628
     - 590.6 / 590.6
     - 177.3 to 697.6
     - none
   * - clk_h
     - 5,120
     - 456.7 / 584.4
     - 520.5 to 637.0
     - 5
   * - clk_q
     - 303
     - 395.2 / 599.5
     - 568.9 to 664.0
     - 8

The 177 ps registers are the 13 on the ungated root: the phase counter, the
core enable, the settle count and the reset synchronizers. The repair put
4,595 hold buffers in at the slow corner and 8,044 at the fast corner (hold
WNS -57.4 ps before, +5.0 after). After global routing, the functional SDC
at the slow corner gave a WNS of -150.6 ps and a TNS of -46,276 ps. The worst
path starts at ``u_clkgen/rst_core_logic`` (clocked at 177 ps), passes about
500 ps of hold buffers on the core reset, and ends at a channel's Gold
generator (clocked at about 600 ps)::

  177.2 ^ u_clkgen/rst_core_logic$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
  255.6 ^ hold11901/Y (BUFx2_ASAP7_75t_SL)
  ...
  786.5 v hold7314/Y (BUFx10_ASAP7_75t_SL)
  ...
 1536.0   data arrival time, slack -150.6

The flow of e6bf80b gives the root registers and the core gate's own
registers (at about 335 ps) a root buffer and a delay chain up to the core
tree's mean, on each of their 16 branches. Chains sized at 15 ps a buffer
overshot to 770 to 870 ps, because a chain buffer adds 26 ps; bba3ffe sizes
them at 26 ps and corrects each once from its measured delay.

.. list-table:: Run pass2-e5a96b9 against pass1-54a6a7d
   :header-rows: 1

   * - Figure
     - pass1-54a6a7d
     - pass2-e5a96b9
   * - root and core-gate register means (ps)
     - 177 and about 335
     - 579 to 610 (16 branches)
   * - clk_core late arrivals after balance, min / mean / max (ps)
     - 177.3 / 590.6 / 697.6
     - 378.2 / 579.5 / 684.6
   * - hold buffers, slow then fast corner
     - 4,595 and 8,044
     - 4,327 and 7,965
   * - global route overflow
     - 0
     - 0
   * - functional WNS / TNS at SS after global route (ps)
     - -150.6 / -46,276
     - -4.0 / -5.8

The functional figures are from the global-routed database with parasitics
estimated from placement. The worst path of pass2-e5a96b9 runs from a
snapshot broadcast register (clocked at 391 ps, behind a snapshot enable
gate) through seven hold buffers into a channel's wipe-off.

Still open
----------

The core tree reaches a channel register through three levels of gating
(the core gate, the channel gate and the enable gates inside the channel),
each with its own tree. Group means run from 335 ps (the core gate's own
registers) through 460 to 510 ps (the channel gates' own registers) to
673 ps (registers behind the enable gates), so insertion on clk_core is
about 700 ps against the specification's 350 ps, and the skew inside the
domain is several times its 80 ps. The channel gates' trees mix registers
and enable gates, so their registers cannot be delayed on their own. Fewer
gating levels, or gates placed at the root of their channel's tree, are the
next change to try.
