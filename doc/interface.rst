Crepe-HSE interface
===================

You control ``crepe_hse`` through its AXI4-Lite slave and its interrupt
``irq``, both on clk_h, and the front end's decimator feeds it sample words
on clk_q. The block divides ``clk_in`` by 2 and by 4 itself and forwards both
divided clocks, so your interface registers run on the block's own clocks.
The units, arithmetic and clocking behind the ports are given in the
Crepe-HSE specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_in``
     - in
     - 1
     -
     - west
     - core clock from the chip PLL, 1.0625 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - west
     - whole-block reset, active low
   * - ``rst_h_n``
     - in
     - 1
     - async
     - west
     - clk_h domain reset, active low
   * - ``rst_q_n``
     - in
     - 1
     - async
     - west
     - clk_q domain reset, active low
   * - ``clk_h_out``
     - out
     - 1
     -
     - west
     - forwarded clk_h, reference for the AXI and ``irq`` ports
   * - ``clk_q_out``
     - out
     - 1
     -
     - north
     - forwarded clk_q, reference for the ``smp_`` ports
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - clk_h
     - west
     - write address channel
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - clk_h
     - west
     - write data channel
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - clk_h
     - west
     - write response channel
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - clk_h
     - west
     - read address channel
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - clk_h
     - west
     - read data channel
   * - ``irq``
     - out
     - 1
     - clk_h
     - west
     - interrupt, level, active high
   * - ``smp_data``
     - in
     - 64
     - clk_q
     - north
     - sample word
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1, 1
     - clk_q
     - north
     - sample handshake
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - 1 in scan test, selects ``scan_clk`` and bypasses the dividers and
       resets
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - west
     - 1 while shifting
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan_clk
     - west
     - scan chain ends

All AXI and ``irq`` timing counts from ``clk_h_out`` at its pin, and the
``smp_`` timing from ``clk_q_out``. The budgets are given in the Crepe-HSE
specification (section Port budgets). The scan chains are stitched in the
flow, so in the RTL ``scan_out`` is 0 and ``scan_in`` is not read.

AXI4-Lite slave
---------------

The AXI slave accepts one write and one read at a time. A write completes
when both the address and the data have been accepted. Reads and writes are
independent. ``s_axi_wstrb`` is honoured on RW registers, byte by byte.
CMD, MEM_CMD and IRQ_STATUS act only when ``s_axi_wstrb[0]`` is 1, and only on
their named bits. Address bits 1:0 are ignored. Every response is OKAY (0),
except an access to an unmapped address or a write to a read-only register,
which returns SLVERR (2) and changes nothing. Unmapped are all addresses that
the register table does not list, among them channel words 6 and 7 and every
channel index from ``NUM_CHANNELS`` on. Reads of CMD and MEM_CMD return 0
with OKAY.

Sample ingest
-------------

A word is taken at a clk_q edge with ``smp_valid`` and ``smp_ready`` both 1.
``smp_ready`` is 1 while a capture is armed and fewer than 1,024 words have
been taken, and 0 otherwise. The words are written to the snapshot in order,
word 0 first. When the 1,024th word is taken the capture ends, and
IRQ_STATUS.CAPTURE is set.

A sample word holds 16 samples, the oldest in bits 3:0. Each sample holds I
in bits 1:0 and Q in bits 3:2. Each of I and Q is sign and magnitude, with
the sign in the upper bit.

.. list-table::
   :header-rows: 1

   * - Bits of I (1:0) or Q (3:2)
     - Value
   * - 00
     - +1
   * - 01
     - +3
   * - 10
     - -1
   * - 11
     - -3

Registers
---------

Addresses are byte addresses. All registers are 32 bits wide. Bits that the
tables do not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x48534531
     - identification
   * - 0x004
     - CONFIG
     - RO
     - 8
     - bits 7:0 ``NUM_CHANNELS``
   * - 0x008
     - CTRL
     - RW
     - 0
     - bit 0 SYSTEM (0 GPS, 1 BeiDou), bit 1 SKIP_SEARCH
   * - 0x00C
     - CMD
     - WO
     -
     - bit 0 ARM_CAPTURE, bit 1 START, bit 2 PREDICT, bit 3 PASS, bit 4
       ABORT (write 1 to one bit in each write)
   * - 0x010
     - STATUS
     - RO
     - 0
     - bit 0 BUSY, bit 1 CAPTURING, bit 2 SNAPSHOT_VALID, bit 3 CONVERGED,
       bits 7:4 FAIL_CODE, bits 15:8 ITERATIONS (solves of the run, a
       failing one included), bits 23:16 VERIFIED, bit 24 CAPTURE_ERROR,
       bit 25 CMD_ERROR
   * - 0x014
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 DONE, bit 1 PASS, bit 2 CAPTURE, bit 3 ERROR
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0
     - same bits as IRQ_STATUS
   * - 0x01C
     - THRESHOLD
     - RW
     - 0x00010000
     - tap power a peak must exceed to verify
   * - 0x020
     - LIMITS
     - RW
     - 0x00000408
     - bits 3:0 MAX_ITER (0 acts as 1), bits 12:8 SEARCH_MIN (channels
       needed to accept a search offset), bits 31:16 CONV_LIMIT (metres)
   * - 0x024
     - FREQ_OFFSET
     - RW
     - 0
     - carrier offset added to every channel, signed, units of 2^-32 cycle
       per sample
   * - 0x028
     - SEARCH_WINDOW
     - RW
     - 0
     - bits 15:0, number of search offsets to try, 0 meaning the whole code
       (293 GPS, 585 BeiDou)
   * - 0x02C
     - PASS_COUNT
     - RO
     - 0
     - passes completed, PASS commands included, since the last START or
       PREDICT
   * - 0x030
     - SEARCH_RESULT
     - RO
     - 0
     - offset index *i* at which the search succeeded
   * - 0x034
     - CAPTURE_COUNT
     - RO
     - 0
     - words taken by the current or last capture, cleared when the ingest
       takes an arm and by a reset of the clk_q domain or the block, but not
       by a reset of the clk_h domain alone
   * - 0x040
     - MEM_ADDR
     - RW
     - 0
     - bits 10:0 word address, 0 to 1,023 orbit and 1,024 to 1,151 fix
   * - 0x044
     - MEM_WDATA_LO
     - RW
     - 0
     - bits 31:0 of the word to write
   * - 0x048
     - MEM_WDATA_HI
     - RW
     - 0
     - bits 63:32 of the word to write
   * - 0x04C
     - MEM_CMD
     - WO
     -
     - bit 0 READ, bit 1 WRITE
   * - 0x050
     - MEM_RDATA_LO
     - RO
     - 0
     - bits 31:0 of the last word read
   * - 0x054
     - MEM_RDATA_HI
     - RO
     - 0
     - bits 63:32 of the last word read
   * - 0x058
     - MEM_STATUS
     - RO
     - 0
     - bit 0 BUSY, bit 1 ERROR
   * - 0x400 + 0x40 c + 4 w
     - CHANNEL c, word w (w = 0 to 5)
     - RW
     - 0
     - shadow register w of channel c
   * - 0x400 + 0x40 c + 0x20 + 4 m
     - CHANNEL c, power m (m = 0 to 7)
     - RO
     - 0
     - tap power m of channel c's last finished or replayed pass

Offset index *i* moves every predicted code phase by 7 *i* half chips
(3.5 *i* chips), modulo the code, and the search tries *i* = 0, 1, 2 and so
on. A SEARCH_WINDOW above 293 (GPS) or 585 (BeiDou) goes on past the end of
the code, and the further offsets fall between those already tried.

Commands
~~~~~~~~

ARM_CAPTURE starts a capture of 1,024 words and clears SNAPSHOT_VALID. START
runs the engine on the snapshot. PREDICT runs the predictor on the first group
of the visibility list with the working fix and writes the channels' shadow
registers and the geometry rows, without a pass. PREDICT, like START, first
copies fix words 0 to 3 to the working words 4 to 7. PASS runs one pass with
the shadow registers as they stand. ABORT stops the engine after the pass in
progress, with FAIL_CODE 7, and a pass that is queued behind it never runs.

START and PREDICT clear PASS_COUNT, ITERATIONS, SEARCH_RESULT, FAIL_CODE,
CONVERGED and VERIFIED. FAIL_CODE and CONVERGED take their final values when
BUSY falls, and IRQ_STATUS.DONE is set one clk_h cycle later. A PASS command
sets IRQ_STATUS.PASS and not DONE. VERIFIED saturates at 31.

When bits 7:0 of fix word 3 are 0, START and PREDICT end after the copy with
FAIL_CODE 2, without a pass. START then ends with ITERATIONS 0, and PREDICT
writes no shadow word and no geometry row, so the shadow words keep their
values.

The sequencer takes a command on the second clk_h edge after the later of the
AW and W handshakes of its write. It ignores ABORT once the outcome is
settled, which is from the edge on which a solve of START converges, or on
which PREDICT's predictor ends without an error, until BUSY falls, and on the
edge on which the pass of a PASS command ends. START then ends with FAIL_CODE
0, CONVERGED 1 and the result rows written, PREDICT with FAIL_CODE 0, and
PASS with IRQ_STATUS.PASS alone. After START, PREDICT or an ABORT, the sequencer reports the
outcome on four clk_h edges, the last of which lowers BUSY, and it ignores
ABORT on these edges as well. An ignored ABORT is answered OKAY and does not
set CMD_ERROR. Any other ABORT while BUSY is 1 takes effect.

ABORT during a PASS command sets DONE as well as PASS, because the command's
pass runs to its end. An ABORT that the sequencer takes on the edge on which
the pass ends is ignored, as given above. An ABORT that it takes within four
clk_h edges after it takes PASS comes before it requests the pass, so that
pass never runs, PASS_COUNT does not advance and only DONE is set.

A command that cannot be taken sets CMD_ERROR and IRQ_STATUS.ERROR and does
nothing else. The table gives when each write is refused.

.. list-table::
   :header-rows: 1

   * - Write
     - Refused
   * - ARM_CAPTURE
     - while BUSY, or while CAPTURING (the capture goes on)
   * - START
     - while BUSY or CAPTURING, or without SNAPSHOT_VALID
   * - PREDICT
     - while BUSY
   * - PASS
     - while BUSY, or without SNAPSHOT_VALID
   * - CMD with more than one bit set
     - always
   * - a channel's shadow register
     - while BUSY (the word keeps its value)

PASS is refused while CAPTURING because ARM_CAPTURE clears SNAPSHOT_VALID.
PREDICT is taken while CAPTURING, because it uses neither the ingest nor the
snapshot, and both run to their ends. A capture and a pass therefore meet on
the snapshot only after a reset of the clk_h domain, and only in release 1.1
(section Resets). A CMD write with no bit set, and ABORT while idle, do
nothing. CMD_ERROR tells whether the last CMD write with a bit set, or the
last channel shadow write, was refused. IRQ_STATUS.ERROR is also set when
CAPTURE_ERROR rises.

STATUS.CAPTURING is 1 from an accepted ARM_CAPTURE until the capture ends, or
until a reset of the clk_q domain or the block cuts it short. A reset of the
clk_h domain or the block clears an arm that the ingest has not yet taken,
with the other registers, and CAPTURING then returns to 0 (section Resets).

Memory window and channel window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write response to MEM_CMD comes when the memory operation has finished, so
MEM_RDATA_LO and MEM_RDATA_HI hold the word once the MEM_CMD write has been
answered. MEM_CMD with both bits set writes, and with neither bit set does
nothing. MEM_ADDR increments when the request is sent, and wraps from 2,047
to 0. An address above 1,151 is answered with MEM_STATUS.ERROR set and, for a
read, zero data. MEM_STATUS.ERROR is the error flag of the last operation,
also set when the clk_q domain was reset during it. A request waits while the
clk_q domain is in reset.

The write response to a channel shadow word comes when the word has been sent
to pass control. A read of a channel word is answered when pass control
returns it. A shadow write with a partial strobe reads the word back, merges
the strobed bytes and writes it.

Outcome codes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - FAIL_CODE
     - Meaning
   * - 0
     - none (CONVERGED is 1 after success)
   * - 1
     - search window exhausted
   * - 2
     - fewer than five verified satellites in an iteration, or none visible
   * - 3
     - pivot below the minimum (singular normal equations)
   * - 4
     - no convergence within MAX_ITER iterations
   * - 5
     - memory error (a reset of the clk_q domain during a memory access of
       the predictor or the solver, before the copy to the result rows)
   * - 7
     - aborted

On any failure the engine leaves the input fix rows untouched, writes nothing
to the result rows, goes idle and sets IRQ_STATUS.DONE. A reset of the clk_q
domain during the copy to the result rows only delays the copy, and START
then ends with FAIL_CODE 0, CONVERGED 1 and all four result words written. A
reset of the clk_h domain or the block during START leaves each result word
with its old or its new value.

Fix memory
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 0
     - input fix, x (bits 31:0) and y (bits 63:32), metres, signed
   * - 1
     - input fix, z (bits 31:0) and clock bias (bits 63:32), metres, signed
   * - 2
     - input fix, receiver time of the first sample, units of 2^-16 s
   * - 3
     - bits 7:0 number of visible satellites, at most 96 (a larger count is
       taken as 96)
   * - 4 to 7
     - working fix, as words 0 to 3
   * - 8 to 11
     - result fix, as words 0 to 3
   * - 16 to 27
     - visibility list, slot numbers as bytes, first in bits 7:0 of word 16
   * - 32 to 127
     - geometry rows, written by the predictor in two buffers of 48 words
       (group *g* of an iteration, counted from 0, uses buffer *g* mod 2, and
       a search group and PREDICT use buffer 0)

Interrupt
~~~~~~~~~

``irq`` is 1 while any bit is set in both IRQ_STATUS and IRQ_ENABLE (the OR of
their bitwise AND). It is registered in clk_h, so it follows a change of
either register one clk_h cycle later.

Resets
------

``s_axi_awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid`` and
``irq`` are 0 from the assertion of ``rst_h_n`` or ``rst_core_n`` until the
clk_h edge on which the clk_h domain leaves reset, so a transfer can complete
on the next clk_h edge. ``smp_ready`` is 0 from the assertion of ``rst_q_n``
or ``rst_core_n`` on. A transfer that was in flight when the reset came is
lost.

A clk_h or clk_q domain is in reset from the first edge of its own clock after
its port or ``rst_core_n`` falls until the third edge of its own clock after
both have risen. The Crepe-HSE specification (section Resets) says which edges
count and gives each port's minimum length.

Block reset
~~~~~~~~~~~

``rst_core_n`` resets the whole block and stops ``clk_h_out`` and
``clk_q_out`` low. The release table of the Crepe-HSE specification (section
Resets, Core reset) gives the ``clk_in`` edges on which the forwarded clocks
first rise after the release and on which the first channel word access
reaches pass control.

A memory window operation in flight when ``rst_core_n`` falls is either done,
if the orbit memory served it before its clock stopped, or lost. No request
from before the reset is served after the release, so an orbit or fix word
holds its old value or the value written, never another.

A channel word access waits while the core domain is in reset. The host
interface holds it until it reads its copy of the core logic reset at 0, and
sends it to pass control two clk_h cycles after that read.

Reset of the clk_h domain
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the clk_h domain alone clears SNAPSHOT_VALID, so the snapshot must
be captured again. A capture in progress in the clk_q domain runs on. If its
1,024th word is taken on or after the clk_h edge on which the clk_h domain
leaves reset, the capture sets SNAPSHOT_VALID and IRQ_STATUS.CAPTURE as usual.
If the word is taken earlier, the capture ends with neither, and it must be
repeated.

A reset of the clk_h domain alone during a pass stops its report, but the
core domain replays the pass to its end, up to 4,096 core cycles after the
reset, and the channels then dump its tap powers. The snapshot stores no
sample word while the replay runs, so an ARM_CAPTURE that is taken meanwhile
is held until the replay has ended. CAPTURING is 1 and ``smp_ready`` is 0
while the arm is held, and every word of the capture is stored.

Release 1.1 passes such an arm to the ingest at once. A sample word that the
ingest takes before the replay ends is then counted but not stored, and the
capture still sets SNAPSHOT_VALID. To avoid a snapshot with lost words on
release 1.1, you must wait 2,048 clk_h cycles after ``rst_h_n`` rises before
ARM_CAPTURE. The ID register reads the same in every release, so software
that must also run on release 1.1 keeps this wait.

The host interface reads the pass active level of the core domain. It is 1
while a pass is queued, starting or replaying, and while a finished replay
still awaits the dumps of a pass that was not cut. It changes only at clk_h
edges. The replay's last cycle is its 4,096th core cycle, in which the replay
address is 4,095, and pass active falls at the first clk_h edge that ends a
later core cycle. An arm accepted while pass active is 1 is held, and passed
to the ingest on the first clk_q edge after the clk_h edge on which pass
active falls at which the clk_q domain is not in reset. In every other case
pass active is 0 when ARM_CAPTURE is taken, because a pass keeps BUSY at 1
until it has ended, so the hold never delays such an arm.

The snapshot stores no sample word in a core cycle in which the replay
issues an address, which is every replay cycle but the last. A held arm is
passed 3 to 6 ``clk_in`` cycles after the end of the replay's last cycle,
and with the core clock running no later than the 4,105th ``clk_in`` edge
after ``rst_h_n`` fell. ``smp_ready`` rises one clk_q cycle after the arm is
passed. The table gives the outcome where an arm meets the replay.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the write response of ARM_CAPTURE comes before the end of the
       replay's last cycle, or in the clk_h cycle after it
     - The arm is held and passed as given above. The ingest takes its
       first word after the replay's last address, every word is stored and
       SNAPSHOT_VALID is set at the end of the capture.
   * - ``rst_h_n`` falls again while the arm is held
     - The arm is lost with the reset. CAPTURING returns to 0, SNAPSHOT_VALID
       stays 0 and no error is set. The replay goes on to the end that it
       had, and an ARM_CAPTURE after the new release is held until then.
   * - ``rst_core_n`` falls during the replay
     - The replay stops and every domain is reset, so a held arm is lost.
       After the release no pass is replayed, and ARM_CAPTURE is passed as
       after any core reset.
   * - the clk_q domain enters reset while the arm is held
     - The table of section Reset of the clk_q domain applies, with the
       clk_q edge that passes the arm as given above.
   * - ARM_CAPTURE is refused (section Commands)
     - The arm never reaches the ingest. A reset of the clk_q domain does not
       change the outcome, and a reset of the clk_h domain or the block
       clears CMD_ERROR and IRQ_STATUS.ERROR with the other registers.

The tap powers of a cut pass are dumped when its replay ends, so a channel
power word then holds that pass's power (section Registers).

Reset of the clk_q domain
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the clk_q domain never causes ARM_CAPTURE to be refused. The host
interface keeps an accepted arm until the ingest takes it. It passes the arm
to the ingest on the first clk_q edge after the write response at which the
clk_q domain is not in reset, and not before a cut pass's replay has ended
(section Reset of the clk_h domain). The ingest takes the arm on the next
clk_q edge. The outcome depends on the clk_q edge on which the domain enters
reset.

.. list-table::
   :header-rows: 1

   * - The clk_q domain enters reset
     - Outcome
   * - before the arm is passed
     - The arm waits with CAPTURING at 1, and the capture starts after the
       reset.
   * - on the clk_q edge that passes the arm
     - The ingest does not take the arm. It stays pending with CAPTURING at
       1 and is passed again after the reset, and the capture then runs
       whole and sets IRQ_STATUS.CAPTURE.
   * - on the clk_q edge that takes the arm, or later while the capture
       runs
     - The capture is aborted, CAPTURE_ERROR and IRQ_STATUS.ERROR are set,
       and SNAPSHOT_VALID stays 0.

CAPTURE_ERROR stays set until the ingest takes the next arm, and the host
interface clears its copy on the clk_q edge on which the ingest takes it.
The host interface does not sample CAPTURE_ERROR while the clk_q domain is in
reset, so CAPTURE_ERROR rises on the first clk_h edge after the one on which
the domain leaves reset, and IRQ_STATUS.ERROR one clk_h edge later. Unless a
reset of the clk_h domain or the block intervenes, every accepted ARM_CAPTURE
therefore ends with IRQ_STATUS.CAPTURE or IRQ_STATUS.ERROR.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI write and read to one register
     - A register read takes the value that the register holds in the clk_h
       cycle after its AR handshake, and a write changes the register at the
       end of the cycle after the later of its AW and W handshakes. A read
       whose AR handshake falls on the edge of the write's later handshake
       therefore returns the old value.
   * - AXI write and read to one channel word, the read's AR handshake on
       the edge of the write's later handshake
     - The write is served first, and the read returns the new value.
   * - write of CTRL, THRESHOLD, LIMITS, FREQ_OFFSET or SEARCH_WINDOW while
       BUSY is 1
     - Taken at once, and each step of the running operation uses the old or
       the new value. Write these registers only while BUSY is 0.
   * - host access to an orbit or fix word while the predictor or solver
       uses the memory
     - The orbit memory serves one access at a time, the solver first, then
       the predictor, then the host. The order between a host access and an
       engine access of the same word is free, so a host read of a word
       that the engine writes returns the old or the new value.
   * - a command or shadow write while another operation runs or a capture
       is in progress
     - refused with CMD_ERROR, or taken, as the table of section Commands
       gives
   * - ARM_CAPTURE while a pass cut by a clk_h reset still replays
     - Taken and held until the replay ends, and no word is lost (section
       Resets). Release 1.1 passes the arm at once and loses the words taken
       before the replay ends.
   * - channel word read while BUSY
     - Served after any read by the solver. A power word holds the last
       finished pass, and a read that meets the dump at the end of a pass
       returns the old or the new power.
   * - interrupt clear in the cycle of a new event
     - The event stays set, because the new event wins over the clear.
