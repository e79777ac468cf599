#!/usr/bin/env python3
# Test-case generator

import argparse
import os
import sys
import time
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ofm_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
REGS_END = 0xFFFFFFFFFFF
FROZEN_SAD_ADDRESS = 0x03C


@dataclass
class Frame:
    seed: int
    noise_on: bool
    motion: model.Motion


@dataclass
class Case:
    name: str
    summary: str
    kilometres_per_hour: float
    yaw_radians: float
    frames: list
    expected_flags: int
    writes: list = field(default_factory=list)

    @property
    def speed(self):
        return model.speed_to_q8(self.kilometres_per_hour)

    @property
    def yaw(self):
        return model.yaw_to_q12(self.yaw_radians)

    def config(self):
        config = model.Config()
        for address, data in self.writes:
            config.write(address, data)
        return config


# Motion fields

def expected_motion(speed, yaw, config, offset_x=0, offset_y=0):
    """True motion equal to the expected flow rounded to whole pixels, clamped to the motion field."""
    ex, ey = model.predict(speed, yaw, config)
    motion = model.Motion()
    motion.dx = np.clip(model.round_flow(ex).reshape(-1) + offset_x, -32, 31)
    motion.dy = np.clip(model.round_flow(ey).reshape(-1) + offset_y, -16, 15)
    return motion


def pick(seed, index, salt):
    """Deterministic byte for block choices, from the texture hash."""
    return int(model.texture(seed, index, salt))


def flatten_regions(motion, regions):
    for index in range(model.BLOCKS):
        row, column = divmod(index, model.COLUMNS)
        if model.region_of(row, column) in regions:
            motion.flat[index] = True
    return motion


def mix_motion(motion, seed):
    """Perturb about 20% of the blocks by up to 5 pixels, add flat patches and resting blocks."""
    for index in range(model.BLOCKS):
        if pick(seed, index, 0) >= 51:
            continue
        offset_x = pick(seed, index, 1) % 11 - 5
        offset_y = pick(seed, index, 2) % 11 - 5
        if offset_x == 0 and offset_y == 0:
            offset_x = 1
        motion.dx[index] = np.clip(motion.dx[index] + offset_x, -32, 31)
        motion.dy[index] = np.clip(motion.dy[index] + offset_y, -16, 15)

    # Set 2x2 flat patches (untextured) and lone flat blocks (frozen)
    for row, column in ((5, 10), (20, 50), (33, 30)):
        for j in range(2):
            for i in range(2):
                motion.flat[(row + j) * model.COLUMNS + column + i] = True
    for row, column in ((8, 60), (26, 15), (40, 70)):
        motion.flat[row * model.COLUMNS + column] = True

    # Set resting blocks, frozen only through the raised FROZEN_SAD
    for row, column in ((12, 25), (12, 26), (29, 45), (38, 6)):
        motion.dx[row * model.COLUMNS + column] = 0
        motion.dy[row * model.COLUMNS + column] = 0
    return motion


# Case list

def build_cases():
    default = model.Config()
    cases = []

    speed = model.speed_to_q8(100)
    cases.append(Case(
        "healthy_100kmh",
        "Healthy camera at 100 km/h driving straight. Every block moves by its expected flow "
        "rounded to whole pixels, so the bottom block rows move beyond the search range.",
        100, 0.0,
        [Frame(0x3C1D5A27, True, expected_motion(speed, 0, default))],
        expected_flags=0))

    cases.append(Case(
        "frozen",
        "Frozen camera: the live picture repeats the previous one exactly, with no noise.",
        15 * 3.6, 0.02,
        [Frame(0x5E0F2A91, False, model.Motion())],
        expected_flags=1))

    speed = model.speed_to_q8(metres_per_second=15)
    flat_regions = (0, 1, 2, 3, 8, 9, 10, 11)
    cases.append(Case(
        "untextured",
        "Untextured scene: the top and bottom region rows (regions 0 to 3 and 8 to 11) are flat "
        "grey in both pictures, the middle regions move by their expected flow.",
        15 * 3.6, 0.0,
        [Frame(0x71B04C3E, True, flatten_regions(expected_motion(speed, 0, default), flat_regions))],
        expected_flags=4))

    yaw = model.yaw_to_q12(0.05)
    cases.append(Case(
        "misaligned",
        "Misaligned camera: every block moves by its expected flow plus (+4, +3) pixels, "
        "so most checked blocks are outliers and the log overflows.",
        15 * 3.6, 0.05,
        [Frame(0x2D9E6B13, True, expected_motion(speed, yaw, default, 4, 3))],
        expected_flags=2))

    speed = model.speed_to_q8(50)
    yaw = model.yaw_to_q12(0.1)
    cases.append(Case(
        "back_to_back",
        "Two healthy frames at 50 km/h in a left turn, with different textures, sent with no "
        "gap between the frames.",
        50, 0.1,
        [Frame(0x48A3F5C2, True, expected_motion(speed, yaw, default)),
         Frame(0x9B6E1D07, True, expected_motion(speed, yaw, default))],
        expected_flags=0))

    speed = model.speed_to_q8(70)
    cases.append(Case(
        "workload",
        "Healthy frame at 70 km/h driving straight, for the sustained workload run.",
        70, 0.0,
        [Frame(0x0E57C983, True, expected_motion(speed, 0, default))],
        expected_flags=0))

    speed = model.speed_to_q8(60)
    yaw = model.yaw_to_q12(-0.2)
    writes = [(FROZEN_SAD_ADDRESS, 40)]
    mixed_config = model.Config()
    for address, data in writes:
        mixed_config.write(address, data)
    cases.append(Case(
        "mixed",
        "Healthy frame at 60 km/h in a right turn with about 20% of the blocks moved by up to "
        "5 pixels from their expected flow, three 2x2 flat patches (untextured), three lone "
        "flat blocks (frozen) and four resting blocks that are frozen because FROZEN_SAD is "
        "raised to 40, so that every class appears.",
        60, -0.2,
        [Frame(0x6AC2B8F4, True, mix_motion(expected_motion(speed, yaw, mixed_config), 0x13572468))],
        expected_flags=0,
        writes=writes))
    speed = model.speed_to_q8(100)
    yaw = model.yaw_to_q12(0.1)
    lower_regions = (8, 9, 10, 11)
    cases.append(Case(
        "grey_lower_highway",
        "Lower third grey at 100 km/h in a left turn: regions 8 to 11 are flat in both "
        "pictures, although the expected flow there leaves the search range, and the rest "
        "moves by its expected flow.",
        100, 0.1,
        [Frame(0x5A17C0DE, True, flatten_regions(expected_motion(speed, yaw, default), lower_regions))],
        expected_flags=4))

    frozen_lower = expected_motion(speed, yaw, default)
    for index in range(model.BLOCKS):
        row, column = divmod(index, model.COLUMNS)
        if model.region_of(row, column) in lower_regions:
            frozen_lower.dx[index] = 0
            frozen_lower.dy[index] = 0
    cases.append(Case(
        "frozen_lower_highway",
        "Lower third frozen at 100 km/h in a left turn: regions 8 to 11 repeat the previous "
        "picture with no noise, although their expected flow leaves the search range, and "
        "the rest moves by its expected flow.",
        100, 0.1,
        [Frame(0x3F08B2A5, False, frozen_lower)],
        expected_flags=1))
    return cases


# Checks of a generated frame

def clean_blocks(motion):
    """Blocks whose true match lies inside the frame and on no flat block."""
    dx_low, dx_high, dy_low, dy_high = model.valid_ranges()
    clean = np.zeros((model.ROWS, model.COLUMNS), dtype=bool)
    flat = motion.flat.reshape(model.ROWS, model.COLUMNS)
    for row in range(model.ROWS):
        for column in range(model.COLUMNS):
            index = row * model.COLUMNS + column
            dx = int(motion.dx[index])
            dy = int(motion.dy[index])
            if flat[row, column]:
                continue
            if not (dx_low[row, column] <= dx <= dx_high[row, column]
                    and dy_low[row, column] <= dy <= dy_high[row, column]):
                continue
            top = (8 * row + dy) // 8
            bottom = (8 * row + dy + 7) // 8
            left = (8 * column + dx) // 8
            right = (8 * column + dx + 7) // 8
            clean[row, column] = not flat[top:bottom + 1, left:right + 1].any()
    return clean


def motion_found(result, motion):
    clean = clean_blocks(motion)
    dx = motion.dx.reshape(model.ROWS, model.COLUMNS)
    dy = motion.dy.reshape(model.ROWS, model.COLUMNS)
    found = clean & (result.best_dx == dx) & (result.best_dy == dy)
    return int(np.count_nonzero(found)), int(np.count_nonzero(clean))


def mask_list(mask):
    regions = [str(region) for region in range(model.REGIONS) if mask >> region & 1]
    return ", ".join(regions) if regions else "none"


# Files of a case

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}X}\n" for value in values)


def describe(case, config, results):
    speed = case.speed
    lines = [
        f"Generated by model/make_cases.py (python3 model/ofm_model.py case {case.name}), do not edit.",
        f"Case {case.name}. {case.summary}",
        f"Speed {case.kilometres_per_hour:.1f} km/h ({case.kilometres_per_hour / 3.6:.2f} m/s), "
        f"sample value {speed} in 2^-8 m/s.",
        f"Yaw rate {case.yaw_radians:+.3f} rad/s, sample value {case.yaw} in 2^-12 rad/s.",
        f"Calibration: CAL_FOCAL {config.focal}, CAL_HEIGHT {config.height}, CAL_HORIZON {config.horizon}, "
        f"CAL_CENTER {config.center}, CAL_DT {config.dt}, FLOW_MARGIN {config.margin}, "
        f"TEX_MIN {config.tex_min}, FROZEN_SAD {config.frozen_sad}, VOTE_MIN {config.vote_min}, "
        f"VOTE_THRESHOLDS 0x{config.thresholds:06X}.",
        "Register writes: " + (", ".join(f"0x{address:03X} <= {data}" for address, data in case.writes)
                               if case.writes else "none") + ".",
    ]
    for number, (frame, result) in enumerate(zip(case.frames, results)):
        counts = result.class_counts()
        found, clean = motion_found(result, frame.motion)
        lines += [
            "",
            f"Frame {number}: seed 0x{frame.seed:08X}, noise {'on' if frame.noise_on else 'off'}.",
            "Classes: " + ", ".join(f"{name} {count}" for name, count in zip(model.CLASS_NAMES, counts)) + ".",
            f"Outliers {result.outliers}, log entries stored {min(result.outliers, model.LOG_ENTRIES)}, "
            f"LOG_COUNT 0x{result.log_count:05X}.",
            f"Regions that vote: {mask_list(result.voted)}. Frozen: {mask_list(result.voted_frozen)}. "
            f"Untextured: {mask_list(result.voted_untextured)}. Misaligned: {mask_list(result.voted_misaligned)}.",
            f"Verdict: flt_frozen {result.flags & 1}, flt_misaligned {result.flags >> 1 & 1}, "
            f"flt_untextured {result.flags >> 2 & 1}.",
            f"True motion found by {found} of the {clean} blocks whose match lies inside the frame "
            "and on no flat block.",
            "Unchecked blocks per block row (row:count): "
            + " ".join(f"{row}:{count}" for row, count in enumerate(result.unchecked_per_row())),
            "Region tallies (consistent, outlier, frozen, untextured, unchecked):",
        ]
        for region in range(model.REGIONS):
            lines.append(f"  region {region:2d}: " + " ".join(f"{int(count):3d}" for count in result.tallies[region]))
    return "\n".join(lines) + "\n"


def case_files(case):
    config = case.config()
    files = {}
    files["regs.hex"] = hex_lines([(address << 32) | data for address, data in case.writes] + [REGS_END], 11)
    files["sample.hex"] = hex_lines([model.pack_sample(case.speed, case.yaw, 1)], 16)
    files["frames.hex"] = hex_lines([frame.seed | (int(frame.noise_on) << 32) for frame in case.frames], 16)

    start = time.time()
    results = []
    for number, frame in enumerate(case.frames):
        print(f"  frame {number}: search and vote", flush=True)
        result = model.run_frame(frame.seed, frame.noise_on, frame.motion, case.speed, case.yaw, config)
        results.append(result)
        files[f"motion_{number}.hex"] = hex_lines([frame.motion.word(index) for index in range(model.BLOCKS)], 4)
        files[f"expect_{number}.hex"] = hex_lines(result.expect_words(), 16)
        files[f"blocks_{number}.hex"] = hex_lines(result.block_words(), 16)
    seconds = time.time() - start
    files["case.txt"] = describe(case, config, results)
    return files, results, seconds


def check_purpose(case, results):
    """Return the reasons why a generated case misses its purpose."""
    problems = []
    for number, (frame, result) in enumerate(zip(case.frames, results)):
        if result.flags != case.expected_flags:
            problems.append(f"frame {number}: flags {result.flags}, expected {case.expected_flags}")
        found, clean = motion_found(result, frame.motion)
        if found != clean:
            problems.append(f"frame {number}: true motion found by only {found} of {clean} clean blocks")
        if case.name == "misaligned" and result.outliers <= model.LOG_ENTRIES:
            problems.append(f"frame {number}: {result.outliers} outliers do not overflow the log")
        if case.name == "mixed" and min(result.class_counts()) == 0:
            problems.append(f"frame {number}: a class is missing {result.class_counts()}")
    return problems


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the Obelisk-OFM test cases")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--check", action="store_true", help="compare with the stored files instead of writing")
    parser.add_argument("--cases-dir", default=CASES_DIR)
    arguments = parser.parse_args(argv)

    cases = {case.name: case for case in build_cases()}
    names = arguments.names or list(cases)
    unknown = [name for name in names if name not in cases]
    if unknown:
        print(f"error: unknown case {', '.join(unknown)}; known: {', '.join(cases)}")
        return 2

    failures = 0
    total = time.time()
    for name in names:
        case = cases[name]
        print(f"case {name}", flush=True)
        files, results, seconds = case_files(case)
        for problem in check_purpose(case, results):
            print(f"  FAIL {name}: {problem}")
            failures += 1

        folder = os.path.join(arguments.cases_dir, name)
        if arguments.check:
            for file_name, text in sorted(files.items()):
                path = os.path.join(folder, file_name)
                if not os.path.isfile(path):
                    print(f"  FAIL {name}: {file_name} is missing")
                    failures += 1
                elif open(path).read() != text:
                    print(f"  FAIL {name}: {file_name} differs from the model")
                    failures += 1
            stored = set(os.listdir(folder)) if os.path.isdir(folder) else set()
            for extra in sorted(stored - set(files)):
                print(f"  FAIL {name}: {extra} is not written by the model")
                failures += 1
        else:
            os.makedirs(folder, exist_ok=True)
            for stale in set(os.listdir(folder)) - set(files):
                os.remove(os.path.join(folder, stale))
            for file_name, text in files.items():
                with open(os.path.join(folder, file_name), "w") as handle:
                    handle.write(text)

        for number, result in enumerate(results):
            counts = ", ".join(f"{kind} {count}" for kind, count in zip(model.CLASS_NAMES, result.class_counts()))
            print(f"  frame {number}: flags {result.flags}, outliers {result.outliers}, {counts}")
        print(f"  {'checked' if arguments.check else 'written'} in {seconds:.1f} s of model time", flush=True)

    print(f"{len(names)} cases, {failures} failures, {time.time() - total:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
