# ============================================================================
# host_packets.py : host packet encoders and receiver packet headers
# ============================================================================

WRITE = 0x01
READ = 0x02
START = 0x03
STOP = 0x04

REPORT = 0x81
FRAME = 0x82
READ_DATA = 0x83
FRAME_CUT = 0xEE


def write(address, data):
    """Write packet: header, then one word per consecutive register."""
    if not 1 <= len(data) <= 64:
        raise ValueError('a write packet carries 1 to 64 data words')
    return [(WRITE << 24) | (address & 0xFFFF)] + [word & 0xFFFFFFFF for word in data]


def read(address):
    return [(READ << 24) | (address & 0xFFFF)]


def start(start_word):
    return [START << 24, start_word & 0xFFFFFFFF]


def stop():
    return [STOP << 24]


def header(packet_type, status, words):
    return (packet_type << 24) | ((status & 0xFF) << 16) | (words & 0xFFFF)


def read_data(address, value):
    return [(READ_DATA << 24) | (address & 0xFFFF), value & 0xFFFFFFFF]


def frame(phr_length, phr_free, payload):
    words = [header(FRAME, 0, 2 + (len(payload) + 3) // 4),
             (phr_length & 0x3FF) | ((phr_free & 7) << 10)]
    for n in range(0, len(payload), 4):
        chunk = payload[n:n + 4]
        words.append(sum(byte << (8 * m) for m, byte in enumerate(chunk)))
    return words
