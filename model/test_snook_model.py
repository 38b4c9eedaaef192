import importlib.util
from pathlib import Path

import numpy as np
import pytest

from model.error_rates import bit_error_rate
from model.snook_model import (RULES, add_compare_select, backward_pass, backward_steps,
                               branch_metric, channel, detect_window, forward_pass, raw_llrs,
                               scale_llr)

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


def plain_detect(samples, h, scale, L, rule="1.x"):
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
            # 2.0 keeps the forward survivor at k-1 in the stored span
            bits = (0, 1)
            if rule == "2.0" and k <= L + 15:
                bits = (store[k - 16][1][s],)
            for t in range(4):
                v = plain_symbol(t, bbits[t])
                for bit in bits:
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


@pytest.fixture(scope="module", params=[(L, rule) for rule in RULES for L in (48, 64)],
                ids=lambda param: f"L{param[0]}-{param[1]}")
def cases(request):
    L, rule = request.param
    result = []
    for samples, h, scale in random_cases(L, 150, seed=L):
        result.append((L, rule, samples, h, scale, plain_detect(samples, h, scale, L, rule)))
    return result


def test_model_matches_plain_reference(cases):
    for n, (L, rule, samples, h, scale, plain) in enumerate(cases):
        where = f"L={L} rule {rule} window {n} tap {h} scale {scale}"
        store_metrics, store_bits = forward_pass(samples, h, L)
        assert store_metrics.tolist() == [entry[0] for entry in plain["store"]], where
        assert store_bits.tolist() == [entry[1] for entry in plain["store"]], where
        assert backward_pass(samples, h, L, rule).tolist() == plain["backward"], where
        assert raw_llrs(samples, h, L, rule).tolist() == plain["raw"], where
        assert detect_window(samples, h, scale, L, rule).tolist() == plain["llr"], where
        if rule == "1.x":
            assert backward_pass(samples, h, L).tolist() == plain["backward"], where
            assert detect_window(samples, h, scale, L).tolist() == plain["llr"], where


def test_metrics_bounded_and_modulo_order_exact(cases):
    compares = 0
    for n, (L, rule, samples, h, scale, plain) in enumerate(cases):
        where = f"L={L} rule {rule} window {n} tap {h}"
        trace = plain["trace"]
        assert all(modulo == true for modulo, true in trace.compares), where
        for modulo, true in trace.normalized:
            assert modulo == true, where
            assert all(0 <= m <= 63 for m in modulo), where
        assert all(0 <= m <= 189 for m in trace.sums), where
        assert all(-189 <= r <= 189 for row in plain["raw"] for r in row), where
        store_metrics, _ = forward_pass(samples, h, L)
        assert 0 <= store_metrics.min() and store_metrics.max() <= 63, where
        beta = backward_pass(samples, h, L, rule)
        assert 0 <= beta.min() and beta.max() <= 63, where
        compares += len(trace.compares)
    assert compares > 0


# Taps stay small so that the outer levels are not clipped to one value. The
# 1.x backward survivor is chosen on the tap term alone, which leaves an error
# floor near 0.3% at |h| = 3 even without noise. Rule 2.0 removes it.
@pytest.mark.parametrize("L", [48, 64])
@pytest.mark.parametrize("rule, h, floor", [("1.x", 0, 1e-3), ("1.x", 3, 1e-2), ("1.x", -3, 1e-2),
                                            ("2.0", 0, 1e-3), ("2.0", 3, 1e-3), ("2.0", -3, 1e-3)])
def test_llr_sign_gives_sent_bits(L, rule, h, floor):
    rng = np.random.default_rng(100 + L + h)
    rates = [bit_error_rate(L, h, sigma, 40, rng, rule) for sigma in (0.5, 1.5, 2.5, 3.5)]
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


def test_fixed_survivor_step_known_answer():
    # metric 250 is -6 in the modulo order, so state 0 is the best one left
    metrics = np.array([250, 4, 0, 7])
    bm = np.array([[9, 9, 9, 9, 1, 1, 1, 1],
                   [0] * 8,
                   [3] * 8,
                   [0] * 8])
    new_metrics, new_bits = add_compare_select(metrics, bm, [0, 1, 1, 0])
    assert new_metrics.tolist() == [3, 251, 251, 3]
    assert new_bits.tolist() == [0, 1, 1, 0]
    new_metrics, new_bits = add_compare_select(metrics, bm)
    assert new_metrics.tolist() == [251] * 4
    assert new_bits.tolist() == [1] * 4


def test_quiet_window_rule_known_answer():
    # y = 0, h = 8: BM(0, x, u) = min(63, (2x + u)^2). Every forward survivor
    # is +1, +3, -3, -1. The warm-up leaves beta equal and the backward
    # survivors at -7, -5, -3, -1, from which the first stored step gives
    # (1, 1, 25, 9). From then on v = u and the stored steps alternate between
    # (8, 8, 0, 0) and (0, 0, 8, 8). The 1.x rule keeps every beta equal.
    for L in (48, 64):
        samples = np.zeros(L + 32, dtype=int)
        _, store_bits = forward_pass(samples, 8, L)
        assert store_bits.tolist() == [[1, 1, 0, 0]] * L
        steps = backward_steps(samples, 8, L, "2.0")
        assert steps[L + 16][1].tolist() == [0] * 4
        assert (steps[L + 15][0] - steps[L + 16][0]).tolist() == [1, 1, 25, 9]
        beta = backward_pass(samples, 8, L, "2.0")
        expected = [[8, 8, 0, 0] if p % 2 else [0, 0, 8, 8] for p in range(L - 2)]
        assert beta.tolist() == expected + [[0, 0, 24, 8], [0, 0, 0, 0]]
        assert backward_pass(samples, 8, L).tolist() == [[0, 0, 0, 0]] * L
        new = [[-16, -62, 24], [16, -62, 24]] * (L // 2 - 1) + [[-16, -62, 24], [8, -62, 24]]
        old = [[-8, -62, 24], [8, -62, 24]] * (L // 2)
        assert raw_llrs(samples, 8, L, "2.0").tolist() == new
        assert raw_llrs(samples, 8, L).tolist() == old


def test_rule_rejects_unknown_name():
    with pytest.raises(ValueError):
        raw_llrs(np.zeros(80, dtype=int), 3, 48, "2")


@pytest.mark.parametrize("L", [48, 64])
def test_rules_agree_at_zero_tap(L):
    # at h = 0 no branch metric depends on u, so beta is equal over the states under either rule
    for samples, _, _ in random_cases(L, 60, seed=L + 1):
        assert raw_llrs(samples, 0, L, "2.0").tolist() == raw_llrs(samples, 0, L).tolist()
        assert not backward_pass(samples, 0, L, "2.0").any()


# stored steps at which the 1.x step keeps a survivor other than the forward one
def survivor_changes(samples, h, L):
    _, store_bits = forward_pass(samples, h, L)
    steps = backward_steps(samples, h, L)
    return [k for k in range(L + 15, 15, -1) if steps[k][1].tolist() != store_bits[k - 16].tolist()]


def first_difference(samples, h, L):
    old = backward_steps(samples, h, L)
    new = backward_steps(samples, h, L, "2.0")
    for k in range(L + 31, 15, -1):
        if old[k][0].tolist() != new[k][0].tolist() or old[k][1].tolist() != new[k][1].tolist():
            return k
    return None


@pytest.mark.parametrize("L", [48, 64])
def test_rules_agree_until_a_survivor_changes(L):
    windows = [(samples, h) for samples, h, _ in random_cases(L, 90, seed=L + 2)]
    # constant windows, in which the 1.x step keeps the forward survivors at many taps
    for value in (-32, 0, 31):
        windows += [(np.full(L + 32, value), h) for h in range(-16, 16)]
    unchanged = 0
    differ = 0
    for samples, h in windows:
        changes = survivor_changes(samples, h, L)
        assert first_difference(samples, h, L) == (changes[0] if changes else None), h
        if not changes:
            unchanged += 1
            assert raw_llrs(samples, h, L, "2.0").tolist() == raw_llrs(samples, h, L).tolist(), h
            assert backward_pass(samples, h, L, "2.0").tolist() == backward_pass(samples, h, L).tolist(), h
        elif raw_llrs(samples, h, L, "2.0").tolist() != raw_llrs(samples, h, L).tolist():
            differ += 1
    assert unchanged >= 20 and differ >= 40, (unchanged, differ)


def test_rules_differ_at_the_first_stored_step():
    # the 2.0 rule reaches beta_{L+14} first, so position L-2 is the first that can differ
    for L in (48, 64):
        found = 0
        for samples, h, _ in random_cases(L, 90, seed=L + 3):
            if h == 0 or first_difference(samples, h, L) != L + 15:
                continue
            old = raw_llrs(samples, h, L)
            new = raw_llrs(samples, h, L, "2.0")
            assert old[L - 1].tolist() == new[L - 1].tolist()
            found += old[L - 2].tolist() != new[L - 2].tolist()
        assert found > 0, L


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


FOLDERS = {"1.x": REPOSITORY / "tests" / "cases", "2.0": REPOSITORY / "tests" / "cases" / "v2"}


@pytest.mark.parametrize("rule", RULES)
@pytest.mark.parametrize("L", [48, 64])
def test_vectors_are_current(L, rule, tmp_path):
    load_generator().write_case(tmp_path, L, rule)
    for name in ("taps.hex", "scales.hex", "windows.hex", "llr.hex", "sweep_windows.hex", "sweep_settings.hex",
                 "sweep_llr.hex"):
        committed = FOLDERS[rule] / f"l{L}" / name
        assert committed.read_text() == (tmp_path / name).read_text(), name


@pytest.mark.parametrize("rule", RULES)
@pytest.mark.parametrize("L", [48, 64])
def test_vectors_decode_to_model(L, rule):
    directory = FOLDERS[rule] / f"l{L}"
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
            raw = raw_llrs(samples, h, L, rule)
            for scale_index, scale in enumerate(scales):
                word = int(llr_lines[w * 16 + tap_index * 4 + scale_index], 16)
                decoded = [[field(word, 3 * p + c, 5) for c in (2, 1, 0)] for p in range(L)]
                assert decoded == scale_llr(raw, scale).tolist(), (w, h, scale)
                seen.update(value for row in decoded for value in row)
    assert seen == set(range(-15, 16))


# The tile bench sends sweep window k after a reset as an even or odd window by the parity of k, and back to
# back after window k-1 at least when k mod 3 is 0 or 1. The 2.0 windows on which the rules part at the first
# stored step, or only at the last step that an LLR reads, must meet both parities so, each after a tap change.
@pytest.mark.parametrize("L", [48, 64])
def test_rule_windows_of_the_sweep(L):
    generator = load_generator()
    directory = FOLDERS["2.0"] / f"l{L}"
    windows = read_hex(directory / "sweep_windows.hex")
    settings = [int(line, 16) for line in read_hex(directory / "sweep_settings.hex")]
    llr_lines = read_hex(directory / "sweep_llr.hex")
    assert len(windows) == len(settings) == len(llr_lines) == 192
    assert all(value >> 14 == 0 for value in settings)
    taps = [field(value, 0, 5) for value in settings]

    placed = {generator.CASE_FIRST: set(), generator.CASE_LAST: set()}
    for k, (line, value) in enumerate(zip(windows, settings)):
        word = int(line, 16)
        samples = np.array([field(word, i, 6) for i in range(L + 32)])
        h = taps[k]
        scale = (value >> 8) & 0xf
        case = (value >> 12) & 3
        old, new = (scale_llr(raw_llrs(samples, h, L, rule), scale) for rule in RULES)
        word = int(llr_lines[k], 16)
        decoded = [[field(word, 3 * p + c, 5) for c in (2, 1, 0)] for p in range(L)]
        assert decoded == new.tolist(), k
        assert case == generator.rule_case(samples, h, L, scale), k
        if case == generator.CASE_LAST:
            assert first_difference(samples, h, L) == 17, k
            assert [p for p in range(L) if old[p].tolist() != new[p].tolist()] == [0], k
        if case == generator.CASE_FIRST:
            assert first_difference(samples, h, L) == L + 15, k
            assert old[L - 1].tolist() == new[L - 1].tolist() and old[L - 2].tolist() != new[L - 2].tolist(), k
        if case in placed and k % 3 < 2 and taps[k - 1] != h:
            placed[case].add(k % 2)
    assert placed == {generator.CASE_FIRST: {0, 1}, generator.CASE_LAST: {0, 1}}


def test_step_on_sample_16_reaches_no_llr():
    # bursts at samples 14 to 17 on quiet lines, until the rules part only at the step on sample 16
    rng = np.random.default_rng(16)
    found = 0
    for _ in range(3000):
        if found == 5:
            break
        L = 48
        h = int(rng.choice([4, 6, 8]))
        samples = np.full(L + 32, -32)
        samples[14:18] = rng.integers(-32, 32, 4)
        if first_difference(samples, h, L) == 16:
            found += 1
            assert raw_llrs(samples, h, L, "2.0").tolist() == raw_llrs(samples, h, L).tolist()
            assert backward_pass(samples, h, L, "2.0").tolist() == backward_pass(samples, h, L).tolist()
    assert found >= 5, found
