"""GF(256) with the primitive polynomial x^8+x^4+x^3+x^2+1 and alpha = 2."""

POLY = 0x11D

EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= POLY
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    # The inverse of 0 is taken as 0, as in the decoder's inversion table.
    if a == 0:
        return 0
    return EXP[255 - LOG[a]]


def alpha(power):
    return EXP[power % 255]


def poly_eval(poly, x):
    """Evaluate a polynomial given lowest coefficient first."""
    result = 0
    for coefficient in reversed(poly):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai:
            for j, bj in enumerate(b):
                product[i + j] ^= mul(ai, bj)
    return product


def poly_degree(poly):
    for power in range(len(poly) - 1, -1, -1):
        if poly[power]:
            return power
    return -1
