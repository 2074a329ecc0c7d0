import numpy as np

import code_data

Z = code_data.Z
COLUMNS = code_data.COLUMNS
LAYERS = code_data.LAYERS
BITS = Z * COLUMNS
CHECKS = Z * LAYERS
RATE = 0.8
LLR_MIN, LLR_MAX = -16, 15


def matrices(circulants=code_data.CIRCULANTS):
    """Own and coupled parts, CHECKS x BITS each, as uint8."""
    own = np.zeros((CHECKS, BITS), dtype=np.uint8)
    cpl = np.zeros((CHECKS, BITS), dtype=np.uint8)
    i = np.arange(Z)
    for layer, column, kind, shift in circulants:
        target = own if kind == "own" else cpl
        target[layer * Z + i, column * Z + (i + shift) % Z] ^= 1
    return own, cpl


def gf2_inverse(a):
    n = a.shape[0]
    work = np.concatenate([a.astype(np.uint8) & 1, np.eye(n, dtype=np.uint8)], axis=1)
    for col in range(n):
        hits = np.nonzero(work[col:, col])[0]
        if hits.size == 0:
            raise ValueError("singular over GF(2)")
        pivot = col + hits[0]
        if pivot != col:
            work[[col, pivot]] = work[[pivot, col]]
        mask = work[:, col].astype(bool)
        mask[col] = False
        work[mask] ^= work[col]
    return work[:, n:]


class Encoder:
    """Encodes block by block; each block's parity also covers the previous block."""

    def __init__(self, circulants=code_data.CIRCULANTS, parity_columns=code_data.PARITY_COLUMNS):
        self.own, self.cpl = matrices(circulants)
        parity = np.concatenate([np.arange(c * Z, (c + 1) * Z) for c in parity_columns])
        info = np.setdiff1d(np.arange(BITS), parity)
        self.parity_bits = parity
        self.info_bits = info
        self.hp_inverse = gf2_inverse(self.own[:, parity]).astype(np.int64)
        self.hi = self.own[:, info].astype(np.int64)
        self.hc = self.cpl.astype(np.int64)
        self.previous = np.zeros(BITS, dtype=np.uint8)

    def start(self):
        self.previous = np.zeros(BITS, dtype=np.uint8)

    def encode(self, info):
        syndrome = (self.hi @ info.astype(np.int64) + self.hc @ self.previous.astype(np.int64)) & 1
        block = np.zeros(BITS, dtype=np.uint8)
        block[self.info_bits] = info
        block[self.parity_bits] = (self.hp_inverse @ syndrome) & 1
        self.previous = block
        return block

    def syndrome(self, block, previous):
        return (self.own.astype(np.int64) @ block + self.hc @ previous) & 1


def channel(rng, block, ebn0_db):
    """BPSK over AWGN, LLR quantized in steps of 0.5 and clamped to 5 bits."""
    sigma2 = 1.0 / (2.0 * RATE * 10.0 ** (ebn0_db / 10.0))
    y = 1.0 - 2.0 * block.astype(np.float64) + np.sqrt(sigma2) * rng.standard_normal(block.size)
    llr = np.floor(4.0 * y / sigma2 + 0.5)
    return np.clip(llr, LLR_MIN, LLR_MAX).astype(np.int64)


def self_test(seed=1, blocks=6):
    rng = np.random.default_rng(seed)
    enc = Encoder()
    previous = np.zeros(BITS, dtype=np.uint8)
    for _ in range(blocks):
        block = enc.encode(rng.integers(0, 2, enc.info_bits.size, dtype=np.uint8))
        if enc.syndrome(block, previous).any():
            return False
        previous = block
    return True


if __name__ == "__main__":
    print("ldpc: encoder self-test", "PASS" if self_test() else "FAIL")
