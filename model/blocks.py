# ----------------------------------------------------------------------------
# blocks.py  Coded blocks through a channel into symbol words
# ----------------------------------------------------------------------------

import numpy as np

import turbo

K = turbo.K


def transmit_symbols(bits):
    """BPSK symbols (+1 for bit 0) of one block in transmit order, no marker."""
    x, z, z2, tail = turbo.encode(list(bits))
    data = [value for k in range(K) for value in (x[k], z[k], z2[k])]
    return 1.0 - 2.0 * np.array(data + tail)


def quantize(received):
    """Complex symbols in output LSB units to step words and tail pairs.

    The real part becomes the LLR and the imaginary part the residual, both
    rounded towards minus infinity as the arithmetic shift does.
    """
    llr = np.clip(np.floor(received.real), -31, 31).astype(int).tolist()
    residual = np.clip(np.floor(received.imag), -7, 7).astype(int).tolist()
    words = [turbo.pack_word(llr[3 * k], llr[3 * k + 1], llr[3 * k + 2],
                             residual[3 * k], residual[3 * k + 1], residual[3 * k + 2])
             for k in range(K)]
    tail = list(zip(llr[3 * K:], residual[3 * K:]))
    return words, tail


def channel(rng, symbols, amplitude, sigma, phase_degrees=0.0):
    """Scale and rotate the symbols and add complex noise of sigma per part."""
    rotation = amplitude * np.exp(1j * np.deg2rad(phase_degrees))
    noise = sigma * (rng.standard_normal(symbols.size) + 1j * rng.standard_normal(symbols.size))
    return symbols * rotation + noise
