Crepe-HSE integration notes
===========================

``crepe_hse`` is a flat hard block in ASAP7 with eight correlator channels and
nine SRAMs. It runs from one PLL clock, which it divides by 2 and by 4 itself,
and hands the divided clocks out to the logic that talks to it. The outline was
fixed at RTL freeze and does not change with the netlist.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
   * - die
     - (0, 0)
     - (267.516, 191.700)
   * - core
     - (1.080, 1.080)
     - (266.436, 190.620)

The block uses M2 to M7 for signals and clocks, and M1, M2 and M5 to M9 for
its power grid. The abstract obstructs each layer that the block uses over
the whole outline, so you cannot route across it.

You connect the block to these neighbours:

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Ports
     - Edge
   * - chip PLL
     - ``clk_in``
     - west
   * - reset controller
     - ``rst_core_n``, ``rst_h_n``, ``rst_q_n``
     - west
   * - control fabric, AXI4-Lite master
     - ``s_axi_*``, ``clk_h_out``
     - west
   * - interrupt controller
     - ``irq``
     - west
   * - front-end decimator
     - ``smp_data``, ``smp_valid``, ``smp_ready``, ``clk_q_out``
     - north
   * - scan controller
     - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
   * - chip power grid
     - ``VDD``, ``VSS``
     - M9, over the whole block

The function of each port is given in the Crepe-HSE interface, section Ports.

Releases
--------

Release 1.2 and release 1.3 are release 1.1's routed database with a
functional ECO. Release 1.2 holds an ARM_CAPTURE that follows a reset of the
clk_h domain alone during a pass until the core domain has replayed the cut
pass, where release 1.1 passed it at once and lost the capture words taken
meanwhile (Crepe-HSE interface, section Reset of the clk_h domain). Release
1.3 adds three mends that you see at the ports: a clk_q reset during the
finish of START only delays it, ABORT is ignored once the outcome is
settled, and an arm met by a clk_q reset always ends with CAPTURE or ERROR
(Crepe-HSE interface, sections Commands, Outcome codes and Reset of the
clk_q domain). The ID register reads the same in every release. Neither
release is signed off. Release 1.3's clean-checkout ``make signoff``
(commit 0c4d95f) gave SIGNOFF OPEN, 28 checks passed and the ECO's target
of nets routed again missed (110 against 101), with every own script
passing (``runs/release-1.3.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 against release 1.1
   * - ports, pin shapes, pin order, outline
     - unchanged
   * - clock trees, scan chains
     - unchanged, no register added
   * - logic
     - 31 cells added and 11 removed: the host interface's next state of
       ``arm_pending``, ``arm_capture``, ``capture_aborted_h`` and
       ``capture_aborted_seen``, the sequencer's ABORT request and the
       solver's memory wait
   * - routing
     - the 90 nets that the ECO touched are routed again, and 9 more whose
       wires lie over a new cell; every other net keeps its wires
   * - views
     - ``make eco-views`` writes release 1.3's views from the ECO's
       database into ``build/eco/crepe_hse/views/``

Pins
----

The floorplan fixes the edge, the layer and the range of each port group. The
pin placer chooses the order and spacing within the range after global
placement, beside the logic that each pin serves, so the positions move from
one flow run to the next. Take them from the abstract of the database that
you receive.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Count
     - Range (um)
   * - west
     - M4
     - ``clk_in``, the three resets, all ``s_axi_*`` ports, ``irq``,
       ``clk_h_out``, ``scan_clk``, ``scan_mode``, ``scan_en``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 131
     - y from 45.0 to 189.0
   * - north
     - M5
     - ``smp_data[63:0]``, ``smp_valid``, ``smp_ready``, ``clk_q_out``
     - 67
     - x from 89.532 to 178.012
   * - east, south
     -
     - none
     - 0
     -

The west range starts about 2 um above the orbit SRAM in the south-west
corner, because an M4 pin facing a macro's obstruction would need an escape
over the macro. The north range spans the snapshot SRAMs, which take the
samples. The supply pins are described under Supply.

Clocks
------

Connect ``clk_in`` to the PLL's 1.0625 GHz output. The block divides it by 2
and by 4 with clock gates at the core centre and forwards the divided clocks
on ``clk_h_out`` (west edge) and ``clk_q_out`` (north edge). All three clocks
rise on the same ``clk_in`` edge. A divided clock is high for one high phase
of ``clk_in`` in each of its periods, so use only its rising edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - High time
     - Setup / hold uncertainty
     - Drives
   * - clk_core
     - ``clk_in``, input
     - 941.18 ps
     - 470.59 ps
     - 28 / 10 ps
     - snapshot, pass control, channels
   * - clk_h
     - ``clk_h_out``, output
     - 1,882.35 ps
     - 470.59 ps
     - 56 / 10 ps
     - host interface, sequencer, predictor, solver
   * - clk_q
     - ``clk_q_out``, output
     - 3,764.71 ps
     - 470.59 ps
     - 113 / 10 ps
     - ingest, orbit memory
   * - scan_clk
     - ``scan_clk``, input
     - 10 ns (100 MHz)
     - 5 ns
     - 113 / 10 ps
     - every register in scan shift

Clock the fabric's AXI4-Lite registers and the input of the interrupt
controller from ``clk_h_out``, and the front end's sample registers from
``clk_q_out``. Do not make these clocks from ``clk_in`` yourself, because the
phase of the block's divider after a reset is known only inside the block.
Each forwarded clock leaves the block a little after the mean arrival of its
domain's registers, because the flow delays it for its output hold in shift
mode: in release 1.1, ``clk_h_out`` by 51.8 ps at SS and 18.6 ps at FF,
and ``clk_q_out`` by 58.1 ps and 31.2 ps (measured on pass9's final
database, which release 1.1 rebuilt byte for byte).

Both forwarded clocks stop low while ``rst_core_n`` holds the block in reset.
In scan mode the clock mux selects ``scan_clk`` and the dividers are bypassed,
so both forwarded clocks then carry ``scan_clk``. Hold ``scan_mode`` and
``scan_en`` at 0 in operation, as the functional constraints assume.

No port budget counts from ``clk_in``, so you need not balance ``clk_in``
against your clock trees. Its insertion delay enters only the block's internal
timing and the timing model. In release 1.1 it was 336.9 ps to the latest
core sink at SS (an SRAM clock pin), within the specification's 350 ps, and
the skew over registers and SRAMs is 51.9 ps at SS and 40.7 ps at FF
(release 1.3's clock report with sign-off's parasitics).

Port budgets
------------

A port budget is the share of a clock period that the specification gives to
the logic outside the block. For an input it is the latest time after the
clock edge at which your logic may deliver the data to the block's pin. For an
output it is the time that your logic may take from the block's pin to the
setup of your register. All minimums are 0, so an input may change at the
clock edge and an output changes no earlier than the edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Counted from
     - Input, max / min
     - Output, max / min
   * - ``s_axi_*``
     - func
     - ``clk_h_out`` at its pin
     - 850 / 0 ps
     - 850 / 0 ps
   * - ``irq``
     - func
     - ``clk_h_out`` at its pin
     -
     - 940 / 0 ps
   * - ``smp_data``, ``smp_valid``, ``smp_ready``
     - func
     - ``clk_q_out`` at its pin
     - 1,500 / 0 ps
     - 1,500 / 0 ps
   * - ``scan_in``, ``scan_out``
     - shift
     - mean ``scan_clk`` arrival at the registers
     - 4 / 0 ns
     - 4 / 0 ns
   * - every other port
     - shift
     - mean ``scan_clk`` arrival at the registers
     - 4 / 0 ns
     - 4 / 0 ns
   * - ``scan_mode``, ``scan_en``
     - both
     - held constant in each mode
     - none
     -
   * - ``rst_core_n``, ``rst_h_n``, ``rst_q_n``
     - func
     - asynchronous
     - none
     -

The scan ports carry data only while shifting, so the functional constraints
cut them from the core clock. The reset ports are asynchronous, and inside the
block each is bounded to one core period to its synchronizers.

Every budget counts from a clock edge that you can see. For the AXI4-Lite,
interrupt and sample ports it is the forwarded clock's edge at its pin,
because the constraints time these ports against ``clk_h_out`` and
``clk_q_out`` as generated clocks on those output ports. The delay
of your clock wiring from ``clk_h_out`` or ``clk_q_out`` to your registers
therefore counts in your share. It comes out of an input budget and adds to an
output budget. Because an output may change right at the edge, your wiring
from the output pin must also cover that clock delay plus the hold time of
your register.

In shift mode the constraints take ``at_mean_arrival scan_clk`` as the
reference, which picks the register whose ``scan_clk`` arrival is nearest the
mean. The 4 ns therefore count from the moment ``scan_clk`` reaches the
block's registers, not from the ``scan_clk`` pin. Clock the scan controller's
registers at that arrival too. A difference between the two arrivals is gained
in one direction and lost in the other.

The block's timing assumes that a ``BUFx2_ASAP7_75t_R`` drives each input and
that each output drives 5 fF. Each switching signal port has a buffer beside
its pin (sign-off's port buffer check passes in release 1.1). With a weaker
driver or a heavier load, time the block again with yours.

The block's side of these budgets met setup and hold in func and shift mode
at SS, TT and FF in release 1.1's sign-off run, which signed the block off.

Resets
------

Each clock domain has a reset port. The ports are asynchronous and
active low, and each is released inside the block through a synchronizer in
its domain, so you can release a port at any time. Hold each port low for
at least the number of rising ``clk_in`` edges in the table, with ``clk_in``
running.

.. list-table::
   :header-rows: 1

   * - Port
     - Resets
     - Minimum length
   * - ``rst_core_n``
     - the whole block
     - 5 ``clk_in`` cycles
   * - ``rst_h_n``
     - the clk_h domain (host interface, sequencer, predictor, solver)
     - 4 ``clk_in`` cycles
   * - ``rst_q_n``
     - the clk_q domain (ingest, orbit memory)
     - 8 ``clk_in`` cycles

An edge counts only when the port fell early enough before it, as the
specification states in section Resets. A reset controller that counts
``clk_in`` edges should therefore count from the first edge after the fall and
add one.

``rst_core_n`` resets the whole block and stops the forwarded clocks low until
it is released. ``rst_h_n`` and ``rst_q_n`` reset their own domain while the
dividers keep running. From the assertion on, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``, ``s_axi_rvalid`` and
``irq`` are 0 while the clk_h domain is in reset, and ``smp_ready`` is 0 while
the clk_q domain is in reset, without waiting for a clock. A transfer that is
in flight when a reset comes is lost, so your master must not wait for its
response across the reset.

The order of release among the three ports is free. When ``rst_core_n`` rises
between two ``clk_in`` edges, and ``rst_h_n`` and ``rst_q_n`` rise no later,
the block leaves reset on these rising ``clk_in`` edges, counted from the
release:

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 5
     - ``clk_h_out`` first rises
   * - 7
     - ``clk_q_out`` first rises
   * - 9
     - the clk_h domain leaves reset
   * - 15
     - the clk_q domain leaves reset
   * - 22
     - the core domain takes its first edge out of reset

A release of ``rst_h_n`` after the 15th edge, or of ``rst_q_n`` after the
11th, delays the core domain, as the specification describes in section
Resets. With ``scan_mode`` at 1 the asynchronous resets are held off.

Scan
----

Every functional flop is an SDFH scan flop, except the first two stages of
each reset synchronizer, which need an asynchronous reset that no ASAP7 scan
flop has. The scan flops are stitched after placement into eight chains, chain *n* running from ``scan_in[n]`` to
``scan_out[n]``. To shift, set ``scan_mode`` and ``scan_en`` to 1 and clock
``scan_clk`` at up to 100 MHz. ``scan_mode`` selects ``scan_clk`` at the clock
mux, opens the divider and clock gates and holds the asynchronous resets off,
so all flops shift on ``scan_clk``.

The chains are ordered by location within each clock domain and cut into
equal lengths over all domains. In release 1.1 they held 2,560 or 2,561 flops,
and the scan shift simulation passed on its final netlist. The lengths
change with the netlist. The stitching step writes them to
``build/crepe_hse/reports/scan_chains.txt`` (chain, length, inversion parity,
lockup latches, domains, first and last flop), and the order of the flops to
``scan_chains_order.txt`` beside it. ``make scan-sim`` flushes a pattern
through each chain of the final netlist against that report.

Where a chain passes from one clock domain to the next, a ``DLLx1`` lockup
latch clocked by the earlier domain holds the bit for half a cycle against the
skew between the trees. The latches add no shift cycle, so a bit leaves its
chain after as many ``scan_clk`` cycles as the chain has flops.

SDFH has only an inverting output, so each flop inverts the bit that it passes
on. A chain with an odd number of flops delivers its bits inverted at
``scan_out``, and a chain with an even number delivers them unchanged.

Only shift is timed. Neither mode's constraints cover a capture cycle with
``scan_mode`` at 1 and ``scan_en`` at 0.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, with pins on M9 only.
Inside, M1 and M2 rails follow the rows, M5 straps (0.12 um wide) and M6
straps (0.288 um wide) repeat every 5.4 um, and sparse M7 straps (0.544 um
wide, every 21.6 um) join M6 to an M8 and M9 mesh. The M5 straps also reach
the SRAMs' M4 supply pins. The M9 stripes of the mesh are the block's supply
pins:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Stripe centres (x)
     - Count per net
   * - M9
     - north to south, over the whole core height
     - 1.6 um
     - 21.6 um
     - 3.08 + 21.6 *k* um and 6.28 + 21.6 *k* um, *k* = 0 to 12
     - 13

``VDD`` and ``VSS`` alternate. In the floorplan that the current scripts draw
the westmost stripe is ``VSS``, and the abstract names the net of each stripe.
Connect each stripe to your grid, because the sign-off drop analysis feeds
each net at all of its M9 pins.

The specification allows a static IR drop of 3% per rail from the chip supply
to the cells of the block. The block's drop and the chip grid's drop to the M9
pins add, so the chip grid may use only the part that the block leaves. These
figures are from the sign-off power and drop checks on the final database of
release 1.1 (4.75 mV of drop), in the functional workload at the typical
corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power in the workload
     - 41.9 mW
   * - static IR drop inside the block, worse rail
     - 0.68%
   * - left to the chip grid up to the M9 pins, of the 3%
     - 2.32%

These figures rest on the SRAMs' stated power, so they are estimates (see
SRAMs below).

SRAMs
-----

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Unit
     - Clock
     - Stated power, each
   * - ``u_snapshot/u_ram0/u_macro`` to ``u_ram3/u_macro``
     - ``fakeram_256x64``
     - snapshot
     - clk_core
     - 2.0 mW
   * - ``u_orbit_mem/u_orbit0/u_macro`` to ``u_orbit3/u_macro``
     - ``fakeram_256x64``
     - orbit memory
     - clk_q
     - 0.6 mW
   * - ``u_orbit_mem/u_fix/u_macro``
     - ``fakeram7_128x64``
     - orbit memory (fix)
     - clk_q
     - 0.6 mW

The snapshot SRAMs sit along the north edge in two facing pairs, and the orbit
and fix SRAMs along the south edge from the west corner. None of them is
rotated.

The kit has one Liberty view of each SRAM, at the typical corner only. The
block's slow and fast timing both read that view, with 10% derates on the
SRAMs instead of 5%, and the power check adds to each SRAM's Liberty power
enough to reach its stated power. The orbit SRAMs share the snapshot SRAMs'
macro and are charged its 2.0 mW, which overstates their load. So each
timing and power figure that involves an SRAM is an estimate. The kit has no
layout of either SRAM, so their cells in the GDS are empty.

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/crepe_hse/views/``, writing each corner in a separate session.
``make eco-views`` writes release 1.3's views the same way into
``build/eco/crepe_hse/views/``. The sizes and checks below are those of
release 1.3's views from run eco4 (458be08), whose two timing models took
173 s. Every check of the table passed on them, and the model arcs further
down were measured on them.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Check
     - Size
   * - ``crepe_hse.gds``
     - final layout, with fillers in the empty sites and empty SRAM cells
     - the KLayout line below prints ``crepe_hse (0,0;267.516,191.7)``
     - 274.9 MB
   * - ``crepe_hse.lef``
     - abstract, with the layers that the block uses obstructed
     - ``openroad``, as below, prints 267.516 x 191.7 um and 200 pins
       (198 signals, ``VDD``, ``VSS``)
     - 32.6 kB
   * - ``crepe_hse.v``
     - final netlist, flat, with fillers and taps
     - ``sta`` session below, ``link_design`` makes black boxes only of
       fillers and taps
     - 64.9 MB
   * - ``crepe_hse_slow.spef``
     - parasitics of the final database
     - ``sta`` session below, unannotated drivers only on the unread
       ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` and on outputs
       without a load
     - 271.7 MB
   * - ``crepe_hse_fast.spef``
     - the same parasitics, because the kit has one extraction rule set
     - as above
     - 271.7 MB
   * - ``crepe_hse_slow.lib``
     - timing model at SS in func mode
     - ``sta``, ``read_liberty`` and the arc listing below: 310 arc sets,
       with arcs on 167 of the 173 ``s_axi_*``, ``irq`` and ``smp_`` ports
       (none on the unread ``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]``
       or the constant ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``)
     - 136.5 kB
   * - ``crepe_hse_fast.lib``
     - timing model at FF in func mode
     - as above
     - 136.3 kB
   * - ``crepe_hse_func.sdc``
     - functional constraints
     - ``sta`` session below, ``report_clock_properties`` lists clk_core,
       clk_h, clk_q, clk_h_out and clk_q_out
     - 4.3 kB
   * - ``crepe_hse_shift.sdc``
     - scan shift constraints
     - as above with this file, lists scan_clk alone
     - 1.5 kB
   * - ``crepe_hse_cross_ratio.txt``
     - cross-ratio alignment per clock pair at SS and FF, with the worst
       register pairs
     - ``grep -c ' PASS$'`` prints 12 (six pairs at two corners)
     - 14.1 kB

Check the layout and the abstract from the views folder:

::

  python3 -c "import klayout.db as db; layout = db.Layout(); layout.read('crepe_hse.gds'); top = layout.top_cell(); print(top.name, top.dbbox())"

  # openroad
  set platform $env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef crepe_hse.lef
  set master [[ord::get_db] findMaster crepe_hse]
  puts "[expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, [llength [$master getMTerms]] pins"

Check the netlist, the parasitics and the constraints in one ``sta`` session:

::

  set platform $env(FLOW_HOME)/platforms/asap7
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2\[12\]*]] {
    read_liberty $lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
  read_verilog crepe_hse.v
  link_design crepe_hse
  read_spef crepe_hse_slow.spef
  report_parasitic_annotation -report_unannotated
  set clock_tree_built 1
  read_sdc crepe_hse_func.sdc
  report_clock_properties

List the timing model's arcs in ``sta``:

::

  read_liberty crepe_hse_slow.lib
  set n 0
  set ports {}
  foreach arc_set [[get_lib_cells crepe_hse] timing_arc_sets] {
    incr n
    set from [$arc_set from]
    set to [$arc_set to]
    if {$from eq "NULL" || $to eq "NULL"} continue
    foreach port [list [$from name] [$to name]] {
      if {[regexp {^(s_axi_|irq|smp_)} $port]} { dict set ports $port 1 }
    }
  }
  puts "$n arc sets, [dict size $ports] s_axi_, irq and smp_ ports with an arc"

``report_lib_cell crepe_hse`` is not usable on these models: in the OpenSTA
3.1.0 of the installed tools it prints the ports and the first two arcs and
then stops with a segmentation fault at ``clk_in``'s clock tree path arcs,
which have no related pin. Release 1.0's models do the same.

Set ``clock_tree_built`` before ``read_sdc``, or the constraints leave the
clocks ideal and the shift budgets fall back to the ``scan_clk`` pin. Both
SDCs source ``/opt/signoff/sdc.tcl`` from the sign-off installation for
``at_mean_arrival``, so read them where it is installed.

The timing models cover func mode only. Every arc is related to ``clk_in``,
because the model writer relates arcs only to a clock's source port, so the
models are written from the functional constraints with clk_core alone and
without driving cells. A clk_h or clk_q register then appears with its own
clock latency from ``clk_in``. When you time the AXI4-Lite and sample ports
with the models, define ``clk_h_out`` and ``clk_q_out`` as generated clocks
(divide by 2 and by 4) of your ``clk_in`` at the block's output pins. Time
scan shift at the chip level with the netlist, the parasitics and the shift
constraints.

The table compares each model at a 5 fF load, with ``clk_in`` propagated
so that the models' clock tree arcs count, against the block's own timing
under the models' constraints at the same corner (release 1.3's views from
run eco4, with their own parasitics). The block's clock-to-output is the
arrival at the pin, and its setup is the period less the input delay, the
slack and the setup uncertainty. The block's figures include the
constraints' 5% derates, which the models leave out, so its clock-to-output
is about 5% above the model's. The fast model gives fast delays of its own,
so a top that reads it for hold does not get the slow corner's
clock-to-output.

.. list-table::
   :header-rows: 1

   * - Arc
     - Slow model (ps)
     - Block at SS (ps)
     - Fast model (ps)
     - Block at FF (ps)
   * - ``clk_in`` to ``s_axi_rdata[0]``, clock to output
     - 489.4 rise, 482.3 fall
     - 514.2
     - 293.6 rise, 294.6 fall
     - 309.6
   * - ``clk_in`` to ``irq``, clock to output
     - 517.6 rise, 540.7 fall
     - 568.0
     - 309.0 rise, 313.2 fall
     - 329.1
   * - ``s_axi_awaddr[2]``, setup to ``clk_in``
     - -133.0 rise, -131.9 fall
     - -113.2 rise, -111.7 fall
     - -118.1 rise, -119.8 fall
     - -105.4 rise, -107.0 fall
   * - ``smp_data[0]``, setup to ``clk_in``
     - -172.3 rise, -173.4 fall
     - -158.2 rise, -158.9 fall
     - -121.1 rise, -123.7 fall
     - -112.1 rise, -114.6 fall

The model figures come from ``sta`` with the model read alone and a top
module that instantiates ``crepe_hse`` as ``u_block`` with every port
brought out:

::

  read_liberty crepe_hse_slow.lib
  read_verilog top.v
  link_design top
  create_clock -name clk_core -period 941.177 [get_ports clk_in]
  set_propagated_clock [get_clocks clk_core]
  set_load 5 [all_outputs]
  set_input_delay 0 -clock clk_core [get_ports {s_axi_awaddr[2] smp_data[0]}]
  set_output_delay 0 -clock clk_core [get_ports {s_axi_rdata[0] irq}]
  report_checks -rise_to [get_ports {s_axi_rdata[0]}]
  report_checks -rise_from [get_ports {s_axi_awaddr[2]}]

The block figures come from the ``sta`` session of the netlist above, with
the cells of the same corner, that corner's SPEF and the models'
constraints (``crepe_hse_func_views.sdc`` in the ECO's design folder) in
place of ``crepe_hse_func.sdc``.
