#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_decoder.py  Error counts of the fixed-point decoder over AWGN
# ----------------------------------------------------------------------------

import argparse
import math
import sys
import time

import numpy as np

import batch_decoder
import turbo

K            = turbo.K
CODE_RATE    = K / (turbo.DATA_SYMBOLS + turbo.TAIL_SYMBOLS)
TARGET_MEAN  = 16.0


# ----------------------------------------------------------------------------
# Channel and front-end quantization
# ----------------------------------------------------------------------------

def mean_magnitude(sigma):
    """E|1 + sigma n| for a unit BPSK symbol with Gaussian noise."""
    if sigma == 0:
        return 1.0
    return (sigma * math.sqrt(2 / math.pi) * math.exp(-1 / (2 * sigma * sigma))
            + math.erf(1 / (sigma * math.sqrt(2))))


def make_blocks(rng, blocks, ebn0_db, target_mean=TARGET_MEAN):
    """Random blocks through BPSK and AWGN, quantized like the symbol path.

    Returns bits, words, tails and the unquantized channel values.
    """
    sigma = 0.0 if ebn0_db is None else math.sqrt(1 / (2 * CODE_RATE * 10 ** (ebn0_db / 10)))
    amplitude = target_mean / mean_magnitude(sigma)
    bits = rng.integers(0, 2, (blocks, K))
    words = np.zeros((blocks, K), dtype=np.int64)
    tails = np.zeros((blocks, 12, 2), dtype=np.int64)
    channel = np.zeros((blocks, 3 * K + 12))
    for block in range(blocks):
        x, z, z2, tail = turbo.encode(bits[block].tolist())
        symbols = 1.0 - 2 * np.array(x + z + z2 + tail)
        received = symbols + sigma * rng.standard_normal(symbols.size)
        quadrature = sigma * rng.standard_normal(symbols.size)
        channel[block] = received
        llr = np.clip(np.floor(amplitude * received), -31, 31).astype(int)
        residual = np.clip(np.floor(amplitude * quadrature), -7, 7).astype(int)
        words[block] = turbo.block_words(llr[0:K], llr[K:2 * K], llr[2 * K:3 * K],
                                         residual[0:K], residual[K:2 * K], residual[2 * K:3 * K])
        tails[block] = np.stack([llr[3 * K:], residual[3 * K:]], axis=1)
    return bits, words, tails, channel, sigma


# ----------------------------------------------------------------------------
# Floating-point log-MAP for comparison
# ----------------------------------------------------------------------------

def float_constituent(ls, lp, la, tail_ls, tail_lp):
    """Full-block log-MAP in nats with exact max*, terminated trellis."""
    blocks = ls.shape[0]
    next_state = batch_decoder.NEXT
    parity = batch_decoder.PARITY
    gamma = np.zeros((blocks, K, 8, 2))
    for u in (0, 1):
        gamma[:, :, :, u] = ((u == 0) * (ls + la)[:, :, None]
                             + (parity[:, u] == 0)[None, None, :] * lp[:, :, None])

    alpha = np.full((blocks, K + 1, 8), -1e9)
    alpha[:, 0, 0] = 0
    for step in range(K):
        candidates = np.full((blocks, 8), -1e9)
        for state in range(8):
            for u in (0, 1):
                target = next_state[state, u]
                candidates[:, target] = np.logaddexp(candidates[:, target],
                                                     alpha[:, step, state] + gamma[:, step, state, u])
        alpha[:, step + 1] = candidates - candidates.max(axis=1, keepdims=True)

    beta_tail = np.full((blocks, 8), -1e9)
    beta_tail[:, 0] = 0
    for step in (2, 1, 0):
        updated = np.zeros((blocks, 8))
        for state in range(8):
            u = batch_decoder.TAIL_INPUT[state]
            updated[:, state] = (beta_tail[:, next_state[state, u]] + (u == 0) * tail_ls[:, step]
                                 + (parity[state, u] == 0) * tail_lp[:, step])
        beta_tail = updated

    beta = np.zeros((blocks, K + 1, 8))
    beta[:, K] = beta_tail
    for step in range(K - 1, -1, -1):
        terms = [beta[:, step + 1, next_state[:, u]] + gamma[:, step, :, u] for u in (0, 1)]
        values = np.logaddexp(terms[0], terms[1])
        beta[:, step] = values - values.max(axis=1, keepdims=True)

    metric = [alpha[:, :K, :] + gamma[:, :, :, u] + beta[:, 1:, next_state[:, u]] for u in (0, 1)]
    return np.logaddexp.reduce(metric[0], axis=2) - np.logaddexp.reduce(metric[1], axis=2)


def float_decode(channel, sigma, iterations):
    scale = 2 / (sigma * sigma)
    llr = channel * scale
    x, z, z2, tail = llr[:, :K], llr[:, K:2 * K], llr[:, 2 * K:3 * K], llr[:, 3 * K:]
    pi = batch_decoder.PI
    extrinsic = np.zeros_like(x)
    for _ in range(iterations):
        app = float_constituent(x, z, extrinsic, tail[:, 0:6:2], tail[:, 1:6:2])
        first = app - x - extrinsic
        apriori = first[:, pi]
        app_second = float_constituent(x[:, pi], z2, apriori, tail[:, 6:12:2], tail[:, 7:12:2])
        extrinsic = np.zeros_like(x)
        extrinsic[:, pi] = app_second - x[:, pi] - apriori
        decisions = np.zeros_like(x, dtype=int)
        decisions[:, pi] = (app_second < 0).astype(int)
    return decisions


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ebn0", type=float, nargs="+", default=[0.5, 1.0, 1.5, 2.0])
    parser.add_argument("--blocks", type=int, default=100)
    parser.add_argument("--iterations", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mean", type=float, default=TARGET_MEAN, help="mean |x| of the quantized LLRs")
    parser.add_argument("--verify", type=int, default=1,
                        help="blocks per point also decoded by turbo.decode_block")
    parser.add_argument("--float", action="store_true", help="also run a floating-point log-MAP")
    parser.add_argument("--fault", choices=["none", "swap-parity"], default="none",
                        help="corrupt the words to see the checks fail")
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    failures = []

    # noiseless block
    bits, words, tails, _, _ = make_blocks(rng, 1, None)
    if arguments.fault == "swap-parity":
        fields = batch_decoder.unpack(words)
        words = np.array([turbo.block_words(fields[0][0].tolist(), fields[2][0].tolist(), fields[1][0].tolist())])
    for iterations in (1, arguments.iterations):
        decisions, app = turbo.decode_block(words[0].tolist(), [tuple(pair) for pair in tails[0].tolist()],
                                            256, 0, iterations)
        errors = int(np.sum(np.array(decisions) != bits[0]))
        print(f"noiseless block, {iterations:2d} iterations: {errors} bit errors")
        if errors:
            failures.append(f"noiseless block with {iterations} iterations has {errors} bit errors")

    # error counts over Eb/N0
    header = f"{'Eb/N0':>6} {'Es/N0':>6} {'mean|x|':>8} {'blocks':>6} {'blk err':>7} {'bit err':>8} {'BER':>9}"
    if arguments.float:
        header += f" {'float blk':>9} {'float bit':>9}"
    header += f" {'spread':>6} {'max|d|':>6} {'avg it':>6}"
    print(header)
    for ebn0 in arguments.ebn0:
        started = time.time()
        bits, words, tails, channel, sigma = make_blocks(rng, arguments.blocks, ebn0, arguments.mean)
        statistics = batch_decoder.Statistics()
        ones = np.ones(arguments.blocks, dtype=np.int64)
        decisions, app, history = batch_decoder.decode_batch(
            words, tails, 256 * ones, 0 * ones, arguments.iterations, history=True, statistics=statistics)
        bit_errors = np.sum(decisions != bits, axis=1)

        # half-iterations until the decisions last changed, in iterations
        settled = np.zeros(arguments.blocks)
        for block in range(arguments.blocks):
            changed = [half for half in range(1, history.shape[0])
                       if np.any(history[half, block] != history[half - 1, block])]
            settled[block] = (max(changed) + 1) / 2 if changed else 0.5

        for block in range(min(arguments.verify, arguments.blocks)):
            reference, reference_app = turbo.decode_block(
                words[block].tolist(), [tuple(pair) for pair in tails[block].tolist()], 256, 0, arguments.iterations)
            if reference != decisions[block].tolist() or reference_app != app[block].tolist():
                failures.append(f"Eb/N0 {ebn0} block {block}: batch decoder differs from turbo.decode_block")

        if statistics.state_spread >= 1530:
            failures.append(f"Eb/N0 {ebn0}: state metric spread {statistics.state_spread} reaches 1530")

        esn0 = ebn0 + 10 * math.log10(CODE_RATE)
        mean_x = np.mean(np.abs(batch_decoder.unpack(words)[0]))
        line = (f"{ebn0:6.2f} {esn0:6.2f} {mean_x:8.2f} {arguments.blocks:6d} {int(np.sum(bit_errors > 0)):7d} "
                f"{int(np.sum(bit_errors)):8d} {np.sum(bit_errors) / bits.size:9.2e}")
        if arguments.float:
            float_errors = np.sum(float_decode(channel, sigma, arguments.iterations) != bits, axis=1)
            line += f" {int(np.sum(float_errors > 0)):9d} {int(np.sum(float_errors)):9d}"
        line += f" {statistics.state_spread:6d} {statistics.operand_difference:6d} {settled.mean():6.2f}"
        print(line + f"   ({time.time() - started:.0f} s)", flush=True)

    for failure in failures:
        print("FAIL", failure)
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
