Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second review added the cases R1 to R4.
Each row gives the failing case, its severity, the fix that the specification
now carries, and the bench run or flow run that covers it. Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With 12 or fewer visible satellites an iteration is serial (predict,
       pass, solve), so passes are about 12,300 core cycles apart, and
       ``irq`` had no per-pass cause to measure throughput by.
     - medium
     - IRQ_STATUS.PASS is set at every pass-done. The throughput figure is
       measured over back-to-back passes of the offset search and of
       iterations with two groups. The serial iteration length is printed
       without a goal.
     - ``workload`` (``pass_cycles``, ``iteration_cycles``)
   * - DR2
     - The solver needs each verified satellite's line of sight and range
       rate, which no unit kept, and the new fix had no path back to the
       memory the predictor reads.
     - high
     - The predictor writes a geometry row per channel into the fix SRAM, the
       solver reads it and writes the working fix back, through the orbit
       memory's arbiter.
     - ``workload`` (final fix against the model on a two-group sky)
   * - DR3
     - One coherent 4 ms sum cancels on BeiDou D1 NH phases and on GPS bit
       edges, and has a null at 250 Hz of frequency error.
     - high
     - Coherent sums close at every code epoch, and I squared plus Q squared
       is accumulated into eight tap powers by one squarer per channel.
     - ``correlator`` (BeiDou D1 at every NH phase, GPS bit edge, 500 Hz)
   * - DR4
     - Nothing set the Gold generator to the predicted chip, and slewing it
       takes longer than the time between passes.
     - high
     - The predictor computes the generator states at the start chip by
       jump-ahead over GF(2) and loads them with the shadow registers.
     - ``startchips`` (chips 0, 1, 1,022 and 2,045)
   * - DR5
     - The snapshot start is known to one capture word and the clock bias to
       milliseconds, so every channel misses the tap window by one common
       offset.
     - medium
     - The sequencer searches a common code offset in steps of 3.5 chips
       first, unless the host skips it.
     - ``search`` (random offset, exhausted window)
   * - DR6
     - The core left reset before the divided domains had seen a clock edge,
       and acted on their stale or power-up state.
     - high
     - Release is sequenced: the divided clocks restart on a stated root edge,
       both divided domains are cleared, and the core logic is released last.
     - ``reset_core``, ``reset_all``
   * - DR7
     - The ports carried no divided clock or phase, so an AXI input could be
       left 91 ps instead of 976 ps.
     - high
     - ``clk_h_out`` and ``clk_q_out`` are forwarded, and the AXI and ingest
       budgets count from them.
     - sign-off timing in ``func`` mode; the bench drives the ports from the
       forwarded clocks
   * - DR8
     - Eight chains balanced within 10%, each in one domain, cannot be built,
       because the clk_q domain has about 300 flops.
     - medium
     - Chains are balanced over all flops and change domain through a
       lockup latch.
     - scan shift simulation; the floorplan and scan check in CI
   * - DR9
     - Charging the stated SRAM power as ``macro_mw`` on top of the SRAM's own
       Liberty power runs the IR check at about three times the stated load.
     - medium
     - ``macro_mw`` is the stated power less the Liberty power in the
       workload, derived in the specification.
     - sign-off power and IR
   * - R1
     - At pass end the tap powers were copied before the shared squarer had
       finished, so taps covered different samples, and the next pass's first
       fragment could meet a busy squarer.
     - high
     - The last fragment closes at pass end, and the dump copy waits for the
       squarer. Fragments shorter than 32 cycles are dropped, so the squarer
       is always free.
     - ``correlator`` (start chip 512 case), ``startchips``
   * - R2
     - An asynchronously asserted reset reached synchronous-reset logic inside
       its setup window, so registers of one transfer could take different
       values while another domain kept running.
     - high
     - Assertion is synchronized as well as release (a third, plain stage),
       and only the port blocking uses the asynchronous output.
     - ``reset_h``, ``reset_q`` (assertion swept over the root phases)
   * - R3
     - After a core reset the divided domains' stale reports released the
       core logic before those domains were cleared.
     - high
     - The core logic stays in reset for 16 root cycles after the phase
       counter restarts before the reports are read.
     - ``reset_core``, ``reset_all`` (random start state)
   * - R4
     - A fix with four satellites or a failed search had no defined end and
       could overwrite the last fix.
     - high
     - Five verified satellites and a minimum pivot are required, iterations
       are limited, the input fix rows are never written, and every failure
       ends with DONE and a FAIL_CODE.
     - ``failures``, ``search``
   * - R5
     - After a core reset the h domain leaves reset two root edges before the
       q domain has taken its second reset edge, and sampled the q domain's
       capture-aborted flag while it was still unknown, so IRQ_STATUS.ERROR
       could be set at power-up.
     - medium
     - The h domain holds its samples of the ingest levels while the q domain
       is in reset, as it already did for the capture-done event.
     - four-state reset simulation of the synthesized netlist
   * - R6
     - A channel register is clocked through three levels of gating (the core
       gate, the channel gate and the enable gates inside the channel), each
       with its own tree, so clk_core's insertion is about twice the 350 ps
       target and its skew several times the 80 ps target.
     - high
     - The channel gate is removed. Its idle condition is part of the enable
       of every register group in the channel, so a channel register has two
       levels of gating, the core gate and its group's enable gate.
     - clock report (``make targets``), not yet run on this structure;
       bench, ``rtl`` check
   * - R7
     - With the channel gate removed, an idle channel's enable gates (23,
       and 2 in ``u_gold``) and four ungated flops (``dump_pending``,
       ``history[1:0]``, ``tap_first``) stay on the running core tree. That
       is about 53 fF of clock pins a channel in place of 2 fF, about 0.18 mW
       for eight channels from pin capacitance alone.
     - low
     - Accepted, because the tree depth of R6 needs it. The power check
       measures it on the next routed pass.
     - ``power`` check
   * - R8
     - The enables of the channel's new clock gates are longer than the old
       channel gate's: 13 cells and 429 ps to the ``u_gold`` gate, 9 cells to
       the commit group's gate (channel alone at SS, ideal clocks), and the
       launching flops are now one gate deeper than the gate they feed.
     - medium
     - None yet. The gating checks are read on the next placed and routed
       databases.
     - ``slack`` (clock gating checks)
