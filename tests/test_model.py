import filecmp
import random
import re
import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import cgd_model as model  # noqa: E402
import schedule  # noqa: E402

CASES = ROOT / "tests" / "cases"


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


# DIVISION UNIT

def test_div_zero():
    assert model.div(0, 5) is None
    assert model.div(5, 0) is None
    assert model.div(0, 0) is None


def test_div_edges():
    assert model.div(1, 1) == (1 << 15, -15)
    assert model.div(3, 2) == (3 << 14, -15)
    assert model.div(2, 3) == (43690, -16)
    top = (1 << 48) - 1
    assert model.div(top, 1) == (65535, 32)
    assert model.div(1, top) == (32768, -63)
    assert model.div(top, top) == (1 << 15, -15)
    with pytest.raises(ValueError):
        model.div(1 << 48, 1)
    with pytest.raises(ValueError):
        model.div(1, 1 << 48)


def test_div_accuracy():
    rng = random.Random(5)
    for _ in range(2000):
        num = rng.randrange(1, 1 << rng.randint(1, 48))
        den = rng.randrange(1, 1 << rng.randint(1, 48))
        mantissa, exponent = model.div(num, den)
        assert 1 << 15 <= mantissa < 1 << 16
        quotient = mantissa * 2.0 ** exponent
        assert abs(quotient - num / den) <= (num / den) * 2.0 ** -13


def test_scale_edges():
    assert model.scale(12345, None) == 0
    assert model.scale(32767, (65535, 7)) == (1 << 17) - 1
    assert model.scale(-32768, (65535, 7)) == -(1 << 17)
    assert model.scale(5, (40000, 0)) == (1 << 17) - 1
    assert model.scale(3, (1 << 15, 0)) == 98304
    assert model.scale(3, (1 << 15, -16)) == 2
    assert model.scale(-3, (1 << 15, -16)) == -1
    assert model.scale(1, (1 << 15, -16)) == 1
    assert model.scale(-1, (1 << 15, -16)) == 0
    assert model.scale((1 << 26) - 1, (65535, -63)) == 0
    assert model.scale(-(1 << 26), (65535, -63)) == 0
    assert model.scale(-(1 << 26), (1 << 15, -15)) == -(1 << 17)


def test_jacobi_exponent_range():
    # the diagonal word keeps c = 8 - e in 5 bits and c = 0 for ZERO
    exponents = [model.jacobi_factor(d)[1] for d in (1, 2, 3, (1 << 22), (1 << 27) - 1)]
    assert max(exponents) == 7
    assert min(exponents) == -20
    assert model.jacobi_factor(0) is None


def test_sinr_edges():
    assert model.sinr(0, 100) == 0
    assert model.sinr(0, 0) == model.SINR_MAX
    assert model.sinr(5, 0) == model.SINR_MAX
    assert model.sinr(1000, 1000) == 4
    assert model.sinr(1023 * 1000 + 999, 1000) == 4095
    assert model.sinr(1 << 25, 1) == model.SINR_MAX
    assert model.sinr(3, 4) == 3


# BOUNDS OF THE SLICE SUMS

def worst_case_bounds():
    h = 1 << (model.CHANNEL_BITS - 1)
    v = 1 << (model.STATE_BITS - 1)
    y = 1 << (model.SAMPLE_BITS - 1)
    forward = model.rnd(model.LAYERS * 2 * h * v, model.FORWARD_SHIFT)
    aproduct = model.rnd(model.ROWS * 2 * h * forward, model.APRODUCT_SHIFT)
    matched = model.rnd(model.ROWS * 2 * h * y, model.MATCHED_SHIFT)
    norm = model.ROWS * ((2 * h * h) >> 2)
    return forward, aproduct, matched, norm


def test_bounds_fit_widths():
    forward, aproduct, matched, norm = worst_case_bounds()
    assert forward < 1 << (model.FORWARD_BITS - 1)
    assert aproduct < 1 << (model.UPLINK_BITS - 1)
    assert matched < 1 << (model.UPLINK_BITS - 1)
    assert norm == 1 << 25
    assert norm >= 1 << model.NORM_PORT_BITS
    assert norm < 1 << 26
    reduced = model.SLICES * max(aproduct, matched)
    assert reduced < 1 << (model.REDUCED_BITS - 1)
    assert model.SLICES * ((1 << model.NORM_PORT_BITS) - 1) < 1 << model.REDUCED_BITS
    sigma2_term = model.rnd(((1 << model.SIGMA2_A_BITS) - 1) << 15, model.SIGMA2_A_SHIFT)
    assert reduced + sigma2_term < 1 << (model.APRODUCT_BITS - 1)
    diagonal = model.SLICES * ((1 << 24) - 1) + (1 << model.SIGMA2_D_BITS) - 1
    assert diagonal < 1 << model.DIAGONAL_BITS
    state = 1 << (model.STATE_BITS - 1)
    assert 2 * model.LAYERS * state * state < model.DIV_LIMIT
    assert 2 * model.LAYERS * state * (reduced + sigma2_term) < model.DIV_LIMIT


def test_extreme_inputs_reach_bounds():
    forward, aproduct, matched, _ = worst_case_bounds()
    rows = [[(-2048, -2048)] * model.LAYERS if a % 2 else [(2047, 2047)] * model.LAYERS
            for a in range(model.ROWS)]
    peaks = {"t": 0, "w": 0, "b": 0}
    for p_value in ((-32768, 32767), (-32768, -32768), (32767, -32768), (32767, 32767)):
        p = [p_value] * model.LAYERS
        t = model.forward_product(rows, p)
        peaks["t"] = max(peaks["t"], max(abs(c) for value in t for c in value))
        sums = model.aproduct_partial(rows, p)
        peaks["w"] = max(peaks["w"], max(abs(c) for value in sums for c in value))
        model.pack_uplink_sums(sums)
    for y_value in ((-32768, 32767), (32767, 32767), (-32768, -32768)):
        y = [y_value if a % 2 else (-y_value[0] - 1, -y_value[1] - 1)
             for a in range(model.ROWS)]
        sums = model.matched_filter_partial(rows, y)
        peaks["b"] = max(peaks["b"], max(abs(c) for value in sums for c in value))
        model.pack_uplink_sums(sums)
    assert forward * 0.99 <= peaks["t"] <= forward
    # The interval bound takes t_I and t_Q at full scale together, which no
    # input reaches. Aligned full-scale inputs give half of it.
    assert aproduct * 0.99 / 2 <= peaks["w"] <= aproduct
    assert matched * 0.99 <= peaks["b"] <= matched


def test_random_corners_within_bounds():
    forward, aproduct, matched, _ = worst_case_bounds()
    rng = random.Random(11)
    codes = (-2048, 2047)
    values = (-32768, 32767)
    for _ in range(100):
        rows = [[(rng.choice(codes), rng.choice(codes)) for _ in range(model.LAYERS)]
                for _ in range(model.ROWS)]
        p = [(rng.choice(values), rng.choice(values)) for _ in range(model.LAYERS)]
        y = [(rng.choice(values), rng.choice(values)) for _ in range(model.ROWS)]
        t = model.forward_product(rows, p)
        assert max(abs(c) for value in t for c in value) <= forward
        assert max(abs(c) for v in model.aproduct_partial(rows, p) for c in v) <= aproduct
        assert max(abs(c) for v in model.matched_filter_partial(rows, y) for c in v) <= matched


# NORM WRAP AND SATURATION

def test_norm_wrap_and_saturation():
    full = [[(-2048, -2048)] * model.LAYERS for _ in range(model.ROWS)]
    assert model.norm_sums(full) == [1 << 25] * model.LAYERS
    assert model.norm_partial(full, 24) == [0] * model.LAYERS
    assert model.norm_partial(full, 26) == [(1 << 24) - 1] * model.LAYERS

    # 2^24 + 2^21 wraps to 2^21
    rows = [[(-2048, -2048)] * model.LAYERS for _ in range(9)]
    rows += [[(0, 0)] * model.LAYERS for _ in range(7)]
    assert model.norm_partial(rows, 24) == [1 << 21] * model.LAYERS
    assert model.norm_partial(rows, 26) == [(1 << 24) - 1] * model.LAYERS

    # below 2^24 the two agree
    rows = [[(-2048, -2048)] * model.LAYERS for _ in range(4)]
    rows += [[(1000, -1000)] * model.LAYERS for _ in range(12)]
    assert model.norm_partial(rows, 24) == model.norm_partial(rows, 26) == model.norm_sums(rows)
    assert model.norm_sums(rows)[0] < 1 << 24


def test_wrap_cases_differ_only_in_norms():
    frozen = read_words(CASES / "slice_wrap" / "ul.hex")
    changed = read_words(CASES / "slice_wrap" / "ul_eco.hex")
    assert len(frozen) == len(changed)
    differing = [a >> 384 for a, b in zip(frozen, changed) if a != b]
    assert differing and set(differing) == {model.UL_NORM}
    assert read_words(CASES / "top_strong" / "eq.hex") != read_words(CASES / "top_strong" / "eq_eco.hex")


# DIAGONAL AGAINST A_EFF

def test_diagonal_matches_a_eff():
    rng = random.Random(23)
    for snr_db in (0.0, 10.0, 15.0, 30.0):
        channel = model.quantize_channel(model.random_channel(rng))
        sigma2_int = model.sigma2_integer(model.noise_variance(snr_db))
        sigma2_a, sigma2_d = model.sigma2_settings(sigma2_int)
        mismatch = model.diagonal_mismatch(channel, sigma2_a, sigma2_d)
        # norm floors below 64, S_A rounding up to 32, S_D rounding up to 1/2
        assert max(abs(m) for m in mismatch) < 97
        diagonal = [n + sigma2_d for n in model.reduce_norms(
            [model.norm_partial(model.slice_rows(channel, s)) for s in range(model.SLICES)])]
        assert max(abs(m) / d for m, d in zip(mismatch, diagonal)) < 2 ** -17


def test_single_sigma2_register_is_far_off():
    channel = model.quantize_channel(model.random_channel(random.Random(29)))
    sigma2_int = 1 << 17
    sigma2_a, sigma2_d = model.sigma2_settings(sigma2_int)
    assert max(abs(m) for m in model.diagonal_mismatch(channel, sigma2_a, sigma2_d)) < 97
    mismatch = model.diagonal_mismatch(channel, sigma2_d, sigma2_d)
    assert all(2 ** 20 < abs(m) < 2 ** 22 for m in mismatch)
    assert all(abs(m + 63 * sigma2_d) < 97 for m in mismatch)


# QUALITY

def test_fixed_point_quality():
    # Measured with seed 7 over 100 subcarriers at 15 dB: -65.6 dB against
    # float CG (worst subcarrier -61.1 dB) and -32.9 dB against exact MMSE,
    # the same as float CG itself. Truncating instead of rounding, or an
    # 8-bit DIV mantissa, gives about -59 dB, which the bounds reject.
    result = model.quality(count=100, snr_db=15.0, seed=7)
    assert result.nmse_cg_db < -60.0
    assert result.worst_cg_db < -56.0
    assert result.float_cg_mmse_db < -25.0
    assert abs(result.nmse_mmse_db - result.float_cg_mmse_db) < 0.5


def decode_outputs(words):
    x = [complex(model.from_field(w, 16), model.from_field(w >> 16, 16)) for w in words]
    return np.array(x).reshape(-1, model.LAYERS)


def test_workload_outputs_track_float_cg():
    info = read_words(CASES / "top_workload" / "info.hex")
    chan = read_words(CASES / "top_workload" / "chan.hex")
    rx = read_words(CASES / "top_workload" / "rx.hex")
    eq = read_words(CASES / "top_workload" / "eq.hex")
    prbs = []
    for index in range(info[8]):
        beats = chan[192 * index:192 * (index + 1)]
        rows = []
        for a in range(model.ANTENNAS):
            word = sum((beats[3 * a + k] & (2 ** 64 - 1)) << (64 * k) for k in range(3))
            rows.append(model.unpack_row(word))
        prbs.append(rows)
    reference = []
    for index in range(info[7]):
        beats = rx[32 * index:32 * (index + 1)]
        y = []
        for beat in beats:
            y += model.unpack_complex(beat, model.SAMPLE_BITS, 2)
        reference.append(model.float_cg(prbs[index // 12], y, info[3]))
    assert model.nmse_db(decode_outputs(eq), np.array(reference)) < -55.0


# FILE FORMATS

def test_top_case_formats():
    for name in ("workload", "short", "strong"):
        folder = CASES / f"top_{name}"
        info = read_words(folder / "info.hex")
        assert len(info) == 9
        assert all(len(line) == 8 for line in (folder / "info.hex").read_text().split())
        files = ["chan.hex", "rx.hex", "eq.hex", "eq_alt.hex"]
        if name == "strong":
            files.append("eq_eco.hex")
        for file in files:
            lines = (folder / file).read_text().split("\n")
            assert lines[-1] == ""
            assert all(re.fullmatch(r"[0-9a-f]{18}", line) for line in lines[:-1])
        chan = read_words(folder / "chan.hex")
        rx = read_words(folder / "rx.hex")
        eq = read_words(folder / "eq.hex")
        assert [len(chan), len(rx), len(eq)] == info[:3]
        assert info[7] == 12 * info[8] and len(chan) == 192 * info[8]
        assert len(rx) == 32 * info[7] and len(eq) == 8 * info[7]
        for words, period in ((chan, 192), (rx, 32), (eq, 8)):
            assert all(w >> 66 == 0 for w in words)
            assert [w >> 65 & 1 for w in words] == [1] + [0] * (len(words) - 1)
            assert [w >> 64 & 1 for w in words] == [int(i % period == period - 1)
                                                   for i in range(len(words))]
        assert [w >> 48 & 0xffff for w in eq] == list(range(8)) * info[7]
        assert all(w >> 44 & 0xf == 0 for w in eq)
    assert read_words(CASES / "top_workload" / "info.hex")[7] > 33
    assert read_words(CASES / "top_workload" / "info.hex")[8] > 9
    short = read_words(CASES / "top_short" / "info.hex")
    assert short[5] != short[3] and short[6] != short[4]
    assert read_words(CASES / "top_short" / "eq.hex") != read_words(CASES / "top_short" / "eq_alt.hex")


def test_slice_case_formats():
    for name in ("basic", "wrap", "random"):
        folder = CASES / f"slice_{name}"
        info = read_words(folder / "info.hex")
        commands = (folder / "cmds.hex").read_text().split()
        beats = (folder / "ul.hex").read_text().split()
        assert [len(commands), len(beats)] == info
        assert all(re.fullmatch(r"[0-9a-f]{68}", line) for line in commands)
        assert all(re.fullmatch(r"[0-9a-f]{98}", line) for line in beats)
        kinds = [int(line, 16) >> 264 for line in commands]
        expected = []
        for kind in kinds:
            expected += {0: [0], 3: [1, 2]}.get(kind, [])
        assert [int(line, 16) >> 384 for line in beats] == expected
        for line in beats:
            word = int(line, 16)
            if word >> 384 == model.UL_NORM:
                assert word >> 192 & (2 ** 192 - 1) == 0
    basic = [int(line, 16) for line in (CASES / "slice_basic" / "cmds.hex").read_text().split()]
    assert sum(1 for w in basic if w >> 264 in (0, 3)) == 12

    # the random case passes over every ordered pair of slots, on all eight
    random_case = [int(line, 16) for line in (CASES / "slice_random" / "cmds.hex").read_text().split()]
    slots = [w >> 256 & 7 for w in random_case if w >> 264 in (0, 3)]
    assert set(zip(slots, slots[1:])) == {(a, b) for a in range(8) for b in range(8) if a != b}
    written = {w >> 260 & 7 for w in random_case if w >> 264 == 2}
    assert written == set(range(8))


def test_vectors_reproduce(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--out",
                    str(tmp_path)], check=True, capture_output=True)
    folders = sorted(p.name for p in CASES.iterdir() if p.is_dir())
    assert folders == sorted(p.name for p in tmp_path.iterdir())
    for folder in folders:
        committed = sorted(p.name for p in (CASES / folder).iterdir())
        assert committed == sorted(p.name for p in (tmp_path / folder).iterdir())
        match, mismatch, errors = filecmp.cmpfiles(CASES / folder, tmp_path / folder,
                                                   committed, shallow=False)
        assert not mismatch and not errors, (folder, mismatch, errors)


def test_packing_round_trip():
    rng = random.Random(3)
    row = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(model.LAYERS)]
    assert model.unpack_row(model.pack_row(row)) == row
    vector = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(8)]
    assert model.unpack_vector(model.pack_vector(vector)) == vector
    word = model.output_data((-1, 32767), 4095, 7)
    assert word == 0x0007_0fff_7fff_ffff
    with pytest.raises(ValueError):
        model.pack_uplink_sums([(1 << 23, 0)] * 8)


# SCHEDULE

def run_schedule(*arguments):
    return subprocess.run([sys.executable, str(ROOT / "model" / "schedule.py"), *arguments],
                          capture_output=True, text=True)


def test_schedule_real_table():
    result = run_schedule()
    assert result.returncode == 0, result.stdout
    assert not schedule.check_all(schedule.TABLE)


def test_schedule_bad_table(tmp_path):
    table = tmp_path / "bad.csv"
    table.write_text("resource,access,time\n"
                     "dl_pass,mfst,0\n"
                     "r_mem,write_r0,25\n"
                     "r_mem,read_sd,153\n"
                     "p_mem,read_cg1,200\n")
    result = run_schedule("--table", str(table))
    assert result.returncode == 1
    assert "read_sd at 153" in result.stdout and "write_r0 at 25" in result.stdout
    table.write_text("resource,access,time\nr_mem,write_r0,soon\n")
    assert run_schedule("--table", str(table)).returncode == 2


def test_schedule_loop_latency():
    assert run_schedule().returncode == 0
    assert run_schedule("--loop-latency", "79").returncode == 0
    result = run_schedule("--loop-latency", "80")
    assert result.returncode == 1 and "below loop latency 80" in result.stdout
    result = run_schedule("--loop-latency", "40")
    assert result.returncode == 1 and "not the smallest" in result.stdout


def test_schedule_eight_lanes():
    assert [p for p in range(1, 160) if schedule.is_legal_period(8, p)] == [16, 48, 80, 112, 144]
    assert not schedule.check_period(8, 112, 112, 111)
    assert not schedule.check_period(8, 80, 80, 79)
    assert not schedule.check_pass_slots(8, 112, 112)
    assert schedule.check_period(8, 96, 96, 90)
    # matched filter to steepest descent gap of 48 with P = 80 double-books
    assert schedule.check_period(8, 80, 48, 79)
    assert schedule.check_pass_slots(8, 80, 48)


def test_schedule_four_lanes():
    assert [p for p in range(1, 240) if schedule.is_legal_period(4, p)] == [32, 96, 160, 224]
    assert not schedule.check_period(4, 160, 160, 144)
    assert not schedule.check_pass_slots(4, 160, 160)
    assert not schedule.check_period(4, 96, 96, 95)
    assert not schedule.check_pass_slots(4, 96, 96)
    assert schedule.check_period(4, 96, 96, 144)
    assert schedule.check_period(4, 128, 128, 100)
    assert schedule.check_period(4, 224, 224, 144)
    assert schedule.check_pass_slots(4, 128, 128)


def test_schedule_matches_package():
    text = (ROOT / "rtl" / "cgd_pkg.sv").read_text()
    lanes = int(re.search(r"\bLANES\s*=\s*(\d+)", text).group(1))
    period = int(re.search(r"\bP\s*=\s*(\d+)", text).group(1))
    assert lanes == 8
    assert period == schedule.PLAN[8]["period"] == schedule.PLAN[8]["gap"]
    rows = schedule.read_table(schedule.TABLE)
    passes = sorted(time for resource, _, time, _ in rows if resource == "dl_pass")
    assert passes == sorted(schedule.pass_starts(period, period).values())
