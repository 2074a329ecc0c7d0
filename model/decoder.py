import numpy as np

import slot_table
from slot_table import KIND_OWN

Z = 128
ROWS = 40
LANES = 64
READS = 15
PASSES = 8
PROCESSORS = 4
BITS = Z * ROWS // 2
FILL_KNOWN = 127
C2V_CAP = 8

# PM row 2c + h, lane k holds bit 128c + h + 2k of the block
_ROW_OF_BIT = np.zeros(BITS, dtype=np.int64)
_LANE_OF_BIT = np.zeros(BITS, dtype=np.int64)
for _bit in range(BITS):
    _c, _p = divmod(_bit, Z)
    _ROW_OF_BIT[_bit] = 2 * _c + _p % 2
    _LANE_OF_BIT[_bit] = _p // 2


def rows_from_bits(values):
    rows = np.zeros((ROWS, LANES), dtype=np.int64)
    rows[_ROW_OF_BIT, _LANE_OF_BIT] = values
    return rows


def bits_from_rows(rows):
    return rows[_ROW_OF_BIT, _LANE_OF_BIT]


def sat(x, limit):
    return np.clip(x, -limit, limit)


def scale_llr(llr, scale):
    """Input stage: sat15((llr * scale + 4) >>> 3)."""
    return sat((np.asarray(llr, dtype=np.int64) * scale + 4) >> 3, 15)


class CheckState:
    """Check state of the 8 passes of a block, 64 lanes each."""

    def __init__(self):
        self.m1 = np.zeros((PASSES, LANES), dtype=np.int64)
        self.m2 = np.zeros((PASSES, LANES), dtype=np.int64)
        self.idx = np.zeros((PASSES, LANES), dtype=np.int64)
        self.sgn = np.zeros((PASSES, READS, LANES), dtype=bool)
        self.unsat = np.zeros((PASSES, LANES), dtype=bool)

    def word(self, j, lane):
        """32-bit CSM image of one check."""
        value = int(self.m1[j, lane]) | int(self.m2[j, lane]) << 5 | int(self.idx[j, lane]) << 10
        for i in range(READS):
            value |= int(self.sgn[j, i, lane]) << (14 + i)
        return value | int(self.unsat[j, lane]) << 29


class Block:
    def __init__(self, pm, real=False, number=None, erased=False, kind="fill"):
        self.pm = pm
        self.state = CheckState()
        self.real = real
        self.number = number
        self.erased = erased
        self.kind = kind


def check_update(p, m1, m2, idx, sgn, offset, real=None):
    """Layered offset min-sum update of one pass for all lanes; p is 15 x 64.

    real marks the reads of real blocks: with the caps on scaled LLRs and on the
    stored magnitudes their v2c can never saturate, and an assertion holds that.
    """
    index = np.arange(READS)[:, None]
    parity = np.bitwise_xor.reduce(sgn, axis=0)
    sign_old = sgn ^ parity
    mag_old = np.where(index == idx, m2, m1)
    c2v_old = np.where(sign_old, -mag_old, mag_old)
    if real is not None:
        exact = p - c2v_old
        assert not np.any(np.abs(exact[real]) > 31), "a v2c of a real bit saturates"
    v2c = sat(p - c2v_old, 31)

    mag = np.abs(v2c)
    new_idx = np.argmin(mag, axis=0)
    min1 = mag[new_idx, np.arange(LANES)]
    rest = mag.copy()
    rest[new_idx, np.arange(LANES)] = 1 << 10
    min2 = rest.min(axis=0)
    new_sgn = v2c < 0
    new_m1 = np.minimum(np.maximum(min1 - offset, 0), C2V_CAP)
    new_m2 = np.minimum(np.maximum(min2 - offset, 0), C2V_CAP)

    new_parity = np.bitwise_xor.reduce(new_sgn, axis=0)
    mag_new = np.where(index == new_idx, new_m2, new_m1)
    c2v_new = np.where(new_sgn ^ new_parity, -mag_new, mag_new)
    posterior = sat(v2c + c2v_new, 127)
    unsat = np.bitwise_xor.reduce(p < 0, axis=0)
    return posterior, new_m1, new_m2, new_idx, new_sgn, unsat


class OutputStage:
    def __init__(self):
        self.decisions = np.zeros((ROWS, LANES), dtype=bool)
        self.erased = True

    def answer(self, row):
        if self.erased:
            return np.zeros(LANES, dtype=np.int64)
        return np.where(self.decisions[row], -FILL_KNOWN, FILL_KNOWN)


class Engine:
    """Four window processors, input stage and output stage, one block-step at a time."""

    def __init__(self, table=None, scale=8, offset=1):
        self.table = table if table is not None else slot_table.load()
        self.passes = [[(kind, row, rot) for _t, kind, row, rot, _i in reads] for reads in self.table.passes()]
        self.scale = scale
        self.offsets = [offset] * PROCESSORS if np.isscalar(offset) else list(offset)
        self.pending = None
        self.reset()

    # START-UP AND FILL

    def reset(self):
        self.fill(known=False)
        self.received = 0

    def fill(self, known):
        value = FILL_KNOWN if known else 0
        self.window = [Block(np.full((ROWS, LANES), value, dtype=np.int64), erased=not known)
                       for _ in range(PROCESSORS)]
        self.output = OutputStage()
        self.output.erased = not known

    def apply(self, scale=None, offset=None):
        """New values, taken into use at the next step."""
        self.pending = (scale, offset)

    # BLOCK-STEP

    def step(self, llr=None, real=True):
        """Run one step. llr is the block entering processor 0 (None for an erasure block)."""
        if self.pending is not None:
            scale, offset = self.pending
            if scale is not None:
                self.scale = scale
            if offset is not None:
                self.offsets = [offset] * PROCESSORS if np.isscalar(offset) else list(offset)
            self.pending = None
        if llr is None:
            incoming = Block(np.zeros((ROWS, LANES), dtype=np.int64), erased=True, kind="flush")
        else:
            pm = rows_from_bits(scale_llr(llr, self.scale))
            incoming = Block(pm, real=real, number=self.received if real else None, kind="real" if real else "fill")
            if real:
                self.received += 1

        for j, reads in enumerate(self.passes):
            results = []
            for p in range(PROCESSORS):
                block = self.window[p]
                east = self.window[p + 1] if p + 1 < PROCESSORS else None
                rows = []
                real = []
                for kind, row, _rot in reads:
                    if kind == KIND_OWN:
                        rows.append(block.pm[row])
                        real.append(block.real)
                    elif east is not None:
                        rows.append(east.pm[row])
                        real.append(east.real)
                    else:
                        rows.append(self.output.answer(row))
                        real.append(False)
                p_in = np.stack([np.roll(r, -rot) for r, (_k, _row, rot) in zip(rows, reads)])
                st = block.state
                out = check_update(p_in, st.m1[j], st.m2[j], st.idx[j], st.sgn[j], self.offsets[p],
                                   np.array(real))
                results.append(out)
            for p in range(PROCESSORS):
                block = self.window[p]
                east = self.window[p + 1] if p + 1 < PROCESSORS else None
                posterior, m1, m2, idx, sgn, unsat = results[p]
                st = block.state
                st.m1[j], st.m2[j], st.idx[j], st.sgn[j], st.unsat[j] = m1, m2, idx, sgn, unsat
                for i, (kind, row, rot) in enumerate(reads):
                    value = np.roll(posterior[i], rot)
                    if kind == KIND_OWN:
                        block.pm[row] = value
                    elif east is not None:
                        east.pm[row] = value

        leaving = self.window[PROCESSORS - 1]
        self.output.decisions = leaving.pm < 0
        self.output.erased = leaving.erased
        self.window = [incoming] + self.window[:PROCESSORS - 1]
        if not leaving.real:
            return None
        return {
            "number": leaving.number,
            "bits": bits_from_rows(leaving.pm < 0).astype(np.uint8),
            "unsat": int(leaving.state.unsat.sum()),
        }
