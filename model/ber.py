#!/usr/bin/env python3
import argparse
import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

import decoder  # noqa: E402
import ldpc  # noqa: E402


def measure(ebn0, blocks, seed, table=None):
    rng = np.random.default_rng(seed)
    enc = ldpc.Encoder()
    engine = decoder.Engine(table)
    # known fill, so the window starts like an encoder start
    engine.fill(known=True)
    sent = []
    raw_errors = 0
    decoded_errors = 0
    failed_blocks = 0
    count = 0
    for _ in range(blocks):
        block = enc.encode(rng.integers(0, 2, enc.info_bits.size, dtype=np.uint8))
        llr = ldpc.channel(rng, block, ebn0)
        sent.append((block, llr))
        out = engine.step(llr)
        if out is not None:
            ref, ref_llr = sent[out["number"]]
            raw_errors += int(((ref_llr < 0) != ref).sum())
            errors = int((out["bits"] != ref).sum())
            decoded_errors += errors
            failed_blocks += errors > 0
            count += 1
    bits = count * ldpc.BITS
    return raw_errors / bits, decoded_errors / bits, failed_blocks, count


def main():
    parser = argparse.ArgumentParser(description="Bit error rate before and after decoding for a few Eb/N0 levels.")
    parser.add_argument("--levels", type=float, nargs="+", default=[2.5, 3.0, 3.5, 4.0, 4.5])
    parser.add_argument("--blocks", type=int, default=44)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    print("ber: Eb/N0 dB   BER in     BER out    failed blocks")
    for n, level in enumerate(args.levels):
        raw, out, failed, count = measure(level, args.blocks, args.seed + n)
        print(f"ber: {level:7.2f}   {raw:.3e}  {out:.3e}  {failed}/{count}")


if __name__ == "__main__":
    main()
