#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# symbols.py  Symbol accumulation, marker search and block framing
# ----------------------------------------------------------------------------

import argparse
import json

import turbo

MARKER_SYMBOLS = 32
DATA_SYMBOLS   = turbo.DATA_SYMBOLS
BLOCK_SYMBOLS  = DATA_SYMBOLS + turbo.TAIL_SYMBOLS
MARKER_TIMEOUT = 3200
SEARCH_SYMBOLS = 64
AGC_HIGH_COUNT = 192


def shift_llr(value, exponent):
    return turbo.sat6(value >> exponent)


def shift_residual(value, exponent):
    return turbo.sat4(value >> exponent)


class SymbolPath:
    """Prompt dumps in, stored blocks out.

    The register fields keep their register names: periods is
    CODE_CFG.SYM_PERIODS, shift SYM_CFG.SHIFT, marker_thresh
    SYM_CFG.MARKER_THRESH.
    """

    def __init__(self, periods=0, shift=4, agc=False, marker=0x1ACFFC1D, marker_thresh=30):
        self.dumps_per_symbol = periods + 1
        self.exponent = shift
        self.agc = agc
        self.marker = marker
        self.marker_thresh = marker_thresh

        self.dump_count = 0
        self.sum_i = 0
        self.sum_q = 0
        self.signs = 0
        self.idle_symbols = 0
        self.receiving = False
        self.inverted = False
        self.block = []
        self.blocks = []
        self.dumps_seen = 0

        self.previous_sign = None
        self.searching = False
        self.search_dumps = 0
        self.transitions = []
        self.skip_dumps = 0
        self.boundaries = []
        self.start_search()

    # ------------------------------------------------------------------------
    # Symbol boundary search
    # ------------------------------------------------------------------------

    def start_search(self):
        self.searching = self.dumps_per_symbol > 1
        self.search_dumps = 0
        self.transitions = [0] * self.dumps_per_symbol

    def search(self, transition):
        """Count sign changes at each offset; pick the offset with the most,
        the lowest on a tie, and drop the dumps before it."""
        self.transitions[self.search_dumps % self.dumps_per_symbol] += transition
        self.search_dumps += 1
        if self.search_dumps < SEARCH_SYMBOLS * self.dumps_per_symbol:
            return
        best = max(range(self.dumps_per_symbol), key=lambda offset: (self.transitions[offset], -offset))
        self.searching = False
        self.skip_dumps = best
        self.boundaries.append((self.dumps_seen, best))

    # ------------------------------------------------------------------------
    # Dumps and symbols
    # ------------------------------------------------------------------------

    def dump(self, prompt_i, prompt_q):
        """One prompt dump; the first call is the first dump while tracking."""
        self.dumps_seen += 1
        sign = prompt_i < 0
        transition = self.previous_sign is not None and sign != self.previous_sign
        self.previous_sign = sign
        if self.searching:
            self.search(int(transition))
            return
        if self.skip_dumps:
            self.skip_dumps -= 1
            return
        self.sum_i += prompt_i
        self.sum_q += prompt_q
        self.dump_count += 1
        if self.dump_count < self.dumps_per_symbol:
            return
        symbol_i, symbol_q = self.sum_i, self.sum_q
        self.sum_i = self.sum_q = self.dump_count = 0
        self.symbol(symbol_i, symbol_q)

    def symbol(self, symbol_i, symbol_q):
        x = shift_llr(symbol_i, self.exponent)
        r = shift_residual(symbol_q, self.exponent)
        self.signs = ((self.signs << 1) | (1 if x < 0 else 0)) & 0xFFFFFFFF

        if self.receiving:
            if self.inverted:
                x, r = -x, -r
            self.block.append((x, r))
            if len(self.block) == BLOCK_SYMBOLS:
                self.finish_block()
            return

        self.idle_symbols += 1
        agree = MARKER_SYMBOLS - bin(self.signs ^ self.marker).count("1")
        if agree >= self.marker_thresh or MARKER_SYMBOLS - agree >= self.marker_thresh:
            self.receiving = True
            self.inverted = agree < self.marker_thresh
            self.block = []
            self.idle_symbols = 0
            return

        if self.dumps_per_symbol > 1 and self.idle_symbols >= MARKER_TIMEOUT:
            self.idle_symbols = 0
            self.start_search()

    # ------------------------------------------------------------------------
    # Blocks
    # ------------------------------------------------------------------------

    def finish_block(self):
        data = self.block[:DATA_SYMBOLS]
        words = []
        for k in range(turbo.K):
            (x, x_res), (z, z_res), (z2, z2_res) = data[3 * k:3 * k + 3]
            words.append(turbo.pack_word(x, z, z2, x_res, z_res, z2_res))
        self.blocks.append({
            "words":    words,
            "tail":     self.block[DATA_SYMBOLS:],
            "exponent": self.exponent,
            "inverted": self.inverted,
            "end_dump": self.dumps_seen,
        })

        if self.agc:
            saturated = sum(1 for x, _ in data if abs(x) == 31)
            if saturated > AGC_HIGH_COUNT:
                self.exponent = min(31, self.exponent + 1)
            elif all(abs(x) < 16 for x, _ in data):
                self.exponent = max(0, self.exponent - 1)

        self.receiving = False
        self.block = []


def run(dumps, **settings):
    path = SymbolPath(**settings)
    for prompt_i, prompt_q in dumps:
        path.dump(prompt_i, prompt_q)
    return path


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="frame prompt dumps (lines 'SI SQ', decimal) into blocks")
    parser.add_argument("dumps")
    parser.add_argument("--settings", help="JSON with periods, shift, agc, marker, marker_thresh")
    parser.add_argument("--out", help="prefix of one hex file of 1,036 injection words per block")
    arguments = parser.parse_args()

    settings = {}
    if arguments.settings:
        with open(arguments.settings) as handle:
            settings = json.load(handle)
    with open(arguments.dumps) as handle:
        dumps = [tuple(int(field, 0) for field in line.split()[:2]) for line in handle if line.strip()]

    path = run(dumps, **settings)
    for index, block in enumerate(path.blocks):
        print(f"block {index}: exponent {block['exponent']}, inverted {int(block['inverted'])}, "
              f"ends at dump {block['end_dump']}")
        if arguments.out:
            with open(f"{arguments.out}_{index}.hex", "w") as handle:
                handle.write(f"// block {index} framed by model/symbols.py from {arguments.dumps}\n")
                handle.write(f"// exponent {block['exponent']}, inverted {int(block['inverted'])}\n")
                for word in turbo.injection_words(block["words"], block["tail"]):
                    handle.write(f"{word:08x}\n")
    for dump, offset in path.boundaries:
        print(f"symbol boundary at offset {offset}, chosen at dump {dump}")


if __name__ == "__main__":
    main()
