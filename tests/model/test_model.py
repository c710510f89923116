"""Checks of the reference model and of the committed tile cases."""

import filecmp
import os
import random
import struct
import sys
from fractions import Fraction

import numpy as np
import pytest

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import croaker_model as model
import make_cases


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


# Fill parser written from the tile format, independent of the encoder


def parse_fill(beats):
    tiles = []
    position = 0
    while position < len(beats):
        header = beats[position]
        data = beats[position + 1:position + 257]
        mask_beats = beats[position + 257:position + 311]
        position += 311
        features = []
        gradients = []
        for beat in data:
            features.append(beat & 0xFFFFFFFF)
            features.append((beat >> 32) & 0xFFFFFFFF)
            gradients.append((beat >> 64) & 0xFFFFFFFF)
        masks = [mask_beats[2 * k] | (mask_beats[2 * k + 1] << 128) for k in range(27)]
        pairs = sum(bin(mask).count("1") for mask in masks)
        words_needed = (pairs + 3) // 4
        kmap_beats = (words_needed + 2) // 3
        words = []
        for beat in beats[position:position + kmap_beats]:
            for slot in range(3):
                words.append((beat >> (39 * slot)) & ((1 << 39) - 1))
        position += kmap_beats
        indices = [(words[q // 4] >> (9 * (q % 4))) & 0x1FF for q in range(pairs)]
        kmap = []
        for mask in masks:
            count = bin(mask).count("1")
            kmap.append(indices[:count])
            indices = indices[count:]
        tiles.append({
            "group_end": bool(header & 1),
            "tag": (header >> 16) & 0xFFFF,
            "features": features,
            "gradients": gradients,
            "masks": masks,
            "kmap": kmap,
        })
    return tiles


# FP8 decode


def test_e4m3_values():
    value = lambda code: model.fp8_value(code, model.decode_e4m3)
    assert value(0x38) == 1.0
    assert value(0x7E) == 448.0
    assert value(0xFE) == -448.0
    assert value(0x01) == 2.0 ** -9
    assert value(0x07) == 7 * 2.0 ** -9
    assert value(0x08) == 2.0 ** -6
    assert value(0x78) == 256.0
    assert struct.pack("<d", value(0x80)) == struct.pack("<d", -0.0)
    assert np.isnan(value(0x7F)) and np.isnan(value(0xFF))
    assert sum(np.isnan(value(code)) for code in range(256)) == 2
    assert not any(np.isinf(value(code)) for code in range(256))


def test_e5m2_values():
    value = lambda code: model.fp8_value(code, model.decode_e5m2)
    assert value(0x3C) == 1.0
    assert value(0x7B) == 57344.0
    assert value(0x01) == 2.0 ** -16
    assert value(0x04) == 2.0 ** -14
    assert value(0x7C) == float("inf")
    assert value(0xFC) == float("-inf")
    assert all(np.isnan(value(code)) for code in (0x7D, 0x7E, 0x7F, 0xFD, 0xFE, 0xFF))
    assert sum(np.isnan(value(code)) for code in range(256)) == 6


def format_value(code, exponent_bits, mantissa_bits, bias):
    """Value of an FP8 code from its field definition, None for codes that are not finite."""
    sign = -1 if code & 0x80 else 1
    exponent = (code >> mantissa_bits) & ((1 << exponent_bits) - 1)
    mantissa = code & ((1 << mantissa_bits) - 1)
    if exponent == 0:
        return sign * Fraction(mantissa, 1 << mantissa_bits) * Fraction(2) ** (1 - bias)
    return sign * (1 + Fraction(mantissa, 1 << mantissa_bits)) * Fraction(2) ** (exponent - bias)


def decoded_value(field):
    value = Fraction(field[2]) * Fraction(2) ** field[3]
    return -value if field[1] else value


def test_e4m3_table():
    finite = 0
    for code in range(256):
        field = model.decode_e4m3(code)
        assert field[1] == code >> 7
        if code & 0x7F == 0x7F:
            assert field[0] == "nan"
            continue
        assert field[0] == "num"
        assert decoded_value(field) == format_value(code, 4, 3, 7), hex(code)
        finite += 1
    assert finite == 254


def test_e5m2_table():
    finite = 0
    for code in range(256):
        field = model.decode_e5m2(code)
        assert field[1] == code >> 7
        if code & 0x7C == 0x7C:
            assert field[0] == ("inf" if code & 0x3 == 0 else "nan")
            continue
        assert field[0] == "num"
        assert decoded_value(field) == format_value(code, 5, 2, 15), hex(code)
        finite += 1
    assert finite == 248


# Products


def test_every_product_is_exact():
    table = model.product_table()
    for x in range(256):
        for g in range(256):
            exact = model.fp8_value(x, model.decode_e4m3) * model.fp8_value(g, model.decode_e5m2)
            if np.isnan(exact):
                expected = model.FP32_NAN
            else:
                expected = float_bits(exact)
                assert model.fp32_to_float(expected) == exact
            assert table[x * 256 + g] == expected, (hex(x), hex(g))


def test_product_special_rules():
    assert model.fp8_product(0x00, 0x7C) == model.FP32_NAN
    assert model.fp8_product(0x80, 0xFC) == model.FP32_NAN
    assert model.fp8_product(0xB8, 0x7C) == model.FP32_NEG_INF
    assert model.fp8_product(0x01, 0x01) == float_bits(2.0 ** -25)
    assert model.fp8_product(0x7E, 0x7B) == float_bits(448.0 * 57344.0)
    assert model.fp8_product(0x80, 0x3C) == 0x80000000
    assert model.fp8_product(0x7F, 0x00) == model.FP32_NAN


# FP32 add


def random_normal(rng, exponent_near=None):
    if exponent_near is None:
        exponent = rng.randint(1, 254)
    else:
        exponent = min(254, max(1, exponent_near + rng.randint(-30, 30)))
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def flush_array(bits):
    bits = np.asarray(bits, dtype=np.uint32)
    return np.where((bits >> 23) & 0xFF == 0, bits & 0x80000000, bits).astype(np.uint32)


def test_add_matches_numpy():
    rng = random.Random(7)
    specials = [0, 0x80000000, model.FP32_POS_INF, model.FP32_NEG_INF, 0x7F800001,
                0xFFC00123, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000,
                0x00000001, 0x807FFFFF, 0x00400000]
    operands = []
    for _ in range(50000):
        a = random_normal(rng)
        b = random_normal(rng, (a >> 23) & 0xFF)
        if rng.random() < 0.1:
            b = a ^ 0x80000000 if rng.random() < 0.5 else b
        if rng.random() < 0.05:
            b = rng.choice(specials)
        if rng.random() < 0.02:
            a = (rng.getrandbits(1) << 31) | rng.getrandbits(23)
        operands.append((a, b))

    # Subnormal inputs and results are zeros of the same sign
    a_values = flush_array([a for a, _ in operands]).view(np.float32)
    b_values = flush_array([b for _, b in operands]).view(np.float32)
    with np.errstate(all="ignore"):
        totals = a_values + b_values
    expected = flush_array(totals.view(np.uint32))
    expected = np.where(np.isnan(totals), model.FP32_NAN, expected).tolist()

    underflows = 0
    for (a, b), total, raw in zip(operands, expected, totals.view(np.uint32).tolist()):
        assert model.fp32_add(a, b) == total, (hex(a), hex(b))
        if (raw >> 23) & 0xFF == 0 and raw & 0x7FFFFF:
            underflows += 1
    assert underflows > 0


def test_add_rules_of_the_specification():
    one = float_bits(1.0)
    assert model.fp32_add(model.FP32_POS_INF, model.FP32_NEG_INF) == model.FP32_NAN
    assert model.fp32_add(model.FP32_POS_INF, model.FP32_POS_INF) == model.FP32_POS_INF
    assert model.fp32_add(model.FP32_NEG_INF, one) == model.FP32_NEG_INF
    assert model.fp32_add(0xFFC00001, one) == model.FP32_NAN
    assert model.fp32_add(one, one ^ model.FP32_SIGN) == 0
    assert model.fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert model.fp32_add(0x80000000, 0) == 0
    assert model.fp32_add(0x7F7FFFFF, 0x7F7FFFFF) == model.FP32_POS_INF
    assert model.fp32_add(0x00000001, one) == one
    assert model.fp32_add(0x00400000, 0x00400000) == 0
    assert model.fp32_add(float_bits(2.0 ** 24), one) == float_bits(2.0 ** 24)
    assert model.fp32_add(float_bits(2.0 ** 24), float_bits(3.0)) == float_bits(2.0 ** 24 + 4)


# Arithmetic order


def order_tile(products):
    """One offset whose pairs give the listed (feature code, gradient code) in channel 0."""
    tile = make_cases.new_tile(0x0ABC, True)
    voxels = list(range(len(products)))
    for rank, (feature, gradient) in enumerate(products):
        tile["features"][rank] = feature
        tile["gradients"][rank] = gradient
    make_cases.set_pairs(tile, 5, [(voxel, voxel) for voxel in voxels])
    return tile


def test_interleaved_sums():
    # 2^23 then three times 0.5: a single running sum gives 2^23, A and B give 2^23 + 1
    big = (0x78, 0x78)
    half = (0x38, 0x38)
    tile = order_tile([big, half, half, half])
    sums = model.tile_sums(tile)
    assert list(sums) == [5]
    assert sums[5][0] == float_bits(2.0 ** 23 + 1)
    assert sums[5][1:] == [0] * 15


def test_rank_parity():
    # 2^23, 0.5, 0.5, 1.5: A = 2^23 + 0.5 rounds to 2^23 and B = 2, so S = 2^23 + 2.
    # Pairing rank 3 with rank 0 instead would give 2^23 + 3
    tile = order_tile([(0x78, 0x78), (0x38, 0x38), (0x38, 0x38), (0x38, 0x3E)])
    assert model.tile_sums(tile)[5][0] == float_bits(2.0 ** 23 + 2)


def test_negative_zero_start_and_single_pair():
    negative_zero = (0x80, 0x3C)
    tile = order_tile([negative_zero])
    assert model.tile_sums(tile)[5][0] == 0
    tile = order_tile([negative_zero, negative_zero])
    assert model.tile_sums(tile)[5][0] == 0
    tile = order_tile([(0x38, 0xBC)])
    assert model.tile_sums(tile)[5][0] == float_bits(-1.0)


def test_group_partials_in_tile_order():
    first = order_tile([(0x78, 0x78)])
    first["group_end"] = False
    second = order_tile([(0x38, 0x38)])
    third = order_tile([(0x38, 0x38)])
    beats = model.expected_drain([first, second, third])
    assert len(beats) == 2 * 108
    assert beats[5 * 4] & 0xFFFFFFFF == float_bits(2.0 ** 23)
    assert beats[108 + 5 * 4] & 0xFFFFFFFF == float_bits(0.5)
    assert all(beat == 0 for index, beat in enumerate(beats[:108]) if index // 4 != 5)


def test_tile_sum_added_as_one():
    # 2^23, then a tile of two products 0.5: the tile's S is 1, so the partial is
    # 2^23 + 1, where adding each product would round to 2^23 twice
    first = order_tile([(0x78, 0x78)])
    first["group_end"] = False
    second = order_tile([(0x38, 0x38), (0x38, 0x38)])
    beats = model.expected_drain([first, second])
    assert beats[5 * 4] & 0xFFFFFFFF == float_bits(2.0 ** 23 + 1)


def exact_drain(tiles):
    """Drain from exact rational sums, for values whose sums are exact in FP32."""
    beats = []
    for group in model.split_groups(tiles):
        totals = [[Fraction(0)] * 16 for _ in range(27)]
        for tile in group:
            for k in range(27):
                voxels = [j for j in range(256) if (tile["masks"][k] >> j) & 1]
                for voxel, halo in zip(voxels, tile["kmap"][k]):
                    for i in range(4):
                        x = (tile["features"][halo] >> (8 * i)) & 0xFF
                        for o in range(4):
                            g = (tile["gradients"][voxel] >> (8 * o)) & 0xFF
                            value = (model.fp8_value(x, model.decode_e4m3)
                                     * model.fp8_value(g, model.decode_e5m2))
                            totals[k][4 * i + o] += Fraction(value)
        for k in range(27):
            word = 0
            for cell in range(16):
                word |= float_bits(float(totals[k][cell]) + 0.0) << (32 * cell)
            beats.extend((word >> (128 * quarter)) & model.BEAT_MASK for quarter in range(4))
    return beats


def test_fill_and_drain_against_exact_sums():
    rng = random.Random(11)
    feature_codes = [0x00, 0x80, 0x30, 0xB0, 0x38, 0xB8, 0x3C, 0x40, 0xC0]
    gradient_codes = [0x00, 0x80, 0x34, 0xB8, 0x38, 0x3C, 0xBC, 0x40]
    tiles = []
    for index, pairs in enumerate([700, 0, 1, 3000, 27, 6912]):
        tile = make_cases.new_tile(index, index in (2, 5))
        tile["features"] = [make_cases.pack_word([rng.choice(feature_codes) for _ in range(4)])
                            for _ in range(512)]
        tile["gradients"] = [make_cases.pack_word([rng.choice(gradient_codes) for _ in range(4)])
                             for _ in range(256)]
        make_cases.set_populations(rng, tile, make_cases.spread_pairs(rng, pairs))
        tiles.append(tile)

    beats = []
    for tile in tiles:
        beats.extend(model.fill_beats(tile, rng.getrandbits))
    parsed = parse_fill(beats)
    assert len(parsed) == len(tiles)
    for original, copy in zip(tiles, parsed):
        assert copy == original
    assert model.expected_drain(parsed) == exact_drain(tiles)


# Tile layout


@pytest.mark.parametrize("pairs, beats", [(0, 311), (1, 312), (12, 312), (13, 313), (6912, 887)])
def test_fill_beat_count(pairs, beats):
    rng = random.Random(pairs)
    tile = make_cases.new_tile(0x1234, False)
    make_cases.set_populations(rng, tile, make_cases.spread_pairs(rng, pairs))
    fill = model.fill_beats(tile)
    assert len(fill) == beats
    assert fill[0] == 0x12340000
    assert model.tile_fill_cycles(tile) == 311 + (pairs + 3) // 4


def test_population_order_ties():
    tile = make_cases.new_tile(0, True)
    rng = random.Random(3)
    make_cases.fixed_populations(rng, tile, {4: 2, 9: 1, 2: 2, 20: 1})
    assert model.population_order(tile) == [9, 20, 2, 4]


# Committed cases


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_committed_case_is_current(name, tmp_path):
    make_cases.write_case(name, str(tmp_path))
    committed = os.path.join(REPOSITORY, "tests", "cases", name)
    for filename in ("fill.hex", "drain.hex", "tiles.hex", "info.txt"):
        assert filecmp.cmp(os.path.join(committed, filename),
                           os.path.join(str(tmp_path), filename), shallow=False), filename


@pytest.mark.parametrize("name", list(make_cases.CASES))
def test_case_files_agree(name):
    folder = os.path.join(REPOSITORY, "tests", "cases", name)
    fill = read_hex(os.path.join(folder, "fill.hex"))
    drain = read_hex(os.path.join(folder, "drain.hex"))
    lines = read_hex(os.path.join(folder, "tiles.hex"))
    tiles = parse_fill(fill)
    assert len(lines) == len(tiles)
    for line, tile in zip(lines, tiles):
        pairs = line >> 48
        assert pairs == model.tile_pair_count(tile)
        assert (line >> 32) & 0xFFFF == 311 + (pairs + 3) // 4
        assert (line >> 24) & 0xFF == model.tile_nonempty_offsets(tile)
        assert (line >> 16) & 0xFF == int(tile["group_end"])
        assert line & 0xFFFF == tile["tag"]
    assert drain == model.expected_drain(tiles)
    groups = sum(tile["group_end"] for tile in tiles)
    assert len(drain) == 108 * groups

    with open(os.path.join(folder, "info.txt")) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == "// generated by model/make_cases.py"
    totals = dict(line.split() for line in lines if line and not line.startswith(("//", "tile ")))
    assert int(totals["tiles"]) == len(tiles)
    assert int(totals["groups"]) == groups
    assert int(totals["pairs"]) == sum(model.tile_pair_count(tile) for tile in tiles)
    assert int(totals["fill_beats"]) == len(fill)
    assert int(totals["drain_words"]) == 27 * groups
    assert int(totals["drain_beats"]) == len(drain)
    rows = [line.split()[1:] for line in lines if line.startswith("tile ")]
    assert len(rows) == len(tiles)
    for index, (row, tile) in enumerate(zip(rows, tiles)):
        pairs = model.tile_pair_count(tile)
        words = (pairs + 3) // 4
        assert int(row[0]) == index
        assert int(row[1], 16) == tile["tag"]
        assert int(row[2]) == int(tile["group_end"])
        assert [int(field) for field in row[3:]] == [
            pairs, words, 311 + words, model.tile_nonempty_offsets(tile)]


def last_products(tile, offset):
    table = model.product_table()
    _, voxel, halo = model.tile_pairs(tile, offset)[-1]
    products = set()
    for cell in range(16):
        x = (tile["features"][halo] >> (8 * (cell // 4))) & 0xFF
        g = (tile["gradients"][voxel] >> (8 * (cell % 4))) & 0xFF
        products.add(table[x * 256 + g])
    return products


def test_review_case_covers_its_hazards():
    tiles, _, _ = make_cases.build_case("review")
    orders = [model.population_order(tile) for tile in tiles]
    ends = [tile["group_end"] for tile in tiles]
    pairs = [model.tile_pair_count(tile) for tile in tiles]
    assert ends == [False, False, True, False, False, False, True, True, True, True]

    # Same offset last, then first of the next tile, also across a group end
    assert orders[0][-1] == orders[1][0]
    assert orders[2][-1] == orders[3][0]
    assert orders[3][-1] == orders[4][0]

    # Second offset of the next tile after a one-pair first offset
    assert orders[1][-1] == orders[2][1]
    assert bin(tiles[2]["masks"][orders[2][0]]).count("1") == 1

    # With the fill always valid, tile t+1 is full before tile t ends, so the switch
    # between them is the shortest one
    for t in range(4):
        assert model.tile_fill_cycles(tiles[t + 1]) <= pairs[t]

    # Empty tile mid-group, empty group-end tile, group ends back to back
    assert pairs[5] == 0 and not ends[5]
    assert pairs[6] == 0 and ends[6]
    assert pairs[9] == 0

    # One- and two-pair offsets back to back, last products of both zero signs
    # and of other values in each of the two runs
    first = tiles[0]
    counts = [bin(first["masks"][k]).count("1") for k in orders[0]]
    assert counts[:8] == [1] * 4 + [2] * 4 and counts[8] > 2
    for run in (orders[0][:4], orders[0][4:8]):
        products = set().union(*(last_products(first, k) for k in run))
        assert 0 in products and 0x80000000 in products
        assert products - {0, 0x80000000}


def test_special_case_covers_special_values():
    tiles, _, drain = make_cases.build_case("special")
    table = model.product_table()
    seen = set()
    for tile in tiles:
        for k in range(27):
            for _, voxel, halo in model.tile_pairs(tile, k):
                for cell in range(16):
                    x = (tile["features"][halo] >> (8 * (cell // 4))) & 0xFF
                    g = (tile["gradients"][voxel] >> (8 * (cell % 4))) & 0xFF
                    seen.add(("x", x))
                    seen.add(("g", g))
                    if g & 0x7F == 0x7C and x & 0x7F == 0:
                        seen.add("infinity times zero")
                    if table[x * 256 + g] == float_bits(2.0 ** -25):
                        seen.add("smallest product")
    for code in (0x7F, 0xFF, 0x7E, 0xFE, 0x00, 0x80, 0x01, 0x07):
        assert ("x", code) in seen
    for code in (0x7C, 0xFC, 0x7D, 0x7E, 0x7F, 0x7B, 0x00, 0x80, 0x01, 0x03):
        assert ("g", code) in seen
    assert "infinity times zero" in seen
    assert "smallest product" in seen

    words = [(beat >> (32 * lane)) & 0xFFFFFFFF for beat in drain for lane in range(4)]
    for value in (model.FP32_NAN, model.FP32_POS_INF, model.FP32_NEG_INF, 0):
        assert value in words

    # Infinities of opposite sign from two tiles of one group
    first = model.tile_sums(tiles[0])
    second = model.tile_sums(tiles[1])
    crossing = [
        (k, cell) for k in first if k in second for cell in range(16)
        if {first[k][cell], second[k][cell]} == {model.FP32_POS_INF, model.FP32_NEG_INF}
    ]
    assert crossing


def test_short_case():
    tiles, _, drain = make_cases.build_case("short")
    assert [tile["group_end"] for tile in tiles] == [False, True]
    assert all(0 < model.tile_pair_count(tile) < 64 for tile in tiles)
    assert len(drain) == 108


def test_workload_size():
    tiles, fill, drain = make_cases.build_case("workload")
    pairs = [model.tile_pair_count(tile) for tile in tiles]
    assert 24000 <= sum(pairs) <= 26000
    assert max(pairs) == 6912 and min(pairs) < 311
    assert sum(tile["group_end"] for tile in tiles) == 3
