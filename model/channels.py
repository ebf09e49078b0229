# Test channels and angle quantization

import cmath
import math
import random

from bfa_model import ANTENNAS, TONES, make_record, make_report, record_codes


class Rand:
    # Use only random(), whose sequence Python keeps stable for a given seed.
    def __init__(self, seed):
        self.source = random.Random(seed)

    def uniform(self):
        return self.source.random()

    def integer(self, low, high):
        return low + int(self.source.random() * (high - low + 1))

    def gauss(self):
        u1 = 1.0 - self.source.random()
        u2 = self.source.random()
        return math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)

    def bits(self, count):
        value = 0
        for shift in range(0, count, 32):
            value |= int(self.source.random() * 2 ** 32) << shift
        return value & ((1 << count) - 1)

    def shuffle(self, items):
        items = list(items)
        for i in range(len(items) - 1, 0, -1):
            j = self.integer(0, i)
            items[i], items[j] = items[j], items[i]
        return items


# Vectors

def inner(a, b):
    return sum(x.conjugate() * y for x, y in zip(a, b))


def norm(v):
    return math.sqrt(sum(abs(x) ** 2 for x in v))


def steering(v):
    scale = norm(v) * v[-1] / abs(v[-1])
    return [x / scale for x in v]


def random_vector(rng):
    return steering([complex(rng.gauss(), rng.gauss()) for _ in range(ANTENNAS)])


def orthogonal(rng, basis):
    # orthonormalize the basis
    ortho = []
    for b in basis:
        w = list(b)
        for o in ortho:
            c = inner(o, w)
            w = [x - c * y for x, y in zip(w, o)]
        n = norm(w)
        ortho.append([x / n for x in w])

    # draw a unit vector outside its span
    w = [complex(rng.gauss(), rng.gauss()) for _ in range(ANTENNAS)]
    for o in ortho:
        c = inner(o, w)
        w = [x - c * y for x, y in zip(w, o)]
    n = norm(w)
    return [x / n for x in w]


def correlated(rng, base, rho, others=()):
    # |base^H v|^2 = rho, and the rest of v lies outside base and others
    w = orthogonal(rng, [base] + list(others))
    turn = cmath.exp(2j * math.pi * rng.uniform())
    return steering([math.sqrt(rho) * turn * b + math.sqrt(1 - rho) * x
                     for b, x in zip(base, w)])


# Givens decomposition

def record_of(v):
    phi = []
    for row in range(1, 8):
        angle = cmath.phase(v[row - 1]) % (2 * math.pi)
        phi.append(math.floor(angle * 256 / math.pi) % 512)
    psi = []
    for row in range(2, 9):
        above = math.sqrt(sum(abs(x) ** 2 for x in v[:row - 1]))
        angle = math.atan2(abs(v[row - 1]), above)
        psi.append(min(127, math.floor(angle * 256 / math.pi)))
    return make_record(phi, psi)


def exact_vector(record):
    phi, psi = record_codes(record)
    amplitude = [0.0] * ANTENNAS
    r = 1.0
    for row in range(8, 1, -1):
        angle = (2 * psi[row - 2] + 1) * math.pi / 512
        amplitude[row - 1] = r * math.sin(angle)
        r *= math.cos(angle)
    amplitude[0] = r
    v = [amplitude[l] * cmath.exp(1j * (2 * phi[l] + 1) * math.pi / 512) for l in range(7)]
    v.append(complex(amplitude[7], 0))
    return v


# Stations

class Station:
    def __init__(self, vectors, avg_code, deltas):
        self.vectors = vectors
        self.records = [record_of(v) for v in vectors]
        self.avg_code = avg_code
        self.deltas = list(deltas)

    def report(self, token, user, **options):
        return make_report(token, user, self.avg_code, self.records, self.deltas, **options)


def random_deltas(rng):
    return [rng.integer(-8, 7) for _ in range(TONES)]


def random_station(rng, avg_code, deltas=None):
    vectors = [random_vector(rng) for _ in range(TONES)]
    return Station(vectors, avg_code, random_deltas(rng) if deltas is None else deltas)


def code_of_db(db):
    code = round(4 * (db + 10)) - 128
    if not -128 <= code <= 127:
        raise ValueError(f"{db} dB has no average SNR code")
    return code
