# Correlator channel model

import numpy as np

GPS = 0
BEIDOU = 1

CODE_LENGTH = (1023, 2046)
REGISTER_BITS = (10, 11)
G1_ZERO = (0x3FF, 0x2AA)
G1_TAPS = ((3, 10), (1, 7, 8, 9, 10, 11))
G2_TAPS = ((2, 3, 6, 8, 9, 10), (1, 2, 3, 4, 5, 8, 9, 11))

PASS_CYCLES = 4096
SAMPLES_PER_CYCLE = 4
TAPS = 8
MIN_FRAGMENT = 32
SUM_MAX = (1 << 17) - 1
SUM_MIN = -(1 << 17)
POWER_MAX = (1 << 32) - 1

COS_TABLE = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SIN_TABLE = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)

# G2 delay in chips of GPS PRNs 1 to 32, from the NAVSTAR GPS Space Segment /
# Navigation User Interfaces specification (IS-GPS-200), Table 3-Ia (code
# phase assignments), column "G2 Delay".
GPS_G2_DELAY = {
    1: 5, 2: 6, 3: 7, 4: 8, 5: 17, 6: 18, 7: 139, 8: 140,
    9: 141, 10: 251, 11: 252, 12: 254, 13: 255, 14: 256, 15: 257, 16: 258,
    17: 469, 18: 470, 19: 471, 20: 472, 21: 473, 22: 474, 23: 509, 24: 512,
    25: 513, 26: 514, 27: 515, 28: 516, 29: 859, 30: 860, 31: 861, 32: 862,
}

# First ten chips of GPS PRN 1 in octal, same table, column "First 10 Chips C/A".
GPS_PRN1_FIRST_CHIPS = 0o1440

# G2 phase assignment (the two G2 stages added for the output) of BeiDou PRNs
# 1 to 37, from the BeiDou Navigation Satellite System Signal In Space Interface
# Control Document, Open Service Signal B1I, ranging code section, table of the
# G2 phase assignments.
BEIDOU_G2_PHASE = {
    1: (1, 3), 2: (1, 4), 3: (1, 5), 4: (1, 6), 5: (1, 8), 6: (1, 9),
    7: (1, 10), 8: (1, 11), 9: (2, 7), 10: (3, 4), 11: (3, 5), 12: (3, 6),
    13: (3, 8), 14: (3, 9), 15: (3, 10), 16: (3, 11), 17: (4, 5), 18: (4, 6),
    19: (4, 8), 20: (4, 9), 21: (4, 10), 22: (4, 11), 23: (5, 6), 24: (5, 8),
    25: (5, 9), 26: (5, 10), 27: (5, 11), 28: (6, 8), 29: (6, 9), 30: (6, 10),
    31: (6, 11), 32: (8, 9), 33: (8, 10), 34: (8, 11), 35: (9, 10), 36: (9, 11),
    37: (10, 11),
}

# Initial G2 phase of B1I, same section
BEIDOU_G2_ZERO = 0x2AA

# Secondary (Neumann-Hoffman) code of the D1 message, same document, section on
# the secondary code of D1
NH_CODE = (0, 0, 0, 0, 0, 1, 0, 0, 1, 1, 0, 1, 0, 1, 0, 0, 1, 1, 1, 0)


# Gold generator

def register_step(state, taps, bits):
    feedback = 0
    for stage in taps:
        feedback ^= (state >> (stage - 1)) & 1
    return ((state << 1) | feedback) & ((1 << bits) - 1)


def register_output(state, bits):
    return (state >> (bits - 1)) & 1


def gold_step(system, g1, g2):
    bits = REGISTER_BITS[system]
    return (register_step(g1, G1_TAPS[system], bits),
            register_step(g2, G2_TAPS[system], bits))


def gold_chip(system, g1, g2):
    bits = REGISTER_BITS[system]
    return register_output(g1, bits) ^ register_output(g2, bits)


def gold_states(system, g2_init, index):
    """G1 and G2 states at chip index, stepped from chip 0."""
    g1 = G1_ZERO[system]
    g2 = g2_init
    for _ in range(index % CODE_LENGTH[system]):
        g1, g2 = gold_step(system, g1, g2)
    return g1, g2


def gold_code(system, g2_init):
    length = CODE_LENGTH[system]
    code = np.zeros(length, dtype=np.int64)
    g1 = G1_ZERO[system]
    g2 = g2_init
    for k in range(length):
        code[k] = gold_chip(system, g1, g2)
        g1, g2 = gold_step(system, g1, g2)
    return code


# PRN G2 states

def register_sequence(state, taps, bits, count):
    sequence = []
    for _ in range(count):
        sequence.append(register_output(state, bits))
        state = register_step(state, taps, bits)
    return sequence


def state_from_outputs(outputs, bits):
    # The last stage shows the first output, stage 1 the last.
    state = 0
    for i, chip in enumerate(outputs[:bits]):
        state |= chip << (bits - 1 - i)
    return state


def gps_g2_init(prn):
    delay = GPS_G2_DELAY[prn]
    length = CODE_LENGTH[GPS]
    sequence = register_sequence(0x3FF, G2_TAPS[GPS], 10, length)
    delayed = [sequence[(i - delay) % length] for i in range(10)]
    return state_from_outputs(delayed, 10)


def beidou_g2_init(prn):
    first, second = BEIDOU_G2_PHASE[prn]
    state = BEIDOU_G2_ZERO
    outputs = []
    for _ in range(11):
        outputs.append(((state >> (first - 1)) ^ (state >> (second - 1))) & 1)
        state = register_step(state, G2_TAPS[BEIDOU], 11)
    return state_from_outputs(outputs, 11)


def g2_init_of(system, prn):
    return gps_g2_init(prn) if system == GPS else beidou_g2_init(prn)


def check_gps_prn1():
    code = gold_code(GPS, gps_g2_init(1))
    first = 0
    for chip in code[:10]:
        first = (first << 1) | int(chip)
    return first == GPS_PRN1_FIRST_CHIPS


# Shadow words

def shadow_words(system, g2_init, code_phase, code_inc, car_inc, slot=0, enable=True):
    """Shadow words 0 to 5 for a start code phase in units of 2^-32 chip."""
    length = CODE_LENGTH[system]
    code_phase %= length << 32
    k0 = ((code_phase >> 32) - 2) % length
    hist = 0
    g1, g2 = gold_states(system, g2_init, k0)
    for i in range(8):
        hist |= gold_chip(system, g1, g2) << i
        if (k0 + i) % length == length - 1:
            g1, g2 = G1_ZERO[system], g2_init
        else:
            g1, g2 = gold_step(system, g1, g2)
    return [
        code_phase & 0xFFFFFFFF,
        code_inc & 0xFFFFFFFF,
        car_inc & 0xFFFFFFFF,
        (int(enable) << 31) | (system << 30) | ((slot & 0x7F) << 16) | k0,
        (g2 << 16) | g1,
        (g2_init << 16) | hist,
    ]


def disabled_words():
    return [0, 0, 0, 0, 0, 0]


# Snapshot samples

def unpack_snapshot(words):
    """Sample values I and Q (-3, -1, 1, 3) of a list of 64-bit words."""
    words = np.asarray(words, dtype=np.uint64)
    shifts = np.arange(16, dtype=np.uint64) * np.uint64(4)
    nibbles = ((words[:, None] >> shifts[None, :]) & np.uint64(0xF)).astype(np.int64).ravel()
    i_value = np.where(nibbles & 1, 3, 1) * np.where(nibbles & 2, -1, 1)
    q_value = np.where(nibbles & 4, 3, 1) * np.where(nibbles & 8, -1, 1)
    return i_value, q_value


# Channel pass

def chip_stream(system, g1, g2, index, g2_init, count):
    """Chips from generator states at chip index, with the chip-0 reload at L."""
    length = CODE_LENGTH[system]
    bits = REGISTER_BITS[system]
    g1_taps = G1_TAPS[system]
    g2_taps = G2_TAPS[system]
    chips = np.zeros(count, dtype=np.int64)
    for n in range(count):
        chips[n] = register_output(g1, bits) ^ register_output(g2, bits)
        if index == length - 1:
            g1, g2, index = G1_ZERO[system], g2_init, 0
        else:
            g1 = register_step(g1, g1_taps, bits)
            g2 = register_step(g2, g2_taps, bits)
            index += 1
    return chips


def saturate_sums(cycle_sums, starts):
    """Run 18-bit saturating sums over fragments, returning each fragment's closing sum."""
    totals = []
    ends = list(starts[1:]) + [len(cycle_sums)]
    for start, end in zip(starts, ends):
        part = cycle_sums[start:end]
        running = np.cumsum(part, axis=0)

        # Take the exact sum when no partial sum leaves the range, else step it
        if running.size == 0 or (running.max() <= SUM_MAX and running.min() >= SUM_MIN):
            totals.append(running[-1] if running.size else np.zeros(part.shape[1:], dtype=np.int64))
            continue
        total = np.zeros(part.shape[1:], dtype=np.int64)
        for row in part:
            total = np.clip(total + row, SUM_MIN, SUM_MAX)
        totals.append(total)
    return totals


def channel_pass(i_samples, q_samples, words):
    """Tap powers of one channel over one pass of 4,096 cycles."""
    if not (words[3] >> 31) & 1:
        return np.zeros(TAPS, dtype=np.int64)

    # Decode shadow words
    code_frac = words[0] & 0xFFFFFFFF
    code_inc = words[1] & 0xFFFFFFFF
    car_inc = words[2] & 0xFFFFFFFF
    system = (words[3] >> 30) & 1
    k0 = words[3] & 0x7FF
    g1 = words[4] & 0x7FF
    g2 = (words[4] >> 16) & 0x7FF
    hist = words[5] & 0xFF
    g2_init = (words[5] >> 16) & 0x7FF
    length = CODE_LENGTH[system]
    cycles = np.arange(PASS_CYCLES, dtype=np.int64)
    j = np.arange(SAMPLES_PER_CYCLE, dtype=np.int64)

    # Advance the code NCO
    total = code_frac + 4 * code_inc * cycles
    frac = total & 0xFFFFFFFF
    advanced = total >> 32
    step = ((frac + 4 * code_inc) >> 32)

    # Build the chip sequence from chip k0 on
    count = int(advanced[-1] + step[-1]) + 8
    stream = chip_stream(system, g1, g2, (k0 + 8) % length, g2_init, count)
    history = np.array([(hist >> i) & 1 for i in range(8)], dtype=np.int64)
    sequence = np.concatenate([history, stream])

    # Select each tap's chip
    quarter = (frac[:, None] + j[None, :] * code_inc) >> 30
    m = np.arange(TAPS, dtype=np.int64)
    offset = (quarter[:, :, None] + 2 * m[None, None, :] - 7) // 4 + 2
    chips = sequence[advanced[:, None, None] + offset]
    sign = 1 - 2 * chips

    # Wipe off the carrier
    car_high = car_inc >> 16
    phase_high = ((4 * car_inc * cycles) & 0xFFFFFFFF) >> 16
    index = ((phase_high[:, None] + j[None, :] * car_high) & 0xFFFF) >> 13
    i_in = i_samples.reshape(PASS_CYCLES, SAMPLES_PER_CYCLE)
    q_in = q_samples.reshape(PASS_CYCLES, SAMPLES_PER_CYCLE)
    cos = COS_TABLE[index]
    sin = SIN_TABLE[index]
    i_wiped = i_in * cos + q_in * sin
    q_wiped = q_in * cos - i_in * sin

    # Sum each cycle per tap
    cycle_i = np.einsum('njm,nj->nm', sign, i_wiped)
    cycle_q = np.einsum('njm,nj->nm', sign, q_wiped)

    # Find the fragment ends
    prompt = (k0 + advanced + 2) % length
    closes = prompt + step >= length
    closes[-1] = True
    ends = np.nonzero(closes)[0]
    starts = np.concatenate([[0], ends[:-1] + 1])
    lengths = ends - starts + 1

    # Close fragments and square
    sums_i = saturate_sums(cycle_i, starts)
    sums_q = saturate_sums(cycle_q, starts)
    power = np.zeros(TAPS, dtype=np.int64)
    for n in range(len(starts)):
        if lengths[n] < MIN_FRAGMENT:
            continue
        power = np.minimum(power + ((sums_i[n] ** 2 + sums_q[n] ** 2) >> 6), POWER_MAX)
    return power


def channel_pass_stepped(i_samples, q_samples, words):
    """The same pass one cycle at a time, as the channel's registers step."""
    if not (words[3] >> 31) & 1:
        return np.zeros(TAPS, dtype=np.int64)

    # Commit the shadow words
    frac = words[0] & 0xFFFFFFFF
    inc = words[1] & 0xFFFFFFFF
    car_inc = words[2] & 0xFFFFFFFF
    system = (words[3] >> 30) & 1
    k = words[3] & 0x7FF
    g1 = words[4] & 0x7FF
    g2 = (words[4] >> 16) & 0x7FF
    hist = words[5] & 0xFF
    g2_init = (words[5] >> 16) & 0x7FF
    length = CODE_LENGTH[system]
    index = (k + 8) % length
    phase = 0
    sums = [[0, 0] for _ in range(TAPS)]
    fragment = 0
    power = [0] * TAPS

    for n in range(PASS_CYCLES):
        cycle = [[0, 0] for _ in range(TAPS)]
        car_high = car_inc >> 16
        for j in range(SAMPLES_PER_CYCLE):
            # Wipe off one sample
            i_value = int(i_samples[4 * n + j])
            q_value = int(q_samples[4 * n + j])
            t = (((phase >> 16) + j * car_high) & 0xFFFF) >> 13
            cos = int(COS_TABLE[t])
            sin = int(SIN_TABLE[t])
            i_wiped = i_value * cos + q_value * sin
            q_wiped = q_value * cos - i_value * sin

            # Correlate every tap
            u = (frac + j * inc) & 0x3FFFFFFFF
            for m in range(TAPS):
                bit = (hist >> (((u >> 30) + 2 * m - 7) // 4 + 2)) & 1
                sign = -1 if bit else 1
                cycle[m][0] += sign * i_wiped
                cycle[m][1] += sign * q_wiped
        for m in range(TAPS):
            for part in range(2):
                sums[m][part] = min(max(sums[m][part] + cycle[m][part], SUM_MIN), SUM_MAX)
        fragment += 1

        # Advance the code NCO and the history
        s = (frac + 4 * inc) & 0x3FFFFFFFF
        frac = s & 0xFFFFFFFF
        advance = s >> 32
        closes = (k + 2) % length + advance >= length or n == PASS_CYCLES - 1
        for _ in range(advance):
            chip = gold_chip(system, g1, g2)
            hist = (hist >> 1) | (chip << 7)
            if index == length - 1:
                g1, g2, index = G1_ZERO[system], g2_init, 0
            else:
                g1, g2 = gold_step(system, g1, g2)
                index += 1
            k = (k + 1) % length
        phase = (phase + 4 * car_inc) & 0xFFFFFFFF

        # Close the fragment and square
        if closes:
            if fragment >= MIN_FRAGMENT:
                for m in range(TAPS):
                    value = (sums[m][0] ** 2 + sums[m][1] ** 2) >> 6
                    power[m] = min(power[m] + value, POWER_MAX)
            sums = [[0, 0] for _ in range(TAPS)]
            fragment = 0
    return np.array(power, dtype=np.int64)


def run_pass(snapshot, channel_words):
    """Tap powers of every channel, one row per channel."""
    i_samples, q_samples = unpack_snapshot(snapshot)
    return np.array([channel_pass(i_samples, q_samples, words) for words in channel_words],
                    dtype=np.int64)


if __name__ == '__main__':
    print('GPS PRN 1 first chips octal 1440:', 'ok' if check_gps_prn1() else 'WRONG')
