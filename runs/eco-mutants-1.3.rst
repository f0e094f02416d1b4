Release 1.3 mutants and their proofs (eco-mutants-1.3)
======================================================

The 32 mutants of release 1.3's change, their runner and the proofs of the
mutants that survive are kept in ``eco/mutants/``. ``make eco-mutants``
builds the bench with Verilator for release 1.3 and for each mutant, from
the patched sources of ``make eco-src``, and runs the twelve runs of
``eco/design.json``. ``make eco-proofs`` runs every proof and its wrong
variant with SymbiYosys and fails unless each one ends as expected. Both
write under ``build/eco/mutants/``. Neither is part of CI or ``make
signoff``.

The targets need ``python3``, ``verilator``, ``yosys`` with ``read_slang``,
``sby``, ``yices-smt2`` and ``yosys-abc``, and the ASAP7 cell models of the
flow. A mutant's Verilator build uses every CPU of ``MUTANT_CPUS`` (default
``0-3``), and each bench run and each proof is pinned to one CPU of
``MUTANT_CPUS`` or ``PROOF_CPUS`` (default ``0-1``).

Mutant runs
-----------

``make eco-mutants MUTANT_CPUS=11-14`` took 12 min 53 s in a working build
at commit d437dfe, on average 14 s for each build and 9 s for each
mutant's twelve runs::

    mutants: [0/32] release_1_3: passed every run (build 14 s, runs 10 s)
    caught 25 of 32, survived 7, build failed 0, 773 s
    survived: seq_solve_no_done seq_solve_no_code sol_no_state_check sol_no_tag_check sol_clear_no_waiting sol_launch_old axi_clear_h_only

Each caught mutant fails the same runs as in the bench record's run. That
record gave 27 caught, which does not add up to 32 with its 2 proved and 5
misses. The count is 25.

.. list-table::
   :header-rows: 1

   * - Result
     - Bench record
     - This run
   * - caught
     - 27
     - 25
   * - proved unable to change an output
     - 2
     - 6
   * - only the finish's length changes
     - 0
     - 1
   * - survived without a decided proof
     - 5
     - 0

Proofs
------

A mutant that replaces an expression by another behaves exactly as release
1.3 if both expressions are equal in every reachable state of release 1.3,
because both designs then take the same states for the same inputs. Each
proof therefore asserts this equality, or an invariant that implies it, on
one copy of release 1.3. Where the mutant changes a register, the proof adds
that register's mutant copy beside the design and asserts that everything
that reads it sees the same value. The solver's multiplier, divider and
square root are cut to free outputs, which can only add behaviour.

The solver's proofs run it alone with free commands and resets. Its phase
input alternates between 1 and 3, as the clock generator gives it at clk_h
edges, and the orbit memory's answer is free but changes only at clk_q
edges. The sequencer's proof runs the sequencer and the solver together
with the same solver model. The tag check's proofs run the solver with the
orbit memory's RTL, whose registers take only clk_q edges, free SRAM read
data, free host and predictor requests, and clk_h domain resets of at
least three clk_h cycles, which the reset synchronizer guarantees.

``make eco-proofs PROOF_CPUS=9-10`` decided all 21 jobs as expected in
2 min 44 s at the same commit::

    prove: 21 of 21 decided as expected

The same target gave 21 of 21 again at eb10fcd (2 min 54 s on CPUs 9 and
10) and at 9161e2e, where the two memory proofs share one file of reset
rules (CPUs 9 to 14).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Property on release 1.3
     - Engine, time
     - Wrong variant, result
   * - ``sol_no_state_check``
     - ``memory_waiting`` implies state MEMORY, and ``waiting`` equals
       the mutant's expression
     - k-induction, depth 3, 1 s
     - ``sol_no_finish_check``, fails at step 3
   * - ``sol_launch_old``
     - ``launch`` equals ``(state == MEMORY) && !memory_waiting && q_last``
     - k-induction, depth 3, 1 s
     - ``q_last`` set one cycle late, fails at step 4
   * - ``sol_clear_no_waiting``
     - the mutant's ``memory_waiting``, kept beside the design, gives the
       same ``waiting``
     - k-induction, depth 4, 1 s
     - ``q_last`` set one cycle late, fails at step 4
   * - ``seq_solve_no_done``
     - with the solver attached, SOLVE with fail code 0 and ``sol_converged``
       implies ``sol_done``
     - PDR, 124 s
     - a solver whose group ending reports converged, fails in 12 s
   * - ``seq_solve_no_code``
     - the solver never shows ``converged`` with a fail code
     - k-induction, depth 2, 1 s
     - a solver that converges on the "too few" ending, fails
   * - ``axi_clear_h_only``
     - the mutant's ``capture_aborted_seen``, kept beside the design, gives
       the same interrupt event
     - k-induction, depth 2, 1 s
     - ``axi_clear_seen_only``, fails

The two proofs of the bench record used two copies of the design. Both are
now single-copy proofs like the others.

Tag check
---------

The mutant without the tag check is not equivalent. After a clk_q reset the
orbit memory answers with an error and its answer tag set to the request
tag that it sampled, so a request that the solver sent on the same clk_q
edge sees an error with the old tag. Release 1.3 waits for the answer to its
own tag. The mutant takes the error and sends the same access again on the
next clk_q edge, so its tag and the memory's differ by one send. The two
solvers, each with its own memory, were run side by side with the same
inputs (``sol_no_tag_check_pair``). The bounded model check fails at step
53, where release 1.3's finish ends and the mutant's still waits. The same
pair with two unchanged solvers agrees to depth 60.

The length is all that changes. In release 1.3 and in the mutant alike, the
finish never ends on an error answer, and every answer that it takes is
for a request of the access in progress, with its address, write flag and
data (PDR, 90 s for the mutant and 26 s for release 1.3; a solver that ends
an access on an answer of any tag fails it). Once both domains are out of
reset, an access of the finish waits at most 6 clk_h cycles in release 1.3
and at most 10 in the mutant (PDR, each under 10 s). The bound of 6 fails
for the mutant, and a solver without the error check never ends the wait.
The interface says that a reset of the clk_q domain during the copy to the
result rows only delays the copy (Crepe-HSE interface, section Outcome
codes), and gives no bound, so no bench check from the interface can catch
this mutant.

Unchecked
---------

The proofs rest on the environment models above. The answer proof leaves
the SRAM data free, so it shows that each answer belongs to its access, not
what the SRAM holds. The tag check's proofs run only the finish, because
the mutant differs from release 1.3 nowhere else. A clk_h reset of one
cycle, which the reset synchronizer cannot give, can leave the memory's
answer tag at the value sampled before the reset. The answer proof then
fails, so the three-cycle reset is a premise of that proof. How the
mutant's extra sends delay host accesses to the orbit and fix memories was
not examined.
