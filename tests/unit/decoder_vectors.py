#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# decoder_vectors.py  Block sequence and expected results for decoder_tb
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import turbo  # noqa: E402

K            = turbo.K
BLOCK_WORDS  = 0x800
HEADER_WORDS = 0x10
DATA_OFFSET  = 0x10
BYTES_OFFSET = 0x420

MODE_DECODE  = 0
MODE_DROP    = 1
SOURCE_INJECT = 0
SOURCE_WRITER = 1


# ----------------------------------------------------------------------------
# Block sequence
# ----------------------------------------------------------------------------

# Each entry is one block as the testbench sends it. Blocks marked as drops
# are sent while both halves are occupied. dropped names the status flag
# that the block's status must carry. A block with stall set has dec_ready
# held low from its byte 40 for STALL_CYCLES in the testbench, and the next
# two blocks arrive during that stall: one waits in the free half and the
# other finds no half free.
SEQUENCE = [
    dict(mode=MODE_DECODE, source=SOURCE_INJECT, exponent=4, iterations=12, est_en=1,
         ebn0=1.2, amplitude=1.0, phase=0.0, dropped=1, inverted=0),
    dict(mode=MODE_DECODE, source=SOURCE_INJECT, exponent=4, iterations=12, est_en=1,
         ebn0=1.6, amplitude=1.6, phase=20.0, dropped=0, inverted=0),
    dict(mode=MODE_DROP, source=SOURCE_INJECT, exponent=4, iterations=12, est_en=1,
         ebn0=3.0, amplitude=1.0, phase=0.0, dropped=0, inverted=0),
    dict(mode=MODE_DECODE, source=SOURCE_INJECT, exponent=3, iterations=6, est_en=1,
         ebn0=1.6, amplitude=0.8, phase=-15.0, dropped=0, inverted=0),
    dict(mode=MODE_DECODE, source=SOURCE_WRITER, exponent=6, iterations=3, est_en=1,
         ebn0=2.5, amplitude=1.0, phase=5.0, dropped=0, inverted=1),
    dict(mode=MODE_DECODE, source=SOURCE_INJECT, exponent=4, iterations=0, est_en=0,
         ebn0=4.0, amplitude=1.0, phase=0.0, dropped=0, inverted=0),
    dict(mode=MODE_DECODE, source=SOURCE_INJECT, exponent=4, iterations=2, est_en=1,
         ebn0=3.0, amplitude=1.0, phase=180.0, dropped=0, inverted=0),
    dict(mode=MODE_DECODE, source=SOURCE_INJECT, exponent=4, iterations=1, est_en=1,
         ebn0=3.0, amplitude=0.0, phase=0.0, dropped=0, inverted=0),
    dict(mode=MODE_DECODE, source=SOURCE_INJECT, exponent=4, iterations=12, est_en=1,
         ebn0=1.5, amplitude=1.2, phase=12.0, dropped=0, inverted=0, stall=1),
    dict(mode=MODE_DECODE, source=SOURCE_INJECT, exponent=5, iterations=12, est_en=1,
         ebn0=1.5, amplitude=0.7, phase=-8.0, dropped=1, inverted=0),
    dict(mode=MODE_DROP, source=SOURCE_INJECT, exponent=4, iterations=12, est_en=1,
         ebn0=3.0, amplitude=1.0, phase=0.0, dropped=0, inverted=0),
    dict(mode=MODE_DECODE, source=SOURCE_WRITER, exponent=5, iterations=12, est_en=1,
         ebn0=1.4, amplitude=1.0, phase=10.0, dropped=0, inverted=0),
]

TARGET = 16


# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

def saturate(value, limit):
    return max(-limit, min(limit, value))


def channel_block(rng, bits, ebn0_db, amplitude, phase_degrees):
    """BPSK over AWGN with a phase offset, quantized to stored LLRs and residuals."""
    rate = K / (3 * K + 12)
    sigma = math.sqrt(1 / (2 * rate * 10 ** (ebn0_db / 10)))
    scale = 12.0 * amplitude
    phase = math.radians(phase_degrees)
    x, z, z2, tail = turbo.encode(bits)

    def symbol(bit):
        level = 1 - 2 * bit
        in_phase = scale * (level * math.cos(phase) + sigma * rng.gauss(0, 1))
        quadrature = scale * (level * math.sin(phase) + sigma * rng.gauss(0, 1))
        return saturate(math.floor(in_phase), 31), saturate(math.floor(quadrature), 7)

    fields = [[symbol(bit) for bit in stream] for stream in (x, z, z2)]
    words = [turbo.pack_word(fields[0][k][0], fields[1][k][0], fields[2][k][0],
                             fields[0][k][1], fields[1][k][1], fields[2][k][1]) for k in range(K)]
    tail_symbols = [symbol(bit) for bit in tail]
    return words, tail_symbols


# ----------------------------------------------------------------------------
# Expected results
# ----------------------------------------------------------------------------

def build(seed):
    rng = random.Random(seed)
    latest = None
    sequence_number = 0
    entries = []
    for block in SEQUENCE:
        bits = [rng.getrandbits(1) for _ in range(K)]
        words, tail = channel_block(rng, bits, block["ebn0"], block["amplitude"], block["phase"])
        entry = dict(block, words=words, tail=tail, status=0, estimate=(0, 0), applied=(0, 0),
                     data=[0] * (K // 8), errors=0)
        if block["mode"] == MODE_DECODE:
            applied = bool(block["est_en"]) and latest is not None
            if applied:
                c, s = turbo.rescale_correction(latest[0], latest[1], latest[2], block["exponent"])
            else:
                c, s = 256, 0
            decisions, app = turbo.decode_block(words, tail, c, s, block["iterations"])
            estimate = turbo.estimate(words, tail, app, TARGET)
            latest = (estimate[0], estimate[1], block["exponent"])
            entry["applied"] = (c, s)
            entry["estimate"] = estimate
            entry["data"] = turbo.block_bytes(decisions)
            entry["errors"] = sum(a != b for a, b in zip(decisions, bits))
            entry["status"] = turbo.status_word(sequence_number, block["inverted"],
                                                block["source"] == SOURCE_INJECT, block["dropped"],
                                                applied, block["iterations"])
            sequence_number += 1
        entries.append(entry)
    return entries


def pair(high, low):
    return ((high & 0x3FF) << 16) | (low & 0x3FF)


def write_image(path, entries, seed):
    lines = [f"// tests/unit/decoder_vectors.py --seed {seed}", "@0", f"{len(entries):08x}",
             f"{TARGET:08x}"]
    for index, entry in enumerate(entries):
        base = HEADER_WORDS + index * BLOCK_WORDS
        header = [entry["mode"], entry["exponent"], entry["iterations"], entry["est_en"],
                  entry["status"], pair(entry["estimate"][1], entry["estimate"][0]),
                  pair(entry["applied"][1], entry["applied"][0]), entry["source"],
                  entry["inverted"], entry["errors"], entry.get("stall", 0)]
        lines.append(f"@{base:x}")
        lines += [f"{value & 0xFFFFFFFF:08x}" for value in header]
        lines.append(f"@{base + DATA_OFFSET:x}")
        lines += [f"{word:08x}" for word in turbo.injection_words(entry["words"], entry["tail"])]
        lines.append(f"@{base + BYTES_OFFSET:x}")
        lines += [f"{byte:08x}" for byte in entry["data"]]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--out", default="build/decoder/vectors/sequence.hex")
    arguments = parser.parse_args()
    entries = build(arguments.seed)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    write_image(arguments.out, entries, arguments.seed)
    for index, entry in enumerate(entries):
        print(f"block {index}: mode {entry['mode']} exponent {entry['exponent']} "
              f"iterations {entry['iterations']} applied {entry['applied']} "
              f"estimate {entry['estimate']} status {entry['status']:04x} errors {entry['errors']}")


if __name__ == "__main__":
    main()
