"""Reed-Solomon code over GF(256) with generator roots alpha^0 .. alpha^(R-1).

A codeword is a list of N bytes, the first byte being the coefficient of x^(N-1)
and the last R bytes the check bytes. Byte b of a codeword is position N-1-b.
"""

from .gf import alpha, inv, mul, poly_degree, poly_eval, poly_mul

STATUS_FAIL = 0x80


def generator(check_bytes):
    poly = [1]
    for power in range(check_bytes):
        poly = poly_mul(poly, [alpha(power), 1])
    return poly


def encode(data, check_bytes):
    taps = generator(check_bytes)[::-1][1:]
    remainder = [0] * check_bytes
    for byte in data:
        feedback = byte ^ (remainder[0] if check_bytes else 0)
        remainder = remainder[1:] + [0]
        for i, tap in enumerate(taps):
            remainder[i] ^= mul(feedback, tap)
    return list(data) + remainder[:check_bytes]


def syndromes(codeword, check_bytes):
    result = []
    for power in range(check_bytes):
        root = alpha(power)
        value = 0
        for byte in codeword:
            value = mul(value, root) ^ byte
        result.append(value)
    return result


def berlekamp_massey(syndrome):
    """Massey's algorithm. Returns Lambda (lowest coefficient first, trimmed) and L."""
    lam = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for r, value in enumerate(syndrome):
        discrepancy = value
        for i in range(1, min(length, len(lam) - 1) + 1):
            discrepancy ^= mul(lam[i], syndrome[r - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = mul(discrepancy, inv(previous_discrepancy))
        updated = lam + [0] * max(0, len(previous) + shift - len(lam))
        for i, coefficient in enumerate(previous):
            updated[i + shift] ^= mul(scale, coefficient)
        if 2 * length <= r:
            previous = lam
            previous_discrepancy = discrepancy
            length = r + 1 - length
            shift = 1
        else:
            shift += 1
        lam = updated
    return lam[:poly_degree(lam) + 1], length


def ribm(syndrome, elements=25):
    """Reformulated inversionless BM laid out as in the partition's array.

    The unit term starts at element 8+R, so after R iterations elements 8..24
    hold Lambda and elements 0..7 the high-order evaluator Omega_h, both scaled
    by the same nonzero constant. Elements above 8+deg are exact zeros. Each
    iteration leaves k = r - 2L, so the register length L is (R - k) / 2.
    """
    delta = list(syndrome) + [0] * (elements - len(syndrome))
    delta[8 + len(syndrome)] = 1
    theta = delta[:]
    gamma = 1
    k = 0
    for _ in range(len(syndrome)):
        head = delta[0]
        shifted = delta[1:] + [0]
        delta = [mul(gamma, shifted[i]) ^ mul(head, theta[i]) for i in range(elements)]
        if head != 0 and k >= 0:
            theta = shifted
            gamma = head
            k = -k - 1
        else:
            k += 1
    return delta[8:], delta[:8], (len(syndrome) - k) // 2


def odd_part(poly, x):
    return poly_eval([c if i % 2 else 0 for i, c in enumerate(poly)], x)


def decode(codeword, check_bytes):
    """Decode one codeword. Returns (corrected data bytes, status byte)."""
    n = len(codeword)
    data_bytes = n - check_bytes
    if check_bytes == 0:
        return list(codeword), 0
    syndrome = syndromes(codeword, check_bytes)
    if not any(syndrome):
        return list(codeword[:data_bytes]), 0

    lam, length = berlekamp_massey(syndrome)
    degree = len(lam) - 1
    if degree > check_bytes // 2:
        return list(codeword[:data_bytes]), STATUS_FAIL
    omega = poly_mul(syndrome, lam)[:check_bytes]

    # Chien search over positions 0..N-1, Forney at data positions only
    corrected = list(codeword)
    roots = 0
    for position in range(n):
        y = alpha(-position)
        if poly_eval(lam, y):
            continue
        roots += 1
        if position >= check_bytes:
            value = mul(poly_eval(omega, y), inv(odd_part(lam, y)))
            corrected[n - 1 - position] ^= value

    # The root count is held to the register length L, not to deg. A Lambda of
    # lower degree than L (S = (a, 0, ..., 0) gives Lambda = 1 with L = 1) is no
    # error locator, and because roots <= deg <= L this one test also fails every
    # L > t and every deg != L. Corrections found so far are still applied.
    status = roots
    if roots != length:
        status |= STATUS_FAIL
    return corrected[:data_bytes], status
