Placement: the stalled placer and the two worst paths
=====================================================

Global placement of the 12-channel trial sat at an overflow near 0.98 and
was stopped after 45 minutes. The first, plain pass had in fact converged
(iteration 502, overflow 0.0987). The run hung in the second, timing-driven
pass, where the resizer was called at overflow 0.63, added 3,080 buffers and
then ran its buffer removal over 217,053 pins::

    Iter 86800 ... Pins Remaining 130253

Both placement passes now run without timing (the second keeps the
congestion estimate), and ``scan_en``, the resets and every other slew or
load problem are buffered by ``repair_design`` after the chains are stitched,
followed by legalization, ``repair_timing`` and legalization again. Global
placement then took 2 minutes 31 seconds (iteration 449, overflow 0.0999,
routing overflow estimate 0) and the whole flow 23 minutes on 8 threads.

Run ci-65300d1 (a clean clone, as CI runs it) gave these slacks at SS:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS before (ps)
     - WNS after (ps)
     - TNS before (ps)
     - TNS after (ps)
     - Target (ps)
   * - clk_core
     - -226.9
     - -51.1
     - -253,229
     - -5,805
     - -47
   * - clk_h
     - -103.6
     - -36.6
     - -954
     - -354
     - -94
   * - clk_q
     - met
     - met
     - 0
     - 0
     - -188

"Before" is ci-65300d1 and "after" is place-2037e79, which the clean-clone run ci-fd41a09 repeated exactly at 8 threads. Both worst paths were in
the RTL:

- clk_core, in every channel: the fragment close (``sum_restart``) drove the
  clear of all 16 saturating sum adders, and the store flag then loaded all
  288 buffer bits, so two controls with fanouts in the hundreds stood in
  series with the adders (endpoint ``g_chan[2].u_channel/buffer[0][76]``,
  1,108.6 ps against 881.8 ps required). The restart, buffer load and dump
  now come from registered flags, the buffer loads from the registered sums a
  cycle after the close, and the NCOs' load and step cases have their own
  adders. Tap powers are unchanged bit for bit, and the dump comes one or two
  core cycles later.
- clk_h: ``u_solver/early[15]`` into ``u_solver/u_divider/overflow``, a
  compare on the dividend computed in the same cycle. The divider now
  computes the overflow in its first busy cycle.

Area grew from 29,842 to 30,554 um2 (2.4%).

What is still open: clk_core misses the placement target by 4 ps. The worst
path (-51.1 ps) starts at ``u_pass_ctrl/ch_rd_addr``, which fans out to the
32-bit read mux of every channel. Next come the tap adder trees (-49.6 ps)
and the broadcast into the wipe-off (-49.0 ps). Hold was not run.
