"""Bit-exact reference model of Croaker-WGE: tile encoding, arithmetic and drain.

A tile is a dict with the keys group_end, tag, features (512 words of four E4M3
bytes), gradients (256 words of four E5M2 bytes), masks (27 ints of 256 bits) and
kmap (27 lists, the halo index of every set mask bit in voxel order). The sums
follow the arithmetic order of the interface specification, so no scheduler is
needed: population order changes when an offset is issued, never its result.
"""

import struct

OFFSETS = 27
VOXELS = 256
HALO = 512
CELLS = 16

FP32_NAN = 0x7FC00000
FP32_POS_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000
FP32_SIGN = 0x80000000

BEAT_MASK = (1 << 128) - 1
FILL_FIXED_BEATS = 1 + VOXELS + 2 * OFFSETS
DRAIN_BEATS_PER_GROUP = OFFSETS * 4


# FP8 decode


def decode_e4m3(code):
    """Return ("nan", sign) or ("num", sign, mantissa, exponent) for value m * 2^e."""
    sign = (code >> 7) & 1
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0xF and mantissa == 0x7:
        return ("nan", sign)
    if exponent == 0:
        return ("num", sign, mantissa, -9)
    return ("num", sign, 8 + mantissa, exponent - 10)


def decode_e5m2(code):
    """Return ("nan", sign), ("inf", sign) or ("num", sign, mantissa, exponent)."""
    sign = (code >> 7) & 1
    exponent = (code >> 2) & 0x1F
    mantissa = code & 0x3
    if exponent == 0x1F:
        return ("inf", sign) if mantissa == 0 else ("nan", sign)
    if exponent == 0:
        return ("num", sign, mantissa, -16)
    return ("num", sign, 4 + mantissa, exponent - 17)


def fp8_value(code, decode):
    """Python float of an FP8 code, for generators and checks."""
    field = decode(code)
    if field[0] == "nan":
        return float("nan")
    if field[0] == "inf":
        return float("-inf") if field[1] else float("inf")
    sign, mantissa, exponent = field[1], field[2], field[3]
    value = mantissa * 2.0 ** exponent
    return -value if sign else value


# FP32 helpers


def fp32_pack_exact(sign, mantissa, exponent):
    """FP32 bits of (-1)^sign * mantissa * 2^exponent, which must be exact and normal."""
    if mantissa == 0:
        return sign << 31
    width = mantissa.bit_length()
    assert width <= 24
    biased = exponent + width - 1 + 127
    assert 1 <= biased <= 254
    fraction = (mantissa << (24 - width)) & 0x7FFFFF
    return (sign << 31) | (biased << 23) | fraction


def fp32_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


# Product


def fp8_product(feature_code, gradient_code):
    """Exact FP32 product of an E4M3 feature and an E5M2 gradient."""
    x = decode_e4m3(feature_code)
    g = decode_e5m2(gradient_code)
    if x[0] == "nan" or g[0] == "nan":
        return FP32_NAN
    sign = x[1] ^ g[1]
    if g[0] == "inf":
        if x[2] == 0:
            return FP32_NAN
        return (sign << 31) | 0x7F800000
    return fp32_pack_exact(sign, x[2] * g[2], x[3] + g[3])


_PRODUCT_TABLE = None


def product_table():
    """All 65,536 products, indexed [feature_code * 256 + gradient_code]."""
    global _PRODUCT_TABLE
    if _PRODUCT_TABLE is None:
        _PRODUCT_TABLE = [fp8_product(x, g) for x in range(256) for g in range(256)]
    return _PRODUCT_TABLE


# FP32 add


def fp32_add(a, b):
    """FP32 add, round to nearest even, subnormals flushed, canonical NaN."""
    exponent_a = (a >> 23) & 0xFF
    exponent_b = (b >> 23) & 0xFF
    sign_a = a >> 31
    sign_b = b >> 31

    # NaN and infinity
    if is_nan(a) or is_nan(b):
        return FP32_NAN
    if exponent_a == 0xFF and exponent_b == 0xFF:
        return a if sign_a == sign_b else FP32_NAN
    if exponent_a == 0xFF:
        return a
    if exponent_b == 0xFF:
        return b

    # Subnormal inputs are zeros of the same sign
    if exponent_a == 0:
        a &= FP32_SIGN
    if exponent_b == 0:
        b &= FP32_SIGN
    if (a & 0x7FFFFFFF) == 0 and (b & 0x7FFFFFFF) == 0:
        return (sign_a & sign_b) << 31
    if (a & 0x7FFFFFFF) == 0:
        return b
    if (b & 0x7FFFFFFF) == 0:
        return a

    # Exact sum on integers, both scaled to the smaller exponent
    mantissa_a = (1 << 23) | (a & 0x7FFFFF)
    mantissa_b = (1 << 23) | (b & 0x7FFFFF)
    base = min(exponent_a, exponent_b)
    value_a = mantissa_a << (exponent_a - base)
    value_b = mantissa_b << (exponent_b - base)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total

    # Round to 24 significant bits
    width = magnitude.bit_length()
    shift = width - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift
    biased = base + shift

    if biased >= 0xFF:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# Sums


def popcount(value):
    return bin(value).count("1")


def mask_voxels(mask):
    """Set bits of a 256-bit mask in ascending voxel order."""
    return [j for j in range(VOXELS) if (mask >> j) & 1]


def tile_pairs(tile, offset):
    """(rank, output voxel, halo index) of every pair of one offset, in issue order."""
    voxels = mask_voxels(tile["masks"][offset])
    indices = tile["kmap"][offset]
    assert len(indices) == len(voxels)
    return [(rank, voxels[rank], indices[rank]) for rank in range(len(voxels))]


def cell_products(tile, offset, cell):
    """Products of cell 4i+o for one offset by rank, -0 replaced by +0."""
    table = product_table()
    shift_feature = 8 * (cell // 4)
    shift_gradient = 8 * (cell % 4)
    products = []
    for _, voxel, index in tile_pairs(tile, offset):
        feature = (tile["features"][index] >> shift_feature) & 0xFF
        gradient = (tile["gradients"][voxel] >> shift_gradient) & 0xFF
        product = table[feature * 256 + gradient]
        if product == FP32_SIGN:
            product = 0
        products.append(product)
    return products


def offset_sum(products):
    """S = A + B with A over even ranks and B over odd ranks, in issue order."""
    assert products
    sum_a = products[0]
    sum_b = products[1] if len(products) > 1 else 0
    for rank in range(2, len(products)):
        if rank % 2 == 0:
            sum_a = fp32_add(sum_a, products[rank])
        else:
            sum_b = fp32_add(sum_b, products[rank])
    return fp32_add(sum_a, sum_b)


def tile_sums(tile):
    """{offset: 16 FP32 sums} for every non-empty offset of a tile."""
    sums = {}
    for offset in range(OFFSETS):
        if tile["masks"][offset] == 0:
            continue
        sums[offset] = [offset_sum(cell_products(tile, offset, cell)) for cell in range(CELLS)]
    return sums


def group_partials(tiles):
    """27 x 16 partial sums of one group, tiles added in tile order."""
    partials = [[0] * CELLS for _ in range(OFFSETS)]
    for tile in tiles:
        for offset, sums in tile_sums(tile).items():
            row = partials[offset]
            for cell in range(CELLS):
                row[cell] = fp32_add(row[cell], sums[cell])
    return partials


def split_groups(tiles):
    """Tiles grouped at every group-end tile. The last tile must end a group."""
    groups = []
    current = []
    for tile in tiles:
        current.append(tile)
        if tile["group_end"]:
            groups.append(current)
            current = []
    assert not current, "the last tile must close its group"
    return groups


# Tile description


def tile_pair_count(tile):
    return sum(popcount(mask) for mask in tile["masks"])


def tile_kmap_words(tile):
    return (tile_pair_count(tile) + 3) // 4


def tile_fill_cycles(tile):
    return 311 + tile_kmap_words(tile)


def tile_nonempty_offsets(tile):
    return sum(1 for mask in tile["masks"] if mask)


def population_order(tile):
    """Non-empty offsets by ascending population, ties by offset number."""
    counts = [(popcount(mask), offset) for offset, mask in enumerate(tile["masks"]) if mask]
    return [offset for _, offset in sorted(counts)]


def tile_descriptor(tile):
    """64-bit line of tiles.hex: P, F, non-empty offsets, group end, tag."""
    pairs = tile_pair_count(tile)
    return (
        (pairs << 48)
        | (tile_fill_cycles(tile) << 32)
        | (tile_nonempty_offsets(tile) << 24)
        | (int(tile["group_end"]) << 16)
        | (tile["tag"] & 0xFFFF)
    )


# Fill encoding


def fill_beats(tile, filler=None):
    """Fill beats of one tile. filler(bits) gives the content of ignored bits, else 0."""
    if filler is None:
        filler = lambda bits: 0
    beats = []

    # Header
    header = int(tile["group_end"]) | ((tile["tag"] & 0xFFFF) << 16)
    header |= filler(15) << 1
    header |= filler(96) << 32
    beats.append(header)

    # Features and gradients
    for j in range(VOXELS):
        beat = tile["features"][2 * j]
        beat |= tile["features"][2 * j + 1] << 32
        beat |= tile["gradients"][j] << 64
        beat |= filler(32) << 96
        beats.append(beat)

    # Masks, low half first
    for mask in tile["masks"]:
        beats.append(mask & BEAT_MASK)
        beats.append(mask >> 128)

    # Kernel map, four indices a word and three words a beat
    indices = [index for offset in range(OFFSETS) for index in tile["kmap"][offset]]
    assert all(0 <= index < HALO for index in indices)
    words = []
    for start in range(0, len(indices), 4):
        word = 0
        for lane in range(4):
            if start + lane < len(indices):
                word |= indices[start + lane] << (9 * lane)
            else:
                word |= filler(9) << (9 * lane)
        word |= filler(3) << 36
        words.append(word)
    for start in range(0, len(words), 3):
        beat = 0
        for slot in range(3):
            if start + slot < len(words):
                word = words[start + slot]
            else:
                word = filler(39)
            beat |= word << (39 * slot)
        beat |= filler(11) << 117
        beats.append(beat)

    assert len(beats) == FILL_FIXED_BEATS + (len(words) + 2) // 3
    return beats


# Drain


def drain_beats_of_group(partials):
    """108 beats of one group: offset 0 first, four beats a word, low bits first."""
    beats = []
    for offset in range(OFFSETS):
        word = 0
        for cell in range(CELLS):
            word |= partials[offset][cell] << (32 * cell)
        for quarter in range(4):
            beats.append((word >> (128 * quarter)) & BEAT_MASK)
    return beats


def expected_drain(tiles):
    beats = []
    for group in split_groups(tiles):
        beats.extend(drain_beats_of_group(group_partials(group)))
    return beats
