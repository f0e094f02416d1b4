Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it (rows DR1 to DR9). A second review added
the cases R1 to R4. The rows from R5 on record faults found later in the
specification and the design. R10 to R18 come from a review of the core reset
sequence with its reset copies, R19 from a probe of requests that meet, and
R20 to R25 from a review of the fourth clock tree design before it was built.
R26 to R34 come from a review of the release 1.2 fix for R19 and of its ECO
plan, made before either was built, from the requirements, the plan and the
new interface text alone. R35 was found while the bench cases for R27 and
R28 were written. R36 to R38 and R40 come from probes of release 1.2 with
resets and ABORT near the end of an operation and of its clock report, and
R39 was found while the interface text for ABORT was corrected.

Each row gives the failing case, its severity, the fix that the specification
now carries, and the bench run or flow run that covers it. Bench runs are
named by their ``+test`` argument, and you find the cases that each run loads
in the document Test cases. A row whose last column starts with "Not
covered" or "Open" has no run that shows the fix.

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
     - ``correlator_beidou`` (case ``pass_beidou_nh``, BeiDou D1 at every
       NH phase) and ``correlator_gps`` (case ``pass_gps``, GPS bit edges
       mid-snapshot and 500 Hz carrier errors)
   * - DR4
     - Nothing set the Gold generator to the predicted chip, and slewing it
       takes longer than the time between passes.
     - high
     - The predictor computes the generator states at the start chip by
       jump-ahead over GF(2) and loads them with the shadow registers.
     - ``correlator_gps`` (cases ``pass_gps`` and ``predict_gps``, start
       chips 0, 1 and 1,022, and ``predict_beidou``, start chip 2,045) and
       ``correlator_beidou`` (case ``pass_beidou_nh``, start chip 2,045)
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
     - Release is sequenced. The divided clocks restart on a stated root
       edge, both divided domains are cleared, and the core logic is released
       last.
     - ``reset_alone``, ``reset_together``, ``reset_random`` and
       ``reset_crossing``, and the four-state reset simulation
   * - DR7
     - The ports carried no divided clock or phase, so an AXI input could be
       left 91 ps instead of 976 ps.
     - high
     - ``clk_h_out`` and ``clk_q_out`` are forwarded, and the AXI and ingest
       budgets count from them.
     - sign-off timing in ``func`` mode, and the bench, which drives the
       ports from the forwarded clocks
   * - DR8
     - Eight chains balanced within 10%, each in one domain, cannot be built,
       because the clk_q domain has about 300 flops.
     - medium
     - Chains are balanced over all flops and change domain through a
       lockup latch.
     - scan shift simulation, and the floorplan and scan check in CI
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
     - ``correlator_gps`` and ``correlator_beidou``, which compare every
       pass's tap powers with the model, with start chips 0, 1, 1,022 and
       2,045 that leave fragments shorter than 32 cycles at the start or
       end of a pass
   * - R2
     - An asynchronously asserted reset reached synchronous-reset logic inside
       its setup window, so registers of one transfer could take different
       values while another domain kept running.
     - high
     - Assertion is synchronized as well as release (a third, plain stage),
       and only the port blocking uses the asynchronous output.
     - ``reset_crossing`` (h, q and core resets asserted at every root
       phase of a crossing transfer)
   * - R3
     - After a core reset the divided domains' stale reports released the
       core logic before those domains were cleared.
     - high
     - The core logic stays in reset for 16 root cycles after the phase
       counter restarts before the reports are read.
     - ``reset_random`` (random start state) and ``reset_together``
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
     - clock report (``make targets``) on the routed database of run
       pass4b, with clk_core skew 69.4 ps (met) and insertion 452.7 ps
       (still over 350 ps), the bench, and the ``rtl`` check
   * - R7
     - With the channel gate removed, an idle channel's enable gates (23,
       and 2 in ``u_gold``) and four ungated flops (``dump_pending``,
       ``history[1:0]``, ``tap_first``) stay on the running core tree. That
       is about 53 fF of clock pins a channel in place of 2 fF, about 0.18 mW
       for eight channels from pin capacitance alone.
     - low
     - Accepted, because the tree depth of R6 needs it. The power check
       measures it on the next routed pass.
     - ``power`` on run pass5, the first routed pass of the frozen RTL
       (41.1 mW in the workload at TT, SRAM power an estimate). The check
       gives the block's total, so the idle channels' share is not shown
       apart.
   * - R8
     - The enables of the channel's new clock gates are longer than the old
       channel gate's. The enable of the ``u_gold`` gate is 13 cells and
       429 ps deep and that of the commit group's gate 9 cells (channel alone
       at SS, ideal clocks), and the launching flops are now one gate deeper
       than the gate they feed.
     - medium
     - None needed. The flow repairs the enable paths with the rest, and
       they meet timing on the routed database.
     - ``slack`` on run pass5. Each gate's enable is a setup and hold
       endpoint of the timing checks, and func setup (+5.0 ps at SS) and
       hold (+9.6 / +7.5 / +2.6 ps at SS / TT / FF) pass.
   * - R9
     - A BeiDou snapshot holds exactly two samples a chip (4.092 Msps against
       2,046 chips a millisecond), so every BeiDou peak has the same shape and
       the interpolation step is near 0. The residual ``64 (2m - 7) + step``
       then stayed near an odd multiple of a quarter chip (36.6 m), the fix
       never settled below CONV_LIMIT (40 m), and ``search_beidou`` ended
       with FAIL_CODE 4. No BeiDou start could converge.
     - high
     - For BeiDou the solver subtracts the grid offset, bits 30:24 of ``P0``
       read as a signed 7-bit number, and so measures the residual from the
       centre of the half chip that holds the signal. The Solver document
       gives the rule (section Peak and residual).
     - ``search`` (``search_beidou`` converges in 2 iterations, 48.0 m from
       the truth, with STATUS 0x0008020C, where the old solver gave
       0x00080444)
   * - R10
     - The minimum reset lengths counted every ``clk_in`` edge on which the
       port was low. An assertion that falls inside the setup window of the
       synchronizer's third stage can be missed on the first edge, so
       ``rst_core`` is set on the 2nd edge and the core registers take their
       first reset edge on the 6th, after a port held low for the stated 5.
       The same alignment needs 5 and 9 edges for ``rst_h_n`` and
       ``rst_q_n`` against the stated 4 and 8. No register escapes, because
       the third stage holds the reset for three edges after the release.
     - low
     - An edge counts only if the port fell at least the second stage's
       clear-to-output delay plus the third stage's setup time before it.
       The lengths 5, 4 and 8 hold under that rule and stay as they were.
     - Not covered. The RTL bench cannot place an assertion inside a setup
       window, and no gate-level run with SDF is set up. Every bench reset
       falls at least 0.45 ``clk_in`` periods ahead of its first counted
       edge.
   * - R11
     - The fall of ``rst_core_logic`` was stated three ways that disagree:
       16 root cycles after ``rst_core`` falls gives the 19th edge, the
       release table gives the 20th, and the rule for a late ``rst_h_n``
       gave the edge after the last report falls (the 16th for ``rst_h_n``
       rising between the 5th and 6th edges, where the count holds it to
       the 20th).
     - low
     - One rule holds. ``rst_core_logic`` falls on the later of the 20th edge and
       the edge after the later report falls, the copies one edge later, and
       the first core edge out of reset one edge after that.
     - ``reset_together`` (staggered releases, ``rst_h_n`` and then
       ``rst_q_n`` released 0 to 24 edges after ``rst_core_n``), with the
       edge of the first answer to a channel word read checked against the
       rule in each of the 50 releases
   * - R12
     - The clock generator text contradicted itself. Read literally, a phase
       held at 0 while the core domain is in reset never restarts the
       divided clocks, so the core domain never leaves reset. The clock
       table put the phase counter on clk_core, the clock trees counted the
       h and q synchronizers among the root registers, and the core gate was
       said to be forced on while ``rst_core`` is 1, though it is off on the
       first three edges of a reset when idle.
     - low
     - The phase is held only while ``rst_core`` is 1. The clock table has a
       row for the root registers, only the core synchronizer among the
       synchronizers is on the root, and the core gate is described by its
       enable register ``core_enable``.
     - ``reset_alone``, ``reset_together``, ``reset_random`` and
       ``reset_crossing`` check at most of their core resets that
       ``clk_h_out`` and ``clk_q_out`` first rise on the 5th and 7th edges
       after the release, while the copies are still 1. The clock pins of
       the root registers are not checked by a script.
   * - R13
     - The ingest's copy of the core logic reset falls on the 21st edge,
       after which the phase is 2, against the core-to-q rule of the event
       table, and what the ingest does with an arm while its copy is 1 was
       not stated.
     - low
     - The reports and the host and ingest copies are stated as levels, to
       which the event table does not apply, and the copies' paths are still
       timed with one core period. The ingest reads its copy at 0 on the
       23rd edge, uses it only to clear CAPTURE_ERROR in a block reset, and
       takes no arm or word while it is 1, because the host interface sends
       no arm before ``rst_q`` has fallen.
     - ``reset_together`` (ARM_CAPTURE in the first cycle after a block
       reset, captured from word 0 and checked through a pass) and
       ``reset_crossing`` (ARM_CAPTURE sweep around a q reset)
   * - R14
     - With the phase at 0 or 1 after the last edge before a ``rst_core_n``
       assertion, no clk_q edge falls before the clocks stop, so ``rst_q``
       keeps its old value 0, and the first clk_q edge after the release
       (the 7th) clocks the clk_q registers from their frozen state. The
       interface said only that a transfer in flight is lost.
     - low
     - The specification states what that edge does. ``rst_h`` is 1 on it,
       so the orbit memory serves nothing, and ``block_q`` keeps the ingest
       idle. A memory window write is done if the orbit memory served it
       before its clock stopped and lost otherwise, and the word holds its
       old or its new value.
     - ``reset_crossing`` (memory write sweep, ``rst_core_n`` asserted 0 to
       15 root cycles after a MEM_CMD write is accepted). The word read back
       holds its old value up to offset 5 and the new one from 6 on, and the
       next word is unchanged.
   * - R15
     - The plan opened with 12 channels, against the eight of the design.
     - low
     - The specification states eight channels (``NUM_CHANNELS`` = 8), the
       count chosen after trial synthesis, and its Floorplan section gives
       the choice.
     - every bench run checks CONFIG.NUM_CHANNELS at 8
   * - R16
     - The reset in the enable was stated only for the channels' register
       groups, but all core registers leave reset on one edge only if every
       gated group in the core domain is clocked in reset.
     - low
     - The rule is stated for every unit of the core domain. A register group
       with both a reset and an enable has the reset in its enable, so the gate that
       synthesis gives it opens in reset.
     - ``reset_random`` (every channel word and tap power reads 0 after a
       reset from random inputs), ``reset_together`` (channel 3 word 0 reads
       0 after each staggered release). No netlist check of the gate enables
       is written.
   * - R17
     - The core gate's enable ("core domain active") was not defined. The
       gate is off from the 22nd edge after a release, and a channel request
       sent on the 23rd to be taken on the 24th would find it closed,
       because a registered enable opens the gate one edge late.
     - low
     - ``core_enable`` is defined. It is loaded on every root edge with the
       wake levels of the sequencer, the host interface's channel window and
       the ingest, pass control's busy and ``rst_core_logic``. Each caller
       raises its level at least two root edges before its first event. The
       host interface sends its first channel request on the 27th edge, with
       its level raised since it took the access.
     - ``reset_alone``, channel words written and read from the first cycle
       after an h reset and after a core reset
   * - R18
     - (a) A capture ending while clk_h alone is in reset cannot set
       SNAPSHOT_VALID, though the interface said it would. (b) ARM_CAPTURE
       during a q reset was not specified. If it were accepted and lost,
       CAPTURING could stay 1 and every later command be refused.
     - medium
     - (a) SNAPSHOT_VALID and IRQ_STATUS.CAPTURE are set only if the 1,024th
       word is taken on or after the clk_h edge on which the clk_h domain
       leaves reset. (b) An arm waits out a q reset that has begun and runs
       after it, an arm passed on the clk_q edge that sets ``rst_q`` is lost
       with CAPTURING back at 0 and no error, and a capture that the ingest
       has begun is aborted with CAPTURE_ERROR. The lost arm is stated
       rather than changed, because the host interface cannot see the reset
       before ``rst_q`` is set.
     - ``reset_alone`` (last word in six clk_q cycles around an h reset,
       four stored and two not) and ``reset_crossing`` (ARM_CAPTURE from 12
       root cycles before to 30 after the fall of ``rst_q_n``, with 30
       captures run, 9 cut and 4 arms lost, and later commands accepted in
       every trial)
   * - R19
     - After a clk_h reset during a pass, the pass is muted but the core
       replays it to the end. BUSY is 0, so ARM_CAPTURE is accepted, and the
       snapshot drops every word taken while the replay runs, yet
       SNAPSHOT_VALID is set at the end of the capture. With the capture
       armed 8 clk_h cycles after an h reset 200 cycles into a pass, 913 of
       1,024 words were lost with no error.
     - medium
     - Fixed in release 1.2. The host interface holds an accepted arm while
       the core domain's ``pass_active`` is 1 (interface, section Reset of
       the clk_h domain). Release 1.1 keeps the host rule. The change is a
       functional ECO on release 1.1's routed database (plan, section
       Release 1.2 functional ECO).
     - ``reset_alone`` of the release 1.2 bench: the arm at the R19 point is
       held to the clk_q edge 4,116 root edges after PASS, with arms around
       the replay's end, an h reset, a q reset and a core reset meeting a
       held arm, and the new snapshot checked through the powers. It fails
       on release 1.1's RTL (``smp_ready`` at edge 440) and passes on release
       1.2's (run eco-bench). In run eco1 sign-off's gatesim passed every
       run, ``reset_alone`` included, on the patched synthesis and on the
       ECO's routed netlist (24 of 24), and again in release 1.2's
       clean-checkout run (6ba161f: bench 16 of 16, gatesim 24 of 24)
   * - R20
     - The plan gave no figure for the fourth tree design against the
       350 ps insertion target other than 388.9 ps on the global-route
       estimate, without naming the sink. Scaling pass8's latest path by the
       SLVT delays gave about 336 ps, and taking the estimate less pass8's
       root chain offset gave about 368 ps.
     - medium
     - The estimate is calibrated sink by sink against pass8's extracted
       arrivals (at least 47.8 ps high on the latest 1% of clk_core sinks),
       and the design was routed and extracted in pass9.
     - pass9's clock report (``runs/clock-tree-4.rst``): clk_core 336.9 ps
       at SS (an SRAM; latest register 334.1 ps, also with sign-off's SS
       parasitics), clk_h 337.7 ps, clk_q 334.5 ps
   * - R21
     - The root register chain is nearly all cell delay and the tree is not,
       so a chain aligned at SS alone lands early at FF (about 13 to 33 ps
       by the Liberty scaling), which costs hold on paths from the phase
       counter and the core reset and uses part of the 80 ps alignment.
     - medium
     - The ECO stage measures both means at FF (step ``root_fast``) and the
       root step picks the chain length whose larger offset at SS or FF is
       smallest. The hold and shift steps repair hold after it.
     - pass9: the root step took 1 buffer off, +29.0 to +7.5 ps at SS and
       +6.1 to -7.7 ps at FF, and the hold step repaired after it (372
       cells). clk_core skew 49.1 / 40.7 ps and worst alignment 53.9 /
       47.7 ps at SS / FF
   * - R22
     - Splitting a spread group of four registers can leave leaves of one
       or two registers whose gate cannot be made weaker than ICGx1, about
       20 ps before the domain mean at SS.
     - medium
     - None in the design. The leaves of one or two registers are measured
       against their domain means on the final database.
     - pass9: 22 such leaves, the farthest 22.6 ps before its domain's mean
       at SS and 31.3 ps at FF (an ICGx1 copy in channel 1), inside the
       skews of 49.1 and 40.7 ps
   * - R23
     - SLVT clock cells raise the clock tree's leakage about tenfold by the
       Liberty figures (about 9 to 94 uW at TT for about 1,900 cells), in a
       battery part, whether the clocks run or not.
     - medium
     - Kept: the tree's speed is needed for the insertion target. The
       specification sets no power limit. The cost is stated in the plan
       from the sign-off power figure.
     - release 1.1's sign-off power check at TT: leakage 1.63 mW against
       pass8's 1.57 mW, clock network 6.81 against 5.83 mW, total 41.93
       against 40.99 mW (SRAM power an estimate in both), stated in the
       plan (section Clock trees, Structure)
   * - R24
     - A BUFx24 pin buffer at its 16.5 fF load is about 3 ps slower than a
       BUFx16f and gives the mux no sharper slew.
     - low
     - The pin buffers stay BUFx16f, in SLVT.
     - tree-split against tree-pass9 on the global-route estimate: clk_core
       mean 363.7 ps with BUFx24, 360.2 ps with BUFx16f
   * - R25
     - The forwarded clocks are delayed in the tree stage on the placement
       estimate and then in the ECO stage for shift output hold, so their
       pins do not sit at their domains' mean arrival as the plan and the
       integration notes stated (pass8, SS: clk_h_out 61.9 ps and clk_q_out
       68.9 ps after the mean).
     - low
     - The integration notes give the measured offsets. Sign-off's port
       budget checks time the ports from the forwarded clocks as built.
     - pass9: ``clk_h_out`` 51.8 ps and ``clk_q_out`` 58.1 ps after their
       means at SS (18.6 and 31.2 ps at FF), given in the plan and the
       integration notes. Sign-off's slack check on pass9 (``--only``) met
       every port path, output setup by 545 ps at SS and output hold by 13.6 ps
       at FF
   * - R26
     - The interface gave three release points for a held arm, the first
       clk_q edge at which pass active reads 0, the end of the replay, and
       no cut pass replaying. With the replay's last cycle in phase 2 they
       differ by one clk_q edge, which decides whether a clk_q reset on that
       edge loses the arm or delays it.
     - medium
     - One rule, stated once in section Reset of the clk_h domain: the
       first clk_q edge after the clk_h edge on which pass active falls.
       The other sections refer to it.
     - ``reset_alone`` (release 1.2 bench): arm responses 6, 4, 2 and 0
       root edges before the passing edge, each with its ``smp_ready`` edge
       checked (run eco-bench)
   * - R27
     - The clk_q reset row for a held arm was keyed on the fall of
       ``rst_q_n``, but the outcome depends on the clk_q edge on which the
       domain enters reset. A fall just before the passing edge gives a lost
       arm or an aborted capture, not a wait.
     - medium
     - The row refers to the table of section Reset of the clk_q domain,
       with the clk_q edge that passes the arm.
     - ``reset_alone`` (bench patch 39bd87e): a q reset set on each clk_q
       edge from five before to two after the passing edge, with five arms
       delayed or passed, one lost and two captures cut, each as the table
       gives (run eco-bench)
   * - R28
     - The claim that release 1.2 passes every other arm as release 1.1
       rests on BUSY staying 1 until every pass has ended, which no document
       stated for ABORT with a queued pass or for a failure stop.
     - medium
     - The plan states the sequencer's drain rule: BUSY stays 1 until every
       requested pass has reported done, and after ABORT until
       ``pass_active`` reads 0.
     - ``failures`` (bench patch 39bd87e): ARM_CAPTURE in the first clk_h
       cycle after BUSY falls from ABORT with a queued pass and from a
       memory error with a pass in flight, each passed at once with the
       snapshot checked (run eco-bench). A failure stop cannot meet a
       queued pass, because only ABORT arrives while a pass is queued.
   * - R29
     - The plan set the frozen figures from the patched synthesis, which has
       no pins, placement or clock tree, so the check that no register is
       added and the chains are unchanged could not fail.
     - medium
     - The ``[frozen]`` table compares with release 1.1's ``6_final.odb``.
       The ECO's targets bound the comparison's figures, and the scan shift
       simulation runs the ECO's netlist with release 1.1's chain list.
     - run eco1: the frozen check passed (13 cells added, 6 removed, none
       moved or resized), and the scan shift simulation passed on the ECO's
       netlist with release 1.1's chains
   * - R30
     - Existing nets that gain a load (``pass_active``, ``rst_h``, ``rst_q``
       and the cone leaves) are routed again, and repair may change only
       the new cells, so a worse existing path would have no repair.
     - low
     - Every path is judged by the ECO's sign-off run at SS, TT and FF in
       both modes.
     - run eco1: slack passed (39 of 39), setup +10.0 ps at SS and hold
       +1.3 ps at FF, as in release 1.1
   * - R31
     - The plan and the interface disagreed on which replay cycles block a
       capture word, which matters only for release 1.1's text.
     - low
     - The interface states that every replay cycle but the last blocks it.
     - text only
   * - R32
     - The host cannot see pass active, so it cannot tell a held arm from a
       hung one, and the interface gave no bound.
     - low
     - The interface bounds the passing edge (the 4,105th ``clk_in`` edge
       after ``rst_h_n`` falls), derived in the plan.
     - ``reset_alone`` checks the passing edge of each trial. The bound's
       worst case is derived, not run.
   * - R33
     - The release cannot be read from the registers, so software that must
       run on either release keeps release 1.1's wait.
     - low
     - Not changed. The ECO changes only the arm registers, and the
       interface states that ID reads the same in both releases.
     - none
   * - R34
     - Wording that was false at its edges: an arm after a core reset is not
       passed at once, a clk_h or core reset does clear CMD_ERROR after a
       refused arm, CAPTURING did not list the loss of a held arm by an h
       reset, and the power words did not mention a replayed pass.
     - low
     - Each sentence was corrected in the interface.
     - text only; ``reset_alone`` compares the powers that a replayed pass
       dumps
   * - R35
     - The interface gave the drop of a queued pass by ABORT only by
       implication, and no outcome for a write of FREQ_OFFSET, CTRL.SYSTEM
       or THRESHOLD while BUSY. One of sign-off's mutants
       (predictor group registers loaded every cycle) survives because of
       the second gap.
     - low
     - The interface states that ABORT drops a queued pass, and that a write
       of CTRL, THRESHOLD, LIMITS, FREQ_OFFSET or SEARCH_WINDOW while BUSY
       is taken at once, each step of the running operation using the old or
       the new value. You write these registers only while BUSY is 0.
     - Not covered for the writes while BUSY, which no bench case makes. The
       ABORT sentence is covered by ``failures`` (bench patch 39bd87e),
       where ABORT with a queued pass ends with PASS_COUNT 1 (run
       eco-bench).
   * - R36
     - A clk_q reset during START's finish, which copies working words 4 to
       7 to result words 8 to 11 one at a time, ended the run with FAIL_CODE
       5 after one to four result words had been replaced (38 of 64 reset
       times in the last 120 ``clk_in`` cycles).
     - high
     - The finish sends an access that is answered with an error again, so
       a clk_q reset only delays it and START ends with all four words
       written. Every other operation still ends with FAIL_CODE 5.
     - ``reset_alone`` (bench patch of release 1.3), 32 reset times, run
       eco4
   * - R37
     - ABORT in the last 104 ``clk_in`` cycles of a converging START, after
       the last solve had converged, ended with FAIL_CODE 7 and the result
       rows written.
     - high
     - The sequencer ignores ABORT once the outcome is settled, from the
       cycle in which the last solve converges or PREDICT's predictor ends
       without an error until BUSY falls.
     - ``failures`` (bench patch of release 1.3), 35 ABORT times, run eco4
   * - R38
     - An ARM_CAPTURE whose passing clk_q edge was the one on which the
       clk_q domain entered reset was lost with no interrupt, and a capture
       cut on the edge that took its arm raised no ERROR while CAPTURE_ERROR
       was still 1 from an earlier cut capture.
     - high
     - The host interface keeps the arm until the ingest takes it, and
       clears its copy of CAPTURE_ERROR on that edge, so every accepted arm
       ends with CAPTURE or ERROR.
     - ``reset_crossing`` (bench patch of release 1.3), 48 reset times, run
       eco4
   * - R39
     - ABORT taken on the clk_h edge on which a PASS command's pass ended
       lowered BUSY while the sequencer went on to drain, and a command
       accepted in the next 20 clk_h cycles was lost.
     - medium
     - That ABORT is ignored, and the command ends with PASS alone.
     - ``failures`` (bench patch of release 1.3), 15 ABORT times, run eco4
   * - R40
     - The clock report measured skew over register clock pins alone, so an
       SRAM clocked early or late could not fail the skew target.
     - medium
     - The skew figure and check take every clock sink of a domain,
       registers and SRAM clock pins, at both corners.
     - clock report of run eco4
