Bench: build time, a lost PASS command, and mutants
===================================================

The first version of the top-level bench never ran. Verilator inlined every
call of a waiting task into one process, so the bench became one C++ file of
24 MB (``axi_write_now`` alone was referenced 42,253 times), and its
compile had not finished after 45 minutes. The waiting tasks are now methods
of one class in the bench module. The largest generated file is 0.61 MB and
the bench builds in about 15 seconds.

Its first runs on the RTL failed 9 of 12 runs at one fault: a PASS command
from idle was lost. The sequencer raised ``busy`` and sent its one-cycle pass
request from the same clk_h edge, while the core gate was still closed, so
pass control never saw the request, and BUSY stayed at 1. The sequencer now
waits four clk_h cycles in a wake state before it sends the request. All
twelve runs then passed (run bench-419c3ef), taking 3.5 s together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``bench_pass_cycles``
     - 4,096
   * - ``bench_iteration_cycles``
     - 8,496

The first mutant run caught 24 of 30 mutants over all modules (26 needed).
Three cases were sharpened (run bench-65300d1): ``pass_saturate`` now
saturates channel 0's Q sums and steps a BeiDou channel by three chips,
``fail_converge`` runs two iterations, and ``predict_beidou`` leaves three
channels unused. Then 28 of 30 and 16 of 20 in control logic were caught.

After the channel and divider changes of 2037e79, the clean-clone CI runs
ci-ea62e6c and ci-fd41a09 caught 27 of 30 and 17 of 20, and so did run
bench-survivors-before on the working tree (641 s), with the same six
survivors.

Survivors
---------

Two survivors now have a test, each added to a case from the reference
model:

- ``crepe_channel.sv:291`` holds bit 2 of channel 3's fraction sum at the
  shadow value, so the code fraction gains 4 units of 2^-32 chip a cycle when
  ``code_frac[2]`` and ``code_inc[0]`` differ. ``pass_gps`` has a third pass
  in which every channel starts 24,576 units below a quarter chip with
  ``code_inc`` 2^30 + 1. The fraction then ends 8,192 units short of the
  quarter, and with the fault it crosses it near cycle 3,070 and moves every
  later tap.
- ``crepe_seq.sv:147`` is bit 1 of the GPS code length in half chips (Yosys
  keeps only the two bits in which 4,092 and 2,046 differ, so "bit 0" of the
  mutant is bit 1 of 2,046), which wraps the search at 2,044 and turns the
  last offset of the window, 2,044 half chips, into 0. ``search_last`` puts
  the clock bias at search step 292 and splits six satellites into two sets
  that are 1.75 chips early and late against their stored clocks. Only the
  last offset then holds both sets in the tap window, and the design reports
  SEARCH_RESULT 292. The case takes 294 passes, about 11 s of the bench.
  A first version searched BeiDou past offset 584 (587 passes, 18 s) and
  missed this mutant, because the drawn bit lies in the GPS constant.

The other four change no port, so they stay as survivors:

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Why no test can catch it
   * - ``crepe_clkgen.sv:65``
     - bit 3 of the settle count inverted at the adder input
     - The count runs 0, 9, 2, 11, 4, 13, 6, 15, 8, 1, 10, 3, 12, 5, 14, 7,
       16 and still sets bit 4 after 16 steps, so ``rst_core_logic`` falls in
       the same root cycle. Bits 0 and 4 would release the core early.
   * - ``crepe_predictor.sv:319``
     - ``group_first`` loaded in every cycle
     - It is read only while the predictor is busy, and the sequencer
       changes ``pred_first`` only when the predictor is idle.
   * - ``crepe_axi_regs.sv:560``
     - ``mem_req_we`` loaded in every cycle
     - ``mem_write`` changes only on a MEM_CMD write, which cannot execute
       until the last request has been answered, and the orbit memory reads
       ``req_we`` only while a request is waiting. What changes is the SRAM
       write enable while its chip enable is low.
   * - ``crepe_axi_regs.sv:609``
     - ``host_sh_chan`` loaded in the wake cycles instead of the idle cycle
     - Pass control reads it only with ``host_sh_valid``, which rises after
       the second wake cycle, when both load the same address.

The last three were also written into copies of the RTL, and all twelve runs
passed on each copy.

Exact checks and new cases
--------------------------

The bench now checks the interface's rule for an h reset during a capture:
STATUS.CAPTURING stays 1 after the reset, and the end of the capture sets
SNAPSHOT_VALID and IRQ_STATUS.CAPTURE. The design passes. It also checks that
SNAPSHOT_VALID reads 0 after an h or core reset in a pass and after every h
reset of the pass-request sweep.

``fail_singular`` lists one slot six times, so all rows of the normal
equations agree and the second pivot falls below 1,024 (FAIL_CODE 3).
``verified_saturate`` has 32 visible satellites in four groups, all of which
verify, and VERIFIED reads 31. ``search_beidou`` is the first BeiDou START,
so the solver's BeiDou constants and the BeiDou offset are now compared with
the model. The regs run writes CTRL and IRQ_ENABLE without byte 0 and checks
that they keep their values.

Every new check was seen to fail on a copy of the RTL with one change:

.. list-table::
   :header-rows: 1

   * - Check
     - Change in the copy
     - Result
   * - third pass of ``pass_gps``
     - bit 2 of the fraction sum's load select stuck at 1, every channel
     - ``pass_gps pass 2 channel 0 power 0 is 0x3bca, expected 0x2f60``
   * - ``search_last``
     - GPS code length 2,044 half chips
     - STATUS 0x00030014 (FAIL_CODE 1), expected 0x00060144
   * - capture through an h reset
     - a capture end sets SNAPSHOT_VALID only after an ARM_CAPTURE since the
       reset
     - ``STATUS.SNAPSHOT_VALID after a capture that ran through an h reset
       is 0x0, expected 0x1``
   * - ``fail_singular``
     - pivot check removed
     - the solver hangs and the watchdog ends the failures run
   * - strobes of CTRL
     - CTRL written whatever the strobe
     - ``CTRL after strobe 1110 is 0x2, expected 0x1``

Results
-------

Both runs used ``signoff run signoff/crepe_hse.toml`` with ``-j 4`` on the
working tree, in which other uncommitted changes to ``crepe_channel.sv``,
``crepe_pass_ctrl.sv``, ``crepe_axi_regs.sv`` and ``crepe_hse.sv`` were
under way, so the line and branch totals moved between the runs.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 698 s
   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   lines    98.629 % (at least 90), 2086 of 2115 covered
   branches 97.242 % (at least 90), 952 of 979 covered

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (bench-survivors-before, bench-coverage-before)
     - After (bench-survivors, bench-coverage)
   * - mutants caught, all modules
     - 27 of 30
     - 28 of 30
   * - mutants caught, control
     - 17 of 20
     - 17 of 20
   * - lines
     - 98.382 % (2,068 of 2,102)
     - 98.629 % (2,086 of 2,115)
   * - branches
     - 96.399 % (937 of 972)
     - 97.242 % (952 of 979)
   * - bench check, build and 12 runs
     - 20 s
     - 34 s
   * - ``bench_pass_cycles``, ``bench_iteration_cycles``
     - 4,096, 8,496
     - 4,096, 8,496

The twelve runs take about 15 s one after another, 11 s of it in the search
run. The gate-level runs of that case have not been timed.

The survivors of bench-survivors are ``crepe_clkgen.sv:65``,
``crepe_predictor.sv:319``, ``crepe_axi_regs.sv:560`` and ``:609`` from the
table above, and a new draw in the uncommitted channel change,
``crepe_channel.sv:713``, where ``dump_pending`` is stuck at 1 in channel 0's
``busy``. That signal feeds the channel's clock gate and pass control's
``core_busy``, and this mutant has not been analysed further.

Coverage stays short of 100 % in these places. No exclusion was written.

.. list-table::
   :header-rows: 1

   * - Place
     - Reason
   * - ``default`` arms of the state cases in ``crepe_axi_regs``,
       ``crepe_seq``, ``crepe_predictor`` and ``crepe_solver``
     - every state code is listed, so no input reaches them
   * - ``crepe_channel`` shadow word 6 and 7 write and read arms
     - the channel window refuses words 6 and 7, and the predictor writes
       words 0 to 5
   * - ``crepe_channel`` power saturation
     - a pass adds at most about 7 x 10^8 (one saturated fragment of 18-bit
       sums and the rest of the pass), below 2^32
   * - group count limits in ``crepe_predictor`` and ``crepe_solver``
     - the sequencer never sends more than ``NUM_CHANNELS``
   * - memory errors in the solver and the sequencer's branches for a solver
       failure in INIT, the search and APPLY
     - reachable with a q reset during a solver access, which no run times
   * - visibility count above 96, BeiDou offsets above 2,047 half chips,
       saturation of the solver's working sum, invalid geometry rows
     - reachable, but no case reaches them yet. The BeiDou offset needs a
       search of at least 294 passes.

Code NCO increment
------------------

Once the channel clock gate was folded into the register enables, the mutant
check drew a new survivor, bit 7 of channel 5's committed ``code_inc`` stuck
at 0 (``crepe_channel.sv:341``, the configuration commit). The first cycle of
a pass steps from the shadow increment, and every later cycle then falls 512
units of 2^-32 chip short, about 4.9 x 10^-4 chip over the pass. The state is
reloaded at every commit, so the error never grows past that. No case had a
quarter-chip crossing that close to a sample, so every tap read the same
chips.

``pass_gps`` now has a fourth pass. Every channel starts 2,088,960 units below
the quarter chip nearest its satellite with ``code_inc`` 2^30 + 255, so the
fraction grows 1,020 units a cycle and crosses the quarter in cycle 2,048.
Clearing any of the low eight bits of the increment moves that crossing by at
least 8 cycles, and clearing bit 7 keeps it out of the pass. In the model,
clearing bit 7 changes some tap power of each channel by 31,426 to 115,255,
and clearing bit 0 by 758 to 2,025. The generator stops when clearing bit 7
leaves a channel's powers unchanged. It was seen to stop with the third
pass's parameters in place of the fourth's (``channel 0: code_inc bit 7 does
not change the powers``). The other cases are written unchanged.

The mutant's own command fails the run:

.. code-block:: text

   [32449000] correlator_gps: pass 3 done
   [33221000] correlator_gps: BENCH FAIL pass_gps pass 3 channel 5 power 0 is 0x1d85, expected 0x2053

With the new case, the design and bench checks pass on the working tree:

.. code-block:: text

   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 595 s
   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)

The runs before the case used ``signoff run signoff/crepe_hse.toml -j 4`` on
a copy of the working tree in which the channel still had its
``test_enable`` port, and the runs after it used the working tree. The draw
stayed the same, with line numbers one lower in the channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all modules
     - 27 of 30 (1 set aside)
     - 28 of 30 (1 set aside)
   * - mutants caught, control
     - 17 of 20 (2 proved equivalent)
     - 17 of 20 (2 proved equivalent)
   * - ``correlator_gps`` run, simulated time
     - 78 us
     - 84 us
   * - 12 runs, wall time added up
     - 17.0 s
     - 14.0 s
   * - ``bench_pass_cycles``, ``bench_iteration_cycles``
     - 4,096, 8,496
     - 4,096, 8,496

The wall times come from runs on a loaded machine, so only the simulated time
shows what the extra pass costs. The survivors are now ``crepe_clkgen.sv:65``
and ``crepe_channel.sv:738`` (``dump_pending`` in channel 0's ``busy``) over
all modules, and ``crepe_predictor.sv:335``, ``crepe_axi_regs.sv:570`` and
``:619`` in control logic. Coverage and the gate-level runs were not run
again after this change.

BeiDou convergence
------------------

``search_beidou`` first expected FAIL_CODE 4 after four iterations, because
the model ended the same way. That outcome was the fault of review row R9,
not a property of the case. With two samples a BeiDou chip the residual
stayed near an odd quarter chip, so the fix never came within CONV_LIMIT.
The solver and the model now subtract the grid offset for BeiDou, and the
cases were generated again. The case now checks the search result 2,
convergence after 2 iterations in 6 passes, STATUS 0x0008020C and all 48
words of the fix memory. The model's final fix lies 48.0 m from the truth.

On a copy of the committed RTL with the new case files, the old solver fails
the ``search`` run:

.. code-block:: text

   [179714000] search: DONE after 8 passes
   [179721000] search: BENCH FAIL search_beidou STATUS under mask 0xffffffff is 0x80444, expected 0x8020c

With only the solver change added to that copy, all twelve runs pass:

.. code-block:: text

   [163818000] search: DONE after 6 passes
   [163841000] search: STATUS 0x0008020c matches
   [166192000] search: 48 fix words match
   [166192000] search: case search_beidou passes

.. list-table::
   :header-rows: 1

   * - Figure of ``search_beidou``
     - Old solver
     - Grid offset subtracted
   * - STATUS
     - 0x00080444
     - 0x0008020C
   * - FAIL_CODE, ITERATIONS
     - 4, 4
     - 0, 2
   * - passes
     - 8
     - 6

``signoff run --only lock,design,bench`` on the working tree, which held
other uncommitted changes as well, passed all three checks (16 of 16 bench
items, ``bench_pass_cycles`` 4,096). Coverage, mutants and the gate-level
runs were not run again after the change.

Survivors of the frozen RTL
---------------------------

The mutant check on the frozen RTL (run mutants-43f4740, whose RTL is also
that of 4bc38f7) keeps five survivors. None of them can change an output, so
none has a test. The reasons follow the interface and the RTL:

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Why no output changes
   * - ``crepe_clkgen.sv:65``
     - bit 3 of the settle count inverted at the adder input
     - The count starts from 0 at every core reset and runs 0, 9, 2, 11, 4,
       13, 6, 15, 8, 1, 10, 3, 12, 5, 14, 7, 16, so bit 4 still rises after
       16 steps and ``rst_core_logic`` falls on the same root edge.
   * - ``crepe_channel.sv:738``
     - ``dump_pending`` stuck at 1 in channel 0's ``busy``
     - ``busy`` feeds only the channel's own register enables and pass
       control's ``core_busy``, so the core clock and channel 0 run in every
       cycle. Every register that these enables hold already has its next
       value while the enable is low: an idle channel reloads the pass state
       from shadow words that it committed after the last write, its
       pipeline flags and ``restart`` stay as they are, and pass control's
       flags are 0. The extra edges load the values held.
   * - ``crepe_predictor.sv:335``
     - ``group_first`` loaded in every cycle
     - It is read only while the predictor is busy. The sequencer changes
       ``pred_first`` only while its own ``pred_busy`` is 0, and that flag
       falls on the clk_h edge on which the predictor's ``busy`` falls.
   * - ``crepe_axi_regs.sv:570``
     - ``mem_req_we`` loaded in every cycle
     - ``mem_write`` changes only when a MEM_CMD write executes, and that
       write cannot execute until the last request has been answered. The
       orbit memory reads the host's ``req_we`` only while the request
       waits, so only the SRAM write enable changes, with its chip enable
       low.
   * - ``crepe_axi_regs.sv:619``
     - ``host_sh_chan`` loaded outside the idle state instead of in it
     - A channel write reaches the wake cycles with the same address, so
       the register holds the right channel before ``host_sh_valid`` rises,
       and pass control reads it only with ``host_sh_valid``. The write
       address holds until the write response.

The proof in the mutant check did not finish on a design of this size, so
each mutant was also written by hand into a copy of the RTL whose modules
were renamed. That copy ran beside the design with the same inputs in all
twelve runs of the bench, checks of the next section included, and every
output port of both was compared at each ``clk_in`` edge. No port differed
in 4,394,504 samples for any mutant, while the mutated signal differed in the
counts below. This is evidence from the bench's stimulus, not a proof. The
same comparison sees almost every sample differ when the copy inverts
``irq``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Samples in which the mutated signal differs
   * - ``crepe_clkgen.sv:65`` (``settle_count``)
     - 2,168
   * - ``crepe_channel.sv:738`` (``clk_core``)
     - 306,906
   * - ``crepe_predictor.sv:335`` (``group_first``)
     - 1,280
   * - ``crepe_axi_regs.sv:570`` (``mem_req_we``)
     - 36
   * - ``crepe_axi_regs.sv:619`` (``host_sh_chan``)
     - 1,060

Requests that meet
------------------

The interface now states the outcome wherever two requests meet on one
register, memory or the snapshot, and the bench checks each one that a short
run reaches:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Check
   * - write and read of a register in one cycle
     - ``regs``
     - old value (as before)
   * - write and read of a channel word in one cycle
     - ``regs``
     - new value, and the old value for a read taken before the write
   * - host memory traffic during PREDICT
     - ``memory``
     - as before, now while a capture runs
   * - host memory traffic and tap power reads during START
     - ``failures``
     - 130 rounds of traffic, then the case's STATUS and PASS_COUNT
   * - PREDICT while capturing
     - ``memory``
     - taken, shadow words and the capture as usual
   * - PASS while capturing, PREDICT and PASS while busy
     - ``regs``
     - refused
   * - tap power read during a pass
     - ``correlator_gps``, ``correlator_beidou``
     - powers of the previous pass
   * - ARM_CAPTURE after an h reset in a pass
     - ``reset_alone``
     - armed 2,048 clk_h cycles after the release, the new snapshot's powers

Two outcomes differ from what the interface said before, and it was changed
to match the RTL. PREDICT is taken while CAPTURING, because only ARM_CAPTURE
and START check the capture. A write and a read of one channel word in one
cycle return the new value, because the channel window serves the write
first.

A reset of the clk_h domain alone in a pass mutes the pass, but pass control
and the snapshot replay it to its end, and the snapshot drops every capture
word while a replay runs. ARM_CAPTURE is then taken, because BUSY is 0, and
the capture loses the words that arrive before the replay ends although it
sets SNAPSHOT_VALID. With the capture armed 8 clk_h cycles after an h reset
200 cycles into a pass, 913 of 1,024 words were dropped. The interface now
tells you to wait 2,048 clk_h cycles, and ``reset_alone`` checks that rule
with a snapshot that differs from the one captured before the pass. The RTL
is frozen, so the refusal that would remove the hazard is not in it.

Every new check was seen to fail on a copy with one change:

.. list-table::
   :header-rows: 1

   * - Check
     - Change in the copy
     - Result
   * - channel word in one cycle
     - the channel window serves a read before a write
     - ``read of 0x440 taken 0 cycles from the write is 0xb5e64cba,
       expected 0x4a19b345``
   * - PASS while capturing
     - ARM_CAPTURE leaves SNAPSHOT_VALID set
     - ``STATUS.CMD_ERROR after PASS while capturing is 0x0, expected 0x1``
   * - PREDICT while busy
     - PREDICT never refused
     - ``STATUS.CMD_ERROR after PREDICT while busy is 0x0, expected 0x1``
   * - PREDICT while capturing
     - PREDICT refused while CAPTURING
     - ``STATUS.CMD_ERROR after PREDICT while capturing is 0x1, expected 0x0``
   * - power read during a pass
     - the dump bank cleared at the first sample of a pass
     - ``pass_gps channel 1 power 0 read in pass 1 is 0x0, expected 0x451f``
   * - traffic during START
     - the orbit memory writes whenever the host has a write waiting
     - ``engine input word 82 read while the engine runs is
       0x70003dd2abf7d7e, expected 0xe545092fd64ee56`` (the PREDICT traffic
       of ``memory`` passes on this copy)
   * - ARM_CAPTURE after an h reset in a pass
     - the bench waits 8 clk_h cycles instead of 2,048
     - ``pass_gps pass 0 channel 0 power 0 is 0x873f, expected 0x37bd``

Results
~~~~~~~

Run mutants-43f4740 is ``signoff run signoff/crepe_hse.toml --only
design,bench,mutants,coverage -j 4`` on the working tree with these bench
changes:

.. code-block:: text

   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 700 s
   all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
   control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (frozen RTL, earlier bench)
     - After (mutants-43f4740)
   * - mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 17 of 20
     - 17 of 20
   * - lines
     - 98.641 % (2,105 of 2,134)
     - 98.641 % (2,105 of 2,134)
   * - branches
     - 97.319 % (980 of 1,007)
     - 97.319 % (980 of 1,007)
   * - 12 runs, wall time added up
     - 18.7 s
     - 17.8 s
   * - ``bench_pass_cycles``, ``bench_iteration_cycles``
     - 4,096, 8,496
     - 4,096, 8,496

The draw and the survivors did not change, as expected for mutants that
change no output. The new checks reach no new line or branch. The 69 s of
the bench check include the build on a loaded machine, while the runs add up
to 17.8 s. The gate-level runs were not run with the new checks.
