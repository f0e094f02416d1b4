Predictor
=========

The predictor (``crepe_predictor``, clk_h) turns the stored orbits and the
working fix into the start state of every correlator channel of a group and
into one geometry row per satellite for the solver. Every step is integer
arithmetic, and ``model/predictor.py`` is its reference. The design matches
the model bit for bit, including every shift, saturation and wrap given
below.

Operation
---------

The sequencer pulses ``start`` with the group's parameters. They are taken
with the pulse and held until ``done``, so the sequencer may change them
afterwards. A
pulse while the predictor is busy is ignored.

.. list-table::
   :header-rows: 1

   * - Input
     - Meaning
   * - ``first_index``
     - index into the visibility list of the group's first satellite
   * - ``count``
     - satellites in the group, limited to ``NUM_CHANNELS``
   * - ``buffer``
     - geometry buffer (0 or 1)
   * - ``offset_half``
     - common code offset in half chips, signed, added to every start phase
   * - ``system``
     - 0 GPS L1 C/A, 1 BeiDou B1I
   * - ``freq_offset``
     - carrier offset added to every channel, units of 2^-32 cycle per sample

Channel ``c`` (``c`` < ``count``) gets list entry ``first_index + c``. The
predictor first reads the working fix (words 4 to 6 of the fix memory), then,
for each satellite, the list word that holds its entry and words 0 to 6 of
its orbit slot. It writes the six shadow words of the channel through pass
control and the three words of its geometry row through the orbit memory.
Channels ``count`` to ``NUM_CHANNELS - 1`` then get six zero shadow words,
which disables them. ``done`` pulses for one cycle in the cycle after the
last shadow write, and ``error`` is 1 with it when any memory access of the
group was answered with an error. A group with ``count`` = 0 only disables
every channel.

The slot of the next satellite is read while the current one is computed, so
most of the memory time is hidden behind the arithmetic. A satellite needs
seven reads of its slot and three writes of its geometry row, and a list word
serves eight satellites. The arithmetic of one satellite takes about 85
cycles, most of them in the square root (33) and the reciprocal (17).

.. list-table::
   :header-rows: 1

   * - Orbit memory answer
     - Group of 12 satellites
     - Group of 8 satellites
   * - 2 clk_q cycles
     - 1,292 clk_h cycles
     - 884 clk_h cycles
   * - 2 to 5 clk_q cycles, random
     - 1,432 clk_h cycles
     - 986 clk_h cycles

A group holds at most ``NUM_CHANNELS`` satellites, eight in this design, and
the column for 12 shows the margin at the channel count first planned. Both
fit in the time that a pass leaves for a group (Crepe-HSE specification,
section Normal operation).

Orbit slot
----------

Slot ``s`` (0 to 95) occupies orbit words ``10 s`` to ``10 s + 9``. The
predictor reads words 0 to 6. Words 7 to 9 are free for the host.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:0
     - Bits 63:32
   * - 0
     - ``a0`` x
     - ``a0`` y
   * - 1
     - ``a0`` z
     - ``clock``
   * - 2
     - ``a1`` x
     - ``a1`` y
   * - 3
     - ``a1`` z
     - ``a2`` x
   * - 4
     - ``a2`` y
     - ``a2`` z
   * - 5
     - ``t_oe`` bits 31:0
     - ``t_oe`` bits 63:32
   * - 6
     - ``g2_init`` (bits 10:0), system (bit 16)
     - unused

.. list-table::
   :header-rows: 1

   * - Field
     - Format
     - Meaning
   * - ``a0``
     - signed 32 bits, m
     - ECEF position at ``t_oe``
   * - ``a1``
     - signed 32 bits, 2^-16 m/s
     - ECEF velocity at ``t_oe``
   * - ``a2``
     - signed 32 bits, 2^-30 m/s^2
     - half the ECEF acceleration
   * - ``t_oe``
     - unsigned 64 bits, 2^-16 s
     - reference time of the polynomial, on the scale of the receiver time
   * - ``clock``
     - signed 32 bits, m
     - satellite clock correction, positive when the satellite clock is
       ahead
   * - ``g2_init``
     - 11 bits
     - G2 state of the PRN at chip 0
   * - system
     - 1 bit
     - system of the slot, 0 GPS, 1 BeiDou

The predictor takes the polynomial as the position at the time of
transmission of the signal received at T, so you fold the travel time and the
Earth's rotation during it into the fit.

Arithmetic
----------

All values are integers. ``>>`` is an arithmetic shift (rounding towards
minus infinity) and ``sat`` limits a value to a signed 32-bit word. The
receiver position ``r`` (m), clock bias ``b`` (m) and time ``T`` (2^-16 s)
come from fix words 4 to 6.

Polynomial, for each axis ``i``:

* ``tau = sat(T - t_oe)``, units of 2^-16 s (about ±9.1 hours)
* ``p = a2_i * tau``
* ``v_i = sat(a1_i + (p >> 30))``, the mean velocity over ``tau``
* ``w_i = sat(a1_i + (p >> 29))``, the velocity at T, units of 2^-16 m/s
* ``d_i = sat(a0_i + ((v_i * tau) >> 32) - r_i)``, metres

Range and line of sight:

* ``R = floor(sqrt(d_x^2 + d_y^2 + d_z^2))``, metres (the sum is below 2^64)
* ``q = floor(2^54 / R)`` if ``R`` >= 2^24, else 0
* ``u_i = (d_i * q) >> 24``, Q1.30, so ``|u_i|`` <= 2^30
* ``rr = sat((u_x w_x + u_y w_y + u_z w_z) >> 30)``, units of 2^-16 m/s

Code phase, with ``L`` = 1,023 (GPS) or 2,046 (BeiDou):

* ``n = sat(clock - R - b)``, the negated pseudorange in metres
* ``S = n * K_chip + offset_half * 2^31``, units of 2^-32 chip
* ``P0 = S mod (L * 2^32)``, in 0 to ``L * 2^32 - 1``
* ``k0 = (floor(P0 / 2^32) - 2) mod L``

The design takes the integer part of ``P0`` as the remainder of
``floor(S / 2^32) + L * 2^14`` divided by ``L``. The added multiple of ``L``
keeps the dividend positive for every ``n``, and the quotient stays below
2^16.

Rates:

* ``code_inc = (N - ((rr * K_code) >> s_code)) mod 2^32``
* ``car_inc = (freq_offset - ((rr * K_car) >> 34)) mod 2^32``

Constants
~~~~~~~~~

Here c = 299,792,458 m/s and the sample rate is f_s = 4.092 MHz. A rounded
ratio is rounded to the nearest integer.

.. list-table::
   :header-rows: 1

   * - Constant
     - GPS
     - BeiDou
     - Derivation
   * - ``K_chip``
     - 14,655,978
     - 29,311,955
     - chips per metre in units of 2^-32, rounded 2^32 f_chip / c, with
       f_chip 1.023 or 2.046 MHz
   * - ``N``
     - 2^30
     - 2^31
     - nominal code rate, 0.25 or 0.5 chip per sample
   * - ``K_code``
     - 1,922,866,093
     - 1,922,866,093
     - rounded 2^59 / c
   * - ``s_code``
     - 45
     - 44
     - ``N rr / (2^16 c)`` is ``rr 2^59 / c`` shifted by 45 (GPS) or 44
   * - ``K_car``
     - 1,445,905,167
     - 1,432,760,575
     - rounded 2^50 f_carrier / (c f_s), with f_carrier 1,575.42 MHz or
       1,561.098 MHz, because the Doppler ``-rr f_carrier / (2^16 c)`` in
       cycles per sample, scaled by 2^32, is ``-rr K_car / 2^34``

Gold generator start
~~~~~~~~~~~~~~~~~~~~

The start state follows the shadow words of the Crepe-HSE specification
(section Arithmetic of a channel). ``hist`` holds chips ``k0`` to ``k0 + 7``,
and ``g1`` and ``g2`` are the generator states at chip ``k0 + 8``, stepped
from the chip-0 states (the G1 chip-0 state and ``g2_init``) with the reload
after chip ``L - 1``. The
design reaches chip ``k0`` in eleven cycles by constant matrices, the powers
A^(2^j) of each register's step matrix over GF(2), applied for each bit ``j``
of ``k0`` that is set. It then takes eight single steps.

Outputs
-------

A satellite is valid when its list entry is below 96, the system bit of its
slot equals ``system``, and ``R`` >= 2^24 m (16,777 km). An entry of 96 or
more is not read, and the slot words are taken as zero. An invalid satellite
is computed like any other, but its channel is disabled (shadow word 3 bit 31
is 0) and its geometry row is marked invalid.

.. list-table::
   :header-rows: 1

   * - Shadow word
     - Content
   * - 0
     - ``P0`` bits 31:0 (``code_frac``)
   * - 1
     - ``code_inc``
   * - 2
     - ``car_inc``
   * - 3
     - valid (bit 31), ``system`` (bit 30), list byte bits 6:0 (bits 22:16),
       ``k0`` (bits 10:0)
   * - 4
     - ``g2`` (bits 26:16), ``g1`` (bits 10:0)
   * - 5
     - ``g2_init`` (bits 26:16), ``hist`` (bits 7:0)

Geometry row of channel ``c``, at fix words ``32 + 48 buffer + 3 c``:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 63:32
     - Bits 31:0
   * - 0
     - ``u_y``
     - ``u_x``
   * - 1
     - ``rr``
     - ``u_z``
   * - 2
     - valid (bit 63), list byte bits 6:0 (bits 62:56), ``P0 / 2^32``
       (bits 42:32)
     - ``P0`` bits 31:0

The line of sight ``u`` points from the receiver to the satellite. A
positive ``rr`` means the range grows.
