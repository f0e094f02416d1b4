# Test case generator

import argparse
import os
from dataclasses import dataclass, field

import numpy as np

from model import channel
from model import engine
from model import predictor
from model import signal
from model import solver

NUM_CHANNELS = 8
MAX_PASSES = 4

RUN_START = 1
RUN_PREDICT = 2
RUN_PASS = 3
RUN_PREDICT_PASS = 4

DEFAULT_THRESHOLD = 0x00010000
DEFAULT_LIMITS = 0x00000408

STATUS_SNAPSHOT_VALID = 1 << 2
STATUS_PASS_MASK = 0x03000007
STATUS_PREDICT_MASK = 0x030000FF


def limits(max_iter, search_min, conv_limit):
    return (conv_limit << 16) | (search_min << 8) | max_iter


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.snapshot = np.zeros(1024, dtype=np.uint64)
        self.orbit = [0] * 1024
        self.fix = [0] * 128
        self.config = [0] * 16
        self.channels = [[0] * 8 for _ in range(MAX_PASSES * 16)]
        self.expected = [0] * 1024
        self.config[1] = DEFAULT_THRESHOLD
        self.config[2] = DEFAULT_LIMITS
        self.config[8] = 128
        self.config[9] = NUM_CHANNELS
        self.config[10] = seed

    def set_registers(self, ctrl=0, threshold=DEFAULT_THRESHOLD, limit_word=DEFAULT_LIMITS,
                      freq_offset=0, search_window=0):
        self.config[0:5] = [ctrl, threshold, limit_word, freq_offset & 0xFFFFFFFF, search_window]

    def set_run(self, run, passes=0, orbit_words=0):
        self.config[5] = run
        self.config[6] = passes
        self.config[7] = orbit_words

    def set_pass_words(self, pass_index, words_by_channel):
        for c, words in enumerate(words_by_channel):
            self.channels[pass_index * 16 + c] = list(words) + [0, 0]

    def expect_status(self, status, mask):
        self.expected[0] = status
        self.expected[1] = mask

    def expect_counts(self, pass_count, search_result):
        self.expected[2] = pass_count
        self.expected[3] = search_result
        self.expected[4] = 1

    def expect_fix(self, words, indices):
        for i in indices:
            self.expected[64 + i] = words[i] & 0xFFFFFFFFFFFFFFFF
            self.expected[8 + i // 64] |= 1 << (i % 64)

    def expect_shadow(self, words_by_channel):
        for c, words in enumerate(words_by_channel):
            for w in range(6):
                self.expected[192 + 8 * c + w] = words[w]
            self.expected[10] |= 1 << c

    def expect_powers(self, pass_index, powers):
        for c, row in enumerate(powers):
            for m in range(8):
                self.expected[320 + 128 * pass_index + 8 * c + m] = int(row[m])
            self.expected[12 + pass_index] |= 1 << c
        self.expected[11] = max(self.expected[11], pass_index + 1)

    def write(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        write_hex(os.path.join(path, 'snapshot.hex'), [int(w) for w in self.snapshot], 16)
        write_hex(os.path.join(path, 'orbit.hex'), self.orbit, 16)
        write_hex(os.path.join(path, 'fix.hex'), self.fix, 16)
        write_hex(os.path.join(path, 'config.hex'), self.config, 8)
        write_hex(os.path.join(path, 'channels.hex'), [w for words in self.channels for w in words], 8)
        write_hex(os.path.join(path, 'expected.hex'), self.expected, 16)


def cross_check(snapshot, words_by_channel, powers):
    """Step the first enabled channel cycle by cycle and compare it with the array model."""
    i_samples, q_samples = channel.unpack_snapshot(snapshot)
    for c, words in enumerate(words_by_channel):
        if (words[3] >> 31) & 1:
            stepped = channel.channel_pass_stepped(i_samples, q_samples, words)
            if not np.array_equal(stepped, powers[c]):
                raise SystemExit(f'channel {c}: stepped model gives {stepped}, array model {powers[c]}')
            return c
    return None


def write_hex(path, words, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, 'w') as handle:
        for word in words:
            handle.write(f'{int(word) & mask:0{digits}x}\n')


# Manual pass cases

def manual_pass_case(case, satellites, assignments, silent=()):
    """Synthesize a snapshot and run one manual pass per channel assignment list."""
    present = [s for i, s in enumerate(satellites) if i not in silent]
    case.snapshot = signal.synthesize(present, case.seed)
    case.set_run(RUN_PASS, passes=len(assignments))
    for p, assignment in enumerate(assignments):
        words = []
        for entry in assignment:
            if entry is None:
                words.append(channel.disabled_words())
            else:
                index, options = entry
                if 'creep' in options:
                    words.append(creep_words(satellites[index], index, options['creep']))
                else:
                    words.append(signal.nominal_words(satellites[index], slot=index, **options))
        words += [channel.disabled_words()] * (NUM_CHANNELS - len(words))
        case.set_pass_words(p, words)
        powers = channel.run_pass(case.snapshot, words)
        checked = cross_check(case.snapshot, words, powers)
        midpass = [c for c, entry in enumerate(assignment)
                   if entry is not None and entry[1].get('creep') == CREEP_MIDPASS]
        check_creep_sensitive(case.snapshot, words, powers, midpass)
        case.expect_powers(p, powers)
        print(f'  pass {p}: peak powers', ' '.join(str(int(row.max())) for row in powers),
              f'(channel {checked} stepped)')
    case.expect_status(STATUS_SNAPSHOT_VALID, STATUS_PASS_MASK)
    return case


def pass_beidou_nh(seed):
    rng = np.random.default_rng(seed)
    satellites = []
    for nh_phase in range(20):
        satellites.append(signal.Satellite(
            channel.BEIDOU, prn=nh_phase + 1,
            code_phase=float(rng.uniform(0, 2046)),
            doppler=float(rng.uniform(-4000, 4000)),
            cn0=float(rng.uniform(44, 48)),
            carrier_phase=float(rng.uniform(0, 2 * np.pi)),
            epoch_in_bit=nh_phase,
            data_bits=tuple(int(b) for b in rng.integers(0, 2, 2))))

    # Put the last satellite at start chip 2,045, where the history wraps
    satellites[19].code_phase = 2045.6
    first = [(i, {}) for i in range(8)]
    second = [(i, {}) for i in range(8, 16)]
    third = [(i, {}) for i in range(16, 20)] + [(i, {}) for i in range(4)]
    return manual_pass_case(Case('pass_beidou_nh', seed), satellites, [first, second, third])


def pass_gps(seed):
    rng = np.random.default_rng(seed)
    phases = [0.3, 1.55, 1022.7, 310.0, 523.25, 777.9, 96.4, 640.1, 901.6]
    edges = [0, 0, 0, 18, 19, 17, 0, 0, 0]
    satellites = []
    for i, code_phase in enumerate(phases):
        satellites.append(signal.Satellite(
            channel.GPS, prn=i + 1, code_phase=code_phase,
            doppler=float(rng.uniform(-4500, 4500)),
            cn0=float(rng.uniform(44, 48)),
            carrier_phase=float(rng.uniform(0, 2 * np.pi)),
            epoch_in_bit=edges[i],
            data_bits=(0, 1) if edges[i] else (1, 1)))

    # Mix start chips, bit edges, frequency and code errors and a missing satellite
    satellites.append(signal.Satellite(channel.GPS, prn=20, code_phase=400.0))
    first = [(0, {}), (1, {}), (2, {}), (3, {}),
             (0, {'frequency_error': 500.0}), (3, {'frequency_error': -500.0}),
             None, (9, {})]
    second = [(4, {}), (5, {}), (6, {'phase_error': 1.0}), (7, {'phase_error': -0.5}),
              (8, {}), (2, {'frequency_error': 500.0}), (6, {}), (8, {'phase_error': 0.25})]
    third = [(c, {'creep': CREEP_SHORT}) for c in range(NUM_CHANNELS)]
    fourth = [(c, {'creep': CREEP_MIDPASS}) for c in range(NUM_CHANNELS)]
    return manual_pass_case(Case('pass_gps', seed), satellites, [first, second, third, fourth],
                            silent={9})


# The short creep starts 24,576 units of 2^-32 chip below a quarter chip with
# bit 2 clear and grows 4 units a cycle, so it ends 8,192 units short and an
# add error of a few units a cycle moves the crossing into the pass. The
# mid-pass creep grows 1,020 units a cycle from 2,048 cycles below the quarter,
# so any of the low eight bits of code_inc moves its crossing by 8 cycles or
# more, and bit 7 (512 units a cycle) pushes it out of the pass.
CREEP_SHORT = (24576, 1)
CREEP_MIDPASS = (2048 * 4 * 255, 255)


def creep_words(satellite, slot, creep):
    """Shadow words that start below the quarter chip nearest the satellite and creep toward it."""
    below, extra = creep
    length = channel.CODE_LENGTH[satellite.system]
    quarter = 1 << 30
    phase = int(round(satellite.code_phase % length * 2.0 ** 32))
    code_phase = (phase + quarter // 2) // quarter * quarter - below
    car_inc = int(round(satellite.doppler / signal.SAMPLE_RATE * 2.0 ** 32))
    return channel.shadow_words(satellite.system, channel.g2_init_of(satellite.system, satellite.prn),
                                code_phase, quarter + extra, car_inc, slot)


def check_creep_sensitive(snapshot, words_by_channel, powers, channels):
    """Fail unless clearing bit 7 of code_inc changes each listed channel's powers."""
    for c in channels:
        short = list(words_by_channel[c])
        short[1] &= ~(1 << 7)
        if np.array_equal(channel.run_pass(snapshot, [short])[0], powers[c]):
            raise SystemExit(f'channel {c}: code_inc bit 7 does not change the powers')


def pass_saturate(seed):
    case = Case('pass_saturate', seed)
    case.set_run(RUN_PASS, passes=1)

    # Hold every sample at +3 +3j, so that a code NCO at rest sums past the 18-bit range
    case.snapshot = np.full(1024, 0x5555555555555555, dtype=np.uint64)
    still = []
    for c in range(NUM_CHANNELS):
        system = channel.BEIDOU if c % 2 or c == 6 else channel.GPS
        g2_init = channel.g2_init_of(system, c + 1)
        car_inc = [0, 0x20000000, -0x20000000, 0x00010000][c % 4]
        code_inc = 0

        # Turn channel 0's carrier to the last sector, so that its Q sums saturate
        if c == 0:
            car_inc = -1

        # Step channel 6 by three chips in most cycles
        if c == 6:
            code_inc = 0xBF000000
        still.append(channel.shadow_words(system, g2_init, (37 * c) << 32, code_inc, car_inc, slot=c))
    case.set_pass_words(0, still)
    powers = channel.run_pass(case.snapshot, still)
    cross_check(case.snapshot, still, powers)
    case.expect_powers(0, powers)
    print('  pass 0: peak powers', ' '.join(str(int(row.max())) for row in powers))
    case.expect_status(STATUS_SNAPSHOT_VALID, STATUS_PASS_MASK)
    return case


# Sky geometry

EARTH_GM = 3.986004418e14
ORBIT_RADIUS = (26_560e3, 27_906e3)
TIME_UNIT = 2.0 ** -16


def geodetic_to_ecef(latitude, longitude, height):
    a = 6378137.0
    e2 = 6.69437999014e-3
    lat = np.radians(latitude)
    lon = np.radians(longitude)
    n = a / np.sqrt(1 - e2 * np.sin(lat) ** 2)
    return np.array([(n + height) * np.cos(lat) * np.cos(lon),
                     (n + height) * np.cos(lat) * np.sin(lon),
                     (n * (1 - e2) + height) * np.sin(lat)])


def local_axes(position):
    up = position / np.linalg.norm(position)
    east = np.cross([0.0, 0.0, 1.0], up)
    east /= np.linalg.norm(east)
    north = np.cross(up, east)
    return east, north, up


@dataclass
class SkySatellite:
    system: int
    prn: int
    slot: int
    position: np.ndarray          # m at the reference time
    velocity: np.ndarray          # m/s
    acceleration: np.ndarray      # m/s^2
    reference_time: float         # s
    clock: float = 0.0            # m
    cn0: float = 46.0
    epoch_in_bit: int = 0
    data_bits: tuple = (0, 0)

    def at(self, time):
        tau = time - self.reference_time
        position = self.position + self.velocity * tau + 0.5 * self.acceleration * tau ** 2
        velocity = self.velocity + self.acceleration * tau
        return position, velocity


def place_satellites(rng, system, receiver, time, count, first_prn, first_slot):
    """Satellites spread over the sky above 15 degrees, on circular orbits."""
    east, north, up = local_axes(receiver)
    radius = ORBIT_RADIUS[system]
    satellites = []
    for i in range(count):
        azimuth = 2 * np.pi * (i + rng.uniform(0.1, 0.9)) / count
        elevation = np.radians(rng.uniform(15, 85))
        direction = (np.cos(elevation) * (np.sin(azimuth) * east + np.cos(azimuth) * north)
                     + np.sin(elevation) * up)

        # Reach the orbit radius along the line of sight
        b = 2 * direction @ receiver
        c = receiver @ receiver - radius ** 2
        distance = (-b + np.sqrt(b * b - 4 * c)) / 2
        position = receiver + distance * direction

        # Move on a circle through that point
        normal = np.cross(position, rng.standard_normal(3))
        normal /= np.linalg.norm(normal)
        speed = np.sqrt(EARTH_GM / radius)
        velocity = speed * normal
        acceleration = -EARTH_GM / radius ** 3 * position
        reference_time = time + rng.uniform(-120, 120)

        # Step back to the reference time
        tau = time - reference_time
        start = position - velocity * tau + 0.5 * acceleration * tau ** 2
        start_velocity = velocity - acceleration * tau
        satellites.append(SkySatellite(
            system, first_prn + i, first_slot + i, start, start_velocity, acceleration,
            reference_time, clock=float(rng.uniform(-3000, 3000)),
            cn0=float(rng.uniform(45, 49)), epoch_in_bit=int(rng.integers(0, 20)),
            data_bits=tuple(int(b) for b in rng.integers(0, 2, 2))))
    return satellites


def truth_signals(satellites, receiver, bias, time, drift):
    """Signal parameters of each satellite for the true receiver state."""
    signals = []
    for satellite in satellites:
        system = satellite.system
        position, velocity = satellite.at(time)
        line = position - receiver
        distance = np.linalg.norm(line)
        range_rate = line @ velocity / distance
        pseudorange = distance + bias - satellite.clock
        chips = -pseudorange * signal.CHIP_RATE[system] / signal.SPEED_OF_LIGHT
        doppler = -range_rate * signal.CARRIER[system] / signal.SPEED_OF_LIGHT + drift
        signals.append(signal.Satellite(
            system, satellite.prn, code_phase=chips % channel.CODE_LENGTH[system],
            doppler=doppler, cn0=satellite.cn0, carrier_phase=float(satellite.prn),
            epoch_in_bit=satellite.epoch_in_bit, data_bits=satellite.data_bits))
    return signals


# Engine cases

def quantize_orbit(satellite):
    """Round the polynomial to the slot's units and make the truth follow the rounded one."""
    a0 = [int(round(x)) for x in satellite.position]
    a1 = [int(round(v * 65536)) for v in satellite.velocity]
    a2 = [int(round(a / 2 * 2 ** 30)) for a in satellite.acceleration]
    t_oe = int(round(satellite.reference_time / TIME_UNIT))
    clock = int(round(satellite.clock))
    satellite.position = np.array(a0, dtype=float)
    satellite.velocity = np.array(a1, dtype=float) / 65536
    satellite.acceleration = 2 * np.array(a2, dtype=float) / 2 ** 30
    satellite.reference_time = t_oe * TIME_UNIT
    satellite.clock = float(clock)
    g2_init = channel.g2_init_of(satellite.system, satellite.prn)
    return predictor.encode_slot(a0, a1, a2, t_oe, clock, g2_init, satellite.system)


def pack_fix(x, y, z, bias, time, visible, slots):
    fix = [0] * 128
    fix[0] = (x & 0xFFFFFFFF) | ((y & 0xFFFFFFFF) << 32)
    fix[1] = (z & 0xFFFFFFFF) | ((bias & 0xFFFFFFFF) << 32)
    fix[2] = time & 0xFFFFFFFFFFFFFFFF
    fix[3] = visible
    for i, slot in enumerate(slots):
        fix[16 + i // 8] |= slot << (8 * (i % 8))
    return fix


@dataclass
class Scene:
    system: int = channel.GPS
    visible: int = 16
    absent: tuple = ()
    search_index: int = 0
    position_error: float = 60.0
    time_error: float = 0.08
    drift: float = 400.0
    freq_offset_hz: float = 350.0
    weak_cn0: float = 30.0
    start_chips: dict = field(default_factory=dict)
    one_slot: bool = False
    code_errors: dict = field(default_factory=dict)


def build_scene(case, rng, scene):
    """Fill a case's orbit, fix and snapshot from a random sky."""
    system = scene.system
    receiver = geodetic_to_ecef(rng.uniform(-60, 60), rng.uniform(-180, 180), rng.uniform(0, 800))
    time = float(rng.uniform(1e5, 5e5))
    first_slot = int(rng.integers(0, 8))
    satellites = place_satellites(rng, system, receiver, time, scene.visible, 1, first_slot)
    for satellite in satellites:
        quantize_orbit(satellite)
    for i in scene.absent:
        satellites[i].cn0 = scene.weak_cn0

    # Offset the prior from the truth
    chip_metres = signal.SPEED_OF_LIGHT / signal.CHIP_RATE[system]
    bias = float(rng.uniform(-2e5, 2e5))
    prior = receiver + rng.normal(0, scene.position_error, 3)
    prior_bias = bias + 3.5 * scene.search_index * chip_metres
    prior_time = time + scene.time_error
    slots = [satellite.slot for satellite in satellites]

    # List the first slot for every entry, so that all rows of the normal equations agree
    listed = [slots[0]] * scene.visible if scene.one_slot else slots
    case.fix = pack_fix(int(round(prior[0])), int(round(prior[1])), int(round(prior[2])),
                        int(round(prior_bias)), int(round(prior_time / TIME_UNIT)),
                        scene.visible, listed)

    # Move chosen satellites to a start chip by their clock correction
    for index, chip in scene.start_chips.items():
        satellite = satellites[index]
        phase = predicted_phase(satellite, case.fix)
        target = (chip + 0.5 - phase) % channel.CODE_LENGTH[system]
        satellite.clock += round(target * chip_metres)
        phase = predicted_phase(satellite, case.fix)
        if int(phase) != chip:
            raise SystemExit(f'satellite {index} starts at chip {phase:.3f}, not {chip}')
        print(f'  satellite {index} predicted at chip {phase:.3f}')

    # Write the orbit slots
    for satellite in satellites:
        words = quantize_orbit(satellite)
        case.orbit[10 * satellite.slot:10 * satellite.slot + 10] = words
    case.config[7] = 10 * (max(slots) + 1)

    # Move chosen satellites' signals off their stored clock, in chips
    for index, chips in scene.code_errors.items():
        satellites[index].clock += chips * chip_metres

    # Synthesize the snapshot from the truth
    signals = truth_signals(satellites, receiver, bias, time, scene.drift)
    case.snapshot = signal.synthesize(signals, case.seed)
    return receiver, bias, time


def predicted_phase(satellite, fix):
    """Code phase in chips that the predictor gives from the input fix."""
    working = list(fix)
    working[4:8] = fix[0:4]
    words = quantize_orbit(satellite)
    _, geometry = predictor.predict_satellite(words[:predictor.SLOT_READ_WORDS], satellite.slot,
                                              working, 0, satellite.system, 0)
    return (geometry[2] & ((1 << 43) - 1)) / 2.0 ** 32


def engine_case(name, seed, scene, ctrl, threshold, limit_word, search_window=0, run=RUN_START):
    rng = np.random.default_rng(seed)
    case = Case(name, seed)
    print(f'case {name} (seed {seed})')
    truth = build_scene(case, rng, scene)
    freq_offset = int(round(scene.freq_offset_hz / signal.SAMPLE_RATE * 2 ** 32))
    case.set_registers(ctrl, threshold, limit_word, freq_offset, search_window)
    case.set_run(run, passes=1 if run == RUN_PREDICT_PASS else 0, orbit_words=case.config[7])
    registers = engine.Registers(ctrl, threshold, limit_word, freq_offset, search_window)
    model = engine.Engine(case.orbit, case.fix, case.snapshot, registers, NUM_CHANNELS, log=print)

    if run == RUN_START:
        outcome = model.start()
        case.expect_status(outcome.status, 0xFFFFFFFF)
        case.expect_counts(outcome.pass_count, outcome.search_result)
        case.expect_fix(model.fix, list(range(12)) + list(range(16, 28)) + outcome.geometry_rows)
        x, y, z = (solver.signed32(model.fix[8]), solver.signed32(model.fix[8] >> 32),
                   solver.signed32(model.fix[9]))
        if outcome.converged:
            error = np.linalg.norm(np.array([x, y, z]) - truth[0])
            print(f'  converged {error:.1f} m from the truth')
        print(f'  status {outcome.status:08x}, {outcome.pass_count} passes, '
              f'search result {outcome.search_result}')
    else:
        outcome = model.predict_only()
        words = outcome.passes[0][0]
        case.expect_status(STATUS_SNAPSHOT_VALID, STATUS_PREDICT_MASK)
        case.expect_shadow(words)
        case.expect_fix(model.fix, list(range(12)) + list(range(16, 28)) + outcome.geometry_rows)
        powers = channel.run_pass(case.snapshot, words)
        cross_check(case.snapshot, words, powers)
        case.expect_powers(0, powers)
        print('  pass 0: peak powers', ' '.join(str(int(row.max())) for row in powers))
    return case, outcome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default='tests/cases')
    arguments = parser.parse_args()

    if not channel.check_gps_prn1():
        raise SystemExit('GPS PRN 1 does not start with octal 1440')
    print('GPS PRN 1 starts with octal 1440')

    # Write the manual pass cases
    cases = []
    for builder, seed in ((pass_beidou_nh, 11), (pass_gps, 12), (pass_saturate, 13)):
        print(f'case {builder.__name__} (seed {seed})')
        cases.append(builder(seed))

    # Write the engine cases
    gps = channel.GPS
    skip = 2
    threshold = 90000
    search_index = int(np.random.default_rng(22).integers(5, 10))
    engine_runs = [
        ('workload', 21, Scene(gps, 16, search_index=3), 0, limits(8, 8, 40), 0),
        ('search_offset', 22, Scene(gps, 12, search_index=search_index), 0, limits(8, 6, 40), 0),
        ('search_exhausted', 23, Scene(gps, 12, search_index=6), 0, limits(8, 6, 40), 4),
        ('fail_few', 24, Scene(gps, 8, absent=(1, 3, 4, 6)), skip, limits(8, 4, 40), 0),
        ('fail_converge', 25, Scene(gps, 12), skip, limits(2, 6, 0), 0),
        ('fail_singular', 28, Scene(gps, 6, one_slot=True), skip, limits(8, 4, 40), 0),
        ('verified_saturate', 30, Scene(gps, 32), skip, limits(1, 4, 40), 0),
    ]
    for name, seed, scene, ctrl, limit_word, window in engine_runs:
        case, _ = engine_case(name, seed, scene, ctrl, threshold, limit_word, window)
        cases.append(case)

    # Split a GPS sky into two sets of three satellites 3.5 chips apart, with
    # the clock bias at search step 292. Only that last offset of the window,
    # one chip short of a whole code, verifies more than three.
    errors = {i: -1.75 if i < 3 else 1.75 for i in range(6)}
    scene = Scene(gps, 6, search_index=292, position_error=2.0, time_error=0.0005,
                  drift=100.0, freq_offset_hz=0.0, code_errors=errors)
    cases.append(engine_case('search_last', 29, scene, 0, 150000, limits(1, 4, 40), 0)[0])
    scene = Scene(channel.BEIDOU, 8, search_index=2, freq_offset_hz=-200.0, drift=-150.0)
    cases.append(engine_case('search_beidou', 31, scene, 1, threshold, limits(4, 5, 40), 0)[0])

    # Write the predictor cases
    scene = Scene(gps, 12, start_chips={0: 0, 5: 1, 7: 1022})
    cases.append(engine_case('predict_gps', 26, scene, 0, threshold, DEFAULT_LIMITS,
                             run=RUN_PREDICT_PASS)[0])
    scene = Scene(channel.BEIDOU, 5, start_chips={4: 2045}, freq_offset_hz=-200.0, drift=-150.0)
    cases.append(engine_case('predict_beidou', 27, scene, 1, threshold, DEFAULT_LIMITS,
                             run=RUN_PREDICT_PASS)[0])

    for case in cases:
        case.write(arguments.out)
        print(f'wrote {os.path.join(arguments.out, case.name)}')


if __name__ == '__main__':
    main()
