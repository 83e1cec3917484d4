#!/usr/bin/env python3
# ============================================================================
# make_cases.py : writes the testbench cases under tests/cases
# ============================================================================

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import host_packets
import phy
import receiver
import registers as reg
import transmitter

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIRECTORY = os.path.join(REPOSITORY, 'tests', 'cases')

LANES = 32

# Every compared field must hold over these first path delays (symbols after
# the last accumulated one) and gain step delays (words after a window end)
FIRST_PATH_NOMINAL = -(-1016 // LANES) + 4
FIRST_PATH_SWEEP = tuple(FIRST_PATH_NOMINAL + step for step in (-8, -4, 0, 4, 8))
GAIN_LATENCY_SWEEP = (3, 7, 12, 20)
LONGEST_FIRST_PATH = max(FIRST_PATH_SWEEP)

# Words of slack around each reception
START_SLACK = 300
CONFIG_LEAD = 150
END_SLACK = 1000
REPORT_SLACK = 2500
MAC_WORDS = 3
OFFSET_IDLE = 4000

KEY = 0x5D4C3B2A19087F6E0D1C2B3A49586776
COUNTER = 0x00000000F1E2D3C4B5A6978800000000


# ============================================================================
# Configuration
# ============================================================================

def registers(control=0x02, symbols=16, settling=2, attempts=1, manual_gain=32,
              step_down=6, step_up=3, energy_low=5120, energy_high=20480,
              frequency=0, loop_step=1, cir_shift=3, sts_shift=3, demodulator_shift=3,
              detection_multiplier=0x30, first_path_multiplier=0x20, detection_floor=0x20,
              sfd_pattern=None, sfd_timeout=64, sts_blocks=4, sts_ratio=0x40,
              lag_tolerance=4, sts_minimum=0x100, scrambler=0x7FFF, psdu_limit=0x3FF,
              key=KEY, counter=COUNTER, code=None):
    pattern = phy.SFD_PATTERN if sfd_pattern is None else sfd_pattern
    values = {address: 0 for address in range(0x20)}
    values[reg.CONTROL] = control
    values[reg.ACQUISITION] = (attempts << 24) | (settling << 16) | symbols
    values[reg.GAIN] = (step_up << 16) | (step_down << 8) | manual_gain
    values[reg.GAIN_WINDOW] = ((energy_high // 4) << 16) | (energy_low // 4)
    values[reg.FREQUENCY] = frequency & 0xFFFF
    values[reg.TRACKING] = loop_step
    values[reg.SCALING] = (demodulator_shift << 16) | (sts_shift << 8) | cir_shift
    values[reg.DETECTION] = (detection_floor << 16) | (first_path_multiplier << 8) \
        | detection_multiplier
    values[reg.SFD] = (sfd_timeout << 16) | (len(pattern) & 0xF)
    values[reg.SFD_PATTERN] = phy.pack_chips(pattern, 1)[0]
    values[reg.STS] = (lag_tolerance << 16) | (sts_ratio << 8) | sts_blocks
    values[reg.STS_MINIMUM] = sts_minimum
    values[reg.SCRAMBLER] = scrambler
    values[reg.PSDU_LIMIT] = psdu_limit
    for i, word in enumerate(phy.pack_chips(phy.CODE if code is None else code, 8)):
        values[reg.CODE0 + i] = word
    for i in range(4):
        values[reg.STS_KEY0 + i] = (key >> (32 * i)) & 0xFFFFFFFF
        values[reg.STS_COUNTER0 + i] = (counter >> (32 * i)) & 0xFFFFFFFF
    return values


# ============================================================================
# Case description
# ============================================================================

@dataclass
class Reception:
    label: str
    values: dict
    word0: int
    config_time: int
    start_time: int
    planned_end: int
    reads: list = field(default_factory=list)


@dataclass
class Case:
    name: str
    summary: str
    words: int
    seed: int
    exact: bool = True
    receptions: list = field(default_factory=list)
    scene: object = None
    raw: tuple = None
    early_path: list = field(default_factory=list)

    def new_scene(self):
        # Room for the longer correlation of a smaller lane count
        self.words += 2000 * max(1, LONGEST_FIRST_PATH - 28) // 4
        self.scene = channel.Scene(self.words, self.seed)
        return self.scene

    def schedule(self, label, values, word0, config_time=None, start_time=None,
                 planned_end=0, reads=()):
        if start_time is None:
            start_time = word0 - START_SLACK
        if config_time is None:
            config_time = max(0, start_time - CONFIG_LEAD)
        self.receptions.append(Reception(label, values, word0, config_time, start_time,
                                         planned_end, list(reads)))


def sfd_search_end(word0, values):
    """Word after the last symbol the SFD search can reach with any latency."""
    config = reg.Config(values)
    last = config.settling + config.symbols + 1 + LONGEST_FIRST_PATH + config.sfd_timeout
    return word0 + (phy.SYMBOL_SAMPLES * last) // 10 + 2


def packet_start(word0, settling, offset):
    """Packet start inside the symbol before the first accumulated one."""
    return 10 * word0 + phy.SYMBOL_SAMPLES * max(0, settling - 1) + offset


def preamble_needed(settling, symbols):
    return settling + symbols + LONGEST_FIRST_PATH + 3


def place(case, word0, settling, symbols, packet_fields, offset, gain, paths,
          carrier_ppm=0.0, clock_ppm=0.0):
    packet = transmitter.Packet(preamble_symbols=preamble_needed(settling, symbols),
                                **packet_fields)
    waveform = transmitter.build(packet)
    start = packet_start(word0, settling, offset)
    case.scene.add_packet(waveform, start, gain, paths, carrier_ppm, clock_ppm)
    return (start + waveform.length) // 10 + 1


def payload(length, seed):
    return bytes(np.random.default_rng(seed).integers(0, 256, length, dtype=np.int64).tolist())


# ============================================================================
# Cases
# ============================================================================

def case_basic():
    case = Case('basic', 'one packet with STS, manual gain 32, every field exact',
                words=12000, seed=101)
    case.new_scene()
    word0 = 400
    values = registers(scrambler=0x2A5B)
    fields = dict(payload=payload(20, 1), sts_key=KEY, sts_counter=COUNTER,
                  scrambler_seed=0x2A5B, phr_free=3)
    end = place(case, word0, 2, 16, fields, 517, 12 * np.exp(0.9j),
                      ((0, 1.0), (2, 0.45), (7, 0.2)))
    case.scene.add_noise(2.5, 0.6 - 0.4j)
    case.schedule('packet', values, word0, config_time=0, start_time=60, planned_end=end)
    return case


def case_nosts():
    case = Case('nosts', 'one packet without STS, first path from the CIR',
                words=11000, seed=102)
    case.new_scene()
    word0 = 300
    values = registers(control=0x00, scrambler=0x1357)
    fields = dict(payload=payload(16, 2), sts_blocks=0, scrambler_seed=0x1357, phr_free=6)
    end = place(case, word0, 2, 16, fields, 203, 11 * np.exp(-2.1j),
                      ((0, 0.5), (1, 1.0), (4, 0.3)))
    case.scene.add_noise(2.5)
    case.schedule('packet', values, word0, config_time=0, start_time=40, planned_end=end)
    return case


def case_workload():
    case = Case('workload', 'four packets with STS back to back, PSDU 12, 30, 45 and 20 bytes',
                words=60000, seed=103)
    case.new_scene()
    lengths = (12, 30, 45, 20)
    offsets = (640, 91, 388, 955)
    gains = (12 * np.exp(0.3j), 10 * np.exp(2.5j), 13 * np.exp(-1.2j), 11 * np.exp(1.7j))
    path_sets = (((0, 1.0), (3, 0.5)), ((0, 1.0), (1, 0.6), (6, 0.3)),
                 ((0, 0.6), (2, 1.0), (9, 0.4)), ((0, 1.0),))
    word0 = 350
    start_time = 60
    config_time = 0
    for index, length in enumerate(lengths):
        seed = 0x4000 + 0x111 * index
        counter = COUNTER + (index << 40) + 17 * index
        key = KEY ^ (index * 0x0101010101010101)
        values = registers(scrambler=seed & 0x7FFF, key=key, counter=counter,
                           settling=2 + (index % 2))
        fields = dict(payload=payload(length, 10 + index), sts_key=key, sts_counter=counter,
                      scrambler_seed=seed & 0x7FFF, phr_free=index)
        end = place(case, word0, 2 + (index % 2), 16, fields, offsets[index],
                          gains[index], path_sets[index])
        reads = [reg.SCRAMBLER, reg.TIMEBASE] if index == 0 else []
        case.schedule('packet %d' % index, values, word0, config_time, start_time, end, reads)

        # Next configuration goes in while this reception runs
        config_time = word0 + 2000
        start_time = end + END_SLACK
        word0 = start_time + START_SLACK
    case.scene.add_noise(2.5)
    return case


def case_bankmap():
    case = Case('bankmap', 'whole CIR for accumulations of 1, 2, 5, 64 and 16 symbols, '
                'first symbol in each even lane', words=60000, seed=104)
    case.new_scene()
    plans = ((1, 0, 0), (2, 1, 0), (5, 2, 2), (64, 3, 5), (16, 4, 3))
    word0 = 300
    start_time = 40
    for index, (symbols, settling, shift) in enumerate(plans):
        ppm = 3.0 if index == 2 else 0.0
        values = registers(control=0x10, symbols=symbols, settling=settling, cir_shift=shift,
                           sfd_timeout=4, frequency=channel.frequency_word(ppm))
        waveform = transmitter.preamble(phy.CODE, settling + symbols + LONGEST_FIRST_PATH + 8)
        start = 10 * word0 - phy.SYMBOL_SAMPLES + 200 + 97 * index
        case.scene.add_packet(waveform, start, 12 * np.exp(0.5j * index),
                              ((0, 1.0), (3, 0.4)), carrier_ppm=ppm)
        end = sfd_search_end(word0, values)
        case.schedule('accumulation of %d' % symbols, values, word0, start_time=start_time,
                      planned_end=end)
        start_time = end + END_SLACK + MAC_WORDS * 1026
        word0 = start_time + START_SLACK
    case.scene.add_noise(2.5, 0.3 + 0.2j)
    return case


def case_carrier():
    case = Case('carrier', 'carrier offsets 0, +20 and -40 ppm, a residual at the tolerance of '
                '64 symbols, and one beyond it', words=70000, seed=105)
    case.new_scene()
    plans = (
        ('0 ppm', 0.0, 0.0, 16),
        ('+20 ppm', 20.0, 20.0, 16),
        ('-40 ppm', -40.0, -40.0, 16),
        ('residual 64 steps', 12.0 + 64 / 109.051904, 12.0, 64),
        ('residual 516 steps', -7.0 + 516 / 109.051904, -7.0, 64),
    )
    word0 = 300
    start_time = 40
    for index, (label, true_ppm, configured_ppm, symbols) in enumerate(plans):
        frequency = channel.frequency_word(configured_ppm)
        values = registers(symbols=symbols, frequency=frequency, scrambler=0x0F0F + index)
        fields = dict(payload=payload(12, 20 + index), sts_key=KEY, sts_counter=COUNTER,
                      scrambler_seed=0x0F0F + index, phr_free=1)
        end = place(case, word0, 2, symbols, fields, 150 + 170 * index,
                    12 * np.exp(1j * index), ((0, 1.0), (2, 0.4)), carrier_ppm=true_ppm)
        case.schedule(label, values, word0, start_time=start_time, planned_end=end)
        start_time = end + END_SLACK
        word0 = start_time + START_SLACK
    case.scene.add_noise(2.5)
    return case


def case_agc():
    case = Case('agc', 'automatic gain: noise lead-in then a strong packet, and a strong '
                'burst then a weak packet', words=40000, seed=106, exact=False)
    case.new_scene()
    noise = 40.0
    common = dict(control=0x03, settling=4, attempts=8, step_down=6, step_up=3,
                  energy_low=5120, energy_high=30720, sfd_timeout=96)

    # Noise lead-in of 45 symbols, then a packet 31 dB over the noise
    word0 = 300
    values = registers(manual_gain=24, scrambler=0x3C3C, **common)
    lead = 45
    fields = dict(payload=payload(24, 30), sts_key=KEY, sts_counter=COUNTER,
                  scrambler_seed=0x3C3C, phr_free=2)

    # The first attempt sees only noise and the retry starts one first-path
    # delay after it, so the preamble must also cover that far into the packet
    retry = 4 + 16 + LONGEST_FIRST_PATH - lead
    packet = transmitter.Packet(preamble_symbols=retry + preamble_needed(4, 16), **fields)
    waveform = transmitter.build(packet)
    start = 10 * word0 + phy.SYMBOL_SAMPLES * lead + 333
    case.scene.add_packet(waveform, start, 1500 * np.exp(0.4j), ((0, 1.0), (2, 0.5), (5, 0.2)))
    end = (start + waveform.length) // 10 + 1
    case.schedule('noise lead-in', values, word0, 0, 40, end)

    # Burst 28 dB over the noise, then a packet 12 dB over it
    word0 = end + END_SLACK + START_SLACK
    values = registers(manual_gain=20, scrambler=0x6161, **common)
    case.scene.add_burst(10 * word0 + 2 * phy.SYMBOL_SAMPLES, 10 * phy.SYMBOL_SAMPLES, 1000.0)
    fields = dict(payload=payload(16, 31), sts_key=KEY, sts_counter=COUNTER,
                  scrambler_seed=0x6161, phr_free=7)
    packet = transmitter.Packet(preamble_symbols=12 + preamble_needed(4, 16), **fields)
    waveform = transmitter.build(packet)
    start = 10 * word0 + phy.SYMBOL_SAMPLES * 14 + 71
    case.scene.add_packet(waveform, start, 160 * np.exp(-0.8j), ((0, 1.0), (3, 0.4)))
    end = (start + waveform.length) // 10 + 1
    case.schedule('burst', values, word0, planned_end=end)
    case.scene.add_noise(noise)
    return case


def fullscale_pattern(peak_tap, seed):
    """One symbol of -32 and +31 with a code-shaped peak and a mean near zero."""
    rng = np.random.default_rng(seed)
    values = np.where(np.arange(phy.SYMBOL_SAMPLES) % 2 == 0, -32, 31)
    code_bins = set()
    for j, chip in enumerate(phy.CODE):
        n = (peak_tap + 8 * j) % phy.SYMBOL_SAMPLES
        code_bins.add(n)
        if chip:
            values[n] = 31 if chip > 0 else -32

    # Flip free bins at random so that the mean, and so the DC estimate, stays at zero
    free = [n for n in range(phy.SYMBOL_SAMPLES) if n not in code_bins]
    excess = int(values.sum())
    flips = int(round(excess / 63.0))
    candidates = [n for n in free if (values[n] == 31) == (flips > 0)]
    chosen = sorted(rng.choice(candidates, abs(flips), replace=False).tolist())
    for n in chosen:
        values[n] = -32 if flips > 0 else 31
    return values


def case_fullscale():
    case = Case('fullscale', '1,024 symbols of full-scale samples of both signs, whole CIR '
                'at CIR shift 7', words=108500, seed=107)
    case.new_scene()
    word0 = 300
    pattern = fullscale_pattern(421, 7)
    repeats = 10 * case.words // phy.SYMBOL_SAMPLES + 2
    phase = (10 * word0) % phy.SYMBOL_SAMPLES
    signal = np.roll(np.tile(pattern, repeats), phase)[:10 * case.words]
    case.scene.add_pattern(0, signal + 1j * signal)
    # Four settling symbols let the DC estimate's acquisition end before the
    # accumulation, so that no word of it is corrected by one LSB
    values = registers(control=0x10, symbols=1024, settling=4, cir_shift=7, sfd_timeout=2,
                       detection_multiplier=0x20)
    end = sfd_search_end(word0, values)
    case.schedule('1,024 symbols', values, word0, 0, 40, end)
    return case


def case_errors():
    case = Case('errors', 'no SFD, STS mismatch, PHR with two errors, RS block with five '
                'errors and one with four', words=60000, seed=108)
    case.new_scene()
    wrong_pattern = [0, -1, 0, +1, +1, -1, 0, +1]
    plans = (
        ('no SFD', dict(sfd_pattern=wrong_pattern, sfd_timeout=16), {}),
        ('STS mismatch', dict(key=KEY ^ 1), {}),
        ('PHR two errors', {}, dict(phr_bit_flips=[4, 13])),
        ('RS five errors', {}, dict(rs_symbol_errors=[(3, 0x15), (9, 0x2A), (17, 0x01),
                                                      (30, 0x3F), (38, 0x08)])),
        ('RS four errors', {}, dict(rs_symbol_errors=[(1, 0x11), (12, 0x22), (25, 0x05),
                                                      (39, 0x30)])),
    )
    word0 = 300
    start_time = 40
    for index, (label, overrides, injections) in enumerate(plans):
        seed = 0x2000 + 0x321 * index
        values = registers(scrambler=seed & 0x7FFF, **overrides)
        # Packets whose reception stops before the PSDU carry a short one
        length = 24 if index >= 3 else 3
        fields = dict(payload=payload(length, 40 + index), sts_key=KEY, sts_counter=COUNTER,
                      scrambler_seed=seed & 0x7FFF, phr_free=index, **injections)
        end = place(case, word0, 2, 16, fields, 60 + 180 * index,
                    12 * np.exp(0.7j * index), ((0, 1.0), (4, 0.35)))
        end = max(end, sfd_search_end(word0, values))
        case.schedule(label, values, word0, start_time=start_time, planned_end=end)
        start_time = end + END_SLACK
        word0 = start_time + START_SLACK
    case.scene.add_noise(2.5)
    return case


def case_drift():
    case = Case('drift', 'peer at +10 ppm with timing tracking, 300-byte PSDU, accumulation '
                'cut to 49 of 64 symbols', words=60000, seed=109)
    case.new_scene()
    word0 = 300
    frequency = channel.frequency_word(10.0)
    values = registers(control=0x0A, symbols=64, frequency=frequency, scrambler=0x7A11,
                       demodulator_shift=4)
    fields = dict(payload=payload(300, 50), sts_key=KEY, sts_counter=COUNTER,
                  scrambler_seed=0x7A11, phr_free=4)
    end = place(case, word0, 2, 64, fields, 612, 10 * np.exp(2.2j),
                      ((0, 1.0), (1, 0.8), (2, 0.4)), carrier_ppm=10.0, clock_ppm=10.0)
    case.scene.add_noise(2.5)
    case.schedule('drift', values, word0, 0, 40, end)
    return case


# SFD pattern whose last chip is 0, so that the SFD decision is a quick one
SFD_QUICK_END = [0, +1, -1, 0, -1, +1, -1, 0]


def drift_ppm(frequency):
    """Peer offset in ppm whose carrier and sample clock match a frequency word."""
    return frequency * 1e6 / (channel.CARRIER_OVER_SAMPLE_RATE * channel.TURN_STEPS)


def case_tracking():
    case = Case('tracking', 'timing and carrier tracking of a peer at +2,500 steps from a '
                'FREQUENCY word 150 below, 40-block STS', words=18000, seed=110)
    case.new_scene()

    # One sample of drift every 42.9 symbols. The offset steps with the start
    # value at the first despread symbol, once in the SFD search and with the
    # add for the STS. Without carrier tracking the residual of 150 steps
    # fails the data.
    word0 = 300
    frequency = 2500
    values = registers(control=0x0E, symbols=8, frequency=frequency - 150, loop_step=15,
                       scrambler=0x5A3C, sts_blocks=40, sfd_pattern=SFD_QUICK_END)
    fields = dict(payload=payload(20, 60), sts_blocks=40, sts_key=KEY, sts_counter=COUNTER,
                  scrambler_seed=0x5A3C, phr_free=5, sfd_pattern=SFD_QUICK_END)
    packet = transmitter.Packet(preamble_symbols=preamble_needed(2, 8) + 22, **fields)
    waveform = transmitter.build(packet)
    start = packet_start(word0, 2, 377)
    case.scene.add_packet(waveform, start, 12 * np.exp(1.1j), ((0, 1.0), (1, 0.9), (2, 0.8)),
                          drift_ppm(frequency), drift_ppm(frequency))
    end = (start + waveform.length) // 10 + 1
    case.scene.add_noise(2.5)
    case.schedule('tracking', values, word0, 0, 40, end)
    return case


def case_gapstep():
    case = Case('gapstep', 'timing tracking whose first step falls on the add for the STS start, '
                'taken just after an SFD that ends in a zero chip', words=26000, seed=112)
    case.new_scene()

    # The drift register passes half a sample at the add for the STS start,
    # symbol s_sfd + 2, for every first despread symbol. That add follows the
    # SFD decision, and the SFD's last chip, a 0, is decided a few cycles
    # after the gap window opens, so the STS and data must wait for the step.
    # The packet starts in symbol 6, after the middle of the accumulation, so
    # that its pulses move a sample earlier late in the gap symbol. The second
    # path is inverted, so that data taken a sample late fails.
    word0 = 300
    frequency = 831
    values = registers(control=0x0A, symbols=8, frequency=frequency, scrambler=0x6B2D,
                       sts_blocks=2, sfd_pattern=SFD_QUICK_END, sfd_timeout=160)
    fields = dict(payload=payload(8, 90), sts_blocks=2, sts_key=KEY, sts_counter=COUNTER,
                  scrambler_seed=0x6B2D, phr_free=6, sfd_pattern=SFD_QUICK_END)
    packet = transmitter.Packet(preamble_symbols=56, **fields)
    waveform = transmitter.build(packet)
    start = 10 * word0 + 6 * phy.SYMBOL_SAMPLES + 377
    case.scene.add_packet(waveform, start, 12 * np.exp(0.7j), ((0, 1.0), (1, -0.9), (2, 0.4)),
                          drift_ppm(frequency), drift_ppm(frequency))
    end = (start + waveform.length) // 10 + 1
    case.scene.add_noise(2.5)
    case.schedule('gap step', values, word0, 0, 40, end)
    return case


def check_gapstep(case, expected):
    """No step before the SFD, one at the add for the STS start, at every delay."""
    for latency in [receiver.Latency()] + latency_variants(case):
        for plan, output in zip(case.receptions, run_model(case, latency, LANES)):
            result = output['result']
            if result['status'] != receiver.STATUS_OK or result['sts_offsets'] != (0, -1):
                raise RuntimeError('%s: status 0x%02X, offsets %s at the SFD and the STS'
                                   % (plan.label, result['status'], result['sts_offsets']))


def case_marginal():
    case = Case('marginal', 'PSDU at a low SNR with four RS symbol errors, so that one more '
                'Viterbi error fails it', words=13000, seed=323)
    case.new_scene()
    word0 = 300
    values = registers(symbols=8, scrambler=0x3E5D, demodulator_shift=1, sts_minimum=0x40)
    fields = dict(payload=payload(16, 70), sts_key=KEY, sts_counter=COUNTER,
                  scrambler_seed=0x3E5D, phr_free=3,
                  rs_symbol_errors=[(1, 0x09), (7, 0x23), (15, 0x34), (27, 0x27)])
    end = place(case, word0, 2, 8, fields, 455, 2.4 * np.exp(0.35j), ((0, 1.0),))
    case.scene.add_noise(2.5)
    case.schedule('marginal', values, word0, 0, 40, end)
    return case


def case_offset():
    case = Case('offset', 'DC offsets on I and Q that change between two receptions, weak '
                'first paths', words=20000, seed=111)
    case.new_scene()

    # Each first path lies just over its threshold, so that a DC residual,
    # which raises the noise floor, would hide it. The second offset starts
    # as the first reception ends and holds through the idle time.
    plans = (
        ('offset +4, -3', 4, 4 - 3j, ((0, 0.045), (3, 1.0), (6, 0.35))),
        ('offset -3, +5', 2, -3 + 5j, ((0, 0.08), (4, 1.0))),
    )
    start_time = 40
    word0 = 300
    previous_end = 0
    for index, (label, settling, dc, paths) in enumerate(plans):
        values = registers(control=0x00, settling=settling, scrambler=0x1A2B + index)
        fields = dict(payload=payload(6, 80 + index), sts_blocks=0,
                      scrambler_seed=0x1A2B + index, phr_free=index)
        end = place(case, word0, settling, 16, fields, 301 + 412 * index,
                    11 * np.exp(1j * (0.4 + 2.0 * index)), paths)
        case.scene.add_offset(dc, 10 * previous_end, 10 * end)
        case.schedule(label, values, word0, start_time=start_time, planned_end=end)
        previous_end = end

        # A long idle before the second reception
        start_time = end + END_SLACK + OFFSET_IDLE
        word0 = start_time + START_SLACK
    case.scene.add_noise(2.5)
    return case


def case_gainstep():
    case = Case('gainstep', 'automatic gain stepped down after the fast DC acquisition, with a '
                'DC offset ahead of the gain, weak first path', words=12000, seed=113,
                exact=False)
    case.new_scene()

    # The offset enters ahead of the gain, so the ADC sees it scaled by the
    # code. The packet starts in the second gain window, whose end steps the
    # code from 32 down to 26, 128 words after the acquisition from W0 has
    # ended. The accumulation starts about 90 words after the step. Without a
    # new acquisition at the step, tracking keeps most of the 6 LSB change in
    # every bin and the threshold climbs over the weak first path.
    word0 = 300
    settling = 6
    values = registers(control=0x01, settling=settling, energy_low=10000, energy_high=43000,
                       scrambler=0x2D4E)
    fields = dict(payload=payload(10, 95), sts_blocks=0, scrambler_seed=0x2D4E, phr_free=5)
    packet = transmitter.Packet(preamble_symbols=preamble_needed(settling, 16) + 4, **fields)
    waveform = transmitter.build(packet)
    start = 10 * (word0 + 256) + 37
    case.scene.add_packet(waveform, start, 30 * np.exp(0.6j), ((0, 0.05), (3, 1.0)))
    end = (start + waveform.length) // 10 + 1
    case.scene.add_offset(9 - 7j)
    case.scene.add_noise(2.5)
    case.schedule('gain step', values, word0, 0, 40, end)
    return case


# The first path's lead on the strong path in the firstpath case
EARLY_PATH_LEAD = 6


def case_firstpath():
    case = Case('firstpath', 'two paths 6 samples apart, the later the stronger, with the '
                'peak at tap 3 and the early path before tap 0, and at tap 103',
                words=40000, seed=114)
    case.new_scene()

    # Packet offsets put the strong path at tap 3 or 103 of the symbol grid
    # from W0, the early path 6 taps before it
    plans = (
        ('peak 3, no STS', 3, 0x00),
        ('peak 3, STS', 3, 0x02),
        ('peak 103, no STS', 103, 0x00),
        ('peak 103, STS', 103, 0x02),
    )
    word0 = 300
    start_time = 40
    for index, (label, peak, control) in enumerate(plans):
        seed = 0x3100 + 0x45 * index
        sts_blocks = 4 if control & 0x02 else 0
        values = registers(control=control, symbols=16, settling=4, attempts=4,
                           first_path_multiplier=0x40, scrambler=seed)
        fields = dict(payload=payload(10, 100 + index), sts_blocks=sts_blocks, sts_key=KEY,
                      sts_counter=COUNTER, scrambler_seed=seed, phr_free=index)
        offset = (peak - EARLY_PATH_LEAD) % phy.SYMBOL_SAMPLES
        packet = transmitter.Packet(preamble_symbols=preamble_needed(4, 16), **fields)
        waveform = transmitter.build(packet)
        start = packet_start(word0, 4, offset)
        case.scene.add_packet(waveform, start, 12 * np.exp(0.5j + 1.3j * index),
                              ((0, 0.6), (EARLY_PATH_LEAD, 1.0)))
        end = (start + waveform.length) // 10 + 1
        case.schedule(label, values, word0, start_time=start_time, planned_end=end)
        case.early_path.append(start + waveform.sts_start)
        start_time = end + END_SLACK
        word0 = start_time + START_SLACK
    case.scene.add_noise(0.5)
    return case


def check_firstpath(case, expected):
    """Each time lies within a sample of the early path."""
    for plan, output, early in zip(case.receptions, expected, case.early_path):
        result = output['result']
        if result['status'] != receiver.STATUS_OK:
            raise RuntimeError('%s: status 0x%02X' % (plan.label, result['status']))
        time = result['time'] + result['fraction'] / 256.0
        error = (time - early + (1 << 31)) % (1 << 32) - (1 << 31)
        if abs(error) > 1.0:
            raise RuntimeError('%s: first path time %.3f samples from the early path'
                               % (plan.label, error))
        peak = (early + EARLY_PATH_LEAD - 10 * plan.word0) % phy.SYMBOL_SAMPLES
        if (result['peak_tap'], result['first_tap']) != (peak, (peak - EARLY_PATH_LEAD)
                                                         % phy.SYMBOL_SAMPLES):
            raise RuntimeError('%s: first path tap %d, peak tap %d'
                               % (plan.label, result['first_tap'], result['peak_tap']))


def case_peers():
    case = Case('peers', 'peers at +20, -20, +40 and -40 ppm whose carrier and sample clock '
                'drift, band-limited pulses, timing tracking', words=80000, seed=115)
    case.new_scene()

    # The SFD comes about 20 symbols after the nominal first despread symbol
    word0 = 300
    start_time = 40
    for index, frequency in enumerate((2181, -2181, 4362, -4362)):
        seed = 0x5200 + 0x3B * index
        values = registers(control=0x0A, symbols=16, settling=4, attempts=4,
                           frequency=frequency, loop_step=1, scrambler=seed)
        fields = dict(payload=payload(40, 110 + index), sts_key=KEY, sts_counter=COUNTER,
                      scrambler_seed=seed, phr_free=index)
        packet = transmitter.Packet(preamble_symbols=preamble_needed(4, 16) + 6, **fields)
        waveform = transmitter.build(packet)
        start = packet_start(word0, 4, 211 + 263 * index)
        ppm = drift_ppm(frequency)
        case.scene.add_packet(waveform, start, 12 * np.exp(-0.4j + 1.9j * index), ((0, 1.0),),
                              ppm, ppm, band_limited=True)
        end = (start + waveform.length) // 10 + 1
        case.schedule('%+.0f ppm' % ppm, values, word0, start_time=start_time, planned_end=end)
        start_time = end + END_SLACK
        word0 = start_time + START_SLACK
    case.scene.add_noise(1.5)
    return case


def check_received(case, expected):
    for plan, output in zip(case.receptions, expected):
        if output['result']['status'] != receiver.STATUS_OK:
            raise RuntimeError('%s: status 0x%02X' % (plan.label, output['result']['status']))


CASE_BUILDERS = {
    'basic': case_basic,
    'nosts': case_nosts,
    'workload': case_workload,
    'bankmap': case_bankmap,
    'carrier': case_carrier,
    'agc': case_agc,
    'fullscale': case_fullscale,
    'errors': case_errors,
    'drift': case_drift,
    'tracking': case_tracking,
    'marginal': case_marginal,
    'offset': case_offset,
    'gapstep': case_gapstep,
    'gainstep': case_gainstep,
    'firstpath': case_firstpath,
    'peers': case_peers,
}

CASE_CHECKS = {
    'firstpath': check_firstpath,
    'gapstep': check_gapstep,
    'peers': check_received,
}


# ============================================================================
# Model runs and masks
# ============================================================================

def run_model(case, latency, lanes):
    raw_in_phase, raw_quadrature = case.raw
    front_end = receiver.FrontEnd(raw_in_phase, raw_quadrature, latency)
    outputs = []
    for plan in case.receptions:
        config = reg.Config(plan.values)
        result = receiver.Reception(front_end, config, plan.word0, lanes, latency).run()
        report = receiver.report_words(result, config)
        frame = receiver.frame_words(result) if result['status'] == receiver.STATUS_OK else []
        outputs.append(dict(result=result, config=config, report=report, frame=frame))
    return outputs


def latency_variants(case):
    variants = [receiver.Latency(first_path_symbols=d) for d in FIRST_PATH_SWEEP]
    if not case.exact:
        variants += [receiver.Latency(gain_words=g) for g in GAIN_LATENCY_SWEEP]
    return variants


def expected_words(case, lanes):
    nominal = run_model(case, receiver.Latency(), lanes)
    variants = [run_model(case, latency, lanes) for latency in latency_variants(case)]

    expected = []
    for index, output in enumerate(nominal):
        result = output['result']
        config = output['config']
        report_mask = [0xFFFFFFFF] * len(output['report'])
        report_mask[9] = 0
        if config.carrier_tracking:
            report_mask[8] &= 0xFFFF0000
        if result['status'] == receiver.STATUS_NO_DETECTION:
            for word in range(2, len(report_mask)):
                report_mask[word] = 0

        for other in variants:
            alternative = other[index]
            if (alternative['result']['status'] != result['status']
                    or alternative['frame'] != output['frame']
                    or len(alternative['report']) != len(output['report'])):
                raise RuntimeError('%s reception %d depends on latency' % (case.name, index))
            for word, (a, b) in enumerate(zip(alternative['report'], output['report'])):
                if (a ^ b) & report_mask[word]:
                    report_mask[word] = 0
        expected.append(dict(report=output['report'], report_mask=report_mask,
                             frame=output['frame'], result=result, config=config))
    return expected


def check_schedule(case, expected):
    for index, (plan, output) in enumerate(zip(case.receptions, expected)):
        end_word = output['result']['end_sample'] // 10 + 1
        if end_word > plan.planned_end:
            raise RuntimeError('%s reception %d ends at %d after its planned %d'
                               % (case.name, index, end_word, plan.planned_end))
        if index + 1 < len(case.receptions):
            following = case.receptions[index + 1]
            if following.start_time < plan.planned_end + END_SLACK:
                raise RuntimeError('%s start %d too early' % (case.name, index + 1))


# ============================================================================
# Files
# ============================================================================

def host_lines(case):
    lines = []
    for plan in case.receptions:
        packets = [(plan.config_time, host_packets.write(0x00, [plan.values[a]
                                                                for a in range(0x20)]))]
        for address in plan.reads:
            packets.append((plan.config_time, host_packets.read(address)))
        packets.append((plan.start_time, host_packets.start(plan.word0)))
        for time, words in packets:
            for n, word in enumerate(words):
                last = 1 if n == len(words) - 1 else 0
                lines.append((time, last, word))
    return lines


def expect_lines(case, expected):
    lines = []
    for plan in case.receptions:
        for address in plan.reads:
            if address == reg.TIMEBASE:
                value, mask = 0, 0
            else:
                value, mask = plan.values[address], 0xFFFFFFFF
            header, data = host_packets.read_data(address, value)
            lines.append((0xFFFFFFFF, 0, header))
            lines.append((mask, 1, data))
    for output in expected:
        report = output['report']
        for n, (word, mask) in enumerate(zip(report, output['report_mask'])):
            lines.append((mask, 1 if n == len(report) - 1 else 0, word))
        frame = output['frame']
        for n, word in enumerate(frame):
            lines.append((0xFFFFFFFF, 1 if n == len(frame) - 1 else 0, word))
    return lines


def adc_line(in_phase, quadrature):
    values = list(quadrature[::-1]) + list(in_phase[::-1])
    return ''.join('%03X' % (value & 0xFFF) for value in values)


def write_case(case, expected, directory, lanes):
    os.makedirs(directory, exist_ok=True)
    raw_in_phase, raw_quadrature = case.raw
    last_end = max(plan.planned_end for plan in case.receptions)
    adc_words = min(case.words, last_end + 200)
    deadline = 0
    for plan, output in zip(case.receptions, expected):
        end_word = output['result']['end_sample'] // 10 + 1
        words = len(output['report']) + len(output['frame'])
        deadline = max(deadline, end_word + REPORT_SLACK + MAC_WORDS * words)

    with open(os.path.join(directory, 'adc.hex'), 'w') as handle:
        for w in range(adc_words):
            handle.write(adc_line(raw_in_phase[w], raw_quadrature[w]) + '\n')
    with open(os.path.join(directory, 'gain.hex'), 'w') as handle:
        for value in receiver.GAIN:
            handle.write('%04X\n' % value)
    host = host_lines(case)
    with open(os.path.join(directory, 'host.hex'), 'w') as handle:
        for time, last, word in host:
            handle.write('%08X%X%08X\n' % (time, last, word))
    expect = expect_lines(case, expected)
    with open(os.path.join(directory, 'expect.hex'), 'w') as handle:
        for mask, last, word in expect:
            handle.write('%08X%X%08X\n' % (mask, last, word))
    with open(os.path.join(directory, 'case.hex'), 'w') as handle:
        for value in (adc_words, len(host), len(expect), deadline, len(case.receptions)):
            handle.write('%08X\n' % value)

    statuses = ', '.join('%s 0x%02X' % (plan.label, output['result']['status'])
                         for plan, output in zip(case.receptions, expected))
    with open(os.path.join(directory, 'case.txt'), 'w') as handle:
        handle.write('Generated by model/make_cases.py, do not edit.\n')
        handle.write('%s: %s.\n' % (case.name, case.summary))
        handle.write('LANES %d. Receptions: %s.\n' % (lanes, statuses))
    return adc_words, len(host), len(expect), deadline


def build_case(name, lanes):
    case = CASE_BUILDERS[name]()
    case.raw = case.scene.quantize_exact() if case.exact else case.scene.quantize()
    expected = expected_words(case, lanes)
    check_schedule(case, expected)
    if name in CASE_CHECKS:
        CASE_CHECKS[name](case, expected)
    return case, expected


def main():
    parser = argparse.ArgumentParser(description='Write the testbench cases.')
    parser.add_argument('names', nargs='*', default=list(CASE_BUILDERS))
    parser.add_argument('--output', default=CASES_DIRECTORY)
    parser.add_argument('--lanes', type=int, default=LANES)
    arguments = parser.parse_args()
    for name in arguments.names:
        case, expected = build_case(name, arguments.lanes)
        sizes = write_case(case, expected, os.path.join(arguments.output, name),
                           arguments.lanes)
        statuses = ' '.join('%02X' % output['result']['status'] for output in expected)
        print('%-10s adc %6d  host %4d  expect %5d  deadline %6d  status %s'
              % ((name,) + sizes + (statuses,)))


if __name__ == '__main__':
    main()
