#!/usr/bin/env python3
"""Vectors for the FP unit tests: fp32_add, fp8_multiply and mac_array."""

import argparse
import os

import numpy as np

import fp_reference as ref


def fp32_directed():
    one = 0x3F800000
    max_normal = 0x7F7FFFFF
    min_normal = 0x00800000
    pairs = []

    # Zeros of both signs, subnormals and equal magnitudes
    zeros = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00400000]
    for x in zeros:
        for y in zeros:
            pairs.append((x, y))
    for x in [one, 0x40490FDB, min_normal, max_normal, 0x12345678, 0x7F000001]:
        for y in zeros:
            pairs.append((x, y))
            pairs.append((x | 0x80000000, y))
        pairs.append((x, x ^ 0x80000000))
        pairs.append((x ^ 0x80000000, x))
        pairs.append((x, x))

    # Alignment over large exponent differences
    for shift in range(0, 40):
        for mantissa in [0, 1, 0x400000, 0x7FFFFF, 0x2AAAAA]:
            small = ((127 - shift) << 23) | mantissa
            for big in [one, 0x3FFFFFFF, 0x3FC00001]:
                pairs.append((big, small))
                pairs.append((big, small | 0x80000000))
                pairs.append((small, big | 0x80000000))

    # Rounding ties and carries into the next exponent
    pairs += [
        (one, 0x33800000),
        (0x3F800001, 0x33800000),
        (0x3FFFFFFF, 0x33800000),
        (0x3FFFFFFF, 0x3FFFFFFF),
        (0x3FFFFFFF, 0x34000000),
        (0x4B7FFFFF, 0x3F000000),
        (0x4B7FFFFE, 0x3F000000),
        (0x4B7FFFFF, 0xBF000000),
        (one, 0xB3800000),
        (one, 0xB3000000),
        (one, 0xB3000001),
    ]

    # Massive cancellation
    for low in range(1, 24):
        for x in [one, 0x3FFFFFFF, 0x00FFFFFF, 0x7F7FFFFF]:
            y = (x ^ (1 << (low - 1))) | 0x80000000
            pairs.append((x, y))
            pairs.append((x, (x - (1 << 23)) | 0x80000000))
            pairs.append((x, ((x - (1 << 23)) ^ (1 << (low - 1))) | 0x80000000))

    # Underflow into the flushed range
    pairs += [
        (0x00C00000, 0x80800000),
        (0x00800001, 0x80800000),
        (0x01000000, 0x80FFFFFF),
        (0x00800000, 0x80800000),
    ]

    # Infinity, NaN and overflow
    inf = 0x7F800000
    specials = [inf, inf | 0x80000000, 0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0xFFC00000]
    for x in specials:
        for y in specials + [one, 0x80000000, 0, max_normal, 0x00000001]:
            pairs.append((x, y))
            pairs.append((y, x))
    pairs += [
        (max_normal, max_normal),
        (max_normal | 0x80000000, max_normal | 0x80000000),
        (max_normal, 0x73800000),
        (max_normal, 0x737FFFFF),
        (max_normal, 0x73000000),
        (0x7F000000, 0x7F000000),
    ]
    return np.array(pairs, dtype=np.uint32).T


def fp32_random(rng, count):
    part = count // 5
    a = rng.integers(0, 2**32, size=count, dtype=np.uint64).astype(np.uint32)
    b = rng.integers(0, 2**32, size=count, dtype=np.uint64).astype(np.uint32)

    # Exponents at most two apart, mixed signs (near path and its border)
    lo, hi = part, 2 * part
    exponent = rng.integers(1, 255, size=part)
    step = rng.integers(-2, 3, size=part)
    other = np.clip(exponent + step, 1, 254)
    a[lo:hi] = (a[lo:hi] & 0x807FFFFF) | (exponent.astype(np.uint32) << 23)
    b[lo:hi] = (b[lo:hi] & 0x807FFFFF) | (other.astype(np.uint32) << 23)

    # Exponent differences up to 40
    lo, hi = 2 * part, 3 * part
    exponent = rng.integers(41, 214, size=part)
    other = exponent - rng.integers(0, 41, size=part)
    a[lo:hi] = (a[lo:hi] & 0x807FFFFF) | (exponent.astype(np.uint32) << 23)
    b[lo:hi] = (b[lo:hi] & 0x807FFFFF) | (other.astype(np.uint32) << 23)

    # Opposite signs with a few low bits changed
    lo, hi = 3 * part, 4 * part
    flip = rng.integers(0, 1 << 24, size=part, dtype=np.uint64).astype(np.uint32)
    width = rng.integers(1, 25, size=part).astype(np.uint32)
    flip &= (np.uint32(1) << width) - np.uint32(1)
    b[lo:hi] = (a[lo:hi] ^ flip) ^ np.uint32(0x80000000)

    # Exponents near both ends of the range
    lo, hi = 4 * part, count
    choice = rng.integers(0, 2, size=hi - lo)
    exponent = np.where(choice == 0, rng.integers(1, 4, size=hi - lo), rng.integers(251, 255, size=hi - lo))
    other = np.clip(exponent + rng.integers(-3, 4, size=hi - lo), 1, 254)
    a[lo:hi] = (a[lo:hi] & 0x807FFFFF) | (exponent.astype(np.uint32) << 23)
    b[lo:hi] = (b[lo:hi] & 0x807FFFFF) | (other.astype(np.uint32) << 23)
    return a, b


def write_fp32(path, count, seed):
    rng = np.random.default_rng(seed)
    directed_a, directed_b = fp32_directed()
    random_a, random_b = fp32_random(rng, count)
    a = np.concatenate([directed_a, random_a])
    b = np.concatenate([directed_b, random_b])
    expected = ref.fp32_add_array(a, b)
    with open(path, "w") as out:
        for x, y, z in zip(a.tolist(), b.tolist(), expected.tolist()):
            out.write(f"{x:08x}{y:08x}{z:08x}\n")
    return len(a)


def write_fp8(path):
    with open(path, "w") as out:
        for feature in range(256):
            for gradient in range(256):
                product = ref.fp8_multiply(feature, gradient)
                out.write(f"{feature:02x}{gradient:02x}{product:08x}\n")
    return 65536


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["fp32", "fp8"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=250000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if args.kind == "fp32":
        total = write_fp32(args.out, args.count, args.seed)
    else:
        total = write_fp8(args.out)
    print(f"{total} vectors in {args.out}")


if __name__ == "__main__":
    main()
