# ----------------------------------------------------------------------------
# turbo.py  Bit-exact turbo encoder, log-MAP decoder and estimator
# ----------------------------------------------------------------------------

K              = 1024
ENGINE_STEPS   = 512
WINDOW         = 32
WINDOWS        = 16
STATES         = 8
METRIC_MASK    = 0xFFF
DATA_SYMBOLS   = 3 * K
TAIL_SYMBOLS   = 12

KNOWN_STATE    = (0,) + (-256 & METRIC_MASK,) * 7
UNKNOWN_STATE  = (0,) * 8


# ----------------------------------------------------------------------------
# Interleaver and trellis
# ----------------------------------------------------------------------------

def qpp(j):
    return (31 * j + 64 * j * j) % K


PI = [qpp(j) for j in range(K)]


def transition(state, u):
    s1 = (state >> 2) & 1
    s2 = (state >> 1) & 1
    s3 = state & 1
    a = u ^ s2 ^ s3
    parity = a ^ s1 ^ s3
    return 4 * a + 2 * s1 + s2, parity


NEXT   = [[transition(state, u)[0] for u in (0, 1)] for state in range(STATES)]
PARITY = [[transition(state, u)[1] for u in (0, 1)] for state in range(STATES)]

# The two (state, u) pairs that reach each state, lower state first. Their
# order only matters for a 12-bit difference of exactly -2048.
PREDECESSORS = [[(state, u) for state in range(STATES) for u in (0, 1)
                 if NEXT[state][u] == target] for target in range(STATES)]

# Termination input, which drives the feedback bit a to zero
TAIL_INPUT = [((state >> 1) ^ state) & 1 for state in range(STATES)]


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def rsc_encode(bits):
    state = 0
    parity = []
    for u in bits:
        parity.append(PARITY[state][u])
        state = NEXT[state][u]

    tail = []
    for _ in range(3):
        u = TAIL_INPUT[state]
        tail += [u, PARITY[state][u]]
        state = NEXT[state][u]
    assert state == 0
    return parity, tail


def encode(bits):
    """Return (x, z, z2, tail) with the tail in transmit order."""
    x = [int(bit) & 1 for bit in bits]
    assert len(x) == K
    z, tail1 = rsc_encode(x)
    z2, tail2 = rsc_encode([x[PI[j]] for j in range(K)])
    return x, z, z2, tail1 + tail2


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def saturate(value, limit):
    return max(-limit, min(limit, value))


def sat4(value):
    return saturate(value, 7)


def sat6(value):
    return saturate(value, 31)


def sat7(value):
    return saturate(value, 63)


def sat8(value):
    return saturate(value, 127)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def signed12(value):
    return signed(value, 12)


def correction_term(distance):
    if distance == 0:
        return 3
    if distance <= 3:
        return 2
    if distance <= 8:
        return 1
    return 0


def maxstar_wrapped(a, b):
    difference = signed12(a - b)
    larger = a if difference >= 0 else b
    return (larger + correction_term(abs(difference))) & METRIC_MASK


def maxstar_exact(a, b):
    difference = a - b
    larger = a if difference >= 0 else b
    return larger + correction_term(abs(difference))


def correct(y, r, c, s):
    return sat7((y * c + r * s + 128) >> 8)


# ----------------------------------------------------------------------------
# Symbol words and metric vectors
# ----------------------------------------------------------------------------

def pack_word(x, z, z2, x_res=0, z_res=0, z2_res=0):
    word = 0
    for value, offset, bits in ((x, 0, 6), (z, 6, 6), (z2, 12, 6),
                                (x_res, 18, 4), (z_res, 22, 4), (z2_res, 26, 4)):
        word |= (int(value) & ((1 << bits) - 1)) << offset
    return word


def unpack_word(word):
    """Return (x, z, z2, x_res, z_res, z2_res) as signed values."""
    return (signed(word, 6), signed(word >> 6, 6), signed(word >> 12, 6),
            signed(word >> 18, 4), signed(word >> 22, 4), signed(word >> 26, 4))


def pack_tail(x, r):
    return ((r & 0xF) << 6) | (x & 0x3F)


def unpack_tail(word):
    return signed(word, 6), signed(word >> 6, 4)


def pack_metrics(vector):
    packed = 0
    for state, metric in enumerate(vector):
        packed |= (metric & METRIC_MASK) << (12 * state)
    return packed


def unpack_metrics(packed):
    return tuple((packed >> (12 * state)) & METRIC_MASK for state in range(STATES))


# ----------------------------------------------------------------------------
# Branch metrics and recursions
# ----------------------------------------------------------------------------

def branch_metrics(ls, lp, la):
    """Branch metric indexed [u][p]."""
    return ((ls + la + lp, ls + la), (lp, 0))


def beta_step(beta_next, gamma):
    beta = []
    for state in range(STATES):
        terms = [beta_next[NEXT[state][u]] + gamma[u][PARITY[state][u]] for u in (0, 1)]
        beta.append(maxstar_wrapped(terms[0], terms[1]))
    return tuple(beta)


def alpha_step(alpha, gamma):
    alpha_next = []
    for target in range(STATES):
        terms = [alpha[state] + gamma[u][PARITY[state][u]]
                 for state, u in PREDECESSORS[target]]
        alpha_next.append(maxstar_wrapped(terms[0], terms[1]))
    return tuple(alpha_next)


def llr_step(alpha, beta_next, gamma):
    """Return L_app of one step from alpha[k] and beta[k+1]."""
    relative_alpha = [signed12(alpha[state] - alpha[0]) for state in range(STATES)]
    relative_beta = [signed12(beta_next[state] - beta_next[0]) for state in range(STATES)]
    maxima = []
    for u in (0, 1):
        t = [relative_alpha[state] + gamma[u][PARITY[state][u]]
             + relative_beta[NEXT[state][u]] for state in range(STATES)]
        maxima.append(maxstar_exact(maxstar_exact(maxstar_exact(t[0], t[1]), maxstar_exact(t[2], t[3])),
                                    maxstar_exact(maxstar_exact(t[4], t[5]), maxstar_exact(t[6], t[7]))))
    return maxima[0] - maxima[1]


def tail_metrics(tail_symbols, c, s):
    """Return beta[1024] from the six (x, r) tail symbols of one encoder."""
    beta = KNOWN_STATE
    for step in (2, 1, 0):
        (x, x_res), (z, z_res) = tail_symbols[2 * step], tail_symbols[2 * step + 1]
        gamma = branch_metrics(correct(x, x_res, c, s), correct(z, z_res, c, s), 0)
        beta = tuple((beta[NEXT[state][TAIL_INPUT[state]]]
                      + gamma[TAIL_INPUT[state]][PARITY[state][TAIL_INPUT[state]]]) & METRIC_MASK
                     for state in range(STATES))
    return beta


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def engine_order():
    """Local steps in the order the branch inputs arrive."""
    return [window * WINDOW + offset for window in range(WINDOWS)
            for offset in range(WINDOW - 1, -1, -1)]


def run_engine(inputs, c, s, first_alpha, last_beta, boundary, last):
    """One engine over one half-iteration.

    inputs holds the 512 tuples (sys, sys_res, par, par_res, apriori, addr) in
    local step order. boundary[w] is beta[32 w] of the previous half-iteration
    of this decoder and is replaced in place. Returns the outputs (addr,
    value, decision) in step order, beta_w0 and alpha_end.
    """
    gammas = []
    for sys, sys_res, par, par_res, apriori, _ in inputs:
        gammas.append(branch_metrics(correct(sys, sys_res, c, s), correct(par, par_res, c, s), apriori))

    # backward pass, one window at a time
    # The LLR of the last step of a window uses the start value of that
    # window's recursion, not the beta that window w + 1 computes at the
    # same boundary in this half-iteration.
    beta_next = [None] * ENGINE_STEPS
    new_boundary = [None] * WINDOWS
    for window in range(WINDOWS):
        beta = last_beta if window == WINDOWS - 1 else boundary[window + 1]
        for step in range((window + 1) * WINDOW - 1, window * WINDOW - 1, -1):
            beta_next[step] = beta
            beta = beta_step(beta, gammas[step])
        new_boundary[window] = beta
    boundary[:] = new_boundary

    # forward pass and outputs
    alpha = first_alpha
    outputs = []
    for step in range(ENGINE_STEPS):
        sys, sys_res, _, _, apriori, addr = inputs[step]
        llr = llr_step(alpha, beta_next[step], gammas[step])
        if last:
            value = sat8(llr)
        else:
            value = sat8(llr - correct(sys, sys_res, c, s) - apriori)
        outputs.append((addr, value, 1 if llr < 0 else 0))
        alpha = alpha_step(alpha, gammas[step])

    return outputs, new_boundary[0], alpha


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def decode_block(words, tail, c=256, s=0, iterations=12, trace=False):
    """Decode one block of 1,024 step words and 12 (x, r) tail symbols.

    Returns (decisions, app) in natural order, and the per half-iteration
    trace as a third item when trace is set.
    """
    iterations = max(1, iterations)
    fields = [unpack_word(word) for word in words]
    tails = (tail_metrics(tail[0:6], c, s), tail_metrics(tail[6:12], c, s))

    extrinsic = [0] * K
    decisions = [0] * K
    app = [0] * K
    boundaries = [[[UNKNOWN_STATE] * WINDOWS for _ in range(2)] for _ in range(2)]
    alpha_end = [UNKNOWN_STATE, UNKNOWN_STATE]
    beta_w0 = [UNKNOWN_STATE, UNKNOWN_STATE]
    records = []
    order = engine_order()

    for half in range(2 * iterations):
        decoder = half % 2
        first = half < 2
        last = half == 2 * iterations - 1
        engine_records = []
        results = []

        for engine in range(2):
            inputs = []
            for local in range(ENGINE_STEPS):
                j = engine * ENGINE_STEPS + local
                if decoder == 0:
                    sys, par, sys_res, par_res = fields[j][0], fields[j][1], fields[j][3], fields[j][4]
                    addr = j
                else:
                    addr = PI[j]
                    sys, sys_res = fields[addr][0], fields[addr][3]
                    par, par_res = fields[j][2], fields[j][5]
                apriori = 0 if half == 0 else extrinsic[addr]
                inputs.append((sys, sys_res, par, par_res, apriori, addr))

            if engine == 0:
                first_alpha = KNOWN_STATE
                last_beta = beta_w0[decoder]
            else:
                first_alpha = alpha_end[decoder]
                last_beta = tails[decoder]

            outputs, beta_start, alpha_stop = run_engine(
                inputs, c, s, first_alpha, last_beta, boundaries[decoder][engine], last)
            results.append((outputs, beta_start, alpha_stop))

            if trace:
                engine_records.append({
                    "interleaved": decoder,
                    "first":       int(first),
                    "last":        int(last),
                    "corr_c":      c,
                    "corr_s":      s,
                    "first_alpha": pack_metrics(first_alpha),
                    "last_beta":   pack_metrics(last_beta),
                    "inputs":      [inputs[local] for local in order],
                    "outputs":     outputs,
                    "beta_w0":     pack_metrics(beta_start),
                    "alpha_end":   pack_metrics(alpha_stop),
                })

        # boundaries for this decoder's next half-iteration
        alpha_end[decoder] = results[0][2]
        beta_w0[decoder] = results[1][1]

        for outputs, _, _ in results:
            for addr, value, decision in outputs:
                extrinsic[addr] = value
                if last:
                    app[addr] = value
                    decisions[addr] = decision
        if trace:
            records.append(engine_records)

    if trace:
        return decisions, app, records
    return decisions, app


# ----------------------------------------------------------------------------
# Estimator
# ----------------------------------------------------------------------------

def estimate(words, tail, app_or_decisions, target):
    """Return (C, S) of the code-aided estimate. The tail is not used.

    A list holding only 0 and 1 is taken as decisions, anything else as
    a-posteriori LLRs whose sign gives the decision.
    """
    if all(value in (0, 1) for value in app_or_decisions):
        decisions = list(app_or_decisions)
    else:
        decisions = [1 if value < 0 else 0 for value in app_or_decisions]
    fields = [unpack_word(word) for word in words]
    x, z, z2, _ = encode(decisions)

    sum_i = 0
    sum_q = 0
    for k in range(K):
        for bit, symbol, residual in ((x[k], fields[k][0], fields[k][3]),
                                      (z[k], fields[k][1], fields[k][4]),
                                      (z2[k], fields[k][2], fields[k][5])):
            sigma = 1 - 2 * bit
            sum_i += sigma * symbol
            sum_q += sigma * residual

    energy = sum_i * sum_i + sum_q * sum_q
    if energy == 0:
        return 256, 0
    c = min(511, (256 * target * DATA_SYMBOLS * abs(sum_i)) // energy)
    s = min(511, (256 * target * DATA_SYMBOLS * abs(sum_q)) // energy)
    return (c if sum_i >= 0 else -c), (s if sum_q >= 0 else -s)


def rescale_correction(c, s, exponent_previous, exponent_next):
    """Carry block n's (C, S) to block n+1 decoded with another exponent.

    A block one exponent step higher stores LLRs half as large, so C and S
    are doubled for each step by which the new block's exponent is above the
    estimated block's and halved for each step below, at most ten steps.
    """
    for _ in range(min(10, exponent_next - exponent_previous)):
        c = saturate(2 * c, 512) if c < 0 else min(511, 2 * c)
        s = saturate(2 * s, 512) if s < 0 else min(511, 2 * s)
    for _ in range(min(10, exponent_previous - exponent_next)):
        c >>= 1
        s >>= 1
    return c, s


# ----------------------------------------------------------------------------
# Output stage
# ----------------------------------------------------------------------------

def block_bytes(decisions):
    """Return 128 bytes, bit 8n in bit 7 of byte n."""
    data = []
    for index in range(K // 8):
        byte = 0
        for bit in decisions[8 * index:8 * index + 8]:
            byte = (byte << 1) | (bit & 1)
        data.append(byte)
    return data


def status_word(sequence, inverted, injected, dropped, corrected, iterations):
    iterations = max(1, iterations) & 0xF
    return ((sequence & 0xFF) | (int(inverted) << 8) | (int(injected) << 9)
            | (int(dropped) << 10) | (int(corrected) << 11) | (iterations << 12))


# ----------------------------------------------------------------------------
# Block packing
# ----------------------------------------------------------------------------

def block_words(x, z, z2, x_res=None, z_res=None, z2_res=None):
    """Pack 1,024 step words from signed symbol lists."""
    zeros = [0] * K
    x_res = zeros if x_res is None else x_res
    z_res = zeros if z_res is None else z_res
    z2_res = zeros if z2_res is None else z2_res
    return [pack_word(x[k], z[k], z2[k], x_res[k], z_res[k], z2_res[k]) for k in range(K)]


def injection_words(words, tail):
    """The 1,036 INJ_DATA words of a block."""
    return list(words) + [pack_tail(x, r) for x, r in tail]
