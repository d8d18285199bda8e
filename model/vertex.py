# Vertex stage arithmetic

import struct

GUARD_BAND = 8
X_LIMIT = 1 << 23
Z_LIMIT = 1 << 24

LEFT, RIGHT, BOTTOM, TOP, NEAR, FAR = (1 << bit for bit in range(6))


class VertexError(ValueError):
    pass


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def real_value(bits):
    sign, exponent, fraction = fields(bits)
    if exponent == 255:
        raise VertexError("infinity or NaN 0x%08x" % bits)

    # Read denormals as zero
    if exponent == 0:
        return 0.0
    return bits_float(bits)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def split(data):
    return [(data >> (32 * lane)) & 0xFFFFFFFF for lane in range(4)]


def outcode(data):
    x, y, z, w = (real_value(bits) for bits in split(data))
    limit = GUARD_BAND * w
    code = 0
    if x < -limit:
        code |= LEFT
    if x > limit:
        code |= RIGHT
    if y < -limit:
        code |= BOTTOM
    if y > limit:
        code |= TOP
    if z < 0 or w <= 0:
        code |= NEAR
    if z > w:
        code |= FAR
    return code


def reciprocal(w_bits):
    sign, exponent, fraction = fields(w_bits)
    significand = (1 << 23) + fraction
    index = fraction >> 16

    # Refine the table seed twice
    seed = (1 << 24) // (257 + 2 * index)
    error = (1 << 40) - significand * seed
    first = (seed * (error >> 15)) >> 16
    error = (1 << 48) - significand * first
    second = (first * (error >> 23)) >> 24

    mantissa = min(max(second, 1 << 23), (1 << 24) - 1)
    return mantissa, 253 - exponent


def shift_right(value, amount):
    if amount < 0:
        return value << -amount
    return value >> amount


def scaled_quotient(bits, mantissa, w_exponent):
    sign, exponent, fraction = fields(bits)
    if exponent == 0:
        return 0, sign
    product = ((1 << 23) + fraction) * mantissa
    return shift_right(product, w_exponent + 23 - exponent), sign


def screen_record(data, state):
    x_bits, y_bits, z_bits, w_bits = split(data)
    mantissa, rate_exponent = reciprocal(w_bits)
    w_exponent = fields(w_bits)[1]

    # Divide, scale and clamp x and y
    position = []
    for bits, scale, offset in ((x_bits, state["SCALE_X"], state["OFFSET_X"]),
                                (y_bits, state["SCALE_Y"], state["OFFSET_Y"])):
        quotient, sign = scaled_quotient(bits, mantissa, w_exponent)
        if sign:
            quotient = -quotient
        value = (quotient * scale + (offset << 24)) >> 32
        position.append(min(max(value, -X_LIMIT), X_LIMIT - 1))

    # Divide and scale z, sign ignored
    quotient, sign = scaled_quotient(z_bits, mantissa, w_exponent)
    depth = (quotient * state["SCALE_Z"] + (state["OFFSET_Z"] << 24)) >> 16
    depth = min(max(depth, 0), Z_LIMIT - 1)

    if rate_exponent >= 1:
        rate = ((rate_exponent & 0xFF) << 16) | ((mantissa >> 7) & 0xFFFF)
    else:
        rate = 0

    return pack_record(position[0], position[1], depth, rate)


def pack_record(x, y, depth, rate):
    return ((x & 0xFFFFFF) | (y & 0xFFFFFF) << 24
            | (depth & 0xFFFFFF) << 48 | (rate & 0xFFFFFF) << 72)


def record_position(record):
    return signed(record, 24), signed(record >> 24, 24)


def vertex_data(x, y, z, w):
    return (float_bits(x) | float_bits(y) << 32
            | float_bits(z) << 64 | float_bits(w) << 96)
