#!/usr/bin/env python3
# Reference model self-tests

import argparse
import os
import sys
import time
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ofm_model as model

SEED = 0x3C1D5A27


# Scalar texture, transcribed separately from the vector one

def texture_scalar(seed, x, y):
    h = ((x * 73856093) ^ (y * 19349663) ^ (seed * 83492791)) & 0xFFFFFFFF
    h ^= h >> 13
    h = (h * 1540483477) & 0xFFFFFFFF
    h ^= h >> 15
    return h & 0xFF


def blank_frame():
    shape = (model.ROWS, model.COLUMNS)
    return {
        "best_sad": np.full(shape, 1000, dtype=np.int64),
        "second_sad": np.full(shape, 5000, dtype=np.int64),
        "best_dx": np.zeros(shape, dtype=np.int64),
        "best_dy": np.zeros(shape, dtype=np.int64),
        "ex": np.zeros(shape, dtype=np.int64),
        "ey": np.zeros(shape, dtype=np.int64),
    }


def classes_of(frame, config=None, usable=True):
    return model.classify(frame["best_sad"], frame["second_sad"], frame["best_dx"], frame["best_dy"],
                          frame["ex"], frame["ey"], config or model.Config(), usable)


# Pictures

def test_texture_matches_scalar_transcription():
    for x, y in ((0, 0), (1, 0), (0, 1), (639, 359), (-16, -8), (655, 367), (-1, 200)):
        assert int(model.texture(SEED, x, y)) == texture_scalar(SEED, x, y), (x, y)
    assert int(model.noise(SEED, 5, 7)) == texture_scalar(SEED ^ 0xA5A5A5A5, 5, 7) >> 7
    assert model.texture(0, 0, 0) == 0

    # Check the reference values that the testbench's texture function also meets
    for (x, y), value, bit in (((0, 0), 221, 0), ((1, 0), 144, 1), ((639, 359), 181, 1), ((-16, -8), 172, 0)):
        assert (int(model.texture(SEED, x, y)), int(model.noise(SEED, x, y))) == (value, bit), (x, y)


def test_motion_word_round_trip():
    motion = model.Motion()
    motion.dx[7] = -32
    motion.dy[7] = 15
    motion.flat[7] = True
    motion.dx[8] = 31
    motion.dy[8] = -16
    assert motion.word(7) == 0x20 | (0xF << 6) | (1 << 11)
    assert motion.word(8) == 0x1F | (0x10 << 6)
    decoded = model.Motion.from_words([motion.word(index) for index in range(model.BLOCKS)])
    assert decoded.dx[7] == -32 and decoded.dy[7] == 15 and decoded.flat[7]
    assert decoded.dx[8] == 31 and decoded.dy[8] == -16 and not decoded.flat[8]


# Flow predictor

def test_predictor_hand_values():
    config = model.Config()

    # Check 100 km/h straight: dist = 7111 x 17476 >> 18 = 474, fh = 737374
    ex, ey = model.predict(7111, 0, config)
    assert (ex[44, 0], ey[44, 0]) == (513, -286)
    assert (ex[44, 79], ey[44, 79]) == (-513, -286)
    assert (ex[30, 40], ey[30, 40]) == (-2, -40)
    assert (ex[0, 0], ey[0, 0]) == (0, 0)
    assert (ex[22, 79], ey[22, 79]) == (0, 0)

    # Check yaw alone: 554 x 410 x 17476 = 3969498640, >> 28 gives 14, and -15 for -410
    ex, ey = model.predict(0, 410, config)
    assert np.all(ex == -14) and np.all(ey == 0)
    ex, ey = model.predict(0, -410, config)
    assert np.all(ex == 15) and np.all(ey == 0)

    # Check the clamp with the largest speed and frame interval and the horizon at row 0
    config.dt = 0xFFFF
    config.horizon = 0
    ex, ey = model.predict(0xFFFF, 0, config)
    assert (ex[44, 0], ey[44, 0]) == (2047, -2048)
    assert (ex[44, 79], ey[44, 79]) == (-2048, -2048)


def test_round_flow_ties_away_from_zero():
    values = [0, 7, 8, 9, 23, 24, -7, -8, -24, -25, 2047, -2048]
    assert list(model.round_flow(values)) == [0, 0, 1, 1, 1, 2, 0, -1, -2, -2, 128, -128]


# Block search

def test_vector_search_matches_reference_loops():
    motion = model.Motion()
    for index in range(model.BLOCKS):
        motion.dx[index] = index % 9 - 4
        motion.dy[index] = index % 5 - 2
    motion.flat[22 * model.COLUMNS + 41] = True
    previous, live = model.pictures(SEED, True, motion)
    sads = model.search_sads(previous, live)
    for row, column in ((0, 0), (0, 79), (44, 0), (44, 79), (22, 40), (22, 41), (1, 1), (43, 78)):
        reference = model.block_sads_reference(previous, live, row, column)
        assert np.array_equal(sads[row, column], reference), (row, column)


def test_known_best_match():
    motion = model.Motion()
    row, column = 20, 40
    motion.dx[row * model.COLUMNS + column] = 5
    motion.dy[row * model.COLUMNS + column] = -3
    previous, live = model.pictures(SEED, True, motion)
    best_sad, second_sad, best_dx, best_dy = model.select_best(model.search_sads(previous, live))
    assert (best_dx[row, column], best_dy[row, column]) == (5, -3)

    # Expect the noise alone as the SAD of the true match
    expected = 0
    for j in range(8):
        for i in range(8):
            x, y = 8 * column + i, 8 * row + j
            value = texture_scalar(SEED, x + 5, y - 3)
            expected += min(255, value + (texture_scalar(SEED ^ 0xA5A5A5A5, x, y) >> 7)) - value
    assert best_sad[row, column] == expected
    assert 0 < expected < 64
    assert second_sad[row, column] - best_sad[row, column] > 1000


def test_tie_order_sad_then_dx_then_dy():
    sads = np.full(model.CANDIDATES, model.SAD_MASKED, dtype=np.int64)
    sads[model.candidate_index(5, -8)] = 100
    sads[model.candidate_index(3, -2)] = 100
    sads[model.candidate_index(3, -5)] = 100
    sads[model.candidate_index(-16, -8)] = 101
    best_sad, second_sad, best_dx, best_dy = model.select_best(sads)
    assert (best_sad, second_sad, best_dx, best_dy) == (100, 100, 3, -5)

    sads[model.candidate_index(3, -5)] = 99
    best_sad, second_sad, best_dx, best_dy = model.select_best(sads)
    assert (best_sad, second_sad, best_dx, best_dy) == (99, 100, 3, -5)

    # Tie every valid candidate at SAD 0 on a flat frame
    motion = model.Motion()
    motion.flat[:] = True
    previous, live = model.pictures(SEED, False, motion)
    best_sad, second_sad, best_dx, best_dy = model.select_best(model.search_sads(previous, live))
    assert np.all(best_sad == 0) and np.all(second_sad == 0)
    assert (best_dx[0, 0], best_dy[0, 0]) == (0, 0)
    assert (best_dx[0, 79], best_dy[0, 79]) == (-16, 0)
    assert (best_dx[22, 40], best_dy[22, 40]) == (-16, -8)
    assert (best_dx[44, 1], best_dy[44, 1]) == (-8, -8)


def test_edge_masking():
    motion = model.Motion()
    motion.dx[0] = -4
    motion.dx[model.BLOCKS - 1] = 4
    motion.dy[model.BLOCKS - 1] = 4
    previous, live = model.pictures(SEED, True, motion)
    sads = model.search_sads(previous, live)

    # Count valid candidates: 16 x 8, 24 x 8, 32 x 8, 25 x 16 and 17 x 9
    valid = sads != model.SAD_MASKED
    for (row, column), count in (((0, 0), 128), ((0, 1), 192), ((0, 2), 256), ((22, 78), 400), ((44, 79), 153)):
        assert np.count_nonzero(valid[row, column]) == count, (row, column)
    assert sads[0, 0, model.candidate_index(-4, 0)] == model.SAD_MASKED
    assert sads[0, 0, model.candidate_index(0, 0)] < model.SAD_MASKED

    # Expect the true offsets outside the frame never to be chosen
    best_sad, second_sad, best_dx, best_dy = model.select_best(sads)
    assert best_dx[0, 0] >= 0 and best_dy[0, 0] >= 0
    assert best_dx[44, 79] <= 0 and best_dy[44, 79] <= 0
    assert best_sad[0, 0] > 1000


# Classes, votes and log

def test_class_order_and_boundaries():
    frame = blank_frame()
    config = model.Config()

    # Set untextured before frozen, frozen only at SAD 0
    frame["best_sad"][10, 10] = 0
    frame["second_sad"][10, 10] = 63
    frame["best_sad"][10, 11] = 0
    frame["second_sad"][10, 11] = 64
    frame["best_sad"][10, 12] = 1

    # Set the box edge: 16 x 15 - 32 = 208 is inside, 209 is not
    frame["ex"][10, 13] = 208
    frame["best_dx"][10, 13] = 13
    frame["ex"][10, 14] = 209
    frame["best_dx"][10, 14] = 13

    # Set the consistency edge: |32 - 0| = 32 is consistent, 33 is not
    frame["best_dx"][10, 15] = 2
    frame["best_dx"][10, 16] = 2
    frame["ex"][10, 16] = -1
    frame["best_dy"][10, 17] = -2
    frame["ey"][10, 17] = 1

    classes = classes_of(frame, config)
    assert classes[10, 10] == model.UNTEXTURED
    assert classes[10, 11] == model.FROZEN
    assert classes[10, 12] == model.CONSISTENT
    assert classes[10, 13] == model.CONSISTENT
    assert classes[10, 14] == model.UNCHECKED
    assert classes[10, 15] == model.CONSISTENT
    assert classes[10, 16] == model.OUTLIER
    assert classes[10, 17] == model.OUTLIER

    # Expect the frame edges unchecked for zero flow
    assert classes[0, 40] == model.UNCHECKED
    assert classes[20, 0] == model.UNCHECKED
    assert classes[20, 79] == model.UNCHECKED
    assert classes[44, 40] == model.UNCHECKED
    assert classes[1, 1] == model.CONSISTENT

    # Expect an unusable sample to leave only untextured and frozen checked
    classes = classes_of(frame, config, usable=False)
    assert classes[10, 10] == model.UNTEXTURED
    assert classes[10, 11] == model.FROZEN
    assert classes[10, 12] == model.UNCHECKED


def test_votes_and_verdict():
    config = model.Config()
    classes = np.full((model.ROWS, model.COLUMNS), model.CONSISTENT, dtype=np.int64)

    # Set region 0 frozen at exactly half and region 1 misaligned at 113 of 300
    classes[0:15, 0:20].flat[:150] = model.FROZEN
    classes[0:15, 20:40].flat[:113] = model.OUTLIER
    classes[0:15, 40:60].flat[:112] = model.OUTLIER

    # Leave region 11 with 59 counted blocks, so it does not vote
    classes[30:45, 60:80] = model.UNCHECKED
    classes[30:45, 60:80].flat[:59] = model.UNTEXTURED

    tallies, voted, frozen, untextured, misaligned, flags = model.vote(classes, config)
    assert voted == 0x7FF
    assert frozen == 0x001 and untextured == 0 and misaligned == 0x002
    assert flags == 0
    assert list(tallies[1]) == [187, 113, 0, 0, 0]
    assert list(tallies[11]) == [0, 0, 0, 59, 241]

    classes[0:15, 40:60].flat[112] = model.OUTLIER
    flags = model.vote(classes, config)[5]
    assert flags == 2


def test_log_entries_and_overflow():
    assert model.log_entry(3, 5, -2, 7, 1000, -20, 100) == (
        0x5 | 0x180 | (0x3E << 13) | (0x7 << 19) | (0x3E8 << 24) | (0xFEC << 38) | (0x064 << 50))

    frame = blank_frame()
    frame["best_dx"][:, :] = 3
    result = model.evaluate(frame["best_sad"], frame["second_sad"], frame["best_dx"], frame["best_dy"],
                            frame["ex"], frame["ey"], model.Config())
    assert result.outliers == int(np.count_nonzero(result.classes == model.OUTLIER))
    assert result.outliers > model.LOG_ENTRIES
    assert result.log_count == model.LOG_ENTRIES | (result.outliers << 8)
    assert result.log[0] == model.log_entry(1, 1, 3, 0, 1000, 0, 0)
    words = result.expect_words()
    assert len(words) == model.EXPECT_LINES
    assert words[27] == result.log_count and words[-1] == result.log[-1]


# Fault outputs

def verdict_of(frame, config=None):
    return model.evaluate(frame["best_sad"], frame["second_sad"], frame["best_dx"], frame["best_dy"],
                          frame["ex"], frame["ey"], config or model.Config())


def healthy_verdict(config=None):
    return verdict_of(blank_frame(), config)


def frozen_verdict():
    frame = blank_frame()
    frame["best_sad"][:, :] = 0
    return verdict_of(frame)


def misaligned_verdict():
    frame = blank_frame()
    frame["best_dx"][:, :] = 3
    return verdict_of(frame)


def test_fault_outputs_released_function():
    assert (healthy_verdict().flags, frozen_verdict().flags, misaligned_verdict().flags) == (0, 1, 2)

    outputs = model.FaultOutputs()
    assert outputs.verdict(frozen_verdict()) == 1
    assert outputs.irq_status == 0x03
    assert outputs.verdict(healthy_verdict()) == 0
    assert outputs.verdict(misaligned_verdict()) == 2
    assert outputs.irq_status == 0x13


def test_confirmed_single_raise():
    outputs = model.FaultOutputs(confirm_faults=True)
    assert outputs.verdict(healthy_verdict()) == 0
    assert outputs.irq_status == 0x01

    # Expect the interrupt and the verdict registers to show the raise at once
    result = frozen_verdict()
    assert outputs.verdict(result) == 0
    assert outputs.irq_status == 0x03
    assert result.verdict_a == 0x0FFF0FFF

    assert outputs.verdict(healthy_verdict()) == 0


def test_confirmed_two_in_a_row():
    outputs = model.FaultOutputs(confirm_faults=True)
    outputs.verdict(healthy_verdict())
    assert outputs.verdict(frozen_verdict()) == 0
    assert outputs.verdict(frozen_verdict()) == 1
    assert outputs.verdict(frozen_verdict()) == 1
    assert outputs.verdict(healthy_verdict()) == 0

    # Confirm each flag on its own bit
    assert outputs.verdict(frozen_verdict()) == 0
    assert outputs.verdict(misaligned_verdict()) == 0
    assert outputs.verdict(misaligned_verdict()) == 2


def test_confirmed_raise_clear_raise():
    outputs = model.FaultOutputs(confirm_faults=True)
    assert outputs.verdict(frozen_verdict()) == 0
    assert outputs.verdict(healthy_verdict()) == 0
    assert outputs.verdict(frozen_verdict()) == 0
    assert outputs.verdict(frozen_verdict()) == 1


def test_confirmed_across_aborted_frame():
    outputs = model.FaultOutputs(confirm_faults=True)
    assert outputs.verdict(frozen_verdict()) == 0
    assert outputs.abort() == 0
    assert outputs.verdict(frozen_verdict()) == 1

    # Expect an abort to keep a confirmed flag, and the next healthy verdict to clear it
    assert outputs.abort() == 1
    assert outputs.verdict(healthy_verdict()) == 0
    assert outputs.abort() == 0
    assert outputs.verdict(frozen_verdict()) == 0


def test_confirmed_after_core_reset():
    outputs = model.FaultOutputs(confirm_faults=True)
    outputs.verdict(frozen_verdict())
    assert outputs.verdict(frozen_verdict()) == 1

    # Expect the first verdict after a reset to set no flag
    outputs.reset()
    assert (outputs.flags, outputs.irq_status) == (0, 0)
    assert outputs.verdict(frozen_verdict()) == 0
    assert outputs.irq_status == 0x03
    assert outputs.verdict(frozen_verdict()) == 1


def test_confirmed_zero_region_count():
    config = model.Config()
    config.write(0x044, 0x220688)
    assert config.regions_frozen == 0

    # Expect a raise at every verdict and the flag from the second verdict on
    outputs = model.FaultOutputs(confirm_faults=True)
    assert [healthy_verdict(config).flags for _ in range(3)] == [1, 1, 1]
    assert [outputs.verdict(healthy_verdict(config)) for _ in range(3)] == [0, 1, 1]
    outputs.reset()
    assert outputs.verdict(healthy_verdict(config)) == 0
    assert outputs.irq_status == 0x03


# Vehicle samples and registers

def test_sample_checks():
    assert model.pack_sample(7111, 0, 1) == 0xDE03000100001BC7
    word = model.pack_sample(3556, -410, 9)
    assert model.unpack_sample(word) == (3556, -410, 9)

    checker = model.SampleChecker(model.Config())
    assert checker.frame_start() is None
    assert checker.receive(model.pack_sample(100, 5, 5))
    assert not checker.receive(model.pack_sample(100, 5, 5))
    assert not checker.receive(model.pack_sample(100, 5, 6) ^ (1 << 56))
    assert not checker.receive(model.pack_sample(100, 5, 6, speed_valid=0))
    assert not checker.receive(model.pack_sample(100, 5, 6, reserved=1))
    assert checker.receive(model.pack_sample(200, -7, 6))
    assert checker.status == 6 | (4 << 16)

    # Keep a sample usable for SAMPLE_STALE frame starts
    assert checker.frame_start() == (200, -7)
    assert checker.frame_start() == (200, -7)
    assert checker.frame_start() is None
    assert checker.status >> 24 == 3


def test_register_writes_are_masked():
    config = model.Config()
    config.write(0x044, 0xFF123456)
    config.write(0x03C, 0xFFFF)
    config.write(0x03D, 40)
    assert config.thresholds == 0x123456
    assert config.frozen_sad == 40
    assert (config.share_frozen, config.share_untextured, config.share_outlier) == (6, 5, 4)
    assert (config.regions_frozen, config.regions_untextured, config.regions_misaligned) == (3, 2, 1)


# Injected model faults, to see the tests fail

def inject(fault):
    if fault == "tie-order":
        original = model.select_best

        def reversed_order(sads):
            flipped = sads[..., ::-1]
            best_sad, second_sad, best_dx, best_dy = original(flipped)
            return best_sad, second_sad, -1 - best_dx, -1 - best_dy
        model.select_best = reversed_order
    elif fault == "edge-mask":
        model.candidate_valid = lambda dx, dy: np.ones((model.ROWS, model.COLUMNS), dtype=bool)
    elif fault == "rounding":
        model.round_flow = lambda flow: np.sign(np.asarray(flow)) * ((np.abs(np.asarray(flow)) + 7) >> 4)
    elif fault == "yaw-truncation":
        original = model.predict

        def truncated(speed, yaw, config):
            ex, ey = original(speed, yaw, config)
            product = config.focal * yaw * config.dt
            correction = -int(product / (1 << 28)) + (product >> 28)
            return np.clip(ex + correction, -2048, 2047), ey
        model.predict = truncated
    elif fault == "class-order":
        original = model.classify

        def frozen_first(best_sad, second_sad, best_dx, best_dy, ex, ey, config, usable=True):
            classes = original(best_sad, second_sad, best_dx, best_dy, ex, ey, config, usable)
            frozen = (best_dx == 0) & (best_dy == 0) & (best_sad <= config.frozen_sad)
            return np.where(frozen, model.FROZEN, classes)
        model.classify = frozen_first
    elif fault == "single-verdict":
        original = model.FaultOutputs.verdict

        def unconfirmed(self, result):
            self.raised = result.flags
            return original(self, result)
        model.FaultOutputs.verdict = unconfirmed
    else:
        raise SystemExit(f"unknown fault {fault}")


FAULTS = ("tie-order", "edge-mask", "rounding", "yaw-truncation", "class-order", "single-verdict")

if os.environ.get("OFM_INJECT"):
    inject(os.environ["OFM_INJECT"])


def main():
    parser = argparse.ArgumentParser(description="reference model self-tests")
    parser.add_argument("--inject", choices=FAULTS, help="break the model on purpose; the tests must then fail")
    arguments = parser.parse_args()
    if arguments.inject and not os.environ.get("OFM_INJECT"):
        inject(arguments.inject)
        print(f"model fault injected: {arguments.inject}")

    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        start = time.time()
        try:
            function()
            print(f"PASS {name} ({time.time() - start:.1f} s)", flush=True)
        except AssertionError as error:
            failures += 1
            line = traceback.extract_tb(error.__traceback__)[-1]
            print(f"FAIL {name}, line {line.lineno}: {line.line} {error}", flush=True)
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
