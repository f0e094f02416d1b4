Release 1.2 bench (eco-bench)
=============================

The release 1.2 bench patch (``eco/tb.patch``) adds a case for review row R19
to the ``reset_alone`` run, and the bench was run on release 1.1's RTL and
on the patched RTL of ``eco/rtl.patch``. The bench stays at twelve runs.

The case starts PASS on a clk_q edge, resets the clk_h domain 200 clk_h
cycles into the pass and writes ARM_CAPTURE 8 clk_h cycles after the reset.
While the arm is held it checks that CAPTURING is 1, SNAPSHOT_VALID is 0 and a
second ARM_CAPTURE is refused, and it watches ``smp_ready`` at every root
edge. It then writes the arm 6, 4, 2 and 0 root edges before the clk_q edge
that passes the held arm, which puts the write response in the replay's last
cycle, in the cycle after it, and later. Three more trials meet a held arm
with an h reset, a q reset and a core reset. Each capture differs from the
snapshot before it in word 0 alone (its samples negated), and a lost word can
only be one of the first words of a capture, so any loss leaves the old word
0 in place. The powers of the next replayed or uncut pass are compared with
the reference model's, and must differ from them, in 55 of 64 powers, when
word 0 is the old one.

Results
-------

On release 1.1's RTL with the patched bench (a scratch configuration with the
frozen ``rtl/``), ``reset_alone`` fails and the other eleven runs pass::

    FAIL  bench        15 of 16 items passed, 27 s
    reset_alone: BENCH FAIL smp_ready rose 440 root edges after PASS, before the replay of 4096 core cycles can end
    reset_alone: arm response at root edge 432, passed on the clk_q edge at 436, smp_ready from 440

A scratch copy of the bench without the timing check also failed there, on the
content (no power differed after the capture with word 0 negated). A scratch
probe inside the design counted 917 of 1,024 words dropped at this timing.

On release 1.2's RTL every run passes
(``signoff run signoff/crepe_hse_eco.toml --only design,bench``)::

    reset_alone: arm response at root edge 432, passed on the clk_q edge at 4116, smp_ready from 4120
    reset_alone: -6: 4110 -> 4116/4120, -4: 4112 -> 4116/4120, -2: 4114 -> 4116/4120, 0: 4116 -> 4120/4124
    reset_alone: h reset while held: re-arm 772 -> 4116/4120, q reset: 432 -> 4132/4136, core reset: 1961 -> 1965/1969
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 29 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the patch
     - After
   * - ``reset_alone`` simulated time
     - 137 us
     - 216 us
   * - ``reset_alone`` wall time, one CPU
     - 0.71 to 0.79 s
     - 1.19 to 1.27 s
   * - twelve runs, one CPU
     - 12.85 s
     - 13.82 s

Mutants of the changed logic
----------------------------

Each term of ``arm_release`` was inverted, stuck at 0 and stuck at 1, and the
new ``pass_active`` connection was tied to 0 and to 1, each in a patched copy
of the release 1.2 RTL, with all twelve runs (a scratch script, not
committed).

.. list-table::
   :header-rows: 1

   * - Term
     - Inverted
     - Stuck at 0
     - Stuck at 1
   * - ``q_last``
     - caught by 12 runs
     - caught by 12
     - caught by 5
   * - ``arm_pending``
     - caught by 12
     - caught by 12
     - caught by 12
   * - ``!arm_capture``
     - caught by 12
     - caught by 12
     - survives, equivalent
   * - ``!rst_q``
     - caught by 12
     - caught by 12
     - caught by 2 (``reset_alone``, ``reset_crossing``)
   * - ``!pass_active``
     - caught by 12
     - caught by 12
     - caught by ``reset_alone``

The connection tied to 0 is caught by ``reset_alone`` and tied to 1 by all
twelve runs. The surviving mutant cannot change an output. ARM_CAPTURE is
refused while ``arm_pending`` or ``arm_capture`` is 1, and the edge that sets
``arm_capture`` clears ``arm_pending``, so both are never 1 together and the
``!arm_capture`` term never decides ``arm_release``. A k-induction proof with
SymbiYosys on ``crepe_axi_regs`` with every input free passed for that
invariant, and a deliberately false variant failed at step 3 (scratch files,
not committed).

Not run here: gate-level simulation, coverage and sign-off's own mutant draw
on the release 1.2 RTL, which the ECO's sign-off run makes.
