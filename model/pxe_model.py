# =====================================================================
# pxe_model.py    Bit-exact reference model of the estimate
# =====================================================================

import math
from dataclasses import dataclass

import numpy as np

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
MAX_SUBCARRIERS = 1024
MAX_BINS = 128
MAX_PATHS = 8
SWEEPS = 4
BIN_SPACING = 16
GRAM_INPUT = 16384
ACCUMULATOR_BITS = 32
SOLVER_SUM_BITS = 41


# =====================================================================
# Rounding and saturation
# =====================================================================

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def rs(value, shift, width):
    return sat(rnd(value, shift), width)


def rnd_array(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def sat_array(values, width):
    high = (1 << (width - 1)) - 1
    return np.clip(values, -high - 1, high)


def rs_array(values, shift, width):
    return sat_array(rnd_array(values, shift), width)


def count_clipped(values, width):
    high = (1 << (width - 1)) - 1
    values = np.asarray(values)
    return int(np.count_nonzero((values > high) | (values < -high - 1)))


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# =====================================================================
# Phasor
# =====================================================================

SINE_TABLE = tuple(
    math.floor(2047 * math.sin(2 * math.pi * (2 * j + 1) / 2048) + 0.5)
    for j in range(256)
)


def phasor(theta):
    index = (theta & PHASE_MASK) >> 14
    quadrant = index >> 8
    offset = index & 255
    near = SINE_TABLE[offset]
    far = SINE_TABLE[255 - offset]
    if quadrant == 0:
        return far, near
    if quadrant == 1:
        return -near, far
    if quadrant == 2:
        return -far, -near
    return near, -far


COSINE_BY_INDEX = np.array([phasor(index << 14)[0] for index in range(1024)], dtype=np.int64)
SINE_BY_INDEX = np.array([phasor(index << 14)[1] for index in range(1024)], dtype=np.int64)


def phases(step, count):
    # Phase accumulator, zero at subcarrier 0
    return (np.arange(count, dtype=np.int64) * (step & PHASE_MASK)) & PHASE_MASK


def phasor_array(theta):
    index = (theta & PHASE_MASK) >> 14
    return COSINE_BY_INDEX[index], SINE_BY_INDEX[index]


# =====================================================================
# Lane products
# =====================================================================

def forward_terms(x_i, x_q, cosine, sine):
    term_i = rnd_array(x_i * cosine - x_q * sine, 6)
    term_q = rnd_array(x_q * cosine + x_i * sine, 6)
    return term_i, term_q


def conjugate_terms(x_i, x_q, cosine, sine):
    term_i = rnd_array(x_i * cosine + x_q * sine, 6)
    term_q = rnd_array(x_q * cosine - x_i * sine, 6)
    return term_i, term_q


def check_accumulator(values):
    limit = 1 << (ACCUMULATOR_BITS - 1)
    values = np.asarray(values)
    if values.size and (values.max() >= limit or values.min() < -limit):
        raise OverflowError("lane accumulator overflow")


def round_correlation(total, statistics=None):
    rounded = rnd(total, 13)
    if statistics is not None and sat(rounded, 18) != rounded:
        statistics["correlation"] += 1
    return sat(rounded, 18)


def accumulate_forward(x_i, x_q, step):
    cosine, sine = phasor_array(phases(step, len(x_i)))
    term_i, term_q = forward_terms(x_i, x_q, cosine, sine)
    total_i = int(term_i.sum())
    total_q = int(term_q.sum())
    check_accumulator([total_i, total_q])
    return total_i, total_q


# =====================================================================
# Input multiplier
# =====================================================================

def input_multiply(y_i, y_q, r_i, r_q, statistics=None):
    rounded_i = rnd_array(y_i * r_i + y_q * r_q, 11)
    rounded_q = rnd_array(y_q * r_i - y_i * r_q, 11)
    if statistics is not None:
        statistics["response"] += count_clipped(rounded_i, 16) + count_clipped(rounded_q, 16)
    return sat_array(rounded_i, 16), sat_array(rounded_q, 16)


# =====================================================================
# Search
# =====================================================================

def search_step(window, step, bin_index):
    # Delay taken as a signed integer, so bin -1 at window 0 is legal
    delay = window + BIN_SPACING * bin_index
    return (delay * step) & PHASE_MASK


def search(x_i, x_q, window, step, bins, lanes, statistics=None):
    count = len(x_i)
    subcarrier = np.arange(count, dtype=np.int64)
    power = {}
    correlation = {}
    passes = -(-(bins + 2) // lanes)

    for pass_index in range(passes):
        lane_bins = [lanes * pass_index + lane - 1 for lane in range(lanes)]
        lane_bins = [bin_index for bin_index in lane_bins if bin_index <= bins]
        steps = np.array([search_step(window, step, b) for b in lane_bins], dtype=np.int64)
        theta = (steps[:, None] * subcarrier[None, :]) & PHASE_MASK
        cosine, sine = phasor_array(theta)
        term_i, term_q = forward_terms(x_i[None, :], x_q[None, :], cosine, sine)
        total_i = term_i.sum(axis=1)
        total_q = term_q.sum(axis=1)
        check_accumulator(total_i)
        check_accumulator(total_q)

        for lane, bin_index in enumerate(lane_bins):
            c_i = round_correlation(int(total_i[lane]), statistics)
            c_q = round_correlation(int(total_q[lane]), statistics)
            correlation[bin_index] = (c_i, c_q)
            power[bin_index] = c_i * c_i + c_q * c_q

    return power, correlation


# =====================================================================
# Peak and interpolation
# =====================================================================

@dataclass
class Peak:
    bin_index: int
    power: int
    offset: int
    delay: int


def interpolate(left, centre, right):
    # Positive toward the later neighbour, the vertex of the parabola
    numerator = right - left
    denominator = 2 * centre - left - right
    if denominator <= 0:
        return 0
    magnitude = (16 * abs(numerator) + denominator) // (2 * denominator)
    magnitude = min(magnitude, 8)
    return magnitude if numerator >= 0 else -magnitude


def find_peak(power, window, bins, threshold):
    strongest = 0
    for bin_index in range(1, bins):
        if power[bin_index] > power[strongest]:
            strongest = bin_index
    centre = power[strongest]
    if centre // 16 < threshold:
        return None

    offset = interpolate(power[strongest - 1], centre, power[strongest + 1])
    delay = window + BIN_SPACING * strongest + offset
    delay = max(0, min(0xFFFF, delay))
    return Peak(strongest, centre, offset, delay)


# =====================================================================
# Correlation and Gram entries
# =====================================================================

def correlate_jobs(h_i, h_q, steps, lanes, statistics=None):
    new = len(steps) - 1
    jobs = [("correlation", new)] + [("gram", earlier) for earlier in range(new)]
    constant_i = np.full(len(h_i), GRAM_INPUT, dtype=np.int64)
    constant_q = np.zeros(len(h_i), dtype=np.int64)
    correlation = None
    gram = {}

    passes = -(-len(jobs) // lanes)
    for pass_index in range(passes):
        for lane in range(lanes):
            job_index = lanes * pass_index + lane
            if job_index >= len(jobs):
                continue
            kind, path = jobs[job_index]
            if kind == "correlation":
                total = accumulate_forward(h_i, h_q, steps[new])
                correlation = (round_correlation(total[0], statistics),
                               round_correlation(total[1], statistics))
            else:
                difference = (steps[path] - steps[new]) & PHASE_MASK
                total = accumulate_forward(constant_i, constant_q, difference)
                gram[(path, new)] = (round_correlation(total[0], statistics),
                                     round_correlation(total[1], statistics))

    return correlation, gram


# =====================================================================
# Gain solver
# =====================================================================

def gram_entry(gram, row, column, count):
    if row == column:
        return 64 * count, 0
    if row < column:
        return gram[(row, column)]
    entry_i, entry_q = gram[(column, row)]
    return entry_i, -entry_q


def reciprocal(count):
    return (1 << 31) // count


def solve(correlations, gram, gains, count, statistics=None):
    scale = reciprocal(count)
    paths = len(gains)
    sum_limit = 1 << (SOLVER_SUM_BITS - 1)

    for _ in range(SWEEPS):
        for row in range(paths):
            sum_i = 0
            sum_q = 0
            for column in range(paths):
                if column == row:
                    continue
                entry_i, entry_q = gram_entry(gram, row, column, count)
                gain_i, gain_q = gains[column]
                sum_i += entry_i * gain_i - entry_q * gain_q
                sum_q += entry_i * gain_q + entry_q * gain_i
            if not (-sum_limit <= sum_i < sum_limit and -sum_limit <= sum_q < sum_limit):
                raise OverflowError("solver sum exceeds 41 bits")

            correlation_i, correlation_q = correlations[row]
            residual_i = correlation_i * (1 << 16) - sum_i
            residual_q = correlation_q * (1 << 16) - sum_q
            clipped_i = sat(residual_i, 36)
            clipped_q = sat(residual_q, 36)
            rounded_i = rnd(clipped_i * scale, 37)
            rounded_q = rnd(clipped_q * scale, 37)
            gains[row] = (sat(rounded_i, 18), sat(rounded_q, 18))

            if statistics is not None:
                statistics["solver_residual"] += (clipped_i != residual_i) + (clipped_q != residual_q)
                statistics["gain"] += count_clipped([rounded_i, rounded_q], 18)

    return gains


# =====================================================================
# Reconstruction
# =====================================================================

def reconstruct(h_i, h_q, steps, gains, lanes, statistics=None):
    count = len(h_i)
    lane_i = np.zeros((lanes, count), dtype=np.int64)
    lane_q = np.zeros((lanes, count), dtype=np.int64)
    slots = -(-len(steps) // lanes)
    partial_extreme = 0

    for slot in range(slots):
        for lane in range(lanes):
            path = slot * lanes + lane
            if path >= len(steps):
                continue
            short_i = rs(gains[path][0], 2, 16)
            short_q = rs(gains[path][1], 2, 16)
            cosine, sine = phasor_array(phases(steps[path], count))
            term_i, term_q = conjugate_terms(short_i, short_q, cosine, sine)
            lane_i[lane] += term_i
            lane_q[lane] += term_q
        if slot < slots - 1:
            # Residual that a per-slot saturating subtraction would have seen
            partial_i = h_i - rnd_array(lane_i.sum(axis=0), 5)
            partial_q = h_q - rnd_array(lane_q.sum(axis=0), 5)
            partial_extreme = max(partial_extreme, int(np.abs(partial_i).max()), int(np.abs(partial_q).max()))

    # Registered adder across lanes, then one saturating subtraction
    total_i = lane_i.sum(axis=0)
    total_q = lane_q.sum(axis=0)
    difference_i = h_i - rnd_array(total_i, 5)
    difference_q = h_q - rnd_array(total_q, 5)

    if statistics is not None:
        statistics["residual"] += count_clipped(difference_i, 16) + count_clipped(difference_q, 16)
        statistics["partial_extreme"] = max(statistics["partial_extreme"], partial_extreme)
    return sat_array(difference_i, 16), sat_array(difference_q, 16)


# =====================================================================
# Report words
# =====================================================================

def report_word(last, earliest, tag, number, sequence, gain_i, gain_q, delay):
    return (
        (int(last) << 63)
        | (int(earliest) << 62)
        | ((tag & 0xF) << 58)
        | ((number & 0xF) << 54)
        | ((sequence & 0x3) << 52)
        | (to_unsigned(gain_i, 18) << 34)
        | (to_unsigned(gain_q, 18) << 16)
        | (delay & 0xFFFF)
    )


def decode_report(word):
    return {
        "last": (word >> 63) & 1,
        "earliest": (word >> 62) & 1,
        "tag": (word >> 58) & 0xF,
        "number": (word >> 54) & 0xF,
        "sequence": (word >> 52) & 0x3,
        "gain_i": to_signed(word >> 34, 18),
        "gain_q": to_signed(word >> 16, 18),
        "delay": word & 0xFFFF,
    }


def build_report(delays, gains, tag, sequence):
    if not delays:
        return [report_word(1, 0, tag, 0, sequence, 0, 0, 0)]
    earliest = min(range(len(delays)), key=lambda path: (delays[path], path))
    words = []
    for path, (delay, gain) in enumerate(zip(delays, gains)):
        last = path == len(delays) - 1
        words.append(report_word(last, path == earliest, tag, path + 1, sequence, gain[0], gain[1], delay))
    return words


# =====================================================================
# Transfers and configuration
# =====================================================================

@dataclass
class Configuration:
    window: int = 0
    step: int = 0x80
    threshold: int = 0x1000
    bins: int = 128
    path_limit: int = 8

    def check(self):
        if not 0 <= self.window <= 0xFFFF:
            raise ValueError("window start out of range")
        if not 0 <= self.step <= PHASE_MASK:
            raise ValueError("unit step out of range")
        if not 0 <= self.threshold <= 0xFFFFFFFF:
            raise ValueError("threshold out of range")
        if not 1 <= self.bins <= MAX_BINS:
            raise ValueError("bins out of range")
        if not 1 <= self.path_limit <= MAX_PATHS:
            raise ValueError("path limit out of range")


def pack_transfer(y_i, y_q, r_i, r_q):
    return (
        to_unsigned(y_i, 16)
        | (to_unsigned(y_q, 16) << 16)
        | (to_unsigned(r_i, 12) << 32)
        | (to_unsigned(r_q, 12) << 44)
    )


def unpack_transfer(data):
    return (
        to_signed(data, 16),
        to_signed(data >> 16, 16),
        to_signed(data >> 32, 12),
        to_signed(data >> 44, 12),
    )


def transfer_arrays(transfers):
    count = len(transfers)
    if not 1 <= count <= MAX_SUBCARRIERS:
        raise ValueError("subcarrier count out of range")
    values = np.array(transfers, dtype=np.int64).reshape(count, 4)
    limits = np.array([1 << 15, 1 << 15, 1 << 11, 1 << 11], dtype=np.int64)
    if (values >= limits).any() or (values < -limits).any():
        raise ValueError("transfer field out of range")
    return values[:, 0], values[:, 1], values[:, 2], values[:, 3]


# =====================================================================
# Estimate
# =====================================================================

def new_statistics():
    return {
        "response": 0,
        "correlation": 0,
        "solver_residual": 0,
        "gain": 0,
        "residual": 0,
        "partial_extreme": 0,
    }


def estimate(transfers, configuration, tag=0, sequence=0, lanes=3, trace=None):
    """Report words of one symbol.

    transfers holds (y_I, y_Q, r_I, r_Q) per subcarrier. When trace is a
    dict it receives the delays, gains, saturation counts and iterations.
    """
    configuration.check()
    if lanes < 1:
        raise ValueError("lanes must be at least 1")
    y_i, y_q, r_i, r_q = transfer_arrays(transfers)
    count = len(y_i)
    statistics = new_statistics()

    h_i, h_q = input_multiply(y_i, y_q, r_i, r_q, statistics)

    search_i, search_q = h_i, h_q
    delays = []
    steps = []
    gains = []
    correlations = []
    gram = {}
    iterations = []

    while True:
        power, _ = search(search_i, search_q, configuration.window, configuration.step,
                          configuration.bins, lanes, statistics)
        peak = find_peak(power, configuration.window, configuration.bins, configuration.threshold)
        if peak is None:
            if trace is not None:
                iterations.append({"power": power, "peak": None})
            break

        delays.append(peak.delay)
        steps.append((peak.delay * configuration.step) & PHASE_MASK)
        correlation, new_gram = correlate_jobs(h_i, h_q, steps, lanes, statistics)
        correlations.append(correlation)
        gram.update(new_gram)
        gains.append((0, 0))
        solve(correlations, gram, gains, count, statistics)

        if trace is not None:
            iterations.append({"power": power, "peak": peak, "gains": list(gains)})
        if len(delays) == configuration.path_limit:
            break

        search_i, search_q = reconstruct(h_i, h_q, steps, gains, lanes, statistics)

    if trace is not None:
        trace.update({
            "response": (h_i, h_q),
            "delays": delays,
            "steps": steps,
            "gains": gains,
            "correlations": correlations,
            "gram": gram,
            "iterations": iterations,
            "saturated": statistics,
        })
    return build_report(delays, gains, tag, sequence)


# =====================================================================
# Cycle budget
# =====================================================================

def cycle_budget(count, bins, paths_found, lanes=3, overhead=16, path_limit=MAX_PATHS, fixed_cycles=2110):
    """Passes and cycles of one estimate, by step.

    fixed_cycles stands for the solver, peak and report, which the budget
    takes as one figure for the eight-path throughput case.
    """
    pass_cycles = count + overhead
    searches = paths_found if paths_found == path_limit else paths_found + 1
    rebuilds = paths_found - 1 if paths_found == path_limit else paths_found

    search_passes = searches * -(-(bins + 2) // lanes)
    correlation_passes = sum(-(-(path + 1) // lanes) for path in range(paths_found))
    rebuild_cycles = sum(count * -(-(path + 1) // lanes) + overhead for path in range(rebuilds))

    steps = {
        "search": (search_passes, search_passes * pass_cycles),
        "correlation": (correlation_passes, correlation_passes * pass_cycles),
        "reconstruction": (rebuilds, rebuild_cycles),
        "solver, peak and report": (0, fixed_cycles),
    }
    total = sum(cycles for _, cycles in steps.values())
    return {"steps": steps, "total": total}
