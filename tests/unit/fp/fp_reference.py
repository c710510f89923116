"""Bit-exact reference for the FP8 products and FP32 adds of the MAC array."""

import numpy as np

CANONICAL_NAN = 0x7FC00000


def flush(bits):
    """Subnormal inputs are taken as zero of the same sign."""
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    return bits


def fp32_add(a, b):
    a = flush(a)
    b = flush(b)
    x = np.array([a], dtype=np.uint32).view(np.float32)
    y = np.array([b], dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        total = x + y
    bits = int(total.view(np.uint32)[0])
    if np.isnan(total[0]):
        return CANONICAL_NAN
    return flush(bits)


def fp32_add_array(a, b):
    """Vector form of fp32_add over uint32 arrays."""
    a = np.asarray(a, dtype=np.uint32)
    b = np.asarray(b, dtype=np.uint32)
    a = np.where((a >> 23) & 0xFF == 0, a & 0x80000000, a).astype(np.uint32)
    b = np.where((b >> 23) & 0xFF == 0, b & 0x80000000, b).astype(np.uint32)
    with np.errstate(all="ignore"):
        total = a.view(np.float32) + b.view(np.float32)
    bits = total.view(np.uint32)
    bits = np.where((bits >> 23) & 0xFF == 0, bits & 0x80000000, bits)
    bits = np.where(np.isnan(total), CANONICAL_NAN, bits)
    return bits.astype(np.uint32)


def e4m3_value(code):
    """Value of an E4M3 code as a Python float, None for NaN."""
    sign = -1.0 if code & 0x80 else 1.0
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0xF and mantissa == 0x7:
        return None
    if exponent == 0:
        return sign * mantissa / 8.0 * 2.0 ** -6
    return sign * (1.0 + mantissa / 8.0) * 2.0 ** (exponent - 7)


def e5m2_value(code):
    """Value of an E5M2 code as a Python float (infinity included), None for NaN."""
    sign = -1.0 if code & 0x80 else 1.0
    exponent = (code >> 2) & 0x1F
    mantissa = code & 0x3
    if exponent == 0x1F:
        return None if mantissa else sign * float("inf")
    if exponent == 0:
        return sign * mantissa / 4.0 * 2.0 ** -14
    return sign * (1.0 + mantissa / 4.0) * 2.0 ** (exponent - 15)


def fp8_multiply(feature, gradient):
    """Exact FP32 product of an E4M3 feature and an E5M2 gradient."""
    x = e4m3_value(feature)
    g = e5m2_value(gradient)
    sign = ((feature ^ gradient) >> 7) & 1
    if x is None or g is None:
        return CANONICAL_NAN
    if np.isinf(g):
        if x == 0.0:
            return CANONICAL_NAN
        return (sign << 31) | 0x7F800000
    if x == 0.0 or g == 0.0:
        return sign << 31
    product = np.float32(x * g)
    assert float(product) == x * g
    return int(np.array([product], dtype=np.float32).view(np.uint32)[0])
