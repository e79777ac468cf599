#!/usr/bin/env python3
# Obelisk-OFM reference model

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

WIDTH = 640
HEIGHT = 360
COLUMNS = 80
ROWS = 45
BLOCKS = ROWS * COLUMNS
DX_MIN = -16
DX_MAX = 15
DY_MIN = -8
DY_MAX = 7
DX_COUNT = DX_MAX - DX_MIN + 1
DY_COUNT = DY_MAX - DY_MIN + 1
CANDIDATES = DX_COUNT * DY_COUNT
SAD_MASKED = 16383
FLOW_LIMIT = 2047
REGIONS = 12
REGION_COLUMNS = 20
REGION_ROWS = 15
LOG_ENTRIES = 128
EXPECT_LINES = 156
MASK32 = 0xFFFFFFFF

CONSISTENT = 0
OUTLIER = 1
FROZEN = 2
UNTEXTURED = 3
UNCHECKED = 4
CLASS_NAMES = ("consistent", "outlier", "frozen", "untextured", "unchecked")

# Calibration and vote registers: address, width mask, reset value
REGISTERS = {
    "focal": (0x020, 0x3FF, 554),
    "height": (0x024, 0xFFF, 1331),
    "horizon": (0x028, 0x1FF, 180),
    "center": (0x02C, 0x3FF, 320),
    "dt": (0x030, 0xFFFF, 17476),
    "margin": (0x034, 0xFF, 32),
    "tex_min": (0x038, 0x3FFF, 64),
    "frozen_sad": (0x03C, 0x3FFF, 0),
    "vote_min": (0x040, 0x1FF, 60),
    "thresholds": (0x044, 0xFFFFFF, 0x222688),
    "sample_stale": (0x04C, 0xF, 2),
    "flat_sad": (0x058, 0x3FFF, 256),
}


@dataclass
class Config:
    focal: int = REGISTERS["focal"][2]
    height: int = REGISTERS["height"][2]
    horizon: int = REGISTERS["horizon"][2]
    center: int = REGISTERS["center"][2]
    dt: int = REGISTERS["dt"][2]
    margin: int = REGISTERS["margin"][2]
    tex_min: int = REGISTERS["tex_min"][2]
    frozen_sad: int = REGISTERS["frozen_sad"][2]
    vote_min: int = REGISTERS["vote_min"][2]
    thresholds: int = REGISTERS["thresholds"][2]
    sample_stale: int = REGISTERS["sample_stale"][2]
    flat_sad: int = REGISTERS["flat_sad"][2]

    def write(self, address, data):
        """Apply a full-word AXI write. Other addresses leave the calibration as it is."""
        for name, (register_address, mask, _) in REGISTERS.items():
            if register_address == (address & 0xFFC):
                setattr(self, name, data & mask)

    def share(self, index):
        return (self.thresholds >> (4 * index)) & 0xF

    @property
    def share_frozen(self):
        return self.share(0)

    @property
    def share_untextured(self):
        return self.share(1)

    @property
    def share_outlier(self):
        return self.share(2)

    @property
    def regions_frozen(self):
        return self.share(3)

    @property
    def regions_untextured(self):
        return self.share(4)

    @property
    def regions_misaligned(self):
        return self.share(5)


# Texture and noise

def texture(seed, x, y):
    x = np.asarray(x, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)
    h = ((x * 73856093) ^ (y * 19349663) ^ ((seed * 83492791) & MASK32)) & MASK32
    h = h ^ (h >> 13)
    h = (h * 1540483477) & MASK32
    h = h ^ (h >> 15)
    return h & 0xFF


def noise(seed, x, y):
    return texture(seed ^ 0xA5A5A5A5, x, y) >> 7


@dataclass
class Motion:
    dx: np.ndarray = field(default_factory=lambda: np.zeros(BLOCKS, dtype=np.int64))
    dy: np.ndarray = field(default_factory=lambda: np.zeros(BLOCKS, dtype=np.int64))
    flat: np.ndarray = field(default_factory=lambda: np.zeros(BLOCKS, dtype=bool))

    def word(self, index):
        return ((int(self.dx[index]) & 0x3F)
                | ((int(self.dy[index]) & 0x1F) << 6)
                | (int(self.flat[index]) << 11))

    @staticmethod
    def from_words(words):
        motion = Motion()
        for index, word in enumerate(words):
            motion.dx[index] = (word & 0x3F) - ((word & 0x20) << 1)
            motion.dy[index] = ((word >> 6) & 0x1F) - (((word >> 6) & 0x10) << 1)
            motion.flat[index] = bool((word >> 11) & 1)
        return motion


def pictures(seed, noise_on, motion):
    """Return the previous and live pictures (int32, rows by columns)."""
    ys, xs = np.mgrid[0:HEIGHT, 0:WIDTH]
    block = (ys // 8) * COLUMNS + xs // 8
    flat = motion.flat[block]

    previous = texture(seed, xs, ys).astype(np.int32)
    previous[flat] = 128

    live = texture(seed, xs + motion.dx[block], ys + motion.dy[block]).astype(np.int32)
    if noise_on:
        live = np.minimum(255, live + noise(seed, xs, ys).astype(np.int32))
    live[flat] = 128
    return previous, live


# Block search

def candidate_index(dx, dy):
    return (dx - DX_MIN) * DY_COUNT + (dy - DY_MIN)


def candidate_offset(index):
    return index // DY_COUNT + DX_MIN, index % DY_COUNT + DY_MIN


def valid_ranges():
    """Valid dx and dy of every block, as (ROWS, COLUMNS) arrays."""
    rows, columns = np.mgrid[0:ROWS, 0:COLUMNS]
    dx_low = np.maximum(DX_MIN, -8 * columns)
    dx_high = np.minimum(DX_MAX, (WIDTH - 8) - 8 * columns)
    dy_low = np.maximum(DY_MIN, -8 * rows)
    dy_high = np.minimum(DY_MAX, (HEIGHT - 8) - 8 * rows)
    return dx_low, dx_high, dy_low, dy_high


def candidate_valid(dx, dy):
    """Candidates whose 8x8 window lies inside the frame, per block."""
    dx_low, dx_high, dy_low, dy_high = valid_ranges()
    return (dx >= dx_low) & (dx <= dx_high) & (dy >= dy_low) & (dy <= dy_high)


def search_sads(previous, live):
    """SAD of every candidate, (ROWS, COLUMNS, CANDIDATES), masked ones 16383."""
    padded = np.zeros((HEIGHT + DY_COUNT, WIDTH + DX_COUNT), dtype=np.int32)
    padded[-DY_MIN:-DY_MIN + HEIGHT, -DX_MIN:-DX_MIN + WIDTH] = previous
    sads = np.empty((ROWS, COLUMNS, CANDIDATES), dtype=np.int32)

    for dx in range(DX_MIN, DX_MAX + 1):
        for dy in range(DY_MIN, DY_MAX + 1):
            window = padded[dy - DY_MIN:dy - DY_MIN + HEIGHT, dx - DX_MIN:dx - DX_MIN + WIDTH]
            difference = np.abs(live - window)
            sad = difference.reshape(ROWS, 8, COLUMNS, 8).sum(axis=(1, 3))
            sads[:, :, candidate_index(dx, dy)] = np.where(candidate_valid(dx, dy), sad, SAD_MASKED)
    return sads


def select_best(sads):
    """Best and second-best in (SAD, dx, dy) order along the last axis."""
    index = np.arange(CANDIDATES, dtype=np.int64)
    keys = sads.astype(np.int64) * CANDIDATES + index
    lowest = np.partition(keys, 1, axis=-1)[..., :2]
    best_sad = lowest[..., 0] // CANDIDATES
    best_index = lowest[..., 0] % CANDIDATES
    second_sad = lowest[..., 1] // CANDIDATES
    best_dx, best_dy = candidate_offset(best_index)
    return best_sad, second_sad, best_dx, best_dy


def block_sads_reference(previous, live, row, column):
    """Plain-loop SADs of one block, for cross-checking the vector search."""
    sads = []
    for dx in range(DX_MIN, DX_MAX + 1):
        for dy in range(DY_MIN, DY_MAX + 1):
            left = 8 * column + dx
            top = 8 * row + dy
            if left < 0 or left + 7 > WIDTH - 1 or top < 0 or top + 7 > HEIGHT - 1:
                sads.append(SAD_MASKED)
                continue
            total = 0
            for j in range(8):
                for i in range(8):
                    total += abs(int(live[8 * row + j, 8 * column + i]) - int(previous[top + j, left + i]))
            sads.append(total)
    return np.array(sads, dtype=np.int64)


# Flow predictor

def predict(speed, yaw, config):
    """Expected flow (ex, ey) of every block in 1/16 pixel, (ROWS, COLUMNS) each."""
    dist = (speed * config.dt) >> 18
    fh = config.focal * config.height
    ex_yaw = -((config.focal * yaw * config.dt) >> 28)

    rows, columns = np.mgrid[0:ROWS, 0:COLUMNS].astype(np.int64)
    yr = 8 * rows + 4 - config.horizon
    xr = 8 * columns + 4 - config.center
    below = yr > 0

    # Avoid 0/0: a zero denominator only occurs with a zero numerator.
    den = np.where(below, fh + yr * dist, 1)
    den = np.where(den == 0, 1, den)
    ey_road = (yr * yr * dist * 16) // den
    ex_road = (np.abs(xr) * yr * dist * 16) // den

    ey = np.where(below, -ey_road, 0)
    ex = np.where(below, ex_yaw - np.sign(xr) * ex_road, ex_yaw)
    return np.clip(ex, -FLOW_LIMIT - 1, FLOW_LIMIT), np.clip(ey, -FLOW_LIMIT - 1, FLOW_LIMIT)


def round_flow(flow):
    """Nearest whole pixel of a 1/16-pixel flow, ties away from zero."""
    flow = np.asarray(flow, dtype=np.int64)
    return np.sign(flow) * ((np.abs(flow) + 8) >> 4)


# Block classes

def classify(best_sad, second_sad, best_dx, best_dy, ex, ey, config, usable=True):
    dx_low, dx_high, dy_low, dy_high = valid_ranges()
    margin = config.margin

    untextured = ((second_sad - best_sad) < config.tex_min) & (best_sad <= config.flat_sad)
    frozen = (best_dx == 0) & (best_dy == 0) & (best_sad <= config.frozen_sad)
    outside = ((ex - margin < 16 * dx_low) | (ex + margin > 16 * dx_high)
               | (ey - margin < 16 * dy_low) | (ey + margin > 16 * dy_high))
    unchecked = outside | (not usable)
    consistent = (np.abs(16 * best_dx - ex) <= margin) & (np.abs(16 * best_dy - ey) <= margin)

    classes = np.select([untextured, frozen, unchecked, consistent],
                        [UNTEXTURED, FROZEN, UNCHECKED, CONSISTENT], OUTLIER)
    return classes.astype(np.int64)


# Regions, verdict and log

def region_of(row, column):
    return (row // REGION_ROWS) * 4 + column // REGION_COLUMNS


@dataclass
class FrameResult:
    best_sad: np.ndarray
    second_sad: np.ndarray
    best_dx: np.ndarray
    best_dy: np.ndarray
    ex: np.ndarray
    ey: np.ndarray
    classes: np.ndarray
    tallies: np.ndarray
    voted: int
    voted_frozen: int
    voted_untextured: int
    voted_misaligned: int
    flags: int
    outliers: int
    log: list

    @property
    def log_count(self):
        return min(self.outliers, LOG_ENTRIES) | (self.outliers << 8)

    @property
    def verdict_a(self):
        return self.voted | (self.voted_frozen << 16)

    @property
    def verdict_b(self):
        return self.voted_untextured | (self.voted_misaligned << 16)

    def tally_words(self, region):
        counts = self.tallies[region]
        tally_a = int(counts[CONSISTENT]) | (int(counts[OUTLIER]) << 16)
        tally_b = int(counts[FROZEN]) | (int(counts[UNTEXTURED]) << 16)
        return tally_a, tally_b

    def expect_words(self):
        words = [self.flags, self.verdict_a, self.verdict_b]
        for region in range(REGIONS):
            words.extend(self.tally_words(region))
        words.append(self.log_count)
        words.extend(self.log + [0] * (LOG_ENTRIES - len(self.log)))
        return words

    def block_word(self, row, column):
        return ((int(self.best_sad[row, column]) & 0x3FFF)
                | ((int(self.second_sad[row, column]) & 0x3FFF) << 14)
                | ((int(self.best_dx[row, column]) & 0x3F) << 28)
                | ((int(self.best_dy[row, column]) & 0x1F) << 34)
                | (int(self.classes[row, column]) << 39)
                | ((int(self.ex[row, column]) & 0xFFF) << 42))

    def block_words(self):
        return [self.block_word(row, column) for row in range(ROWS) for column in range(COLUMNS)]

    def class_counts(self):
        return [int(np.count_nonzero(self.classes == kind)) for kind in range(len(CLASS_NAMES))]

    def unchecked_per_row(self):
        return [int(np.count_nonzero(self.classes[row] == UNCHECKED)) for row in range(ROWS)]


def log_entry(row, column, best_dx, best_dy, best_sad, ex, ey):
    return ((column & 0x7F)
            | ((row & 0x3F) << 7)
            | ((best_dx & 0x3F) << 13)
            | ((best_dy & 0x1F) << 19)
            | ((best_sad & 0x3FFF) << 24)
            | ((ex & 0xFFF) << 38)
            | ((ey & 0xFFF) << 50))


def vote(classes, config):
    tallies = np.zeros((REGIONS, len(CLASS_NAMES)), dtype=np.int64)
    for row in range(ROWS):
        for column in range(COLUMNS):
            tallies[region_of(row, column), classes[row, column]] += 1

    voted = voted_frozen = voted_untextured = voted_misaligned = 0
    for region in range(REGIONS):
        counts = tallies[region]
        counted = int(counts[CONSISTENT] + counts[OUTLIER] + counts[FROZEN] + counts[UNTEXTURED])
        if counted < config.vote_min:
            continue
        voted |= 1 << region
        if 16 * counts[FROZEN] >= config.share_frozen * counted:
            voted_frozen |= 1 << region
        elif 16 * counts[UNTEXTURED] >= config.share_untextured * counted:
            voted_untextured |= 1 << region
        elif 16 * counts[OUTLIER] >= config.share_outlier * counted:
            voted_misaligned |= 1 << region

    flags = 0
    if bin(voted_frozen).count("1") >= config.regions_frozen:
        flags |= 1
    if bin(voted_misaligned).count("1") >= config.regions_misaligned:
        flags |= 2
    if bin(voted_untextured).count("1") >= config.regions_untextured:
        flags |= 4
    return tallies, voted, voted_frozen, voted_untextured, voted_misaligned, flags


def evaluate(best_sad, second_sad, best_dx, best_dy, ex, ey, config, usable=True):
    classes = classify(best_sad, second_sad, best_dx, best_dy, ex, ey, config, usable)
    tallies, voted, voted_frozen, voted_untextured, voted_misaligned, flags = vote(classes, config)

    log = []
    outliers = 0
    for row in range(ROWS):
        for column in range(COLUMNS):
            if classes[row, column] != OUTLIER:
                continue
            outliers += 1
            if len(log) < LOG_ENTRIES:
                log.append(log_entry(row, column, int(best_dx[row, column]), int(best_dy[row, column]),
                                     int(best_sad[row, column]), int(ex[row, column]), int(ey[row, column])))

    return FrameResult(best_sad, second_sad, best_dx, best_dy, ex, ey, classes, tallies,
                       voted, voted_frozen, voted_untextured, voted_misaligned, flags, outliers, log)


def run_frame(seed, noise_on, motion, speed, yaw, config, usable=True):
    previous, live = pictures(seed, noise_on, motion)
    best_sad, second_sad, best_dx, best_dy = select_best(search_sads(previous, live))
    ex, ey = predict(speed, yaw, config)
    return evaluate(best_sad, second_sad, best_dx, best_dy, ex, ey, config, usable)


# Fault outputs

class FaultOutputs:
    """flt_* (STATUS bits 2:0) and IRQ_STATUS bits 0, 1 and 4 over the frames since a core reset."""

    def __init__(self, confirm_faults=False):
        self.confirm_faults = confirm_faults
        self.reset()

    def reset(self):
        self.flags = 0
        self.raised = 0
        self.irq_status = 0

    def verdict(self, result):
        """Take a frame's verdict and return the fault outputs that it leaves."""
        raised = result.flags
        if self.confirm_faults:
            self.flags = raised & self.raised
        else:
            self.flags = raised
        self.raised = raised

        # Set the interrupt bits from the raised flags, never the confirmed ones
        self.irq_status |= 0x01
        if raised:
            self.irq_status |= 0x02
        if result.outliers > LOG_ENTRIES:
            self.irq_status |= 0x10
        return self.flags

    def abort(self):
        """An aborted frame gives no verdict, so the outputs and the last raised flags stay."""
        return self.flags


# Vehicle samples

def sample_check_byte(word):
    check = 0
    for byte in range(7):
        check ^= (word >> (8 * byte)) & 0xFF
    return check


def pack_sample(speed, yaw, sequence, speed_valid=1, yaw_valid=1, reserved=0):
    word = ((speed & 0xFFFF)
            | ((yaw & 0xFFFF) << 16)
            | ((sequence & 0xFFFF) << 32)
            | (speed_valid << 48)
            | (yaw_valid << 49)
            | ((reserved & 0x3F) << 50))
    return word | (sample_check_byte(word) << 56)


def unpack_sample(word):
    speed = word & 0xFFFF
    yaw = (word >> 16) & 0xFFFF
    if yaw & 0x8000:
        yaw -= 0x10000
    return speed, yaw, (word >> 32) & 0xFFFF


class SampleChecker:
    """Sample acceptance and staleness as seen in SAMPLE_STATUS."""

    def __init__(self, config):
        self.config = config
        self.received = False
        self.last_sequence = 0
        self.rejected = 0
        self.frames_since_good = 0
        self.pending = None

    def receive(self, word):
        speed, yaw, sequence = unpack_sample(word)
        good = (((word >> 56) & 0xFF) == sample_check_byte(word)
                and (word >> 48) & 0x3 == 0x3
                and (word >> 50) & 0x3F == 0
                and (not self.received or sequence != self.last_sequence))
        if not good:
            self.rejected = min(255, self.rejected + 1)
            return False
        self.received = True
        self.last_sequence = sequence
        self.frames_since_good = 0
        self.pending = (speed, yaw)
        return True

    def frame_start(self):
        """Count a frame start and return the latched sample, or None if not usable."""
        self.frames_since_good = min(16, self.frames_since_good + 1)
        if self.received and self.frames_since_good <= self.config.sample_stale:
            return self.pending
        return None

    @property
    def status(self):
        age = min(15, self.frames_since_good)
        return self.last_sequence | (self.rejected << 16) | (age << 24)


# Unit conversions

def speed_to_q8(kilometres_per_hour=None, metres_per_second=None):
    if metres_per_second is None:
        metres_per_second = kilometres_per_hour / 3.6
    return int(np.floor(metres_per_second * 256 + 0.5))


def yaw_to_q12(radians_per_second):
    return int(np.floor(radians_per_second * 4096 + 0.5))


# Command line

def command_predict(arguments):
    config = Config()
    for name in ("focal", "height", "horizon", "center", "dt", "margin"):
        value = getattr(arguments, name)
        if value is not None:
            setattr(config, name, value)
    ex, ey = predict(arguments.speed_q8, arguments.yaw_q12, config)
    print("# row column ex ey (1/16 pixel)")
    rows = range(ROWS) if arguments.row is None else [arguments.row]
    for row in rows:
        for column in range(COLUMNS):
            print(f"{row} {column} {int(ex[row, column])} {int(ey[row, column])}")
    return 0


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def command_frame(arguments):
    config = Config()
    if arguments.regs:
        for word in read_hex(arguments.regs):
            if word == 0xFFFFFFFFFFF:
                break
            config.write(word >> 32, word & MASK32)
    motion = Motion.from_words(read_hex(arguments.motion)) if arguments.motion else Motion()
    result = run_frame(arguments.seed, arguments.noise, motion, arguments.speed_q8, arguments.yaw_q12,
                       config, not arguments.unusable)

    if arguments.expect:
        with open(arguments.expect, "w") as handle:
            handle.write("".join(f"{word:016X}\n" for word in result.expect_words()))
    if arguments.blocks:
        with open(arguments.blocks, "w") as handle:
            handle.write("".join(f"{word:016X}\n" for word in result.block_words()))
    print("classes: " + ", ".join(f"{name} {count}" for name, count in zip(CLASS_NAMES, result.class_counts())))
    print(f"flags {result.flags}, outliers {result.outliers}, LOG_COUNT 0x{result.log_count:05X}, "
          f"REGION_VERDICT_A 0x{result.verdict_a:08X}, REGION_VERDICT_B 0x{result.verdict_b:08X}")
    return 0


def command_case(arguments):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import make_cases
    options = list(arguments.names)
    if arguments.check:
        options.append("--check")
    if arguments.cases_dir:
        options += ["--cases-dir", arguments.cases_dir]
    return make_cases.main(options)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Obelisk-OFM reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    predictor = commands.add_parser("predict", help="print the expected flow of every block")
    predictor.add_argument("--speed-q8", type=int, required=True, help="speed, 2^-8 m/s")
    predictor.add_argument("--yaw-q12", type=int, required=True, help="yaw rate, 2^-12 rad/s")
    predictor.add_argument("--row", type=int, help="print one block row only")
    for name in ("focal", "height", "horizon", "center", "dt", "margin"):
        predictor.add_argument(f"--{name}", type=int, help=f"CAL register value ({name})")
    predictor.set_defaults(handler=command_predict)

    frame = commands.add_parser("frame", help="run one frame and write its expect and blocks files")
    frame.add_argument("--seed", type=lambda text: int(text, 0), required=True)
    frame.add_argument("--noise", action="store_true", help="add sensor noise to the live picture")
    frame.add_argument("--motion", help="motion file (default no motion)")
    frame.add_argument("--speed-q8", type=int, required=True, help="speed, 2^-8 m/s")
    frame.add_argument("--yaw-q12", type=int, required=True, help="yaw rate, 2^-12 rad/s")
    frame.add_argument("--regs", help="register writes in the regs.hex format")
    frame.add_argument("--unusable", action="store_true", help="run without a usable sample")
    frame.add_argument("--expect", help="expect file to write")
    frame.add_argument("--blocks", help="blocks file to write")
    frame.set_defaults(handler=command_frame)

    case = commands.add_parser("case", help="write test cases to tests/cases (all when no name is given)")
    case.add_argument("names", nargs="*")
    case.add_argument("--check", action="store_true", help="compare with the stored files instead of writing")
    case.add_argument("--cases-dir", help="folder of the cases (default tests/cases)")
    case.set_defaults(handler=command_case)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
