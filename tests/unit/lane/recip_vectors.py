#!/usr/bin/env python3
"""Reciprocal reference and test vectors."""

import argparse
import random

K0 = [61681, 55188, 49932, 45590, 41943, 38836, 36158, 33825]
K1 = [58052, 46472, 38044, 31715, 26844, 23016, 19949, 17458]
K2 = [54784, 39168, 28992, 22016, 17184, 13568, 11008, 9024]


def recip(x):
    p = x.bit_length() - 1
    m = (x << 15) >> p
    s = (m >> 12) & 7
    t = (m & 0xFFF) - 2048
    r = K0[s] - ((K1[s] * t) >> 15) + ((K2[s] * ((t * t) >> 15)) >> 15)
    r = min(max(r, 1 << 15), 1 << 16)
    return r, p


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--random", type=int, default=30000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Sweep every mantissa, then random 32-bit values with a random length
    values = list(range(1 << 15, 1 << 16))
    generator = random.Random(args.seed)
    values += [1, 2, 3, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF]
    for _ in range(args.random):
        length = generator.randint(1, 32)
        values.append(generator.getrandbits(length) | (1 << (length - 1)))

    with open(args.output, "w") as out:
        for x in values:
            r, p = recip(x)
            out.write(f"{x:08x}{r:05x}{p:02x}\n")
    print(f"recip_vectors: {len(values)} vectors in {args.output}")


if __name__ == "__main__":
    main()
