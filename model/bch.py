"""Bit-exact reference model of the BCHD code: binary BCH over GF(2^13), t = 12, shortened to 4252 bits.

Encoding follows "Research and ASIC Implementation of the BCH Codec in a NAND Flash Controller",
section 2.1.1 (systematic form, equation 2-6). Syndromes, the Berlekamp iteration checked by Newton's
identities and the Chien search follow its section 2.1.2, which also names the inversionless
Berlekamp-Massey variant that the hardware uses.

A codeword polynomial is held as a Python int whose bit i is the coefficient of x^i. Stream bit k
is bit 4251 - k, and a 133-word frame read as one big-endian integer is the codeword shifted left
by the 4 pad bits.
"""

FIELD_POLY = 0x201B
ORDER = 8191
T = 12
DATA_BITS = 4096
PARITY_BITS = 156
CODE_BITS = 4252
WORDS = 133
DATA_WORDS = 128
PAD_BITS = 4
UNCORRECTABLE_COUNT = 15

# Field tables
EXP = [0] * ORDER
LOG = [0] * (ORDER + 1)
_element = 1
for _power in range(ORDER):
    EXP[_power] = _element
    LOG[_element] = _power
    _element <<= 1
    if _element >> 13:
        _element ^= FIELD_POLY
assert _element == 1 and len(set(EXP)) == ORDER, "field polynomial is not primitive"


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[(LOG[a] + LOG[b]) % ORDER]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^13)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def power(a, e):
    if a == 0:
        return 0 if e else 1
    return EXP[LOG[a] * e % ORDER]


def alpha(e):
    return EXP[e % ORDER]


# Binary polynomials as ints
def clmul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def poly_mod(a, m):
    degree = m.bit_length() - 1
    while a.bit_length() > degree:
        a ^= m << (a.bit_length() - 1 - degree)
    return a


def minimal_polynomial(e):
    conjugates = {e * 2**k % ORDER for k in range(13)}
    coefficients = [1]
    for c in conjugates:
        root = alpha(c)
        shifted = [0] + coefficients
        for i, value in enumerate(coefficients):
            shifted[i] ^= mul(value, root)
        coefficients = shifted
    assert all(value in (0, 1) for value in coefficients)
    return sum(value << i for i, value in enumerate(coefficients))


def generator_polynomial():
    factors = {minimal_polynomial(j) for j in range(1, 2 * T, 2)}
    generator = 1
    for factor in factors:
        generator = clmul(generator, factor)
    return generator


GENERATOR = generator_polynomial()
assert GENERATOR.bit_length() - 1 == PARITY_BITS


# Frames and polynomials
def frame_to_polynomial(words):
    frame = 0
    for word in words:
        frame = frame << 32 | word
    return frame >> PAD_BITS


def polynomial_to_frame(codeword, pad=0):
    frame = codeword << PAD_BITS | pad
    return [frame >> (32 * (WORDS - 1 - w)) & 0xFFFFFFFF for w in range(WORDS)]


def bytes_to_words(data):
    return [int.from_bytes(data[4 * w:4 * w + 4], "big") for w in range(len(data) // 4)]


def flip_stream_bits(words, stream_bits):
    flipped = list(words)
    for k in stream_bits:
        flipped[k // 32] ^= 1 << (31 - k % 32)
    return flipped


# Encoder
def encode(data):
    assert len(data) == DATA_BITS // 8
    shifted = int.from_bytes(data, "big") << PARITY_BITS
    return polynomial_to_frame(shifted | poly_mod(shifted, GENERATOR))


# Syndromes
def syndromes(codeword):
    """Returns S with S[j] = r(alpha^j) for j = 1..2t, S[0] unused."""
    exponents = [i for i in range(codeword.bit_length()) if codeword >> i & 1]
    result = [0] * (2 * T + 1)
    for j in range(1, 2 * T + 1):
        value = 0
        for i in exponents:
            value ^= EXP[j * i % ORDER]
        result[j] = value
    return result


# Locator polynomials are lists of GF(2^13) coefficients, index = power of x
def trim(polynomial):
    polynomial = list(polynomial)
    while len(polynomial) > 1 and polynomial[-1] == 0:
        polynomial.pop()
    return polynomial


def berlekamp_massey(s):
    """Minimal connection polynomial of S1..S2t and its length L."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last_discrepancy = 1
    for n in range(2 * T):
        discrepancy = s[n + 1]
        for i in range(1, min(length, len(locator) - 1) + 1):
            discrepancy ^= mul(locator[i], s[n + 1 - i])
        if discrepancy == 0:
            shift += 1
            continue

        factor = div(discrepancy, last_discrepancy)
        update = locator + [0] * max(0, shift + len(previous) - len(locator))
        for i, value in enumerate(previous):
            update[i + shift] ^= mul(factor, value)
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = update
    return trim(locator), length


def inversionless_bm(s):
    """Binary inversionless BM: t iterations, one per odd syndrome.

    The even-indexed discrepancies of a binary code are zero, so every iteration also takes the
    following skipped step, and the correction term moves by x^2. The result is a nonzero scalar
    multiple of the Berlekamp-Massey locator, with the same length and roots.
    """
    locator = [1]
    correction = [1]
    gamma = 1
    length = 0
    for r in range(T):
        n = 2 * r
        discrepancy = 0
        for i in range(min(n, len(locator) - 1) + 1):
            discrepancy ^= mul(locator[i], s[n + 1 - i])

        update = [mul(gamma, value) for value in locator]
        update += [0] * max(0, len(correction) + 1 - len(update))
        for i, value in enumerate(correction):
            update[i + 1] ^= mul(discrepancy, value)

        if discrepancy != 0 and length <= r:
            correction = [0] + locator
            length = n + 1 - length
            gamma = discrepancy
        else:
            correction = [0, 0] + correction
        locator = update
    return trim(locator), length


def normalize(locator):
    return [div(value, locator[0]) for value in locator]


def closed_form_locator(s):
    """Degree 1 or 2 locator from S1 and S3 (S1 must be nonzero)."""
    s1_cubed = power(s[1], 3)
    if s[3] == s1_cubed:
        return [1, s[1]]
    return [1, s[1], div(s[3] ^ s1_cubed, s[1])]


def newton_holds(locator, s):
    for j in range(1, 2 * T + 1):
        total = s[j]
        for k in range(1, min(j - 1, len(locator) - 1) + 1):
            total ^= mul(locator[k], s[j - k])
        if j < len(locator) and j % 2 == 1:
            total ^= locator[j]
        if total:
            return False
    return True


# Chien search over the shortened code
def chien(locator):
    """Exponents i in 0..4251 with locator(alpha^-i) = 0."""
    terms = [(LOG[value], k) for k, value in enumerate(locator) if k and value]
    roots = []
    for i in range(CODE_BITS):
        total = locator[0]
        for log_value, k in terms:
            total ^= EXP[(log_value - k * i) % ORDER]
        if total == 0:
            roots.append(i)
    return roots


# Decoder
def decode(words):
    """Returns (data words, uncorrectable, error count, path)."""
    if len(words) != WORDS:
        padded = (list(words) + [0] * WORDS)[:WORDS]
        return padded[:DATA_WORDS], True, UNCORRECTABLE_COUNT, "malformed"

    received = frame_to_polynomial(words)
    received_data = list(words[:DATA_WORDS])
    s = syndromes(received)
    if not any(s):
        return received_data, False, 0, "clean"

    locator, length = berlekamp_massey(s)
    path = "full"
    if s[1]:
        solver = closed_form_locator(s)
        if newton_holds(solver, s):
            assert solver == locator and len(solver) - 1 == length, "solver disagrees with BM"
            path = "solver"

    if length > T:
        return received_data, True, UNCORRECTABLE_COUNT, path
    roots = chien(locator)
    if len(roots) != length:
        return received_data, True, UNCORRECTABLE_COUNT, path

    corrected = received
    for i in roots:
        corrected ^= 1 << i
    return polynomial_to_frame(corrected)[:DATA_WORDS], False, length, path
