Crepe-HSE specification
=======================

Crepe-HSE is the hot-start engine of a low-power GNSS receiver. It keeps a
4 ms snapshot of the front end's samples, predicts the code phase and Doppler
of each visible satellite from stored orbit polynomials and the last fix,
verifies each prediction by correlating it against the snapshot, and refines
position, clock bias and coarse time by least squares until the fix converges.
The block is one flat level, ``crepe_hse``, in ASAP7 at SS (0.63 V, 100 C),
with eight correlator channels (``NUM_CHANNELS`` = 8) and nine SRAMs. You find
its ports and registers, and what the host sees of each operation, in the
Crepe-HSE interface.

Normal operation
----------------

You load the orbit polynomials and the last fix through the indirect memory
window, arm a capture, and the ingest unit fills the snapshot with 1,024
sample words. You then write START. The sequencer runs the common-offset
search (unless CTRL.SKIP_SEARCH is set) and then iterations. In each
iteration the satellites of the visibility list are taken in groups of
``NUM_CHANNELS``. For each group the predictor computes every channel's start
state and the satellite's geometry row, a pass replays the snapshot through
all channels, and the solver reads the tap powers of the pass, verifies the
peak of each channel and adds the verified satellites to the normal
equations. After the last group of an iteration the solver solves the normal
equations by Cholesky and updates the working fix. The engine stops with
success when the update is below CONV_LIMIT, or with a failure code.

Passes run back to back. While pass *g* runs, the predictor prepares group
*g+1* and the solver takes in the dump of pass *g-1*. A pass takes 4,096 core
cycles, so the predictor and the solver each have 2,048 clk_h cycles per
group.

The block is specified at ``NUM_CHANNELS`` = 8, and every implementation and
sign-off run uses that count. The RTL accepts 1 to 16 channels. The limit of
16 comes from the channel number, which is four bits wide in the register
addresses and inside the block, and from the geometry buffer, which holds 16
rows. No elaboration check refuses a larger count, which elaborates but does
not work. The table gives the interval at which PASS_COUNT advances within
an iteration, in core cycles, for a START with 96 visible satellites,
SKIP_SEARCH, MAX_ITER 1 and THRESHOLD 0.

.. list-table::
   :header-rows: 1

   * - ``NUM_CHANNELS``
     - Pass interval
   * - 8
     - 4,096
   * - 16
     - up to about 4,960 (4,188 with THRESHOLD above every power)
   * - 1 to 7, 9 to 15
     - not measured

At 16 a group takes longer to predict or to take in than a pass lasts, so
the interval depends on how many channels verify.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Content
   * - Clock generator
     - ``crepe_clkgen``
     - root
     - clock mux, phase counter, core, half-rate and quarter-rate gates,
       core reset sequencing
   * - Reset synchronizers
     - ``crepe_reset_sync``
     - own domain
     - one per domain
   * - Core reset copies
     - ``crepe_reset_copy``
     - clk_core
     - 12 copies, one for each channel, the snapshot, pass control, the host
       interface and the ingest
   * - Ingest
     - ``crepe_ingest``
     - clk_q
     - ``smp_`` handshake, word register, capture word count
   * - Snapshot
     - ``crepe_snapshot``
     - clk_core
     - four 256x64 SRAMs, capture write, replay read and broadcast
   * - Pass control
     - ``crepe_pass_ctrl``
     - clk_core
     - pass timing, shadow register writes, dump reads, pass-done
   * - Correlator channel
     - ``crepe_channel``
     - clk_core
     - Gold code (``crepe_gold``), code and carrier NCOs, 8 taps in I and Q,
       squarer, tap powers, dump bank
   * - Orbit memory
     - ``crepe_orbit_mem``
     - clk_q
     - four 256x64 orbit SRAMs, one 128x64 fix SRAM, arbiter
   * - Predictor
     - ``crepe_predictor``
     - clk_h
     - polynomial evaluation, range, line of sight, code phase, Doppler,
       Gold-code jump-ahead
   * - Solver
     - ``crepe_solver``
     - clk_h
     - peak search, verification, normal equations, Cholesky
   * - Sequencer
     - ``crepe_seq``
     - clk_h
     - offset search, iterations, convergence test, status
   * - Host interface
     - ``crepe_axi_regs``
     - clk_h
     - AXI4-Lite slave, registers, memory window, channel window, interrupt
   * - Wrappers
     - ``crepe_sram_256x64``, ``crepe_sram_128x64``, ``crepe_clock_gate``
     -
     - ``fakeram_256x64``, ``fakeram7_128x64``, ``ICGx1_ASAP7_75t_R``

Every control register (state machines, counters, valid flags and the
registers that drive ports) has a synchronous, active-high reset from its
domain's reset synchronizer, or in the core domain from a copy of the core
logic reset. Datapath registers that are written before they are read, such
as a channel's code and carrier registers and its sample buffer, have none. Only the
synchronizers' first two stages have an asynchronous reset.

Arithmetic of a channel
-----------------------

The sample word is given in the Crepe-HSE interface (section Sample ingest).
A replay cycle carries four samples, ``j = 0..3``, from bits ``4j+3:4j`` of a
16-bit quarter word, quarter 0 first. Each sample's I and Q take the values
-3, -1, +1 and +3.

The shadow registers are written during a pass and committed at the first
sample of the next pass.

.. list-table::
   :header-rows: 1

   * - Word
     - Field
     - Meaning
   * - 0
     - ``code_frac[31:0]``
     - fraction of a chip at the pass's first sample, units of 2^-32 chip
   * - 1
     - ``code_inc[31:0]``
     - chips per sample, units of 2^-32 chip
   * - 2
     - ``car_inc[31:0]``
     - carrier cycles per sample, signed, units of 2^-32 cycle
   * - 3
     - ``enable`` (bit 31), ``system`` (bit 30), ``slot[6:0]`` (bits 22:16),
       ``k0[10:0]`` (bits 10:0)
     - channel on, 0 GPS L1 C/A or 1 BeiDou B1I, orbit slot, chip index of
       the first history chip
   * - 4
     - ``g2[10:0]`` (bits 26:16), ``g1[10:0]`` (bits 10:0)
     - generator states at chip ``k0 + 8``
   * - 5
     - ``g2_init[10:0]`` (bits 26:16), ``hist[7:0]`` (bits 7:0)
     - the G2 state at chip 0, chips ``k0`` to ``k0 + 7`` (bit ``i`` is chip
       ``k0 + i``)

Bits that the table does not name read 0 and ignore writes. For GPS, bit 10
of ``g1``, ``g2`` and ``g2_init`` is ignored. The code length ``L`` is 1,023
for GPS and 2,046 for BeiDou. The G1 state at chip 0 is all ones (GPS, 10
bits) or ``01010101010`` (BeiDou, 11 bits, stage 1 in bit 0).

Gold generator. Both systems use Fibonacci registers with stage 1 in bit 0
and the output taken from the last stage (bit 9 for GPS, bit 10 for BeiDou).
One step shifts every stage up by one and loads stage 1 with the feedback.

.. list-table::
   :header-rows: 1

   * - System
     - G1 feedback (stages)
     - G2 feedback (stages)
   * - GPS
     - 3, 10
     - 2, 3, 6, 8, 9, 10
   * - BeiDou
     - 1, 7, 8, 9, 10, 11
     - 1, 2, 3, 4, 5, 8, 9, 11

The chip is ``G1 output XOR G2 output``, 1 meaning -1 in the correlation and
0 meaning +1. A PRN is selected only by ``g2_init``, which the host computes
from the PRN's G2 delay or phase selection and stores in the orbit slot. The
generator counts its chip index, and when a step leaves chip ``L - 1`` it
loads the chip-0 states instead of stepping. This truncates the BeiDou code
to 2,046 chips.

Code NCO. The channel keeps ``frac`` (32 bits) and the history ``hist[7:0]``
of chips ``k .. k+7``. In each replay cycle, with ``inc = code_inc``:

* ``u_j = frac + j * inc`` (34 bits) for ``j = 0..3``
* tap ``m`` (``m = 0..7``, offset ``(2m - 7) / 4`` chips) of sample ``j``
  uses history bit ``floor((u_j[33:30] + 2m - 7) / 4) + 2``
* ``s = frac + 4 * inc`` (34 bits), ``frac <= s[31:0]``, and the history
  advances by ``a = s[33:32]`` chips (0 to 3), so ``hist`` shifts down by
  ``a`` and takes ``a`` new chips from the generator at the top

Carrier NCO. The channel keeps ``phase`` (32 bits, 0 at commit). Sample ``j``
uses ``t_j = (phase[31:16] + j * car_inc[31:16])[15:13]`` (16-bit
arithmetic), and ``phase <= phase + 4 * car_inc`` each cycle. Wipe-off uses
the eight-entry table ``cos = 2, 1, -1, -2, -2, -1, 1, 2`` and
``sin = 1, 2, 2, 1, -1, -2, -2, -1`` indexed by ``t_j``. It gives
``I' = I cos + Q sin`` and ``Q' = Q cos - I sin``, each in -12 to 12.

Taps. For each tap ``m`` the cycle's sum over ``j`` of ``chip * I'`` and
``chip * Q'`` is added into the coherent sums ``sum_i[m]`` and ``sum_q[m]``
(18 bits, signed, saturating).

Epochs. The prompt chip index is ``k + 2`` (mod ``L``). A cycle in which the
prompt index passes from ``L - 1`` to 0 closes the fragment. The sums
including that cycle are moved to the squarer buffer, and the sums restart at
0. The last cycle of a pass also closes the fragment. A fragment shorter than
32 cycles is dropped, so the buffer is always free when a fragment closes.

Squarer. One squarer per channel takes the 16 buffered sums in order, tap 0
I, tap 0 Q, tap 1 I, and so on, one a cycle, and adds
``(sum_i^2 + sum_q^2) >> 6`` into ``power[m]`` (32 bits, saturating). The
pass's powers are copied into the dump bank when the squarer has finished
the pass's last fragment, and ``power`` then restarts at 0. The dump bank
holds the eight powers of the last finished pass. A channel with ``enable``
at 0 dumps zero powers.

Pass control starts a pass in the core cycle after the previous one when the
sequencer has requested it. Otherwise the channels stop. Pass-done is
signalled once every channel has copied its dump bank.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - clk_core, ungated root
     - ``clk_in`` through the clock mux
     - 941.18 ps
     - core reset synchronizer, phase counter, settle count,
       ``core_enable``
   * - clk_core
     - the root through the core gate
     - 941.18 ps
     - core logic reset, core reset copies, snapshot, pass control,
       channels
   * - clk_h
     - half-rate gate
     - 1,882.35 ps
     - clk_h reset synchronizer, host interface, sequencer, predictor, solver
   * - clk_q
     - quarter-rate gate
     - 3,764.71 ps
     - clk_q reset synchronizer, ingest, orbit memory
   * - scan_clk
     - ``scan_clk`` through the clock mux
     - 10 ns
     - every register in scan shift

The clock mux selects ``scan_clk`` when ``scan_mode`` is 1. Its output is the
root. The registers on the root belong to clk_core in the SDC, but they are
clocked ahead of the core gate and run whenever ``clk_in`` does. The phase
counter ``phase[1:0]`` counts 0, 1, 2, 3 and is held at 0 while ``rst_core``
is 1. Each gate latches its enable while the root is low.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Rising edges
   * - core
     - ``core_enable``
     - every root edge that follows one on which ``core_enable`` was loaded
       with 1
   * - half-rate
     - ``phase[0] == 1``
     - root edges after which ``phase`` is 0 or 2
   * - quarter-rate
     - ``phase == 3``
     - root edges after which ``phase`` is 0

Every clk_q edge is therefore also a clk_h edge and a clk_core edge. In the
SDC, clk_h and clk_q are generated clocks on the gate outputs with
``-edges {1 2 5}`` and ``-edges {1 2 9}``. The forwarded clocks ``clk_h_out``
and ``clk_q_out`` are driven from the gate outputs.

``core_enable`` is a register on the root that is loaded on every root edge
with ``core_wake | core_busy | rst_core | rst_core_logic``. ``core_wake`` is
the OR of the levels with which the slower domains call the core domain:

* ``seq_busy``, the sequencer's BUSY (clk_h),
* ``host_channel_pending``, set by the host interface from the clk_h edge on
  which it decodes a channel word access until the access is done, and for
  four more clk_h cycles after a write (clk_h),
* ``capturing``, set by the ingest from the clk_q edge that takes an arm
  until the 1,024th word (clk_q).

``core_busy`` is 1 while pass control has work in flight, which is a queued
or running pass, a dump, a shadow write or a channel read. A term that rises
on a root edge sets ``core_enable`` on the next one, and the core gate passes
the edge after that. A unit that calls the core domain must therefore raise
its term at least two root edges before it sends its first event. The host
interface sends a channel word access to pass control no earlier than three
clk_h cycles after ``host_channel_pending`` rises, the sequencer sends a PASS
command's request four clk_h cycles after BUSY rises, and the ingest sends its
first word one clk_q cycle after ``capturing`` rises at the earliest.

After the core synchronizer releases, the divided clocks restart on the second
root rising edge. ``phase`` goes from 0 to 1 on the first, and clk_h rises on
the second. clk_q first rises on the fourth.

Transfers between clocks
~~~~~~~~~~~~~~~~~~~~~~~~

Every transfer between clk_core, clk_h and clk_q is register to register, is
timed with one core period of setup, and uses the phase to decide when the
receiving domain samples.

.. list-table::
   :header-rows: 1

   * - Direction
     - Source register updates
     - Destination takes an event
   * - core to h
     - only when ``phase[0] == 1`` (at an h edge)
     - every h edge
   * - h to core
     - every h edge
     - only in core cycles with ``phase[0] == 0``
   * - core to q
     - only when ``phase == 3``
     - every q edge
   * - q to core
     - every q edge
     - only in core cycles with ``phase == 0``
   * - h to q
     - only in h cycles with ``q_last == 1``
     - every q edge
   * - q to h
     - every q edge
     - only in h cycles with ``q_last == 0``

``q_last`` is an h-domain register, loaded at every h edge with
``phase == 1``. It is 1 in the h cycle that ends at a q edge. Each h unit that
talks to the q domain keeps its own copy. An event from a faster to a slower
clock is held for one cycle of the slower clock, from one of its edges to the
next. An event from a slower to a faster clock is one cycle of the slower
clock long, and the faster domain acts on it only in its first cycle after
the slower edge. The destination thus sees every event exactly once. Data
that goes with an event is launched from the same edge and held as long. The
reports of the Resets section below, and the core reset copies that the host
interface and the ingest read, are levels and not events, so the table does
not apply to them.

Resets
------

Each domain has a reset port, asserted asynchronously and released through
``crepe_reset_sync``. The synchronizer has two flip-flops with an
asynchronous reset, released synchronously, and then one plain flip-flop whose
output is the domain's synchronous reset (``rst_core``, ``rst_h``,
``rst_q``). Assertion therefore reaches the functional logic synchronously as
well, and a reset never reaches a register's data input within its setup
window. The core synchronizer is clocked by the root, and the clk_h and clk_q
synchronizers by their own clocks. The second stage's inverted output
(``block_h``, ``block_q``) is asserted at once and gates the host and ingest
ports. The domain reset register is also the report that other domains read,
and a domain ignores events from a domain whose report is 1. In scan mode the
asynchronous resets are held off.

An edge counts for an assertion only if the port fell at least the second
stage's clear-to-output delay plus the third stage's setup time before it. On
an edge closer to the fall the third stage can still sample the second
stage's old value, and the domain reset would be set one clock edge later. A
domain reset is set on the first counted edge of its own clock after the
synchronizer's asynchronous input falls, and it falls on the third edge of
its own clock after that input rises, so every register of the domain takes
at least two edges in reset.

You must hold each reset port low for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - Port
     - Asynchronous input of the synchronizer
     - Minimum length
   * - ``rst_core_n``
     - ``rst_core_n``
     - 5 clk_in cycles
   * - ``rst_h_n``
     - ``rst_h_n`` and ``rst_core_n``
     - 4 clk_in cycles
   * - ``rst_q_n``
     - ``rst_q_n`` and ``rst_core_n``
     - 8 clk_in cycles

A minimum length is the number of counted rising ``clk_in`` edges on which
the port must be low, for the worst alignment of the assertion and with the
core gate off. The port must stay low until the reset has reached every
register that it clears and each of them has taken one clock edge in reset.
The lengths follow from the stages between the port and the registers, with
the counted edges numbered from 1.

* For ``rst_h_n``, ``rst_h`` is set on the first clk_h edge, at the latest
  the 2nd ``clk_in`` edge, and the clk_h registers take their first reset
  edge on the next clk_h edge, the 4th.
* For ``rst_q_n``, ``rst_q`` is set on the first clk_q edge, at the latest
  the 4th, and the clk_q registers take their first reset edge on the 8th.
* For ``rst_core_n``, ``rst_core`` is set on the 1st edge and ``core_enable``
  on the 2nd. The 3rd edge is the first that the core gate passes, and it
  sets ``rst_core_logic``. The 4th sets the copies of the core logic reset,
  and the core registers take their first reset edge on the 5th.

The clk_h and clk_q domains do not count toward the length of ``rst_core_n``,
because the core reset stops their clocks. They are cleared in the release
sequence below.

Core reset
~~~~~~~~~~

``rst_core_n`` resets the whole block. ``rst_core`` is set on the first
counted edge, and the phase counter is held at 0 from the second, so clk_h,
clk_q and the forwarded clocks stop low.

The core logic reset ``rst_core_logic`` is a clk_core register in the clock
generator, a leaf of the core tree. It is set on the first core edge after
``rst_core`` rises. It drives the core gate's enable register
``core_enable`` and 12 copies (``crepe_reset_copy``), one for each of the
eight channels, the snapshot, pass control, the host interface and the
ingest. Each copy is one clk_core register, placed with the registers of its
unit. Each channel, the snapshot and pass control take their reset from their
own copy, and the host interface and the ingest read theirs as a report. Every
copy is one register deep, so all core registers enter and leave reset on the
same edge, and the large fanout of the reset is driven from beside each unit
instead of from the centre of the block. Synthesis must keep the copy module
as a level of hierarchy, because flattening merges the copies into one
register.

``rst_core`` and ``rst_core_logic`` are terms of ``core_enable``, so the core
gate passes every root edge from the second after ``rst_core`` rises to the
first after ``rst_core_logic`` falls. In every unit of the core domain a
register group that has both a reset and an enable has the reset in its
enable. The clock gate that synthesis gives the group then opens in reset,
and the group takes every reset edge that the core gate passes.

The host interface (clk_h) and the ingest (clk_q) read their own copy as the
report that the core domain is in reset. A copy rises only while clk_h and
clk_q are stopped, and it falls on the root edge after ``rst_core_logic``,
after which ``phase`` can have any value (2 in the release below). The path
from each copy is still timed with one core period. The host interface takes
no channel word access to pass control while its copy is 1. The ingest reads
its copy only when ``rst_q`` cuts a capture short. With the copy at 1 the
reset is a block reset, and CAPTURE_ERROR is cleared instead of set. The
ingest takes no arm and no word while its copy is 1, because the host
interface sends an arm only while it is out of reset itself and only on a
clk_q edge after ``rst_q`` has fallen, and the ingest takes the arm one clk_q
edge later.

On the first two counted edges of the assertion clk_h always takes one edge,
but clk_q takes one only when ``phase`` is 2 or 3 before the first of them.
Otherwise ``rst_q`` keeps its value from before the reset, usually 0, and the
first clk_q edge after the release (the 7th) clocks the clk_q registers once
more from the state in which they stopped. ``rst_h`` is 1 on that edge, set
by the clk_h edge in the assertion or by the 5th edge at the latest. The
orbit memory therefore serves no request, and ``block_q`` keeps
``smp_ready`` at 0, so the ingest takes neither a word nor an arm. A memory
window write that the orbit memory served before its clock stopped is done,
and one that was still waiting is lost. The core registers likewise take one
functional edge after the divided clocks have stopped, with ``phase`` at 0
(the 4th edge with the core gate off, the 3rd with it on). They can take a
clk_q event a second time on it. The only lasting effect is a repeated
snapshot SRAM write, which does no harm because the reset clears
SNAPSHOT_VALID.

When ``rst_core`` falls, the phase counter restarts, and the settle count
starts to count root edges. The reports may hold stale or power-up values
until both divided domains have taken their reset edges, so
``rst_core_logic`` reads them only once the count has reached 16. It falls on
the later of the 20th edge, which the core gate passes, and the edge after
the later report falls, with the edges counted from the release as below.
The copies fall on the next root edge, which the core gate always passes
because ``core_enable`` includes ``rst_core_logic`` delayed by one edge. The
core registers take their first edge out of reset one edge later if the core
gate is on. When ``rst_core_n`` rises between two ``clk_in`` edges, and
``rst_h_n`` and ``rst_q_n`` rise no later, the release takes these rising
``clk_in`` edges, counted from the release.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 3
     - ``rst_core`` falls
   * - 5
     - clk_h first rises
   * - 7
     - clk_q first rises
   * - 9
     - ``rst_h`` falls
   * - 15
     - ``rst_q`` falls
   * - 19
     - the settle count reaches 16
   * - 20
     - ``rst_core_logic`` falls
   * - 21
     - the copies fall, last edge of the core registers in reset
   * - 22
     - first edge of the core registers out of reset, if the core gate is on
   * - 23
     - the host interface and the ingest read their copies at 0
   * - 27
     - earliest channel window request from the host interface to pass
       control

A later release of ``rst_h_n`` or ``rst_q_n`` delays only its own report,
which falls on the third edge of its own clock after the port rises. When
``rst_h_n`` rises after the 15th edge, or ``rst_q_n`` after the 11th, the
report falls after the 19th edge and the fall of ``rst_core_logic`` follows
it by one edge. For example, ``rst_h_n`` rising between the 15th and the 16th
edge makes ``rst_h`` fall on the 21st, ``rst_core_logic`` on the 22nd and the
copies on the 23rd, and the host interface reads its copy at 0 on the 25th.

Divided domain resets
~~~~~~~~~~~~~~~~~~~~~

``rst_h_n`` alone resets the host interface, sequencer, predictor and solver.
The dividers keep running. A pass in progress is replayed by the core domain
to its end, up to 4,096 core cycles after the reset, and its tap powers are
dumped without a pass-done report. The host interface holds an ARM_CAPTURE
until that replay has ended (section Release 1.2 functional ECO). The orbit
memory drops the h domain's requests. The AXI ports are blocked from the
assertion on. A capture in progress runs on, and the Crepe-HSE interface
(section Resets) states when its end sets SNAPSHOT_VALID.

``rst_q_n`` alone resets the ingest unit and the orbit memory. A capture in
progress is aborted (STATUS.CAPTURE_ERROR is set in the h domain). Requests
from the h domain that were waiting for the orbit memory are answered with
zero data and an error flag while it is in reset. The predictor and the
solver then end their operation with a failure, except the solver's finish,
which repeats the access until it succeeds (Solver, section Memory errors).
What happens to an ARM_CAPTURE on its way to the ingest is stated in the
Crepe-HSE interface (section Resets).

Floorplan
---------

Size
~~~~

The block has eight correlator channels. The specification planned 12 and
accepted 8 to 16 once a trial synthesis had been made. That synthesis showed
about 16,000 placed cells a channel, and eight was the count nearest the
first size estimate (run record Trial synthesis and channel count, section
Estimate and choice). The first planned size, about 50,000 placed cells, was
an estimate made before any synthesis. At RTL freeze the planned size was
corrected to the size measured in the frozen synthesis (run frz-42c7728),
154,703 logic cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flip-flops
     - Logic cells
   * - correlator channels, each with its Gold generator
     - ``g_chan[0]`` to ``g_chan[7]``
     - 114,904
     - 15,192
     - 107,538
   * - predictor, with two dividers, square root and multiplier
     - ``u_predictor``
     - 20,954
     - 2,248
     - 19,471
   * - solver, with divider, square root and multiplier
     - ``u_solver``
     - 21,008
     - 1,542
     - 19,367
   * - host interface
     - ``u_axi_regs``
     - 3,282
     - 520
     - 2,723
   * - sequencer
     - ``u_seq``
     - 1,881
     - 232
     - 1,714
   * - orbit memory
     - ``u_orbit_mem``
     - 1,891
     - 206
     - 1,542
   * - snapshot
     - ``u_snapshot``
     - 1,098
     - 205
     - 1,027
   * - pass control
     - ``u_pass_ctrl``
     - 1,130
     - 213
     - 1,020
   * - ingest
     - ``u_ingest``
     - 238
     - 89
     - 235
   * - clock generator, reset synchronizers and top level
     - ``u_clkgen``, ``u_rst_h``, ``u_rst_q``, ``crepe_hse``
     - 78
     - 18
     - 66
   * - whole block
     -
     - 166,464
     - 20,465
     - 154,703

The cells column counts every kit cell of the unit in the hierarchical
synthesized netlist, and the logic cells leave out its buffers and tie cells.
The nine SRAMs are counted in neither, and the clock gates of their wrappers
are counted with the snapshot and the orbit memory. The channels hold about
70% of the logic cells, 13,252 to 13,503 each (14,120 to 14,437 cells).

The sign-off size check counts logic cells in the same way, in the
synthesized netlist, and does not see the taps, fill and buffers that
placement and repair add later. Its limit is 465,000 logic cells, 1.5 times
the specification's setting of 310,000 cells, which is about twice the
planned size.

Outline
~~~~~~~

The outline was fixed at RTL freeze and does not change with the netlist. It
was sized from the frozen synthesis, whose 21,872 um2 of standard cells (each
flop at its scan flop's area), 5,979 um2 of SRAMs (eight 16.72 x 42 um and one
16.72 x 21.6 um) and 266 um2 of taps add up to 28,117 um2. At the starting
utilization of 56% they need 50,209 um2 of core. A 1.4:1 landscape rectangle
of that area is 265.1 x 189.4 um. Its height is rounded up to 702 rows of
0.27 um (189.540 um), and its width is 1.4 times that height, 4,914 sites of
0.054 um (265.356 um). A 1.08 um margin on every side gives the die.

.. list-table::
   :header-rows: 1

   * - Box
     - Lower left (um)
     - Upper right (um)
     - Size (um)
     - Area (um2)
   * - die
     - (0, 0)
     - (267.516, 191.700)
     - 267.516 x 191.700
     - 51,283
   * - core
     - (1.080, 1.080)
     - (266.436, 190.620)
     - 265.356 x 189.540
     - 50,296

The die area is the specification's die-area goal. The floorplan step draws
this outline for every netlist and prints the starting utilization that
results (standard cells, SRAMs and taps over the core).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Starting utilization
   * - frozen synthesis (run frz-42c7728)
     - 55.9% (28,117 um2 over 50,296 um2)
   * - frozen RTL with the reset copies (run pass4b)
     - 56.0%

Placement
~~~~~~~~~

The flow's own scripts place the SRAMs, the pins and the clock generator.
The units are left to the placer, which puts them along their connections.

.. list-table::
   :header-rows: 1

   * - Object
     - Place
     - Reason
   * - snapshot SRAMs ``u_snapshot/u_ram0`` to ``u_ram3``
     - north edge, centre, two facing pairs (MY and R0), flush with the core
       edge
     - the ``smp_`` pins are above them, and the replay fans out south into
       the channels
   * - orbit and fix SRAMs
     - south-west corner, facing pairs, flush with the south edge, pins
       toward the predictor
     - they serve the predictor, the solver and the host
   * - ``smp_`` ports and ``clk_q_out``
     - north edge, above the snapshot bank
     - the front end is to the north
   * - every other port
     - west edge, above the SRAMs on that edge
     - the control fabric is to the west
   * - channels
     - the east and centre of the core, below the snapshot bank
     - each takes its samples from the broadcast register of its row
   * - host interface, sequencer, solver, predictor
     - west half, between their pins and the channel array
     - the AXI pins are on the west edge
   * - clock generator
     - core centre
     - the three gates start their trees at one point

Each channel is placed as two parts, and in some channels the parts lie far
apart. A scratch script, not committed, split each channel's cells into the
two groups nearest to two centres on pass8's placement (release 1.1 reran
placement and got the same database). The parts' centres are 51 to 169 um
apart, over 100 um in channels 1, 2, 3 and 6. In six channels one part holds
the sample buffer, the input registers, the tap products and the coherent
sums, and shares the broadcast sample and read address nets with the
snapshot bank and with the same part of the other channels. The other part
holds the code and carrier registers with their shadows, the carrier phase,
the squarer and the dump bank, and shares the register-write and read-out
nets with the pass controller. In channel 3 the code and carrier registers
sit with the sample part, and in channel 7 they are divided between the
parts. Only 55 to 215 nets join a channel's two parts, against about 14,000
inside the channel, so the placer draws each part toward its own neighbours
and they separate. The joining nets have 2.1 to 5.2 mm of half-perimeter
wire per channel, 30 mm in all, 4.6% of the block's 655 mm (nets of over 200
pins left out), and 1 to 8 of them per channel are gated clock nets. Whether
keeping a channel together with placement guides would save wire, clock
clusters or hold buffers has not been tried, since it needs a new placement.
This stays open.

The pin channels between facing SRAMs are 10.8 um wide, room for about five
hold buffers per input on each side. The macros are never rotated, because
their pins are on one side edge in M4 and they block M1 to M4.

Power
~~~~~

The grid has M1 and M2 followpin rails and M5 and M6 straps over the whole
core. The M5 straps also reach the SRAMs' M4 supply pins. Sparse M7 straps
join M6 to the M8 and M9 mesh, because M6 and M8 run in the same direction
and a direct stack left the supply disconnected. The block's supply pins are
on M9. Signals and clocks use M2 to M7.

The IR-drop analysis charges each SRAM with the specification's stated power,
2.0 mW for a snapshot SRAM and 0.6 mW for an orbit or fix SRAM. The power
check already counts each SRAM's own Liberty power in the workload, so only
the rest is added as ``macro_mw``. The Liberty power below is from the
workload run of pass3 at the typical corner (``power/instances.tsv``).

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Liberty power in the workload
     - ``macro_mw``
   * - ``fakeram_256x64``
     - four snapshot SRAMs, four orbit SRAMs
     - 0.2357 to 0.2360 mW (snapshot), 0.129 to 0.160 mW (orbit)
     - 2.0 - 0.2357 = 1.764 mW
   * - ``fakeram7_128x64``
     - the fix SRAM
     - 0.1547 mW
     - 0.6 - 0.1547 = 0.445 mW

The orbit SRAMs are the same macro as the snapshot SRAMs and take its
figure, so each of them is charged about 1.9 mW against the 0.6 mW stated.
This overstates their load on purpose, because ``macro_mw`` is set per macro
and not per instance. With these figures run power3-dc60250 found 44.1 mW in
the workload and a static drop of 0.83% (5.8 mV) on the pass3 database,
against the specification's 3% per rail. The SRAM power rests on typical-only
views, so it is an estimate.

Scan
~~~~

Every functional flop is an SDFH scan flop. Eight chains are stitched after
global placement, ordered by location within each clock domain and cut into
equal lengths (2,560 or 2,561 flops in run pass4b). A DLLx1 lockup latch,
clocked by the earlier domain, sits at each change of domain. The reset
synchronizers' asynchronous first two stages are left out of the chains.
SDFH has only an inverting output, so the inversion parity of each chain is
written with the chain order for the scan shift simulation.

Clock trees
-----------

Structure
~~~~~~~~~

Every clock is built from the same levels below its divider gate, so clk_h
and clk_q track clk_core at both corners instead of being padded to match
it. No tree hangs below a leaf driver. Each register is driven by an enable
gate or a leaf buffer, each SRAM by its own gate, and everything above the
leaves is a buffer tree that spans the core in a fixed pattern. The few
registers on the ungated root have a buffer of their own beside the mux.

Every cell on a clock path is an SLVT cell: the pin buffers, the clock mux,
the divider gates, every tree level, the leaf drivers, and the chains of
the root registers and the forwarded clocks. At SS the SLVT buffers, enable
gates and mux are 15% to 20% faster than their LVT twins at the trees' slews
and loads, and cell delay is about 82% of the latest clock arrival at SS
(section Insertion budget). The tree adds about 2,000 SLVT cells, about 1.3%
of the cells, to a share that the specification caps at 25%. The
specification sets no power limit. Sign-off's power check of release 1.1
gives 41.93 mW in the workload at TT, against 40.99 mW for pass8's tree of
LVT and RVT cells: leakage rose from 1.57 to 1.63 mW whether the clocks run
or not, and the clock network's power from 5.83 to 6.81 mW (SRAM power is an
estimate in both). All three clocks use the one threshold, so the divided
trees still track the core tree at both corners. This is the fourth tree
design; the designs tried are listed in section Tree designs.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell as built
     - Fanout limit
     - Span
   * - pin buffer of ``clk_in`` and of ``scan_clk``
     - BUFx16f
     - the trunk to the mux
     - about 133 um from the west edge to the centre
   * - clock mux and divider gates
     - AO22x2, three ICGx4
     - one gate for each clock
     - side by side at the core centre, fixed before placement
   * - top driver
     - BUFx24
     - four H1 buffers
     - beside its divider gate
   * - H1
     - BUFx24
     - four H2 buffers
     - centre of a quarter of the core
   * - H2
     - BUFx24
     - the region buffers of its sixteenth
     - centre of a sixteenth of the core
   * - region
     - BUFx16f
     - 12 leaf drivers
     - 40 um, at the group's centroid
   * - leaf, copy of an enable gate
     - ICGx3, or ICGx2 for 8 registers or fewer
     - 16 registers
     - 30 um, at the cluster's centroid
   * - leaf buffer for ungated registers
     - BUFx8
     - 16 registers
     - 30 um, at the cluster's centroid
   * - SRAM gate
     - ICGx4
     - one SRAM
     - where placement puts it
   * - root registers
     - BUFx8 behind a chain of BUFx4
     - the 11 root registers and one scan lockup latch
     - beside the mux

All cells in the table are SLVT cells.

The span of a group is the width plus the height of the box around its
pins, and a group of four or fewer may reach twice the span. Until the
fourth design such a group was kept at any span, and one copy of an enable
gate drove 4 registers of channel 6 spread over 155 um, 9 ps after every
other core register on the global-route estimate. The cells are those
that the clock stage places. The sizing step below changes them.

The clock stage splits the registers of each enable gate into clusters and
copies the gate once for each cluster, with the same enable and test enable,
at the cluster's centroid. Each copy drives its cluster directly. Registers
that hang directly on a divider gate get a leaf buffer for each cluster
instead. An SRAM's gate drives its SRAM alone and stays one leaf. Run pass4b
had about 1,650 leaf drivers over the three clocks.

Above the leaves, each divider gate drives a top driver beside it. The top
driver feeds one H1 buffer at the centre of each quarter of the core that has
leaves, and each H1 buffer feeds one H2 buffer at the centre of each quarter
of its quarter that has leaves. Every path thus crosses the same wire lengths
down to the sixteenth that it serves. Inside a sixteenth the leaves are
grouped, and each group gets a region buffer at its centroid.

The registers on the ungated root (the core reset synchronizer, the phase
counter, the settle count and ``core_enable``) share one buffer beside the
mux. The phase counter is read in every domain, so its clock must arrive
with the rest. A chain of delay buffers ahead of that buffer brings the root
registers to the mean arrival of the core tree. The tree stage computes its
length on the placement estimate from the delay of one buffer and corrects
it once (11 buffers in pass8). That estimate reads the tree's long wires
slower than extraction does, while the chain is nearly all cell delay, so
in pass8 the 12 root sinks landed 17.5 ps late on the estimate and about
37 ps after every other core register on the extracted wires (431.5 ps
against 393.2 ps at SS), and clk_core's skew was 88.9 ps instead of about
51 ps. The ECO stage's design step, on the extracted wires at SS, therefore
takes buffers off the end of the chain, or adds them, until the root
registers' mean arrival is within half a buffer's delay of the mean of the
other core registers; its hold step reports both means at FF. On pass8's
final database that took 2 buffers off and moved the root registers from
430.5 ps to 379.2 ps against a mean of 372.3 ps. ``rst_core_logic`` is a
leaf of the core tree and needs no delay.

Every tree cell below the top driver is then sized from the mean arrival at
the registers below it, toward the mean of all three clocks. The sizing runs
one level at a time from H1 down to the leaf drivers, and then once more over
the region and leaf levels. A branch that arrives late gets a stronger cell
and an early one a weaker cell, by up to three sizes at a time. The SRAM
gates are sized with their SRAMs.

A cell is made weaker only while its loads see under 45 ps at SS, and a last
pass makes every cell stronger whose loads see more than 75 ps. The kit's
limit for clock pin slew is 60 ps at TT, and a clock pin's slew at TT is
about 0.67 times its slew at SS, so 75 ps at SS leaves about 10 ps for the
routed wires. Without these two rules the sizing left 354 enable gates at
ICGx1 with up to 16 registers each, and run pass5 missed the limit on 1,671
clock pins.

The forwarded clocks are taken from the divider gate outputs, beside the top
drivers, and driven to their pins through a chain of BUFx4 buffers, one every
30 um. Delay buffers at the start of the chain bring the arrival at the pin to
the mean arrival of the domain's registers, so the fabric's and the front
end's interface registers see the clock that the block's own registers see.

Every clock net is routed on M5 to M7. The ``clk_in`` trunk and the nets of
the top, H1 and H2 levels have a non-default rule of double spacing
(0.048 um) to keep coupling off the long nets. Wider wires are not used,
because M5 to M7 allow only the widths of their width tables and only
rectangles, and the double-width nets of run pass4b left 18 violations at
their jogs. With M4 allowed as well, the trees' mean arrival was 46 ps later
on the global routes of the same database, while M5 to M7 were under 8% used.

Every copy of an enable gate shares the gate's enable and test-enable nets,
which then reach clusters across a channel. The clock stage repairs slew and
capacitance on these nets right after cloning, under the flow constraints.
Both sign-off modes hold the test enable constant, so no later repair sees
those nets. No routed run has this repair yet.

Setup is repaired at the slow corner with the functional constraints. Hold
is repaired at the fast corner, first with the functional constraints and
then with the shift constraints, each in a session of its own, because with
both corners loaded the timer gives the divided clocks the slow corner's
source latency at the fast corner too. Functional hold is reported again
after the shift repair.

Inside the core domain a channel register is reached through two levels of
gating, the core gate and the enable gate of its register group. A channel
has no gate of its own, because its idle condition is part of the enable of
every gated group.

Insertion budget
~~~~~~~~~~~~~~~~

The specification allows 350 ps of insertion delay on clk_core at the slow
corner, from the ``clk_in`` pin to the latest register, and 420 ps on the
divided clocks, with 80 ps of skew within each. The budget splits the core
path into its segments. The table gives each segment's budget and the delay
of the same segment on the latest register of the first routed pass (run
pass3, extracted, slow corner), whose trees had the levels that are marked as
removed.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
     - pass3 (ps)
   * - ``clk_in`` pin and its buffer
     - 30
     - 32.5
   * - trunk to the centre (133 um) and the clock mux
     - 60
     - 68.9
   * - root buffers ahead of the gates (removed)
     - 0
     - 53.8
   * - core gate
     - 35
     - 36.1
   * - upper tree, from the centre to the leaf drivers
     - 150 (four levels)
     - 91.8 (three levels)
   * - channel gate and its tree (removed at RTL freeze)
     - 0
     - 130.7
   * - leaf driver (enable gate or buffer)
     - 40
     - 40.7
   * - tree below the leaf driver (removed)
     - 0
     - 160.5 (four levels)
   * - total to the latest register
     - 315
     - 615.0

The upper tree crosses from the centre to the farthest corner of the core
(132 um across and 95 um up) in four levels. At about 35 ps a level, 150 ps
is what four levels take with light loads and short wires. The wires are
what breaks the budget. The first H-level crosses 113 um from the centre to
each quarter's centre, and on M5 that arm alone adds about 40 ps. The
total of 315 ps is reached only if the longest arms run on wide tracks of
the upper layers. On the present trees about 140 ps pass before
the tree starts (pin buffer, trunk, mux and gate, against 125 ps in the
budget), and the four levels that cross to the farthest corner take about
250 ps (run pass4c, global-route estimate, 449.2 ps to the latest register).

Where the time goes in pass8
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The table splits the clock path of the latest tree register of pass8
(``g_chan[6].u_channel/car_inc[26]``, 393.2 ps at SS, an LVT tree) into its
segments, on pass8's final database with sign-off's extracted parasitics
of each corner and the functional constraints (5% late derate). A cell's
figure is its own arc plus the wire from its output to the next cell's
input.

.. list-table::
   :header-rows: 1

   * - Segment
     - Load (fF)
     - Slew at the next input, SS (ps)
     - SS (ps)
     - FF (ps)
   * - ``clk_in`` pin and BUFx16f pin buffer
     - 16.5
     - 47.1
     - 35.4
     - 18.9
   * - trunk wire, 133 um
     -
     -
     - 14.2
     - 13.7
   * - clock mux AO22x2
     - 7.2
     - 52.1
     - 50.1
     - 28.4
   * - core gate ICGx4
     - 2.4
     - 15.2
     - 30.8
     - 16.5
   * - top driver BUFx24
     - 44.3
     -
     - 31.8
     - 17.6
   * - arm from the centre to the quarter's centre, 113 um
     -
     - 76.3
     - 22.3
     - 22.3
   * - H1 BUFx24
     - 29.5
     - 41.8
     - 56.0
     - 36.5
   * - H2 BUFx24, 14 region buffers
     - 53.8
     - 61.4
     - 57.6
     - 39.8
   * - region BUFx24, 12 leaf drivers
     - 31.5
     - 33.6
     - 48.8
     - 31.0
   * - leaf ICGx5, 15 registers
     - 12.2
     - 41.4
     - 46.2
     - 27.3
   * - total
     -
     -
     - 393.2
     - 252.0

Wires take 69 ps of the 393 ps at SS and 70 ps at FF, so cell delay is 82%
of the arrival at SS and 72% at FF. The largest cell delays are the mux
(50 ps, on a 47 ps input slew after the trunk), H1 (47 ps on the 76 ps slew
at the end of the top driver's arm) and H2 with its 14 region buffers.
Against the budget above, the path before the top driver takes 130.5 ps
(budget 125), and the four levels from the top driver to the leaf drivers
take 216.5 ps (budget 150). The root registers of pass8 add their own tail:
their chain of 11 BUFx4 delay buffers took 295 ps after the mux at SS and
put them at 431.5 ps, 38 ps after this register.

Tree designs
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Design
     - Runs
     - What it is
     - clk_core, latest register at SS (ps)
   * - 1
     - pass1 to pass3
     - the tool's tree builder below the divider gates, with a gate and tree
       per channel and four levels below each leaf driver
     - 615.0 (pass3, extracted)
   * - 2
     - pass4b
     - the H-tree of section Structure in LVT, clock wires on M4 to M7, upper
       levels at double width
     - 452.7 (extracted)
   * - 3
     - pass4c to pass8
     - the same H-tree on M5 to M7 with double spacing, SRAM gates sized,
       root registers sized on the placement estimate
     - 431.5 (pass8, extracted; the tree's own latest register 393.2)
   * - 4
     - this plan
     - the same H-tree with every clock cell in SLVT, small leaf groups
       split beyond twice the span, and the root register chain aligned on
       the extracted wires at both corners in the ECO stage
     - see section Clock figures

Designs 2 and 3 are one tree on two layer ranges. One more structure was
tried on the global-route estimate and left out: the top driver removed, and
the four H1 buffers placed beside the divider gate, each driving its arm to
its quarter's H2 buffers (one stage less). With SLVT cells it was 22 ps
faster than design 4 (367.1 against 388.9 ps, before the small groups were
split), but its arms to the few leaves of clk_q could not be slowed enough:
clk_q's skew was 97.4 ps at SS and 83.6 ps at FF, and clk_q to clk_core
alignment 89.9 ps at SS.

Clock figures
~~~~~~~~~~~~~

Pass9 built the fourth design on pass8's placement. The project's clock
report on its final database gives these figures, with the flow's extraction
and with sign-off's alike (``runs/clock-tree-4.rst``). Release 1.1 rebuilt
the same final database byte for byte from a clean checkout, and its clock
report, with sign-off's parasitics, gave the same figures
(``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (ps)
     - clk_core (ps)
     - clk_h (ps)
     - clk_q (ps)
   * - insertion, latest register or SRAM at SS
     - 350, 420, 420
     - 336.9 (SRAM)
     - 337.7
     - 334.5 (SRAM)
   * - mean arrival at SS
     -
     - 316.2
     - 322.8
     - 311.7
   * - skew at SS, registers and SRAMs
     - 80
     - 51.9
     - 48.1
     - 79.3
   * - skew at FF, registers and SRAMs
     - 80
     - 40.7
     - 40.0
     - 56.6

Skew is the spread of the arrivals over every clock sink of a domain, its
registers and its SRAMs' clock pins. The figures are release 1.3's, whose
ECO routed no clock net (run eco4, clock report with sign-off's
parasitics). The registers alone spread over 49.1, 48.1 and 67.1 ps at SS
and 40.7, 40.0 and 51.6 ps at FF. The SRAMs widen clk_core's skew at SS and
clk_q's at both corners, where the fix SRAM's clock pin is the latest sink
(334.5 ps at SS) and the ingest's capture registers the earliest
(255.2 ps), so clk_q meets 80 ps at SS by 0.7 ps.

At every register pair that crosses a ratio, the capture clock's arrival
less the launch clock's is within 80 ps at both corners.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Register pairs
     - Worst at SS (ps)
     - Worst at FF (ps)
   * - clk_core
     - clk_h
     - 1,327
     - 29.0
     - 19.3
   * - clk_core
     - clk_q
     - 1
     - -3.2
     - -8.2
   * - clk_h
     - clk_core
     - 203
     - -27.1
     - -17.6
   * - clk_h
     - clk_q
     - 1,420
     - -29.2
     - -26.2
   * - clk_q
     - clk_core
     - 92
     - 53.9
     - 47.7
   * - clk_q
     - clk_h
     - 1,755
     - 39.4
     - 30.4

The 303 clk_q registers hang on few, small leaves, and the earliest of them
are the ingest's capture registers, so clk_q has the largest skew of the
three clocks. The forwarded clocks arrive after their domains' means,
because the ECO stage delays them for their shift output hold (pass9 at SS:
``clk_h_out`` 51.8 ps and ``clk_q_out`` 58.1 ps after the mean, at FF 18.6
and 31.2 ps).

Port budgets
~~~~~~~~~~~~

The fabric and the front end clock their interface registers with
``clk_h_out`` and ``clk_q_out``, and each port budget counts from the
forwarded clock at its pin, as the sign-off timing check counts them. The
tree stage delays each forwarded clock to the mean arrival of its domain's
registers, and the ECO stage then delays it further for its output hold in
shift mode, so in pass9 the pins arrive 51.8 ps (``clk_h_out``) and 58.1 ps
(``clk_q_out``) after their domains' means at SS. The time left inside the
block for the path between a pin and its port register is the period less
the budget and the setup uncertainty, less that offset for an input and
plus it for an output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock, period
     - Budget
     - Setup uncertainty
     - Left inside the block
   * - AXI4-Lite inputs and outputs
     - clk_h, 1,882.35 ps
     - 850 ps
     - 56 ps
     - 976 ps
   * - ``irq``
     - clk_h, 1,882.35 ps
     - 940 ps
     - 56 ps
     - 886 ps
   * - ``smp_data``, ``smp_valid``, ``smp_ready``
     - clk_q, 3,764.71 ps
     - 1,500 ps
     - 113 ps
     - 2,152 ps
   * - ``scan_in``, ``scan_out`` and every port in shift mode
     - scan_clk, 10 ns
     - 4,000 ps
     - 113 ps
     - 5,887 ps

A port register whose clock arrives away from its domain's mean gains or
loses the difference, depending on the direction of the path. No register
can be further from the mean than the skew of its domain, so with pass9's
skews and forwarded clock offsets at SS (section Clock figures) at least
876 ps remain for the AXI inputs, 980 ps for the AXI outputs, 890 ps for
``irq`` and 2,027 ps for the sample inputs. A port path is one register, one
port buffer and the wire between them.

Release 1.2 functional ECO
--------------------------

Release 1.2 changes the host interface so that an accepted ARM_CAPTURE waits
while the core domain replays a pass that a reset of the clk_h domain cut
(Crepe-HSE interface, section Reset of the clk_h domain). Release 1.1's RTL
and scripts stay frozen, and the change is made on its routed database.

Logic change
~~~~~~~~~~~~

The host interface passes an arm to the ingest through two registers,
``arm_pending`` (set by an accepted ARM_CAPTURE) and ``arm_capture`` (held
for one clk_q cycle). In release 1.1 both change at the end of an h cycle
with ``q_last`` at 1, with ``arm_pending`` at 1, ``arm_capture`` at 0 and
``rst_q`` at 0. Release 1.2 adds the condition that ``pass_active`` is 0.

``pass_active`` is a clk_core register of pass control that the sequencer
already reads. It is loaded only in core cycles with ``phase[0] == 1``, so it
changes only at h edges, and is 1 while a pass is queued, starting or
replaying (``replay_go`` or ``replaying``) or while more passes await their
dumps than were muted by an h reset. After an h reset the queue is cleared
and every awaited pass is muted, so ``pass_active`` follows ``replaying``
alone. ``replaying`` falls at the end of the replay's 4,096th core cycle,
and ``pass_active`` at the next h edge that ends a later core cycle. A new
replay cannot start after an h reset until a capture has set SNAPSHOT_VALID
again, because START and PASS are refused without it, so ``pass_active``
stays 0 from then on. The snapshot stores a capture word only in a core
cycle in which no replay address is issued, and the last address is issued
in the cycle before the replay's last one, so every word that the ingest
takes after the held arm is passed is stored.

The sequencer keeps BUSY at 1 until every pass that it requested has
reported done, and after ABORT until it reads ``pass_active`` at 0, so
without an h reset ``pass_active`` is 0 whenever ARM_CAPTURE can be taken.
While an arm is held after an h reset, the core clock runs on
``core_busy``, which the replay and the dumps of the muted pass keep at 1
for several core cycles after the replay's last one. ``pass_active`` is
therefore reloaded at 0 before the core gate can close.

The bound that the interface gives follows from the reset timing of section
Resets. ``rst_h`` is set at the latest on the 2nd ``clk_in`` edge after
``rst_h_n`` falls, and pass control starts no pass once it reads ``rst_h``,
so the last replay that can run starts in the core cycle after that edge.
Its last cycle ends on the 4,099th edge at the latest, ``pass_active`` falls
at the latest 2 edges later, and the next clk_q edge, 4 edges after that at
the latest, passes the arm (the 4,105th).

The new path is a core to h crossing of a level, like the reports of
section Resets that the note under the table in section Transfers between
clocks lists: ``pass_active`` changes only at h edges, and the h registers
take it at every h edge. It is timed with one core period of setup, as every
such transfer, and needs no exception. Its hold and cross-ratio alignment
are judged at the common edge like the sequencer's existing path from the
same register. In release 1.1's layout the register stands 36 um east and
11 um north of ``arm_pending``.

ECO method
~~~~~~~~~~

The patches in ``eco/`` are applied to a copy of ``rtl/`` and ``tb/`` under
the build folder, and the patched RTL is synthesized with the frozen
settings. ``eco/cones.py`` compares the frozen and the patched netlist module
by module and lists each register, clock gate or macro input whose fan-in
cone differs, with the cells of the new cone and the cells or ports that
feed it. The ECO steps then run on release 1.1's ``6_final.odb``, whose
checksum is compared with the release's first.

#. The logic step routes the start database globally, takes out the
   fillers, copies each new cone with new names, moves the register's D pin
   to it and removes the gates that no longer drive anything. Each new cell
   is placed at the mean of the cells that it joins and legalized with
   every other cell locked. Repair at SS may change only the new cells and
   their nets, and the touched nets are routed globally again. The step
   reports timing on the incremental global route.
#. The hold step repairs hold on the new cells at FF in both modes, again
   on the new cells alone.
#. The route step routes the touched nets in detail, with every other net
   held. The detailed router on the whole routed database stops with a
   segmentation fault, so each held net takes its signed-off wire from
   release 1.1's database and is marked dont_touch for the run. The router
   keeps the wires of such a net, checks every rule against them, and
   routes only the nets that have guides, so the held nets' guides are set
   aside and put back afterwards. Special wires in place of the held nets
   (run eco1) were only obstacles to the router, which then broke corner
   spacing and end-of-line rules against them. The touched nets include
   existing nets that gained a load (``pass_active``, ``rst_h``, ``rst_q``
   and the leaves of the cones), and repair may not change their drivers,
   so their existing paths are judged only by the sign-off run.
#. The check step checks antennas, macros and supplies on the routed
   database and times it at SS with its own extraction.
#. The frozen flow's finish stage fills the empty sites and writes the
   database, netlist, DEF and parasitics, and its rules stream the GDS and
   write the views from them. The fillers are named by their sites, so a
   site that the ECO left alone keeps its filler.

No register is added, so the scan chains and their lengths are unchanged.

Frozen figures
~~~~~~~~~~~~~~

The ECO's sign-off configuration compares its final database with release
1.1's ``6_final.odb``. Ports, pin shapes, pin order, outline, placement and
the clock tree are kept. The ECO's own targets bound the figures of that
comparison. For release 1.2 they were set from the cones that
``eco/cones.py`` found before the first ECO run: 13 cells added (the new cones, with no repair buffer
expected at 106 ps of hold and 419 ps of setup slack through them on the
global route), 6 removed (the old cones' gates that drive nothing else), none
resized or moved, and 44 nets routed again (the new nets and every net that
gained or lost a load). The scan shift simulation runs on the ECO's netlist
with release 1.1's chain list, so a change of any chain fails it. The
comparison also counts the 6 nets of the removed gates, which the estimate
left out. Run eco1 met the cell targets and missed the net target with 83
nets, because its route step also routed the 33 nets whose M2 wires cross a
new cell (``runs/eco1.rst``). Run eco3 holds those nets and routes 46, the 44
touched nets and two held nets that the router took to clear its last
violation, so the comparison counts 52 (``runs/eco2.rst``). Release 1.2's
clean-checkout run made the same databases and counted 52 again
(``runs/release-1.2.rst``).

Release 1.3 functional ECO
--------------------------

Release 1.3 mends the faults of review rows R36 to R39 with a second patch,
``eco/rtl-1.3.patch``, applied after release 1.2's, and the ECO is made
again on release 1.1's routed database with both patches. Release 1.2's
change stays as it is.

Logic change
~~~~~~~~~~~~

The solver reads ``waiting`` where it read ``memory_waiting``. It is
``memory_waiting`` unless the solver is in MEMORY during the finish and the
orbit memory's answer with the request's tag carries ``mem_rsp_error``. Such
an answer then ends the wait without ending the operation, and the access is
launched again at the next q edge. The orbit memory answers with an error
only while the clk_q domain is in reset, because the finish's addresses are
in range, so the finish goes on once the domain leaves reset.

The sequencer reads ``abort_request``, which is ``cmd_abort`` unless the
outcome is settled: in FINISH, in the SOLVE cycle in which the last solve
converges without a fail code, in the PREDICT cycle in which the predictor
ends without an error, in DRAIN with no end code and no search hit (after a
finish or such a predictor), and in the PASS cycle in which the pass ends.

The host interface clears ``arm_pending`` only when the ingest takes the
arm, that is at the end of the h cycle with ``q_last`` at 1 in which
``arm_capture`` is 1 and ``rst_q`` is 0, and it clears
``capture_aborted_h`` and ``capture_aborted_seen`` at the same edge. An arm
whose passing edge starts a clk_q reset is therefore passed again by
release 1.2's rule once the reset has ended.

Every new path stays within clk_h, except the host interface's read of
``rst_q``, a q to h level that release 1.2's ``arm_release`` already reads,
so no exception is needed.

ECO method
~~~~~~~~~~

The steps are those of release 1.2, with three additions to
``eco/cones.py``, which release 1.3's patched synthesis needed.

- Yosys numbers its unnamed cells in order, so 28 of the solver's clock
  gates have new names. Clock gates are matched by the registers that they
  clock.
- Synthesis merges the solver's equal registers ``rd_word`` and ``tap``,
  and kept ``rd_word`` in the frozen netlist but ``tap`` in the patched one.
  A vanished register bus is paired with a new one of the same width and
  cells, and every endpoint is then compared with the pair reading one
  value.
- A change that only narrows a condition reaches every cone that the
  condition feeds, and copying those cones took 345 cells, 166 of them for
  one state bit of the sequencer. Where one new net, read in place of a
  register output or a module input, gives every new function on all the
  endpoints that the leaf reaches, the ECO copies that net's cone and moves
  the leaf's loads in the module to it, with an inverter where the net has
  the opposite sense. ``waiting`` and ``abort_request`` are kept nets in
  the RTL for this reason.

The ECO then takes 31 cells: 20 in the host interface's four new cones,
8 for ``abort_request`` (read at 4 pins in place of ``cmd_abort``) and 3 and
an inverter for ``waiting`` (read at 3 pins in place of
``memory_waiting``). 11 gates of the host interface's old cones drive
nothing else and are removed.

Frozen figures
~~~~~~~~~~~~~~

The targets were set before the first route from the cones and the logic
step: 31 cells added, 11 removed, none resized or moved, and 101 nets routed
again (the 90 nets that are new or gained or lost a load, and the 11 nets
of the removed gates). No repair buffer is expected, with 219.9 ps of setup
slack at SS and 57.2 ps of hold slack at FF through the new cells on the
global route. Run eco4 and release 1.3's clean-checkout run, which made
the same databases, met the cell targets and routed 110 nets again, because
the router also took 9 held nets whose M2 wires lie over the new cells
(``runs/eco4.rst``, ``runs/release-1.3.rst``).
