#!/usr/bin/env python3
"""Vectors for the rs_engine and rs_corrector unit testbenches."""

import argparse
import os
import random

PRIMITIVE = 0x11D
EXP = [0] * 512
LOG = [0] * 256

value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= PRIMITIVE
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inv(a):
    return 0 if a == 0 else EXP[255 - LOG[a]]


def alpha(power):
    return EXP[power % 255]


def evaluate(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = mul(result, x) ^ coefficient
    return result


def encode(data, r):
    generator = [1]
    for i in range(r):
        product = [0] * (len(generator) + 1)
        for j, coefficient in enumerate(generator):
            product[j] ^= mul(coefficient, alpha(i))
            product[j + 1] ^= coefficient
        generator = product
    remainder = list(data) + [0] * r
    for i in range(len(data)):
        feedback = remainder[i]
        if feedback:
            for j in range(r + 1):
                remainder[i + j] ^= mul(feedback, generator[r - j])
    return list(data) + remainder[len(data):]


def syndromes(codeword, r):
    result = []
    for i in range(r):
        s = 0
        for byte in codeword:
            s = mul(s, alpha(i)) ^ byte
        result.append(s)
    return result


def berlekamp_massey(s):
    """Plain BM with inversion, Lambda_0 = 1. Returns Lambda and the register length L."""
    r = len(s)
    lam = [1] + [0] * r
    previous = [1] + [0] * r
    length = 0
    shift = 1
    scale = 1
    for step in range(r):
        d = s[step]
        for i in range(1, length + 1):
            d ^= mul(lam[i], s[step - i])
        if d == 0:
            shift += 1
            continue
        factor = mul(d, inv(scale))
        saved = lam[:]
        for i in range(r + 1 - shift):
            lam[i + shift] ^= mul(factor, previous[i])
        if 2 * length <= step:
            length = step + 1 - length
            previous = saved
            scale = d
            shift = 1
        else:
            shift += 1
    return lam, length


def ribm(s):
    """The RTL array: unit term at 8+R, returns delta_0..delta_24 and L from k."""
    r = len(s)
    delta = [0] * 26
    for i in range(r):
        delta[i] = s[i]
    delta[8 + r] = 1
    theta = delta[:]
    gamma = 1
    k = 0
    for _ in range(r):
        d0 = delta[0]
        following = [0] * 26
        for i in range(25):
            following[i] = mul(gamma, delta[i + 1]) ^ mul(d0, theta[i])
        if d0 != 0 and k >= 0:
            theta = delta[1:26] + [0]
            gamma = d0
            k = -k - 1
        else:
            k += 1
        delta = following
    return delta[:25], (r - k) // 2


def decode(received, n, r):
    """Decoder rules of the specification, from a plain BM."""
    t = r // 2
    s = syndromes(received, r)
    lam, length = berlekamp_massey(s)
    deg = max(i for i, c in enumerate(lam) if c)
    zero = all(v == 0 for v in s)
    fail_deg = deg > t
    omega = [0] * r
    for i, a in enumerate(lam):
        for j, b in enumerate(s):
            if i + j < r:
                omega[i + j] ^= mul(a, b)
    roots = {}
    repeated = False
    if not zero and not fail_deg:
        for position in range(n):
            x = alpha(-position)
            if evaluate(lam, x) == 0:
                odd = 0
                for i in range(1, len(lam), 2):
                    odd ^= mul(lam[i], alpha(-position * i))
                # a repeated root has odd part 0 and gets no correction
                roots[position] = mul(evaluate(omega, x), inv(odd))
                repeated = repeated or odd == 0
    return dict(s=s, lam=lam, deg=deg, length=length, zero=zero, fail_deg=fail_deg,
                roots=roots, repeated=repeated)


def short_lambda(rng, codeword, r):
    """A received word whose Lambda has lower degree than L, for R >= 2."""
    n = len(codeword)
    t = r // 2

    # only S_0 nonzero: Lambda = 1 with L = 1
    if r < 4 or rng.random() < 0.5:
        pattern = [rng.randrange(1, 256)]
        for i in range(1, r):
            product = [0] * (len(pattern) + 1)
            for j, coefficient in enumerate(pattern):
                product[j] ^= mul(coefficient, alpha(i))
                product[j + 1] ^= coefficient
            pattern = product
        shift = rng.randrange(n - r + 1)
        received = codeword[:]
        for j, coefficient in enumerate(pattern):
            received[n - 1 - shift - j] ^= coefficient
        return received

    # 0 < deg < L, about one heavy error pattern in 200 to 800
    while True:
        received = codeword[:]
        for position in rng.sample(range(n), min(n, rng.randint(t + 1, t + 6))):
            received[position] ^= rng.randrange(1, 256)
        lam, length = berlekamp_massey(syndromes(received, r))
        deg = max(i for i, c in enumerate(lam) if c)
        if 0 < deg < length and deg <= t:
            return received


def make_codeword(rng, path, r, n, errors):
    """errors < 0 adds a codeword of the code with -errors roots, so S_0..S_(-errors-1) = 0.

    errors None gives a Lambda of lower degree than L.
    """
    data = [rng.randrange(256) for _ in range(n - r)]
    codeword = encode(data, r)
    received = codeword[:]
    if errors is None:
        received = short_lambda(rng, codeword, r)
    elif errors < 0:
        roots = -errors
        pattern = encode([rng.randrange(256) for _ in range(n - roots)], roots)
        received = [a ^ b for a, b in zip(received, pattern)]
    else:
        for position in rng.sample(range(n), min(errors, n)):
            received[n - 1 - position] ^= rng.randrange(1, 256)
    result = decode(received, n, r)
    delta, length = ribm(result['s'])
    assert length == result['length']
    lam_raw = delta[8:17]
    omega_raw = delta[0:8]
    deg_raw = max([j for j in range(17) if delta[8 + j]] + [0])
    assert deg_raw == result['deg']
    if result['deg'] <= 8:
        scale = inv(lam_raw[0])
        assert [mul(c, scale) for c in lam_raw] == (result['lam'] + [0] * 9)[:9]
    check_roots = sum(1 for p in result['roots'] if p < r)
    roots = len(result['roots'])
    if errors is not None and 0 <= errors <= r // 2:
        assert not result['fail_deg'] and roots == errors
        corrected = received[:]
        for position, value in result['roots'].items():
            corrected[n - 1 - position] ^= value
        assert corrected == codeword
    return dict(path=path, r=r, n=n, received=received, decode=result,
                lam_raw=lam_raw, omega_raw=omega_raw, check_roots=check_roots,
                errors=errors)


def pick_errors(rng, r):
    t = r // 2
    roll = rng.random()
    if r == 0 or roll < 0.1:
        return 0
    if roll < 0.13:
        return None
    if roll < 0.7:
        return rng.randint(1, t)
    if roll < 0.85:
        return rng.randint(t + 1, t + 6)
    return -rng.randint(t, r - 1)


def random_codewords(rng, count, n_min, n_max, r_choices):
    per_path = [[] for _ in range(4)]
    for _ in range(count):
        path = rng.randrange(4)
        r = rng.choice(r_choices)
        n = rng.randint(max(r + 4, n_min), max(r + 4, n_max))
        per_path[path].append(make_codeword(rng, path, r, n, pick_errors(rng, r)))
    return per_path


def pack(fields):
    """fields: list of (value, width), most significant first."""
    word = 0
    for field_value, width in fields:
        assert 0 <= field_value < (1 << width)
        word = (word << width) | field_value
    return word


def poly_word(coefficients):
    word = 0
    for i, c in enumerate(coefficients):
        word |= c << (8 * i)
    return word


def result_word(cw):
    d = cw['decode']
    return pack([(poly_word(cw['lam_raw']), 72), (poly_word(cw['omega_raw']), 64),
                 (cw['path'], 2), (cw['r'], 5), (int(d['zero']), 1), (int(d['fail_deg']), 1),
                 (min(d['length'], 15), 4), (0 if d['fail_deg'] else cw['check_roots'], 5)])


def engine_stream(rng, per_path, idle):
    pending = [list(cws) for cws in per_path]
    cursor = [0] * 4
    entries = []
    results = []
    while any(pending):
        if idle and rng.random() < idle:
            entries.append(0)
            continue
        path = rng.choice([p for p in range(4) if pending[p]])
        cw = pending[path][0]
        byte_index = cursor[path]
        first = byte_index == 0
        last = byte_index == cw['n'] - 1
        entries.append(pack([(1, 1), (int(first), 1), (int(last), 1), (cw['r'], 5),
                             (path, 2), (cw['received'][byte_index], 8)]))
        cursor[path] += 1
        if last:
            cursor[path] = 0
            pending[path].pop(0)
            results.append(result_word(cw))
    return entries, results


def corrector_stream(rng, per_path, idle, coverage):
    queued = [list(cws) for cws in per_path]
    active = [None] * 4
    position = [0] * 4
    last_step = [-10] * 4
    entries = []
    expected = []
    while any(queued) or any(active):
        load = (0, 0, 0, 0, 0, 0, 0)
        ready = [p for p in range(4) if active[p] is None and queued[p]]
        if ready and rng.random() < 0.7:
            path = rng.choice(ready)
            if len(entries) - last_step[path] <= 4:
                coverage['load while old steps in flight'] += 1
            cw = queued[path].pop(0)
            active[path] = cw
            position[path] = cw['n'] - 1
            load = (1, path, poly_word(cw['lam_raw']), poly_word(cw['omega_raw']),
                    cw['n'], cw['r'], int(cw['decode']['fail_deg']))
        step = (0, 0, 0)
        busy = [p for p in range(4) if active[p] is not None]
        if busy and not (idle and rng.random() < idle):
            path = rng.choice(busy)
            cw = active[path]
            pos = position[path]
            byte = cw['received'][cw['n'] - 1 - pos]
            step = (1, path, byte)
            if load[0] and load[1] == path:
                coverage['load and first step together'] += 1
            last_step[path] = len(entries)
            roots = cw['decode']['roots']
            root = pos in roots
            expected.append(pack([(path, 2), (int(root), 1), (byte ^ roots.get(pos, 0), 8)]))
            position[path] -= 1
            if position[path] < cw['r']:
                active[path] = None
        entries.append(pack([(load[0], 1), (load[1], 2), (load[2], 72), (load[3], 64),
                             (load[4], 8), (load[5], 5), (load[6], 1),
                             (step[0], 1), (step[1], 2), (step[2], 8)]))
    return entries, expected


def cross_check(codewords, model_root):
    """Hold every codeword's expected decoding to the reference model's."""
    import sys
    sys.path.insert(0, model_root)
    from model import rs
    for cw in codewords:
        d = cw['decode']
        corrected = cw['received'][:]
        for position, value in d['roots'].items():
            corrected[cw['n'] - 1 - position] ^= value
        if d['zero'] or cw['r'] == 0:
            status = 0
        elif d['fail_deg']:
            status = 0x80
        else:
            failed = d['length'] > cw['r'] // 2 or d['deg'] != d['length'] \
                or len(d['roots']) != d['length']
            status = len(d['roots']) | (0x80 if failed else 0)
        data, model_status = rs.decode(cw['received'], cw['r'])
        assert (corrected[:cw['n'] - cw['r']], status) == (data, model_status), cw
        if cw['r']:
            lam, omega, length = rs.ribm(rs.syndromes(cw['received'], cw['r']))
            assert lam[:9] == cw['lam_raw'] and omega == cw['omega_raw'], cw
            assert length == d['length'], cw


def write_hex(path, words, width):
    digits = (width + 3) // 4
    with open(path, 'w') as handle:
        for word in words:
            handle.write(f'{word:0{digits}x}\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--codewords', type=int, default=400)
    parser.add_argument('--n-min', type=int, default=4)
    parser.add_argument('--n-max', type=int, default=255)
    parser.add_argument('--r', default='0,2,4,6,8,10,12,14,16')
    parser.add_argument('--idle', type=float, default=0.2)
    parser.add_argument('--aligned', action='store_true',
                        help='every path carries the same N and R, bytes in turn, no idle cycles')
    parser.add_argument('--model', help='repository root whose model/ package to cross-check against')
    args = parser.parse_args()

    rng = random.Random(args.seed)
    coverage = dict.fromkeys(['load and first step together', 'load while old steps in flight'], 0)
    r_choices = [int(v) for v in args.r.split(',')]
    if args.aligned:
        r = r_choices[0]
        n = max(args.n_min, r + 4)
        rounds = args.codewords // 4
        per_path = [[make_codeword(rng, p, r, n, pick_errors(rng, r)) for _ in range(rounds)]
                    for p in range(4)]
        entries = []
        for index in range(rounds):
            for byte_index in range(n):
                for p in range(4):
                    entries.append(pack([(1, 1), (int(byte_index == 0), 1),
                                         (int(byte_index == n - 1), 1), (r, 5), (p, 2),
                                         (per_path[p][index]['received'][byte_index], 8)]))
        results = [result_word(per_path[p][index]) for index in range(rounds) for p in range(4)]
        corrector_entries, corrector_expected = corrector_stream(rng, per_path, 0, coverage)
    else:
        per_path = random_codewords(rng, args.codewords, args.n_min, args.n_max, r_choices)
        entries, results = engine_stream(rng, per_path, args.idle)
        corrector_entries, corrector_expected = corrector_stream(rng, per_path, args.idle, coverage)

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, 'engine_in.hex'), entries, 18)
    write_hex(os.path.join(args.out, 'engine_res.hex'), results, 154)
    write_hex(os.path.join(args.out, 'engine_count.hex'), [len(entries), len(results)], 32)
    write_hex(os.path.join(args.out, 'corrector_in.hex'), corrector_entries, 164)
    write_hex(os.path.join(args.out, 'corrector_out.hex'), corrector_expected, 11)
    write_hex(os.path.join(args.out, 'corrector_count.hex'),
              [len(corrector_entries), len(corrector_expected)], 32)

    codewords = [c for cws in per_path for c in cws]
    if args.model:
        cross_check(codewords, args.model)
        coverage['matched the reference model'] = len(codewords)
    coverage['codewords'] = len(codewords)
    coverage['R = 0'] = sum(1 for c in codewords if c['r'] == 0)
    coverage['all syndromes zero'] = sum(1 for c in codewords if c['decode']['zero'])
    coverage['deg > t'] = sum(1 for c in codewords if c['decode']['fail_deg'])
    coverage['roots differ from L'] = sum(
        1 for c in codewords if not c['decode']['fail_deg'] and not c['decode']['zero']
        and len(c['decode']['roots']) != c['decode']['length'])
    coverage['deg below L'] = sum(
        1 for c in codewords if not c['decode']['zero'] and c['decode']['deg'] < c['decode']['length'])
    coverage['deg below L, all roots found'] = sum(
        1 for c in codewords if c['decode']['roots'] and not c['decode']['fail_deg']
        and len(c['decode']['roots']) == c['decode']['deg'] < c['decode']['length'])
    coverage['repeated root'] = sum(1 for c in codewords if c['decode']['repeated'])
    coverage['roots at check positions'] = sum(1 for c in codewords if c['check_roots'])
    coverage['engine cycles'] = len(entries)
    coverage['corrector steps'] = len(corrector_expected)
    print(', '.join(f'{key} {count}' for key, count in coverage.items()))


if __name__ == '__main__':
    main()
