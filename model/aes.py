# ============================================================================
# aes.py : AES-128 block encryption for the STS signs
# ============================================================================


# ============================================================================
# GF(2^8) arithmetic and S-box
# ============================================================================

def gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def gf_inverse(a):
    # a^254 is the inverse in GF(2^8), and maps 0 to 0 as the S-box needs
    result = 1
    power = a
    exponent = 254
    while exponent:
        if exponent & 1:
            result = gf_multiply(result, power)
        power = gf_multiply(power, power)
        exponent >>= 1
    return result


def rotate_left8(value, count):
    return ((value << count) | (value >> (8 - count))) & 0xFF


def build_sbox():
    table = []
    for value in range(256):
        inverse = gf_inverse(value)
        mapped = inverse
        for count in range(1, 5):
            mapped ^= rotate_left8(inverse, count)
        table.append(mapped ^ 0x63)
    return table


SBOX = build_sbox()


# ============================================================================
# Key schedule and rounds
# ============================================================================

def expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    round_constant = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[byte] for byte in temp]
            temp[0] ^= round_constant
            round_constant = gf_multiply(round_constant, 2)
        words.append([words[i - 4][j] ^ temp[j] for j in range(4)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def shift_rows(state):
    # state is column-major: byte 4c + r is row r of column c
    return [state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4)]


def mix_columns(state):
    mixed = []
    for c in range(4):
        a = state[4 * c:4 * c + 4]
        for r in range(4):
            mixed.append(gf_multiply(a[r], 2) ^ gf_multiply(a[(r + 1) % 4], 3)
                         ^ a[(r + 2) % 4] ^ a[(r + 3) % 4])
    return mixed


def encrypt_block(key, block):
    round_keys = expand_key(bytes(key))
    state = [b ^ k for b, k in zip(block, round_keys[0])]
    for round_index in range(1, 11):
        state = [SBOX[b] for b in state]
        state = shift_rows(state)
        if round_index < 10:
            state = mix_columns(state)
        state = [b ^ k for b, k in zip(state, round_keys[round_index])]
    return bytes(state)


def encrypt_int(key, block):
    # 128-bit integers, bit 127 is the first byte's most significant bit
    ciphertext = encrypt_block(key.to_bytes(16, 'big'), block.to_bytes(16, 'big'))
    return int.from_bytes(ciphertext, 'big')
