# ============================================================================
# receiver.py : bit-exact receive baseband, word and symbol level
# ============================================================================

import math
from dataclasses import dataclass

import numpy as np

import host_packets
import phy
import viterbi

SYMBOL = phy.SYMBOL_SAMPLES
TAPS = phy.SYMBOL_SAMPLES
ONE_SAMPLE_DRIFT = 109051904
HALF_SAMPLE_DRIFT = 54525952
GAIN_WINDOW_WORDS = 256

STATUS_OK = 0x00
STATUS_NO_DETECTION = 0x01
STATUS_NO_SFD = 0x02
STATUS_STS_MISMATCH = 0x03
STATUS_PHR_FAILED = 0x04
STATUS_RS_FAILED = 0x05
STATUS_TOO_LONG = 0x0C


def gain_table():
    # Codes above 56 exceed the four hex digits of the table and are clipped
    return [min(0xFFFF, int(math.floor(1024 * 10 ** (1.5 * (code - 32) / 20) + 0.5)))
            for code in range(64)]


GAIN = gain_table()

COSINE = [int(math.floor(127 * math.cos(2 * math.pi * p / 64) + 0.5)) for p in range(64)]
SINE = [int(math.floor(127 * math.sin(2 * math.pi * p / 64) + 0.5)) for p in range(64)]
COSINE_ARRAY = np.array(COSINE, dtype=np.int64)
SINE_ARRAY = np.array(SINE, dtype=np.int64)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def saturate_int(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sign_of(value):
    return -1 if value < 0 else 1


@dataclass
class Latency:
    """Nominal timing of steps that the RTL may take at its own pace.

    gain_words: a new gain code reaches the bus this many words after the
    last word of its window. first_path_symbols: the first despread symbol,
    or the next attempt, starts this many symbols after the one following
    the last accumulated symbol.
    """
    gain_words: int = 7
    first_path_symbols: int = None

    def first_path_delay(self, lanes):
        if self.first_path_symbols is not None:
            return self.first_path_symbols
        return -(-TAPS // lanes) + 4


# ============================================================================
# Front end: gain, DC removal
# ============================================================================

# The DC estimate that corrects a word is the level after the fifth word before it
DC_LAG = 5

# Shift of the level update by place against W0: loaded up to W0, then
# acquisition and tracking. Every gain step starts another acquisition at the
# fifth word after the last word of its window, whatever the front end's delay.
DC_ACQUISITION_WORDS = 384
DC_ACQUISITION_SHIFT = 6
DC_TRACKING_SHIFT = 10
DC_RESTART_WORDS = 5


class FrontEnd:
    """ADC words after the front-end gain and the DC removal, from word 0."""

    def __init__(self, raw_in_phase, raw_quadrature, latency):
        self.raw_in_phase = raw_in_phase
        self.raw_quadrature = raw_quadrature
        self.words = raw_in_phase.shape[0]
        self.latency = latency
        self.code = np.full(self.words, 32, dtype=np.int64)
        self.adc_in_phase = np.zeros((self.words, 10), dtype=np.int64)
        self.adc_quadrature = np.zeros((self.words, 10), dtype=np.int64)
        self.clean_in_phase = np.zeros(10 * self.words, dtype=np.int64)
        self.clean_quadrature = np.zeros(10 * self.words, dtype=np.int64)
        self.done = 0
        self.current_code = 32
        self.pending = []
        self.steps = []
        self.dc_in_phase = 0
        self.dc_quadrature = 0
        self.dc_history = [(0, 0)] * DC_LAG
        self.dc_word0 = None
        self.dc_restarts = []
        self.window_origin = 0
        self.energy = 0
        self.loop_from = None
        self.loop_until = None
        self.config = None

    def start_reception(self, word0, config):
        if word0 < self.done:
            raise ValueError('start word %d lies before generated word %d' % (word0, self.done))
        self.dc_word0 = word0
        self.dc_restarts = []
        self.window_origin = word0
        self.advance(word0)
        self.config = config

        # The loop steps on from the code it holds, 32 after a core reset
        self.pending = [] if config.automatic_gain else [(word0, config.manual_gain)]
        self.steps = []
        self.loop_from = word0 if config.automatic_gain else None
        self.loop_until = None

    def freeze(self, word):
        if self.loop_from is not None and self.loop_until is None:
            if word < self.done:
                raise ValueError('gain frozen after its words were generated')
            self.loop_until = word

    def end_reception(self, word):
        self.freeze(max(word, self.done))

    def loop_running(self, word):
        if self.loop_from is None or word < self.loop_from:
            return False
        return self.loop_until is None or word < self.loop_until

    def advance(self, end_word):
        """Generates words up to end_word (exclusive)."""
        if end_word > self.words:
            raise IndexError('case needs word %d beyond the %d generated' % (end_word, self.words))
        while self.done < end_word:
            window_end = self.window_end(self.done)
            stop = min(end_word, window_end)
            for change_word, _ in self.pending:
                if self.done < change_word < stop:
                    stop = change_word
            self.process(self.done, stop)
            if stop == window_end:
                self.window_decision(window_end - 1)

    def window_end(self, word):
        """First word after the gain window that holds word."""
        windows = (word - self.window_origin) // GAIN_WINDOW_WORDS + 1
        return self.window_origin + windows * GAIN_WINDOW_WORDS

    def dc_shift(self, word):
        if self.dc_word0 is None or word <= self.dc_word0:
            return 0
        if word - self.dc_word0 < DC_ACQUISITION_WORDS:
            return DC_ACQUISITION_SHIFT
        if any(0 <= word - start < DC_ACQUISITION_WORDS for start in self.dc_restarts):
            return DC_ACQUISITION_SHIFT
        return DC_TRACKING_SHIFT

    def process(self, first, stop):
        for change_word, code in list(self.pending):
            if change_word <= first:
                self.current_code = code
                self.pending.remove((change_word, code))
        gain = GAIN[self.current_code]
        self.code[first:stop] = self.current_code
        adc_in_phase = saturate((self.raw_in_phase[first:stop] * gain + 512) >> 10, 6)
        adc_quadrature = saturate((self.raw_quadrature[first:stop] * gain + 512) >> 10, 6)
        self.adc_in_phase[first:stop] = adc_in_phase
        self.adc_quadrature[first:stop] = adc_quadrature
        self.energy += int(np.abs(adc_in_phase).sum() + np.abs(adc_quadrature).sum())

        # DC removal, word w corrected by the level after word w - 5. The
        # words between receptions load the level too, although the ingress
        # core side is stopped then, because only the five before W0 are used.
        sums_in_phase = adc_in_phase.sum(axis=1).tolist()
        sums_quadrature = adc_quadrature.sum(axis=1).tolist()
        estimates_in_phase = []
        estimates_quadrature = []
        m_in_phase = self.dc_in_phase
        m_quadrature = self.dc_quadrature
        history = self.dc_history
        for word, (s_in_phase, s_quadrature) in enumerate(zip(sums_in_phase, sums_quadrature),
                                                          first):
            lagged_in_phase, lagged_quadrature = history[-DC_LAG]
            estimates_in_phase.append((205 * lagged_in_phase + (1 << 18)) >> 19)
            estimates_quadrature.append((205 * lagged_quadrature + (1 << 18)) >> 19)
            shift = self.dc_shift(word)
            m_in_phase += ((s_in_phase << 8) - m_in_phase) >> shift
            m_quadrature += ((s_quadrature << 8) - m_quadrature) >> shift
            history.append((m_in_phase, m_quadrature))
            del history[0]
        self.dc_in_phase = m_in_phase
        self.dc_quadrature = m_quadrature
        estimate_in_phase = np.array(estimates_in_phase, dtype=np.int64)[:, None]
        estimate_quadrature = np.array(estimates_quadrature, dtype=np.int64)[:, None]
        self.clean_in_phase[10 * first:10 * stop] = saturate(
            adc_in_phase - estimate_in_phase, 6).reshape(-1)
        self.clean_quadrature[10 * first:10 * stop] = saturate(
            adc_quadrature - estimate_quadrature, 6).reshape(-1)
        self.done = stop

    def window_decision(self, last_word):
        energy = self.energy
        self.energy = 0
        if not self.loop_running(last_word):
            return
        config = self.config
        pending_code = self.pending[-1][1] if self.pending else self.current_code
        code = pending_code
        if energy > config.energy_high:
            code = max(0, pending_code - config.step_down)
        elif energy < config.energy_low:
            code = min(63, pending_code + config.step_up)
        if code != pending_code:
            change_word = last_word + 1 + self.latency.gain_words
            self.pending.append((change_word, code))
            self.steps.append(change_word)
            self.dc_restarts.append(last_word + DC_RESTART_WORDS)


# ============================================================================
# Derotator
# ============================================================================

class Derotator:
    """Derotated samples of one reception, made on demand from word W0."""

    def __init__(self, front_end, word0, frequency):
        self.front_end = front_end
        self.word0 = word0
        self.initial = frequency
        self.frequency = frequency
        self.changes = []
        self.phase = 0
        self.done = word0
        total = 10 * front_end.words
        self.in_phase = np.zeros(total, dtype=np.int64)
        self.quadrature = np.zeros(total, dtype=np.int64)

    def frequency_at(self, word):
        value = self.initial
        for change_word, frequency in self.changes:
            if change_word <= word:
                value = frequency
        return value

    def change(self, word, frequency):
        if word < self.done:
            raise ValueError('frequency change for a word already derotated')
        self.changes.append((word, frequency))

    def latest(self):
        return self.changes[-1][1] if self.changes else self.initial

    def advance(self, end_word):
        self.front_end.advance(end_word)
        while self.done < end_word:
            stop = end_word
            for change_word, frequency in self.changes:
                if change_word <= self.done:
                    self.frequency = frequency
                elif change_word < stop:
                    stop = change_word
            self.rotate(self.done, stop)

    def rotate(self, first, stop):
        count = stop - first
        frequency = self.frequency
        word_phase = (self.phase + 10 * frequency * np.arange(count, dtype=np.int64)) % (1 << 24)
        phase = word_phase[:, None] + frequency * np.arange(10, dtype=np.int64)[None, :]
        index = ((phase + (1 << 17)) >> 18) % 64
        cosine = COSINE_ARRAY[index].reshape(-1)
        sine = SINE_ARRAY[index].reshape(-1)
        in_phase = self.front_end.clean_in_phase[10 * first:10 * stop]
        quadrature = self.front_end.clean_quadrature[10 * first:10 * stop]
        self.in_phase[10 * first:10 * stop] = saturate(
            (in_phase * cosine + quadrature * sine + 64) >> 7, 6)
        self.quadrature[10 * first:10 * stop] = saturate(
            (quadrature * cosine - in_phase * sine + 64) >> 7, 6)
        self.phase = (self.phase + 10 * frequency * count) % (1 << 24)
        self.done = stop

    def samples(self, first_sample, last_sample):
        """Makes sure samples up to last_sample (inclusive) exist."""
        if first_sample < 10 * self.word0:
            raise ValueError('sample before W0 requested')
        self.advance(last_sample // 10 + 1)
        return self.in_phase, self.quadrature


# ============================================================================
# Leading edge and divider
# ============================================================================

def restoring_divide(dividend, divisor, dividend_bits=25, divisor_bits=17):
    """Iterative restoring divider, one quotient bit per step."""
    quotient = dividend & ((1 << dividend_bits) - 1)
    divisor &= (1 << divisor_bits) - 1
    residue = 0
    for _ in range(dividend_bits):
        minuend = (residue << 1) | ((quotient >> (dividend_bits - 1)) & 1)
        quotient = (quotient << 1) & ((1 << dividend_bits) - 1)
        if minuend >= divisor:
            residue = minuend - divisor
            quotient |= 1
        else:
            residue = minuend
    return quotient, residue


def fraction(before, at, threshold):
    if before >= threshold:
        return 0
    if at <= before:
        return 255
    quotient, _ = restoring_divide((threshold - before) << 8, at - before)
    return min(255, quotient)


def magnitudes(in_phase, quadrature):
    return np.abs(in_phase) + np.abs(quadrature)


def preamble_edge(magnitude, config):
    peak = int(np.argmax(magnitude))
    noise = int(sum(int(magnitude[(peak + 400 + i) % TAPS]) for i in range(128))) >> 7
    peak_magnitude = int(magnitude[peak])
    detected = peak_magnitude > max(config.detection_floor,
                                    (noise * config.detection_multiplier) >> 3)
    threshold = (noise * config.first_path_multiplier) >> 3

    # The place is signed, negative for a first path before tap 0 of the
    # peak's symbol. Only the reported tap wraps.
    place = peak
    for back in range(64, -1, -1):
        if magnitude[(peak - back) % TAPS] > threshold:
            place = peak - back
            break
    return dict(peak=peak, noise=noise, peak_magnitude=peak_magnitude,
                detected=detected, threshold=threshold, place=place, first=place % TAPS)


def sts_edge(magnitude, config, lanes):
    peak = int(np.argmax(magnitude))
    peak_magnitude = int(magnitude[peak])
    threshold = (peak_magnitude * config.sts_ratio) >> 8
    first = peak
    for lag in range(max(1, peak - 32), peak + 1):
        if magnitude[lag] > threshold:
            first = lag
            break
    ok = (abs(first - lanes // 2) <= config.lag_tolerance
          and peak_magnitude >= config.sts_minimum)
    return dict(peak=peak, peak_magnitude=peak_magnitude, threshold=threshold,
                first=first, ok=ok)


# ============================================================================
# Reception
# ============================================================================

class Reception:

    def __init__(self, front_end, config, word0, lanes=64, latency=None):
        self.front_end = front_end
        self.config = config
        self.word0 = word0
        self.lanes = lanes
        self.latency = latency or Latency()
        self.derotator = Derotator(front_end, word0, config.frequency)
        self.code = np.array(config.code, dtype=np.int64)
        self.code_taps = [(j, chip) for j, chip in enumerate(config.code) if chip]
        self.result = {}
        self.last_sample = 10 * word0

    # Sample access ---------------------------------------------------------

    def symbol_start(self, symbol):
        return 10 * self.word0 + SYMBOL * symbol

    def symbol_word(self, symbol):
        return self.symbol_start(symbol) // 10

    def take(self, sample_times):
        last = int(np.max(sample_times))
        in_phase, quadrature = self.derotator.samples(int(np.min(sample_times)), last)
        self.last_sample = max(self.last_sample, last)
        return in_phase[sample_times], quadrature[sample_times]

    # Acquisition -----------------------------------------------------------

    def accumulation_length(self):
        config = self.config
        count = config.symbols
        if config.timing_tracking:
            drift = SYMBOL * abs(config.frequency)
            while count > 1 and count * drift > HALF_SAMPLE_DRIFT:
                count -= 1
        return count

    def accumulate(self, first_symbol, count):
        """Returns (first symbol, sums) after any restarts by gain steps."""
        front_end = self.front_end
        start = first_symbol
        symbol = first_symbol
        while symbol < start + count:
            end_sample = self.symbol_start(symbol + 1) - 1
            self.derotator.samples(self.symbol_start(symbol), end_sample)
            restart = None
            for step_word in front_end.steps:
                if 10 * step_word + 9 >= self.symbol_start(start) and 10 * step_word <= end_sample:
                    restart = -(-(10 * step_word - 10 * self.word0) // SYMBOL)
            if restart is not None and restart > start:
                start = restart
                symbol = restart
                continue
            symbol += 1

        bins = (self.symbol_start(np.arange(start, start + count))[:, None]
                + np.arange(TAPS)[None, :])
        in_phase, quadrature = self.take(bins)
        return start, in_phase.sum(axis=0), quadrature.sum(axis=0)

    def correlate(self, sums_in_phase, sums_quadrature):
        cir_in_phase = np.zeros(TAPS, dtype=np.int64)
        cir_quadrature = np.zeros(TAPS, dtype=np.int64)
        for j, chip in self.code_taps:
            cir_in_phase += chip * np.roll(sums_in_phase, -8 * j)
            cir_quadrature += chip * np.roll(sums_quadrature, -8 * j)
        shift = self.config.cir_shift
        return (saturate(cir_in_phase >> shift, 16), saturate(cir_quadrature >> shift, 16))

    # SFD search and tracking ----------------------------------------------

    def start_drift(self, first_despread, last_accumulated, count):
        # k_pk marks the middle of the accumulated symbols, so the register
        # starts with the drift from there to the first despread symbol
        frequency = self.derotator.latest()
        self.offset = 0
        self.drift = 0
        self.add_drift(508 * frequency * (2 * (first_despread - last_accumulated) + count - 1))

    def add_drift(self, amount):
        self.drift += amount
        while self.drift >= HALF_SAMPLE_DRIFT:
            self.offset -= 1
            self.drift -= ONE_SAMPLE_DRIFT
        while self.drift < -HALF_SAMPLE_DRIFT:
            self.offset += 1
            self.drift += ONE_SAMPLE_DRIFT

    def despread(self, symbol, tap):
        times = self.symbol_start(symbol) + tap + self.offset + 8 * np.arange(127)
        in_phase, quadrature = self.take(times)
        return int(np.dot(self.code, in_phase)), int(np.dot(self.code, quadrature))

    def sfd_search(self, first_symbol, tap):
        config = self.config
        decisions = []
        reference = None
        reference_magnitude = 0
        for symbol in range(first_symbol, first_symbol + config.sfd_timeout):
            real, imaginary = self.despread(symbol, tap)
            # The add after this symbol takes F as the previous symbol's
            # decision left it, before this symbol's decision
            frequency_now = self.derotator.latest()
            if reference is None:
                reference = (real, imaginary)
                reference_magnitude = abs(real) + abs(imaginary)
                decision = 1
            else:
                if 2 * (abs(real) + abs(imaginary)) < reference_magnitude:
                    decision = 0
                else:
                    product = real * reference[0] + imaginary * reference[1]
                    decision = sign_of(product)
                if decision:
                    if config.carrier_tracking and config.loop_step:
                        error = decision * (imaginary * reference[0] - real * reference[1])
                        if error:
                            frequency = self.derotator.latest() + sign_of(error) * config.loop_step
                            frequency = (frequency + 0x8000) % 0x10000 - 0x8000
                            word = self.word0 + -(-(SYMBOL * (symbol + 3)) // 10)
                            self.derotator.change(word, frequency)
                    reference = (decision * real, decision * imaginary)
            decisions.append(decision)
            if config.timing_tracking:
                self.add_drift(SYMBOL * frequency_now)
            if decisions[-config.sfd_length:] == config.sfd_pattern:
                return symbol, reference
        self.result['sfd_end_symbol'] = first_symbol + config.sfd_timeout
        return None, reference

    # STS -------------------------------------------------------------------

    def sts_lags(self, sts_start, first_place):
        config = self.config
        half = self.lanes // 2
        base = first_place - half
        if (sts_start + base) % 2:
            base -= 1
        pulses = 128 * config.sts_blocks
        signs = np.array(phy.sts_signs(config.sts_key, config.sts_counter, config.sts_blocks),
                         dtype=np.int64)
        times = (sts_start + base + 8 * np.arange(pulses)[:, None]
                 + np.arange(self.lanes)[None, :])
        in_phase, quadrature = self.take(times)
        lags_in_phase = (signs[:, None] * in_phase).sum(axis=0)
        lags_quadrature = (signs[:, None] * quadrature).sum(axis=0)
        shift = config.sts_shift
        return (base, saturate(lags_in_phase >> shift, 16),
                saturate(lags_quadrature >> shift, 16))

    # Data ------------------------------------------------------------------

    def demodulate(self, data_start, tap, first_symbol, count, reference):
        config = self.config
        sign_in_phase = sign_of(reference[0])
        sign_quadrature = sign_of(reference[1])
        chips = phy.scrambler_chips(config.scrambler_seed, 8 * (first_symbol + count))
        shift = config.demodulator_shift
        soft = []
        for n in range(first_symbol, first_symbol + count):
            frequency_now = self.derotator.latest()
            base = data_start + phy.DATA_SYMBOL_SAMPLES * n + tap + self.offset
            times = base + np.array([[64 * h + 8 * i for i in range(8)] for h in range(2)])
            in_phase, quadrature = self.take(times)
            gains = np.array(chips[8 * n:8 * n + 8], dtype=np.int64)
            combined = [sign_in_phase * int(np.dot(gains, in_phase[h]))
                        + sign_quadrature * int(np.dot(gains, quadrature[h])) for h in range(2)]
            selected = combined[1] if abs(combined[1]) > abs(combined[0]) else combined[0]
            soft0 = saturate_int((abs(combined[1]) - abs(combined[0])) >> shift, 4)
            soft1 = saturate_int((-selected) >> shift, 4)
            soft.append((soft0, soft1))
            if config.timing_tracking:
                self.add_drift(phy.DATA_SYMBOL_SAMPLES * frequency_now)
        return soft

    # Whole reception -------------------------------------------------------

    def run(self):
        config = self.config
        front_end = self.front_end
        result = self.result
        result.update(status=None, word0=self.word0, time=0, fraction=0, gain=0,
                      symbols=0, first_tap=0, peak_tap=0, peak_magnitude=0, noise=0,
                      lag_first=0, lag_peak_magnitude=0, attempts=0, cir=None,
                      cir_valid=False, frame=None, phr=None, detected=False)
        self.offset = 0
        self.drift = 0
        front_end.start_reception(self.word0, config)

        # Accumulation and first path, with retries
        count = self.accumulation_length()
        delay = self.latency.first_path_delay(self.lanes)
        first_symbol = config.settling
        while True:
            first_symbol, sums_in_phase, sums_quadrature = self.accumulate(first_symbol, count)
            last_symbol = first_symbol + count - 1
            result['attempts'] += 1
            result['symbols'] = count
            result['gain'] = int(front_end.code[(self.symbol_start(last_symbol + 1) - 1) // 10])
            cir_in_phase, cir_quadrature = self.correlate(sums_in_phase, sums_quadrature)
            result['cir'] = (cir_in_phase, cir_quadrature)
            magnitude = magnitudes(cir_in_phase, cir_quadrature)
            edge = preamble_edge(magnitude, config)
            result.update(peak_tap=edge['peak'], peak_magnitude=edge['peak_magnitude'],
                          noise=edge['noise'])
            next_symbol = last_symbol + 1 + delay
            if edge['detected']:
                break
            if result['attempts'] >= config.attempts:
                self.last_sample = max(self.last_sample, self.symbol_start(next_symbol))
                return self.finish(STATUS_NO_DETECTION)
            first_symbol = next_symbol

        front_end.freeze(self.symbol_word(next_symbol))
        result.update(detected=True, first_tap=edge['first'], cir_valid=True)
        peak_tap = edge['peak']
        first_place = edge['place']
        if config.timing_tracking:
            self.start_drift(next_symbol, last_symbol, count)

        # SFD search
        sfd_symbol, reference = self.sfd_search(next_symbol, peak_tap)
        if sfd_symbol is None:
            return self.finish(STATUS_NO_SFD)
        sts_symbol = sfd_symbol + 2
        offset_at_sfd = self.offset
        if config.timing_tracking:
            self.add_drift(SYMBOL * self.derotator.latest())
        result['sts_offsets'] = (offset_at_sfd, self.offset)
        sts_start = self.symbol_start(sts_symbol) + self.offset
        pulses = 128 * config.sts_blocks if config.sts_present else 0

        # STS and first path time
        if config.sts_present:
            base, lags_in_phase, lags_quadrature = self.sts_lags(sts_start, first_place)
            lag_magnitude = magnitudes(lags_in_phase, lags_quadrature)
            sts = sts_edge(lag_magnitude, config, self.lanes)
            result.update(lag_first=sts['first'],
                          lag_peak_magnitude=min(0xFFFF, sts['peak_magnitude']),
                          lags=(lags_in_phase, lags_quadrature))
            if not sts['ok']:
                return self.finish(STATUS_STS_MISMATCH)
            before = int(lag_magnitude[sts['first'] - 1]) if sts['first'] >= 1 else 0
            result['fraction'] = fraction(before, int(lag_magnitude[sts['first']]),
                                          sts['threshold'])
            result['time'] = (sts_start + base + sts['first'] - 1) % (1 << 32)
        else:
            first_tap = edge['first']
            before = int(magnitude[(first_tap - 1) % TAPS])
            result['fraction'] = fraction(before, int(magnitude[first_tap]), edge['threshold'])
            result['time'] = (sts_start + first_place - 1) % (1 << 32)

        # PHR
        if config.timing_tracking:
            self.add_drift(8 * pulses * self.derotator.latest())
        data_start = self.symbol_start(sts_symbol) + 8 * pulses
        soft = self.demodulate(data_start, peak_tap, 0, phy.PHR_DATA_SYMBOLS, reference)
        ok, length, free_bits = phy.phr_decode(viterbi.decode(soft))
        if not ok:
            return self.finish(STATUS_PHR_FAILED)
        result['phr'] = (length, free_bits)
        if length > config.psdu_limit:
            return self.finish(STATUS_TOO_LONG)

        # PSDU
        symbols = 6 * phy.psdu_coded_length(length) + 2
        soft = self.demodulate(data_start, peak_tap, phy.PHR_DATA_SYMBOLS, symbols, reference)
        payload, errors = phy.psdu_decode(viterbi.decode(soft), length)
        if payload is None:
            return self.finish(STATUS_RS_FAILED)
        result['frame'] = payload
        result['rs_errors'] = errors
        return self.finish(STATUS_OK)

    def finish(self, status):
        result = self.result
        result['status'] = status
        result['frequency'] = self.derotator.latest()
        if 'sfd_end_symbol' in result:
            self.last_sample = max(self.last_sample, self.symbol_start(result['sfd_end_symbol']))
        result['end_sample'] = self.last_sample
        self.front_end.end_reception(self.last_sample // 10 + 1)
        return result


# ============================================================================
# Report and frame words
# ============================================================================

def report_words(result, config):
    status = result['status']
    whole = config.whole_cir
    count = 1026 if whole else 26
    words = [0] * count
    words[0] = host_packets.header(host_packets.REPORT, status, count)
    words[1] = result['word0'] & 0xFFFFFFFF
    words[2] = result['time'] & 0xFFFFFFFF
    words[3] = ((result['fraction'] & 0xFF) << 24) | ((result['gain'] & 0x3F) << 16) \
        | (result['symbols'] & 0x7FF)
    words[4] = ((result['first_tap'] & 0x3FF) << 16) | (result['peak_tap'] & 0x3FF)
    words[5] = result['peak_magnitude'] & 0x1FFFF
    words[6] = result['noise'] & 0x1FFFF
    words[7] = ((result['lag_first'] & 0xFF) << 16) | (result['lag_peak_magnitude'] & 0xFFFF)
    frequency = result.get('frequency', config.frequency)
    words[8] = ((result['attempts'] & 0xFFFF) << 16) | (frequency & 0xFFFF)
    words[9] = 0
    cir = result['cir']
    if whole:
        if cir is not None:
            for k in range(TAPS):
                words[10 + k] = ((int(cir[1][k]) & 0xFFFF) << 16) | (int(cir[0][k]) & 0xFFFF)
    elif result['cir_valid']:
        first = result['first_tap']
        for i in range(16):
            k = (first - 8 + i) % TAPS
            words[10 + i] = ((int(cir[1][k]) & 0xFFFF) << 16) | (int(cir[0][k]) & 0xFFFF)
    return words


def frame_words(result):
    length, free_bits = result['phr']
    return host_packets.frame(length, free_bits, result['frame'])
