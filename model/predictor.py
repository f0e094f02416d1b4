# Predictor model

from model import channel

SPEED_OF_LIGHT = 299_792_458
SAMPLE_RATE = 4_092_000
CHIP_RATE = (1_023_000, 2_046_000)
CARRIER = (1_575_420_000, 1_561_098_000)

NUM_SLOTS = 96
SLOT_WORDS = 10
SLOT_READ_WORDS = 7
FIX_WORKING = 4
LIST_BASE = 16
GEOMETRY_BASE = 32
GEOMETRY_BUFFER = 48
GEOMETRY_WORDS = 3

MIN_RANGE = 1 << 24
RECIPROCAL_SHIFT = 54
LINE_SHIFT = 24
MOD_BIAS_SHIFT = 14

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF


def rounded_ratio(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


# Chips per metre, units of 2^-32 chip
CHIPS_PER_METRE = tuple(rounded_ratio(rate << 32, SPEED_OF_LIGHT) for rate in CHIP_RATE)

# Code rate correction: code_inc = nominal - ((rr * CODE_SCALE) >> CODE_SHIFT)
NOMINAL_CODE_INC = (1 << 30, 1 << 31)
CODE_SCALE = rounded_ratio(1 << 59, SPEED_OF_LIGHT)
CODE_SHIFT = (45, 44)

# Carrier Doppler: car_inc = freq_offset - ((rr * CARRIER_SCALE) >> CARRIER_SHIFT)
CARRIER_SHIFT = 34
CARRIER_SCALE = tuple(rounded_ratio(frequency << 50, SPEED_OF_LIGHT * SAMPLE_RATE)
                      for frequency in CARRIER)


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=32):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def square_root(value):
    root = 0
    for bit in reversed(range(32)):
        trial = root | (1 << bit)
        if trial * trial <= value:
            root = trial
    return root


# Orbit slot

def encode_slot(a0, a1, a2, t_oe, clock, g2_init, system):
    """Ten orbit words of one slot; a0, a1 and a2 are per axis x, y, z."""
    def pair(low, high):
        return (low & MASK32) | ((high & MASK32) << 32)

    return [
        pair(a0[0], a0[1]),
        pair(a0[2], clock),
        pair(a1[0], a1[1]),
        pair(a1[2], a2[0]),
        pair(a2[1], a2[2]),
        t_oe & MASK64,
        (g2_init & 0x7FF) | ((system & 1) << 16),
        0,
        0,
        0,
    ]


def decode_slot(words):
    def low(word):
        return signed(word, 32)

    def high(word):
        return signed(word >> 32, 32)

    return {
        'a0': (low(words[0]), high(words[0]), low(words[1])),
        'a1': (low(words[2]), high(words[2]), low(words[3])),
        'a2': (high(words[3]), low(words[4]), high(words[4])),
        'clock': high(words[1]),
        't_oe': words[5] & MASK64,
        'g2_init': words[6] & 0x7FF,
        'system': (words[6] >> 16) & 1,
    }


# One satellite

def predict_satellite(words, slot, fix, offset_half, system, freq_offset):
    """Shadow words 0 to 5 and geometry words 0 to 2 of one satellite."""
    orbit = decode_slot(words)
    receiver = (signed(fix[FIX_WORKING], 32), signed(fix[FIX_WORKING] >> 32, 32),
                signed(fix[FIX_WORKING + 1], 32))
    bias = signed(fix[FIX_WORKING + 1] >> 32, 32)
    time = fix[FIX_WORKING + 2] & MASK64
    length = channel.CODE_LENGTH[system]

    # Evaluate the polynomial by Horner's rule
    tau = saturate(time - orbit['t_oe'])
    delta = []
    velocity = []
    for axis in range(3):
        product = orbit['a2'][axis] * tau
        mean = saturate(orbit['a1'][axis] + (product >> 30))
        velocity.append(saturate(orbit['a1'][axis] + (product >> 29)))
        position = orbit['a0'][axis] + ((mean * tau) >> 32)
        delta.append(saturate(position - receiver[axis]))

    # Take the range and the line of sight
    distance = square_root(sum(d * d for d in delta))
    near = distance < MIN_RANGE
    reciprocal = 0 if near else (1 << RECIPROCAL_SHIFT) // distance
    line = [(d * reciprocal) >> LINE_SHIFT for d in delta]
    range_rate = saturate(sum(u * v for u, v in zip(line, velocity)) >> 30)

    # Place the code phase
    negative_range = saturate(orbit['clock'] - distance - bias)
    scaled = negative_range * CHIPS_PER_METRE[system] + (offset_half << 31)
    biased = (scaled >> 32) + (length << MOD_BIAS_SHIFT)
    assert 0 <= biased and biased >> 16 < length
    phase = scaled % (length << 32)

    # Scale the code and carrier rates
    code_inc = NOMINAL_CODE_INC[system] - ((range_rate * CODE_SCALE) >> CODE_SHIFT[system])
    car_inc = freq_offset - ((range_rate * CARRIER_SCALE[system]) >> CARRIER_SHIFT)

    valid = slot < NUM_SLOTS and orbit['system'] == system and not near
    shadow = channel.shadow_words(system, orbit['g2_init'], phase, code_inc, car_inc,
                                  slot=slot, enable=valid)
    geometry = [
        (line[0] & MASK32) | ((line[1] & MASK32) << 32),
        (line[2] & MASK32) | ((range_rate & MASK32) << 32),
        (int(valid) << 63) | ((slot & 0x7F) << 56) | phase,
    ]
    return shadow, geometry


# One group

def visible_slot(fix, index):
    word = fix[LIST_BASE + index // 8]
    return (word >> (8 * (index % 8))) & 0xFF


def predict_group(orbit, fix, first, count, buffer, offset_half, system, freq_offset,
                  num_channels=12):
    """Shadow words of every channel; writes the geometry rows of the group into fix."""
    shadow = []
    for c in range(num_channels):
        if c >= count:
            shadow.append(channel.disabled_words())
            continue
        slot = visible_slot(fix, first + c)
        if slot < NUM_SLOTS:
            words = orbit[SLOT_WORDS * slot:SLOT_WORDS * slot + SLOT_READ_WORDS]
        else:
            words = [0] * SLOT_READ_WORDS
        words_c, geometry = predict_satellite(words, slot, fix, offset_half, system,
                                              freq_offset)
        shadow.append(words_c)
        base = GEOMETRY_BASE + GEOMETRY_BUFFER * buffer + GEOMETRY_WORDS * c
        fix[base:base + GEOMETRY_WORDS] = geometry
    return shadow


if __name__ == '__main__':
    for name, value in (('CHIPS_PER_METRE', CHIPS_PER_METRE), ('CODE_SCALE', CODE_SCALE),
                        ('CARRIER_SCALE', CARRIER_SCALE)):
        print(name, value)
