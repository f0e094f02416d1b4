Solver
======

The solver (``crepe_solver``, clk_h) turns the tap powers of a pass into
verified code phases and refines the working fix by coarse-time least squares.
It has five unknowns: the position x, y and z and the clock bias, all in
metres, and the error of the receiver time T in units of 2^-10 s. Every step is
integer arithmetic, and ``model/solver.py`` is its reference. The design must
match the model bit for bit, including every shift, saturation and wrap given
below.

The sequencer drives the solver with one pulse at a time and waits for
``done``. The solver reads the tap powers through pass control and the fix and
geometry words through its own port of the orbit memory (requester 2).

Operations
----------

.. list-table::
   :header-rows: 1

   * - Pulse
     - Action
   * - ``init``
     - copies fix words 0 to 3 to the working words 4 to 7, sets
       ``num_visible`` from bits 7:0 of word 3, and clears the count and the
       normal equations
   * - ``group``
     - takes in the dump of the last pass for channels 0 to ``count`` - 1
       (``count`` is limited to ``NUM_CHANNELS``), with the geometry rows of
       buffer ``buffer``
   * - ``solve_fix``
     - solves the normal equations and updates working words 4 to 6
   * - ``apply_offset``
     - moves the common offset of the search into the working clock bias
   * - ``finish``
     - copies the working words 4 to 7 to the result words 8 to 11

``done`` is a one-cycle pulse at the end of every operation. ``fail_code``
and ``converged`` are written with it. ``converged`` can only be 1 after
``solve_fix``. A pulse that arrives while an operation runs is ignored, and
if several arrive in one cycle only the first in the table is taken.
``threshold``, ``conv_limit``, ``system`` and ``offset_half`` are read while
the operation runs, so they must stay stable from the pulse to ``done``.

An iteration is a run of normal groups followed by ``solve_fix``. A normal
group that follows any other operation (``init``, a search group,
``solve_fix``, ``apply_offset`` or ``finish``) clears the count and the normal
equations before it starts. A search group (``search`` = 1) always clears the
count, counts the verified channels of its own group and reads no geometry.
The count saturates at 31 and is shown on ``verified``.

Peak and residual
-----------------

For each channel the solver reads the eight tap powers ``p[0..7]`` (unsigned,
32 bits). The peak tap ``m`` is the first index of the largest power. The
channel is verified when ``p[m] > threshold``. The neighbours are
``e = p[m-1]`` and ``l = p[m+1]``, taken as 0 when they lie outside the taps.
The code phase of the peak against the prediction, in 1/256 chip, is

.. code-block:: text

   span     = 2 p[m] + max(e, l) - 3 min(e, l)
   step     = floor(192 |l - e| / span), negated when l < e, 0 when span = 0
   residual = 64 (2m - 7) + step - g

The step is exact for the square of a triangular correlation peak sampled at
taps half a chip apart, and it never exceeds 64.

The grid offset ``g`` is 0 for GPS. For BeiDou it is bits 30:24 of ``P0``
(word 2 of the geometry row) read as a signed 7-bit number, which is the
offset of the predicted phase from the nearest half chip in 1/256 chip
(-64 to 63). It is needed because the sample rate is exactly twice the B1I
chip rate. The snapshot is then the same wherever the signal lies within one
half chip, the taps are one sample apart, and every peak has the same shape,
so the peak tap only tells which half chip holds the signal and the step
carries only noise. Subtracting ``g`` measures the residual from the centre of
that half chip. Measured from the prediction instead, a BeiDou residual stays
near an odd multiple of a quarter chip however small the error is, and the
fix never converges. GPS has four samples a chip, so the step already places
the peak on a tap or midway between two, and a residual of 0 can occur. The
residual always lies within -575 to 576.

A later code phase means a shorter pseudorange, so the pseudorange residual
in 2^-16 m is

.. code-block:: text

   dr = -residual * CHIP

with ``CHIP`` from the table of constants.

Geometry row
------------

The predictor writes a geometry row of three words for each channel at fix
word 32 + 48 ``buffer`` + 3 ``c`` (Predictor, section Outputs). The solver
reads the line of sight (ux, uy, uz), the range rate rr, the valid bit
(bit 63 of word 2) and, for BeiDou, bits 30:24 of ``P0`` (word 2) for the
grid offset. A row with ``valid`` = 0 is skipped and is not counted.

(ux, uy, uz) is the unit vector from the receiver to the satellite, signed
Q1.30. rr is the range rate in 2^-16 m/s, signed, and must be smaller than
2,048 m/s in magnitude. The row of the design matrix, in units of 2^-20, is

.. code-block:: text

   h = ( -(ux >> 10), -(uy >> 10), -(uz >> 10), 2^20, rr >> 6 )

where ``>>`` is an arithmetic shift (floor). The last entry is the range rate
in metres per 2^-10 s.

Normal equations
----------------

The solver keeps the 15 entries ``A[i][j]`` (i >= j) of H^T H and the five
entries ``b[i]`` of H^T dr, each a 32-bit register that wraps. For every
verified channel with a valid row it adds

.. code-block:: text

   A[i][j] += (h[i] h[j]) >> 20      (units of 2^-20)
   b[i]    += (h[i] dr) >> 28        (units of 2^-8 m)

Solve
-----

``solve_fix`` fails with code 2 when fewer than five channels were counted,
or when no normal group ran since the last other operation. Otherwise it
factors A = L L^T in place, column by column, and then substitutes forward and
backward. Each element starts from its stored value and subtracts the products
of earlier results in a 40-bit working sum that wraps. The working sum is then
saturated to 32 bits, giving ``v``.

.. list-table::
   :header-rows: 1

   * - Element
     - Working sum
     - Result
   * - pivot L[j][j]
     - A[j][j] - sum over k < j of (L[j][k]^2 >> 20)
     - fail code 3 if ``v`` < 1,024 (2^-10), else floor(sqrt(v << 20))
   * - L[i][j], i > j
     - A[i][j] - sum over k < j of (L[i][k] L[j][k] >> 20)
     - div(v << 20, L[j][j]), limited to 27 bits
   * - y[i], forward
     - b[i] - sum over k < i of (L[i][k] y[k] >> 20)
     - div(v << 20, L[i][i]), limited to 32 bits
   * - x[i], backward
     - y[i] - sum over k > i of (L[k][i] x[k] >> 20)
     - div(v << 20, L[i][i]), limited to 32 bits

``div`` divides the magnitude, truncates toward zero and restores the sign.
The magnitude of a result is limited to 2^26 - 1 for a factor and to
2^31 - 1 for a solution. The solution x is in units of 2^-8 m for the first
four unknowns and 2^-18 s for the time.

The working words are then updated, each field wrapping at its width:

.. code-block:: text

   step[i] = (x[i] + 128) >> 8        i = 0..3, whole metres
   x, y, z, bias += step[0..3]        words 4 and 5
   T += (x[4] + 2) >> 2               word 6, units of 2^-16 s

The result is converged when ``|step[i]| <= conv_limit`` for all four
position and bias steps. Word 7 is not changed.

Common offset
-------------

``apply_offset`` sets

.. code-block:: text

   bias -= (offset_half * HALF + 128) >> 8

in working word 5, so that the next predictions need no offset.

Constants
---------

.. list-table::
   :header-rows: 1

   * - Name
     - GPS
     - BeiDou
     - Unit
   * - ``CHIP``
     - 75,021
     - 37,511
     - 2^-8 m (c / 1.023 MHz and c / 2.046 MHz)
   * - ``HALF``
     - 37,511
     - 18,755
     - 2^-8 m

The minimum pivot is 1,024 in units of 2^-20.

Memory errors
-------------

The orbit memory answers with ``mem_rsp_error`` only while the clk_q domain
is in reset, because every address of the solver is in range. In ``finish``
such a response repeats the access until it is answered without an error, so
a clk_q reset only delays the finish, and the finish always writes all four
result words. In every other operation the response ends the operation at
once with fail code 5. The working words 4 to 7 can then be partly updated,
and the sequencer stops the engine, so the state of the normal equations is
not specified.

Timing
------

A channel takes eight channel reads, one at a time, and when it is verified
three geometry reads, one interpolation division and 21 products through the
pipelined multiplier. The division overlaps the geometry reads. In a unit
simulation with a channel read taking 3 clk_h cycles and a memory access
2 clk_q cycles, a group of 12 verified channels took 1,082 clk_h cycles. That
is more channels than the eight of this design, and within the time that a
pass leaves for a group (Crepe-HSE specification, section Normal operation).
A solve takes about 700 clk_h cycles (five square roots of 26 steps, twenty
divisions of 16 steps and six memory accesses). These figures rest on
behavioural models of pass control and the orbit memory, so they are
estimates.
