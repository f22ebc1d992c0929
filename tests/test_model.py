# =====================================================================
# test_model.py    Checks of the reference model and its cases
# =====================================================================

import cmath
import math
import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import pxe_model as model  # noqa: E402

CASE_DIRECTORY = ROOT / "tests" / "cases"
CASE_NAMES = list(gen_cases.CASES)


# =====================================================================
# Case files
# =====================================================================

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER
    return [int(line, 16) for line in lines[1:] if line.strip()]


def read_case(name):
    fields = read_hex(CASE_DIRECTORY / f"{name}.sym.hex")
    transfers = read_hex(CASE_DIRECTORY / f"{name}.srs.hex")
    reports = read_hex(CASE_DIRECTORY / f"{name}.rpt.hex")
    assert len(fields) % 8 == 0

    symbols = []
    for start in range(0, len(fields), 8):
        count, tag, window, step, threshold, bins, limit, words = fields[start:start + 8]
        batch, transfers = transfers[:count], transfers[count:]
        expected, reports = reports[:words], reports[words:]
        symbols.append({
            "transfers": [model.unpack_transfer(word & ((1 << 56) - 1)) for word in batch],
            "tags": [(word >> 56) & 0xF for word in batch],
            "last": [(word >> 60) & 1 for word in batch],
            "spare": [word >> 61 for word in batch],
            "tag": tag,
            "configuration": model.Configuration(window, step, threshold, bins, limit),
            "reports": expected,
        })
    assert transfers == [] and reports == []
    return symbols


@pytest.fixture(scope="module", params=CASE_NAMES)
def case(request):
    return request.param, read_case(request.param)


def test_case_framing(case):
    _, symbols = case
    for symbol in symbols:
        assert symbol["last"] == [0] * (len(symbol["transfers"]) - 1) + [1]
        assert set(symbol["tags"]) == {symbol["tag"]}
        assert set(symbol["spare"]) == {0}


@pytest.mark.parametrize("lanes", [3, 4])
def test_case_reports(case, lanes):
    _, symbols = case
    for index, symbol in enumerate(symbols):
        words = model.estimate(symbol["transfers"], symbol["configuration"], symbol["tag"], index % 4,
                               lanes=lanes)
        assert words == symbol["reports"], f"symbol {index}"


def test_cases_current(tmp_path):
    for name, build in gen_cases.CASES.items():
        gen_cases.write_case(tmp_path, name, build())
        for suffix in ("sym", "srs", "rpt"):
            file_name = f"{name}.{suffix}.hex"
            assert (tmp_path / file_name).read_bytes() == (CASE_DIRECTORY / file_name).read_bytes(), file_name


# =====================================================================
# Number formats
# =====================================================================

def test_sine_table():
    # Midpoint samples, so j = 0 gives 2047 sin(pi / 1024) = 6.28
    assert model.SINE_TABLE[0] == 6
    assert model.SINE_TABLE[255] == 2047
    assert len(model.SINE_TABLE) == 256
    assert all(earlier <= later for earlier, later in zip(model.SINE_TABLE, model.SINE_TABLE[1:]))


def test_phasor_quadrants():
    assert model.phasor(0) == (2047, 6)
    assert model.phasor(1 << 22) == (-6, 2047)
    assert model.phasor(1 << 23) == (-2047, -6)
    assert model.phasor(3 << 22) == (6, -2047)
    assert model.phasor((1 << 24) - 1) == (2047, -6)


def test_rounding():
    assert model.rnd(5, 1) == 3
    assert model.rnd(-5, 1) == -2
    assert model.rnd(-6, 1) == -3
    assert model.rnd(96, 6) == 2
    assert model.rnd(95, 6) == 1
    assert model.rnd(-96, 6) == -1
    assert model.rnd(-97, 6) == -2
    assert model.sat(32768, 16) == 32767
    assert model.sat(-32769, 16) == -32768
    assert model.sat(-32768, 16) == -32768
    assert model.rs(131071 * 8192 + 4096, 13, 18) == 131071
    assert model.rs(-131072 * 8192 - 4097, 13, 18) == -131072


def test_rounding_arrays():
    values = np.arange(-70000, 70000, 7, dtype=np.int64)
    expected = [model.rs(int(value), 2, 16) for value in values]
    assert model.rs_array(values, 2, 16).tolist() == expected


def test_transfer_packing():
    word = model.pack_transfer(-2, 300, -2048, 2047)
    assert word == 0x7FF800_012CFFFE
    assert model.unpack_transfer(word) == (-2, 300, -2048, 2047)


# =====================================================================
# Estimate
# =====================================================================

def ideal_gain(channel, count, step):
    # Matched filter at the phasor angles that the table gives
    total = 0
    for subcarrier in range(count):
        theta = (subcarrier * step) & model.PHASE_MASK
        angle = ((theta >> 14) + 0.5) * 2 * math.pi / 1024
        total += channel * cmath.exp(-2j * math.pi * theta / (1 << 24)) * cmath.exp(1j * angle)
    return 4 * total / count * 2047 / 2048


@pytest.mark.parametrize("delay, magnitude, degrees", [(300, 5000, 30), (317, 7000, -100), (411, 900, 200)])
def test_single_path(delay, magnitude, degrees):
    rng = random.Random(delay)
    count = 256
    step = gen_cases.unit_step(count)
    gain = gen_cases.polar(magnitude, degrees)
    transfers = gen_cases.synthesize(rng, count, step, [(delay, gain)], noise=0.0, spread=0)
    configuration = model.Configuration(window=256, step=step, threshold=16, bins=32, path_limit=2)

    words = model.estimate(transfers, configuration)
    report = model.decode_report(words[0])
    channel = gain * (2 * 1400 ** 2) / 2048 ** 2
    expected = ideal_gain(channel, count, (report["delay"] * step) & model.PHASE_MASK)

    assert abs(report["delay"] - delay) <= 1
    assert abs(report["gain_i"] - expected.real) <= 3
    assert abs(report["gain_q"] - expected.imag) <= 3


def test_interpolation():
    assert model.interpolate(100, 200, 100) == 0
    assert model.interpolate(100, 200, 150) == 3
    assert model.interpolate(150, 200, 100) == -3
    assert model.interpolate(0, 100, 100) == 8
    assert model.interpolate(0, 100, 150) == 8
    assert model.interpolate(150, 100, 0) == -8
    assert model.interpolate(300, 100, 300) == 0
    assert model.interpolate(500, 100, 0) == 0


def test_peak_lowest_bin():
    power = {-1: 0, 0: 5, 1: 9, 2: 9, 3: 1, 4: 0}
    peak = model.find_peak(power, window=100, bins=4, threshold=0)
    assert peak.bin_index == 1
    assert model.find_peak(power, window=100, bins=4, threshold=1) is None


def test_empty_report():
    expected = (1 << 63) | (10 << 58) | (2 << 52)
    assert model.build_report([], [], tag=10, sequence=2) == [expected]

    symbols = read_case("empty")
    assert symbols[1]["reports"] == [(1 << 63) | (symbols[1]["tag"] << 58) | (1 << 52)]


def test_report_fields():
    words = model.build_report([300, 120, 120], [(-1, 2), (131071, -131072), (5, 5)], tag=6, sequence=3)
    fields = [model.decode_report(word) for word in words]
    assert [field["earliest"] for field in fields] == [0, 1, 0]
    assert [field["last"] for field in fields] == [0, 0, 1]
    assert [field["number"] for field in fields] == [1, 2, 3]
    assert fields[1]["gain_i"] == 131071 and fields[1]["gain_q"] == -131072
    assert words[0] == (6 << 58) | (1 << 54) | (3 << 52) | (0x3FFFF << 34) | (2 << 16) | 300


# =====================================================================
# Reconstruction across lanes
# =====================================================================

def test_opposite_residual():
    count = 4
    response_i = np.full(count, 20000, dtype=np.int64)
    response_q = np.zeros(count, dtype=np.int64)
    steps = [0, 0, 0, 0]
    gains = [(-100000, 0), (0, 0), (0, 0), (96000, 0)]

    for lanes in (1, 2, 3, 4, 8):
        residual_i, residual_q = model.reconstruct(response_i, response_q, steps, gains, lanes)
        assert residual_i.tolist() == [20999] * count
        assert residual_q.tolist() == [-3] * count


def test_opposite_case_clips_partial():
    symbol = read_case("opposite")[0]
    trace = {}
    model.estimate(symbol["transfers"], symbol["configuration"], symbol["tag"], lanes=3, trace=trace)
    assert trace["saturated"]["partial_extreme"] > 32767
    assert trace["saturated"]["response"] == 0


# =====================================================================
# Cycle budget
# =====================================================================

def test_cycle_budget():
    budget = model.cycle_budget(816, 128, 8, lanes=3, overhead=16)
    assert budget["steps"]["search"] == (352, 292864)
    assert budget["steps"]["correlation"] == (15, 12480)
    assert budget["steps"]["reconstruction"] == (7, 9904)
    assert budget["total"] == 317358
    assert budget["total"] <= 330000


def test_cycle_budget_other_lanes():
    assert model.cycle_budget(816, 128, 8, lanes=2)["steps"]["search"][0] == 8 * 65
    assert model.cycle_budget(816, 128, 8, lanes=2)["steps"]["search"][1] > 379464
    assert model.cycle_budget(816, 128, 8, lanes=4)["steps"]["search"][0] == 8 * 33
    assert model.cycle_budget(816, 128, 8, lanes=4)["steps"]["correlation"][0] == 12
    assert model.cycle_budget(816, 128, 8, lanes=4)["steps"]["reconstruction"] == (7, 816 * 10 + 7 * 16)


def test_cycle_budget_early_stop():
    budget = model.cycle_budget(100, 16, 2, lanes=3, overhead=16, path_limit=8)
    assert budget["steps"]["search"] == (3 * 6, 3 * 6 * 116)
    assert budget["steps"]["reconstruction"] == (2, 2 * (100 + 16))
