# Engine model

from dataclasses import dataclass, field

from model import channel
from model import predictor
from model import solver

SEARCH_STEP_HALF_CHIPS = 7
FULL_WINDOW = (293, 585)

FAIL_NONE = 0
FAIL_WINDOW = 1
FAIL_FEW = 2
FAIL_ITERATIONS = 4

STATUS_SNAPSHOT_VALID = 1 << 2


@dataclass
class Registers:
    ctrl: int = 0
    threshold: int = 0x00010000
    limits: int = 0x00000408
    freq_offset: int = 0
    search_window: int = 0

    @property
    def system(self):
        return self.ctrl & 1

    @property
    def skip_search(self):
        return (self.ctrl >> 1) & 1

    @property
    def max_iter(self):
        return self.limits & 0xF

    @property
    def search_min(self):
        return (self.limits >> 8) & 0x1F

    @property
    def conv_limit(self):
        return (self.limits >> 16) & 0xFFFF


@dataclass
class Outcome:
    converged: bool = False
    fail_code: int = FAIL_NONE
    iterations: int = 0
    verified: int = 0
    pass_count: int = 0
    search_result: int = 0
    passes: list = field(default_factory=list)
    geometry_rows: list = field(default_factory=list)

    @property
    def status(self):
        return (STATUS_SNAPSHOT_VALID | (int(self.converged) << 3) | (self.fail_code << 4)
                | ((self.iterations & 0xFF) << 8) | ((self.verified & 0xFF) << 16))


class Engine:
    def __init__(self, orbit, fix, snapshot, registers, num_channels=12, log=print):
        self.orbit = list(orbit)
        self.fix = list(fix)
        self.snapshot = snapshot
        self.registers = registers
        self.num_channels = num_channels
        self.solver = solver.Solver(num_channels)
        self.log = log

    # Steps

    def search_offset(self, k):
        """Common offset of search index k in half chips, as the sequencer sends it."""
        span = 2 * channel.CODE_LENGTH[self.registers.system]
        offset = SEARCH_STEP_HALF_CHIPS * k % span
        return offset if offset <= 2047 else offset - 4092

    def predict(self, first, count, buffer, offset_half):
        return predictor.predict_group(self.orbit, self.fix, first, count, buffer, offset_half,
                                       self.registers.system, self.registers.freq_offset,
                                       self.num_channels)

    def run_pass(self, words, outcome):
        # Hand the solver plain integers, because its products overflow 64 bits
        powers = [[int(value) for value in row] for row in channel.run_pass(self.snapshot, words)]
        outcome.passes.append((words, powers))
        outcome.pass_count += 1
        return powers

    def groups(self):
        visible = min(self.solver.num_visible, 96)
        size = self.num_channels
        return [(first, min(visible, first + size) - first) for first in range(0, visible, size)]

    # Commands

    def start(self):
        registers = self.registers
        outcome = Outcome()
        self.solver.init(self.fix)
        groups = self.groups()
        self.log(f'  START: {self.solver.num_visible} visible, {len(groups)} groups')
        if not groups:
            outcome.fail_code = FAIL_FEW
            return outcome

        # Search the common offset on group 0
        if not registers.skip_search:
            window = registers.search_window or FULL_WINDOW[registers.system]
            first, count = groups[0]
            found = None
            for k in range(window):
                words = self.predict(first, count, 0, self.search_offset(k))
                powers = self.run_pass(words, outcome)
                self.solver.group(self.fix, powers, 0, count, True, registers.threshold,
                                  registers.system)
                outcome.verified = self.solver.count
                self.log(f'  search offset {k}: {outcome.verified} verified')
                if outcome.verified >= registers.search_min:
                    found = k
                    break
            if found is None:
                outcome.fail_code = FAIL_WINDOW
                return outcome

            # Count the one pass that was already under way, and ignore it
            if found + 1 < window:
                self.predict(first, count, 0, self.search_offset(found + 1))
                outcome.pass_count += 1
            self.solver.apply_offset(self.fix, self.search_offset(found), registers.system)
            outcome.search_result = found

        # Iterate to convergence
        while True:
            rows = []
            for g, (first, count) in enumerate(groups):
                buffer = g % 2
                words = self.predict(first, count, buffer, 0)
                powers = self.run_pass(words, outcome)
                self.solver.group(self.fix, powers, buffer, count, False, registers.threshold,
                                  registers.system)
                base = solver.GEOMETRY_BASE + solver.GEOMETRY_BUFFER * buffer
                rows += range(base, base + solver.GEOMETRY_WORDS * count)
            outcome.geometry_rows = rows
            outcome.verified = self.solver.count
            outcome.iterations += 1
            self.solver.solve(self.fix, registers.conv_limit)
            self.log(f'  iteration {outcome.iterations}: {outcome.verified} verified, '
                     f'fail {self.solver.fail_code}, converged {int(self.solver.converged)}')
            if self.solver.fail_code:
                outcome.fail_code = self.solver.fail_code
                return outcome
            if self.solver.converged:
                self.solver.finish(self.fix)
                outcome.converged = True
                return outcome
            if outcome.iterations >= max(registers.max_iter, 1):
                outcome.fail_code = FAIL_ITERATIONS
                return outcome

    def predict_only(self):
        outcome = Outcome()
        self.solver.init(self.fix)
        groups = self.groups()
        first, count = groups[0]
        words = self.predict(first, count, 0, 0)
        outcome.geometry_rows = list(range(solver.GEOMETRY_BASE,
                                           solver.GEOMETRY_BASE + solver.GEOMETRY_WORDS * count))
        outcome.passes.append((words, None))
        return outcome
