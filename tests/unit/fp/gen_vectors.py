#!/usr/bin/env python3
"""Vectors for the FP unit tests: fp32_add, fp8_multiply and mac_array."""

import argparse
import os
import sys

import numpy as np

import fp_reference as ref

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import croaker_model as model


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

    # The numpy reference and the project model must agree on every vector
    for x, y, z in zip(a.tolist(), b.tolist(), expected.tolist()):
        if model.fp32_add(x, y) != z:
            raise SystemExit(f"reference and model differ on {x:08x} + {y:08x}")

    with open(path, "w") as out:
        for x, y, z in zip(a.tolist(), b.tolist(), expected.tolist()):
            out.write(f"{x:08x}{y:08x}{z:08x}\n")
    return len(a)


def write_fp8(path):
    with open(path, "w") as out:
        for feature in range(256):
            for gradient in range(256):
                product = model.fp8_product(feature, gradient)
                if ref.fp8_multiply(feature, gradient) != product:
                    raise SystemExit(f"reference and model differ on {feature:02x} * {gradient:02x}")
                out.write(f"{feature:02x}{gradient:02x}{product:08x}\n")
    return 65536


# MAC array streams


def random_feature(rng, special):
    if special and rng.random() < 0.3:
        return int(rng.choice([0x00, 0x80, 0x7F, 0xFF, 0x01, 0x81, 0x7E, 0xFE]))
    code = int(rng.integers(0, 256))
    return code ^ 0x01 if (code & 0x7F) == 0x7F else code


def random_gradient(rng, special):
    if special and rng.random() < 0.3:
        return int(rng.choice([0x00, 0x80, 0x7C, 0xFC, 0x7D, 0xFF, 0x01, 0x7B]))
    # Stay below the top exponent so that most sums stay finite
    sign = int(rng.integers(0, 2)) << 7
    return sign | int(rng.integers(0, 0x70))


def pack_word(codes):
    word = 0
    for lane, code in enumerate(codes):
        word |= code << (8 * lane)
    return word


class MacStream:
    """Operand slots as the gather presents them, with the outputs they must give."""

    def __init__(self, rng):
        self.rng = rng
        self.slots = []
        self.events = []
        self.set = 0

    def idle(self, count=1):
        for _ in range(count):
            self.slots.append(None)

    def offset(self, offset, words):
        count = len(words)
        for rank, (feature, gradient) in enumerate(words):
            self.slots.append(dict(valid=1, token=0, first=int(rank == 0), second=int(rank == 1),
                                   odd=rank % 2, last=int(rank == count - 1), offset=offset,
                                   set=self.set, group_end=0, tag=0, pass_cycles=0,
                                   feature=feature, gradient=gradient))
        sums = []
        for cell in range(16):
            products = []
            for feature, gradient in words:
                x = (feature >> (8 * (cell // 4))) & 0xFF
                g = (gradient >> (8 * (cell % 4))) & 0xFF
                product = model.fp8_product(x, g)
                products.append(0 if product == model.FP32_SIGN else product)
            sums.append(model.offset_sum(products))
        self.events.append(("sum", offset, self.set, sums))

    def token(self, group_end):
        tag = int(self.rng.integers(0, 1 << 16))
        pass_cycles = int(self.rng.integers(0, 1 << 16))
        self.slots.append(dict(valid=0, token=1, first=0, second=0, odd=0, last=0, offset=0,
                               set=self.set, group_end=group_end, tag=tag, pass_cycles=pass_cycles,
                               feature=0, gradient=0))
        self.events.append(("token", self.set, group_end, tag, pass_cycles))
        if group_end:
            self.set ^= 1

    def random_words(self, count, special=False, last_zero=None):
        words = []
        for _ in range(count):
            feature = pack_word([random_feature(self.rng, special) for _ in range(4)])
            gradient = pack_word([random_gradient(self.rng, special) for _ in range(4)])
            words.append((feature, gradient))
        if last_zero is not None:
            # A zero feature of either sign gives products of both signs over the gradients
            feature = pack_word([last_zero ^ (0x80 * (lane & 1)) for lane in range(4)])
            words[-1] = (feature, words[-1][1])
        return words

    def tile(self, lengths, group_end, special=False, extra_gaps=False, switch=0, last_zero=None):
        for position, length in enumerate(lengths):
            offset = int(self.rng.integers(0, 27))
            self.offset(offset, self.random_words(length, special, last_zero))
            if position < len(lengths) - 1:
                gap = 1 + (int(self.rng.integers(0, 3)) if extra_gaps and self.rng.random() < 0.2 else 0)
                self.idle(gap)
        self.token(group_end)
        self.idle(switch)


def mac_schedule(stream, rng, tiles):
    # Short offsets back to back, the shortest tile switch, and zero last products
    stream.tile([1, 1, 1, 1], 0)
    stream.tile([2, 2, 2], 0)
    stream.tile([3, 3, 1, 2, 3], 1)
    stream.tile([1, 2, 1, 3, 1, 2], 0, last_zero=0x00)
    stream.tile([1, 2, 3, 4, 5], 1, last_zero=0x80)
    stream.tile([], 1)
    stream.tile([], 0)
    stream.tile([1], 1)
    stream.tile([256, 255, 2, 1], 0, switch=3)
    stream.tile([4, 5, 6, 7], 1, special=True)

    # Lone tokens and pairs after the clock has stopped
    stream.idle(20)
    stream.tile([], 1, switch=20)
    stream.tile([1], 0, switch=20)
    stream.tile([2], 1, switch=20)

    # Random tiles
    for _ in range(tiles):
        if rng.random() < 0.1:
            lengths = []
        else:
            count = int(rng.integers(1, 28))
            limit = int(rng.choice([4, 16, 256]))
            lengths = [int(rng.integers(1, limit + 1)) for _ in range(count)]
        stream.tile(lengths, int(rng.random() < 0.3), special=rng.random() < 0.15,
                    extra_gaps=rng.random() < 0.3, switch=int(rng.integers(0, 5)),
                    last_zero=[None, 0x00, 0x80][int(rng.integers(0, 3))])
        if rng.random() < 0.2:
            stream.idle(int(rng.integers(1, 30)))
    stream.idle(12)


def write_mac(directory, tiles, seed):
    rng = np.random.default_rng(seed)
    stream = MacStream(rng)
    mac_schedule(stream, rng, tiles)

    # Idle slots carry random values in every field but the valid and token flags
    with open(os.path.join(directory, "mac_stream.hex"), "w") as out:
        for slot in stream.slots:
            if slot is None:
                noise = int(rng.integers(0, 1 << 62)) | (int(rng.integers(0, 1 << 62)) << 62)
                line = noise & ~0x3 & ((1 << 112) - 1)
            else:
                line = slot["valid"] | (slot["token"] << 1) | (slot["first"] << 2)
                line |= (slot["second"] << 3) | (slot["odd"] << 4) | (slot["last"] << 5)
                line |= (slot["set"] << 6) | (slot["group_end"] << 7) | (slot["offset"] << 8)
                line |= (slot["tag"] << 16) | (slot["pass_cycles"] << 32)
                line |= (slot["feature"] << 48) | (slot["gradient"] << 80)
            out.write(f"{line:032x}\n")

    with open(os.path.join(directory, "mac_expected.hex"), "w") as out:
        for event in stream.events:
            if event[0] == "sum":
                _, offset, set_number, sums = event
                line = (offset << 544) | (set_number << 549)
                for cell, value in enumerate(sums):
                    line |= value << (32 * cell)
            else:
                _, set_number, group_end, tag, pass_cycles = event
                line = (1 << 551) | (group_end << 550) | (set_number << 549)
                line |= (pass_cycles << 528) | (tag << 512)
            out.write(f"{line:0138x}\n")
    return len(stream.slots), len(stream.events)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["fp32", "fp8", "mac"])
    parser.add_argument("--out", required=True, help="vector file, or the directory for mac")
    parser.add_argument("--count", type=int, default=250000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=60)
    args = parser.parse_args()
    if args.kind == "mac":
        os.makedirs(args.out, exist_ok=True)
        slots, events = write_mac(args.out, args.tiles, args.seed)
        print(f"{slots} slots and {events} outputs in {args.out}")
        return
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if args.kind == "fp32":
        total = write_fp32(args.out, args.count, args.seed)
    else:
        total = write_fp8(args.out)
    print(f"{total} vectors in {args.out}")


if __name__ == "__main__":
    main()
