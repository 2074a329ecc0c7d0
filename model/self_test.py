#!/usr/bin/env python3
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

import code_data  # noqa: E402
import decoder  # noqa: E402
import ldpc  # noqa: E402

Z = 128


def scalar_update(p, m1, m2, idx, sgn, offset):
    """One check, written out as in the specification."""
    parity = 0
    for s in sgn:
        parity ^= int(s)
    v2c = []
    for i in range(15):
        mag = m2 if i == idx else m1
        old = -mag if parity ^ int(sgn[i]) else mag
        v2c.append(max(-31, min(31, p[i] - old)))
    mags = [abs(v) for v in v2c]
    min1 = min(mags)
    new_idx = mags.index(min1)
    min2 = min(mags[:new_idx] + mags[new_idx + 1:])
    new_m1 = min(max(min1 - offset, 0), 8)
    new_m2 = min(max(min2 - offset, 0), 8)
    new_sgn = [v < 0 for v in v2c]
    new_parity = 0
    for s in new_sgn:
        new_parity ^= int(s)
    post = []
    for i in range(15):
        mag = new_m2 if i == new_idx else new_m1
        c2v = -mag if new_parity ^ int(new_sgn[i]) else mag
        post.append(max(-127, min(127, v2c[i] + c2v)))
    unsat = 0
    for x in p:
        unsat ^= int(x < 0)
    return post, new_m1, new_m2, new_idx, new_sgn, unsat


def test_check_update(rng, cases=400):
    for n in range(cases):
        pool = [-127, -31, -16, -9, -1, 0, 1, 8, 9, 15, 31, 127] if n % 3 == 0 else None
        if pool:
            p = rng.choice(pool, size=(15, 64))
        else:
            p = rng.integers(-127, 128, size=(15, 64))
        zero = n % 5 == 0
        m1 = np.zeros(64, dtype=np.int64) if zero else rng.integers(0, 9, 64)
        m2 = np.zeros(64, dtype=np.int64) if zero else np.maximum(m1, rng.integers(0, 9, 64))
        idx = rng.integers(0, 15, 64)
        sgn = rng.integers(0, 2, (15, 64)).astype(bool)
        offset = int(rng.integers(0, 8))
        got = decoder.check_update(p, m1, m2, idx, sgn, offset)
        for k in range(64):
            want = scalar_update(list(p[:, k]), int(m1[k]), int(m2[k]), int(idx[k]), list(sgn[:, k]), offset)
            if (list(got[0][:, k]) != want[0] or got[1][k] != want[1] or got[2][k] != want[2]
                    or got[3][k] != want[3] or list(got[4][:, k]) != want[4] or got[5][k] != want[5]):
                print(f"self_test: check update differs, case {n} lane {k}")
                return False
    return True


def test_scale():
    for scale in range(16):
        for llr in range(-16, 16):
            want = max(-15, min(15, (llr * scale + 4) // 8))
            if decoder.scale_llr(llr, scale) != want:
                print(f"self_test: scale {scale} llr {llr}")
                return False
    return True


def test_rows(rng):
    values = rng.integers(-127, 128, decoder.BITS)
    rows = decoder.rows_from_bits(values)
    if not np.array_equal(decoder.bits_from_rows(rows), values):
        return False
    # row 2c + h, lane k holds position h + 2k of column c
    return rows[2 * 7 + 1, 5] == values[7 * Z + 1 + 10]


class FlatWindow:
    """Window decoder on the parity-check matrices, check by check, without the slot table."""

    def __init__(self, offset):
        self.offset = offset
        self.edges = {}
        for layer in range(code_data.LAYERS):
            for half in range(2):
                checks = np.arange(half, Z, 2)
                bits = []
                owns = []
                for l, column, kind, shift in code_data.CIRCULANTS:
                    if l == layer:
                        bits.append(column * Z + (checks + shift) % Z)
                        owns.append(kind == "own")
                self.edges[(layer, half)] = (np.stack(bits), np.array(owns))
        self.post = [np.zeros(decoder.BITS, dtype=np.int64) for _ in range(4)]
        self.c2v = [dict() for _ in range(4)]
        self.out = np.zeros(decoder.BITS, dtype=np.int64)
        self.out_erased = True

    def fill(self, known):
        self.post = [np.full(decoder.BITS, 127 if known else 0, dtype=np.int64) for _ in range(4)]
        self.c2v = [dict() for _ in range(4)]
        self.out = np.zeros(decoder.BITS, dtype=np.int64)
        self.out_erased = not known

    def step(self, scaled):
        unsat = 0
        for layer, half in code_data.PASS_ORDER:
            bits, owns = self.edges[(layer, half)]
            pending = []
            for p in range(4):
                east = self.post[p + 1] if p < 3 else None
                if east is None:
                    answer = np.zeros(decoder.BITS, dtype=np.int64) if self.out_erased else \
                        np.where(self.out, -127, 127)
                    east = answer
                pv = np.where(owns[:, None], self.post[p][bits], east[bits])
                old = self.c2v[p].get((layer, half), np.zeros_like(pv))
                v2c = np.clip(pv - old, -31, 31)
                mag = np.abs(v2c)
                order = np.sort(mag, axis=0)
                m1 = np.minimum(np.maximum(order[0] - self.offset, 0), 8)
                m2 = np.minimum(np.maximum(order[1] - self.offset, 0), 8)
                neg = v2c < 0
                sign = np.bitwise_xor.reduce(neg, axis=0) ^ neg
                first = mag == order[0]
                # with two equal minima both magnitudes are the same, so any holder may take m2
                lowest = np.argmax(first, axis=0)
                use_m2 = np.zeros_like(first)
                use_m2[lowest, np.arange(first.shape[1])] = True
                new = np.where(use_m2, m2, m1)
                new = np.where(sign, -new, new)
                pending.append((p, v2c + new, new))
                if p == 3:
                    unsat += int(np.bitwise_xor.reduce(pv < 0, axis=0).sum())
            for p, post, new in pending:
                post = np.clip(post, -127, 127)
                self.c2v[p][(layer, half)] = new
                own_rows = owns
                self.post[p][bits[own_rows]] = post[own_rows]
                if p < 3:
                    self.post[p + 1][bits[~own_rows]] = post[~own_rows]
        leaving = self.post[3]
        self.out = leaving < 0
        self.out_erased = False
        self.post = [scaled.copy()] + self.post[:3]
        self.c2v = [dict()] + self.c2v[:3]
        return self.out.astype(np.uint8), unsat


def test_window(seed=3, blocks=10, ebn0=3.5):
    rng = np.random.default_rng(seed)
    enc = ldpc.Encoder()
    engine = decoder.Engine(offset=1)
    flat = FlatWindow(offset=1)
    engine.fill(known=True)
    flat.fill(known=True)
    for n in range(blocks):
        block = enc.encode(rng.integers(0, 2, enc.info_bits.size, dtype=np.uint8))
        llr = ldpc.channel(rng, block, ebn0)
        out = engine.step(llr)
        flat_bits, flat_unsat = flat.step(decoder.scale_llr(llr, 8))
        for p in range(4):
            got = decoder.bits_from_rows(engine.window[p].pm)
            if not np.array_equal(got, flat.post[p]):
                print(f"self_test: posteriors of processor {p} differ after step {n}")
                return False
        if out is not None and (not np.array_equal(out["bits"], flat_bits) or out["unsat"] != flat_unsat):
            print(f"self_test: output of step {n} differs")
            return False
    return True


def test_saturation_assertion():
    """The assertion on real v2c values must fire on a posterior beyond the caps."""
    zeros = np.zeros(decoder.LANES, dtype=np.int64)
    signs = np.zeros((decoder.READS, decoder.LANES), dtype=bool)
    p = np.full((decoder.READS, decoder.LANES), 5, dtype=np.int64)
    real = np.ones(decoder.READS, dtype=bool)
    decoder.check_update(p, zeros, zeros, zeros, signs, 1, real)
    p[3, 7] = 40
    try:
        decoder.check_update(p, zeros, zeros, zeros, signs, 1, real)
    except AssertionError:
        return True
    return False


def main():
    rng = np.random.default_rng(11)
    results = [
        ("encoder", ldpc.self_test()),
        ("input scale", test_scale()),
        ("row layout", test_rows(rng)),
        ("check update", test_check_update(rng)),
        ("window against flat decoder", test_window()),
        ("saturation assertion fails on a bad input", test_saturation_assertion()),
    ]
    for name, ok in results:
        print(f"self_test: {name}: {'PASS' if ok else 'FAIL'}")
    sys.exit(0 if all(ok for _n, ok in results) else 1)


if __name__ == "__main__":
    main()
