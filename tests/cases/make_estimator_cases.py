#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_estimator_cases.py  Injection cases for the estimator's edge paths
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import blocks      # noqa: E402
import make_cases  # noqa: E402
import turbo       # noqa: E402

K = turbo.K


# ============================================================================
# Blocks
# ============================================================================

def signed_symbols(bits, llr, residual):
    """Every symbol of the codeword as its sign times a fixed LLR and residual."""
    signs = blocks.transmit_symbols(bits).astype(int)
    values = signs * llr + 1j * signs * residual
    return blocks.quantize(values)


def zero_block():
    words = [0] * K
    tail = [(0, 0)] * turbo.TAIL_SYMBOLS
    return words, tail


# ============================================================================
# Chain
# ============================================================================

def estimator_chain(seed, run_seed):
    """Four blocks that take the estimator and the rescaling to their limits.

    Block 0 is weak in-phase and strong in quadrature, so its estimate has a
    small C and a large S. Block 1 carries residuals of the opposite sign,
    which that estimate turns into inverted corrected LLRs, so its decisions
    oppose its stored symbols and its C is negative. Block 2 is all zero and
    eleven exponent steps above, so block 1's estimate is shifted left to
    saturation and D = 0. Block 3 is eleven steps below it, so C = 256 is
    shifted right past zero.
    """
    chain = make_cases.Chain("estimator", seed, "negative C, D = 0 and rescaling by more than 10 steps", run_seed)
    target = 16

    bits = chain.rng.integers(0, 2, K).tolist()
    words, tail = signed_symbols(bits, 1, 7)
    chain.add(words, tail, 4, 2, target, bits=bits, note="LLR 1 and residual 7 in the codeword's sign")

    bits = chain.rng.integers(0, 2, K).tolist()
    words, tail = signed_symbols(bits, 20, -7)
    chain.add(words, tail, 4, 2, target, bits=bits, note="LLR 20 and residual -7, inverted by block 0's S")

    words, tail = zero_block()
    chain.add(words, tail, 15, 1, target, note="all zero at exponent 15, block 1's C shifted left 11 times, D = 0")

    bits = chain.rng.integers(0, 2, K).tolist()
    words, tail = make_cases.impaired_block(chain.rng, bits, 10.0, 1.5, phase=15.0)
    chain.add(words, tail, 4, 2, target, bits=bits, note="amplitude 10 at exponent 4, C 256 shifted right 11 times")
    return chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()

    chain = estimator_chain(arguments.seed * 100 + 50, arguments.seed)
    files = chain.write(arguments.out)

    # The chain writer names its own generator in each header
    for file_name in files:
        path = os.path.join(arguments.out, file_name)
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text.replace("model/make_cases.py", "tests/cases/make_estimator_cases.py", 1))
    for file_name, block in zip(files, chain.blocks):
        print(f"{file_name:18s} exponent {block['exponent']:2d} ITER {block['iterations']} "
              f"C,S {block['correction']} status 0x{block['status']:02x} "
              f"estimate {block['estimate']} bit errors {block['errors']}  {block['note']}")


if __name__ == "__main__":
    main()
