FILAMENTS = 48
SENSORS = 64
SWEEPS = 6
ESTIMATE_WORDS = 53
CURRENT_MAX = 32767
SUM_LIMIT = 1 << 39


# ARITHMETIC

def sat16(value):
    return max(-(1 << 15), min((1 << 15) - 1, value))


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def signed16(field):
    field &= 0xFFFF
    return field - 0x10000 if field & 0x8000 else field


def check40(total):
    if not -SUM_LIMIT <= total < SUM_LIMIT:
        raise OverflowError(f"40-bit sum wraps: {total}")
    return total


def solver_shifts(solver_ctrl):
    update_shift = solver_ctrl & 0xF
    rhs_shift = (solver_ctrl >> 4) & 0xF
    moment_shift = (solver_ctrl >> 12) & 0xF
    return update_shift, rhs_shift, moment_shift


def leave_k(solver_ctrl):
    return (solver_ctrl >> 8) & 0xF


# BANK LAYOUT

def field(word, m):
    return signed16(word >> (16 * m))


def unpack_banks(banks):
    response = [[0] * SENSORS for _ in range(FILAMENTS)]
    for k in range(3):
        for p in range(4):
            for j in range(SENSORS):
                for m in range(4):
                    response[12 * p + 4 * k + m][j] = field(banks[k][64 * p + j], m)

    normal = [[0] * FILAMENTS for _ in range(FILAMENTS)]
    for k in range(3):
        for i in range(FILAMENTS):
            for c in range(4):
                for m in range(4):
                    normal[i][12 * c + 4 * k + m] = field(banks[3 + k][4 * i + c], m)

    param = banks[6]
    offsets = []
    for w in range(32):
        offsets += [field(param[w], 0), field(param[w], 1)]
    coords = {
        "R": [field(param[32 + 2 * i], 0) for i in range(FILAMENTS)],
        "Z": [field(param[32 + 2 * i], 1) for i in range(FILAMENTS)],
        "RR": [field(param[33 + 2 * i], 0) for i in range(FILAMENTS)],
        "ZZ": [field(param[33 + 2 * i], 1) for i in range(FILAMENTS)],
    }
    return response, normal, offsets, coords


def pack_fields(values):
    return sum((v & 0xFFFF) << (16 * m) for m, v in enumerate(values))


def pack_banks(response, normal, offsets, coords):
    banks = [[0] * 256 for _ in range(7)]
    for k in range(3):
        for p in range(4):
            for j in range(SENSORS):
                rows = range(12 * p + 4 * k, 12 * p + 4 * k + 4)
                banks[k][64 * p + j] = pack_fields([response[i][j] for i in rows])
        for i in range(FILAMENTS):
            for c in range(4):
                cols = range(12 * c + 4 * k, 12 * c + 4 * k + 4)
                banks[3 + k][4 * i + c] = pack_fields([normal[i][j] for j in cols])

    param = banks[6]
    for w in range(32):
        param[w] = pack_fields(offsets[2 * w:2 * w + 2])
    for i in range(FILAMENTS):
        param[32 + 2 * i] = pack_fields([coords["R"][i], coords["Z"][i]])
        param[33 + 2 * i] = pack_fields([coords["RR"][i], coords["ZZ"][i]])
    return banks


# FRAME STEPS

def correct_samples(meas, offsets):
    return [sat16(signed16(m) - o) for m, o in zip(meas, offsets)]


def right_hand_side(response, samples, rhs_shift):
    rhs = []
    for row in response:
        total = check40(sum(h * y for h, y in zip(row, samples)))
        rhs.append(sat32(total >> rhs_shift))
    return rhs


def solve(rhs, normal, currents, update_shift, threshold_k=0, sweeps=SWEEPS):
    x = list(currents)
    for _ in range(sweeps):
        for i in range(len(x)):
            products = check40(sum(a * xj for a, xj in zip(normal[i], x)))
            acc = check40(rhs[i] - products + (x[i] << update_shift))
            proposed = acc >> update_shift

            # A clamped filament leaves zero only at 2**k or more.
            if x[i] == 0 and proposed < (1 << threshold_k):
                x[i] = 0
            else:
                x[i] = max(0, min(CURRENT_MAX, proposed))
    return x


def moments(currents, coords, moment_shift):
    result = [sum(currents)]
    for name in ("R", "Z", "RR", "ZZ"):
        total = check40(sum(c * x for c, x in zip(coords[name], currents)))
        result.append(sat32(total >> moment_shift))
    return result


def estimate_words(currents, moment_values):
    words = [(i << 16) | x for i, x in enumerate(currents)]
    words += [v & 0xFFFFFFFF for v in moment_values]
    return words


def run_frame(banks, samples, solver_ctrl, currents, threshold_k=0):
    update_shift, rhs_shift, moment_shift = solver_shifts(solver_ctrl)
    response, normal, offsets, coords = unpack_banks(banks)

    corrected = correct_samples(samples, offsets)
    rhs = right_hand_side(response, corrected, rhs_shift)
    new_currents = solve(rhs, normal, currents, update_shift, threshold_k)
    words = estimate_words(new_currents, moments(new_currents, coords, moment_shift))
    return words, rhs, new_currents


# LATE FLAG
# STATUS[4] of the third revision. LATENCY and the flag load at the edge after the one at which
# est_last moves, and a STATUS write acts at its fourth core edge.

LATE_LIMIT = 1600
LATENCY_HOLD = 4095
LATE_BIT = 1 << 4


def latency_figure(cycles):
    return min(cycles, LATENCY_HOLD)


def late_flag(late, latency=None, status_write=None, core_reset=False):
    """The flag after one core_clk edge, at which LATENCY may load and a STATUS write may act."""
    if core_reset:
        return False
    # A set and a clearing write at the same edge leave the flag set.
    if latency is not None and latency_figure(latency) > LATE_LIMIT:
        return True
    if status_write is not None and status_write & LATE_BIT:
        return False
    return late
