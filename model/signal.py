# Snapshot synthesis

from dataclasses import dataclass

import numpy as np

from model import channel

SAMPLE_RATE = 4.092e6
SNAPSHOT_WORDS = 1024
SNAPSHOT_SAMPLES = 16 * SNAPSHOT_WORDS
CHIP_RATE = (1.023e6, 2.046e6)
CARRIER = (1575.42e6, 1561.098e6)
SPEED_OF_LIGHT = 299792458.0
EPOCHS_PER_BIT = 20

# Set the quantizer threshold near one noise sigma, where a 2-bit sign and
# magnitude quantizer with levels 1 and 3 loses least.
THRESHOLD = 1.0


@dataclass
class Satellite:
    system: int
    prn: int
    code_phase: float            # chips at the first sample, 0 to L
    doppler: float = 0.0         # Hz
    cn0: float = 45.0            # dB-Hz
    carrier_phase: float = 0.0   # rad
    epoch_in_bit: int = 0        # code epochs of the current data bit before the first sample
    data_bits: tuple = (0, 0)    # one bit per 20 ms, first the bit at the first sample


def epoch_signs(satellite, epochs):
    """Sign bit (0 or 1) of each code epoch from data bits and, for BeiDou, the NH code."""
    position = epochs + satellite.epoch_in_bit
    bits = np.array(satellite.data_bits, dtype=np.int64)
    sign = bits[np.minimum(position // EPOCHS_PER_BIT, len(bits) - 1)]
    if satellite.system == channel.BEIDOU:
        nh = np.array(channel.NH_CODE, dtype=np.int64)
        sign = sign ^ nh[position % EPOCHS_PER_BIT]
    return sign


def satellite_signal(satellite, time):
    system = satellite.system
    length = channel.CODE_LENGTH[system]
    code = channel.gold_code(system, channel.g2_init_of(system, satellite.prn))

    # Follow code phase with the code Doppler
    rate = CHIP_RATE[system] * (1.0 + satellite.doppler / CARRIER[system])
    phase = satellite.code_phase + rate * time
    chip_index = np.floor(phase).astype(np.int64)
    epochs = chip_index // length
    chips = code[chip_index % length] ^ epoch_signs(satellite, epochs)

    # Rotate the carrier
    amplitude = np.sqrt(2.0 * 10.0 ** (satellite.cn0 / 10.0) / SAMPLE_RATE)
    angle = 2.0 * np.pi * satellite.doppler * time + satellite.carrier_phase
    return amplitude * (1 - 2 * chips) * np.exp(1j * angle)


def quantize(values):
    sign = (values < 0).astype(np.uint64)
    magnitude = (np.abs(values) > THRESHOLD).astype(np.uint64)
    return (sign << np.uint64(1)) | magnitude


def pack(i_bits, q_bits):
    nibbles = (i_bits | (q_bits << np.uint64(2))).reshape(SNAPSHOT_WORDS, 16)
    shifts = np.arange(16, dtype=np.uint64) * np.uint64(4)
    return np.bitwise_or.reduce(nibbles << shifts[None, :], axis=1)


def synthesize(satellites, seed):
    """Snapshot words (1,024 of 64 bits) for a list of satellites in unit-variance noise."""
    rng = np.random.default_rng(seed)
    time = np.arange(SNAPSHOT_SAMPLES) / SAMPLE_RATE
    total = rng.standard_normal(SNAPSHOT_SAMPLES) + 1j * rng.standard_normal(SNAPSHOT_SAMPLES)
    for satellite in satellites:
        total = total + satellite_signal(satellite, time)
    return pack(quantize(total.real), quantize(total.imag))


def nominal_words(satellite, slot=0, frequency_error=0.0, phase_error=0.0):
    """Shadow words that track a satellite as synthesized, with optional errors."""
    system = satellite.system
    length = channel.CODE_LENGTH[system]
    rate = CHIP_RATE[system] * (1.0 + satellite.doppler / CARRIER[system])
    code_phase = int(round((satellite.code_phase + phase_error) % length * 2.0 ** 32))
    code_inc = int(round(rate / SAMPLE_RATE * 2.0 ** 32))
    car_inc = int(round((satellite.doppler + frequency_error) / SAMPLE_RATE * 2.0 ** 32))
    return channel.shadow_words(system, channel.g2_init_of(system, satellite.prn),
                                code_phase, code_inc, car_inc, slot)
