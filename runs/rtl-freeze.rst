RTL freeze
==========

The RTL is frozen as of commit 42c7728. The files under ``rtl/`` have not
changed since that commit, and later commits change only the bench, the flow
and the documents. From here on an RTL change needs a reason from a report,
the design review or a failing test, and that reason is written in its commit
message and in a run record.

The first routed pass (``full-pass.rst``) was made on the RTL of 0f6ca96.
Two changes that its runs called for came after it and before the freeze:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 412b854
     - packed arrays, fixed state encodings, AND-OR select of the jump matrix
     - the ``rtl`` check could not pair 3,711 registers (``rtl-check.rst``)
   * - 42c7728
     - the channel clock gate removed, its idle condition folded into the
       register enables
     - clock insertion and skew, review row R6

Frozen figures
--------------

Run frz-42c7728 is ``make cts`` on a clean clone of 42c7728 with 4 threads,
followed by ``signoff run --only size -D stage=2_1_floorplan``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (``synth_cells``)
     - 166,464
   * - logic cells (``logic_cells``, ceiling 150,000)
     - 154,703, over the ceiling
   * - flip-flops, clock gates
     - 20,465, 282
   * - die
     - 267.516 x 191.700 um
   * - core
     - (1.080, 1.080) to (266.436, 190.620) um, 265.356 x 189.540 um,
       50,296 um2
   * - standard cells, SRAMs, taps at the floorplan
     - 21,872 um2, 5,979 um2, 266 um2
   * - starting utilization (cells, SRAMs and taps over the core)
     - 55.9%
   * - utilization after global placement
     - 55.2%
   * - scan chains
     - 8

Clock trees of the frozen RTL
-----------------------------

With two levels of gating in the channels the trees came out shallower.
These figures are the flow's own, at the slow corner with clock wires
estimated at M5's resistance after the tree was built and balanced:

.. list-table::
   :header-rows: 1

   * - clk_core, 15,628 registers
     - Mean (ps)
     - Min (ps)
     - Max (ps)
   * - pass3, RTL of 0f6ca96, balanced
     - 579.5
     - 378.2
     - 684.6
   * - frz-42c7728, balanced
     - 505.9
     - 420.7
     - 582.4

The project's clock report (``scripts/targets.sh`` with
``PARASITICS=placement``, so an estimate at the platform's clock wire
resistance) on the tree-built database of each run gives, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - pass3, global-routed database
     - frz-42c7728, ``4_cts.odb``
   * - insertion max clk_core / clk_h / clk_q (350 / 420 / 420 ps)
     - 798.8 / 693.6 / 745.6
     - 658.9 / 631.3 / 662.3
   * - skew clk_core / clk_h / clk_q (80 ps)
     - 365.4 / 128.0 / 122.2
     - 185.9 / 125.9 / 125.6
   * - worst alignment, clk_q to clk_core (80 ps)
     - -304.7
     - -175.9
   * - clock pairs within 80 ps, of 6
     - 2
     - 2

Every figure is still above its target, so review row R6 stays open until
the clock report has been run on a routed database of the frozen RTL.

Open at freeze
--------------

- The logic cell count is 4,703 over the specification's ceiling. Eight
  channels of 14,400 cells each (``trial-synthesis.rst``) need an
  architecture change of the channel and its review. The synthesis pass that
  gates registers whose reset acts without their enable (``dffunmap
  -srst-only`` ahead of ``clockgate``) would save a few thousand cells and
  has not been tried.
- Review row R8, the longer enable paths into the channels' clock gates, is
  read on the next placed and routed databases.
- The frozen RTL has not been routed. Gate-level simulation and the
  ``equiv`` check have not been run on its netlist.
