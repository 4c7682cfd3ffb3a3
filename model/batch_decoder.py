# ----------------------------------------------------------------------------
# batch_decoder.py  Vectorized decoder, bit-exact with turbo.decode_block
# ----------------------------------------------------------------------------

import numpy as np

import turbo

K          = turbo.K
STEPS      = turbo.ENGINE_STEPS
WINDOW     = turbo.WINDOW
WINDOWS    = turbo.WINDOWS
MASK       = turbo.METRIC_MASK

NEXT       = np.array(turbo.NEXT)
PARITY     = np.array(turbo.PARITY)
PI         = np.array(turbo.PI)
TAIL_INPUT = np.array(turbo.TAIL_INPUT)
STATE      = np.arange(8)

PRED_STATE  = np.array([[pair[0] for pair in turbo.PREDECESSORS[n]] for n in range(8)]).T
PRED_INPUT  = np.array([[pair[1] for pair in turbo.PREDECESSORS[n]] for n in range(8)]).T
PRED_PARITY = PARITY[PRED_STATE, PRED_INPUT]

KNOWN      = np.array(turbo.KNOWN_STATE)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def signed12(value):
    value = value & MASK
    return np.where(value >= 2048, value - 4096, value)


def correction_term(distance):
    return np.where(distance == 0, 3, np.where(distance <= 3, 2, np.where(distance <= 8, 1, 0)))


class Statistics:
    def __init__(self):
        self.operand_difference = 0
        self.state_spread = 0

    def note_operands(self, difference):
        self.operand_difference = max(self.operand_difference, int(np.abs(difference).max()))

    def note_vector(self, metrics):
        relative = signed12(metrics - metrics[..., :1])
        spread = relative.max(axis=-1) - relative.min(axis=-1)
        self.state_spread = max(self.state_spread, int(spread.max()))


def maxstar_wrapped(a, b, statistics):
    difference = signed12(a - b)
    statistics.note_operands(difference)
    larger = np.where(difference >= 0, a, b)
    return (larger + correction_term(np.abs(difference))) & MASK


def maxstar_exact(a, b):
    difference = a - b
    return np.where(difference >= 0, a, b) + correction_term(np.abs(difference))


def correct(y, r, c, s):
    return np.clip((y * c + r * s + 128) >> 8, -63, 63)


def sat8(value):
    return np.clip(value, -127, 127)


# ----------------------------------------------------------------------------
# Recursions
# ----------------------------------------------------------------------------

def gamma_table(ls, lp, la):
    """Branch metrics [..., u, p]."""
    zero = np.zeros_like(ls)
    row0 = np.stack([ls + la + lp, ls + la], axis=-1)
    row1 = np.stack([lp, zero], axis=-1)
    return np.stack([row0, row1], axis=-2)


def beta_step(beta_next, gamma, statistics):
    terms = [beta_next[..., NEXT[:, u]] + gamma[..., u, :][..., PARITY[:, u]] for u in (0, 1)]
    return maxstar_wrapped(terms[0], terms[1], statistics)


def alpha_step(alpha, gamma, statistics):
    terms = []
    for index in range(2):
        branch = np.take_along_axis(
            gamma.reshape(gamma.shape[:-2] + (4,)),
            np.broadcast_to(PRED_INPUT[index] * 2 + PRED_PARITY[index], gamma.shape[:-2] + (8,)),
            axis=-1)
        terms.append(alpha[..., PRED_STATE[index]] + branch)
    return maxstar_wrapped(terms[0], terms[1], statistics)


def tail_metrics(tail, c, s):
    """tail [B, 6, 2] of one encoder, returns beta[1024] [B, 8]."""
    beta = np.broadcast_to(KNOWN, (tail.shape[0], 8)).copy()
    for step in (2, 1, 0):
        ls = correct(tail[:, 2 * step, 0], tail[:, 2 * step, 1], c, s)
        lp = correct(tail[:, 2 * step + 1, 0], tail[:, 2 * step + 1, 1], c, s)
        gamma = gamma_table(ls, lp, np.zeros_like(ls))
        u = TAIL_INPUT
        beta = (beta[:, NEXT[STATE, u]] + gamma[:, u, PARITY[STATE, u]]) & MASK
    return beta


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def unpack(words):
    words = np.asarray(words, dtype=np.int64)
    fields = []
    for offset, bits in ((0, 6), (6, 6), (12, 6), (18, 4), (22, 4), (26, 4)):
        value = (words >> offset) & ((1 << bits) - 1)
        fields.append(np.where(value >= 1 << (bits - 1), value - (1 << bits), value))
    return fields


def decode_batch(words, tails, c, s, iterations=12, history=False, statistics=None):
    """Decode B blocks at once.

    words [B, 1024] step words, tails [B, 12, 2] (x, r), c and s [B].
    Returns decisions and app [B, 1024], and with history the decisions of
    every half-iteration [H, B, 1024].
    """
    statistics = statistics or Statistics()
    iterations = max(1, iterations)
    x, z, z2, x_res, z_res, z2_res = unpack(words)
    blocks = x.shape[0]
    tails = np.asarray(tails, dtype=np.int64)
    c = np.asarray(c, dtype=np.int64).reshape(blocks, 1)
    s = np.asarray(s, dtype=np.int64).reshape(blocks, 1)

    ls_natural = correct(x, x_res, c, s)
    lp_first = correct(z, z_res, c, s)
    lp_second = correct(z2, z2_res, c, s)
    tail_beta = [tail_metrics(tails[:, 0:6], c[:, 0], s[:, 0]),
                 tail_metrics(tails[:, 6:12], c[:, 0], s[:, 0])]

    extrinsic = np.zeros((blocks, K), dtype=np.int64)
    zeros = np.zeros((blocks, 8), dtype=np.int64)
    boundary = [np.zeros((blocks, 2, WINDOWS, 8), dtype=np.int64) for _ in range(2)]
    alpha_end = [zeros, zeros]
    beta_w0 = [zeros, zeros]
    decisions_history = []

    for half in range(2 * iterations):
        decoder = half % 2
        last = half == 2 * iterations - 1
        address = np.arange(K) if decoder == 0 else PI
        ls = ls_natural[:, address]
        lp = lp_first if decoder == 0 else lp_second
        la = extrinsic[:, address] if half else np.zeros_like(ls)
        gamma = gamma_table(ls, lp, la).reshape(blocks, 2, STEPS, 2, 2)

        # backward pass, all windows side by side
        windowed = gamma.reshape(blocks, 2, WINDOWS, WINDOW, 2, 2)
        start = np.concatenate([boundary[decoder][:, :, 1:], np.zeros((blocks, 2, 1, 8), dtype=np.int64)], axis=2)
        start[:, 0, WINDOWS - 1] = beta_w0[decoder]
        start[:, 1, WINDOWS - 1] = tail_beta[decoder]
        betas = np.zeros((blocks, 2, WINDOWS, WINDOW + 1, 8), dtype=np.int64)
        betas[:, :, :, WINDOW] = start
        statistics.note_vector(start)
        for offset in range(WINDOW - 1, -1, -1):
            betas[:, :, :, offset] = beta_step(betas[:, :, :, offset + 1], windowed[:, :, :, offset], statistics)
            statistics.note_vector(betas[:, :, :, offset])
        boundary[decoder] = betas[:, :, :, 0].copy()
        beta_next = betas[:, :, :, 1:].reshape(blocks, 2, STEPS, 8)

        # forward pass
        alphas = np.zeros((blocks, 2, STEPS + 1, 8), dtype=np.int64)
        alphas[:, 0, 0] = KNOWN
        alphas[:, 1, 0] = alpha_end[decoder]
        for step in range(STEPS):
            alphas[:, :, step + 1] = alpha_step(alphas[:, :, step], gamma[:, :, step], statistics)
            statistics.note_vector(alphas[:, :, step + 1])
        alpha_end[decoder] = alphas[:, 0, STEPS].copy()
        beta_w0[decoder] = betas[:, 1, 0, 0].copy()

        # a-posteriori and extrinsic values
        relative_alpha = signed12(alphas[:, :, :STEPS] - alphas[:, :, :STEPS, :1])
        relative_beta = signed12(beta_next - beta_next[..., :1])
        maxima = []
        for u in (0, 1):
            t = relative_alpha + gamma[..., u, :][..., PARITY[:, u]] + relative_beta[..., NEXT[:, u]]
            level = [maxstar_exact(t[..., 2 * i], t[..., 2 * i + 1]) for i in range(4)]
            maxima.append(maxstar_exact(maxstar_exact(level[0], level[1]), maxstar_exact(level[2], level[3])))
        llr = (maxima[0] - maxima[1]).reshape(blocks, K)
        decision = (llr < 0).astype(np.int64)
        value = sat8(llr) if last else sat8(llr - ls - la)

        extrinsic = extrinsic.copy()
        extrinsic[:, address] = value
        if history or last:
            natural = np.zeros_like(decision)
            natural[:, address] = decision
            decisions_history.append(natural)

    app = extrinsic
    if history:
        return decisions_history[-1], app, np.array(decisions_history)
    return decisions_history[-1], app
