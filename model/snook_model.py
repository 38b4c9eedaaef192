import numpy as np

OVERLAP = 16
SYMBOLS = np.arange(-7, 8, 2)
LABELS = np.array([0b000, 0b001, 0b011, 0b010, 0b110, 0b111, 0b101, 0b100])
LABEL_BITS = (LABELS[:, None] >> np.array([2, 1, 0])) & 1
STATE_OF_SYMBOL = np.arange(8) % 4

# 6-bit two's complement samples
SAMPLE_LIMITS = (-32, 31)

# backward survivor rules of the releases
RULES = ("1.x", "2.0")


def branch_metric(y, x, u, tap):
    d = 4 * np.asarray(y) - 16 * np.asarray(x) - tap * np.asarray(u)
    return np.minimum(63, (d * d) >> 6)


def survivor_symbols(bits):
    return -7 + 2 * np.arange(4) + 8 * np.asarray(bits)


def signed8(value):
    return (value + 128) % 256 - 128


def first_min(metrics):
    """Index of the first minimum along the last axis in the 8-bit modulo order.

    Exact only while the values span less than 128, which the recursions keep.
    """
    return np.argmin(signed8(metrics - metrics[..., :1]), axis=-1)


def normalize(metrics):
    return (metrics - metrics[first_min(metrics)]) % 256


def add_compare_select(metrics, bm, bits=None):
    """One trellis step in either direction.

    metrics[s] is the 8-bit metric of the state the step leaves, bm[s, i] the
    branch metric into symbol index i from there. Returns the new metrics and
    survivor bits of the four states the step reaches. Given bits, the symbol
    of each state reached is fixed to the one that its bit names, and only the
    state left is chosen.
    """
    if bits is not None:
        bits = np.asarray(bits)
        # candidates[t, s] into symbol index t + 4*bits[t]
        index = np.arange(4) + 4 * bits
        candidates = (metrics[None, :] + bm[:, index].T) % 256
        choice = first_min(candidates)
        return candidates[np.arange(4), choice], bits.copy()

    # candidates[t, s, bit]: symbol index t + 4*bit, flattened so that ties
    # go to the lowest s and then the lower symbol
    candidates = (metrics[None, :, None] + bm.reshape(4, 2, 4).transpose(2, 0, 1)) % 256
    candidates = candidates.reshape(4, 8)
    choice = first_min(candidates)
    return candidates[np.arange(4), choice], choice % 2


def check_window(samples, window_len):
    y = np.asarray(samples, dtype=np.int64)
    if y.shape != (window_len + 2 * OVERLAP,):
        raise ValueError(f"expected {window_len + 2 * OVERLAP} samples, got {y.shape}")
    if y.min() < SAMPLE_LIMITS[0] or y.max() > SAMPLE_LIMITS[1]:
        raise ValueError(f"samples must lie in {SAMPLE_LIMITS[0]}..{SAMPLE_LIMITS[1]}")
    return y


def forward_pass(samples, tap, window_len):
    """Forward store: normalized alpha_{p+15} and survivor bits at p+15, for p = 0..L-1."""
    y = check_window(samples, window_len)
    alpha = np.zeros(4, dtype=np.int64)
    bits = np.zeros(4, dtype=np.int64)
    store_metrics = np.zeros((window_len, 4), dtype=np.int64)
    store_bits = np.zeros((window_len, 4), dtype=np.int64)

    for k in range(window_len + OVERLAP):
        if k >= OVERLAP:
            store_metrics[k - OVERLAP] = normalize(alpha)
            store_bits[k - OVERLAP] = bits
        bm = branch_metric(y[k], SYMBOLS[None, :], survivor_symbols(bits)[:, None], tap)
        alpha, bits = add_compare_select(alpha, bm)

    return store_metrics, store_bits


def backward_steps(samples, tap, window_len, rule="1.x", store_bits=None):
    """8-bit beta_{k-1} and survivor bits at k-1 from the step on sample k, by k = L+31 down to 16.

    Rule 2.0 reads the forward survivors in store_bits, which are computed when not given.
    """
    y = check_window(samples, window_len)
    if rule not in RULES:
        raise ValueError(f"unknown rule {rule!r}, expected one of {RULES}")
    stored = None
    if rule == "2.0":
        stored = forward_pass(samples, tap, window_len)[1] if store_bits is None else store_bits
    beta = np.zeros(4, dtype=np.int64)
    bits = np.zeros(4, dtype=np.int64)
    steps = {}

    for k in range(window_len + 2 * OVERLAP - 1, OVERLAP - 1, -1):
        bm = branch_metric(y[k], survivor_symbols(bits)[:, None], SYMBOLS[None, :], tap)
        # release 2.0 takes the forward survivors at k-1 from store entry k-16 in the stored span
        if stored is not None and k < window_len + OVERLAP:
            beta, bits = add_compare_select(beta, bm, stored[k - OVERLAP])
        else:
            beta, bits = add_compare_select(beta, bm)
        steps[k] = (beta, bits)

    return steps


def backward_pass(samples, tap, window_len, rule="1.x", store_bits=None):
    """Normalized beta_{p+16} for p = 0..L-1."""
    steps = backward_steps(samples, tap, window_len, rule, store_bits)
    metrics = np.zeros((window_len, 4), dtype=np.int64)

    # beta_{p+16} comes from the step on sample p+17
    for p in range(window_len):
        metrics[p] = normalize(steps[p + OVERLAP + 1][0])

    return metrics


def raw_llrs(samples, tap, window_len, rule="1.x"):
    """Unscaled LLRs (L, 3) for label bits 2, 1, 0, positive when the bit is more likely 0."""
    y = check_window(samples, window_len)[OVERLAP:window_len + OVERLAP]
    alpha, bits = forward_pass(samples, tap, window_len)
    beta = backward_pass(samples, tap, window_len, rule, bits)

    # sums[p, s, i] over the 32 state-symbol pairs
    bm = branch_metric(y[:, None, None], SYMBOLS[None, None, :],
                       survivor_symbols(bits)[:, :, None], tap)
    sums = alpha[:, :, None] + bm + beta[:, None, STATE_OF_SYMBOL]
    best = sums.min(axis=1)

    raw = np.zeros((window_len, 3), dtype=np.int64)
    for column in range(3):
        ones = LABEL_BITS[:, column] == 1
        raw[:, column] = best[:, ones].min(axis=1) - best[:, ~ones].min(axis=1)
    return raw


def scale_llr(raw, scale):
    return np.clip((np.asarray(raw, dtype=np.int64) * scale + 4) >> 3, -15, 15)


def detect_window(samples, tap, scale, window_len, rule="1.x"):
    return scale_llr(raw_llrs(samples, tap, window_len, rule), scale)


def channel(symbols, tap, noise):
    """Samples of symbols[1:] after one post-cursor tap, symbols[0] being the symbol before."""
    x = np.asarray(symbols, dtype=np.float64)
    analog = 4 * x[1:] + tap / 4 * x[:-1] + np.asarray(noise)
    return np.clip(np.floor(analog + 0.5), *SAMPLE_LIMITS).astype(np.int64)
