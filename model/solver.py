# Solver arithmetic

GPS = 0
BEIDOU = 1

# Chip and half-chip lengths in units of 2^-8 m (c / 1.023 MHz and c / 2.046 MHz)
CHIP_Q8 = (75021, 37511)
HALF_CHIP_Q8 = (37511, 18755)

TAPS = 8
UNKNOWNS = 5
FRACTION = 20
ONE = 1 << FRACTION
MIN_PIVOT = 1 << 10
MIN_VERIFIED = 5
COUNT_MAX = 31

MATRIX_BITS = 32
WORK_BITS = 40
FACTOR_BITS = 27

FIX_INPUT = 0
FIX_WORKING = 4
FIX_RESULT = 8
FIX_ROWS = 4
GEOMETRY_BASE = 32
GEOMETRY_BUFFER = 48
GEOMETRY_WORDS = 3

FAIL_NONE = 0
FAIL_FEW = 2
FAIL_PIVOT = 3


# Integer helpers

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed32(word):
    return wrap(word, 32)


def divide(numerator, divisor, bits):
    """Divide toward zero and limit the magnitude to the signed range of bits."""
    quotient = min(abs(numerator) // divisor, (1 << (bits - 1)) - 1)
    return -quotient if numerator < 0 else quotient


def square_root(value):
    root = 0
    for bit in reversed(range(0, value.bit_length() + 2, 2)):
        trial = root | (1 << (bit // 2))
        if trial * trial <= value:
            root = trial
    return root


def product(a, b, shift):
    return (a * b) >> shift


def pack(low, high):
    return (low & 0xFFFFFFFF) | ((high & 0xFFFFFFFF) << 32)


def entry(i, j):
    if i < j:
        i, j = j, i
    return i * (i + 1) // 2 + j


# Peak search and residual

def peak_search(powers):
    index = 0
    for m in range(1, TAPS):
        if powers[m] > powers[index]:
            index = m
    early = powers[index - 1] if index > 0 else 0
    late = powers[index + 1] if index < TAPS - 1 else 0
    return index, powers[index], early, late


def residual_chips(index, peak, early, late, grid_offset=0):
    """Code phase of the peak against the prediction, in 1/256 chip."""
    # Exact for the square of a triangular correlation peak with taps half a chip apart
    span = 2 * peak + max(early, late) - 3 * min(early, late)
    difference = late - early
    step = (abs(difference) * 192) // span if span else 0
    if difference < 0:
        step = -step
    return (2 * index - 7) * 64 + step - grid_offset


def grid_offset(words, system):
    """Predicted phase against the nearest half chip, in 1/256 chip, BeiDou only."""
    # The snapshot holds exactly two samples of a BeiDou chip, so the peak tap
    # only tells which half chip holds the signal. Measure from the centre of
    # that half chip, because a residual taken from the prediction stays near
    # an odd quarter chip and the fix never settles.
    if system != BEIDOU:
        return 0
    return wrap(words[2] >> 24, 7)


def residual_metres(residual, system):
    """Pseudorange residual in 2^-16 m. A later code phase is a shorter range."""
    return -residual * CHIP_Q8[system]


def geometry_row(words):
    ux = signed32(words[0])
    uy = signed32(words[0] >> 32)
    uz = signed32(words[1])
    range_rate = signed32(words[1] >> 32)
    valid = (words[2] >> 63) & 1
    row = [-(ux >> 10), -(uy >> 10), -(uz >> 10), ONE, range_rate >> 6]
    return row, valid


class Solver:
    def __init__(self, num_channels=12):
        self.num_channels = num_channels
        self.matrix = [0] * (UNKNOWNS * (UNKNOWNS + 1) // 2)
        self.vector = [0] * UNKNOWNS
        self.count = 0
        self.in_iteration = False
        self.num_visible = 0
        self.converged = False
        self.fail_code = FAIL_NONE

    def clear(self):
        self.matrix = [0] * len(self.matrix)
        self.vector = [0] * UNKNOWNS
        self.count = 0

    def finish_operation(self, fail_code=FAIL_NONE, converged=False):
        self.fail_code = fail_code
        self.converged = converged

    # Operations

    def init(self, fix):
        for k in range(FIX_ROWS):
            fix[FIX_WORKING + k] = fix[FIX_INPUT + k]
        self.num_visible = fix[FIX_INPUT + 3] & 0xFF
        self.clear()
        self.in_iteration = False
        self.finish_operation()

    def group(self, fix, powers, buffer, count, search, threshold, system):
        if search or not self.in_iteration:
            self.clear()
        for c in range(min(count, self.num_channels)):
            index, peak, early, late = peak_search(powers[c])
            if peak <= threshold:
                continue
            if search:
                self.count = min(self.count + 1, COUNT_MAX)
                continue
            base = GEOMETRY_BASE + GEOMETRY_BUFFER * buffer + GEOMETRY_WORDS * c
            row, valid = geometry_row(fix[base:base + GEOMETRY_WORDS])
            if not valid:
                continue
            self.count = min(self.count + 1, COUNT_MAX)
            offset = grid_offset(fix[base:base + GEOMETRY_WORDS], system)
            residual = residual_metres(residual_chips(index, peak, early, late, offset), system)
            self.accumulate(row, residual)
        self.in_iteration = not search
        self.finish_operation()

    def accumulate(self, row, residual):
        for i in range(UNKNOWNS):
            for j in range(i + 1):
                k = entry(i, j)
                self.matrix[k] = wrap(self.matrix[k] + product(row[i], row[j], FRACTION),
                                      MATRIX_BITS)
            self.vector[i] = wrap(self.vector[i] + product(row[i], residual, FRACTION + 8),
                                  MATRIX_BITS)

    def solve(self, fix, conv_limit):
        count = self.count if self.in_iteration else 0
        self.in_iteration = False
        if count < MIN_VERIFIED:
            self.finish_operation(FAIL_FEW)
            return
        factor = list(self.matrix)
        update = self.factorize(factor)
        if update is None:
            self.finish_operation(FAIL_PIVOT)
            return
        self.write_fix(fix, update, conv_limit)

    def factorize(self, factor):
        # Factor in place, lower triangle by columns
        for j in range(UNKNOWNS):
            pivot = factor[entry(j, j)]
            for k in range(j):
                pivot -= product(factor[entry(j, k)], factor[entry(j, k)], FRACTION)
            pivot = saturate(wrap(pivot, WORK_BITS), MATRIX_BITS)
            if pivot < MIN_PIVOT:
                return None
            diagonal = square_root(pivot << FRACTION)
            factor[entry(j, j)] = diagonal
            for i in range(j + 1, UNKNOWNS):
                value = factor[entry(i, j)]
                for k in range(j):
                    value -= product(factor[entry(i, k)], factor[entry(j, k)], FRACTION)
                value = saturate(wrap(value, WORK_BITS), MATRIX_BITS)
                factor[entry(i, j)] = divide(value << FRACTION, diagonal, FACTOR_BITS)

        # Substitute forward
        solution = list(self.vector)
        for i in range(UNKNOWNS):
            value = solution[i]
            for k in range(i):
                value -= product(factor[entry(i, k)], solution[k], FRACTION)
            value = saturate(wrap(value, WORK_BITS), MATRIX_BITS)
            solution[i] = divide(value << FRACTION, factor[entry(i, i)], MATRIX_BITS)

        # Substitute backward
        for i in reversed(range(UNKNOWNS)):
            value = solution[i]
            for k in range(i + 1, UNKNOWNS):
                value -= product(factor[entry(k, i)], solution[k], FRACTION)
            value = saturate(wrap(value, WORK_BITS), MATRIX_BITS)
            solution[i] = divide(value << FRACTION, factor[entry(i, i)], MATRIX_BITS)
        return solution

    def write_fix(self, fix, update, conv_limit):
        steps = [(update[i] + 128) >> 8 for i in range(4)]
        time_step = (update[4] + 2) >> 2
        x = signed32(fix[FIX_WORKING]) + steps[0]
        y = signed32(fix[FIX_WORKING] >> 32) + steps[1]
        z = signed32(fix[FIX_WORKING + 1]) + steps[2]
        bias = signed32(fix[FIX_WORKING + 1] >> 32) + steps[3]
        fix[FIX_WORKING] = pack(x, y)
        fix[FIX_WORKING + 1] = pack(z, bias)
        fix[FIX_WORKING + 2] = (fix[FIX_WORKING + 2] + time_step) & ((1 << 64) - 1)
        converged = all(abs(step) <= conv_limit for step in steps)
        self.finish_operation(FAIL_NONE, converged)

    def apply_offset(self, fix, offset_half, system):
        correction = (offset_half * HALF_CHIP_Q8[system] + 128) >> 8
        word = fix[FIX_WORKING + 1]
        bias = signed32(word >> 32) - correction
        fix[FIX_WORKING + 1] = pack(word, bias)
        self.in_iteration = False
        self.finish_operation()

    def finish(self, fix):
        for k in range(FIX_ROWS):
            fix[FIX_RESULT + k] = fix[FIX_WORKING + k]
        self.in_iteration = False
        self.finish_operation()
