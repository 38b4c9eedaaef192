import importlib.util
from pathlib import Path

import numpy as np
import pytest

from model.snook_model import (backward_pass, branch_metric, channel, detect_window,
                               forward_pass, raw_llrs, scale_llr)

REPOSITORY = Path(__file__).resolve().parents[1]
GRAY = [0b000, 0b001, 0b011, 0b010, 0b110, 0b111, 0b101, 0b100]


# plain reference, one loop per rule
def plain_bm(y, x, u, h):
    d = 4 * y - 16 * x - h * u
    if abs(d) >= 64:
        return 63
    return (d * d) >> 6


def plain_symbol(state, bit):
    return -7 + 2 * state + 8 * bit


class Trace:
    """Every modulo compare with the true order, every normalized vector and sum."""

    def __init__(self):
        self.compares = []
        self.normalized = []
        self.sums = []

    def beats(self, a, b):
        # a metric is a pair (8-bit register value, unwrapped value)
        difference = (a[0] - b[0]) % 256
        modulo = difference >= 128
        self.compares.append((modulo, a[1] < b[1]))
        return modulo

    def normalize(self, metrics):
        best = 0
        for s in range(1, 4):
            if self.beats(metrics[s], metrics[best]):
                best = s
        result = [(metrics[s][0] - metrics[best][0]) % 256 for s in range(4)]
        self.normalized.append((result, [metrics[s][1] - metrics[best][1] for s in range(4)]))
        return result


def plain_detect(samples, h, scale, L):
    y = [int(v) for v in samples]
    trace = Trace()

    # forward
    alpha = [(0, 0)] * 4
    fbits = [0] * 4
    store = []
    for k in range(L + 16):
        if k >= 16:
            store.append((trace.normalize(alpha), list(fbits)))
        new_alpha = []
        new_bits = []
        for t in range(4):
            best = None
            for s in range(4):
                u = plain_symbol(s, fbits[s])
                for bit in (0, 1):
                    bm = plain_bm(y[k], plain_symbol(t, bit), u, h)
                    candidate = ((alpha[s][0] + bm) % 256, alpha[s][1] + bm)
                    if best is None or trace.beats(candidate, best[0]):
                        best = (candidate, bit)
            new_alpha.append(best[0])
            new_bits.append(best[1])
        alpha = new_alpha
        fbits = new_bits

    # backward
    beta = [(0, 0)] * 4
    bbits = [0] * 4
    backward = [None] * L
    for k in range(L + 31, 15, -1):
        if k <= L + 15:
            backward[k - 16] = trace.normalize(beta)
        new_beta = []
        new_bits = []
        for s in range(4):
            best = None
            for t in range(4):
                v = plain_symbol(t, bbits[t])
                for bit in (0, 1):
                    bm = plain_bm(y[k], v, plain_symbol(s, bit), h)
                    candidate = ((beta[t][0] + bm) % 256, beta[t][1] + bm)
                    if best is None or trace.beats(candidate, best[0]):
                        best = (candidate, bit)
            new_beta.append(best[0])
            new_bits.append(best[1])
        beta = new_beta
        bbits = new_bits

    # llr unit
    raw = []
    llr = []
    for p in range(L):
        k = p + 16
        a, abits = store[p]
        b = backward[p]
        min_one = [None] * 3
        min_zero = [None] * 3
        for s in range(4):
            u = plain_symbol(s, abits[s])
            for i in range(8):
                x = 2 * i - 7
                m = a[s] + plain_bm(y[k], x, u, h) + b[i % 4]
                trace.sums.append(m)
                for column, j in enumerate((2, 1, 0)):
                    if (GRAY[i] >> j) & 1:
                        if min_one[column] is None or m < min_one[column]:
                            min_one[column] = m
                    elif min_zero[column] is None or m < min_zero[column]:
                        min_zero[column] = m
        raw.append([min_one[c] - min_zero[c] for c in range(3)])
        llr.append([max(-15, min(15, (r * scale + 4) >> 3)) for r in raw[-1]])

    return {"store": store, "backward": backward, "raw": raw, "llr": llr, "trace": trace}


# random windows of three kinds
def random_cases(L, count, seed):
    rng = np.random.default_rng(seed)
    cases = []
    for n in range(count):
        h = int(rng.integers(-16, 16))
        scale = int(rng.integers(0, 16))
        kind = n % 3
        if kind == 0:
            samples = rng.integers(-32, 32, L + 32)
        elif kind == 1:
            symbols = rng.choice(np.arange(-7, 8, 2), L + 33)
            samples = channel(symbols, h, rng.normal(0, rng.uniform(0, 4), L + 32))
        else:
            samples = np.where(rng.random(L + 32) < 0.2, rng.choice([-32, 31], L + 32), 0)
        cases.append((samples, h, scale))
    return cases


@pytest.fixture(scope="module", params=[48, 64])
def cases(request):
    L = request.param
    result = []
    for samples, h, scale in random_cases(L, 150, seed=L):
        result.append((L, samples, h, scale, plain_detect(samples, h, scale, L)))
    return result


def test_model_matches_plain_reference(cases):
    for n, (L, samples, h, scale, plain) in enumerate(cases):
        where = f"L={L} window {n} tap {h} scale {scale}"
        store_metrics, store_bits = forward_pass(samples, h, L)
        assert store_metrics.tolist() == [entry[0] for entry in plain["store"]], where
        assert store_bits.tolist() == [entry[1] for entry in plain["store"]], where
        assert backward_pass(samples, h, L).tolist() == plain["backward"], where
        assert raw_llrs(samples, h, L).tolist() == plain["raw"], where
        assert detect_window(samples, h, scale, L).tolist() == plain["llr"], where


def test_metrics_bounded_and_modulo_order_exact(cases):
    compares = 0
    for n, (L, samples, h, scale, plain) in enumerate(cases):
        where = f"L={L} window {n} tap {h}"
        trace = plain["trace"]
        assert all(modulo == true for modulo, true in trace.compares), where
        for modulo, true in trace.normalized:
            assert modulo == true, where
            assert all(0 <= m <= 63 for m in modulo), where
        assert all(0 <= m <= 189 for m in trace.sums), where
        assert all(-189 <= r <= 189 for row in plain["raw"] for r in row), where
        store_metrics, _ = forward_pass(samples, h, L)
        assert 0 <= store_metrics.min() and store_metrics.max() <= 63, where
        beta = backward_pass(samples, h, L)
        assert 0 <= beta.min() and beta.max() <= 63, where
        compares += len(trace.compares)
    assert compares > 0


def bit_error_rate(L, h, sigma, windows, rng):
    errors = 0
    total = 0
    for _ in range(windows):
        symbols = rng.choice(np.arange(-7, 8, 2), L + 33)
        samples = channel(symbols, h, rng.normal(0, sigma, L + 32))
        llr = detect_window(samples, h, 8, L)
        index = (symbols[17:L + 17] + 7) // 2
        sent = (np.array(GRAY)[index, None] >> np.array([2, 1, 0])) & 1
        errors += np.count_nonzero((llr < 0) != sent)
        total += sent.size
    return errors / total


# Taps stay small so that the outer levels are not clipped to one value. The
# backward survivor is chosen on the tap term alone, which leaves an error
# floor near 0.3% at |h| = 3 even without noise.
@pytest.mark.parametrize("L", [48, 64])
@pytest.mark.parametrize("h, floor", [(0, 1e-3), (3, 1e-2), (-3, 1e-2)])
def test_llr_sign_gives_sent_bits(L, h, floor):
    rng = np.random.default_rng(100 + L + h)
    rates = [bit_error_rate(L, h, sigma, 40, rng) for sigma in (0.5, 1.5, 2.5, 3.5)]
    assert rates[0] < floor, rates
    assert rates[0] < rates[1] < rates[2] < rates[3], rates


@pytest.mark.parametrize("raw, scale, expected", [
    (0, 15, 0), (5, 0, 0), (-189, 0, 0),
    (1, 4, 1), (-1, 4, 0), (3, 12, 5), (-3, 12, -4),
    (7, 1, 1), (-5, 1, -1), (-4, 1, 0), (-12, 1, -1),
    (10, 12, 15), (11, 12, 15), (-10, 12, -15), (-11, 12, -15),
    (80, 3, 15), (-85, 3, -15), (189, 15, 15), (-189, 15, -15),
])
def test_scale_round_half_up_and_saturate(raw, scale, expected):
    assert scale_llr(raw, scale) == expected
    assert scale_llr(np.array([raw]), scale).tolist() == [expected]


@pytest.mark.parametrize("y, x, u, h, expected", [
    (0, 1, -1, 0, 4),
    (0, 1, -1, 6, 1),
    (5, 1, 3, -9, 15),
    (12, -1, 1, 1, 62),
    (12, -1, 5, 0, 63),
    (31, -7, 7, 15, 63),
    (-32, 7, -7, -16, 63),
])
def test_branch_metric_known_answers(y, x, u, h, expected):
    assert branch_metric(y, x, u, h) == expected
    assert plain_bm(y, x, u, h) == expected


def test_quiet_window_known_answer():
    # y = 0, h = 0: BM is 4, 36, 63, 63 for |x| = 1, 3, 5, 7 whatever u is, so
    # alpha settles at (4, 36, 36, 4) plus a constant and every beta is equal
    for L in (48, 64):
        samples = np.zeros(L + 32, dtype=int)
        store_metrics, store_bits = forward_pass(samples, 0, L)
        assert store_metrics.tolist() == [[0, 32, 32, 0]] * L
        assert store_bits.tolist() == [[1, 1, 0, 0]] * L
        assert backward_pass(samples, 0, L).tolist() == [[0, 0, 0, 0]] * L
        assert raw_llrs(samples, 0, L).tolist() == [[0, -59, 32]] * L
        assert detect_window(samples, 0, 1, L).tolist() == [[0, -7, 4]] * L


# test vectors
def load_generator():
    spec = importlib.util.spec_from_file_location(
        "gen_vectors", REPOSITORY / "tests" / "cases" / "gen_vectors.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == "// generated by tests/cases/gen_vectors.py, do not edit"
    return lines[1:]


def field(word, index, width):
    value = (word >> (width * index)) & ((1 << width) - 1)
    return value - (1 << width) if value >> (width - 1) else value


@pytest.mark.parametrize("L", [48, 64])
def test_vectors_are_current(L, tmp_path):
    load_generator().write_case(tmp_path, L)
    for name in ("taps.hex", "scales.hex", "windows.hex", "llr.hex"):
        committed = REPOSITORY / "tests" / "cases" / f"l{L}" / name
        assert committed.read_text() == (tmp_path / name).read_text(), name


@pytest.mark.parametrize("L", [48, 64])
def test_vectors_decode_to_model(L):
    directory = REPOSITORY / "tests" / "cases" / f"l{L}"
    taps = [field(int(line, 16), 0, 5) for line in read_hex(directory / "taps.hex")]
    scales = [int(line, 16) for line in read_hex(directory / "scales.hex")]
    windows = read_hex(directory / "windows.hex")
    llr_lines = read_hex(directory / "llr.hex")
    assert taps == [0, 6, -9, 15] and scales == [8, 12, 3, 15]
    assert len(windows) == 64 and len(llr_lines) == 64 * 16
    assert {len(line) for line in windows} == {(L + 32) * 6 // 4}
    assert {len(line) for line in llr_lines} == {L * 15 // 4}

    seen = set()
    for w, line in enumerate(windows):
        word = int(line, 16)
        samples = np.array([field(word, i, 6) for i in range(L + 32)])
        for tap_index, h in enumerate(taps):
            raw = raw_llrs(samples, h, L)
            for scale_index, scale in enumerate(scales):
                word = int(llr_lines[w * 16 + tap_index * 4 + scale_index], 16)
                decoded = [[field(word, 3 * p + c, 5) for c in (2, 1, 0)] for p in range(L)]
                assert decoded == scale_llr(raw, scale).tolist(), (w, h, scale)
                seen.update(value for row in decoded for value in row)
    assert seen == set(range(-15, 16))
