#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import os
import random
import sys
import tempfile
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import aes
import channel
import make_cases
import phy
import receiver
import reed_solomon
import registers as reg
import transmitter
import viterbi


# ============================================================================
# Coding blocks
# ============================================================================

class AesTest(unittest.TestCase):

    def test_fips197_example(self):
        # FIPS-197, appendix C.1
        key = 0x000102030405060708090A0B0C0D0E0F
        plaintext = 0x00112233445566778899AABBCCDDEEFF
        self.assertEqual(aes.encrypt_int(key, plaintext), 0x69C4E0D86A7B0430D8CDB78070B4C55A)

    def test_sbox_is_permutation(self):
        self.assertEqual(sorted(aes.SBOX), list(range(256)))
        self.assertEqual(aes.SBOX[0x00], 0x63)
        self.assertEqual(aes.SBOX[0x53], 0xED)

    def test_sts_signs(self):
        key = 0x000102030405060708090A0B0C0D0E0F
        signs = phy.sts_signs(key, 0x00112233445566778899AABBCCDDEEFF, 1)
        first_byte = 0x69
        expected = [-1 if (first_byte >> (7 - i)) & 1 else 1 for i in range(8)]
        self.assertEqual(signs[:8], expected)


class ReedSolomonTest(unittest.TestCase):

    def random_block(self, rng, size):
        return reed_solomon.encode([rng.randrange(64) for _ in range(size)])

    def test_codeword_syndromes_are_zero(self):
        rng = random.Random(1)
        for size in (1, 7, 54, 55):
            self.assertFalse(any(reed_solomon.syndromes(self.random_block(rng, size))))

    def test_corrects_up_to_four(self):
        rng = random.Random(2)
        for trial in range(400):
            size = rng.choice((55, 40, 9, 1))
            codeword = self.random_block(rng, size)
            errors = trial % 5
            received = list(codeword)
            for position in rng.sample(range(len(codeword)), errors):
                received[position] ^= rng.randrange(1, 64)
            corrected, count = reed_solomon.decode(received)
            self.assertEqual(corrected, codeword)
            self.assertEqual(count, errors)

    def test_fails_at_five(self):
        rng = random.Random(3)
        failures = 0
        for trial in range(300):
            codeword = self.random_block(rng, rng.choice((55, 32)))
            received = list(codeword)
            for position in rng.sample(range(len(codeword)), 5):
                received[position] ^= rng.randrange(1, 64)
            corrected, _ = reed_solomon.decode(received)
            self.assertNotEqual(corrected, codeword)
            failures += corrected is None
        self.assertGreater(failures, 285)

    def test_psdu_round_trip(self):
        payload = bytes(range(200))
        bits = phy.symbols_to_bits(phy.psdu_coded_symbols(payload))
        decoded, errors = phy.psdu_decode(bits, len(payload))
        self.assertEqual(decoded, payload)
        self.assertEqual(errors, 0)


class ViterbiTest(unittest.TestCase):

    def soft(self, pairs, level=7):
        return [(level if c0 else -level, level if c1 else -level) for c0, c1 in pairs]

    def test_clean(self):
        rng = random.Random(4)
        for length in (1, 19, 200, 2800):
            bits = [rng.randrange(2) for _ in range(length)]
            self.assertEqual(viterbi.decode(self.soft(viterbi.encode(bits))), bits)

    def test_noisy(self):
        rng = random.Random(5)
        bits = [rng.randrange(2) for _ in range(1500)]
        soft = self.soft(viterbi.encode(bits), 5)
        noisy = []
        for n, (soft0, soft1) in enumerate(soft):
            soft0 = max(-8, min(7, soft0 + rng.randint(-4, 4)))
            soft1 = max(-8, min(7, soft1 + rng.randint(-4, 4)))
            if n % 20 == 7:
                soft0 = -soft0
            noisy.append((soft0, soft1))
        self.assertEqual(viterbi.decode(noisy), bits)

    def test_encoder_generators(self):
        # Impulse response of generators 5 and 7
        self.assertEqual(viterbi.encode([1]), [(1, 1), (0, 1), (1, 1)])


class PhyTest(unittest.TestCase):

    def test_code_is_perfect(self):
        correlation = phy.periodic_autocorrelation(phy.CODE)
        self.assertEqual(correlation[0], 64)
        self.assertEqual(max(abs(value) for value in correlation[1:]), 0)

    def test_phr_single_errors_corrected(self):
        for length in (0, 1, 300, 1023):
            word = phy.phr_encode(length, 5)
            self.assertEqual(phy.phr_decode(word), (True, length, 5))
            for position in range(19):
                damaged = list(word)
                damaged[position] ^= 1
                self.assertEqual(phy.phr_decode(damaged), (True, length, 5))

    def test_phr_double_errors_rejected(self):
        word = phy.phr_encode(613, 2)
        for first in range(19):
            for second in range(first + 1, 19):
                damaged = list(word)
                damaged[first] ^= 1
                damaged[second] ^= 1
                self.assertFalse(phy.phr_decode(damaged)[0])

    def test_scrambler_period(self):
        chips = phy.scrambler_chips(0x7FFF, 2 * 32767)
        self.assertEqual(chips[:32767], chips[32767:])
        self.assertNotEqual(chips[:16383], chips[1:16384])

    def test_divider(self):
        rng = random.Random(6)
        for _ in range(2000):
            divisor = rng.randrange(1, 1 << 17)
            dividend = rng.randrange(1 << 25)
            self.assertEqual(receiver.restoring_divide(dividend, divisor),
                             divmod(dividend, divisor))

    def test_gain_table(self):
        self.assertEqual(receiver.GAIN[32], 1024)
        self.assertEqual(receiver.GAIN[0], 4)
        self.assertEqual(receiver.GAIN[63], 0xFFFF)


# ============================================================================
# Receiver against the transmitter
# ============================================================================

KEY = 0x000102030405060708090A0B0C0D0E0F


def receive(payload, sts_blocks=4, carrier_ppm=0.0, clock_ppm=0.0, timing=False,
            noise=2.5, amplitude=12.0, symbols=16, paths=((0, 1.0), (3, 0.4)), seed=1,
            configured_ppm=None, tracking_step=0, tap=321, band_limited=False,
            first_path_multiplier=0x20, lanes=64):
    word0 = 300
    settling = 2
    preamble = settling + symbols + receiver.Latency().first_path_delay(lanes) + 10
    packet = transmitter.Packet(payload=payload, preamble_symbols=preamble,
                                sts_blocks=sts_blocks, sts_key=KEY, sts_counter=99,
                                scrambler_seed=0x1234, phr_free=5)
    waveform = transmitter.build(packet)
    start = 10 * word0 + 1016 + tap
    words = (start + waveform.length) // 10 + 500
    scene = channel.Scene(words, seed)
    scene.add_packet(waveform, start, amplitude * np.exp(0.6j), paths,
                     carrier_ppm=carrier_ppm, clock_ppm=clock_ppm, band_limited=band_limited)
    scene.add_noise(noise)
    control = (0x02 if sts_blocks else 0x00) | (0x08 if timing else 0) \
        | (0x04 if tracking_step else 0)
    if configured_ppm is None:
        configured_ppm = carrier_ppm
    values = make_cases.registers(control=control, symbols=symbols, settling=settling,
                                  frequency=channel.frequency_word(configured_ppm),
                                  loop_step=tracking_step,
                                  first_path_multiplier=first_path_multiplier,
                                  scrambler=0x1234, key=KEY, counter=99,
                                  sts_blocks=sts_blocks or 4)
    front_end = receiver.FrontEnd(*scene.quantize_exact(), receiver.Latency())
    result = receiver.Reception(front_end, reg.Config(values), word0, lanes).run()
    sts_start = start + (preamble + len(phy.SFD_PATTERN) + 1) * 1016
    return result, sts_start, start


class ReceiverTest(unittest.TestCase):

    def test_packet_with_sts(self):
        payload = bytes(range(37))
        result, sts_start, _ = receive(payload)
        self.assertEqual(result['status'], receiver.STATUS_OK)
        self.assertEqual(result['frame'], payload)
        self.assertEqual(result['phr'], (37, 5))
        self.assertEqual(result['time'], sts_start - 1)

    def test_packet_without_sts(self):
        payload = b'without sts'
        result, _, _ = receive(payload, sts_blocks=0)
        self.assertEqual(result['status'], receiver.STATUS_OK)
        self.assertEqual(result['frame'], payload)

    def test_carrier_offset(self):
        payload = bytes(range(100, 130))
        for ppm in (-40.0, 20.0):
            result, _, _ = receive(payload, carrier_ppm=ppm)
            self.assertEqual(result['status'], receiver.STATUS_OK)
            self.assertEqual(result['frame'], payload)

    def test_carrier_tracking(self):
        payload = bytes(range(80))
        result, _, _ = receive(payload, carrier_ppm=5.3, configured_ppm=5.0, tracking_step=2)
        self.assertEqual(result['status'], receiver.STATUS_OK)
        self.assertEqual(result['frame'], payload)
        true_word = 5.3 * 109.051904
        self.assertLess(abs(result['frequency'] - true_word),
                        abs(channel.frequency_word(5.0) - true_word))

    def test_drift_with_timing_tracking(self):
        payload = bytes((7 * n) & 0xFF for n in range(150))
        result, _, _ = receive(payload, carrier_ppm=10.0, clock_ppm=10.0, timing=True,
                               symbols=64, paths=((0, 1.0), (1, 0.8), (2, 0.4)))
        self.assertEqual(result['symbols'], 49)
        self.assertEqual(result['status'], receiver.STATUS_OK)
        self.assertEqual(result['frame'], payload)

    def test_first_path_before_tap_zero(self):
        # Strong path at tap 3, the early one 6 samples ahead at tap 1013 of
        # the symbol before, and the same channel with its peak at tap 103
        payload = bytes(range(12))
        for sts_blocks in (0, 4):
            for peak in (3, 103):
                result, sts_start, _ = receive(payload, sts_blocks=sts_blocks, noise=0.5,
                                               paths=((0, 0.6), (6, 1.0)), tap=peak - 6,
                                               first_path_multiplier=0x40)
                self.assertEqual(result['status'], receiver.STATUS_OK)
                self.assertEqual((result['first_tap'], result['peak_tap']),
                                 ((peak - 6) % 1016, peak))
                time = result['time'] + result['fraction'] / 256.0
                self.assertLessEqual(abs(time - sts_start), 1.0)

    def test_timing_tracking_at_20_and_40_ppm(self):
        payload = bytes((11 * n + 3) & 0xFF for n in range(40))
        for frequency in (2181, -2181, 4362, -4362):
            ppm = make_cases.drift_ppm(frequency)
            result, _, _ = receive(payload, carrier_ppm=ppm, clock_ppm=ppm, timing=True,
                                   noise=1.5, paths=((0, 1.0),), band_limited=True, lanes=32)
            self.assertEqual(result['status'], receiver.STATUS_OK, frequency)
            self.assertEqual(result['frame'], payload)

    def test_low_snr(self):
        payload = bytes(range(60))
        result, _, _ = receive(payload, noise=4.0, amplitude=8.0, seed=9)
        self.assertEqual(result['status'], receiver.STATUS_OK)
        self.assertEqual(result['frame'], payload)

    def test_derotator_identity_at_full_scale(self):
        samples = np.arange(-32, 32)
        turned = receiver.saturate((samples * receiver.COSINE[0] + 64) >> 7, 6)
        self.assertEqual(turned[0], -32)
        self.assertEqual(turned[-1], 31)


# ============================================================================
# Timing tracking
# ============================================================================

def idle_reception(frequency):
    front_end = receiver.FrontEnd(np.zeros((10, 10), dtype=np.int64),
                                  np.zeros((10, 10), dtype=np.int64), receiver.Latency())
    values = make_cases.registers(control=0x0A, frequency=frequency)
    return receiver.Reception(front_end, reg.Config(values), 0)


class TimingTrackingTest(unittest.TestCase):

    def test_start_value(self):
        # 508 F (2 (s0 - S) + N - 1) with s0 - S = 37 and N = 12
        reception = idle_reception(4362)
        reception.start_drift(52, 15, 12)
        self.assertEqual(508 * 4362 * 85, 188351160)
        self.assertEqual((reception.offset, reception.drift), (-2, 188351160 - 2 * 109051904))
        reception = idle_reception(-4362)
        reception.start_drift(52, 15, 12)
        self.assertEqual((reception.offset, reception.drift), (2, -188351160 + 2 * 109051904))

    def test_half_sample_rounding(self):
        reception = idle_reception(0)
        for start, offset, drift in ((54525951, 0, 54525951),
                                     (54525952, -1, -54525952),
                                     (-54525952, 0, -54525952),
                                     (-54525953, 1, 54525951)):
            reception.offset = 0
            reception.drift = 0
            reception.add_drift(start)
            self.assertEqual((reception.offset, reception.drift), (offset, drift))


# ============================================================================
# DC removal
# ============================================================================

def front_end_after(raw_in_phase, raw_quadrature, word0, symbols=16):
    front_end = receiver.FrontEnd(raw_in_phase, raw_quadrature, receiver.Latency())
    values = make_cases.registers(symbols=symbols)
    front_end.start_reception(word0, reg.Config(values))
    front_end.advance(raw_in_phase.shape[0])
    return front_end


class DcRemovalTest(unittest.TestCase):

    def test_constant_offset_removed_from_w0(self):
        words = 2000
        in_phase = np.full((words, 10), 4, dtype=np.int64)
        quadrature = np.full((words, 10), -3, dtype=np.int64)
        front_end = front_end_after(in_phase, quadrature, 300)
        self.assertEqual(front_end.dc_in_phase, 10240)
        self.assertEqual(front_end.dc_quadrature, -7680)
        self.assertFalse(np.any(front_end.clean_in_phase[10 * 300:]))
        self.assertFalse(np.any(front_end.clean_quadrature[10 * 300:]))

    def test_earlier_words_do_not_matter(self):
        rng = np.random.default_rng(7)
        words = 3000
        word0 = 1200
        in_phase = np.clip(np.rint(2 + 3 * rng.standard_normal((words, 10))), -32, 31).astype(np.int64)
        quadrature = np.clip(np.rint(-1 + 3 * rng.standard_normal((words, 10))), -32, 31).astype(np.int64)
        other_in_phase = in_phase.copy()
        other_quadrature = quadrature.copy()
        other_in_phase[:word0 - 5] = 25
        other_quadrature[:word0 - 5] = -20
        first = front_end_after(in_phase, quadrature, word0)
        second = front_end_after(other_in_phase, other_quadrature, word0)
        self.assertTrue(np.array_equal(first.clean_in_phase[10 * word0:],
                                       second.clean_in_phase[10 * word0:]))
        self.assertTrue(np.array_equal(first.clean_quadrature[10 * word0:],
                                       second.clean_quadrature[10 * word0:]))

    def test_acquisition_then_tracking(self):
        front_end = receiver.FrontEnd(np.zeros((10, 10), dtype=np.int64),
                                      np.zeros((10, 10), dtype=np.int64), receiver.Latency())
        front_end.dc_word0 = 100
        self.assertEqual([front_end.dc_shift(w) for w in (0, 100, 101, 483, 484, 5000)],
                         [0, 0, 6, 6, 10, 10])


# ============================================================================
# Gain loop
# ============================================================================

def automatic_front_end(levels, word0, gain_words=7, **settings):
    in_phase = np.repeat(np.array(levels, dtype=np.int64)[:, None], 10, axis=1)
    quadrature = np.zeros_like(in_phase)
    front_end = receiver.FrontEnd(in_phase, quadrature, receiver.Latency(gain_words=gain_words))
    values = make_cases.registers(control=0x01, **settings)
    front_end.start_reception(word0, reg.Config(values))
    return front_end


class GainLoopTest(unittest.TestCase):

    def test_windows_count_from_word0(self):
        word0 = 300
        front_end = automatic_front_end([1] * 2000, word0, energy_low=60000, energy_high=200000)
        front_end.advance(word0 + 3 * 256)
        self.assertEqual(front_end.steps, [word0 + 256 * n + 255 + 1 + 7 for n in range(3)])
        self.assertEqual(front_end.dc_restarts, [word0 + 256 * n + 255 + 5 for n in range(3)])

    def test_automatic_gain_keeps_its_code(self):
        front_end = automatic_front_end([1] * 400, 300, manual_gain=20)
        front_end.advance(301)
        self.assertEqual(front_end.current_code, 32)

    def test_gain_step_restarts_acquisition(self):
        # The offset rises from 4 to 8 in window 1, whose end steps the code
        # from 32 to 26 after the acquisition from W0. The ADC then gives 3,
        # which only a new acquisition removes within 200 words.
        word0 = 300
        levels = [4] * (word0 + 256) + [8] * 2000
        change = word0 + 2 * 256 + 7
        settle = range(10 * (change + 200), 10 * (change + 300))
        for restart in (True, False):
            front_end = automatic_front_end(levels, word0, energy_low=0, energy_high=16000,
                                            step_down=6)
            if not restart:
                front_end.dc_restarts = NoRestarts()
            front_end.advance(change + 300)
            self.assertEqual(front_end.steps, [change])
            self.assertTrue(np.all(front_end.adc_in_phase[change:change + 300] == 3))
            self.assertEqual(not np.any(front_end.clean_in_phase[settle]), restart)


class NoRestarts(list):
    """Drops every restart of the DC acquisition."""

    def append(self, word):
        pass


# ============================================================================
# Committed cases
# ============================================================================

class CaseFilesTest(unittest.TestCase):

    def test_cases_regenerate(self):
        for name in ('basic', 'nosts'):
            case, expected = make_cases.build_case(name, make_cases.LANES)
            with tempfile.TemporaryDirectory() as directory:
                make_cases.write_case(case, expected, directory, make_cases.LANES)
                for file_name in ('adc.hex', 'host.hex', 'expect.hex', 'case.hex', 'gain.hex'):
                    committed = os.path.join(make_cases.CASES_DIRECTORY, name, file_name)
                    with open(committed) as handle:
                        reference = handle.read()
                    with open(os.path.join(directory, file_name)) as handle:
                        self.assertEqual(handle.read(), reference, '%s/%s' % (name, file_name))

    def test_fullscale_sums_reach_both_limits(self):
        case = make_cases.case_fullscale()
        case.raw = case.scene.quantize_exact()
        front_end = receiver.FrontEnd(*case.raw, receiver.Latency())
        plan = case.receptions[0]
        reception = receiver.Reception(front_end, reg.Config(plan.values), plan.word0)
        front_end.start_reception(plan.word0, reception.config)
        _, sums_in_phase, sums_quadrature = reception.accumulate(reception.config.settling, 1024)
        for sums in (sums_in_phase, sums_quadrature):
            self.assertEqual(int(sums.min()), -32768)
            self.assertEqual(int(sums.max()), 31744)
            self.assertTrue(np.all((sums == -32768) | (sums == 31744)))


def main():
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors)
    print('%d passed, %d failed' % (result.testsRun - failed, failed))
    return 0 if result.wasSuccessful() else 1


if __name__ == '__main__':
    sys.exit(main())
