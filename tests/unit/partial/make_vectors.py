#!/usr/bin/env python3
"""Sum and token stream for the partial unit bench, with the drain and events it must give."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import croaker_model as model  # noqa: E402

SPECIALS = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000, 0x7F7FFFFF, 0xFF7FFFFF]


def random_sum(rng, style):
    """One FP32 sum. Narrow exponents give many roundings and cancellations."""
    pick = rng.random()
    if style == "special" and pick < 0.08:
        return rng.choice(SPECIALS + [0x7FC00000, 0xFFC00001])
    if pick < 0.04:
        return rng.choice([0x00000000, 0x80000000])
    if pick < 0.06:
        return rng.randrange(1, 1 << 23) | (rng.getrandbits(1) << 31)
    sign = rng.getrandbits(1)
    if style == "wide":
        exponent = rng.randrange(1, 255)
    else:
        exponent = 127 + rng.randrange(-6, 7)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def tile_offsets(rng, style):
    """Offsets of one tile in issue order."""
    if style == "dense":
        offsets = list(range(model.OFFSETS))
        rng.shuffle(offsets)
        return offsets
    if style == "narrow":
        # Few rows, repeated, so that most reads hit a row still in flight
        return [rng.randrange(3) for _ in range(rng.randrange(1, 12))]
    count = rng.randrange(1, 10)
    return rng.sample(range(model.OFFSETS), count)


def sum_gap(rng, style):
    """Cycles from one sum to the next, at least two."""
    if style == "dense" and rng.random() < 0.7:
        return 2
    if style == "narrow":
        return rng.choice([2, 2, 3, 3, 4, 5, 6])
    return rng.choice([2, 2, 3, 3, 4, 5, 6, 7, 9, 14])


def build(seed, groups):
    rng = random.Random(seed)
    items = []
    drain = []
    events = []
    tag = 0x100
    last_token = -100
    cycle = 0
    styles = ["dense", "narrow", "sparse", "special", "wide", "narrow"]

    for group in range(groups):
        sum_set = group % 2
        partials = [[0] * model.CELLS for _ in range(model.OFFSETS)]
        style = styles[group % len(styles)]
        tiles = 1 if group % 3 == 1 else rng.randrange(1, 5)
        for tile in range(tiles):
            group_end = tile == tiles - 1
            offsets = [] if (style == "sparse" and rng.random() < 0.2) else tile_offsets(rng, style)
            # Close some groups on row 0, which the drain reads first
            if group_end and style != "dense":
                offsets.append(0)
            first = True
            for offset in offsets:
                gap = rng.choice([1, 1, 2, 5]) if first else sum_gap(rng, style)
                # Let the other set's drain finish, so that this group end starts its drain at once
                if first and group_end and group % 4 == 3:
                    gap = 800
                first = False
                value_style = "special" if style == "special" else ("wide" if style == "wide" else "narrow")
                sums = [random_sum(rng, value_style) for _ in range(model.CELLS)]
                word = 0
                for cell in range(model.CELLS):
                    word |= sums[cell] << (32 * cell)
                    partials[offset][cell] = model.fp32_add(partials[offset][cell], sums[cell])
                cycle += gap
                items.append(f"S {gap} {sum_set} {offset} {word:0128x}")

            # Tokens come at least one cycle after the last sum and twelve after the last token
            gap = max(1 if group_end else rng.choice([1, 1, 2, 3]), last_token + 12 - cycle)
            cycle += gap
            last_token = cycle
            pass_cycles = rng.randrange(1 << 16)
            items.append(f"T {gap} {sum_set} {int(group_end)} {tag:04x} {pass_cycles:04x}")
            events.append(f"{int(group_end)} {tag:04x} {pass_cycles:04x}")
            tag += 1

        drain.extend(model.drain_beats_of_group(partials))

    return items, drain, events


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--groups", type=int, default=24)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "cases", "partial"))
    args = parser.parse_args()

    items, drain, events = build(args.seed, args.groups)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stream.txt"), "w") as out:
        out.write("\n".join(items) + "\n")
    with open(os.path.join(args.out, "drain.hex"), "w") as out:
        out.write("\n".join(f"{beat:032x}" for beat in drain) + "\n")
    with open(os.path.join(args.out, "events.txt"), "w") as out:
        out.write("\n".join(events) + "\n")
    with open(os.path.join(args.out, "info.txt"), "w") as out:
        out.write(f"items {len(items)}\nbeats {len(drain)}\nevents {len(events)}\n")


if __name__ == "__main__":
    main()
