import math
import random
import shutil
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

import fce_model as fce
import gen_cases

MODEL_DIR = Path(__file__).resolve().parent
CASES_DIR = MODEL_DIR.parent / "tests" / "cases"
ONE = 1 << 14
MAX32 = (1 << 31) - 1
MIN32 = -(1 << 31)


def sweep_history(solver, rhs, normal, start, sweeps):
    history = []
    x = list(start)
    for _ in range(sweeps):
        x = solver(rhs, normal, x)
        history.append(list(x))
    return history


def model_sweep(rhs, normal, x):
    return fce.solve(rhs, normal, x, 14, sweeps=1)


def plain_gauss_seidel(rhs, normal, x, sweeps=1):
    x = list(x)
    for _ in range(sweeps):
        for i in range(len(x)):
            residual = rhs[i] - sum(a * xj for a, xj in zip(normal[i], x))
            x[i] = min(fce.CURRENT_MAX, max(0, math.floor(x[i] + Fraction(residual, normal[i][i]))))
    return x


# SOLVER CASES

def test_single_filament_settles_on_its_target():
    history = sweep_history(model_sweep, [1000 * ONE], [[ONE]], [600], 4)
    assert history == [[1000]] * 4


def test_single_filament_check_catches_missing_old_current():
    def without_old_current(rhs, normal, x):
        x = list(x)
        for i in range(len(x)):
            acc = rhs[i] - sum(a * xj for a, xj in zip(normal[i], x))
            x[i] = max(0, min(fce.CURRENT_MAX, acc >> 14))
        return x

    history = sweep_history(without_old_current, [1000 * ONE], [[ONE]], [600], 4)
    assert history == [[400], [600], [400], [600]]


def test_single_filament_through_banks():
    response = [[0] * fce.SENSORS for _ in range(fce.FILAMENTS)]
    response[0][0] = ONE
    normal = [[ONE if i == j else 0 for j in range(fce.FILAMENTS)] for i in range(fce.FILAMENTS)]
    coords = {name: [0] * fce.FILAMENTS for name in ("R", "Z", "RR", "ZZ")}
    banks = fce.pack_banks(response, normal, [0] * fce.SENSORS, coords)
    samples = [1000] + [0] * (fce.SENSORS - 1)

    currents = [600] + [0] * (fce.FILAMENTS - 1)
    for _ in range(3):
        words, rhs, currents = fce.run_frame(banks, samples, gen_cases.control_word(14, 0, 0), currents)
        assert rhs[0] == 1000 * ONE
        assert currents[0] == 1000
        assert words[0] == 1000


def test_two_coupled_filaments_reach_exact_solution():
    normal = [[ONE, 5000], [-3000, ONE]]
    target = [1200, 800]
    rhs = [sum(a * x for a, x in zip(row, target)) for row in normal]

    # Solve the 2 x 2 system exactly by Cramer's rule.
    det = normal[0][0] * normal[1][1] - normal[0][1] * normal[1][0]
    exact = [Fraction(rhs[0] * normal[1][1] - normal[0][1] * rhs[1], det),
             Fraction(normal[0][0] * rhs[1] - normal[1][0] * rhs[0], det)]
    assert exact == target

    x = fce.solve(rhs, normal, [0, 0], 14, sweeps=30)
    assert x == target
    assert fce.solve(rhs, normal, x, 14) == target


def test_clamped_filament_stays_at_zero_then_leaves():
    normal = [[ONE, 8192], [8192, ONE]]
    rhs = [1000 * ONE, 4000 * ONE]

    history = sweep_history(model_sweep, rhs, normal, [0, 0], 8)
    assert history[0] == [1000, 3500]
    assert all(x[0] == 0 for x in history[1:])
    assert history[-1] == [0, 4000]

    rhs[1] = 500 * ONE
    history = sweep_history(model_sweep, rhs, normal, history[-1], 8)
    assert history[0] == [0, 500]
    assert history[1][0] == 750
    assert history[-1] == [1000, 0]


@pytest.mark.parametrize("seed", range(200))
def test_solver_matches_plain_gauss_seidel(seed):
    rng = random.Random(seed)
    size = rng.choice([1, 2, 3, 5, 12, 48])
    shift = rng.randint(8, 15)
    diagonal = 1 << shift

    normal = []
    for i in range(size):
        budget = rng.randint(0, diagonal - 1)
        row = [0] * size
        for j in rng.sample(range(size), size):
            if j != i and budget > 0:
                magnitude = rng.randint(0, min(budget, fce.CURRENT_MAX))
                row[j] = magnitude if rng.random() < 0.6 else -magnitude
                budget -= magnitude
        row[i] = diagonal
        normal.append(row)
    rhs = [rng.randint(-4000 * diagonal, 40000 * diagonal) for _ in range(size)]
    start = [rng.choice([0, rng.randint(0, fce.CURRENT_MAX)]) for _ in range(size)]

    assert fce.solve(rhs, normal, start, shift) == plain_gauss_seidel(rhs, normal, start, fce.SWEEPS)


# THRESHOLD RULE

@pytest.mark.parametrize("seed", range(20))
def test_threshold_zero_is_the_base_rule(seed):
    rng = random.Random(1000 + seed)
    normal = [[ONE if i == j else rng.randint(-300, 300) for j in range(48)] for i in range(48)]
    rhs = [rng.randint(-20000 * ONE, 20000 * ONE) for _ in range(48)]
    start = [rng.choice([0, rng.randint(0, 30000)]) for _ in range(48)]
    assert fce.solve(rhs, normal, start, 14, threshold_k=0) == plain_gauss_seidel(rhs, normal, start, 6)


@pytest.mark.parametrize("old, proposed, expected", [
    (0, 15, 0),
    (0, 16, 16),
    (0, -5, 0),
    (0, 40000, fce.CURRENT_MAX),
    (5, 3, 3),
    (5, -1, 0),
])
def test_threshold_four(old, proposed, expected):
    assert fce.solve([proposed * ONE], [[ONE]], [old], 14, threshold_k=4, sweeps=1) == [expected]


def test_threshold_fifteen_holds_every_clamped_filament():
    assert fce.solve([fce.CURRENT_MAX * ONE], [[ONE]], [0], 14, threshold_k=15) == [0]
    assert fce.solve([fce.CURRENT_MAX * ONE], [[ONE]], [1], 14, threshold_k=15) == [fce.CURRENT_MAX]


def held_gauss_seidel(rhs, normal, x, k, sweeps):
    x = list(x)
    for _ in range(sweeps):
        for i in range(len(x)):
            residual = rhs[i] - sum(a * xj for a, xj in zip(normal[i], x))
            proposed = math.floor(x[i] + Fraction(residual, normal[i][i]))
            if x[i] != 0 or proposed >= 2 ** k:
                x[i] = min(fce.CURRENT_MAX, max(0, proposed))
    return x


@pytest.mark.parametrize("seed", range(100))
def test_leave_rule_matches_plain_gauss_seidel(seed):
    rng = random.Random(3000 + seed)
    size = rng.choice([1, 2, 5, 12, 48])
    shift = rng.randint(0, 14)
    k = rng.randint(0, 15)
    diagonal = 1 << shift
    normal = [[diagonal if i == j else rng.randint(-diagonal // 4, diagonal // 4) // size for j in range(size)]
              for i in range(size)]
    edge = 1 << (k + shift)
    rhs = [rng.choice([edge - 1, edge, rng.randint(-edge, 3 * edge), rng.randint(-(1 << 30), 1 << 30)])
           for _ in range(size)]
    start = [rng.choice([0, 0, rng.randint(1, 1 << k), rng.randint(0, fce.CURRENT_MAX)]) for _ in range(size)]
    assert fce.solve(rhs, normal, start, shift, threshold_k=k) == held_gauss_seidel(rhs, normal, start, k, fce.SWEEPS)


def test_leave_edge_is_on_the_proposed_value():
    # 2**(k + shift) in the sum is the edge, whatever the split between k and the shift
    for shift, k in [(0, 15), (5, 7), (10, 5), (14, 1), (15, 15), (13, 0)]:
        edge = 1 << (k + shift)
        assert fce.solve([edge - 1], [[1 << min(shift, 14)]], [0], shift, threshold_k=k, sweeps=1) == [0]
        assert fce.solve([edge], [[1 << min(shift, 14)]], [0], shift, threshold_k=k, sweeps=1) == [min(1 << k, 32767)]


def test_leave_compare_comes_before_the_upper_clamp():
    # Filament 0 is at zero and raised by filament 1 at full current through -32768.
    normal = [[ONE, -32768], [0, ONE]]
    full = 32768 * fce.CURRENT_MAX
    for rhs0, expected in [((1 << 29) - 1 - full, 0), ((1 << 29) - full, 32767), (0, 32767),
                           ((1 << 32) - full, 32767), ((1 << 29) - ONE - full, 0)]:
        x = fce.solve([rhs0, fce.CURRENT_MAX * ONE], normal, [0, fce.CURRENT_MAX], 14, threshold_k=15, sweeps=1)
        assert x == [expected, fce.CURRENT_MAX]
    assert fce.solve([(1 << 29) - 1], [[ONE]], [0], 14, threshold_k=0, sweeps=1) == [fce.CURRENT_MAX]


def test_filament_above_zero_is_not_held():
    assert fce.solve([3 * ONE], [[ONE]], [5], 14, threshold_k=4, sweeps=1) == [3]
    assert fce.solve([3 * ONE], [[ONE]], [5], 14, threshold_k=4) == [3]
    assert fce.solve([0], [[ONE]], [fce.CURRENT_MAX], 14, threshold_k=15, sweeps=1) == [0]

    # At zero after its first update and held from the next one on
    normal = [[ONE, 8192], [0, ONE]]
    x = fce.solve([1000 * ONE, 1900 * ONE], normal, [900, 2000], 14, threshold_k=6, sweeps=1)
    assert x == [0, 1900]
    assert fce.solve([1000 * ONE, 1900 * ONE], normal, x, 14, threshold_k=6, sweeps=1) == [0, 1900]
    assert fce.solve([1000 * ONE, 1900 * ONE], normal, x, 14, threshold_k=0, sweeps=1) == [50, 1900]


def test_warm_start_at_zero_is_held_from_the_first_update():
    assert fce.solve([10 * ONE], [[ONE]], [0], 14, threshold_k=4) == [0]
    assert fce.solve([10 * ONE], [[ONE]], [1], 14, threshold_k=4) == [10]
    assert fce.solve([16 * ONE], [[ONE]], [0], 14, threshold_k=4) == [16]


def test_leave_k_zero_gives_the_base_frame():
    banks, frames, shifts = gen_cases.nominal_setup()
    ctrl = gen_cases.control_word(*shifts)
    currents = [0] * 48
    for samples in frames[:3]:
        base = fce.run_frame(banks, samples, ctrl, currents)
        assert fce.run_frame(banks, samples, ctrl, currents, threshold_k=0) == base
        currents = base[2]


def test_frame_leaves_its_warm_start_alone():
    banks, frames, shifts = gen_cases.nominal_setup()
    ctrl = gen_cases.control_word(*shifts, leave_k=9)
    start = [300 * (i % 3) for i in range(48)]
    kept = list(start)
    fce.run_frame(banks, frames[0], ctrl, start, threshold_k=9)
    assert start == kept


def test_leave_k_field():
    assert fce.leave_k(0x5A7C) == 10
    assert fce.leave_k(gen_cases.control_word(14, 3, 9, 15)) == 15
    assert gen_cases.control_word(14, 3, 9, 10) == 0x9A3E


# SATURATION

def test_sample_saturation():
    meas = [32767, -32768, 0x8000, 0x7FFF, 100, -1]
    offsets = [-32768, 32767, 1, -1, 100, 32767]
    assert fce.correct_samples(meas, offsets) == [32767, -32768, -32768, 32767, 0, -32768]
    assert fce.correct_samples([32766, -32767], [-1, 1]) == [32767, -32768]


def test_rhs_saturation_and_rounding():
    high = [[32767] * 64]
    assert fce.right_hand_side(high, [32767] * 64, 0) == [MAX32]
    assert fce.right_hand_side(high, [-32768] * 64, 0) == [MIN32]
    assert fce.right_hand_side(high, [32767] * 64, 5) == [64 * 32767 * 32767 >> 5]
    assert fce.right_hand_side([[-32768] * 64], [-32768] * 64, 5) == [MAX32]
    assert fce.right_hand_side([[-32768] * 64], [-32768] * 64, 6) == [1 << 30]

    # Shifts round towards minus infinity.
    assert fce.right_hand_side([[1, 1] + [0] * 62], [-1, -2] + [0] * 62, 1) == [-2]
    assert fce.right_hand_side([[1] + [0] * 63], [-1] + [0] * 63, 15) == [-1]


def test_current_clamps():
    assert fce.solve([(1 << 31) - 1], [[ONE]], [0], 14, sweeps=1) == [fce.CURRENT_MAX]
    assert fce.solve([32768 * ONE], [[ONE]], [100], 14, sweeps=1) == [fce.CURRENT_MAX]
    assert fce.solve([32767 * ONE], [[ONE]], [100], 14, sweeps=1) == [32767]
    assert fce.solve([32767 * ONE + ONE - 1], [[ONE]], [100], 14, sweeps=1) == [32767]
    assert fce.solve([-1], [[ONE]], [100], 14, sweeps=1) == [0]
    assert fce.solve([0], [[ONE]], [100], 14, sweeps=1) == [0]
    assert fce.solve([-(1 << 31)], [[ONE]], [fce.CURRENT_MAX], 14, sweeps=1) == [0]


def test_moment_saturation():
    full = [fce.CURRENT_MAX] * 48
    coords = {"R": [32767] * 48, "Z": [-32768] * 48, "RR": [1000] * 48, "ZZ": [-1] * 48}
    assert fce.moments(full, coords, 0) == [48 * 32767, MAX32, MIN32, 48 * 32767 * 1000, -48 * 32767]
    assert fce.moments(full, coords, 4)[1:3] == [MAX32, MIN32]
    assert fce.moments(full, coords, 5) == [48 * 32767, 48 * 32767 * 32767 >> 5, -48 * 32768 * 32767 >> 5,
                                            48 * 32767 * 1000 >> 5, -48 * 32767 >> 5]
    assert fce.moments(full, coords, 15)[1:3] == [48 * 32767 * 32767 >> 15, -48 * 32767]
    assert fce.moments([0] * 48, coords, 0) == [0] * 5


def test_legal_extremes_stay_within_40_bits():
    normal = [[-32768] * 48 for _ in range(48)]
    assert fce.solve([MIN32] * 48, normal, [fce.CURRENT_MAX] * 48, 15, sweeps=1)[0] == fce.CURRENT_MAX
    assert fce.right_hand_side([[-32768] * 64], [-32768] * 64, 0) == [MAX32]


def test_wrapping_sum_raises():
    with pytest.raises(OverflowError):
        fce.right_hand_side([[1 << 24] * 64], [32767] * 64, 0)
    with pytest.raises(OverflowError):
        fce.solve([0], [[1 << 40]], [1], 14)


# WORD FORMAT AND SETTINGS

def test_estimate_word_format():
    currents = [(7919 * i) % 32768 for i in range(48)]
    words = fce.estimate_words(currents, [123456, -1, MIN32, MAX32, 0])
    assert len(words) == fce.ESTIMATE_WORDS
    for i, word in enumerate(words[:48]):
        assert word & 0xFFFF == currents[i]
        assert (word >> 16) & 0x3F == i
        assert word >> 22 == 0
        assert not word & 0x8000
    assert words[48:] == [123456, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 0]


def test_solver_ctrl_fields():
    assert fce.solver_shifts(0x5A7C) == (12, 7, 5)
    assert fce.solver_shifts(0xFFFF_F0FF) == (15, 15, 15)
    assert gen_cases.control_word(14, 3, 9) == 0x903E


def test_reserved_field_is_ignored():
    banks, frames, shifts = gen_cases.nominal_setup()
    ctrl = gen_cases.control_word(*shifts)
    plain = fce.run_frame(banks, frames[0], ctrl, [0] * 48)
    assert fce.run_frame(banks, frames[0], ctrl | 0xF00, [0] * 48) == plain
    assert fce.run_frame(banks, frames[0], ctrl | 0x400, [0] * 48) == plain


# BANK LAYOUT

def blank_set():
    response = [[0] * fce.SENSORS for _ in range(fce.FILAMENTS)]
    normal = [[0] * fce.FILAMENTS for _ in range(fce.FILAMENTS)]
    coords = {name: [0] * fce.FILAMENTS for name in ("R", "Z", "RR", "ZZ")}
    return response, normal, [0] * fce.SENSORS, coords


def only_word(banks):
    found = [(b, w, v) for b, bank in enumerate(banks) for w, v in enumerate(bank) if v]
    assert len(found) == 1
    return found[0]


def test_response_position():
    response, normal, offsets, coords = blank_set()
    response[17][5] = -2
    assert only_word(fce.pack_banks(response, normal, offsets, coords)) == (1, 69, 0xFFFE << 16)


def test_normal_position():
    response, normal, offsets, coords = blank_set()
    normal[30][41] = 0x1234
    assert only_word(fce.pack_banks(response, normal, offsets, coords)) == (4, 123, 0x1234 << 16)
    normal[30][41] = 0
    normal[47][47] = 1
    assert only_word(fce.pack_banks(response, normal, offsets, coords)) == (5, 191, 1 << 48)


def test_parameter_positions():
    response, normal, offsets, coords = blank_set()
    offsets[7] = -1
    assert only_word(fce.pack_banks(response, normal, offsets, coords)) == (6, 3, 0xFFFF0000)
    offsets[7] = 0
    for name, word, shift in [("R", 42, 0), ("Z", 42, 16), ("RR", 43, 0), ("ZZ", 43, 16)]:
        coords[name][5] = 0x55
        assert only_word(fce.pack_banks(response, normal, offsets, coords)) == (6, word, 0x55 << shift)
        coords[name][5] = 0


def test_pack_unpack_round_trip():
    rng = random.Random(7)
    response = [[rng.randint(-32768, 32767) for _ in range(64)] for _ in range(48)]
    normal = [[rng.randint(-32768, 32767) for _ in range(48)] for _ in range(48)]
    offsets = [rng.randint(-32768, 32767) for _ in range(64)]
    coords = {name: [rng.randint(-32768, 32767) for _ in range(48)] for name in ("R", "Z", "RR", "ZZ")}
    banks = fce.pack_banks(response, normal, offsets, coords)
    assert fce.unpack_banks(banks) == (response, normal, offsets, coords)
    assert all(w >> 32 == 0 for w in banks[6])
    assert all(w == 0 for bank in banks[3:6] for w in bank[192:])
    assert all(w == 0 for w in banks[6][176:])


# TEST CASE FILES

def read_hex(path, digits):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    for line in lines[1:]:
        assert len(line) == digits and int(line, 16) >= 0
    return lines[1:]


def sfield(text, m):
    value = int(text[len(text) - 4 * (m + 1):len(text) - 4 * m], 16)
    return value - 0x10000 if value & 0x8000 else value


def sat(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


# Decode and run a case from its files alone, apart from the model
def reference_case(folder, base_rule=False):
    banks = read_hex(folder / "banks.hex", 16)
    config = [int(v, 16) for v in read_hex(folder / "config.hex", 8)]
    count = config[1]
    settings = config[2:] or [config[0]] * count
    assert len(settings) == count and settings[0] == config[0]
    samples = [sfield(v, 0) for v in read_hex(folder / "samples.hex", 4)]

    def word(bank, index):
        return banks[256 * bank + index]

    h = {(12 * p + 4 * k + m, j): sfield(word(k, 64 * p + j), m)
         for k in range(3) for p in range(4) for j in range(64) for m in range(4)}
    a = {(i, 12 * c + 4 * k + m): sfield(word(3 + k, 4 * i + c), m)
         for k in range(3) for i in range(48) for c in range(4) for m in range(4)}
    off = [sfield(word(6, j // 2), j % 2) for j in range(64)]
    r = [sfield(word(6, 32 + 2 * i), 0) for i in range(48)]
    z = [sfield(word(6, 32 + 2 * i), 1) for i in range(48)]
    rr = [sfield(word(6, 33 + 2 * i), 0) for i in range(48)]
    zz = [sfield(word(6, 33 + 2 * i), 1) for i in range(48)]

    x = [0] * 48
    stream, rhs_stream = [], []
    for frame in range(count):
        ctrl = settings[frame]
        update_shift, rhs_shift, moment_shift = ctrl & 15, (ctrl >> 4) & 15, (ctrl >> 12) & 15
        leave = 0 if base_rule else (ctrl >> 8) & 15
        y = [sat(s - o, 16) for s, o in zip(samples[64 * frame:64 * frame + 64], off)]
        rhs = [sat(sum(h[i, j] * y[j] for j in range(64)) >> rhs_shift, 32) for i in range(48)]
        for _ in range(6):
            for i in range(48):
                acc = rhs[i] - sum(a[i, j] * x[j] for j in range(48)) + x[i] * 2 ** update_shift
                if x[i] > 0 or acc >> update_shift >= 2 ** leave:
                    x[i] = min(32767, max(0, acc >> update_shift))
        sums = [sum(c * v for c, v in zip(coord, x)) >> moment_shift for coord in (r, z, rr, zz)]
        stream += [i * 65536 + x[i] for i in range(48)] + [sum(x)] + [sat(s, 32) for s in sums]
        rhs_stream += rhs
    return count, [v % (1 << 32) for v in stream], [v % (1 << 32) for v in rhs_stream]


@pytest.mark.parametrize("name", list(gen_cases.ALL_CASES))
def test_case_files_match_reference(name):
    folder = CASES_DIR / name
    count, stream, rhs_stream = reference_case(folder)
    assert len(read_hex(folder / "banks.hex", 16)) == 1792
    assert len(read_hex(folder / "samples.hex", 4)) == 64 * count
    assert [int(v, 16) for v in read_hex(folder / "expected.hex", 8)] == stream
    assert [int(v, 16) for v in read_hex(folder / "rhs.hex", 8)] == rhs_stream


@pytest.mark.parametrize("name", list(gen_cases.LEAVE_CASES))
def test_leave_case_fails_under_the_base_rule(name):
    count, stream, rhs_stream = reference_case(CASES_DIR / name, base_rule=True)
    assert [int(v, 16) for v in read_hex(CASES_DIR / name / "expected.hex", 8)] != stream


def test_nominal_currents_mostly_inside_range():
    words = [int(v, 16) for v in read_hex(CASES_DIR / "nominal" / "expected.hex", 8)]
    for frame in range(len(words) // 53):
        currents = [w & 0xFFFF for w in words[53 * frame:53 * frame + 48]]
        assert 1 <= currents.count(0) <= 6
        assert max(currents) < fce.CURRENT_MAX


# LATE FLAG

@pytest.mark.parametrize("latency", [1601, 1602, 2000, 4095, 4096, 60000])
def test_late_set_above_limit(latency):
    assert fce.late_flag(False, latency=latency)
    assert fce.late_flag(True, latency=latency)


@pytest.mark.parametrize("latency", [0, 1505, 1599, 1600])
def test_late_not_set_at_or_below_limit(latency):
    assert not fce.late_flag(False, latency=latency)
    assert fce.late_flag(True, latency=latency)


def test_late_figure_holds_at_4095():
    assert fce.latency_figure(1601) == 1601
    assert fce.latency_figure(4095) == 4095
    assert fce.latency_figure(9000) == 4095


@pytest.mark.parametrize("word, cleared", [
    (0x0000_0010, True),
    (0xFFFF_FFFF, True),
    (0x5A5A_5A5A | 0x10, True),
    (0xFFFF_FFEF, False),
    (0x0000_0000, False),
    (0x0000_0008, False),
    (0x0000_0020, False),
])
def test_late_cleared_by_write_with_bit_4(word, cleared):
    assert fce.late_flag(True, status_write=word) == (not cleared)
    assert not fce.late_flag(False, status_write=word)


def test_late_set_wins_over_clearing_write_in_one_edge():
    assert fce.late_flag(False, latency=1601, status_write=0x10)
    assert fce.late_flag(True, latency=1601, status_write=0xFFFF_FFFF)
    assert not fce.late_flag(True, latency=1600, status_write=0x10)


def test_late_cleared_by_core_reset():
    assert not fce.late_flag(True, core_reset=True)
    assert not fce.late_flag(False, core_reset=True)
    assert fce.late_flag(True)


@pytest.mark.parametrize("offset, start, expected", [
    (-1, False, True), (-1, True, True),
    (0, False, True), (0, True, True),
    (1, False, False), (1, True, False),
])
def test_late_meet_outcome(offset, start, expected):
    steps = [gen_cases.late_step(gen_cases.LATE_FRAME, 1700)] if start else []
    steps.append(gen_cases.late_step(gen_cases.LATE_MEET, 1650, offset, 0x10))
    lines = gen_cases.late_run(steps)
    assert len(lines) == 1 + start and lines[0] >> 56 & 1 == (start or expected)
    assert bool(lines[-1] >> 56 & 1) == expected


# Replay a late case from its file alone, with the rules written out apart from the model
def late_reference(folder, limit=1600, set_wins=True, cfg_clears=False, core_keeps=False, any_write_clears=False,
                   read_sees_same_edge=False):
    lines = [int(v, 16) for v in read_hex(folder / "steps.hex", 16)]
    count = lines[0]
    assert len(lines) == count + 1
    late = 0
    latency = 0
    replay = []
    for line in lines[1:]:
        op, seen, flag, cycles = line >> 60, line >> 57 & 7, line >> 56 & 1, line >> 40 & 0xFFFF
        offset, word = (line >> 32 & 0xFF) - (line >> 32 & 0x80) * 2, line & 0xFFFFFFFF
        assert seen == 0 or op == 9
        clears = bool(word & 0x10) or any_write_clears
        if op == 1:
            taken = cycles or 1505
            latency = min(taken, 4095)
            late |= latency > limit
        elif op == 2:
            late |= cycles + 1 > limit
            latency = 4095 if cycles >= 4095 else None
        elif op == 3:
            late = 0 if clears else late
        elif op == 5:
            assert word == latency
        elif op == 6:
            late = late if core_keeps else 0
            latency = 0
        elif op == 7:
            late = 0 if cfg_clears else late
        elif op == 8:
            assert offset in (-1, 0, 1) and cycles > limit
            if offset > 0 or (offset == 0 and not set_wins):
                late = 0 if clears else 1
            else:
                late = 1
            latency = None
        elif op == 9:
            assert offset in (-1, 0, 1) and cycles > limit and word in (2, 3)
            late = 1
            latency = None
            late += 2 * (offset > 0 or (offset == 0 and read_sees_same_edge))
        else:
            assert op == 4 and cycles == 0 and word == 0
        replay.append(late)
        late &= 1
    return [line >> 56 & 3 for line in lines[1:]], replay


@pytest.mark.parametrize("name", list(gen_cases.LATE_CASES))
def test_late_case_files_match_reference(name):
    expected, replay = late_reference(CASES_DIR / name)
    assert expected == replay


@pytest.mark.parametrize("rule", [
    {"limit": 1599}, {"limit": 1601}, {"set_wins": False}, {"cfg_clears": True}, {"core_keeps": True},
    {"any_write_clears": True}, {"read_sees_same_edge": True},
])
def test_late_cases_fail_under_wrong_rules(rule):
    assert any(late_reference(CASES_DIR / name, **rule)[0] != late_reference(CASES_DIR / name, **rule)[1]
               for name in gen_cases.LATE_CASES)


def test_late_cases_cover_the_rules():
    steps = [int(v, 16) for name in gen_cases.LATE_CASES for v in read_hex(CASES_DIR / name / "steps.hex", 16)[1:]]
    ops = [(s >> 60, s >> 40 & 0xFFFF) for s in steps]
    assert (1, 1600) in ops and (1, 1601) in ops and (1, 0) in ops
    assert any(op == 2 and cycles > 4095 for op, cycles in ops)
    assert {6, 7} <= {op for op, cycles in ops}
    meets = {((s >> 32 & 0xFF), s >> 56 & 1, s >> 4 & 1) for s in steps if s >> 60 == 8}
    assert {(0xFF, 1, 1), (0, 1, 1), (1, 0, 1), (1, 1, 0)} <= meets
    writes = {(s & 0xFFFFFFFF, s >> 56 & 1) for s in steps if s >> 60 == 3}
    assert (0xFFFF_FFEF, 1) in writes and (0x10, 0) in writes
    peeks = {(s & 0xFFFFFFFF, s >> 32 & 0xFF, s >> 57 & 1) for s in steps if s >> 60 == 9}
    assert peeks == {(a, o, int(o == 1)) for a in (2, 3) for o in (0xFF, 0, 1)}


# MOMENT ADDER CARRIES

def test_booth_product_is_the_raised_product():
    rng = random.Random(11)
    pairs = [(0, 0), (fce.CURRENT_MAX, -32768), (fce.CURRENT_MAX, 32767), (1, -1)]
    pairs += [(rng.randint(0, fce.CURRENT_MAX), rng.randint(-32768, 32767)) for _ in range(500)]
    for current, coordinate in pairs:
        total, carry = gen_cases.booth_product(current, coordinate)
        assert total + carry == current * coordinate + gen_cases.BIAS


def test_zero_crossing_run():
    # With no current the pair is BIAS alone, and BIAS xor minus BIAS starts at bit 17
    assert gen_cases.zero_crossing_run(0, 12345) == 17
    assert all(gen_cases.zero_crossing_run(4 * x, c) >= 3 for x, c in [(1, 7), (250, -9), (3001, 32767)])


def prefix_add(a, b, cut=None):
    generate = [(a >> i) & (b >> i) & 1 for i in range(40)]
    propagate = [((a ^ b) >> i) & 1 for i in range(40)]
    span = 1
    while span < 40:
        g, p = list(generate), list(propagate)
        for i in range(span, 40):
            g[i] = generate[i] | propagate[i] & generate[i - span]
            p[i] = propagate[i] & propagate[i - span]
        if cut is not None and cut[0] == span:
            p[cut[1]] = 0
        generate, propagate = g, p
        span *= 2
    carries = sum(generate[i] << (i + 1) for i in range(39))
    return (a ^ b ^ carries) & gen_cases.MASK40


def moment_word(currents, coordinates, shift, cut=None):
    total = -fce.FILAMENTS * gen_cases.BIAS & gen_cases.MASK40
    for current, coordinate in zip(currents, coordinates):
        pair = gen_cases.booth_product(current, coordinate)
        total = prefix_add(*gen_cases.compress(total, *pair, 40), cut)
    total -= total >> 39 << 40
    return sat(total >> shift, 32) % (1 << 32)


# Group (span, i) is the propagate of bits i - 2 span + 1 to i after the level of that span. Only
# groups above bit 1 and below bit 39 can change a sum, since no carry starts at bit 0.
def reached_groups(folder, frames):
    banks = read_hex(folder / "banks.hex", 16)
    ctrl = int(read_hex(folder / "config.hex", 8)[0], 16)
    words = [int(v, 16) for v in read_hex(folder / "expected.hex", 8)]
    coords = [[sfield(banks[256 * 6 + 32 + 2 * i + k // 2], k % 2) for i in range(48)] for k in range(4)]
    groups = [(span, i) for span in (1, 2, 4, 8, 16) for i in range(2 * span + 1, 39)]
    reached = {"low": set(), "high": set()}
    for frame in frames:
        currents = [w & 0xFFFF for w in words[53 * frame:53 * frame + 48]]
        for k, coordinates in enumerate(coords):
            adder = "low" if k % 2 == 0 else "high"
            expected = words[53 * frame + 49 + k]
            assert moment_word(currents, coordinates, ctrl >> 12 & 15) == expected
            for cut in groups:
                if cut not in reached[adder] and moment_word(currents, coordinates, ctrl >> 12 & 15, cut) != expected:
                    reached[adder].add(cut)
    return groups, reached


def test_carry_case_reaches_every_adder_group():
    groups, reached = reached_groups(CASES_DIR / "carry", [0, 1])
    assert reached == {"low": set(groups), "high": set(groups)}


def test_ordinary_frame_leaves_adder_groups_unreached():
    groups, reached = reached_groups(CASES_DIR / "carry", [2])
    assert len(reached["low"]) < len(groups) and len(reached["high"]) < len(groups)


def run_check(*args):
    command = [sys.executable, str(MODEL_DIR / "gen_cases.py"), "--check", *args]
    return subprocess.run(command, capture_output=True, text=True, timeout=120)


def test_committed_cases_are_current():
    result = run_check()
    assert result.returncode == 0, result.stdout + result.stderr


def test_check_fails_on_edited_case(tmp_path):
    shutil.copytree(CASES_DIR, tmp_path / "cases")
    expected = tmp_path / "cases" / "extremes" / "expected.hex"
    lines = expected.read_text().splitlines(keepends=True)
    lines[10] = "00090001\n"
    expected.write_text("".join(lines))

    result = run_check("--dir", str(tmp_path / "cases"))
    assert result.returncode == 1
    assert "extremes/expected.hex: differs from line 11" in result.stdout


def test_check_fails_on_edited_frame_setting(tmp_path):
    shutil.copytree(CASES_DIR, tmp_path / "cases")
    config = tmp_path / "cases" / "leave_switch" / "config.hex"
    lines = config.read_text().splitlines(keepends=True)
    lines[5] = f"{int(lines[5], 16) ^ 0x100:08x}\n"
    config.write_text("".join(lines))

    result = run_check("--dir", str(tmp_path / "cases"))
    assert result.returncode == 1
    assert "leave_switch/config.hex: differs from line 6" in result.stdout


def test_check_fails_without_cases(tmp_path):
    result = run_check("--dir", str(tmp_path / "none"))
    assert result.returncode == 1
    assert "nominal/banks.hex: missing" in result.stdout


def test_check_fails_on_edited_late_case(tmp_path):
    shutil.copytree(CASES_DIR, tmp_path / "cases")
    steps = tmp_path / "cases" / "late_meet" / "steps.hex"
    lines = steps.read_text().splitlines(keepends=True)
    lines[4] = f"{int(lines[4], 16) ^ 1 << 56:016x}\n"
    steps.write_text("".join(lines))

    result = run_check("--dir", str(tmp_path / "cases"))
    assert result.returncode == 1
    assert "late_meet/steps.hex: differs from line 5" in result.stdout
