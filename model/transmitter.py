# ============================================================================
# transmitter.py : HRP packet builder at 998.4 Msps
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

import phy
import viterbi


@dataclass
class Packet:
    payload: bytes
    preamble_symbols: int = 48
    code: list = field(default_factory=lambda: list(phy.CODE))
    sfd_pattern: list = field(default_factory=lambda: list(phy.SFD_PATTERN))
    sts_blocks: int = 4
    sts_key: int = 0
    sts_counter: int = 0
    scrambler_seed: int = 0x7FFF
    phr_free: int = 0
    phr_length: int = None
    phr_bit_flips: list = field(default_factory=list)
    rs_symbol_errors: list = field(default_factory=list)


@dataclass
class Waveform:
    positions: np.ndarray
    values: np.ndarray
    length: int
    sfd_start: int
    sts_start: int
    phr_start: int
    psdu_start: int
    data_symbols: int


def data_pairs(packet):
    """Convolutionally coded (c0, c1) pairs of the PHR and the PSDU."""
    length = len(packet.payload) if packet.phr_length is None else packet.phr_length
    phr_bits = phy.phr_encode(length, packet.phr_free)
    for position in packet.phr_bit_flips:
        phr_bits[position] ^= 1

    coded = phy.psdu_coded_symbols(packet.payload)
    for index, pattern in packet.rs_symbol_errors:
        coded[index] ^= pattern
    psdu_bits = phy.symbols_to_bits(coded)
    return viterbi.encode(phr_bits) + viterbi.encode(psdu_bits)


def build(packet):
    positions = []
    values = []
    symbol = phy.SYMBOL_SAMPLES
    spacing = phy.CHIP_SPACING

    # Preamble and SFD
    chips = [(j * spacing, chip) for j, chip in enumerate(packet.code) if chip]
    for s in range(packet.preamble_symbols):
        for offset, chip in chips:
            positions.append(s * symbol + offset)
            values.append(chip)
    sfd_start = packet.preamble_symbols * symbol
    for i, sign in enumerate(packet.sfd_pattern):
        if sign:
            for offset, chip in chips:
                positions.append(sfd_start + i * symbol + offset)
                values.append(chip * sign)

    # Gap and STS
    sts_start = sfd_start + (len(packet.sfd_pattern) + 1) * symbol
    pulses = 128 * packet.sts_blocks
    signs = phy.sts_signs(packet.sts_key, packet.sts_counter, packet.sts_blocks)
    for p, sign in enumerate(signs):
        positions.append(sts_start + spacing * p)
        values.append(sign)

    # PHR and PSDU data symbols
    phr_start = sts_start + spacing * pulses
    pairs = data_pairs(packet)
    scrambler = phy.scrambler_chips(packet.scrambler_seed, 8 * len(pairs))
    for n, (c0, c1) in enumerate(pairs):
        base = phr_start + phy.DATA_SYMBOL_SAMPLES * n + 64 * c0
        for i in range(8):
            positions.append(base + spacing * i)
            values.append(-scrambler[8 * n + i] if c1 else scrambler[8 * n + i])

    end = phr_start + phy.DATA_SYMBOL_SAMPLES * len(pairs)
    return Waveform(np.array(positions, dtype=np.int64), np.array(values, dtype=float),
                    end, sfd_start, sts_start, phr_start,
                    phr_start + phy.DATA_SYMBOL_SAMPLES * phy.PHR_DATA_SYMBOLS, len(pairs))


def preamble(code, symbols):
    """Preamble symbols alone, for receptions that never reach an SFD."""
    chips = [(j * phy.CHIP_SPACING, chip) for j, chip in enumerate(code) if chip]
    positions = [s * phy.SYMBOL_SAMPLES + offset for s in range(symbols) for offset, _ in chips]
    values = [chip for _ in range(symbols) for _, chip in chips]
    length = symbols * phy.SYMBOL_SAMPLES
    return Waveform(np.array(positions, dtype=np.int64), np.array(values, dtype=float),
                    length, length, length, length, length, 0)
