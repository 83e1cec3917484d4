# ============================================================================
# reed_solomon.py : RS(63,55) over GF(64), shortened blocks
# ============================================================================

PARITY = 8
MESSAGE_MAX = 55
CORRECTABLE = 4


# ============================================================================
# GF(64), x^6 + x + 1, alpha = 2
# ============================================================================

EXP = [0] * 126
LOG = [0] * 64
_value = 1
for _power in range(63):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x40:
        _value ^= 0x43
for _power in range(63, 126):
    EXP[_power] = EXP[_power - 63]


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_divide(a, b):
    if b == 0:
        raise ZeroDivisionError('GF(64) division by zero')
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 63]


def gf_power(power):
    return EXP[power % 63]


def poly_eval(coefficients, x):
    # coefficients from the highest degree down
    result = 0
    for coefficient in coefficients:
        result = gf_multiply(result, x) ^ coefficient
    return result


def build_generator():
    generator = [1]
    for i in range(1, PARITY + 1):
        root = gf_power(i)
        product = generator + [0]
        for j in range(len(generator)):
            product[j + 1] ^= gf_multiply(generator[j], root)
        generator = product
    return generator


GENERATOR = build_generator()


# ============================================================================
# Encoder
# ============================================================================

def encode(message):
    # message symbols first, then the parity from the x^7 coefficient down
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for j in range(PARITY):
                remainder[j] ^= gf_multiply(feedback, GENERATOR[j + 1])
    return list(message) + remainder


def block_sizes(symbol_count):
    sizes = []
    while symbol_count > 0:
        sizes.append(min(MESSAGE_MAX, symbol_count))
        symbol_count -= sizes[-1]
    return sizes


# ============================================================================
# Decoder: syndromes, Berlekamp-Massey, Chien search, Forney
# ============================================================================

def syndromes(received):
    return [poly_eval(received, gf_power(i)) for i in range(1, PARITY + 1)]


def berlekamp_massey(syndrome):
    # locator polynomials are kept lowest degree first
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(PARITY):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf_multiply(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_divide(discrepancy, previous_discrepancy)
        update = [0] * shift + [gf_multiply(scale, c) for c in previous]
        grown = locator + [0] * max(0, len(update) - len(locator))
        for i, c in enumerate(update):
            grown[i] ^= c
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = grown
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def decode(received):
    """Returns (corrected codeword, error count) or (None, None) on failure."""
    n = len(received)
    syndrome = syndromes(received)
    if not any(syndrome):
        return list(received), 0
    locator, length = berlekamp_massey(syndrome)
    degree = len(locator) - 1
    if degree != length or degree > CORRECTABLE:
        return None, None

    # Roots must all lie in the block, which is shorter than 63 when shortened
    positions = []
    for degree_index in range(n):
        value = 0
        for i, c in enumerate(locator):
            value ^= gf_multiply(c, gf_power(-degree_index * i))
        if value == 0:
            positions.append(degree_index)
    if len(positions) != degree:
        return None, None

    # Error evaluator omega = S(x) locator(x) mod x^8, S(x) = sum S_i+1 x^i
    omega = [0] * PARITY
    for i, c in enumerate(locator):
        for j in range(PARITY - i):
            omega[i + j] ^= gf_multiply(c, syndrome[j])
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]

    corrected = list(received)
    for degree_index in positions:
        numerator = 0
        for i, c in enumerate(omega):
            numerator ^= gf_multiply(c, gf_power(-degree_index * i))
        denominator = 0
        for i, c in enumerate(derivative):
            denominator ^= gf_multiply(c, gf_power(-degree_index * i))
        if denominator == 0:
            return None, None
        magnitude = gf_divide(numerator, denominator)
        corrected[n - 1 - degree_index] ^= magnitude
    if any(syndromes(corrected)):
        return None, None
    return corrected, degree
