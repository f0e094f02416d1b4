Detailed routing memory and time
================================

Detailed routing of pass3 peaked at 47.5 GB on a 48 GB machine and took
2 h 25 min at 8 threads. Its log shows that pin access took 1.5 GB and that
the memory grew through the first iteration with the share of the die routed::

  Completing 10% ... elapsed time = 00:01:34, memory = 14878.27 (MB).
  Completing 50% ... elapsed time = 00:12:05, memory = 37955.66 (MB).
  Number of violations = 44558.
  cpu time = 04:36:15, elapsed time = 00:38:10, memory = 43030.09 (MB), peak = 43717.07 (MB)

Where the memory goes
---------------------

The first iteration was started again on pass3's global-routed database,
with ``-droute_end_iter 1``, and stopped at 10%. Each run changed one thing.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Liberty and constraints loaded
     - Allocator
     - Memory at 10% (MB)
   * - pass3 (the flow)
     - 8
     - yes
     - default
     - 14,878
   * - drt-a
     - 4
     - yes
     - default
     - 14,053
   * - drt-b
     - 4
     - no
     - default
     - 13,766
   * - drt-c
     - 4
     - no
     - ``MALLOC_ARENA_MAX=2``
     - 13,735

The thread count, the timing libraries and the allocator's arenas change the
memory by under 8%, so the memory is the router's own and grows with what it
has routed. The router was not cut further by hand.

The next routed run, pass4b (commit 4bc38f7), routed the same frozen RTL
with the new clock trees and port buffers at 8 threads. Its first iteration
took half the memory and under half the time:

.. list-table::
   :header-rows: 1

   * - Run
     - Violations after iteration 0
     - Iteration 0
     - Memory after iteration 0
   * - pass3
     - 44,558
     - 38 min
     - 43.7 GB peak
   * - pass4b
     - 40,742
     - 16 min
     - 22.5 GB peak

The change that stands out between the two databases is the clock nets'
non-default rules. The tree builder of pass3 gave 443 clock nets one rule
each of their own, 214 rules in all with double spacing on every layer.
pass4b has one rule, double width and spacing on M5 to M7, on 40 nets.
That this is what halved the memory is likely but was not shown by a run of
its own.

Each stage's wall time and peak memory are now written to
``build/crepe_hse/logs/stage_times.txt``.
