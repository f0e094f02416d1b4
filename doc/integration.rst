Integration notes
=================

``crepe_hse`` is a flat hard block. You connect it to the chip PLL, the
control fabric's AXI4-Lite master and interrupt controller, the front end's
sample decimator, the chip's scan controller, and the power grid.

Clocks
------

``clk_in`` takes the PLL's 1.0625 GHz output. The block divides it by 2 and by
4 itself, and forwards the divided clocks on ``clk_h_out`` (west edge) and
``clk_q_out`` (north edge). Clock your interface registers from these
forwarded clocks, never from a divider of your own, because the phase of the
block's divider after reset is known only inside the block. The AXI and
interrupt budgets (850 ps and 940 ps) count from ``clk_h_out`` at its pin, and
the sample budgets (1,500 ps) from ``clk_q_out``.

``scan_clk`` is used only while ``scan_mode`` is 1. Hold ``scan_mode`` and
``scan_en`` at 0 in operation.

Resets
------

The three resets are asynchronous and active low. Hold ``rst_core_n`` low for
at least 5 ``clk_in`` cycles with ``clk_in`` running, ``rst_h_n`` for 4 and
``rst_q_n`` for 8. ``rst_core_n`` resets the whole block and stops the
forwarded clocks low until it is released. The AXI ready and valid outputs,
``irq`` and ``smp_ready`` are 0 from the assertion on, so a master may keep
its own state across a block reset. The order of release among the three
resets is free.

After ``rst_core_n`` rises, the forwarded clocks restart on the second
``clk_in`` edge (``clk_h_out``) and the fourth (``clk_q_out``), counted from
the release of the core reset synchronizer. The core logic takes its last
edge in reset 18 ``clk_in`` edges after that release at the earliest, later
if either divided domain is still held.

Software sequence
-----------------

1. Write the orbit slots and the fix rows through MEM_ADDR, MEM_WDATA_LO,
   MEM_WDATA_HI and MEM_CMD.
2. Write ARM_CAPTURE and wait for IRQ_STATUS.CAPTURE.
3. Set CTRL, THRESHOLD, LIMITS, FREQ_OFFSET and SEARCH_WINDOW, and write
   START.
4. Wait for IRQ_STATUS.DONE. Read STATUS. With CONVERGED set, read the result
   fix from fix words 8 to 11. Otherwise FAIL_CODE gives the reason, and the
   input fix is unchanged.

The host computes each orbit slot's polynomial and the PRN's G2 start state,
as the predictor section of the specification describes.

Hand-off views
--------------

The hand-off views (GDS, LEF abstract, Liberty at the slow and fast corners,
netlist, SPEF, both modes' SDC and the per-pair crossing report) come from the
routed flow. The flow is built through placement so far, so none of these
views exist yet. The README's table shows what is built.
