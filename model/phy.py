# ============================================================================
# phy.py : preamble code, scrambler, PHR, PSDU and STS coding
# ============================================================================

import aes
import reed_solomon

SYMBOL_SAMPLES = 1016
CHIP_SPACING = 8
CODE_LENGTH = 127
DATA_SYMBOL_SAMPLES = 128
PHR_DATA_SYMBOLS = 21


# ============================================================================
# Preamble code and SFD
# ============================================================================

# Perfect ternary code of weight 64. The support is the set of t with
# Tr(alpha^t) = 1 in GF(2^7) (x^7 + x + 1), and the signs are constant on
# each cyclotomic coset {2^i t}. Of the 1,024 such sign choices, eight have
# every off-peak periodic autocorrelation value at zero, and this is one.
CODE_TEXT = (
    '+000000+00000++0000-0-000-+-+00-000+0--00--+0+0+00--++-0+0000+-+'
    '000+00+00--0--0-0+-0-+++0-+000++0+00-0--+0++-00++00-0+0+0-++-++'
)

SFD_PATTERN = [0, +1, -1, 0, -1, +1, 0, -1]


def chips_from_text(text):
    return [{'+': 1, '-': -1, '0': 0}[ch] for ch in text]


CODE = chips_from_text(CODE_TEXT)


def periodic_autocorrelation(chips):
    length = len(chips)
    return [sum(chips[j] * chips[(j + shift) % length] for j in range(length))
            for shift in range(length)]


def chip_bits(chip):
    return {0: 0, 1: 1, -1: 3}[chip]


def pack_chips(chips, words):
    packed = [0] * words
    for j, chip in enumerate(chips):
        packed[j // 16] |= chip_bits(chip) << (2 * (j % 16))
    return packed


# ============================================================================
# Scrambler
# ============================================================================

def scrambler_chips(seed, count):
    register = seed & 0x7FFF
    chips = []
    for _ in range(count):
        out = ((register >> 14) ^ (register >> 13)) & 1
        register = ((register << 1) | out) & 0x7FFF
        chips.append(-1 if out else 1)
    return chips


# ============================================================================
# PHR SECDED code
# ============================================================================

PHR_DATA_POSITIONS = [3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18]


def phr_encode(length, free_bits):
    data = (length & 0x3FF) | ((free_bits & 7) << 10)
    word = [0] * 19
    for i, position in enumerate(PHR_DATA_POSITIONS):
        word[position] = (data >> i) & 1
    for i in range(5):
        parity = 0
        for position in PHR_DATA_POSITIONS:
            if position & (1 << i):
                parity ^= word[position]
        word[1 << i] = parity
    overall = 0
    for position in range(1, 19):
        overall ^= word[position]
    return word[1:19] + [overall]


def phr_decode(bits):
    """Returns (ok, length, free bits) from the 19 received PHR bits."""
    word = [0] + list(bits[:18])
    syndrome = 0
    for position in range(1, 19):
        if word[position]:
            syndrome ^= position
    overall = bits[18]
    for position in range(1, 19):
        overall ^= word[position]
    if syndrome != 0:
        if overall == 0:
            return False, 0, 0
        if syndrome > 18:
            return False, 0, 0
        word[syndrome] ^= 1
    data = 0
    for i, position in enumerate(PHR_DATA_POSITIONS):
        data |= word[position] << i
    return True, data & 0x3FF, data >> 10


# ============================================================================
# PSDU framing
# ============================================================================

def bytes_to_symbols(payload):
    bits = []
    for byte in payload:
        bits.extend((byte >> i) & 1 for i in range(8))
    bits.extend([0] * (-len(bits) % 6))
    return [sum(bits[6 * s + i] << i for i in range(6)) for s in range(len(bits) // 6)]


def symbols_to_bytes(symbols, length):
    bits = []
    for symbol in symbols:
        bits.extend((symbol >> i) & 1 for i in range(6))
    return bytes(sum(bits[8 * b + i] << i for i in range(8)) for b in range(length))


def psdu_symbol_count(length):
    return (8 * length + 5) // 6


def psdu_coded_symbols(payload):
    """RS-coded GF(64) symbols of a PSDU, blocks in order."""
    message = bytes_to_symbols(payload)
    coded = []
    position = 0
    for size in reed_solomon.block_sizes(len(message)):
        coded.extend(reed_solomon.encode(message[position:position + size]))
        position += size
    return coded


def psdu_coded_length(length):
    blocks = reed_solomon.block_sizes(psdu_symbol_count(length))
    return sum(blocks) + reed_solomon.PARITY * len(blocks)


def symbols_to_bits(symbols):
    bits = []
    for symbol in symbols:
        bits.extend((symbol >> i) & 1 for i in range(6))
    return bits


def bits_to_symbols(bits):
    return [sum(bits[6 * s + i] << i for i in range(6)) for s in range(len(bits) // 6)]


def psdu_decode(bits, length):
    """Returns (payload bytes, worst block error count) or (None, None)."""
    coded = bits_to_symbols(bits)
    message = []
    worst = 0
    position = 0
    for size in reed_solomon.block_sizes(psdu_symbol_count(length)):
        block = coded[position:position + size + reed_solomon.PARITY]
        position += size + reed_solomon.PARITY
        corrected, errors = reed_solomon.decode(block)
        if corrected is None:
            return None, None
        worst = max(worst, errors)
        message.extend(corrected[:size])
    return symbols_to_bytes(message, length), worst


# ============================================================================
# STS signs
# ============================================================================

def sts_signs(key, counter, blocks):
    signs = []
    for block in range(blocks):
        counter_block = (counter & ~0xFFFFFFFF) | ((counter + block) & 0xFFFFFFFF)
        value = aes.encrypt_int(key, counter_block)
        for p in range(128):
            signs.append(-1 if (value >> (127 - p)) & 1 else 1)
    return signs
