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

Arms after a stop and q reset alignments
----------------------------------------

A second version of the bench patch (39bd87e) adds cases for review rows R27
and R28, again inside existing runs, so the bench stays at twelve runs.

At the end of ``failures``, with ``fail_converge``'s orbits loaded, the
search runs with THRESHOLD 0xFFFFFFFF, so no channel verifies and passes
follow each other until the engine is stopped. Two stops are made:

- ABORT, written 600 root cycles before the first pass ends, so that it meets
  a queued pass. DONE follows with FAIL_CODE 7 and PASS_COUNT 1, so the
  queued pass never runs. A scratch probe inside the design showed the queue
  set when ABORT arrived.
- A memory error with a pass in flight: ``rst_q_n`` is held low for 600 root
  cycles from 16 edges after the first pass ends, so the orbit reads of the
  next pass fail while the one before replays. DONE follows with FAIL_CODE 5
  and PASS_COUNT 2.

Each stop is run twice. The first run finds the root edge on which BUSY
falls, and the second writes ARM_CAPTURE in the clk_h cycle that starts on
that edge. The case checks that the arm is accepted without CMD_ERROR, that
``smp_ready`` rises one clk_q edge after the first clk_q edge that follows
the write response, that no pass runs and no interrupt but CAPTURE comes
before the capture ends, and the snapshot through the powers of a pass::

    first pass-done at root edge 6018, rst_q_n low from 6034 to 6634, DONE at 10124, BUSY fell at 10122, arm response at 10126, smp_ready from 10132
    ABORT from root edge 5418, DONE at 6026, BUSY fell at 6024, arm response at 6028, smp_ready from 6036

No failure stop meets a queued pass. In an iteration a pass is queued only
while the predictor and the solver are idle, and in a search the solver does
not read the orbit memory, so only ABORT can meet a queue. FAIL_CODE 1 to 4
are decided after the last pass has ended.

In ``reset_alone`` the single q reset trial became a sweep: ``rst_q`` is set
on each clk_q edge from five before to two after the edge that passes the
held arm (edge 4,116), and each outcome is checked against the table of the
interface, section Reset of the clk_q domain. A reset set before that edge
delays the arm to the first edge outside the reset, a reset set on it loses
the arm (STATUS reads 0, no interrupt), and a reset set one or two edges
later cuts the capture (CAPTURE_ERROR, no SNAPSHOT_VALID). After a lost arm
or a cut capture the case arms again and expects it to pass at once::

    q reset around the passing edge: 5 arms passed after it, 1 lost, 2 captures cut

Each new check was seen to fail on a scratch copy (none committed):

.. list-table::
   :header-rows: 1

   * - Scratch change
     - First failure
   * - ``!rst_q`` dropped from ``arm_release``
     - ``smp_ready`` rose at edge 0x1018, expected 0x101c (q reset set 4
       clk_q edges before the passing edge)
   * - ingest flags a cut capture only after a word is taken
     - CAPTURE_ERROR 0, expected 1 (q reset set one edge after)
   * - a lost arm expected to raise ERROR
     - IRQ_STATUS 0, expected 0x8
   * - the ABORT drain ignores ``pass_active``
     - ``smp_ready`` at 0x1784, expected 0x156c (ABORT with a queued pass)
   * - the failure drain ignores outstanding passes
     - ``smp_ready`` at 0x2784, expected 0x1e4c; on release 1.1's RTL
       PASS_COUNT 1, expected 2

Release 1.1's RTL with this bench still fails ``reset_alone`` at the R19 case
(``smp_ready`` at edge 440), and its other eleven runs pass, among them the
new ``failures`` cases. On release 1.2's RTL all twelve runs pass
(``--only design,bench``: 14 of 14 and 16 of 16), also with seeds 2, 3 and 7
for ``failures`` and ``reset_alone``. ``failures`` grew from 169 to 227 us
simulated and ``reset_alone`` from 216 to 279 us. The twelve runs took 12.8
to 14.0 s on one CPU, against 12.1 to 13.7 s before.

Sign-off's mutant check on release 1.2's RTL with this bench (``--only
mutants``, made before two edits to a comment and a message) passed: 28 of 30
caught (93.3%, bar 85%) and 17 of 20 in control logic (85%, bar 70%). Three
of the five survivors look equivalent by reasoning, not by proof
(``settle_count``, ``mem_req_we``, ``host_sh_chan``). One only keeps the core
clock running (channel 0 ``dump_pending`` in ``busy``), which no port shows.
The last (predictor group registers loaded every cycle) shows only when
FREQ_OFFSET or CTRL.SYSTEM is written while BUSY, for which the interface
gives no outcome, so no test was written for it.
