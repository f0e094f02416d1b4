Release 1.3 bench (eco-bench3)
==============================

The release 1.3 faults (review rows R36 to R39) each got a sweep in the
bench patch (``eco/tb.patch``), and the bench was run on release 1.2's RTL
and on release 1.3's (``eco/rtl.patch`` and ``eco/rtl-1.3.patch``). The
bench stays at twelve runs. The sweeps judge each run by the interface's
rules, not by the RTL's timing: a START must end with FAIL_CODE 5 or 7 and
result words 8 to 11 unchanged, or with FAIL_CODE 0, CONVERGED 1 and all
four words equal to the working words, and every accepted ARM_CAPTURE must
end with IRQ_STATUS.CAPTURE or IRQ_STATUS.ERROR.

Sweeps
------

.. list-table::
   :header-rows: 1

   * - Sweep (run)
     - What it does
     - Release 1.2's RTL
     - Release 1.3's RTL
   * - ``finish_q_reset_sweep`` (``reset_alone``)
     - START with six visible satellites, SKIP_SEARCH, MAX_ITER 1 and
       CONV_LIMIT 65535; ``rst_q_n`` low for 8 ``clk_in`` cycles, falling
       124 to 0 cycles before BUSY would fall, in steps of 4
     - 19 of 32 wrong (FAIL_CODE 5 with one to four result words new); the
       step of 2 over 0 to 126 gave 38 of 64
     - 30 converged, 2 ended FAIL_CODE 5 with the rows unchanged (the reset
       hits the solve's writes), none wrong
   * - ``finish_abort_sweep`` (``failures``)
     - the same START, ABORT written 128 to 0 clk_h cycles before BUSY
       falls (35 times)
     - 22 of 35 wrong, each with STATUS 0x00060174 and the four words new
     - 29 converged, 6 aborted with the rows unchanged, none wrong
   * - ``pass_abort_sweep`` (``failures``)
     - ABORT written 12 cycles before to 2 after the BUSY fall of a PASS
       command, then PREDICT in the first cycle in which BUSY reads 0
     - 1 of 15 wrong: the ABORT taken on the pass's last edge left BUSY
       low while the sequencer drained, DONE came 22 edges later, and the
       PREDICT was lost
     - 9 ended with DONE and PASS, 6 with PASS alone, none wrong
   * - ``arm_end_sweep`` (``reset_crossing``)
     - ``rst_q_n`` falls 0 to 23 ``clk_in`` cycles after ARM_CAPTURE, with
       CAPTURE_ERROR 0 and then 1; samples fed without gaps
     - 12 of 48 wrong, neither CAPTURE nor ERROR (reset on the passing edge,
       or on the taking edge with CAPTURE_ERROR already 1)
     - reset before, on and after the passing edge each hit, none wrong

Two existing trials (``arm_q_reset_trial``, ``arm_in_replay_trial``)
expected release 1.2's loss of an arm whose passing edge starts a clk_q
reset, and now expect the arm to be passed again after the reset. On
release 1.2's RTL they fail first, so the figures above for release 1.2
come from a scratch copy of the bench that runs each sweep alone.

Mutants of the change
---------------------

32 mutants of exactly the release 1.3 change were run against all twelve
runs: each term of each new condition dropped, inverted or given back its
release 1.2 signal. With the bench of the sweeps above, 16 survived.
Three more checks were then added, each seen to fail on the mutant it
targets: ``end_abort_sweep`` (``failures``) takes ABORT on each edge around
the end of a PREDICT, of a PREDICT that ends with FAIL_CODE 5, and of a
START that ends with FAIL_CODE 4, and ``abort_after_search_hit``
(``search``) and ``arm_error_clear_sweep`` (``reset_crossing``) check ABORT
in the drain of a search hit and the edge on which CAPTURE_ERROR clears.
``finish_q_reset_sweep`` now also requires that both outcomes occur.

.. list-table::
   :header-rows: 1

   * - Result
     - Mutants
   * - caught
     - 25 (first given as 27, which did not add up to 32)
   * - proved unable to change an output
     - 2: only ``capture_aborted_h`` cleared when the arm is taken
       (k-induction, depth 3, with the invariant that the two copies agree
       or ``capture_aborted_h`` is 0; the variant that clears only
       ``capture_aborted_seen`` fails it), and the SOLVE term of
       ``settled`` without its zero fail code check (the solver never shows
       ``converged`` with a fail code, proved by PDR, then a two-step
       induction of the two sequencers; a solver that converges on the
       "too few" ending and the sequencer without its SOLVE term fail them)
   * - survived, no decided proof (misses)
     - 5: the SOLVE term without ``sol_done``; ``waiting`` without its
       MEMORY state check or without its tag check; the clear of
       ``memory_waiting`` without ``!waiting``; ``launch`` reading
       ``memory_waiting``

The five misses stand. Each looks unable to change an output
(``sol_converged`` is only set with ``sol_done`` in SOLVE,
``memory_waiting`` is 1 only in MEMORY, and the memory's answer changes only
at clk_q edges, so the relaunch falls on the same edge either way), but
none of their proofs was decided. The kept logs of the last two-copy
miters of the solver end FAIL at step 1 of the base case, a fault of those
miters rather than a counterexample, and the PDR run for the SOLVE term had
not ended after about 25 minutes. The tag check may only change how long the
finish waits after a clk_q reset, for which the interface gives no bound,
so no test from the interface can catch it.

The runs were Verilator builds of the bench, one per mutant, pinned to four
cores. The mutant list, its runner and the proofs that decide the five
misses are now kept in ``eco/mutants/`` (run eco-mutants-1.3), and four of
the misses are proved unable to change an output. The tag check changes
only the length of the finish after a clk_q reset.

Run time
--------

Sign-off's bench check on release 1.3's RTL with the final patch
(``signoff run signoff/crepe_hse_eco.toml --only
lock,design,bench,mutants,coverage``, run eco-bench3)::

    PASS  bench        16 of 16 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 47 s
    PASS  mutants      2 of 2 items passed, 444 s

``rtl_simulation_s`` was 21.3 s, sign-off's draw of mutants caught 93.3% of
all and 85.0% of the control mutants, and coverage was 98.8% of lines and
97.4% of branches. One CPU each, one run after another on a loaded machine, the
twelve runs took 16.2 s, against 16.8 s with the first patch of the sweeps
and about 18 s for release 1.2's bench on release 1.2's RTL. ``failures``
simulates 731 us and ``reset_alone`` about 565 us, under the watchdog of
1,000 us.
